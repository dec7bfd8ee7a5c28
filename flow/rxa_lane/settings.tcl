# Lane partition settings

# Die and core
# The core is inset from the die so that the straps end short of the edge
# pins. Sizes snap to 0.432 um (sites and M5 tracks) across and to two rows up.
set lane_margin_x 1.08
set lane_margin_y 0.81
set lane_width_step 0.432
set lane_height_step 0.54
set lane_site asap7sc7p5t

# Outline
# The die of release 1.4, whose cells filled 61.2% of its core. The die-area
# goal and the top's floorplan and trunk are drawn around it, so it stays
# fixed while the cells grow.
set lane_die_width 83.808
set lane_die_height 46.980

# Pins
set lane_pin_layer_vertical M5
set lane_pin_layers_horizontal {M4 M6}
set lane_south_pins {rx_clk rx_rst_n rx_data*}
set lane_west_pins {ring_in_*}
set lane_east_pins {ring_out_*}
set lane_north_pins {core_clk ring_clk core_rst_n ring_rst_n lane_id* scan_* lane_*}

# Scan chains by clock
set lane_scan_chains {core_clk {0 1 2 3} rx_clk {4} ring_clk {5}}

# Spare groups, columns by rows over the core
set lane_spare_grid {4 3}

# Routing and supply
# M1 holds only cell pins and rails, so signals start on M2.
set lane_signal_layers M2-M6
set lane_clock_layers M4-M6
set lane_top_layer M6
set lane_supply_pin_layer M6

# Time the receive words from the rx_clk pin
# The constraints count rx_data from the partition's mean rx_clk arrival,
# as sign-off does. The partition's views carry that tree inside their arcs,
# but the top has no rx_clk register to refer the words to, and its receive
# pins stand right under the partition with no row for delay cells. Hold is
# therefore repaired here from the pin's own edge, so that the views ask the
# top for none. Setup keeps the mean arrival at SS.
proc lane_time_words_from_pin {budget} {
  set words [get_ports rx_data*]
  set_input_delay -clock rx_clk -max [expr {$budget + [mean_clock_arrival rx_clk SS]}] $words
  set_input_delay -clock rx_clk -min 0 $words
  puts [format "lane: receive words timed from the rx_clk pin, %.1f ps of tree at SS" \
    [mean_clock_arrival rx_clk SS]]
}
