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

# Spare cell group
# Each cell of a group by its name in the group, its master and the tie cell
# that holds its inputs. The AO22 and its inverter stand in for a two-input
# multiplexer, which the kit lacks. The flops take D from the group's tie
# cell and SI from their chain.
set plan_spare_kit {
  nand2_0  NAND2x1_ASAP7_75t_R  low
  nand2_1  NAND2x1_ASAP7_75t_R  low
  nor2_0   NOR2x1_ASAP7_75t_R   high
  nor2_1   NOR2x1_ASAP7_75t_R   high
  inv_0    INVx1_ASAP7_75t_R    low
  inv_1    INVx1_ASAP7_75t_R    low
  xor2     XOR2x1_ASAP7_75t_R   low
  ao22     AO22x1_ASAP7_75t_R   low
  ao22_inv INVx1_ASAP7_75t_R    low
  aoi22    AOI22x1_ASAP7_75t_R  low
  oai22    OAI22x1_ASAP7_75t_R  high
  tiehi    TIEHIx1_ASAP7_75t_R  {}
  tielo    TIELOx1_ASAP7_75t_R  {}
  flop_0   SDFHx1_ASAP7_75t_R   low
  flop_1   SDFHx1_ASAP7_75t_R   low
}
