# Lane 3's regional gate closed in shift mode

# Hold both enables of lane 3's gate at 0
set_case_analysis 0 [get_pins {u_cg_lane3.u_icg/ENA u_cg_lane3.u_icg/SE}]
