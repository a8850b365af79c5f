Floorplan and clocking
======================

``rop_slice`` is placed as one flat block with an L-shaped outline. The depth
unit of the same partition takes the notch at the northeast corner, and the
quads that it hands over enter on the notch's south inner edge (see Pins for
the requirement of both inner edges). From the inner
corner of the notch the data flow runs east into the cache macros in the long
arm, north into the blend lanes in the short arm, and west to the L2 port at
the south edge.

Outline
-------

The bounding box is W wide and H high, with W = 2H. The notch spans x from
0.6W to W and y from 0.5H to H. The long arm is the south half at full width,
and the short arm is the northwest part, 0.6W by 0.5H. The core is the L::

    core area = W H - (0.4 W)(0.5 H) = 0.8 W H = 0.4 W^2

The die is the L itself, so that the notch edges meet the depth unit with no
gap. The core is the same L set in by a margin m of 0.54 um (two rows) on
every edge. The row rails are centred on row edges, and with no margin the
rails of the outer rows would straddle the die edge, and the rail along the
notch's south edge would lie in the notch's obstruction, where the grid
generator drops its vias and cuts off the taps of that row. The core area is
then::

    core area = (W - 2m)(H - 2m) - (0.4 W)(0.5 H) = 1.6 H^2 - 6 m H + 4 m^2

The floorplan obstructs the notch on every routing layer. The router may still
leave a wire end there: M5's last track west of the notch carries a 24 nm
wire that reaches 1 nm past the notch's west edge, and the router's
unresolved violations include shorts against the obstruction. Before the
router starts, the detailed routing stage therefore obstructs a band 0.1 um
wide outside both inner edges of the notch on M2 to M7
(``flow/notch_band.tcl``), leaving out on M5 each quad pin on the south edge
and M5's spacing on either side of it. The tracks along the edges are then
closed, and a short that the router leaves against the band lies outside the
notch.

The outline is fixed at RTL freeze for a utilization of 54% of the L core.
For a total cell and macro area A at synthesis, H solves
1.6 H^2 - 6 m H + 4 m^2 = A / 0.54, and W = 2H. H is rounded to a whole
number of pairs of rows (0.54 um), so W = 2H is a whole number of sites
(0.054 um), and the notch edges fall on whole rows and sites.

The floorplan check measures utilization over the L core, from the
synthesized area, and reports the placed figure beside it.

The macro area is fixed by the kit's abstracts: five 64x64 register files of
8.36 by 28.0 um, four 128x64 register files of 8.36 by 33.6 um and the 64x256
staging RAM of 33.25 by 46.8 um. The cell area comes from synthesis. The
outline below is the first placement's (run 02 of the run records); it moves
with the RTL until RTL freeze.

.. list-table::
   :header-rows: 1

   * - quantity
     - estimate
     - first placement
   * - standard-cell area
     - 8,000 um2
     - 9,699 um2
   * - macro area
     - 3,850 um2
     - 3,850 um2
   * - A
     - 11,850 um2
     - 13,549 um2
   * - rows
     - 434
     - 466
   * - H
     - 117.18 um
     - 126.90 um
   * - W
     - 234.36 um
     - 253.80 um
   * - notch (width by height)
     - 93.74 by 58.59 um
     - 101.52 by 63.45 um
   * - core area of the L
     - 21,970 um2
     - 25,356 um2
   * - utilization of the L core
     - 53.9%
     - 53.4%

