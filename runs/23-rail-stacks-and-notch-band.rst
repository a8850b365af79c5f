Run 23: rail stacks at the macros' halos and a keep-out band along the notch
============================================================================

Run 22's layout missed two targets that runs 17 to 21 met: one wire end lay
in the notch, and ``make ir-margin`` read 3.44% on VDD at 1.25 times full
load. Run 23 traces both, mends them ahead of the detailed router, and
takes run 22's database at the end of global routing through detailed
routing and every later stage.

Run 23 is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 2a3ac76, whose ``build/`` is a copy of run 22's build
folder on the cache disk. Every stage input up to global routing has the
content that run 22 built it from (the hash of each input was compared
before the run), so make redid detailed routing, whose script changed, and
every stage after it. The RTL is that of commit df99d45.

The run began at 17:29 and the final database was written at 19:36.
Stage times: detailed routing 6,246 s, extraction 50 s, setup repair
268 s, leakage recovery 579 s, hold repair about 3 minutes and final 104 s.
An earlier make of the same clone, from trial 23E's commit, was still
running its extraction when this one started, and stopped on the missing
ECO database; both were in the folder for about ten seconds, and this run
redid every file that the other wrote.

The drop at the ``reg_clk`` root
--------------------------------

``make ir-margin`` on run 22's final database put the worst VDD drop at
``clkbuf_0_reg_clk`` at (1.46, 70.47) um. The voltage file gives the
reason: all 91 points under 0.679 V lie on the VDD rail at y = 70.47 um,
and along that rail the voltage rises steadily from 0.6759 V at
x = 0.54 um to 0.6945 V at x = 44 um, while the next VDD rail up
(y = 71.01 um) reads 0.6937 to 0.6943 V over the same stretch. The rail at
y = 70.47 um is the first one above the staging RAM's halo (the RAM ends at
y = 68.40 um, its halo at 70.40 um). The core grid's M5 straps over the
RAM start at y = 70.452 um, and none of the seven VDD straps from x = 1.03
to 33.43 um has a stack down to that rail, so it ran 38 um on its 18 nm M1
and M2 from its west end to its first stack at x = 38.77 um. The ``reg_clk``
root buffer and three hold buffers stand at that end.

``scripts/rail_spans.tcl`` (``make rail-spans``) measures the longest
stretch of every followpin rail without a stack, an end counting twice. On
run 22's final database two of the 1,141 rails exceed 11 um: that VDD rail
(38.3 um from its west end) and the VSS rail at y = 37.80 um above the
colour planes (27.0 um from x = 92.64 um), whose VSS straps start at
y = 38.317 um. Every other rail has a stack within 11 um of each point.

The grid generator trims the core's straps at a macro's halo and starts each
trimmed strap at the first rail of its own net that takes the whole stack,
so the first rail beyond the halo gets none from the straps that end on it
or just short of it. ``flow/rail_stacks.tcl`` finds every place where a
core strap ends on a rail of its own net, or up to two rows short of it,
without a stack, and adds the strap length and the stack with the grid's
own via definitions: 16 places, seven on the VDD rail at y = 70.47 um and
nine on the VSS rail at y = 37.80 um. With them added to run 22's final
database and nothing else changed, ``make ir-margin`` read VDD 2.92% and
VSS 2.96%, the worst point of both rails now in the channel between
``u_plane0_lo`` and ``u_plane0_hi`` (VDD at x = 89.64 um, VSS at
x = 95.90 um, y = 34 um), and ``make rail-spans`` passed.

The wire in the notch
---------------------

The router's report of run 22 lists ``net30672`` in three shorts against
the notch's obstruction: its M5 wire from y = 66.690 to 66.795 um, which
reaches x = 160.057 um, 1 nm past the notch's west edge at x = 160.056 um;
the V5 cut at the inner corner; and the M6 end of that via, from
x = 160.056 to 160.067 um. M5's last track west of the notch lies at
x = 160.045 um, and its 24 nm wire crosses the edge by 1 nm, so that track
is usable only by breaking the obstruction, and the router's six rounds
left it so. ``flow/notch_band.tcl`` obstructs a band 0.1 um wide outside
both inner edges of the notch on M2 to M7, 187 pieces, leaving out on M5
each quad pin on the south edge and M5's spacing either side. The tracks
along the edges are then closed, and a short that the router leaves
against the band lies outside the notch. The detailed routing stage adds
the stacks and the band before the router starts and logs the nets with a
wire in the notch; on run 22's routed database that count finds
``net30672``.

Trial 23E: the same mends as an ECO on the routed database
----------------------------------------------------------

Both mends were first made as a stage after detailed routing
(``flow/route_eco.tcl``, commit 19d51d8, which stays in the tree outside
the flow). On run 22's routed database it added the 16 stacks and the band
and took up the wires of the 77 nets that lay in the notch (1), in the band
(24) or within spacing of a new stack (52), then routed them in one round
with the other nets' wires as the initial routing. The first attempt
stopped with DRT-1231 on the D pin of ``u_blend_dispatch.fragments[11]``,
a net that the stage had not taken up, far from the notch and the stacks.
The second, with that net's wire taken up too, ended after 1,441 s at 12
threads with 140,424 violations against the routed database's 37,091, and
1,752,541 vias against 1,810,099: the round had routed far more than the
78 nets again. The stage was withdrawn and the mends moved ahead of the
router.

The layout
----------

The detailed routing stage logged 16 rail stacks, 187 band pieces on six
layers and, after its six rounds, no net with a wire in the notch. The
router's report holds 14 markers against an obstruction, all at the inner
corner and all in the band (y = 66.528 to 66.611 um below the notch's south
edge, x = 159.904 to 160.163 um), none reaching the notch.

