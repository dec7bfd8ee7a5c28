# Functional mode with one gate enable cut

source constraints/ludhiana_rxa.func.sdc

# Drop every check at port 1's gate enable
set_false_path -to [get_pins u_cg_port1.u_icg/ENA]