Regions
-------

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - reason
   * - along the notch's south edge, from the inner corner
     - quad pins, ``rop_intake`` in the long arm below them
     - the quads arrive here, and the intake's registers feed the long arm
   * - short arm
     - ``rop_tags``, ``rop_scoreboard``, where global placement puts them
       (run 14: ``u_tags`` from x = 35 to 92 um and y = 106 to 131 um, the
       middle 80% of its cells)
     - the tag result drives the address of every macro through the cut
       between the arms
   * - long arm, south edge: the mask and planes 0 and 1 from the L2 pins to
       just west of the inner corner, the pool pairs at the east edge
     - the nine cache macros in two groups, with the RDT and MRG flops in the
       band north of them
     - the read and write buses between the macros and their flops stay
       short; those of the macros read for every quad turn north into the
       short arm without passing the inner corner, and no logic lies east of
       the pool macros
   * - around the inner corner
     - ``rop_frag_match``
     - it lies between the macros' read data and the blend lanes
   * - short arm, southeast part
     - ``rop_blend_dispatch``, ``rop_blend_lane``, ``rop_blend_collect``
       (run 14's global placement spreads the lanes over the whole short
       arm, design review C23)
     - the read-modify-write loop crosses the inner corner once each way
   * - long arm, west part: the south edge and the west edge above it
     - ``u_staging``, ``rop_l2_port``, ``rop_resolve``, L2 pins
     - the L2 budgets need the L2 flops at the pins, and the 256-bit buses
       stay clear of the notch
   * - west edge
     - the register-port side of the handshake, register, reset and scan
       pins
     - the 2.5 ns budgets allow the longest way from the inner corner

Macros
------

Every macro has all of its signal pins on one edge, on M4. In R0 that is the
west edge and in MY the east edge. Macros are placed in R0 or MY only.

The cache macros run from west to east as follows: a channel, ``u_mask`` (R0),
then the pairs of plane 0, plane 1, pool plane 2 and pool plane 3. Each pair is
its ``_lo`` macro in MY and its ``_hi`` macro in R0, facing one common channel
of 14 um, and the backs of neighbouring macros abut. They stand in two groups
near the south edge. The mask and the plane 0 and plane 1 pairs start one
channel east of the last L2 pin: at the second freeze's outline they run from
x = 69.0 to 138.9 um, under the short arm and 21 um west of the inner corner
(x = 160.1 um). Up to run 16 they ran from x = 86.9 to 156.8 um, and with the
corner's column closed by macros global routing after placement left 5,392
to 7,449 overflows against 246 (run 17 record, trials 14F, 17A and 17B). The
pool pairs, read only for blocks with three or more
planes, are flush with the east edge, from x = 204.7 to 266.2 um, so that no
logic lies east of them. The 66 um of the long arm between the groups, under
the inner corner, are kept free of logic up to 10 um above the macros, and
a band of about 30 um remains between the macros' top and the notch's south
edge.

A channel carries the escapes of two macros' pins, about 280 nets, and the
hold buffers of their inputs. Run 10's channels of 10 um overflowed in global
routing at the plane 1 pair, and the channels are 14 um from run 11 on.

The flow takes the row as a plan in ``flow/config.tcl``: each group lists its
macros with their orientation and the gap after each. Two other plans were
judged by global routing right after global placement (run 12 record). With
the end of each group turned to face the open long arm and channels of 18 um,
global routing left 43,972 overflows, and with the macros spread as five
islands over the whole long arm, 56,733, against 36,990 for the arrangement
above. The overflow stayed at the inner corner and in the column of the long
arm just west of it in every plan, so the arrangement above is kept.

Run 12's routing report shows why (run 13 record). Of its overflows 84% are
horizontal, and over a macro only M6 runs horizontally, 8 tracks a gcell. The
placer put the fill registers and part of the read data registers in the gap
between the groups, level with the macros, where no macro pins face, so the
staging buffer's 256-bit bus and the buses of ``plane1_hi`` and the pool
macros cross macros to reach them. About 27% of the overflow lies over the
macros, and about 28% in the notch, through which global routing detours
nets round the full corner.

Soft placement blockages therefore keep logic away from the places where
its buses would cross macros. One covers the gap between the groups,
from the west group's halo to the pool group's halo and from the core's foot
to 10 um above the macros' top (x = 140.9 to 202.7 um and y = 0.5 to 45.8 um at
the second freeze's outline, from run 17), so that the fill and read registers stand north
of the row and reach the pins through the channels. Others cover the four
pin channels. Global placement keeps logic out of a soft blockage, and the
buffers of later repairs and of the tree may still stand there. A hard
blockage over the gap left a repair buffer 35 um from the nearest usable row
(run 14 record). Each step was judged by global routing right after global
placement, with the gap blockage hard:

