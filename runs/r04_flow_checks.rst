r04: flow checks and early sign-off on the placed design
========================================================

The flow through placement was made to stop on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro and an unconnected supply,
and the early sign-off checks were run on the placed DEF.

The first early run failed ``crossings/func``: the chain on ``apb_pclk``
takes scan port 28, which the constraints timed on ``clk``, and
``check_setup`` reported two inputs without input delay (``rst_n``,
``apb_presetn``) and 31 unconstrained endpoints (the 29 chain-head scan inputs
behind a false path, and the two reset synchronizers).

::

    check_setup: 2 inputs without an input delay, 31 unconstrained endpoints

The scan ports are now timed, port 28 on ``apb_pclk``, and the resets have a
zero input delay on their own clock under the 1 ns maximum delay. The new
supply check also found 1,140 supply pins of scan and repair buffers left
unconnected, which the placement stage now connects before its checks.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - early sign-off
     - FAIL (crossings)
     - PARTIAL: lock, placement (taps), sdc 23/23, constrained 19/19,
       exceptions 3/3, in both modes
   * - unconnected supply pins after placement
     - 1,140
     - 0
   * - equivalence of the placed netlist
     - not run
     - proved, 1,653 points, about 15 s

The placed netlist now has a hold check at the chain heads, -7.7 ps at
``scan_in[20]`` with ideal clocks, which hold repair after the clock tree
closes. Continuous integration (``make ci``) passed on a fresh clone in
677 s.
