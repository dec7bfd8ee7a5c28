VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ludhiana_rxa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 20 ;
    - hold1 HB2xp67_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_port0.input_data\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - hold3 HB3xp67_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_port1.u_deskew.u_sram2.u_mem fakeregfile_128x64 + FIXED ( 10000 5000 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - _00100_ BUFx4_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - hold5 HB1xp67_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - u_port0.u_deskew.band_data\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - hold6 HB4xp67_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - u_port1.transit_data\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - hold7 HB2xp67_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_port1.mac_data\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - eco_hold_1 HB1xp67_ASAP7_75t_R + PLACED ( 1000 3240 ) N ;
    - u_port0.skew_max\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
    - hold8 HB3xp67_ASAP7_75t_R + PLACED ( 3000 3240 ) N ;
    - u_clock.port_hold\[0\]$_SDFFE_PP1P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 3240 ) N ;
    - hold9 BUFx2_ASAP7_75t_SL + PLACED ( 5000 3240 ) N ;
    - _00200_ NAND2xp5_ASAP7_75t_R + PLACED ( 6000 3240 ) N ;
    - _00300_ INVx1_ASAP7_75t_R + PLACED ( 7000 3240 ) N ;
END COMPONENTS
PINS 4 ;
    - cb0_data[3] + NET cb0_data[3] + DIRECTION INPUT + USE SIGNAL ;
    - mac0_data[1] + NET mac0_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 15 ;
    - cb0_data[3] ( PIN cb0_data[3] ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( u_port0.input_data\[3\]$_DFF_P_ D ) + USE SIGNAL ;
    - _00010_ ( _00200_ Y ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - net3 ( hold3 Y ) ( u_port1.u_deskew.u_sram2.u_mem wdata_in[5] ) + USE SIGNAL ;
    - _00011_ ( _00300_ Y ) ( hold4 A ) + USE SIGNAL ;
    - net4 ( hold4 Y ) ( _00100_ A ) + USE SIGNAL ;
    - mac0_data[1] ( PIN mac0_data[1] ) ( _00100_ Y ) + USE SIGNAL ;
    - net5 ( hold5 Y ) ( u_port0.u_deskew.band_data\[7\]$_DFF_P_ D ) + USE SIGNAL ;
    - net6 ( hold6 Y ) ( u_port1.transit_data\[12\]$_DFF_P_ SI ) + USE SIGNAL ;
    - net7 ( hold7 Y ) ( u_port1.mac_data\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - net8 ( eco_hold_1 Y ) ( u_port0.skew_max\[2\]$_DFF_P_ D ) + USE SIGNAL ;
    - net9 ( hold8 Y ) ( u_clock.port_hold\[0\]$_SDFFE_PP1P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( hold9 A ) + USE SIGNAL ;
    - net10 ( hold9 Y ) ( u_port0.input_data\[3\]$_DFF_P_ SE ) ( u_port1.mac_data\[0\]$_SDFF_PP0_ SE ) + USE SIGNAL ;
END NETS
END DESIGN