.. list-table::
   :header-rows: 1

   * - placement
     - overflow
   * - quad pins split over both inner edges, no blockage (run 13)
     - 36,990
   * - gap blockage to 2 um above the macros
     - 21,626
   * - and every quad pin on the south edge
     - 16,829
   * - and soft blockages over the channels
     - 9,124
   * - and the gap blockage to 10 um above the macros (present floorplan)
     - 5,392

The routing stage of run 14, after the repairs and the tree, left 2,418
overflows against run 13's 30,484.

The gap blockage takes 1,983 um2, 7% of the L core, out of placement.

Every macro's signal pins lie on M4 at 0.012 um plus a multiple of 0.048 um
above its origin, which is the kit's M4 track pattern, so each macro stands on
a row boundary that is a multiple of 0.048 um: the cache macros at y = 2.16 um
and ``u_staging`` at y = 21.6 um (12.96 um up to run 17). The strip under the cache macros lies within
their halo and holds no rows.

Up to run 08 the row was one group flush with the east edge, beginning about
25 um west of the inner corner, on the core's foot at y = 0.54 um. Global
routing of run 08's tree then overflowed 70,065 times, and as often with its
hold buffers removed, all of it around the inner corner and over the notch:
the read and write buses of all nine macros ran west along the band to the
corner to turn north into the short arm, across a cut only half the block
high, while over the macros only M6 runs horizontally. Global routing right
after global placement, with the routing settings of the present flow, gave
24,804 overflows with that floorplan, 18,215 with the whole row next to the L2
pins (the overflow then lay over the pool macros, for the logic that the
placer put east of them) and 7,690 with the present two groups. The detailed
router found no path to pins along the mask's and plane 0's edges (DRT-0255)
in run 08 and in run 09, also where global routing had no overflow: with the
macros' foot at 0.54 um their pins lay a quarter pitch off the M4 tracks.

The macro inputs need 50 ps of hold at every corner, which a nearby flop does
not give. Each input is expected to take about five hold buffers, and the
channels are sized to hold them next to the pins.

``u_staging`` is placed in MY flush with the west edge, its pins facing east
towards ``rop_l2_port``. It stands above the south edge, at y = 21.6 to
68.4 um, so that the south edge from the southwest corner on is free for the
L2 pins, and the 21 um of rows under it hold the L2 flops, part of the cache
write-data flops and the hold buffers of the L2 inputs. At y = 12.96 um (up
to run 17) and with the L2 pins in 53 um of the edge those rows filled to
93 to 95% of their area, the legalizer after the tree could not place 48
cells within its default reach, and global routing of run 17 overflowed
13,340 times there; with the staging buffer at y = 21.6 um global routing
overflowed 200 times (trial 17S, run 17 record, and run 18). Run 18's
detailed routing still left 11,989 of the router's 39,589 reported markers
in those rows (x under 60 um, y under 20 um; run 18 record).

Pins
----

Pins on vertical edges are on M4 and pins on horizontal edges on M5. Each
pin is 0.024 um wide, the layer's minimum width, and 0.4 um long, centred on
a routing track (M4 and M5 have a pitch of 0.048 um), and two pins of one
layer are at least two tracks apart; the L2 and west-edge pins are exactly
two tracks apart. Up to run 16 the pins were 0.064 um wide at a step of
0.128 um, off the tracks and at a width outside M5's width table, and the
sign-off DRC markers and LVS shorts gathered at the L2 pins (design review
C24). The grid puts a pair of M6 straps along every edge of the core, and in run 08 the
detailed router found no path from the south edge's M7 pins past them, so
M6 and M7 carry no pins. The quad pins are spread in data-flow order over
the first 64 um of the notch's south edge, from the inner corner. The
requirements place the quad intake on both inner edges of the notch, so the
empty west inner edge is a miss. The floorplan check's ``pin_sides`` item
reports it as open, and it stands in the pending list under
``quad_pin_edges`` with the reasons given below.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - edge length used
   * - notch's south edge, from the inner corner
     - ``clk`` (nearest the corner), ``quad_valid``, ``quad_ready``,
       ``quad_op``, ``quad_addr``, ``quad_coverage``, ``quad_color``
     - 175
     - 64 um
   * - south edge, from the southwest corner to the cache row's channel
     - ``l2_`` ports
     - 557
     - 53 um
   * - west edge, north of ``u_staging``
     - ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_`` ports, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 112
     - 11 um

