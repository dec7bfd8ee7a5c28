# Shift mode with the gates' test enables held

source constraints/ludhiana_rxa.shift.sdc

# Hold SE at 1 on every regional gate
set_case_analysis 1 [get_pins u_cg_*.u_icg/SE]
