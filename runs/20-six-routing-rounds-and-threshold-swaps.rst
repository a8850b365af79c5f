Run 20: six rounds of detailed routing, and the threshold swaps after it
========================================================================

Run 20 is ``make route`` and then ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` in a fresh clone on a cache disk, with run 19's
stage files up to the database after the tree's repairs copied into its
build folder (they are the flow's output at every commit since c7a603e).
Global routing and detailed routing ran at commit 0383def: a second setup
repair after the hold repair in global routing (trial 19H), and detailed
routing bounded to six rounds instead of three. The rest ran at commit
fadf75a, which corrects the leakage recovery's clock-network exclusion and
adds the hold repair stage.

Stage times at 12 threads: global routing 1,417 s, detailed routing
6,833 s, extraction 96 s, leakage recovery 572 s, hold repair 171 s, final
101 s. Sign-off took 2,230 s, and ``make signoff`` as a whole 5,627 s.

The global-routing database is byte for byte trial 19H's, which ran the same
script at one thread.

The run
-------

Global routing ended as trial 19H did: -187.3 ps right after routing,
-158.3 ps after the setup repair, +9.9 ps of hold after the hold repair and
-206.4 ps (TNS -127.9 ns) after the second setup repair, with 200 overflows.
Detailed routing took six rounds in 1 h 49 min, with peak memory 20.8 GB.

.. list-table::
   :header-rows: 1

   * - round
     - wall time
     - violations after it
     - vias
   * - 0
     - 14 min 32 s
     - 139,915
     - 1,754,619
   * - 1
     - 15 min 22 s
     - 86,611
     - 1,768,265
   * - 2
     - 14 min 38 s
     - 91,645
     - 1,780,752
   * - 3
     - 23 min 28 s
     - 48,570
     - 1,806,074
   * - 4
     - 20 min 46 s
     - 37,616
     - 1,807,676
   * - 5
     - 20 min 17 s
     - 32,759
     - 1,808,055

The first three rounds repeat run 19's to within 1.5% (141,023, 87,905,
92,785). Rounds 3 to 5 took off 64% of what round 2 left, but each took off
less than the one before (47%, 23%, 13%), so the router still does not
converge. The last round's table, by kind and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1223      0    780      0    165      0     78      0
   EOL                  0   1178      0    969      0    842      0    306      0     95      0     29
   Metal Spacing       68    784      0   1236      0    467      0    276      0    106      0     29
   Short                0   3519    284   2310     68   1791     58    547     15    379     16     34
   eolKeepOut           0   4734      0   3283      0   4824      0   1608      0    474      0     87

On the leakage recovery's own timing, setup at SS read -421.3 ps after
detailed routing (run 19: -386.8 ps) and hold -4.0 ps (-1.5 ps). The
recovery moved 42,316 cells and kept 8,318 back, leakage at SS 3.010 to
2.630 mW, hold +4.3 ps, setup -421.5 ps. The hold repair found no endpoint
under 2 ps and slowed no cell.

Sign-off ended **SIGNOFF OPEN** with 24 groups passing; open: routing, drc,
lvs, slack, electrical (``runs/20/signoff_groups.txt``; worst paths in
``runs/20/``; figures in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - setup func SS / TT / FF
     - -386.6 / -136.9 / +1.7 ps
     - -421.5 / -172.0 / -37.7 ps
   * - setup TNS func SS, endpoints
     - -371.5 ns, 3,461
     - -427.9 ns, 3,573 (worst: ``mat_valid`` to ``cmd_block[12]``; at TT
       465 endpoints, at FF 3)
   * - output setup func SS
     - passes
     - passes
   * - hold func and shift SS / TT / FF
     - -0.95 / -0.43 / -0.09 ps at one endpoint
     - +22.7 / +14.3 / +4.3 ps, passes
   * - setup shift SS / TT / FF
     - +191.1 / +476.2 / +634.7 ps
     - +188.3 / +475.2 / +634.8 ps
   * - clock slew; port-register skew
     - 29.6 ps; 41.5 ps, both pass
     - 28.9 ps; 36.0 ps, both pass
   * - own clock report on routed wires, ``clk``: all sinks SS / FF;
       registers SS / FF
     - 99.9 / 51.7 ps; 71.0 ps at SS
     - 91.0 / 51.0 ps; 62.4 / 41.7 ps
   * - pins over the slew limit at SS, worst; capacitance
     - 648, 788 ps; one pin at 26.9 fF against 23.04 fF
     - 686, 855 ps (``place28295/A``); the same pin at 25.9 fF
   * - router violations at sign-off
     - 81,779 (three rounds)
     - 32,738 (six rounds)
   * - DRC markers; LVS shorts
     - 7,417; 1,304
     - 1,947; 524
   * - vias; wire length
     - 1,778,804; 1.203 m
     - 1,808,055; 1.207 m
   * - placed cells; cell area
     - 102,925; 14,548.6 um2
     - 102,943; 14,553.0 um2
   * - power at full load (TT); IR drop at full load VDD / VSS
     - 60.06 mW; 1.47 / 1.55%
     - 60.15 mW; 1.46 / 1.55%
   * - IR drop at 1.25 times full load, VDD / VSS (``make ir-margin``)
     - 2.94 / 2.99% (limit 3%)
     - 2.94 / 2.99% (limit 3%)
   * - idle ratio; partial ratio (SS, routed netlist, extracted)
     - 17.1% (fail); 38.1%
     - 17.4% (fail); 38.3%
   * - idle power by part: clock tree, registers, logic
     - 3.146, 0.563, 2.122 mW (of 5.831 mW)
     - 3.226, 0.563, 2.167 mW (of 5.956 mW, against 34.274 mW at full
       load); the tree above the gates 1.625 mW
   * - SLVT; utilization of the L core, routed
     - 3.9% (3,999 cells); 66.0%
     - 4.2% (4,363 cells); 66.0%

Scan shift (12,012 of 12,012 flops in 16 chains), the four-state check, the
SRAM enable check (12,352 and 1,824 accesses) and the floorplan check
(notch clear) pass. Throughput stays at 100% for opaque and blend, with no
single-fragment stall. ``make signoff`` fails on the idle ratio alone among
the own checks. The drop map at 1.25 times full load is
``runs/20/ir_map.png`` (VDD left, VSS right).

What changed and why:

* Rounds 3 to 5 of detailed routing took router violations from 81,779 to
  32,738, DRC markers from 7,417 to 1,947 and LVS shorts from 1,304 to
  524. The last round still took off 13%.
* Setup at SS fell from -386.8 to -421.3 ps on the recovery's own timing,
  from a global-routing database 41 ps better than run 19's. Rounds 3 to 5
  take up and route again the nets around every marker, long nets on the
  failing paths among them. Setup was not traced round by round, so the
  share of each round is not known. The worst path is now ``mat_valid``
  into the command block, the path that was worst in run 18.
* Hold passes at every corner. The corrected recovery keeps the entry
  gates' clock branches at LVT (below), so their capture clocks no longer
  arrive late. Setup at FF misses by 37.7 ps at three endpoints, the worst on the
  same command-block path.

Threshold swaps and the clock network
-------------------------------------

The leakage recovery leaves the clock network's cells at their threshold, so
that the tree keeps the balance it was built with. It traces the network in
the database and then looks each swap candidate up by the timer's name. The
database keeps the netlist's escapes (``u_tags.g_entry\[18\].u_gate``) where
the timer reads ``u_tags.g_entry[18].u_gate``, so every clock cell with a
bracket in its name was taken for a data cell. In run 19's final netlist 582
of the 911 such clock cells are RVT (73 clock gates and 509 buffers), 555 of
them under the entry gates of the intake and the tags.
Run 19's hold miss was one of these. Its capture clock runs through
``u_intake.g_entry[4].u_gate.u_icg_clone8`` and two BUFx24 at RVT, and
arrives later than the launch, which passes only through LVT gates and
buffers.

Commit fadf75a moves the shared part of the swaps to ``flow/vt_steps.tcl``
and looks the clock cells up by their database names. Before the name fix,
the script with its shared part moved out rebuilt run 19's
``vt_recover.odb`` byte for byte at two threads (run 19: 12 threads). Trial
20V then ran the corrected leakage recovery on run 19's routed database at
two threads.

.. list-table::
   :header-rows: 1

   * - figure, on the stage's own timing (SS and FF)
     - run 19's recovery
     - trial 20V
   * - cells moved one step up
     - 43,202 (8,448 kept back)
     - 42,714 (8,289 kept back)
   * - leakage at SS
     - 2.980 to 2.550 mW
     - 2.980 to 2.600 mW
   * - setup WNS, TNS at SS after
     - -386.6 ps, -372.5 ns
     - -386.6 ps, -383.1 ns
   * - hold WNS after
     - -1.0 ps
     - +5.2 ps
   * - own clock report at SS, ``clk`` registers / all sinks
     - 71.0 / 99.9 ps (final database)
     - 62.3 / 91.1 ps (62.4 / 91.2 ps on the routed database before any
       swap)

The RVT clock cells delayed the capture clocks of many entry registers.
That happened to help setup TNS by 10.6 ns, but it cost hold and 8.7 ps of
register skew. With the clock cells at LVT the path search found no hold endpoint
under 2 ps, and the hold repair below slowed no cell. Run 17's hold path
that lost 1.8 ps through no swapped cell and past no swapped load (design
review C26) had the same kind of capture clock, which is the likely cause;
run 17's database was not checked again.

Estimated against extracted wires
---------------------------------

Setup at SS fell from -247.3 ps at the end of global routing to -386.8 ps on
run 19's extracted wires. Trial 20K timed run 19's netlist four times with
nothing but the parasitics changed, and traced the 20 worst endpoints on the
extraction through each of them.

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS at SS
     - TNS
   * - global routes, platform layer RC (the stage's own estimate)
     - -247.3 ps
     - -126.6 ns
   * - detailed wires, platform layer RC
     - -278.5 ps
     - -169.0 ns
   * - detailed wires, platform resistance, extracted capacitance
     - -416.0 ps
     - -413.5 ns
   * - extraction (``routed.spef``)
     - -386.8 ps
     - -383.4 ns

The estimate on global routes reproduces the stage's figure to the last
digit, since ``global_route.odb`` keeps the final guides. The detailed
wires with the platform's RC were built by an extraction with the
platform's resistance on the layers (``extract_parasitics -lef_res``), each
net's capacitance then scaled to its routed length by layer times the
platform's capacitance. ``extract_parasitics -lef_rc`` crashed on the kit's
first via and was not used.

On the worst endpoint, the detailed route costs 31 ps and the capacitance
138 ps, and the extracted resistance gives 29 ps back (20 worst paths: 47,
128 and 15 ps). Detailed routes are not longer than the global ones (0.89
times on nets over 20 um), but they move part of each long net from M6 and
M7 down to M2 to M4 with 1.6 times the vias, which raises its resistance. A
least-squares fit of the extracted wire capacitance over 101,651 nets
(R2 0.991) gives these values per layer.

.. list-table::
   :header-rows: 1

   * - layer
     - extracted (fF/um)
     - platform (fF/um)
   * - M2
     - 0.177
     - 0.185
   * - M3
     - 0.156
     - 0.154
   * - M4
     - 0.216
     - 0.189
   * - M5
     - 0.215
     - 0.172
   * - M6
     - 0.219
     - 0.176
   * - M7
     - 0.230
     - 0.147

Each via adds about 0.011 fF, which no estimate carries. Every repair of the
flow has therefore sized and buffered for wires a fifth to a half lighter
than the extraction finds on the upper layers, where the repairs and the
resistance-aware routing put the long nets. The platform's resistances
read 4% above the extraction on long two-pin nets.

The fitted capacitance in the flow
----------------------------------

Commit d303176 gave every estimate of the flow the fitted capacitance on M2
to M7, and the signal wire of the placement estimates 0.202 fF/um, their
mean over run 19's routed length by layer. Each trial below is judged at the
end of global routing on the fitted capacitance itself, and run 20's own
global-routing database was timed the same way (``estimate_parasitics
-global_routing`` after reading it, the fitted values set).

.. list-table::
   :header-rows: 1

   * - trial
     - stages with the fitted capacitance
     - after the tree's repairs
     - end of global routing
     - overflow
     - area with macros
   * - run 20
     - none (timed afterwards)
     - -96.0 ps, -68.7 ns (platform's values)
     - -326.0 ps, TNS -254.1 ns, hold +4.7 ps
     - 200
     - 18,513 um2
   * - 20R
     - all, from synthesis (three threads)
     - -145.0 ps, -116.6 ns
     - -395.4 ps, TNS -310.3 ns, hold +8.3 ps
     - 159
     - 18,813 um2
   * - 20A
     - from the tree on, on run 20's placement (eight threads)
     - -151.8 ps, -142.7 ns
     - -317.8 ps, TNS -325.9 ns, hold +7.5 ps
     - 222
     - 18,605 um2
   * - 20B
     - global routing alone, on run 20's tree (four threads)
     - as run 20
     - -358.3 ps, TNS -373.7 ns, hold +9.8 ps
     - 214
     - 18,594 um2

With heavier wires the repairs see more to repair and buffer more, but
their passes are bounded. Trials 20R and 20B end worse than run 20 on the
measure that predicts the extraction best, and 20A gains 8 ps of WNS for
72 ns of TNS and 22 more overflows. Trial 20R's placement already
read -458.5 ps and -397.6 ns after global placement (run 19: -378.9 ps and
-247.7 ns on the platform's values). Commit a854220 takes the flow back to
the platform's capacitance.

Hold repair after the recovery
------------------------------

Run 19's one hold miss ran from ``u_frag_match.rdt_color[71]`` straight to
``u_intake.entry_color[499]``'s scan input, with no cell in between. A buffer
there needs new wires after routing, and the ECO that added them (run 13)
detoured its reroutes. A threshold swap needs none. The launching register
was the only cell that could slow, and the leakage recovery had not moved it
because its own D input misses setup by 189 ps. In a session on run 19's
recovered database, the register at RVT took the endpoint from -0.95 to
+7.7 ps, with its D input at -195.3 ps and the design's worst setup
unchanged.

``flow/hold_eco.tcl`` now runs between the leakage recovery and the final
stage (commit fadf75a). Each round it takes every endpoint under 2 ps of
hold at SS or FF and slows, by one threshold step, the data cell on its
worst path that has the most setup slack. A cell stays slowed if its setup
slack keeps the recovery's 20 ps margin. A cell already under the margin
may lose up to 10 ps, so a launching register can pay from its own input,
and no cell within 10 ps of the worst slack is tried. Trial 20E ran it on
run 19's recovered database before the clock-cell fix below. It slowed the
launching register and, through the old name lookup, one clock buffer.
Hold rose from -1.0 to +2.2 ps with setup unchanged. In run 20 the stage
found nothing under 2 ps.

Not checked
-----------

The hold repair's guard (it stops the stage if setup got worse by more
than 0.5 ps) was not seen to fail. Detailed routing was not run past six
rounds, and setup was not traced round by round. Run 20's routed database
was not timed with the fitted capacitance, and no trial with the fitted
capacitance reached detailed routing.