The L2 pins run from 1 um east of the core's west edge to the channel west of
the cache row (x from 1.5 to 55.0 um at the second freeze's outline, from
run 17; 1.5 to 72.8 um before), so that no pin sits under the cache row.

Up to run 13 ``quad_color`` entered on the notch's west edge. Its first
gates, which mask the color with the valid bit, were placed along the top row
of the long arm under the notch, 104 of 128 of them east of x = 165 um and on
average at x = 223 um, since they feed the intake registers there. Each color
net therefore turned the inner corner, and the corner's overflow followed.
With every quad pin on the south edge (trial 14A) global routing after
placement fell from 36,990 to 31,748 overflows, and together with the
blockages described under Macros to 5,392 (trial 14F). Packed into the first
16 um of the inner edges (run 10), the quad pins made the corner the worst
place of global routing. Spread over the whole length of both edges (trial
11a), their nets crossed the notch on the way to the intake at the corner,
and global routing put about 43,000 overflows into the notch. Spread over
96 um of the south edge (trial 14E), global routing stopped with GRT-0229 (an
edge usage of 65,535) and gave no figure. On the floorplan of the second
freeze, with the blockages, ``quad_color`` over 32 um of the west inner edge
and the other quad pins on the south one gave 294 overflows against 217
right after global placement, and 632 against 322 at the end of global
routing with setup at SS -261.8 ps against -157.5 ps (trial 22S against run
22).

Routing layers
--------------

Signals and clocks are routed on M2 to M7, clocks on M4 to M7. M8 and M9
carry only power. The notch has a routing obstruction on every layer from M1
to M9 and a placement blockage, and the floorplan check fails on any cell,
wire or pin of the slice in it. The block's LEF abstract leaves the notch
open to the depth unit (integration notes, section Outline and notch). Global routing treats the obstruction as zero capacity but
still puts overflow there when it runs out of room around the inner corner,
which is how run 10's wires came to lie in the notch, so the notch stays
clear only once global routing has no overflow.

Global routing reduces each layer's capacity by a planned share. The grid's
straps are blockages of their own and need no share. M2 keeps 30% and M3 25%
for the cells' pin access, M4 15% for the macros' pin escapes, which all run
on M4, and M5 to M7 10% for the router's losses to vias and spacing.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - reduction
     - reason
   * - M2
     - horizontal
     - 0.30
     - pin access of the cells, rails
   * - M3
     - vertical
     - 0.25
     - pin access of the cells
   * - M4
     - horizontal
     - 0.15
     - macro pin escapes
   * - M5, M6, M7
     - vertical, horizontal, vertical
     - 0.10
     - vias and spacing

Run 10 used 0.25 on M2 and M3 and 0.05 above, which let global routing
report fewer overflows than the detailed router could realize. The first
plan for run 11 (0.5, 0.4, 0.25 and 0.2) left 86,590 overflows right after
placement (trial 11a).

Global routing gives the failing nets preference in its congestion passes
and assigns their layers by wire resistance, so that their long wires go up
to the less resistive layers. Both apply to the first route and to every
incremental reroute after the repairs, since a reroute without them
reassigns every net that a repair touched. The failing nets are taken as
30% of the nets, the share of drivers with negative slack after the repairs
after the tree in run 18 (30,435 of 103,228). On run 18's tree, setup at SS
at the end of global routing went from -389.8 to -247.3 ps with the same
200 overflows (trials 19A to 19F, run 19 record).

The detailed router is bounded to six rounds. From the fourth round on it
takes up only the nets around its markers, and in run 20 rounds 3 to 5 took
the count from 91,645 to 32,759, each less than the one before.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - pitch of each net
     - use
   * - M1, M2
     - horizontal
     - 0.018 um
     - every row
     - rails
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, 2.16 um over macros
     - straps, and over every macro to reach its M4 supply pins
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - straps
   * - M8
     - horizontal
     - 1.6 um
     - 5.2 um
     - mesh
   * - M9
     - vertical
     - 1.6 um
     - 5.2 um
     - mesh and the block's supply pins

