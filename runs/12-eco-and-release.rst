Run 12: the ECO stage and the release run
=========================================

Run 12 is the first run of the whole flow under one ``make signoff``. It
started as ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a clean
clone of commit ecabedd, with ``build/`` on a cache folder, and stopped after
3 h 19 min in the new ECO stage (below). The final stage was then set back to
read the routed database (commit 1a7fd44), and ``make signoff THREADS=14
SIGNOFF_FLAGS=--record`` in the same clone resumed from the final stage: the
stages up to detailed routing have the same inputs at both commits, so make
did not redo them. Its RTL is the second freeze (commit 946bcdf) and its
floorplan run 11's. Its figures are in ``runs/signoff.csv`` and its worst
paths in ``runs/12/``.

ECO after detailed routing
--------------------------

Global routing's hold repair had not ended after 43 minutes in run 11, and
repairing slew there on routing parasitics cost 93 ps of setup when the new
buffers were rerouted. Both moved to a stage of their own after detailed
routing (``flow/eco.tcl``, ``make eco``). It extracts the routed wires with the
kit's rules, reads them at SS and FF, repairs slew and capacitance, setup
(bounded as before the routing), hold and setup again, legalizes the new and
resized cells around the locked rest, takes up the wires of every net on a
cell that moved or changed its footprint, and routes them again in one round.
A swap between LVT and SLVT keeps the footprint and its wires.

On run 11's routed database the stage read exactly sign-off's figures before
its repairs, and on extracted wires with estimates for the touched nets:

