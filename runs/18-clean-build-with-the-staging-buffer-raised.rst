Run 18: a clean build with the staging buffer raised
=====================================================

Run 18 is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit f100564 with an empty ``build/`` folder on a cache disk, the
first full run with the staging buffer 8.6 um higher (commit bc5d156; the
commits after it change documents and records only). It took 3 h 31 min
(12,647 s) from synthesis to the end of the own checks, beside trials at
three threads.

Stage times at 12 threads: synthesis 75 s, floorplan 12 s, grid 55 s, scan
cells 7 s, global placement 1,121 s, chain stitching 6 s, repair 737 s,
detailed placement 14 s, tree 275 s, chain order 58 s, repair after the tree
2,160 s (against 643 s in run 17: trials 18G and 18G3 ran beside it at three
threads each and the cores were oversubscribed), global routing 1,154 s,
detailed routing 2,617 s, extraction 84 s, leakage recovery 542 s, final
93 s. The views, sign-off (1,459 s) and the own checks took the rest.

The run
-------

Global routing left 200 overflows (run 17: 13,340), the figure of trial 17S.
Detailed routing, bounded to three rounds, went from 109,824 to 58,808 and
63,105 violations (run 17: 156,240, 109,017, 115,374). The router's own
report caps each type at 10,000 markers; of its 39,589 markers, 11,989 lie in
the L2 band (x under 60 um, y under 20 um) and most of the rest in the
standard-cell area of the long arm (x from 60 to 120 um, y from 40 to
100 um), 89% of them on M2 to M4.