VDD and VSS straps alternate on every layer. The vias between M6 and M7 use
a cut pitch of 0.078 um and those between M8 and M9 a cut pitch of 0.114 um,
because the generator's default arrays break the V6 spacing rule and the wire
rules in the GDS.

The grid generator trims the core's M5 straps at each macro's halo and starts
a trimmed strap at the first rail of its own net that takes the whole via
stack from M2 to M5. The first rail beyond the halo then gets no stack from
the straps that end on it or up to two rows short of it, and is fed only
along its 18 nm M1 and M2 from the nearest strap that runs through. Before
the router starts, the detailed routing stage adds the missing strap length
and the stack, with the grid's own via definitions, at every such place
(``flow/rail_stacks.tcl``), and ``make rail-spans`` checks that no rail
runs more than 11 um between stacks, a stretch from a rail's end counting
twice. On the second
freeze's floorplan there are 16: seven on the VDD rail at y = 70.47 um above
the staging RAM, which without them runs 38 um from x = 0.54 um to its first
stack, and nine on the VSS rail at y = 37.80 um above the colour planes.

The grid is sized from the current at full load. Run 10 drew 50.65 mW, which
is 72 mA on each rail at the 0.7 V of the IR run, and the limit of 2.4% is
16.8 mV. The macros draw two thirds of it, and the four pool macros alone draw
17 mA in the 54 by 28 um corner of the long arm. With a square of M8 or M9 at
0.401 ohm, straps of 1.6 um every 5.2 um give each net 1.3 ohms per square on
each of the two top layers. The spacing of 1.0 um is the least that the kit
allows between straps wider than 1 um, and the width stays below the kit's
maximum of 2 um, so this is the densest top mesh at that width. A bump feeds
about 11 mA, which spreads from its pad into the mesh for a few millivolts.

Every 1R1W macro draws 4.3 mA on a width of 8.36 um, and the core's M5 straps
at 5.4 um pitch cross a macro only once or twice for each net. The macro grid
therefore adds its own M5 straps at 2.16 um over every macro, which gives each
64x64 register file four M5 straps of each net, with 72 vias on its VDD pins
and 76 on its VSS pins. Extra M7 straps over the macros were tried as
well. They changed the worst drop by less than 0.1 point and would take M7
tracks over the cache row, so the macros keep the core's M7 straps.

Bumps
-----

Bumps sit over the block at 50 um pitch, VDD and VSS alternating along every
row and column. The array is aligned to the outline, not to the bounding box's
corner. Its east column stands a quarter pitch inside the east edge, over the
pool macros. Its second row stands half a pad below the notch's south edge, so
that this row's pads lie whole on the long arm and the east arm gets a bump of
each net in each of its two rows. Counted from the first column and row that
fall on the die, a bump is VDD where the sum of its column and row is even. At
the freeze outline the columns lie at x = 39.14 + 50i um and the rows at
y = 4.91 + 50j um. A bump belongs to the slice when its centre lies on the L,
and bumps over the notch belong to the depth unit. Thirteen bumps fall on the
L, seven of VDD and six of VSS, and the pads of the south row reach 3.1 um past
the south edge.

Each bump is modelled as source points on every M9 strap of its own net under
its pad, at the pad's centre line and a quarter pad above and below. The pdn
stage writes them to the sign-off [power] table.

Run 10's grid had M9 straps only under the bump columns and the array at
(25 + 50i, 25 + 50j) um. Its east arm held one bump of each net, with the VSS
bump at x = 175 um, so the VSS current of the pool macros ran 25 to 75 um west
along M8 and M6, through about 2 ohms. Sign-off's drop was 6.86% on VSS and
3.36% on VDD there. The table gives the drop of both grids built by the pdn
stage on run 10's final database, with run 10's instance power from the
sign-off workload, the fixed macro power, and the sign-off layer resistances.
These figures are estimates, because the macro power is.

