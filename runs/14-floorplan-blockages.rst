Run 14: quad pins on one edge and blockages around the macro row
================================================================

Run 13's congestion report put most of the overflow at the inner corner, over
the macros and in the notch. Two causes were found in its placement, and
both were fixed in the floorplan. Seven placements were judged by global
routing right after global placement, and the best one, trial 14F, was taken
through the whole flow and sign-off as run 14.

Causes
------

The first gates of ``quad_color`` mask the color with the valid bit and feed
the intake registers, which global placement put along the top row of the
long arm under the notch. With the color pins on the notch's west edge, 104 of
the 128 gates stood east of x = 165 um, on average at x = 223 um, and every
color net turned the inner corner on its way there (run 13's routing
database, the first load of each ``quad_color`` input buffer).

Over the macros only M6 runs horizontally. In run 13 the placer put fill and
read registers in the gap between the macro groups, level with the macros,
and the pool and plane 1 buses ran along the row at macro height to reach
them. Even with the gap blocked (trial 14D), the gates that drive the pool
macros' write data stand at x = 57 to 71 um and those that take their read
data at x = 80 to 82 um, next to the L2 pins, so the pool buses still cross
the west group.

Floorplan trials
----------------

Each trial is a clone of commit bfc9af7 with the floorplan options set in
``flow/config.tcl``, taken with ``make scan_stitch`` (three threads) and
judged by ``scripts/placement_route_check.tcl``, which routes the
scan-stitched database globally with the routing stage's layers and
adjustments. The baseline is the same check on run 13's own scan-stitched
database.

.. list-table::
   :header-rows: 1

   * - trial
     - quad pins
     - blockages
     - overflow
     - setup after placement
   * - run 13
     - color on the west edge, the rest on the south edge, 32 um each
     - none
     - 36,990
     - -340.2 ps
   * - 14A
     - all on the south edge over 64 um
     - none
     - 31,748
     - -352.3 ps
   * - 14B
     - as run 13
     - gap between the groups, to 2 um above the macros
     - 21,626
     - -385.9 ps
   * - 14C
     - as 14A
     - as 14B
     - 16,829
     - -413.5 ps
   * - 14D
     - as 14A
     - as 14B, and soft blockages over the four pin channels
     - 9,124
     - -359.6 ps
   * - 14E
     - all on the south edge over 96 um
     - as 14B
     - global routing stopped with GRT-0229 (edge usage 65,535 at one gcell)
     - -494.3 ps
   * - 14F
     - as 14A
     - as 14D, with the gap blockage to 10 um above the macros
     - 5,392
     - -621.2 ps
   * - 14G
     - as 14A
     - as 14D, with each group's end turned to face the gap (trial 12a's plan)
     - 18,299
     - -406.3 ps

In 14F the overflow left lies at the corner (1,559 in the two 20 um squares
east of x = 140 um at y = 60 to 80 um), over ``plane1_hi`` (1,185) and over
``pool2_lo`` (1,751), where the pool macros' read data still runs west to
gates next to the L2 pins. Its worst setup path after placement lies inside
the blend lanes (``g_lane[2].u_blend_lane.result``), whose cells were spread
further.

Turning the groups' ends to face the gap (14G) doubled the overflow of 14D,
as trial 12a had done without the blockages, so the row keeps run 13's
orientations.

The cell density gave no reason for padding around the intake, tags or
scoreboard. On run 13's routing database the 10 um squares of the core away
from the macros held mostly 55 to 75% cell area and 230 to 300 pins per
10 um2, and the squares at the inner corner 61 to 66% and 245 to 264
(``scripts/placement_density.tcl``).

Run 14
------

