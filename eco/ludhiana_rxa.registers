# Registers of the patched RTL that spare flops of the change list carry
port0_lost_counted u_port0.u_deskew.lane_lost_counted$_SDFF_PP0_
port1_lost_counted u_port1.u_deskew.lane_lost_counted$_SDFF_PP0_