.. list-table::
   :header-rows: 1

   * - grid
     - load
     - VDD
     - VSS
     - worst place
   * - run 10
     - 50.65 mW
     - 3.36%
     - 6.86%
     - VSS at ``u_pool3_hi``
   * - present
     - 50.65 mW
     - 1.36%
     - 1.68%
     - VSS at ``u_pool3_hi``


IR budget
---------

The static drop may reach 3% of the supply on each rail at 1.25 times
full-load power. Static drop is linear in current, so the limit becomes 2.4% at
full-load power, and the IR run checks that figure at the power of the
workload run.

The macros count at full rate as follows. These figures are estimates, and so
is every drop figure that rests on them.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each
     - total
   * - fakeregfile_64x64, fakeregfile_128x64 (1R1W)
     - 9
     - 3 mW
     - 27 mW
   * - fakeram7_64x256 (staging buffer)
     - 1
     - 6 mW
     - 6 mW
   * - all macros
     - 10
     -
     - 33 mW

Sign-off adds these figures to the power that each macro's Liberty already
gives. The kit's 1R1W views carry internal energy on every edge of both of
their clock pins, about 5.4 mW a macro at 1 GHz, which would put the macros
near 84 mW in all. The power and IR runs therefore use a run-time copy of each
macro's Liberty with its internal power removed, so that the macros total
33 mW.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - loads
   * - ``clk``
     - 1000 ps, 10 ns in shift mode
     - notch's south edge, next to the inner corner
     - every flop and macro but the register-port side of the handshake
   * - ``reg_clk``
     - 5000 ps, 10 ns in shift mode
     - west edge
     - the register-port side of the handshake

``clk`` enters next to the inner corner so that its tree spreads west along the
long arm and north into the short arm without going round the notch. The inner
corner is also where the tags, the match logic and the lanes meet.

The macros' clock pins are disconnected before clock tree synthesis and joined
to the register tree afterwards. The tree builder would otherwise put them on a
macro tree of their own, balanced apart from the flops that talk to them, and
the skew would be paid for in hold buffers. Hung directly on a leaf, the long
wires to the macros loaded one leaf to 371 fF and a 597 ps slew. The macros are
therefore grouped by unit and by neighbourhood along the row (the west group,
the pool group and ``u_staging``), and each group gets a trunk buffer at the
mean of its clock pins and a buffer beside each macro's clock pins. The trunk
is driven from the ancestor of the nearest ungated leaf that clocks the group
closest to 30 ps ahead of the flops' mean at SS, and a wire from that ancestor
longer than 50 um gets a BUFx24 repeater every 50 um. The macro inputs have
50 ps of hold at every corner, while their read data has over 200 ps of setup
slack, so the macros are better early than late.

Up to run 14 the trunk was driven from a fixed five levels above the leaf,
which was the register tree's root in the middle of the block. The staging
buffer's trunk then hung on a 140 um wire that read 142 ps at FF at sign-off,
and the macro was clocked 88 ps after the flops that write it (hold -70.9 ps
at FF). On run 14's placement the present choice clocks the ten macros at 276
to 293 ps at SS against a flop mean of 310.9 ps, with one repeater on the
staging buffer's trunk and two on the pool group's.

Before the tree is built, the flops of every clock gate are split by place
into groups of at most 48, and each group gets its own copy of the gate,
placed at the group's centre. The copies share the gate's clock, enable and
test-enable nets. In run 10 one gate drove 1,001 flops through a tree of four
levels of its own, and the tree builder balanced such branches against the
free flops with chains of delay buffers, a balance that moved by up to 127 ps
on the routed wires of one branch. With the copies, the 91 gates of the
second freeze become 273, each with a branch of one or two levels, and the
tree builder's latency balancing adds 35 delay buffers in all (run 14). No
chains of delay cells are added by hand, and the tree carries no
non-default rules, so its wires stay what the clock estimate assumes from the
tree to detailed routing.

