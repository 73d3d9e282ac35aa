# The workload of the power check: the testbench run named here. The
# configurations include the file that -D power_run selects.

[power]
workload = "+test=backpressure"
