// Physical-only cells of the placed netlist

module TAPCELL_ASAP7_75t_R;
endmodule
