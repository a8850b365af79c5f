Run 09: the frozen RTL, scan order along the tree, and the cache row's place
==========================================================================

This run took the frozen RTL (commit 4b5ff98) through the flow in three
parts, each judged at global routing or earlier. It decided the scan order
after the clock tree, the per-layer routing adjustments and the macros' place,
which run 10 uses. None of its parts was routed in detail: the one that reached
detailed routing stopped in its first round on pins along the macros' edges.

Part A: the floorplan of run 08, scan chains along the tree
------------------------------------------------------------

Flow of commit ec7cf81 with run 08's floorplan (``make cts_repair THREADS=8``,
build folder kept as ``run09a``):

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 49 s
     - 71,347 cells, 13,293 um2
   * - floorplan
     - 8 s
     - 251.64 by 125.82 um, notch from (150.98, 62.91), L core 24,922.6 um2,
       53.7% used
   * - global placement
     - 641 s
     - WNS -398 ps
   * - repair
     - 453 s
     - WNS -23.7 ps, TNS -4.9 ns
   * - detailed placement
     - 9 s
     - func -20.6 ps (TNS -3.5 ns), shift +441.5 ps
   * - clock tree
     - 80 s
     - two macro trunks
   * - scan order
     - 72 s
     - scan inputs under 10 ps of hold slack at FF: 5,594 before, 322 after
   * - hold repair, SS and FF
     - 487 s
     - 4,106 hold buffers (run 08: 11,410 in 2,506 s); setup WNS -167.2 ps,
       TNS -77.4 ns; hold +4.75 ps

The hold repair of run 08 had put 5,790 of its 6,778 buffer chains on scan
inputs (SI pins), counted on run 08's ``cts_repair.odb`` by
``scripts/hold_buffers.tcl``, which follows each chain of ``hold*`` buffers to
the pins it drives. A shift hop between flops on
different branches of the tree sees the derates of both branches' own parts
(5% each way): on run 08's tree the worst such hop had its launch clock's early
arrival at 236.6 ps and its capture clock's late arrival at 271.5 ps at FF,
although their mean arrivals differed by 0.7 ps. Ordering each chain by mean
arrival, in a first version of the script that was not kept, took the inputs
under the margin only from 5,791 to 3,317; ordering it depth first through the
tree, so that the flops of one leaf follow each other, took them to 336. ``flow/scan_order.tcl`` does the latter after the tree.

The setup loss after the tree was read on this part's database (SS, placement
parasitics). The worst path (-167.2 ps) runs from the core reset's synchronizer
through the reset's buffer tree to a clock gate's enable; the next ones run
from the MAT stage's colour flops to the tag entries (-132 ps), launched on the
MAT gate's four-level branch at 427.7 ps and captured on a tag entry's two-level
branch at 347.3 ps. The tree builder had put nine BUFx24 delay buffers (26 ps
each at SS) ahead of the ungated register tree to match the gated branches.
Three tree settings were tried on the placed database, judged before hold
repair by ``scripts/tree_summary.tcl``:

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS
     - setup TNS
     - clk sinks, late arrival
   * - as in the flow
     - -107.6 ps
     - -55.6 ns
     - 370.2 to 463.9 ps
   * - ``-no_insertion_delay``
     - -200.3 ps
     - -75.7 ns
     - 180.7 to 506.5 ps
   * - ``-balance_levels``
     - -107.6 ps
     - -55.6 ns
     - 370.2 to 463.9 ps (no change)

Hold repair then took setup from -107.6 to -167.2 ps. A setup repair at SS on
the repaired database reached -78.0 ps (TNS -45.2 ns) after 60 of its rounds,
about 50 s for ten rounds, with 1,152 endpoints to repair; it was stopped
there, and no flow stage repairs setup after the tree yet.

Part B: routing trials on run 08's tree
---------------------------------------

Global routing (``flow/global_route.tcl``, SS, three or four threads) was run
on run 08's database before hold repair, to separate the causes of run 08's
overflow:

