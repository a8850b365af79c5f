Run 13: the release commit rebuilt, and the ECO's routing
=========================================================

Run 13 is release 1.0's own ``make signoff``: one command, ``make signoff
THREADS=12 SIGNOFF_FLAGS=--record``, on a clean clone of tag ``v1.0`` (commit
1a7fd44) with ``build/`` on a cache folder. It took 12,174 s (3 h 23 min) and
ended SIGNOFF OPEN with the same 23 groups passing as run 12. Runs 13b to
13d took copies of run 12's routed database through the repaired ECO stage,
and 13b and 13d through the whole sign-off. Run 12 left three questions: does
a clean checkout rebuild the release, why did the ECO's routing fail, and
where does the overflow come from.

The release rebuilt
-------------------

Every stage up to global routing gave run 12's figures to the last digit
(synthesized netlist identical, placement -340.17 ps, after the tree -114.78
ps and +7.13 ps, global routing 30,484 overflows and -413.22 ps). The
databases are byte for byte the same up to global placement; from the scan
stitching on they differ in a few bytes (48 in ``scan_stitch.odb``, with the
same chains and figures). Detailed routing, with the same 12 threads, then
came out differently:

.. list-table::
   :header-rows: 1

   * - detailed routing, 12 threads
     - run 12
     - run 13
   * - violations after rounds 0, 1 and 2
     - 215,530, 138,288, 147,332
     - 215,718, 140,147, 147,196
   * - time, peak memory
     - 3,629 s, 20.1 GB
     - 3,774 s, 19.8 GB

Which of the two, the few bytes or the router's threads, makes routing
differ was not found. Everything downstream of the router differs a little.
``scripts/compare_views.py`` on the two ``views`` folders finds the LEF, both
netlists and the grid description the same, and the GDS, the three SPEF
files, the three Liberty files (from line 137, the first pin capacitance),
both SDC files (the reference pins of the clocked port delays) and the power
report different (``runs/13/compare_views.txt``). A second build reproduces
the views only from the same routed database (``make compare-views``, below).
The sign-off figures of the two builds:

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless said)
     - run 12
     - run 13 (clean rebuild of v1.0)
   * - setup WNS func SS / TT / FF
     - -588.4 / -303.2 / -162.4 ps
     - -570.9 / -287.9 / -147.0 ps
   * - setup TNS func SS
     - -711.8 ns (4,572 endpoints)
     - -706.9 ns (4,553 endpoints)
   * - setup WNS shift SS / TT / FF
     - +378.1 / +562.1 / +666.6 ps
     - +377.6 / +562.3 / +667.4 ps
   * - hold func SS / TT / FF
     - -30.2 / -47.2 / -55.1 ps
     - -29.2 / -46.5 / -54.6 ps (5, 86 and 650 endpoints)
   * - hold shift SS / TT / FF
     - -45.0 / -47.2 / -55.1 ps
     - -44.1 / -46.5 / -54.6 ps
   * - port-register skew SS, clock slew TT
     - 137.4 ps, 220.8 ps (46 pins)
     - 138.1 ps, 222.8 ps (47 pins)
   * - slew over the limit at SS
     - 1,725 pins, worst 1,026 ps
     - 1,708 pins, worst 1,029 ps
   * - router violations, shorts (sign-off)
     - 76,083
     - 76,258, 39,484 shorts
   * - DRC markers in the sampled windows, LVS shorts
     - 4,702 (12 rules), 740
     - 6,281 (17 rules), 778
   * - power at full load (TT), IR drop at full load VDD / VSS
     - 59.00 mW, 1.51% / 1.22%
     - 59.01 mW, 1.51% / 1.22%
   * - own checks: idle and partial ratios, IR at 1.25 times
     - 16.8%, 37.4%, 2.94% / 2.44%
     - 16.8%, 37.4%, 2.95% / 2.44%

