Run 19: timing-driven global routing
====================================

Run 19 is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a fresh
clone of commit c7a603e with an empty ``build/`` folder on a cache disk. The
flow differs from run 18's in global routing alone: every route and
incremental reroute of that stage gives the 30% failing nets preference in
the congestion passes and assigns layers by wire resistance. It took
4 h 8 min from synthesis to the end of the own checks (3 h 56 min to the end
of the sign-off run), beside trials at one and two threads.

Stage times at 12 threads: synthesis 65 s, floorplan 11 s, grid 54 s, scan
cells 7 s, global placement 997 s, chain stitching 7 s, repair 670 s,
detailed placement 11 s, tree 265 s, chain order 55 s, repair after the tree
2,384 s (trial 19P ran its own repair after the tree beside it at two
threads), global routing 1,511 s, detailed routing 3,333 s, extraction
82 s, leakage recovery 578 s, final 112 s. Sign-off took 2,254 s.

Every stage file up to the database after the tree's repairs is byte for
byte run 18's, and the database after global routing is byte for byte that
of trial 19F, which ran the same script at one thread.

The run
-------

Global routing ended at -247.3 ps of setup at SS on routing parasitics
(run 18: -389.8 ps), TNS -126.6 ns (-381.1 ns), with 200 overflows. Detailed
routing, bounded to three rounds, went from 141,023 to 87,905 and 92,785
violations (run 18: 109,824, 58,808, 63,105). The router placed 1,778,804
vias against 1,579,278, most of the increase between M4 and M7, and M4's
end-of-line keep-out markers rose from 9,591 to 16,582 (design review C31).
On the leakage recovery's own timing after detailed routing, setup read
-386.8 ps (run 18: -454.2 ps) and hold -1.5 ps (+1.4 ps). The recovery moved
43,202 cells one threshold step up and kept 8,448 back: leakage at SS 2.980
to 2.550 mW, setup -386.6 ps, hold -1.0 ps.

