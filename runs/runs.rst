Runs
====

Every run of the flow that decided something, in order. Setup figures are at
SS with 5% OCV (10% on the macros), 30 ps of setup uncertainty on ``clk`` and
ideal clocks, with parasitics estimated from placement. Hold is not judged
before the clock tree is built, and no run has reached global routing, so
overflow and DRC counts do not exist yet.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS func
     - TNS func
     - WNS shift
     - hold
     - overflow
     - DRC
     - area (um2)
   * - 01
     - 0594f37, four and two lanes
     - synthesis
     -
     -
     -
     -
     -
     -
     - 15,031 and 13,545 (synthesis)
   * - 02
     - first complete RTL (18:05)
     - detailed placement
     - -462 ps
     - -983 ns
     - +482 ps
     - not judged
     - not routed
     - not routed
     - 15,542
   * - 03
     - as run 02
     - grid, scan repair, shift constraints
     - 
     -
     - -21,891 to +482 ps
     - not judged
     - not routed
     - not routed
     -
   * - 04
     - MAT and TAG decisions from flops (19:35)
     - detailed placement
     - -115 ps
     - -131 ns
     - +420 ps
     - not judged
     - not routed
     - not routed
     - not recorded
   * - 05
     - as run 02
     - each own check on a bad input
     -
     -
     -
     -
     -
     -
     -
   * - 06
     - e474a8b
     - detailed placement
     - -44.5 ps
     - -32.7 ns
     - +470.5 ps
     - not judged
     - not routed
     - not routed
     - 15,313

   * - 07
     - e474a8b, L2 port mapped on its own
     - detailed placement
     - -85.5 ps
     - -37.7 ns
     - +443.5 ps
     - not judged
     - not routed
     - not routed
     - 15,336

CI runs ``make ci`` on every landing; its last run is given in the README.