Scan shift (12,012 of 12,012 flops), the four-state check, the SRAM enables
(12,352 and 1,824 accesses) and the design figures (102,758 cells, 65.1%,
SLVT 3.6%) pass as in run 12, and the floorplan check fails on the same four
nets' wires in the notch. The own clock report is run 12's (skew over all
``clk`` sinks 134.0 ps at SS, 87.4 ps at FF), since it reads the database
after the tree. Stage times with 12 threads: synthesis 71 s, floorplan, grid
and scan 74 s, global placement 1,304 s, repair 833 s, tree and chains 102 s,
repair after the tree 1,028 s, global routing 1,355 s, detailed routing
3,774 s, final 95 s, the GDS, views and clock reports about 21 minutes (758
s of it the power report), sign-off about 25 minutes and the project's checks
about 10 minutes.

The same database twice
-----------------------

``make compare-views`` on run 13 built the views a second time from the same
final database in a fresh folder. The GDS, LEF, both netlists, the three
Liberty files, the grid description and the power report were byte for byte
the same, and the three SPEF files differed only in their date line. Both SDC
files held the same lines, but ``write_sdc`` put the two derate lines of
``fakeregfile_64x64`` after those of ``fakeregfile_128x64`` in one build and
before them in the other, so the comparison failed on them (796 s with four
threads). The views stage now sorts those lines in place (commit 7d1c2f6),
and ``make views`` followed by ``make compare-views`` on run 13's database
then passed on all 14 files (1,104 s with four threads).

Why the ECO's routing failed
----------------------------

Run 12's record named new guides from a fresh global routing as the likely
cause. Three tests on run 12's routed database ruled that out and found the
cause:

- ``global_route -start_incremental`` and ``-end_incremental`` in a fresh
  session, with no change in between, left the guides of 5,155 sampled nets
  as they were, in 11 s. After the ECO's repairs 2,868 nets had new guides,
  and every one of them was a net whose wires had been taken up.
- A small change in a fresh session (40 buffers at the inner corner moved by
  one site, the wires of their 78 nets taken up, the same incremental global
  routing) routed in one round in 891 s with six threads. The router took the
  other nets' wires as its initial routing, left them alone in that round,
  and ended with 148,108 violations, the level of the routed database, and
  no broken net.
- ``extract_parasitics`` rewrites every net's wire: all 4,124 sampled nets
  had a different wire encoding after it (``_000024_``: 46 entries before, 7
  after). The ECO extracted in the session in which it then routed, so the
  router started from the rewritten wires. Run 12's round reached 2.98
  million violations after 30% of the block and ended with 7,868,160, 27,203
  broken nets and DRT-0206; a repeat with only the second fix below reached
  the same 2.98 million at 30% and was stopped at 40%.

Two fixes followed. The ECO reads the routed wires' parasitics from an
extraction in a session of its own (``make`` writes ``routed.spef`` first),
and it routes again every net whose terminals changed, which also catches the
pin swaps and clones of the setup repair (294 nets that run 12's ECO left
with wires to pins they no longer had). From the separate extraction the
stage reads the figures that its own extraction gave (-588.43 ps, -711.0 ns
and hold -55.11 ps), and its repairs end where run 12's did (-305.07 ps, hold
+4.64 ps).

Run 13b: the ECO on the release database
----------------------------------------

