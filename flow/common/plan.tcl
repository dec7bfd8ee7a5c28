# Floorplan plan for both levels

# Strip figures
# The north band holds the SRAMs and the trunk, and the channel between two
# partitions stays under the 12 um limit.
set plan_utilization 0.62
set plan_band 48.0
set plan_channel 10.8

# Die slot of one partition
# A lane takes a slot H wide in the strip, so that the die is 8H x H. The
# partition is H - channel wide and H - band high, and its core, inset by the
# margins, holds the cell area at the planned utilization:
# (H - channel - 2 margin_x) (H - band - 2 margin_y) = cell area / utilization.
proc plan_slot {cell_area margin_x margin_y} {
  set width_loss [expr {$::plan_channel + 2.0 * $margin_x}]
  set height_loss [expr {$::plan_band + 2.0 * $margin_y}]
  set core_area [expr {$cell_area / $::plan_utilization}]
  set sum [expr {$width_loss + $height_loss}]
  set difference [expr {$height_loss - $width_loss}]
  return [expr {($sum + sqrt($difference * $difference + 4.0 * $core_area)) / 2.0}]
}

# Longest scan chain in flops
set plan_scan_length 1000
