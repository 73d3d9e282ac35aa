# The back-pressure run as the grade's workload, with the APB clock at the
# 10 ns that the constraints state.

[power]
workload = "+test=backpressure +apb_period_ns=10"
