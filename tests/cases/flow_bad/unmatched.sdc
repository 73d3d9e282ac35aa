# rst is not a port of the block (the reset is rst_n)
set_false_path -hold -from [get_ports {rst apb_presetn}]
