# cuts the first stage of every scan chain loose in functional timing
set_false_path -from [get_ports scan_in*]
