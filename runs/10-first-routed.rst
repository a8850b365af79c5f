Run 10: the frozen RTL routed to GDS, and the first whole sign-off run
=====================================================================

RTL of commit 4b5ff98 (frozen). The floorplan is run 09's last: the mask and
the plane 0 and plane 1 pairs next to the L2 pins, the pool pairs flush with
the east edge, every macro on the M4 track pattern. The flow up to hold repair
after the tree is that of commit abf3b2c (``make route THREADS=10`` in a work
tree of that commit, build folder ``build/rop_slice``); global routing, detailed
routing and the stages after them were run by hand on copies of its
``cts_repair.odb``, as described below, with the scripts of the commits named
there.

Up to the tree
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 55 s
     - 71,347 cells, 13,293 um2
   * - floorplan, grid, scan flops
     - 10 s, 48 s, 8 s
     - 251.64 by 125.82 um; cache macros at y = 2.16 um, x = 82.8 to
       144.7 um and 197.6 to 251.1 um; staging buffer at y = 12.96 um
   * - global placement
     - 772 s
     - WNS -304.7 ps
   * - repair
     - 441 s
     - WNS -38.6 ps, TNS -11.0 ns, 15,118 um2
   * - detailed placement
     - 11 s
     -
   * - clock tree
     - 61 s
     - two macro trunks, 48 delay buffers ahead of clock gates
   * - scan order
     - 56 s
     - scan inputs under 10 ps of hold slack at FF: 5,970 before, 323 after
       (worst -52.2 ps before, -42.4 ps after)
   * - hold repair, SS and FF
     - 568 s
     - 2,866 hold buffers; setup WNS -128.3 ps, TNS -114.5 ns; hold
       +7.48 ps; 15,992 um2

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - clock nets on
     - overflow
     - setup WNS, TNS
     - hold
   * - M2 to M7 (commit 87d8420)
     - 9,050
     - -295.1 ps, -205.6 ns
     - -137.0 ps, 3,196 endpoints (SS and FF)
   * - M4 to M7 (``flow/global_route.tcl`` as committed)
     - 9,223
     - -295.3 ps, -197.9 ns
     - -109.4 ps (SS and FF)

All on global-routing parasitics. Overflow by 10 um squares
(``scripts/congestion_map.py --squares 10``) lies at the inner corner (1,970 in
the square x = 150 to 160 um, y = 60 to 70 um) and over and beside the plane 1
pair (x = 120 to 150 um, y below 40 um); the west of the block and the pool
group have none.

With M2 to M7 open to the clock nets the router put clock wires low and
around the congestion. On run 09's database the worst hold path after global
routing (-153.2 ps at FF) was captured behind the L2 engine's clock gate: the
leaf above the gate drove 55 fF, the gate took 84 ps, and the capture clock
arrived 214 ps after the launch clock, which the tree had balanced on
placement parasitics. Routing the clocks on M4 to M7, the layers for which the
tree was built (its wires estimated on M5), took the worst hold from -137.0 to
-109.4 ps; the rest is the tree's balance on routing parasitics, which is open.

A hold repair at SS and FF on routing parasitics, between the router's
incremental start and end (commit 87d8420), did not finish on either database:
it was stopped after 44 minutes on 3,196 endpoints (clocks on M2 to M7) and
after 45 minutes on 2,479 endpoints (clocks on M4 to M7), each on one thread.
The flow's global-routing stage therefore leaves hold as it finds it, and
detailed routing was started on the database routed with the clocks on M4 to
M7 and no repair (``build/run10n``, ``flow/global_route.tcl`` as committed).

Clock tree
----------

The flow's clock report on the database after hold repair (placement
parasitics, ``scripts/clock_report.tcl``), mean of early and late arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - register sinks (11,552)
     - mean
     - macros
     - ``reg_clk``
   * - SS
     - 336.3 to 417.8 ps (81.5 ps)
     - 375.6 ps
     - 316.7 to 383.1 ps
     - 69.1 to 70.4 ps
   * - FF
     - 202.6 to 266.1 ps (63.5 ps)
     - 228.1 ps
     - 191.4 to 242.0 ps
     - 42.5 to 43.8 ps

Detailed routing
----------------

``flow/detail_route.tcl`` (five rounds) with 12 threads on
``build/run10n/global_route.odb``. No pin lacked a path this time. An earlier
start with twelve rounds was stopped in its first round, since twelve rounds
would not have ended within the session.

.. list-table::
   :header-rows: 1

   * - round
     - wall time
     - violations after it
   * - 0
     - 16 min 47 s
     - 117,652
   * - 1
     - 20 min 26 s
     - 74,649
   * - 2
     - 17 min 57 s
     - 74,974
   * - 3
     - 42 min 59 s
     - 53,990
   * - 4
     - 40 min 54 s
     - 49,718
   * - 5
     - 37 min 23 s
     - 48,085

The bound of five gave six rounds (0 to 5), 2 h 56 min in all, peak memory
33.8 GB. The count fell by less than a tenth over the last three rounds, so the
router was not converging. Its last table, by kind and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1140      0   1038      0    876      0    323      0
   EOL                  0   1037      0   1120      0    792      0    506      0    195      0     74
   Metal Spacing       36    886      0   1418      0    842      0    539      0    378      0     80
   Short                0   5201    720   3618     75   3226    119   1232     98   3309     46    156
   eolKeepOut           0   4344      0   3944      0   5086      0   2973      0   2255      0    216

