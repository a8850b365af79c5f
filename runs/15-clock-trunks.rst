Run 15: macro clock trunks by timing, a shorter delay chain and slew repair after global routing
=================================================================================================

Run 14's worst hold paths at TT and FF ended at the staging buffer's write
data, and its worst setup path launched at an ungated flop clocked about
100 ps after the gated flop that captured it. Both came from the clock tree,
and both were fixed in ``flow/cts.tcl``. Slew repair, left to the ECO since
run 12, went back into the global routing stage. Run 15 took these changes
from the clock tree on through the whole flow and sign-off.

Causes
------

The tree builder balances every gate's subtree against the others and
against the tree of the 210 ungated flops of ``clk`` with a chain of its root
buffer. In run 14 it put five BUFx24 above the ungated tree, and the ungated
flops were clocked 23 ps after the gated ones on average before the macros
were hung, and about 40 ps after once the macro trunks loaded the chain's
last net. Run 14's worst setup path at sign-off launched at one of them
(``u_intake.write_pointer[2]``, clock at 411 ps at SS) and was captured at a
gated flop of the tags clocked at 308 ps.

The macro trunks were driven from a fixed five levels above the nearest
ungated leaf, which was that chain's last net, at (131.7, 61.6) um in the
middle of the block. The staging buffer's trunk buffer stood 140 um away at
the macro, and at sign-off the wire and the trunk buffer read 142 ps at FF,
so the macro was clocked at 268 ps against 180 ps at the flops that write it,
and its 50 ps input hold failed by 70.9 ps.

Global routing has repaired setup only since run 12, and slew was left to
the ECO, which stays off the path to GDS. Run 14's worst setup path had an
AOI211x1 driving 31.6 fF at 612 ps of slew, 0.60 ns of the path, and the
global routing stage already read 634 ps at its input.

Changes
-------

After the tree is built, the flow times it at SS on placement parasitics and
takes buffers off the top of the ungated tree's delay chain while the
ungated flops' mean arrival is later than the gated flops' by more than half
a buffer's delay. On run 15's placement one of the five came off (ungated
mean 332.3 to 308.6 ps, gated mean 309.7 ps).

The macros are grouped by unit and by neighbourhood along the row: the west
group (mask, plane 0, plane 1), the pool group and the staging buffer. For
each group the flow tries every ancestor of the nearest ungated leaf as the
trunk's source, with a BUFx24 repeater every 50 um of wire, and keeps the one
that clocks the group closest to 30 ps ahead of the flops' mean arrival at
SS:

.. list-table::
   :header-rows: 1

   * - group
     - source
     - repeaters
     - clock at SS, placement parasitics
   * - west group
     - ``clknet_0_clk_regs``
     - 0
     - 270.2 ps
   * - pool group
     - ``delaynet_34_clk``
     - 2
     - 279.7 ps
   * - ``u_staging``
     - ``clknet_0_clk_regs``
     - 1
     - 291.1 ps

The target was 279.7 ps, 30 ps ahead of the flops' mean of 309.7 ps.

The global routing stage repairs slew and capacitance with margins of 20%
and 10% before its setup repair, as in run 11, and reroutes incrementally.
It took 631 s, and the violators after the stage fell from 547 (run 14) to
145.

The clock report now reads the routed database with each corner's extracted
parasitics, those of the views, instead of the database after the repair
that follows the tree.

Run
---

Run 15 is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a clone
of commit a2b1e37. Its ``build/`` folder was a copy of run 14's, so make
began at the tree: every stage before it has the same inputs at both
commits, and run 15's placement is run 14's. The run took 8,887 s from the
tree to the end of the project's own checks, and the make target exited with
an error, as in runs 13 and 14, because the idle ratio and the notch check
miss.

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - run 15
     - run 14
   * - tree and ordered chains
     - 314 s and 58 s; scan inputs under 10 ps of hold slack 4,718 to 286,
       worst -31.8 ps
     - 39 s and 59 s; 4,653 to 284, worst -53.3 ps
   * - repair after the tree (SS and FF)
     - 707 s; setup -277.0 ps, TNS -84.8 ns, hold +4.6 ps
     - 1,193 s; -276.4 ps, -81.0 ns, +4.6 ps
   * - global routing and its repairs
     - 1,582 s; 2,529 overflows; setup -555.4 ps, TNS -348.2 ns, hold
       -41.6 ps; 145 electrical violators
     - 1,390 s; 2,418 overflows; -543.5 ps, -345.1 ns, -110.9 ps; 547
       violators
   * - detailed routing, three rounds
     - 2,702 s; 109,654, 58,848 and 61,164 violations
     - 2,885 s; 109,436, 58,915 and 61,269

