# Top power grid definition
# pdn.tcl builds it without partition straps, and the routing stage builds
# it again as the final grid, with them and a closer M8 mesh.

# Build the core grid
# Rails on M1 and M2 and straps on M5 and M6 feed the band's cells. M7 runs
# over partitions and channels, and the M8 and M9 mesh takes the supply from
# the bumps. The partitions block M1 to M6, so only M7 crosses them. M9 is
# the most resistive layer of the path, and the SRAMs draw 4 mW each in
# clusters up to 25 um from the nearest bump, so the mesh is dense: straps
# 2 um wide, the most the kit allows, every 7.2 um on M8 and 6.25 um on M9.
# With 1.6 um straps every 21.6 and 25 um the drop at the SRAMs was 6.1%,
# and with 2 um straps at half those pitches 3.4% (run R3). The final grid
# closes M8 up to the kit's 1 um spacing of wide straps, every 6 um, because
# the worst drop lay at an SRAM midway between two bump columns, fed along
# M8 (2.18% of 2.25%, run S1). M8 carries no signals, so this costs no
# tracks.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset 2.0
if {$final_grid} {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0
} else {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 7.2 -offset 4.0
}
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 4.0

# Join the layers
# The M6 to M7 and M8 to M9 cuts are spread beyond pdngen's default arrays,
# which break the V6 spacing rule and the GDS wire check.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins from the M7 straps
# The core grid keeps out of the rows' halo around the partitions, because
# its M6 straps ended on the partitions' M6 ring pins and shorted them, and
# its M5 straps on their receive pins (runs R1 and R3). The drop analysis
# draws a partition's current at the middle of each of its M6 supply pins,
# whose thin M6 then carried it up to 5 um to the nearest core M7 strap,
# 13 of the 18 mV of drop at lane 2 (run C1). With partition straps, each
# partition gets M7 straps of its own at the core grid's pitch, placed so
# that a VSS and a VDD strap straddle its middle, 1.07 um to either side,
# and the core grid's M7 stays off it.
define_pdn_grid -name lanes -macro -cells rxa_lane -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
if {$final_grid} {
  set lane_width [expr {[[[ord::get_db] findMaster rxa_lane] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set lane_offset [expr {round(1000 * fmod($lane_width / 2 - (0.544 + 1.6) / 2, 10.8)) / 1000.0}]
  add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 1.6 -pitch 10.8 -offset $lane_offset
  add_pdn_connect -grid lanes -layers {M7 M8}
}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Strap the memories on M5 over their M4 supply pins
# The straps stay 1.2 um from both edges, clear of the signal pins. The core
# grid keeps out of the rows' halo at the memories' sides, because the M4
# landings of its M5 straps hemmed in the memory pins (run R1).
define_pdn_grid -name memories -macro -cells $top_sram_master -voltage_domains CORE \
  -halo {1.0 0 1.0 0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.9 -pitch 2.4 -offset 1.2
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