.. list-table::
   :header-rows: 1

   * - stage figure
     - run 22
     - run 23
   * - router violations by round
     - 143,355, 91,121, 94,330, 51,361, 42,641, 37,091
     - 144,394, 92,065, 93,715, 51,641, 41,726, 37,519
   * - wire length; vias
     - 1,210,379 um; 1,810,099
     - 1,210,606 um; 1,811,390
   * - setup at SS before and after the setup repair (its own timing)
     - -282.9 to -253.3 ps
     - -284.6 to -262.9 ps
   * - cells down in the setup repair; up in the leakage recovery
     - 9,873; 48,948
     - 9,946; 48,722
   * - leakage at SS after the recovery
     - 3.110 mW
     - 3.120 mW

The hold repair slowed three cells and left no endpoint under 0 ps.

Sign-off
--------

Sign-off ended **SIGNOFF OPEN** with 23 groups passing; open: routing, drc,
lvs, slack, electrical (``runs/23/signoff_groups.txt``; worst paths in
``runs/23/``; figures in ``runs/signoff.csv``). As in run 22, the lock group
reads "not applicable" in a clone outside the project's shared folder;
``signoff run signoff/rop_slice.toml --only lock`` in the project's own
checkout passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - run 23
   * - setup func SS / TT / FF
     - -253.1 / -41.1 / +58.7 ps
     - -263.2 / -60.9 / +39.1 ps
   * - setup endpoints missing at SS / TT / FF; TNS at SS
     - 1,811 / 20 / 0; -166.7 ns
     - 1,890 / 25 / 0; -174.2 ns
   * - hold func and shift SS / TT / FF
     - +20.5 / +12.1 / +3.3 ps
     - +20.4 / +12.1 / +2.9 ps
   * - setup shift SS / TT / FF
     - +264.7 / +513.7 / +651.9 ps
     - +264.7 / +513.8 / +651.9 ps
   * - clock slew; port-register skew
     - 44.8 ps; 39.6 ps
     - 44.0 ps; 46.6 ps
   * - own clock report, all ``clk`` sinks at SS / FF (registers alone)
     - 90.7 / 59.9 ps (66.8 / 53.3 ps)
     - 100.4 / 70.0 ps (74.5 / 59.9 ps)
   * - pins over the slew limit at SS / TT / FF, worst; capacitance
     - 436 / 147 / 132, 798 ps; none
     - 445 / 166 / 146, 699 ps (``_126407_/B``); none
   * - router violations; DRC markers; LVS shorts
     - 36,999; 2,158; 469
     - 37,543; 2,036; 494
   * - placed cells, cell area; SLVT share
     - 101,949, 14,406.2 um2; 13.7%
     - 101,949, 14,406.2 um2; 13.7%
   * - blend throughput (workload run)
     - 99.9%
     - 99.9%
   * - power at full load (TT); IR drop at full load VDD / VSS
     - 59.66 mW; 1.48 / 1.55%
     - 59.67 mW; 1.48 / 1.55%
   * - IR drop at 1.25 times full load, VDD / VSS (``make ir-margin``)
     - 3.44 / 2.96%, VDD fails
     - 2.92 / 2.96%, passes
   * - rails over 11 um between stacks (``make rail-spans``)
     - 2, fails
     - 0, passes
   * - notch (floorplan check)
     - one wire end of ``net30672``, fails
     - clear, passes
   * - idle ratio at SS (clock tree, registers, logic)
     - 18.8%, 6.532 of 34.724 mW (3.068, 0.601, 2.862 mW), fail
     - 18.8%, 6.543 of 34.759 mW (3.068, 0.601, 2.874 mW), fail
   * - partial ratio at SS
     - 39.0%
     - 39.0%, pass

The worst setup path at SS runs from ``bl1_valid`` to ``tag_color[0]``, the
same launching flop as in run 22. It is clocked 77 ps after the capturing
flop, through the tree's delay buffers ``delaybuf_36_clk`` to
``delaybuf_40_clk`` (design review C37), and the OR3x1 behind the 64 fF net
of ``wire41535`` takes 280 ps. Rerouting the whole block moved the clock
nets as well: the spread over all ``clk`` sinks grew from 90.7 to 100.4 ps
at SS, and setup at SS lost 10.1 ps.

Among the own checks, scan shift (12,013 of 12,013 flops in 16 chains), the
four-state check, the flop-output check, the SRAM enable check (12,310 and
1,904 accesses), the design figures (SLVT 13,993 of 101,949 cells, 13.7%)
and the floorplan check pass, its ``notch`` item included, and the
``pin_sides`` item reports the listed miss ``quad_pin_edges``. ``make
ir-margin`` passes with VDD 2.92% at ``macro_clkbuf_u_cache_data_u_plane0_lo_g_128_u_macro``
at (89.59, 33.75) um and VSS 2.96% at the plane0_hi macro's clock buffer at
(95.90, 34.02) um, both in the channel between the two macros
(``runs/23/ir_map.png``), at 92.714 mW, 1.25 times the workload's 74.172 mW.
``make signoff`` fails on one own check, the idle ratio, 18.8% against 15%.

The running make kept the Makefile of commit 2a3ac76, which has no
``rail-spans`` target, so ``make rail-spans`` was run by hand on run 23's
final database at commit ebb5d9d: 1,141 rails, none over 11 um. The
floorplan check, run again in this checkout with the rows ``notch_clear``
and ``ir_drop_margin`` gone from the pending list, gives the same items.

Not checked
-----------

No second build of run 23 was made, and its detailed routing ran only at
12 threads.
