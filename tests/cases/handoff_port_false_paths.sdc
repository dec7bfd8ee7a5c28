# Two ports under false paths
set_false_path -from [get_ports {cb0_data[0]}]
set_false_path -to [get_ports {mac1_data[3]}]
