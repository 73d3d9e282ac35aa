# The workload of the grade's power check: the testbench run named here, with
# the APB clock at the 10 ns that the constraints state. The configuration
# includes the file that -D power_run selects.

[power]
workload = "+test=workload +apb_period_ns=10"