Run 14 is trial 14F's floorplan with one change. Its first attempt, from
14F's own scan-stitched database, stopped in detailed placement after the
repairs: a long-wire buffer of ``repair_design`` on a pool macro's write data
stood in the hard gap blockage at (172.8, 10.4) um, 35 um from the nearest
row the placer could use (DPL-0036), and the taps and end caps that the tap
insertion had put inside the blockage failed the placement check. The gap
blockage is soft from commit e70e5c9 on, like those over the channels: global
placement keeps logic out of it as well (7 cells in the hard blockage of 14F,
7 to 18 in each soft channel), and later buffers may stay. A detailed
placement of the first attempt's repaired database with the blockage made
soft passed the check, with a largest move of 9.4 um.

The flow also changed in two places ahead of the run. The tree builder no
longer adds dummy loads: on run 13's placement it hung 972 of them on the
leaf nets, up to BUFx12 and CKINVDCx10, and with the data inputs quiet and
every gate open the clock network drew 15.5 mW at SS with them and 14.0 mW
without (``scripts/clock_power.tcl`` after ``flow/cts.tcl`` both ways); the
setup skew that OpenSTA reports over the tree was 261.2 ps with them and
251.5 ps without. And the flow's hold repairs see the scan inputs: the
functional constraints hold them by case analysis, so run 13's shift-mode hold
miss at ``scan_in[0]`` (-44.1 ps at SS) was invisible to the flow. The stages
that free the scan enable now give the scan inputs the shift constraints'
minimum delay of 0 ps at their clock's mean arrival; on run 13's database
after the repairs the flow then reads -59.1 ps at ``scan_in[0]``.

Run 14 is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a clone
of commit e70e5c9, with ``build/`` on a cache folder. The clone and its
folder were those of the first attempt, and every stage ran again from
synthesis on, since ``flow/config.tcl`` had changed. It took 12,582 s and
exited with an error, as run 13 did, because the project's own idle-ratio and
floorplan checks miss. Global placement gave trial 14F's database but for the
blockage's flag, one byte.

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - time
     - run 14
     - run 13
   * - synthesis
     - 107 s
     - 87,155 cells, as run 13
     - 87,155 cells
   * - global placement
     - 1,580 s
     - setup -621.2 ps
     - -340.2 ps
   * - repair with the scan-enable tree
     - 1,047 s
     - setup -202.1 ps
     - -60.0 ps
   * - tree and ordered chains
     - 39 s and 59 s
     - scan inputs under 10 ps of hold slack from 4,653 to 284
     - 4,833 to 318
   * - repair after the tree (SS and FF)
     - 1,193 s
     - setup -276.4 ps, hold +4.6 ps
     - -119.6 ps, +7.1 ps
   * - global routing and its repairs
     - 1,390 s
     - 2,418 overflows; setup -543.5 ps, hold -110.9 ps
     - 30,484 overflows; -413.2 ps, -50.3 ps