The leakage recovery moved 41,818 cells one threshold step up and kept
8,136 back: leakage at SS went from 2.990 to 2.580 mW, setup from -454.2 to
-454.4 ps and TNS from -533.2 to -522.0 ns, hold from +1.4 to +0.6 ps (the
stage's own timing at SS and FF). It did not reach its guard.

Sign-off in the make target ended **SIGNOFF FAIL**, with 23 groups passing:
the clock group passed every item, and the pending row ``rop_slice:clocks``
then failed, because sign-off fails a pending row with nothing under it.
Commit bc23519 removes that row and carries run 18's figures into the other
rows; a second ``signoff run signoff/rop_slice.toml -j 12 --record`` on the
same build folder (1,451 s, at commit bc23519) ended **SIGNOFF OPEN** with
24 groups passing; open: routing, drc, lvs, slack, electrical
(``runs/18/signoff_groups.txt``; worst paths in ``runs/18/``; figures in
``runs/signoff.csv``). Its figures equal the first run's but for the RTL
simulation's run time. ``make signoff`` fails on the idle ratio as well.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - setup func SS / TT / FF
     - -593.3 / -275.2 / -105.7 ps
     - -454.4 / -228.1 / -114.3 ps
   * - setup TNS func SS, endpoints
     - -627.1 ns, 3,585
     - -521.4 ns, 3,750 (worst: ``mat_valid`` to ``cmd_block[4]``; at TT
       698 endpoints, at FF 6)
   * - output setup func SS
     - -213.1 ps at 36 L2 outputs
     - +81.5 ps, passes
   * - hold func and shift SS / TT / FF
     - +17.1 / +5.0 / -0.6 ps
     - +0.6 / +0.7 / +0.9 ps, passes (``u_frag_match.rdt_color[71]`` to
       ``u_intake.entry_color[499]``'s scan input)
   * - setup shift SS / TT / FF
     - +459.5 / +618.9 / +710.6 ps
     - +200.9 / +481.9 / +628.0 ps
   * - clock slew at TT; port-register skew at SS
     - 28.6 ps; 52.3 ps, fails (``l2_req_valid``)
     - 33.9 ps; 42.4 ps, both pass
   * - own clock report on routed wires, ``clk``: all sinks SS / FF;
       registers SS
     - 105.1 / 72.2 ps; 91.0 ps
     - 102.2 / 68.2 ps; 70.1 ps (macros 31.6 ps ahead of the registers'
       mean at SS)
   * - pins over the slew limit at SS, worst; capacitance
     - 231, 1,091 ps; one pin at 47.5 fF
     - 562, 700 ps (``_102838_/B1``); none
   * - global routing overflow; router violations
     - 13,340; 71,691
     - 200; 60,373
   * - DRC markers; LVS shorts
     - 8,363; 1,070
     - 4,336; 1,369
   * - placed cells; SLVT; utilization of the L core, routed
     - 102,701; 2.9%; 65.6%
     - 103,185; 4.2% (4,365 cells); 66.1%
   * - power at full load (TT); IR drop at full load VDD / VSS
     - 59.88 mW; 1.45 / 1.55%
     - 59.91 mW; 1.49 / 1.55%
   * - IR drop at 1.25 times full load, VDD / VSS (``make ir-margin``)
     - 2.64 / 2.96%
     - 2.98 / 2.99% (limit 3%), worst at (97.0, 32.7) and (95.9, 34.0) um
   * - idle ratio; partial ratio (SS, routed netlist, extracted)
     - 19.1% (fail); 39.4%
     - 17.3% (fail); 38.1%
   * - idle power by part: clock tree, registers, logic
     - 2.832, 0.642, 3.019 mW
     - 3.127, 0.564, 2.174 mW (of 5.865 mW, against 33.890 mW at full
       load)
   * - notch (own floorplan check)
     - passes
     - passes: no row, cell, wire or pin in the notch

Scan shift (12,012 of 12,012 flops in 16 chains), the four-state check and
the SRAM enable check (12,352 and 1,824 accesses on RTL and netlist) pass.
Throughput stays at 100% for opaque and blend, with no single-fragment stall.
The drop map at 1.25 times full load is ``runs/18/ir_map.png`` (VDD left,
VSS right, written by ``make ir-margin``).

What changed and why:

* Setup improved by 139 ps at SS and output setup now passes, since the L2
  band no longer overflows and its flops sit in rows that hold them. The
  worst path moved from ``base_mask`` to the tag entries (run 17) to
  ``mat_valid`` to ``cmd_block[4]``; both run from the cache and match
  stages in the long arm into the tags and the scoreboard at the inner
  corner (design review C29).
* Hold passes at every corner, with 0.6 ps to spare at SS; the 10 ps margin
  of the repairs was spent between global routing (+7.9 ps) and sign-off.
* Port-register skew passes (42.4 ps), so the clock group passes whole.
* The leakage recovery worked this time and took 0.41 mW of leakage out;
  the idle ratio fell from 19.1 to 17.3%, still over 15%. The clock tree
  above the gates draws 1.607 mW in the idle run.
* Slew misses rose from 231 to 562 pins, but the worst fell from 1,091 to
  700 ps.
* The IR drop at 1.25 times full load is 2.98 and 2.99% against 3%, up
  from 2.64 and 2.96%; the margin is now 0.01 to 0.02 points.

Cell density at the end of global routing
-----------------------------------------

``scripts/placement_density.tcl`` on run 18's database after global routing
(20 um bins, lower left corner of each bin in um, north at the top). The
percentages are of a full bin, so the top row (13.4 um of rows) and the bins
from x = 160 um at y = 60 um (6.7 um of rows under the notch) read low:

::

  cell area, percent of the bin
          0  20  40  60  80 100 120 140 160 180 200 220 240 260
  120    44  46  47  47  49  51  47  44   .   .   .   .   .   .
  100    72  73  75  79  78  80  75  75   .   .   .   .   .   .
   80    78  82  76  74  65  67  75  78   .   .   .   .   .   .
   60    38  45  80  73  70  81  73  80  27  27  28  26  25   8
   40     .  15  81  76  86  77  78  55  57  58  82  77  82  29
   20     .  15  73  38  12   7  10   1   0   0  25  36  36  11
    0    81  89  81  21   5   1   3   1   1   0   2   1   3   .

Global placement aims at 60% (``place_density``), but after the repairs the
long arm's middle holds cells at 72 to 86% of its area, with about 300 pins
per 10 um2, where most of the router's markers outside the L2 band lie.
The L2 band (x under 60 um, y under 20 um) reads 81 to 89%.

The target of 60% does not act. Global placement's log (run 18) gives a core
of 35,149.5 um2, fixed instances of 16,377.0 um2 (the notch, the macros, the
taps and the blockages), movable cells of 13,551.7 um2 and so a utilization
of 72.2% of the free area; the placer then warns "Target density 0.6000 is
too low for the available free area" (GPL-0302), places at a uniform 0.73,
and its timing-driven passes raise that to 0.773. The five soft blockages of
the floorplan take 4,522.3 um2 of the 22,877.0 um2 of rows (the gap between
the macro groups under the inner corner 2,791.3 um2, the four pin channels
1,731.0 um2; read from the chain-stitched database). Trial 18D set the
target to 50% and gave the same global placement database, byte for byte,
so it was stopped. Cells therefore start at about 77% of the area they may
use, and the repairs' buffers raise that to 72 to 86% of whole bins in the
long arm. Room for the cells would have to come from the blockages or from
the repairs' area, not from the target.

Trial 18B takes the gap blockage out (``gap_blockage`` 0) and was judged by
global routing right after global placement (``scripts/placement_route_check.tcl``,
12 threads), against the same check on run 18's placement (trial 18P, three
threads):

.. list-table::
   :header-rows: 1

   * - figure
     - run 18's placement (18P)
     - no gap blockage (18B)
   * - free area held by cells; placer's final target
     - 72.2%; 0.773
     - 62.9%; 0.673
   * - setup after global placement (SS, placement parasitics)
     - -378.9 ps, TNS -247.7 ns
     - -435.8 ps, TNS -290.9 ns
   * - overflow after placement; wire length
     - 272; 1,308,129 um
     - 4,830; 1,440,778 um

Without the blockage 3,701 of 4,830 overflows lie in the 20 um bins at
x = 120 to 140 um and y under 40 um, by the west macro group's east end, and
946 at the inner corner (x = 140 to 180 um, y = 60 to 80 um); with it, the
most is 84 under the quad pins at x = 200 to 220 um. The blockage stays.

A second build of the same flow
-------------------------------

Trial 17S built commit bc5d156's flow from synthesis to global routing at
three threads in a build folder of its own; its configuration differs from
run 18's only in comments. Run 18 built the same stages at 12 threads in
another folder. Every stage output through global routing is the same file,
byte for byte (``md5sum``): ``synth.v``, the floorplan, grid, scan, global
placement, chain, repair, placed, tree, chain-order, repair-after-the-tree
and global routing databases, ``placed.def``, the chain lists, the
synchronizer list and the bump file. The flow through global routing
repeats exactly at three and at 12 threads. Detailed routing and later
stages were not built twice.

Long nets at global routing
---------------------------

Setup at SS falls from -96.0 ps after the repairs after the tree (placement
parasitics) to -434.5 ps right after global routing (trial 17S and run 18,
the same database). ``report_checks`` on both parasitics for the worst
endpoint, ``u_tags.g_entry[2].entry_pool_slot[2]`` from ``base_mask[19]``,
puts 317 ps of the difference on two nets (a script on trial 17S's database,
three threads):

.. list-table::
   :header-rows: 1

   * - net (driver)
     - pins apart (half perimeter)
     - global route length
     - load on placement / routing parasitics
     - delay of the next stage
   * - ``net25957`` (``place25957``, BUFx6f)
     - 94.0 um, x from 55 to 147 um at y = 77 um
     - 290.1 um (M2 62.7, M3 79.8, M4 58.7, M5 64.4, M6 13.7, M7 10.8)
     - 17.2 / 39.3 fF
     - 70.8 / 245.5 ps
   * - ``_047940_`` (``_118497_``, AND2x6)
     - 114.3 um, from (64, 81) to (158, 60) um
     - 300.4 um
     - 21.8 / 41.9 fF
     - 64.5 / 208.8 ps

Both run from the cache data and fragment match logic in the long arm to
the tag entries by the notch's inner corner, and global routing, which left
200 overflows, took them three times their span around congested edges.
A wire's delay grows with the square of its length: about 0.0028 ps per
um2 on the kit's average signal layer at SS (``set_wire_rc -signal``), 28 ps
for 100 um and 250 ps for 300 um. The placement estimate takes the short
route, so the repairs before routing see no reason to buffer these nets, and
the bounded setup repair on routing parasitics (four passes over the worst
fifth of the failing endpoints) left them as they were.

Trial 18G changes only the global routing stage, on trial 17S's database
after the repairs after the tree (three threads):

* ``global_route -critical_nets_percentage`` gives the nets on failing
  paths preference in the congestion rounds. The share is derived, not
  chosen: 30,435 of 103,228 drivers have negative setup slack on placement
  parasitics, 30%.
* The setup repair on routing parasitics runs ten passes instead of four.
* A repeat with a path report after each step (18G2, the same figures)
  showed that the hold repair (64 buffers) then took setup from -340.3 to
  -520.5 ps on ``mrg_valid`` to ``u_blend_collect.wr_resolve_pixels[83]``,
  where a BUFx6f drives 64.0 fF and its load's stage reads 534.8 ps. Trial
  18G3 adds a second setup repair after the hold repair, as after the tree.

.. list-table::
   :header-rows: 1

   * - setup at SS, routing parasitics
     - trial 17S (the flow)
     - 18G / 18G2
     - 18G3
   * - right after global routing
     - -434.5 ps, TNS -369.7 ns
     - -363.1 ps, TNS -328.3 ns
     - -363.1 ps, TNS -328.3 ns
   * - after the setup repair, before its reroute
     - -388.4 ps, TNS -366.8 ns
     - -340.3 ps, TNS -221.6 ns
     - -340.3 ps, TNS -221.6 ns
   * - after the hold repair and its reroute (the end of the stage for 17S and 18G)
     - -389.8 ps, TNS -381.1 ns
     - -520.5 ps, TNS -338.5 ns
     - -520.5 ps
   * - after a second setup repair, before and after its reroute
     -
     -
     - -282.8 ps, TNS -290.4 ns; -377.0 ps, TNS -383.0 ns
   * - hold at the end (SS and FF)
     - +7.9 ps
     - +10.0 ps
     - +10.0 ps
   * - overflow after the first routing (the incremental reroutes report none)
     - 200
     - 200
     - 200

Preference for the failing nets gains 71 ps right after routing, and after
the longer setup repair the trial reads 48 ps and 145 ns of TNS better than
the flow, but the hold repair and each incremental reroute after a repair
give much of it back (18G3: -282.8 to -377.0 ps in its last reroute), and
the end of the stage is 12.8 ps better than the flow's with about the same
TNS. None of the three is in the flow. The worst path of 18G3 at the end
still crosses ``_047940_`` (44.0 fF, 221.8 ps).

Trial 18L adds a bound on every wire to 18G3: the electrical repairs after
placement, after the tree and on routing parasitics buffer every net longer
than 50 um (``repair_design -max_wire_length``). At 0.0028 ps per um2, a
50 um wire costs 7 ps and, detoured to three times its length, about 63 ps.
It ran from run 18's chain-stitched database at three threads:

.. list-table::
   :header-rows: 1

   * - figure (SS)
     - run 18
     - trial 18L
   * - buffers of the repair after placement
     - 240 in 41 nets
     - 6,729 in 4,440 nets
   * - setup after that repair (placement parasitics)
     - -63.0 ps, TNS -34.5 ns
     - -52.9 ps, TNS -7.4 ns
   * - setup after the repairs after the tree; cell and macro area
     - -96.0 ps, TNS -68.7 ns; 18,411 um2
     - -130.1 ps, TNS -85.0 ns; 19,525 um2
   * - global routing overflow; setup right after routing
     - 200; -434.5 ps, TNS -369.7 ns
     - 4,054; -446.9 ps, TNS -410.8 ns

The 6,729 buffers, 6% more area, made global routing overflow 4,054 times,
and setup after routing was no better, so the trial was stopped in global
routing's repairs. None of 18G, 18G3 and 18L is in the flow. The next
attempts follow from the record: the nets that cross from the long arm to
the inner corner, and the cell density of the long arm's middle, where most
of the router's markers outside the L2 band lie.