Run 13b copied run 12's build folder and ran ``make eco THREADS=8`` and then
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` at commit 8993d2e, whose
final stage read the ECO's database (the same flow as commit afe3123 on
main). The ECO took 2,583 s: about 7 minutes of repairs (397 slew buffers,
2,906 hold buffers, 3,665 cells added or changed), about 16 minutes of
incremental global routing and pin access for the 3,683 nets, and one round
of detailed routing in 1,102 s (peak 23.9 GB) that ended with 246,979
violations and no broken net.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless said)
     - run 12, without the ECO
     - run 13b, the same database after the ECO
   * - setup WNS func SS / TT / FF
     - -588.4 / -303.2 / -162.4 ps
     - -1,361.6 / -1,081.3 / -913.0 ps
   * - setup TNS func SS
     - -711.8 ns (4,572 endpoints)
     - -1,480 ns (5,469 endpoints)
   * - hold func SS / TT / FF
     - -30.2 / -47.2 / -55.1 ps
     - +17.1 / +3.3 / -6.1 ps (5 endpoints)
   * - hold shift SS / TT / FF
     - -45.0 / -47.2 / -55.1 ps
     - -44.7 / -38.5 / -33.9 ps (``scan_in[0]`` to a tag flop)
   * - slew over the limit at SS
     - 1,725 pins, worst 1,026 ps
     - 1,495 pins, worst 2,555 ps
   * - port-register skew SS, clock slew TT
     - 137.4 ps, 220.8 ps
     - 148.0 ps, 230.4 ps (49 pins)
   * - router violations, shorts (sign-off)
     - 76,083
     - 111,429, 76,886 shorts
   * - DRC markers in the sampled windows, LVS shorts
     - 4,702 (12 rules), 740
     - 9,062 (21 rules), 1,335
   * - wire length, power at full load (TT)
     - 1,275,210 um, 59.00 mW
     - 1,333,700 um, 59.43 mW
   * - idle and partial ratios (own check)
     - 16.8%, 37.4%
     - 17.1%, 38.0%

The ECO all but fixed hold in the functional mode (-6.1 ps at FF on five
endpoints), but its reroute on the congested grid added 58 mm of wire to
3,683 nets. The worst setup path now runs from ``u_l2_port.load_valid``
through two of repair_design's long-wire buffers (``wire42358`` driving
106.3 fF and ``wire42288`` driving 82.7 fF after the reroute), with 995 ps and
707 ps in the cells on their nets, where the ECO's estimate before the
reroute had been -305.07 ps. So the final stage reads the routed
database again (commit 6d5e1c5), and ``make eco`` stands apart.

Runs 13c and 13d: hold repair alone
-----------------------------------

Run 13c tried hold repair alone (``ECO_REPAIRS=hold``, the repair choice of
commit c2a686e) on a copy of the same database with ten threads. It added 609 hold buffers, the
ECO's estimate gave hold +10.01 ps with setup unchanged at -588.43 ps, and its
round of detailed routing ended with 174,118 violations and one broken net,
``quad_color[38]``, whose port pin on the notch's west edge the router did
not reach after a hold buffer was put on its net (DRT-0206). The resizer
takes up the wires of the nets that it changes itself, which is why the
ECO's own count of wires taken up read 0 there.

Commit cc8d3a7 keeps the 844 port nets as routed during the repairs. Run 13d
ran it with ``ECO_REPAIRS=hold`` and the final stage reading the ECO's
database (a local commit on top of c2a686e with cc8d3a7's ECO script),
``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` on another copy of run
12's build folder. The ECO took 1,007 s: hold repair 263 s (+10.01 ps by its
estimate, setup -588.43 ps, TNS -769.4 ns, 2,668 cells added or changed,
4,934 nets to route), and one round of detailed routing in 558 s (peak 24.3
GB) that ended with 175,055 violations and no broken net.

Its sign-off against run 12's, the database that the ECO started from:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 12
     - run 13d, hold repair alone
   * - setup WNS func SS / TT / FF
     - -588.4 / -303.2 / -162.4 ps
     - -592.9 / -306.1 / -164.7 ps
   * - setup TNS func SS
     - -711.8 ns (4,572 endpoints)
     - -801.2 ns (5,264 endpoints)
   * - hold func SS / TT / FF
     - -30.2 / -47.2 / -55.1 ps
     - +22.0 / +13.7 / +2.6 ps
   * - hold shift SS / TT / FF
     - -45.0 / -47.2 / -55.1 ps
     - -44.7 / -39.0 / -33.9 ps (``scan_in[0]`` to a tag flop)
   * - slew over the limit at SS
     - 1,725 pins, worst 1,026 ps
     - 1,816 pins, worst 1,641 ps
   * - port-register skew SS, clock slew TT
     - 137.4 ps, 220.8 ps
     - 137.6 ps, 221.2 ps (46 pins)
   * - router violations, shorts (sign-off)
     - 76,083
     - 97,516, 50,012 shorts
   * - DRC markers in the sampled windows, LVS shorts
     - 4,702 (12 rules), 740
     - 7,146 (19 rules), 1,168
   * - wire length, power at full load (TT)
     - 1,275,210 um, 59.00 mW
     - 1,288,490 um, 59.13 mW

