Run 08: first pass past the clock tree, stopped in detailed routing
===================================================================

This run took the RTL of commit 53b8232 (the ``l2_active`` port added)
through the clock tree, hold repair and global routing. Detailed routing
stopped in its first round, so there is no routed database, GDS or whole
sign-off run yet. The flow up to detailed placement is that of run 06 (``make
place THREADS=8``); the stages after it were written for this run and run
with ``make final THREADS=12``, and reached their present form at commit
f992292. The RTL was frozen afterwards at 4b5ff98 with a clock-gating change,
which this run does not contain.

Clock tree
----------

The first trees were built on run 06's placement, and each was read with the
flow's own clock report (mean of early and late arrival at every sink):

.. list-table::
   :header-rows: 1

   * - tree
     - register sinks, SS
     - macros, SS
     - worst setup after the tree
   * - macros hung on the nearest leaf
     - 327 to 426 ps
     - 408 to 555 ps
     - -347 ps; one leaf at 371 fF and 597 ps slew
   * - one macro trunk, no gate balancing
     - 327 to 438 ps
     - 399 to 477 ps
     - -208 ps
   * - a trunk for each unit five levels up, gates balanced
     - 363 to 436 ps
     - 325 to 387 ps
     - not timed on its own

The tree builder put the 63 clock gates on a tree of their own and balanced
them against the free flops with chains of delay buffers, which left the small
gated branches (the tag entries, 40 flops each) 40 ps early and the free flops
late. The flow now adds a chain of 16 ps buffers ahead of every gate whose
flops arrive early, and gives the macros their own trunk, so that their 50 ps
input hold is met with fewer buffers. On this run's placement:

.. list-table::
   :header-rows: 1

   * - corner
     - register sinks
     - mean
     - macros
     - ``reg_clk``
   * - SS
     - 356.6 to 462.3 ps (105.7 ps)
     - 393.0 ps
     - 321.9 to 376.7 ps
     - 68.0 to 68.8 ps
   * - FF
     - 210.6 to 290.8 ps (80.2 ps)
     - 237.4 ps
     - 196.7 to 237.2 ps
     - 41.8 to 42.7 ps

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 56 s
     - 73,479 cells, 13,460 um2
   * - floorplan
     - 10 s
     - 252.72 by 126.36 um, L core 25,139 um2, 53.9% used
   * - grid
     - 48 s
     - 11 bumps, 32 VDD and 28 VSS source points
   * - global placement
     - 1,149 s
     - WNS -288 ps
   * - repair
     - 1,017 s
     - WNS -41.5 ps, TNS -29.0 ns
   * - detailed placement
     - 9 s
     - func -47.9 ps (TNS -34.8 ns), shift +461.1 ps, placement parasitics
   * - clock tree
     - 78 s
     - 38 delay buffers ahead of gates, two macro trunks
   * - hold repair, SS and FF
     - 2,506 s
     - 11,410 hold buffers (5.2% of the area); setup WNS -182 ps
   * - global route
     - 488 s
     - 69,821 overflows after ten rounds; 1.35 m of wire; setup WNS -419 ps,
       hold -87 ps (SS, routing parasitics)
   * - detailed route
     - stopped after 4 min
     - no path for 9 nets (DRT-0255), all at the macros' pin edges

Routing
-------

Global routing did not converge. Its first attempt ran 30 rounds against
overflow, then dropped the tree's non-default rules on 4, then 10, then 13
clock nets and began again each time, at up to a minute a round; it was
stopped after 80 minutes. The flow now takes those rules off before routing
and bounds the rounds to ten. The overflow that remains is the same, so it
does not come from the clock rules:

.. code-block:: text

   Layer  Resource   Demand  Usage   Max H / Max V / Total Overflow
   M2       528810   404601  76.51%      8 /  1 / 23241
   M3       744433   548268  73.65%      2 /  9 / 8064
   M4       575631   409047  71.06%     10 /  1 / 26225
   M5       591212   273756  46.30%      1 /  6 / 1253
   M6       414258   221038  53.36%      7 /  1 / 10901
   M7       417783    48673  11.65%      2 /  4 / 138