The tree's stage time includes the trunk search, in which each candidate
source is timed with its trunk built (about 275 s). Before the
repair, setup TNS after the tree read -210.3 ns against run 14's -271.9 ns.

Sign-off ended SIGNOFF OPEN with the same 23 groups passing as runs 13 and
14 (``runs/15/signoff_groups.txt``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless said)
     - run 14
     - run 15
   * - setup WNS func SS / TT / FF
     - -663.2 / -378.1 / -216.9 ps
     - -665.5 / -363.9 / -200.3 ps
   * - setup TNS func SS, endpoints
     - -528.1 ns, 3,999
     - -487 ns, 3,675
   * - setup endpoints missed at TT / FF
     - not recorded
     - 805 / 37
   * - hold func SS / TT / FF
     - -7.2 / -42.7 / -70.9 ps (309 endpoints at FF)
     - -31.3 / -45.8 / -54.2 ps (98 endpoints at FF)
   * - hold shift SS
     - -26.2 ps (``scan_in[9]``)
     - -31.3 ps (the functional path below)
   * - port-register skew func SS / TT / FF (limit 50 ps)
     - 44.6 ps at SS
     - 38.2 / 34.1 / 31.5 ps
   * - clock slew at TT (limit 60 ps)
     - 122.3 ps, 9 pins
     - 149.1 ps, 5 pins (``g_lane[2]``'s result flops)
   * - pins over the slew limit at SS / TT / FF
     - 1,221, worst 960 ps
     - 411 / 266 / 248, worst 831 ps
   * - global routing overflow
     - 2,418
     - 2,529
   * - router violations, shorts
     - 60,582, 12,151
     - 60,515, 12,253
   * - DRC markers
     - 3,422 of 17 rules
     - 3,384 of 18 rules
   * - LVS shorts
     - 1,273
     - 1,285
   * - power at full load (TT)
     - 59.10 mW
     - 59.22 mW
   * - IR drop at full load, VDD / VSS
     - 1.47% / 1.38%
     - 1.47% / 1.36%

The project's own clock report now reads the routed database with each
corner's extracted parasitics. The figures of run 14 come from the same
report run on run 14's final database and views afterwards.

.. list-table::
   :header-rows: 1

   * - ``clk`` sinks, routed
     - run 14 SS
     - run 15 SS
     - run 14 FF
     - run 15 FF
   * - registers, min / mean / max
     - 316.4 / 345.8 / 408.8 ps
     - 308.5 / 346.7 / 421.6 ps
     - 190.6 / 209.9 / 264.0 ps
     - 182.3 / 211.4 / 275.0 ps
   * - register skew
     - 92.5 ps
     - 113.1 ps
     - 73.3 ps
     - 92.7 ps
   * - macros, min / mean / max
     - 310.1 / 320.8 / 363.7 ps
     - 300.3 / 310.9 / 328.1 ps
     - 198.6 / 208.9 / 253.3 ps
     - 185.3 / 196.3 / 210.0 ps
   * - skew over all sinks
     - 98.7 ps
     - 121.3 ps
     - 73.3 ps
     - 92.7 ps

The macro trunks did what they were built for. The staging buffer is now
clocked at 210.0 ps at FF against 253.3 ps, and the macros lie 36 ps ahead
of the flops' mean at SS and 15 ps at FF, within 28 ps of each other. Hold
at the staging buffer's write data no longer appears among the worst
paths, and the FF hold misses fell from 309 to 98 endpoints.

The register skew got worse on routed wires, although the tree's own
timing on placement parasitics had it at 66.8 ps at SS. On the routed
wires the 210 ungated flops are clocked at 370.7 ps on average against
346.2 ps for the gated ones (``flow/cts.tcl``'s own measure, on run 15's
final database with the SS parasitics), so the ungated tree, whose sinks
lie 131 um from its root on average, is about 25 ps slower routed than the
M5 estimate that the trim used. The latest sinks are now gated: the
match unit's RDT flops behind ``u_rdt_gate``'s second copy reach 421.6 ps at
SS through a delay buffer and a leaf buffer driving a long wire.

That branch also gives the new worst hold path. ``tag_color[110]`` is
clocked at 184.9 ps at FF and ``u_frag_match.rdt_color[110]`` at 291.1 ps,
and the path between them is one OAI21x1 (-54.2 ps at FF, -31.3 ps at SS).
The repair after the tree saw hold met on placement parasitics, and no hold
repair runs after global routing.

Setup barely moved at the worst endpoint. The path from the intake to the
tags, run 14's worst, is now -313.3 ps on routing parasitics, and the worst
path lies inside blend lane 2's BL2 loop (``result[11]`` to
``result[14]``). The slew repair took the violators from 1,221 to 411 pins
at SS, and TNS from -528.1 to -487 ns.

