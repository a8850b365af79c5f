Run 12: the ECO stage and the release run
=========================================

Run 12 is the first run of the whole flow as one command: ``make signoff
THREADS=12 SIGNOFF_FLAGS=--record`` on a clean clone of commit ecabedd, with
``build/`` on a cache folder. Its RTL is the second freeze (commit 946bcdf)
and its floorplan run 11's. Two changes to the flow came first, and three
floorplans were judged by global routing before it.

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
was stopped there and the stage routes one round. The routed result of the
ECO is therefore run 12's own.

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
