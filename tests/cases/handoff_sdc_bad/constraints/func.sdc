# clocks
create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ports
set_input_delay {*}$core -max 200 [get_ports d]
set_input_delay {*}$core -min 0 [get_ports d]
set_output_delay {*}$core -max 200 [get_ports q]
set_output_delay {*}$core -min 0 [get_ports q]