Global routing's first pass left 2,793 overflows against run 13's 31,693,
2,133 of them horizontal. They lie at the inner corner (1,300 in the two 20
um squares west and east of it at y = 60 to 80 um), over the macros
(828 on gcell edges of capacity 8, the columns over ``plane1_hi`` and
``pool2_lo`` carrying the pool macros' read data west) and in the notch
(781, against 11,239).

.. image:: 14/congestion.png

After the repair following the tree, the worst setup path runs from one
blend lane's result to another's (``g_lane[0]`` to ``g_lane[2]``, the BL2
bypass), -277.0 ps on placement parasitics: the capturing flop's clock
arrives at 250.1 ps and the launching flop's at 345.7 ps, and three of the
path's nets carry 15 to 24 fF across the spread lanes.

Detailed routing and sign-off
-----------------------------

Detailed routing took 2,885 s with 12 threads (peak 19.8 GB) against run
13's 3,774 s. The sign-off run ended SIGNOFF OPEN with the same 23 groups
passing as run 13 and the same six open (``runs/14/signoff_groups.txt``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless said)
     - run 13
     - run 14
   * - global routing overflow (routing stage)
     - 30,484
     - 2,418
   * - detailed routing, violations after rounds 0, 1 and 2
     - 215,718, 140,147, 147,196
     - 109,436, 58,915, 61,269
   * - router violations, shorts
     - 76,258, 39,484
     - 60,582, 12,151
   * - DRC markers
     - 6,281
     - 3,422
   * - LVS shorts
     - 778
     - 1,273
   * - setup WNS func SS / TT / FF
     - -570.9 / -287.9 / -147.0 ps
     - -663.2 / -378.1 / -216.9 ps
   * - setup TNS func SS
     - -706.9 ns (4,553 endpoints)
     - -528.1 ns (3,999 endpoints)
   * - hold func SS / TT / FF
     - -29.2 / -46.5 / -54.6 ps
     - -7.2 / -42.7 / -70.9 ps
   * - hold shift SS
     - -44.1 ps (``scan_in[0]``)
     - -26.2 ps (``scan_in[9]``)
   * - port-register skew (limit 50 ps)
     - 138.1 ps
     - 46.7 ps
   * - clock slew at TT (limit 60 ps)
     - 222.8 ps, 47 pins
     - 122.3 ps, 9 pins
   * - pins over the slew limit at SS
     - 1,708, worst 1,029 ps
     - 1,221, worst 960 ps
   * - IR drop at full load, VDD / VSS
     - 1.51% / 1.22%
     - 1.47% / 1.38%
   * - power at full load (TT)
     - 59.01 mW
     - 59.10 mW

The worst setup path now runs from the intake's write pointer to the tags'
match flops (``runs/14/setup_func_SS.txt``). The intake followed its pins
to the long arm under the notch, while the tags stayed in the short arm, and
an AOI211x1 drives 31.6 fF across the cut (0.60 ns). The flow repairs slew
only up to global routing. The worst hold paths at TT and FF end at the
staging buffer's write data: its clock comes from one trunk buffer near the
root whose wire to the west edge reads 175 ps at FF on global-routing
parasitics, and no hold repair runs after global routing. LVS shorts rose
although the router's shorts fell. Four of the five groups that sign-off
names join ``l2_rsp_data`` nets, and the first markers of each M4 rule in
the DRC lie among the L2 pins (x = 22 to 30 um, y under 9 um). Why the L2
pins' area got worse was not found.

The project's own checks on run 14's netlist and database:

.. list-table::
   :header-rows: 1

   * - check
     - run 14
   * - scan shift through all 16 chains
     - pass, 12,012 of 12,012 flops
   * - four-state check after reset (Icarus)
     - pass
   * - SRAM enables, RTL and netlist
     - pass (12,352 partial and 1,824 idle accesses)
   * - idle and partial-load power against full load (SS)
     - 17.6% (fail) and 36.6%; idle 6.08 mW of 34.67 mW, clock tree 2.25 mW, logic 3.16 mW
   * - static IR drop at 1.25 times full load (own power 74.0 mW)
     - VDD 2.89%, VSS 2.81% against 3% (map ``runs/14/ir_map.png``)
   * - utilization, SLVT share
     - 53.6% at synthesis, 64.9% routed; 8.7% SLVT
   * - floorplan check
     - fails on the notch only: wires of four nets at the inner corner

The SLVT share rose from 3.6% to 8.7% in the setup repairs. Whether the
SLVT cells' leakage accounts for the rise of the idle logic power was not
measured.

Run 14b took a copy of run 14's routed database through ``make eco
ECO_REPAIRS=hold`` at commit e70e5c9 (2,182 s with 12 threads, extraction
included). On its own extraction the flow read exactly sign-off's figures
(setup -663.18 ps, hold -70.91 ps). Hold repair took hold to -4.32 ps on the
flow's estimate, with setup unchanged and 2,704 cells added or changed, and
the ECO's one round of detailed routing over 4,211 nets ended with 124,889
violations against the routed database's 61,269. So the ECO stays off the
path to GDS, and run 14b was not taken through sign-off.

Not done: a detailed routing with more than three rounds, and a second
clean build of run 14.