Sign-off ended **SIGNOFF OPEN** with 24 groups passing; open: routing, drc,
lvs, slack, electrical (``runs/19/signoff_groups.txt``; worst paths in
``runs/19/``; figures in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 19
   * - setup func SS / TT / FF
     - -454.4 / -228.1 / -114.3 ps
     - -386.6 / -136.9 / +1.7 ps
   * - setup TNS func SS, endpoints
     - -521.4 ns, 3,750
     - -371.5 ns, 3,461 (worst: ``mrg_valid`` to
       ``u_blend_collect.wr_resolve_pixels[95]``; at TT 185 endpoints)
   * - output setup func SS
     - +81.5 ps, passes
     - passes
   * - hold func and shift SS / TT / FF
     - +0.6 / +0.7 / +0.9 ps, passes
     - -0.95 / -0.43 / -0.09 ps at one endpoint
       (``u_frag_match.rdt_color[71]`` to ``u_intake.entry_color[499]``'s
       scan input)
   * - setup shift SS / TT / FF
     - +200.9 / +481.9 / +628.0 ps
     - +191.1 / +476.2 / +634.7 ps
   * - clock slew at TT; port-register skew at SS
     - 33.9 ps; 42.4 ps, both pass
     - 29.6 ps; 41.5 ps, both pass
   * - own clock report on routed wires, ``clk``: all sinks SS / FF;
       registers SS
     - 102.2 / 68.2 ps; 70.1 ps
     - 99.9 / 51.7 ps; 71.0 ps
   * - pins over the slew limit at SS, worst; capacitance
     - 562, 700 ps; none
     - 648, 788 ps (``_110389_/A2``); one pin at 26.9 fF against 23.04 fF
   * - global routing overflow; router violations at sign-off
     - 200; 60,373
     - 200; 81,779
   * - DRC markers; LVS shorts
     - 4,336; 1,369
     - 7,417; 1,304
   * - placed cells; cell area
     - 103,185; 14,569.5 um2
     - 102,925; 14,548.6 um2
   * - power at full load (TT); IR drop at full load VDD / VSS
     - 59.91 mW; 1.49 / 1.55%
     - 60.06 mW; 1.47 / 1.55%
   * - IR drop at 1.25 times full load, VDD / VSS (``make ir-margin``)
     - 2.98 / 2.99% (limit 3%)
     - 2.94 / 2.99% (limit 3%)
   * - idle ratio; partial ratio (SS, routed netlist, extracted)
     - 17.3% (fail); 38.1%
     - 17.1% (fail); 38.1%
   * - idle power by part: clock tree, registers, logic
     - 3.127, 0.564, 2.174 mW (of 5.865 mW)
     - 3.146, 0.563, 2.122 mW (of 5.831 mW, against 34.063 mW at full
       load); the tree above the gates 1.623 mW
   * - SLVT; utilization of the L core, routed
     - 4.2%; 66.1%
     - 3.9% (3,999 cells); 66.0%

Scan shift (12,012 of 12,012 flops in 16 chains), the four-state check, the
SRAM enable check (12,352 and 1,824 accesses on RTL and netlist) and the
floorplan check (notch clear) pass. Throughput stays at 100% for opaque and
blend, with no single-fragment stall. ``make signoff`` fails on the idle
ratio alone among the own checks. The drop map at 1.25 times full load is
``runs/19/ir_map.png`` (VDD left, VSS right).

What changed and why:

* Setup gained 68 ps at SS and 91 ps at TT and now passes at FF. The
  worst path is the merge stage's ``mrg_valid`` into the collect stage's
  resolve pixels, which launches 81 ps late against its capture clock at
  the end of global routing (368.7 against 287.6 ps).
* Global routing gained 142 ps, and about half of it was lost in detailed
  routing. The resistance-aware assignment lifts many nets to M5 to M7, and
  their via stacks crowd M2 to M4 in the long arm, where the router already
  failed to converge.
* Hold now misses at one scan-input path by under 1 ps, the path that had
  0.6 ps to spare in run 18.

Global routing for timing
-------------------------

Run 18 lost most of its setup at global routing: -96.0 ps after the repairs
after the tree, -434.5 ps right after routing and -389.8 ps at the end of the
stage, with long nets from the long arm routed at up to three times their
span (design review C29). The trials below start from run 18's database
after the tree (``cts_repair.odb``), run ``flow/global_route.tcl`` alone and
change only its ``global_route`` calls. Each ran at one thread beside trial
19D.

.. list-table::
   :header-rows: 1

   * - trial
     - routing options
     - right after routing
     - after the slew repair
     - after the setup repair
     - end of stage
     - overflow
   * - run 18
     - none
     - -434.5 ps
     - -411.6 ps
     - -388.4 ps
     - -389.8 ps, TNS -381.1 ns
     - 200
   * - 19A
     - ``-resistance_aware`` on the first route
     - -234.8 ps
     - -438.7 ps
     - -298.2 ps
     - stopped
     - 196
   * - 19C
     - as 19A, and ``-critical_nets_percentage 30``
     - -187.3 ps
     - -614.1 ps
     - -526.5 ps
     - stopped
     - 200
   * - 19E
     - ``-resistance_aware`` on every route, incremental ones too
     - -234.8 ps
     - -240.5 ps
     - -304.7 ps
     - -311.4 ps, TNS -250.6 ns
     - 196
   * - 19F
     - both options on every route
     - -187.3 ps
     - -239.7 ps
     - -158.3 ps
     - -247.3 ps, TNS -126.6 ns
     - 200
   * - 19H
     - as 19F, with a second setup repair after the hold repair
     - -187.3 ps
     - -239.7 ps
     - -158.3 ps
     - -206.4 ps, TNS -127.9 ns
     - 200

Figures are setup WNS at SS on routing parasitics, from the stage's own
reports (the slew repair's figure is the setup repair's starting point).
Resistance-aware assignment moves long failing nets to the upper layers:
M7's demand in the router's table is 144,151 in 19F against 121,978 in run
18, at the same total. The options act only on the call that is given them. An incremental
reroute without them reassigns every net that a repair touched, and in 19A
the 288 buffers of the slew repair and the legalizer's moves took setup from
-234.8 back to -438.7 ps. Given on every route (19F), the gain held through
the slew repair, and the setup repair then reached -158.3 ps. The hold
repair inserted 162 buffers (worst hold -2.3 ps before it, +9.9 ps after) and
setup fell to -247.3 ps on the reroute that followed; a second setup repair
(19H) took it to -206.4 ps with TNS about the same. 19F and 19H agree to
the last digit up to the hold repair, at one thread each.

19F's options went into the flow (commit c7a603e), and run 19 is its first
full run. 19H's second setup repair came after run 19 had started and is
not in the flow. The CUGR router (trial 19B) overflowed 95,691 times and
stopped in the slew repair's reroute (RSZ-0074); it is not used.
Detailed routing built twice
----------------------------

Trial 19D ran detailed routing, extraction, leakage recovery, the final
stage and the GDS stream a second time from run 18's database after global
routing (``make`` in a folder of its own holding run 18's stage files up to
``global_route.odb``, commit 05c44d5, 12 threads as in run 18). Detailed
routing took 2,455 s and ended at 63,105 violations after the same three
rounds (109,824, 58,808, 63,105). ``routed.odb``, ``vt_recover.odb``,
``final.odb``, ``final.def`` and ``final.v`` are byte for byte those of run
18. The SPEF differs only in its ``*DATE`` line, and the GDS only in the
date fields of its library and structure records (the two streams give the
same MD5 sum with those fields zeroed). With the files through global
routing repeating at 3 and 12 threads (trial 17S and run 18), every stage
of the flow to GDS now repeats at a pinned thread count; detailed routing at
another thread count was not tried. Run 19's own stage files up to the tree's
repairs are byte for byte run 18's, and its global-routing database is byte
for byte that of trial 19F, which ran at one thread.

Placement buffering kept virtual
--------------------------------

Global placement's timing-driven passes keep their repairs: in run 18 they
inserted 17,692 buffers and removed 10,492 (GPL-1013: +6.92% of cell
area), and 18,247 of the final netlist's cells carry their ``place`` names.
Trial 19P ran from run 18's scan-cell database with
``-keep_resize_below_overflow 0``, so that those passes only weight nets,
and with run 19's global routing. Cell area with the macros fell from
17,059 to 16,104 um2 after placement and from 18,411 to 17,615 um2 after
the tree's repairs, but setup after the repair after placement read
-177.4 ps against -63.0 ps, and global routing right after routing read
-392.6 ps against -187.3 ps, with 6,115 overflows against 200. It was
stopped in the hold repair and is not used.

Not checked
-----------

Trial 19H's second setup repair was not taken through detailed routing.
The cause of the one hold miss was not traced beyond the path report, and
no ECO was run on run 19's database.