The tree builder balances the gated branches against the ungated register
tree, whose 210 flops (run 14) lie all over the block, with a chain of its
root buffer above that tree. In run 14 the chain had five buffers of about
30 ps at SS, and the ungated flops were clocked 23 ps after the gated ones on
average before the macros were hung and about 40 ps after once they were, up to
373 ps against a gated mean of 310 ps. Run 14's worst setup path launched at
such a flop and was captured 103 ps earlier. The flow therefore takes buffers
off the top of that chain while the ungated flops' mean arrival is later than
the gated flops' by more than half a buffer's delay. On run 14's placement
one buffer came off, and the register skew of ``clk`` fell from 99.1 to
66.8 ps at SS and from 79.0 to 58.6 ps at FF on placement parasitics. On
run 15's routed wires, however, the ungated flops were still 24 ps late, and
the register skew was 113.1 ps at SS against run 14's 92.5 ps, because the
ungated tree's long wires are slower routed than on the M5 estimate (run 15
record).

The flow's own clock report gives the arrival at every sink, macros
included, at SS and at FF, on the routed database with the corner's
extracted parasitics.

The clock gates (``rop_clock_gate``) sit at unit level, each placed near its
loads, and each enable comes from a flop one cycle ahead. A gate's clock
arrives earlier than its flops' clock by the delay of the subtree below it, and
that difference is taken from the enable's cycle, so the subtree is kept short.
Gates near the root would need enable paths across the block at 1 GHz. Each
gate opens while its domain's reset is asserted, and its test enable is
``scan_en``.

``clk`` and ``reg_clk`` are asynchronous. Every path between them either
enters a ``rop_sync`` first stage or carries held address, data or read data,
which the receiving side samples only after the synchronized request or
acknowledge. Each such path, and each reset pin into its synchronizer, is
bounded by a maximum delay of 1 ns without clock latency and has no hold
check.

Timing budget
-------------

Setup uncertainty is 30 ps on ``clk`` and 150 ps on ``reg_clk``, and hold
uncertainty is 8 ps on both. Cells and nets take 5% derates, early and late,
and the macros 10%, since their views are typical only. Port budgets count from
the mean clock arrival at the registers. The figures below assume a scan flop
at SS with about 80 ps from clock to output and 30 ps of setup, and divide what
is left by 1.05 for the late derate.

.. list-table::
   :header-rows: 1

   * - path
     - fixed parts (ps)
     - left for logic and wire
   * - quad inputs to the IN register
     - 1000 - 400 input delay - 30 - 30
     - about 515 ps
   * - ``quad_ready`` flop to pin
     - 1000 - 400 output delay - 30 - 80
     - about 465 ps
   * - L2 inputs to their flops
     - 1000 - 500 input delay - 30 - 30
     - about 420 ps
   * - L2 request flops to pins
     - 1000 - 500 output delay - 30 - 80
     - about 370 ps
   * - register port, in and out
     - 5000 - 2500 - 150 - 30 or 80
     - about 2,200 ps
   * - TAG to the macro pins
     - 1000 - 30 - 80 - 55 (50 ps setup, derated)
     - about 795 ps
   * - macro read data to the RDT flops
     - 1000 - 30 - 240 (218 ps read, derated) - 30
     - about 665 ps
   * - BL2 loop
     - 1000 - 30 - 80 - 30
     - about 820 ps

The quad and L2 ports leave room only for the pin wire and a buffer, so no
logic stands between these pins and their flops. In shift mode every port has
3 ns in and out of a 10 ns period, which is not critical.

The TAG path is the 24-bit compare against 32 tags, the encode of the hit slot,
the selection of address and enables (quad, miss sequencing, fill), and the
buffered wire to the far end of the 125 um row. The pool macros, being
farthest, take the longest wire.

The RDT capture has slack to spare. The RDT flops are therefore placed for the
MAT paths that leave them, and the channels keep their room for hold buffers.

The BL2 loop is the critical path of the design. In one cycle it runs from the
lane result register through the bypass mux (the ``BLEND_LANES`` results and
the destination from BL1, with a registered select), the destination-dependent
factors, both 8 by 9-bit multiplies, the add with the rounding constant, the
shift and the clamp, back to the lane result register. About 820 ps is 20 to 25
gate levels at SS. The lanes are kept tightly grouped so that the bypass wire
between lanes stays short, and this loop is the first user of SLVT cells.