The routed picture (``doc/routed.png``, ``scripts/layout_image.py
build/run10n/final.def doc/routed.png --routing``) shows wires of the router
inside the notch next to the inner corner, where global routing had put
overflow: the notch's obstruction was not kept by detailed routing there.

Fill, GDS, extraction and views
-------------------------------

Run by hand on ``build/run10n`` with the committed scripts, and the results
copied into ``build/rop_slice`` for sign-off: ``flow/final.tcl`` (fill of both
Vts, supply check passed: both grids whole), ``scripts/stream_gds.py``
(1,746,257 instances of 173 cells), ``flow/extract.tcl`` (84,562 nets) and
``flow/views.tcl`` once for each of SS, TT and FF and once for the shift mode,
each in a session of its own. The views are the GDS, LEF, Liberty for SS, TT
and FF, netlist, SPEF and the two SDCs.

Whole sign-off run
------------------

``signoff run signoff/rop_slice.toml -j 13 --record`` on ``build/rop_slice``
(``final.odb`` and ``final.gds`` of this run), 24 minutes. Verdict **SIGNOFF
FAIL**: 22 groups passed (lock, rebuilt, size, structure, placement, design,
grid, crossings, equiv, bench, coverage, macros, parasitics, corners, power,
gatesim, rtl, mutants, sdc, constrained, exceptions, goals); routing, ir, drc,
lvs, slack, clocks and electrical failed; frozen, antenna, levels, faults and
record had nothing to judge. Its figures are in ``runs/signoff.csv``, the
worst path of each mode, corner and check in ``runs/10/``
(``scripts/report_excerpts.py``), and the router's congestion by squares in
``runs/10/congestion_global_route.txt``.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup misses
     - hold WNS
     - hold misses
   * - func
     - SS
     - -348.9 ps
     - 2,626, -325.2 ns in all
     - -139.3 ps
     - 879, -25.8 ns
   * - func
     - TT
     - -38.7 ps
     - 424, -5.1 ns
     - -146.5 ps
     - 1,122, -36.6 ns
   * - func
     - FF
     - +66.2 ps
     - 0
     - -148.3 ps
     - 1,896, -59.9 ns
   * - shift
     - SS
     - +383.4 ps
     - 0
     - -139.3 ps
     - 885, -26.1 ns
   * - shift
     - TT
     - +567.9 ps
     - 0
     - -146.5 ps
     - 1,127, -36.8 ns
   * - shift
     - FF
     - +674.0 ps
     - 0
     - -148.3 ps
     - 1,901, -60.1 ns

Output hold at FF misses by 3.6 ps on 12 L2 address outputs. The worst setup
path runs from the core reset's synchronizer to the L2 buffer's clock-gate
enable; the worst hold path lies inside the intake (``split_block`` to
``entry_addr``). The other failures:

- routing: 37,803 router violations by sign-off's count (720 V2 cut shorts
  among them);
- drc: 1,606 markers in the sampled windows (M4.S.2 554, M5.S.2 277, M4.AUX.3
  168, M4.S.1 112 and others), all near x = 140 to 160 um;
- lvs: 180 shorts, one of them VDD to VSS; opens, ports and wells pass;
- clocks: port-register skew 171.4 ps at SS (limit 50 ps), clock slew 255 ps
  at 170 pins (limit 60 ps);
- electrical: slew over its limit at 1,739 pins at SS, worst 890 ps on the
  clock gates' SE pins (the scan enable's net), and three outputs over their
  capacitance;
- ir: static drop 3.36% on VDD and 6.86% (48.0 mV) on VSS at full load against
  2.4%, worst at the pool macros at x = 201.8 and 246.9 um.

Power at full load (the workload run, TT): 50.65 mW, of which 34.36 mW are the
macros (estimate: the macros' Liberty without internal power plus the
specification's fixed macro power), 6.54 mW clock and 1.44 mW leakage.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - netlist
     - result
   * - scan shift (``make scan-sim``)
     - after global routing (the final one without fill)
     - pass: 16 chains, 11,639 flops, 2,361 shift cycles
   * - four states after reset (``make xcheck``)
     - as above
     - pass: 1,000 ``clk`` cycles, no unknown control output
   * - SRAM enables (``make sram-enables``)
     - frozen RTL
     - pass: 0 violations in the partial and idle runs
   * - power ratios (``make power-ratios``)
     - after global routing, pin loads only
     - fail: 14.52, 7.95 and 2.63 mW of cells; idle 18.1%, partial 54.8%
   * - power ratios
     - final, with the extracted SPEF
     - fail: 19.35, 11.54 and 3.62 mW of cells; idle 18.7%, partial 59.6%
   * - floorplan and scan targets (``make check-floorplan``, in CI)
     - CI's placement of d28176b
     - pass, macro pins on the M4 tracks among them

   * - utilization and SLVT share (``scripts/design_figures.tcl`` on
       ``build/run10n/final.odb``)
     - final
     - pass: 84,392 cells, 12,038.6 um2; L core 64.2% used (cells, taps and
       macros); SLVT 1,780 cells, 2.1% (at most 25%)

Not run on this run: ``make signoff`` as one command.