Hold repair alone met hold in the functional mode at every corner for 4.5 ps
of setup and 13 mm of wire, but the reroute of its nets raised the slew
misses, the router's violations and the shorts. The shift mode's worst hold path starts at ``scan_in[0]``, which the ECO does
not see: it repairs with the functional constraints only. Because the
router's violations and shorts grow, the ECO stays off the path to GDS until
routing converges; hold repair alone is the variant to put on it then. The
project's checks on run 13d's netlist: scan shift, the four-state check and
the SRAM enables pass, the power ratios are 16.9% idle (fail) and 37.6%
partial, the drop at 1.25 times full load is 2.94% and 2.45%, the design
figures pass (105,426 cells, 65.7% of the L core, SLVT 3.5%), and the
floorplan check fails on the same four nets' wires in the notch. The whole
``make signoff`` of run 13d took 5,560 s with the ECO.

Where the overflow comes from
-----------------------------

The congestion report of run 12's routing stage (its first pass, before the
setup repair) was summarized by place and net with
``scripts/congestion_summary.py``. Of its 31,693 overflows, 26,624 are
horizontal. They fall into three groups:

.. list-table::
   :header-rows: 1

   * - place
     - overflow
     - what runs there
   * - over the macros, where only M6 runs horizontally (8 tracks a gcell)
     - 8,601
     - mostly over ``plane1_hi`` (the window from x = 148 to 160 um and y up
       to 40 um holds 10,019 horizontal overflows), which carries the staging buffer's 256-bit read bus
       east to the fill registers, the read and write data of ``plane1_hi``
       to logic east of it, and the pool macros' read data on its way west
   * - inside the notch, whose cells have no capacity
     - 8,826 (11,239 in all cells of no capacity)
     - 251 nets that global routing sent round the inner corner through the
       notch, about 100 gcells each
   * - around the inner corner and at the west end of the pool group
     - the rest
     - the intake, tag and blend-lane logic at the corner, and the pool
       macros' read data turning west

The fill registers (``cache_wr_data``, 512 flops) and a good part of the read
data registers were placed in the open long arm between the two macro groups,
level with the macros (271 of the 512 fill flops). Every macro's pins face a
channel, but no pins face that gap, so the buses of ``plane1_hi`` cross the
macro itself, and the 256-bit staging bus crosses all of the west group on
M6 to reach them. The notch's overflow is a consequence: once the corner's
cells are full, a detour of about 100 zero-capacity cells costs global
routing less than the corner does.

Every plan so far left the staging buffer on the west edge and the fill
registers free to sit anywhere, so the 256-bit staging bus crossed the west
group over the macros in each of them. Trial 12a turned the pins of
``plane1_hi`` towards the gap, with channels widened to 18 um that narrowed
it, and overflowed more (43,972 after placement). A plan that keeps the fill
registers beside the staging buffer, or that keeps the buses north of the
macros, has not been tried.

What was not done
-----------------

No new floorplan was placed or routed in this run. The DRC deck sampled 76
of the die's 378 windows. The ECO's routing was not carried further than one
round, and the shift mode's hold, which the ECO does not see, was not
repaired.
Detailed routing did not repeat between two clean builds with the same
threads, and whether the few bytes that differ after the scan stitching
cause it was not found; the two builds' views differ wherever routing
reaches, and only a second build from the same database reproduces them.
