# Port 1's gate enable cut in functional mode

# Drop every check at port 1's gate enable
set_false_path -to [get_pins u_cg_port1.u_icg/ENA]