Where setup is lost
-------------------

On run 15's global-routing database, every failing endpoint at SS with its
worst path (``scripts/failing_endpoints.tcl``), grouped by the units of its
start and end (``scripts/endpoints_by_unit.py``), 2,475 endpoints miss by
347.0 ns in all, and they fall into three groups:

.. list-table::
   :header-rows: 1

   * - start to end
     - endpoints
     - worst
   * - blend lane to blend lane (BL2 loop)
     - 128
     - -555.4 ps
   * - ``mrg_mask`` (MRG register of the collect unit) to the tags' entry state
     - 594
     - -371.8 ps
   * - ``mrg_valid`` to the tags, the collect unit and the TAG registers
     - 224
     - -369.6 ps
   * - ``bl1_valid`` to the match unit, the cache, ``match_color``,
       ``base_planes`` and ``bl1_planes``
     - 711
     - -290.3 ps
   * - intake to the tags
     - 1
     - -313.3 ps

The lanes are spread. On run 14's global placement, which run 15 shares,
the combinational fan-in of each lane's result flops (about 5,600 cells a
lane, ``scripts/lane_cones.tcl``) lies at x = 3.7 to 33.0 um for lane 0,
97.2 to 142.1 um for lane 1, 135.5 to 165.4 um (and y = 53.7 to 129.3 um)
for lane 2 and 3.4 to 29.8 um for lane 3 (middle 80% of each), while the
plan keeps all four in the short arm's southeast part. The bypass between the lanes and the spread of lane 2 set
the BL2 loop's miss, and the lanes' gated clock nets carry 58 to 62 um of
wire on average with no leaf buffer, which is where the clock slew misses
lie. The MRG and BL1 registers fan out to the tag entries and the match
unit across the block; those are the MAT-to-tag-state paths of design
review C3.

Trials judged without the whole flow
------------------------------------

A region for the lanes. A copy of ``flow/global_place.tcl`` put each lane's
result flops and their fan-in cones (148 flops and 16,759 cells, 1,907 um2)
into an inclusive region of the short arm's southeast part, through a
database group, and ran global placement on run 14's scan-ready database
(three threads). Without the group, global placement ignored the region and
gave run 14's placement exactly. With it, global placement set the region's
target density to -0.29 ("target density too low for the available free
area") and stopped with GPL-0305 (diverged), for a region of 4,930 um2 and
again for one of 3,469 um2. The lanes stay as placed, and the region is not
in the flow.

Stronger timing weights. Trial 15H ran global placement on the same
database with net reweighting at six overflow points (0.79 down to 0.15)
instead of two, and a largest net weight of 5 instead of 1.9
(``-timing_driven_net_reweight_overflow``, ``-timing_driven_net_weight_max``).
Setup after placement came out at -327.0 ps against -621.2 ps (TNS -236.2
against -233.1 ns), and each lane became more compact (lane 2 over y = 101.2
to 127.9 um against 53.7 to 129.3 um), but lanes 0 and 3 stayed at the short
arm's west edge (x = 4.0 to 47.0 um), and global routing right after
placement (``scripts/placement_route_check.tcl``) left 7,863 overflows
against trial 14F's 5,392, most of them at the inner corner and in the
column at x = 140 to 160 um over the west macro group's east end. It took
1,480 s with three threads. It is not in the flow.

Power recovery. ``repair_timing -recover_power 100`` on run 14's
global-routing database (SS, routing parasitics) took 682 s, changed 369 of
8,849 SLVT cells and the SS leakage from 3.15 to 3.07 mW, and took setup TNS
from -344.4 to -739.4 ns at the same WNS. It is not in the flow. The idle
power of run 14 is 6.08 mW, of which 2.02 mW is the logic's leakage and
0.37 mW the registers' (sign-off's idle report at SS), so most of the idle
logic power is leakage, and the SLVT cells that the setup repairs add hold
a large share of it.

Not done: a hold repair on routing parasitics, a second clean build of run
15, and a detailed routing with more than three rounds.