Threshold voltage mix
---------------------

Synthesis maps to LVT cells. Timing repair may swap cells to SLVT, which may
make up at most 25% of the placed instances. LVT is unrestricted. No repair
uses RVT.

After detailed routing, a setup repair (``flow/setup_eco.tcl``) takes every
endpoint that misses setup at SS or FF on the extracted wires and moves each
data cell on its worst path one threshold step down, RVT to LVT or LVT to
SLVT. It runs two rounds. A swapped cell whose hold slack falls under both
its own earlier slack and the 10 ps hold margin goes back, and the clock
network keeps its cells. On run 20's routed database (trial 21S) it moved
8,924 cells and took setup at SS from -421.3 to -362.7 ps and TNS from
-428.4 to -277.3 ns. The leakage recovery below then moves up every cell
that keeps its margin, and leakage at SS ended at 2.990 mW against 2.630 mW
without the repair. Buffers and larger cells are left out, because they
would need new wires in a grid that the router has not cleared.

After detailed routing a leakage recovery (``flow/vt_recover.tcl``) moves
cells one threshold step up, SLVT to LVT and LVT to RVT, on the routed wires
with their extracted parasitics. The kit draws each cell in every threshold
voltage with the same outline and pins, and only the implant layers differ,
so a swap changes no wire. A cell is a candidate when its worst setup slack at
SS over its data pins is at least 20 ps. Candidates are tried in order of
falling slack, in batches of 5,000; after each batch, and then over all
swapped cells until none remains, every swapped cell whose setup slack fell
under 20 ps, or whose hold slack at FF fell under both its own earlier slack
and the 10 ps hold margin, goes back. Since a swapped cell keeps at least
20 ps, no path that misses today runs through one. The clock network (every
cell between a clock's source port and the register and macro clock pins,
clock gates included) keeps its cells, so that the tree stays as balanced.
The RVT half adder, XOR2 and XNOR2 stay below RVT, because the kit's RVT fast
library gives them other timing arcs than its slow one. The stage fails if
the worst setup or hold slack got worse by more than 0.5 ps.

On run 16's routed database (trial 17V, four threads, 593 s) the stage moved
39,691 cells and kept 9,679 back. Leakage at SS fell from 3.130 to 2.770 mW,
setup TNS went from -504.7 to -500.3 ns with the worst slack unchanged at
-665.0 ps, and the worst hold slack at FF rose from -6.7 to +2.2 ps, because
the short paths' cells are slower in RVT. Only 44,531 of the 104,132 cells
had 20 ps to spare: the cones of the endpoints that miss setup hold most of
the rest. A first version that took the clock network from a pin filter that
matched nothing moved 607 clock buffers and the macros' trunk repeaters to
RVT, and hold at FF went to -8.6 ps at the pool macros' write data.

Scan
----

After synthesis every flop is replaced by an SDFH scan flop and stitched by
the flow's own script, because the tool's scan replacement fails on ASAP7.
There are 16 chains. Chains 0 to 14 hold the ``clk`` flops, divided by
placement into 15 regions of nearly equal flop count and ordered by placement
within each. Chain 15 holds the ``reg_clk`` flops. Once the clock tree is
built, each chain keeps its flops and is ordered again depth first through the
tree (``flow/scan_order.tcl``): the flops of one leaf buffer follow each other,
and a chain goes on to the nearest branch of the same parent before a more
distant one, so that a shift hop's launch and capture clocks share all but the
last branches and the derates of the shared part cancel. The last flop of each
chain stays last. On the tree of run 08 this took the scan inputs that miss
hold by the 10 ps repair margin at FF from 5,791 to 336 (worst -79.5 ps to
-51.7 ps); the hold repair of that run had put 5,790 of its 6,778 buffer
chains on scan inputs. No chain ends on a
synchronizer's first stage, since that flop captures an asynchronous input and
its value cannot be predicted. Shift runs at 100 MHz with ``scan_en`` and
``test_mode`` high, and in test mode the resets come straight from the pins.
The tester holds both resets inactive while it shifts, and the shift-mode
constraints state this by case analysis.