.. list-table::
   :header-rows: 1

   * - database and settings
     - overflow
     - wire
   * - run 08 after hold repair, adjustment 0.25 on M2 to M7 (run 08 itself)
     - 69,821
     - 1.354 m
   * - run 08 before hold repair, 0.25 on M2 to M7
     - 70,065
     - 1.346 m
   * - run 08 before hold repair, 0.25 on M2 and M3, 0.05 on M4 to M7
     - 42,834
     - 1.295 m

The hold buffers were therefore not the cause. The router's congestion report
of the second row lists 47,662 of the overflow, 38,397 of it horizontal, and
all of it east of x = 125 um: around the inner corner, over the
notch (where the router had no capacity and ran wires anyway) and over the
macros of the cache row near the corner, where only M6 runs horizontally. The
flow now sets the adjustments by layer, 0.05 on M4 to M7.

Part C: the cache row next to the L2 pins
-----------------------------------------

The staging buffer was raised off the south edge, the L2 pins moved to start at
the southwest corner, and the whole cache row started one channel east of them
(x = 82.8 to 198.1 um). Flow of commit ec7cf81 (``make route THREADS=8``,
build folder kept as ``run09b``):

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - global placement
     - 850 s
     - WNS -322.9 ps
   * - repair
     - 303 s
     - WNS -34.8 ps, TNS -16.5 ns
   * - clock tree, scan order
     - 60 s, 60 s
     - scan inputs under the margin at FF: 5,872 before, 293 after
   * - hold repair, SS and FF
     - 232 s
     - 2,522 hold buffers; setup WNS -142.5 ps, TNS -96.6 ns; hold +8.55 ps;
       15,982 um2
   * - global route
     - 8 min
     - 29,282 overflows; 1.267 m of wire; setup WNS -335.2 ps, TNS -257.6 ns,
       hold -131.6 ps (SS, routing parasitics)
   * - detailed route
     - stopped after 6 min
     - no path to pins along the mask's and plane 0's edges (DRT-0255)

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_cache_data.mask_word\[10\] in worker of routeBox ( 79800 0 ) ( 83790 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_cache_data.u_plane0_lo.read_data\[11\] in worker of routeBox ( 95760 0 ) ( 99750 3990 ).

These boxes lie where global routing had no overflow at all, so the failure was
not congestion. Every signal pin of the three macro kinds is an M4 square
whose centre lies 0.012 um plus a multiple of 0.048 um above the macro's
origin (counted from the kit's LEFs: 208, 210 and 521 pins, none otherwise),
and the kit's M4 tracks lie at 0.012 um plus multiples of 0.048 um. With the
macros' foot at 0.54 um, every pin lay a quarter pitch off its track, in run 08
as here. The macros now stand on the first row boundaries on the pattern:
y = 2.16 um for the cache macros and 12.96 um for the staging buffer.

The overflow of this part lay over the pool macros (x = 160 to 180 um) and
around the inner corner: the placer had put most of the intake's flops (1,032
of 1,424) and half of the blend collector's east of the row, and their traffic
crossed the pool macros, where only M6 runs horizontally.

Global routing right after global placement
-------------------------------------------

To compare floorplans without the tree, global routing ran on each floorplan's
``global_place.odb`` with the flow's present settings:

.. list-table::
   :header-rows: 1

   * - cache macros
     - overflow
     - horizontal
     - wire
   * - one row flush east (run 08's floorplan, part A)
     - 24,804
     - 22,649
     - 1.099 m
   * - one row next to the L2 pins (part C)
     - 18,215
     - 15,691
     - 1.134 m
   * - mask and planes 0 and 1 next to the L2 pins, pool pairs flush east
     - 7,690
     - 6,074
     - 1.127 m

The overflow and wire figures are the router's; the horizontal share is from
its congestion report, read by ``scripts/congestion_map.py``. With ``--squares
10`` that script also sums the report by 10 um squares: in the last
floorplan, 1,581 lie in the square at the inner corner (x = 150 to 160 um, y =
60 to 70 um) and 3,665 over the plane 1 pair and east of it (x = 130 to 150 um,
y below 40 um). Run 10 uses that floorplan, with the macros on the track
pattern.