.. image:: ../doc/congestion.png

The map (``scripts/congestion_map.py build/rop_slice/reports/congestion_global_route.rpt
doc/congestion.png --die 252.72 126.36 --notch 151.632 63.18 --scale 3``, on
the router's report) shows every
overflow east of x = 125 um: in the channels between the cache macros, where
the ``u_mask`` and plane pairs face each other, and in a band under the notch
that reaches into it, where the router, short of room at the inner corner, ran
wires over the notch's obstruction. The west half of the block has none.

Two causes stand out. The hold pass after the tree added 11,410 buffers
(5.2% of the area), most of them on the scan paths between adjacent flops and
on the macros' inputs, whose 50 ps hold the flops' clock skew adds to; the
macro inputs' buffers crowd the 10 um channels that carry the 128-bit read and
write buses. And the L core's utilization rose from 61.3% placed to 67.2%
after hold repair, all of it in the east arm, where the tags, the match logic,
the lanes and the cache rows meet at the inner corner.

Detailed routing failed in its first round on the pins at those channels:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_cache_data.mask_word\[11\] in worker of routeBox ( 135660 0 ) ( 139650 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_cache_data.u_plane0_lo.write_data\[53\] in worker of routeBox ( 151620 15960 ) ( 155610 19950 ).

An earlier attempt had failed on the south edge's M7 pins, which the grid's
M6 strap pair along the core edge shut in; the flow now moves every pin on M6
or M7 to M4 or M5 before global routing.

Checks run on this run's databases
----------------------------------

Sign-off's checks that need no routed layout were run on the database after
hold repair (``cts_repair.odb``, with its netlist as the final one), and the
function checks on the RTL and bench of the run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, coverage, mutants
     - pass: 16 of 16; 99.45% lines, 98.43% branches; 28 of 30 and 18 of 20
   * - gatesim, equiv, rtl
     - pass: 24 of 24 bench runs on the synthesized and post-tree netlists;
       proved equal to the synthesized netlist and to the RTL
   * - structure, crossings, placement, macros
     - pass
   * - grid
     - fail: the 22,820 supply pins of the hold buffers were not yet joined
       to their nets; ``flow/final.tcl`` joins them before the layout is
       written, and the repair passes now do so too

The project's own checks on the same netlist (``make scan-sim``, ``make
xcheck``, ``make power-ratios`` at TT without parasitics, ``make
sram-enables`` on the run's RTL):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - pass: 16 chains of 770 or 771 flops on ``clk`` and 87 on ``reg_clk``,
       2,361 shift cycles
   * - four-state after reset (Icarus)
     - pass: no unknown control output in 1,000 ``clk`` cycles
   * - power ratios
     - fail: workload 17.96 mW, partial 13.10 mW, idle 4.99 mW of cells, so
       idle is 27.8% (limit 15%) and partial 72.9% (limit 40%); the macros add
       52.5 mW by the kit's Liberty
   * - SRAM enables, partial and idle runs
     - pass: 0 violations

The clock tree is most of the idle figure. The frozen RTL gates 732 more
flops; at synthesis, without a tree, it measured 6.0% and 53.3%.

Not run
-------

Setup and hold at every corner on extracted parasitics, routing, antennas,
power, IR drop, DRC and LVS, the hand-off views and the whole sign-off run,
since there is no routed database. Setup repair on routed parasitics was left
out of this pass: the failing paths end in the tags' block state at the end of
the MAT cycle and are bound by the RTL's cycle there.

Next run
--------

* Build the tree with the macros clocked earlier still and order each scan
  chain by clock arrival, to cut the hold buffers at the macro inputs and on
  the scan paths.
* Keep the channels beside the macros' pin edges free of other logic, and
  lower the density near the inner corner.
* Move the pins to M4 and M5 in the floorplan itself.
* Rerun from synthesis on the frozen RTL, with its smaller outline.