.. list-table::
   :header-rows: 1

   * - point (SS and FF, run 11's routed database)
     - setup WNS
     - setup TNS
     - hold
     - electrical
   * - extracted, before the repairs
     - -496.46 ps
     - -661.3 ns
     - -69.27 ps
     - 920 violations
   * - after repair_design (199 buffers, 38 s) and setup (206 s)
     - -211.17 ps
     - -250.0 ns
     - -69.27 ps
     -
   * - after hold (3,893 buffers for 723 endpoints, 184 s) and setup (205 s)
     - -219.83 ps
     - -177.7 ns
     - +5.57 ps
     -

It changed 5,586 cells and took up the wires of 5,896 nets. Its first
round of detailed routing works over the whole block, as the routing stage's
does, and had reached 10% after eight minutes with four threads, so the trial
was stopped there and the stage routes one round.

Floorplan trials
----------------

Each plan was carried through global placement and judged by global routing
on the scan-stitched database with the stage's own settings, as in run 11.

.. list-table::
   :header-rows: 1

   * - placement
     - change from run 11
     - overflow
   * - run 11
     - (none)
     - 36,990
   * - trial 12a
     - each group's end turned to face the open long arm, channels of 18 um
     - 43,972
   * - trial 12b
     - five islands of back-to-back pairs spread over the long arm
     - 56,733
   * - trial 12c
     - every quad pin but ``clk`` on the notch's west edge over 48 um
     - 52,125

In every plan the worst 20 um squares stayed at the inner corner (6,000 to
7,100 overflows) and in the column of the long arm just west of it, x from 140
to 160 um: the long arm's traffic to the short arm passes the corner there.

Flow to detailed routing
------------------------

The placement is run 11's floorplan with the scan-enable tree of the repair
stage (largest fanout 24, worst slew 214.8 ps on placement parasitics).
Global routing no longer repairs slew or hold.

.. list-table::
   :header-rows: 1

   * - stage (threads)
     - time
     - result
   * - synthesis
     - 98 s
     - 87,155 cells, 15,033 um2 with the macros
   * - floorplan, grid, scan swap
     - 91 s
     - 53.9% of the L core
   * - global placement (12, beside a trial of seven)
     - 1,411 s
     - setup -340.2 ps, placement parasitics
   * - repair with the scan-enable tree (12)
     - 728 s
     - setup -60.0 ps, 3 electrical violations
   * - tree and ordered chains (12)
     - 38 s and 65 s
     - scan inputs under 10 ps of hold slack from 4,833 to 318
   * - repair after the tree (12)
     - 1,119 s
     - setup -114.8 ps, hold +7.1 ps, 1,942 hold buffers
   * - global routing and setup repair (12)
     - 1,332 s
     - 30,484 overflows; setup -325.0 ps and hold -74.0 ps on routing
       parasitics, -413.2 ps and -50.3 ps after the setup repair's reroute
   * - detailed routing, three rounds (12)
     - 3,629 s
     - 215,530, 138,288 and 147,332 violations, peak 20.1 GB

As in run 11, rerouting the cells of the setup repair on the congested grid
cost more than the repair gained (-326.3 ps before the reroute, -413.2 ps
after it).

The ECO on run 12
-----------------

On run 12's routed database the ECO stage read, on extracted wires:

.. list-table::
   :header-rows: 1

   * - point (SS and FF)
     - setup WNS
     - setup TNS
     - hold
   * - extracted, before the repairs (1,751 electrical violations)
     - -588.43 ps
     - -711.0 ns
     - -55.11 ps
   * - after repair_design (397 buffers, 36 s) and setup (190 s)
     - -291.49 ps
     - -349.5 ns
     - -55.11 ps
   * - after hold (2,906 buffers for 909 endpoints, 120 s) and setup (97 s)
     - -305.07 ps
     - -359.4 ns
     - +4.64 ps

It changed 3,665 cells and took up the wires of 3,389 nets. Its one round of
detailed routing then ran 25 minutes with 12 threads, grew to 32 GB, and
ended with 7,868,160 violations and an error::

    [INFO DRT-0199]   Number of violations = 7868160.
    [ERROR DRT-0206] checkConnectivity error.

The cause has not been confirmed. The likely one is that the incremental
global routing, started in a fresh session, routed every net again, so the
router got new guides for the 100,000 nets whose wires it kept, and its
first round reroutes every net in each window against those guides. The next
attempt is to keep the routing stage's own guides, which
``-save_guide_updates`` writes, instead of a new global routing. Until the
stage routes, it stays out of the path to GDS.

Sign-off
--------

The resumed run took 98 s for fill and the final database, then built the
GDS, the views and the clock reports, and the whole sign-off run took about
31 minutes with 14 cores. It ended SIGNOFF OPEN with 23 groups passing, and
routing, DRC, LVS, slack, clocks and electrical open. ``make signoff`` itself
exits with a failure, as it must while any part fails.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless said)
     - run 11
     - run 12
   * - setup WNS func SS / TT / FF
     - -496.5 / -227.7 / -70.3 ps
     - -588.4 / -303.2 / -162.4 ps
   * - setup TNS func SS
     - -662.1 ns (4,313 endpoints)
     - -711.8 ns (4,572 endpoints)
   * - setup WNS shift SS / TT / FF
     - +393.2 / +571.6 / +675.0 ps
     - +378.1 / +562.1 / +666.6 ps
   * - hold func SS / TT / FF
     - -13.8 / -42.7 / -69.3 ps
     - -30.2 / -47.2 / -55.1 ps (5, 80 and 604 endpoints)
   * - hold shift SS / TT / FF
     - -47.1 / -42.7 / -69.3 ps
     - -45.0 / -47.2 / -55.1 ps
   * - port-register skew SS, clock slew TT
     - 103.3 ps, 125.8 ps (33 pins)
     - 137.4 ps, 220.8 ps (46 pins)
   * - slew over the limit at SS
     - 762 pins, worst 808 ps
     - 1,725 pins, worst 1,026 ps
   * - global-routing overflow, router violations (sign-off's count)
     - 29,844, 74,752
     - 30,484, 76,083
   * - DRC markers in the sampled windows, LVS shorts
     - 6,080, 766
     - 4,702 (12 rules), 740
   * - power at full load (TT), static IR drop at full load VDD / VSS
     - 58.99 mW, 1.50% / 1.22%
     - 59.00 mW, 1.51% / 1.22%
   * - idle and partial-load ratios (own check, SS, extracted)
     - 16.8% and 37.6%
     - 16.8% and 37.4%
   * - skew over all ``clk`` sinks SS / FF (own clock report, placement parasitics)
     - 145.6 / 97.6 ps
     - 134.0 / 87.4 ps
   * - cell area (sign-off)
     - 14,463.2 um2
     - 14,276.6 um2

Setup and slew are worse than in run 11, because run 12 left slew repair to
the ECO stage and that stage did not reach the GDS: the long detoured nets
keep their slew (worst 1,026 ps at SS), and the worst setup path, from the
MRG mask to the BL1 planes, crosses them. Hold is better at FF. The worst
hold path at every corner ends on the scan input of
``u_intake.entry_coverage[37]``, whose clock pin also has the worst clock
slew (220.8 ps at TT). The port skew is set by ``quad_event``, a free flop
clocked 137 ps after the mean at SS.

The project's own checks on run 12's final netlist and database: scan shift
passes through all 16 chains (12,012 of 12,012 flops, 2,433 shift cycles),
the four-state check passes, the SRAM enable check passes on the RTL and on
the netlist (12,352 accesses in the partial run and 1,824 in the idle run, in
the same cycles and words as the RTL's), and the power ratios miss on idle
(16.8%) and pass on partial load (37.4%). ``make ir-margin`` gives 2.94% on
VDD and 2.44% on VSS at 1.25 times its own full load of 73.4 mW (limit 3%;
``doc/ir_map.png``). Design figures pass: 102,758 cells, 65.1% of the L core
used, SLVT 3.6%. The floorplan check fails on the notch, which holds the
wires of four nets at the inner corner (``_001710_``, ``net35927``,
``net29732``, ``net29712``). The whole ``make signoff`` took 11,939 s up to
the ECO's failure and 4,260 s resumed.

What was not done: the ECO stage's routing (see above), a second build of
the views from a fresh clone for this database, and a second ``make
signoff`` from a clean checkout at commit 1a7fd44 in one piece.
