# The long stalls of the back-pressure run alone, with the APB clock at the
# 10 ns that the constraints state. The window runs from the switch of the east
# sink to long stalls (5,122.970 ns, cycle 6,142) until the FIFOs have drained
# and it is ready again (8,952.698 ns, cycle 10,734), as the testbench runs in
# Verilator at 0.833 ns. Another clock period or a change of the test moves it.

[power]
workload = "+test=backpressure +apb_period_ns=10"
from_ns = 5123
to_ns = 8952
