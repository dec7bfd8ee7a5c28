# Revision 2.1 at the top: ALIGN_ERRORS counts alignments lost to a lane
# In each port's deskew, lane_lost is aligned, not leaving, port enabled and
# some lane with band_lock low and lane_enable high. lane_enable comes from
# the clock control at the die's middle, so a spare flop on the port's gated
# clock registers lane_lost, and the registered loss counts a cycle later
# unless error_counted is already set by another cause of that alignment:
#   lost01   = AO22(band_lock_n[0], lane_enable[0], band_lock_n[1], lane_enable[1])
#   lost23   = INV(AOI22(band_lock_n[2], lane_enable[2], band_lock_n[3], lane_enable[3]))
#   flop D   = NOR2(NOR2(lost01, lost23), NAND2(held, open))
#   held     = NOR2(aligned_n, leaving)
#   open     = NOR2(port_enable_n, INV(reset_n))
#   counted  = NOR2(flop QN, INV(error_counted_n))
#   error_counted D = AO22(reset_n, align_error, reset_n, counted)
# band_lock_n, aligned_n and error_counted_n are the flops' QN, leaving the
# inverter of the leaving flop's QN, port_enable_n the buffered QN of the
# clock control's port enable copy, and reset_n and align_error the inputs
# of the AND that drove error_counted's D before; that AND is left without
# a load. The spare flop has no reset of its own; reset_n in front of D
# clears it.
#
# The groups are named, because lane_enable reaches a port's deskew late
# (port 0 up to 850 ps after the edge at SS) and the nearest spare of each
# kind would spread one path over three groups: the gates from lane_enable
# to the flop share the flop's group, and the rest take the groups next to
# it. Port 1's flop must be on port 1's gated clock, which the groups over
# port 1's memories (8 and 20) are not, so it stands in group 9 and takes
# its D from group 8, where lane 4's enable passes; that enable reaches
# group 9 with a slew over the limit (320.5 ps at SS). Port 1's flop takes
# reset_n from the reset tree's buffer next to group 8, which is 125 ps
# earlier at SS than the one that feeds error_counted's AND.

# Port 0
gate port0_lost01 ao22 group=4 A1=u_port0.u_deskew.band_lock[0]$_SDFF_PP0_/QN A2=rebuffer5852/Y B1=u_port0.u_deskew.band_lock[1]$_SDFF_PP0_/QN B2=max_length23316/Y
gate port0_lost23_n aoi22 group=4 A1=u_port0.u_deskew.band_lock[2]$_SDFF_PP0_/QN A2=rebuffer5846/Y B1=u_port0.u_deskew.band_lock[3]$_SDFF_PP0_/QN B2=rebuffer10397/Y
gate port0_lost23 inv group=4 A=@port0_lost23_n
gate port0_lost_n nor2 group=4 A=@port0_lost01 B=@port0_lost23
gate port0_held nor2 group=3 A=u_port0.u_deskew.aligned$_SDFFE_PP0P_/QN B=_16593_/Y
gate port0_reset inv group=16 A=rebuffer5788/Y
gate port0_open nor2 group=16 A=rebuffer790/Y B=@port0_reset
gate port0_taken_n nand2 group=16 A=@port0_held B=@port0_open
gate port0_lost_next nor2 group=4 A=@port0_lost_n B=@port0_taken_n
gate port0_lost_counted flop group=4 clock=*port0_sram* D=@port0_lost_next
gate port0_error_counted inv group=16 A=u_port0.u_deskew.error_counted$_SDFF_PP0_/QN
gate port0_counted nor2 group=16 A=@port0_lost_counted B=@port0_error_counted
gate port0_error_next ao22 group=16 A1=rebuffer5788/Y A2=_24181_/Y B1=rebuffer5788/Y B2=@port0_counted
move u_port0.u_deskew.error_counted$_SDFF_PP0_/D @port0_error_next

# Port 1
gate port1_lost01 ao22 group=8 A1=u_port1.u_deskew.band_lock[0]$_SDFF_PP0_/QN A2=_24321_/Y B1=u_port1.u_deskew.band_lock[1]$_SDFF_PP0_/QN B2=_24300_/Y
gate port1_lost23_n aoi22 group=8 A1=u_port1.u_deskew.band_lock[2]$_SDFF_PP0_/QN A2=rebuffer5840/Y B1=u_port1.u_deskew.band_lock[3]$_SDFF_PP0_/QN B2=rebuffer5841/Y
gate port1_lost23 inv group=8 A=@port1_lost23_n
gate port1_lost_n nor2 group=8 A=@port1_lost01 B=@port1_lost23
gate port1_held nor2 group=20 A=u_port1.u_deskew.aligned$_SDFFE_PP0P_/QN B=_19283_/Y
gate port1_reset inv group=8 A=rebuffer5798/Y
gate port1_open nor2 group=20 A=rebuffer791/Y B=@port1_reset
gate port1_taken_n nand2 group=8 A=@port1_held B=@port1_open
gate port1_lost_next nor2 group=8 A=@port1_lost_n B=@port1_taken_n
gate port1_lost_counted flop group=9 clock=*port1_sram* D=@port1_lost_next
gate port1_error_counted inv group=21 A=u_port1.u_deskew.error_counted$_SDFF_PP0_/QN
gate port1_counted nor2 group=21 A=@port1_lost_counted B=@port1_error_counted
gate port1_error_next ao22 group=20 A1=rebuffer10460/Y A2=_24548_/Y B1=rebuffer10460/Y B2=@port1_counted
move u_port1.u_deskew.error_counted$_SDFF_PP0_/D @port1_error_next
