Integration notes
=================

``rop_slice`` is delivered as a hard block for the partition that it shares
with the depth unit. It abuts the depth unit along the notch, talks to the L2
through the partition crossbar, and takes its supply from the bumps directly
above it. This chapter gives what chip integration needs. Release 1.0 is tag
``v1.0``, and its hand-off views are those of run 13, the release commit's own
``make signoff`` from a clean checkout (run 13 record). Run 13 has run 11's
outline, pins, grid and bump map, and its netlist is run 12's, but its
detailed routing differs a little from run 12's, so its GDS, SPEF and Liberty
do too. Figures marked "run 11" come from its reports (run 11 record) and
were not all measured again. Run 13's own are its sign-off figures: clock
insertion (mean arrival at SS on placement parasitics) 315.0 ps for ``clk``
and 80.5 ps for ``reg_clk``, full-load power 59.01 mW at TT, static drop at
full load 1.51% on VDD and 1.22% on VSS, and at 1.25 times full load 2.95%
and 2.44%. The others come from the committed documents and from run 10 (the
run records), as named.

Main after release 1.0 moves ``quad_color`` from the notch's west edge to its
south edge, next to the other quad pins (pin table below, run 14). The
requirements place the quad intake on both inner edges of the notch, so the
empty west inner edge is a listed miss (pending list, ``quad_pin_edges``). Release
1.0's views still carry the color pins on the west edge, as its LEF shows.
The views of runs 14 and 15 are built but are not a release. Run 15 also
clocks the macros from timed trunks (floorplan chapter, Clocks), which moves
their insertion delay ahead of the flops' mean.

Outline and notch
-----------------

The die is an L: a bounding box W wide and H high (W = 2H) with the notch cut
from its northeast corner. The notch spans x from 0.6W to W and y from 0.5H to
H, and the depth unit is placed in it. The outline is derived in the floorplan
chapter, section Outline, from the synthesized area.

.. list-table::
   :header-rows: 1

   * - quantity
     - run 10
     - run 11
   * - bounding box (W by H)
     - 251.64 by 125.82 um
     - 266.76 by 133.38 um
   * - notch (from the inner corner to the northeast corner)
     - x = 150.984 to 251.64 um, y = 62.91 to 125.82 um
     - x = 160.056 to 266.76 um, y = 66.69 to 133.38 um

The notch belongs to the depth unit, and the LEF abstract puts no obstruction
over it on any layer. The abstract gives the bounding box as the block's size
and the L as two rectangles on the OVERLAP layer, the long arm (x from 0 to W,
y from 0 to 0.5H) and the short arm (x from 0 to 0.6W, y from 0.5H to H). The
obstructions cover the same two rectangles on every layer that the block uses.
The OVERLAP shapes come last in the obstructions, because the kit's technology
LEF leaves its OVERLAP layer commented out. With that file, OpenROAD's LEF
reader warns of an undefined layer (ODB-0176) and drops the outline but keeps
every other obstruction. A tool that must see the L needs the layer defined
with ``TYPE OVERLAP``. Release 1.0's LEF obstructs the notch on every routing
and cut layer and has no OVERLAP shapes.

The slice offers no feedthrough, and no cell, wire or pin of the slice may lie
in the notch, which the floorplan check tests on the final database. Along
both inner edges the slice keeps its signal wires out of a band 0.1 um wide
on M2 to M7, but for the quad pins on M5 (floorplan chapter, section
Outline). The check finds the notch clear on run 23's final database. Release
1.0's layout (run 13) has wires of four nets in the notch at the inner
corner and cannot abut the depth unit as it is.

Pins
----

Every signal pin lies on an edge of the L. Pins on vertical edges are on M4
and pins on horizontal edges on M5, because the grid's M6 straps along every
edge of the core leave the router no path from pins on M6 and M7 (floorplan
chapter, section Pins). From
run 17 each pin is 0.024 um wide and 0.4 um long, centred on a track of its
layer (pitch 0.048 um), and the L2 and west-edge pins stand 0.096 um apart;
the views of earlier runs carry pins 0.064 um wide at a step of 0.128 um. The
supply pins are the M9 straps of VDD and VSS.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - notch's south edge, the first 64 um from the inner corner
     - M5
     - ``clk`` (nearest the corner), ``quad_valid``, ``quad_ready``,
       ``quad_op``, ``quad_addr``, ``quad_coverage``, ``quad_color``
     - 175
   * - south edge, from the southwest corner to the cache row
     - M5
     - ``l2_`` ports
     - 557
   * - west edge, north of the staging buffer
     - M4
     - ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``reg_`` ports, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 112

``clk`` and the quad pins face the notch, so they are reached from inside the
notch on M5, the layer of their pins. The partition's clock comes to ``clk``
through the depth unit's area, in a channel that the depth unit leaves along
the notch's south edge or by a feedthrough of the depth unit.

Port timing
-----------

Every budget counts from the mean arrival of the port's clock at the block's
registers, not from the clock pin. The partner's launch and capture must
therefore be referred to that arrival, which lies one insertion delay (see
`Clocks`_) after the edge at the pin. The constraints assume a
``BUFx4_ASAP7_75t_L`` driving every input and 10 fF on every output.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input delay (max, min)
     - output delay (max, min)
   * - functional
     - ``quad_`` inputs, ``quad_ready``
     - ``clk``
     - 400 ps, 0
     - 400 ps, 0
   * - functional
     - ``l2_`` ports
     - ``clk``
     - 500 ps, 0
     - 500 ps, 0
   * - functional
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 2.5 ns, 0
     - 2.5 ns, 0
   * - shift
     - ``quad_``, ``l2_``, ``scan_in`` and ``scan_out`` 0 to 14
     - ``clk``
     - 3 ns, 0
     - 3 ns, 0
   * - shift
     - ``reg_`` ports, ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 3 ns, 0
     - 3 ns, 0

Inside the block the quad and L2 ports leave room only for the pin wire and a
buffer (floorplan chapter, section Timing budget). ``quad_ready``,
``l2_req_valid`` and ``l2_active`` come from flops.

Each reset pin reaches its synchronizer's first stage within 1 ns and has no
hold check. In functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are
held at 0 and ``scan_out`` is not timed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - 1000 ps
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``reg_clk``
     - 5000 ps
     - 10 ns
     - 150 ps
     - 8 ps

``clk`` and ``reg_clk`` are asynchronous, and ``reg_clk`` needs no phase
relation to ``clk``. The clock tree of each is built inside the block, so the
chip's tree ends at the pin.

The insertion delay is the mean clock arrival at the registers, which the
Liberty views carry in their arcs. Run 10 measured it after hold repair, on
placement parasitics, and run 15 on the routed database with each corner's
extracted parasitics (flow's clock report, spread from the earliest to the
latest register):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - run 10, mean (spread)
     - run 11, routed
     - run 15, routed, mean (spread)
   * - ``clk``
     - SS
     - 375.6 ps (336.3 to 417.8 ps)
     - 345.1 ps (sign-off's mean arrival, extracted)
     - 346.7 ps (308.5 to 421.6 ps)
   * - ``clk``
     - FF
     - 228.1 ps (202.6 to 266.1 ps)
     - 207.4 ps (as above)
     - 211.4 ps (182.3 to 275.0 ps)
   * - ``reg_clk``
     - SS
     - about 70 ps (69.1 to 70.4 ps)
     - 75.5 ps (as above)
     - 69.2 ps (66.3 to 71.4 ps)
   * - ``reg_clk``
     - FF
     - about 43 ps (42.5 to 43.8 ps)
     - 48.2 ps (as above)
     - 43.8 ps (40.6 to 45.9 ps)

In run 15 the macros' clock pins are at 310.9 ps at SS and 196.3 ps at FF
on average.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register-port side. Both are
active low and asynchronous at their pins, and each enters a two-flop reset
synchronizer on its own clock. Each must be held low for its minimum length
with its clock running, and either may be asserted alone. The minimum lengths,
the effect of each reset and the behaviour of the outputs around it are given
in the interface chapter, section Resets.

In test mode both resets come straight from the pins. The tester holds both
inactive while it shifts.

L2 partner
----------

The L2 side sees a core reset only as ``l2_active`` low. It must:

* stop returning credits once it sees ``l2_active`` low, and count every
  credit that it granted as lost
* deliver or drop every response left in its pipeline
* return its whole credit set only when no response is left and it sees
  ``l2_active`` high, and never more credits than it granted
* complete requests to one beat address in the order it receives them
* send each response with the tag of its read, in any order

``l2_active`` stays low for at least the minimum core reset length, and the
L2 side must see every such low phase, because a reset that it misses leaves
the slice with no credits. A response that reaches the slice while
``l2_active`` is low is dropped. The credit count, the request formats and the
block memory format are given in the interface chapter, section L2 port.

The depth unit drives the ``quad_`` inputs from flops and captures
``quad_ready`` in a flop. The register master follows the four-phase
handshake of the interface chapter, section Register port.

Scan and test mode
------------------

Every flop of the block is a scan flop on one of 16 chains. Chains 0 to 14
shift on ``clk`` and chain 15 on ``reg_clk``. In shift mode ``scan_en`` and
``test_mode`` are held at 1, both resets at 1, and both clocks run at 10 ns.
``scan_in[n]`` and ``scan_out[n]`` are the ends of chain n. A chain may pass
its data inverted, and the scan shift simulation (``make scan-sim``) gives the
length and polarity of every chain. A synchronizer's first stage is never the
last flop of a chain, because it captures an asynchronous input. In run 10 the
five first stages are on chains like every other flop.

.. list-table::
   :header-rows: 1

   * - chains
     - run 10 (``make scan-sim``)
     - run 11
   * - 0 to 14 (``clk``)
     - 770 flops, 771 on chains 7 and 14
     - 795 flops each
   * - 15 (``reg_clk``)
     - 87 flops
     - 87 flops
   * - inverted chains
     - 7, 14 and 15
     - all 16
   * - flops on chains, of the netlist's flops
     - 11,639 of 11,639
     - 12,012 of 12,012

Supply and bumps
----------------

The block has one supply, VDD and VSS. Bumps sit at 50 um pitch with 16 um
pads. The array is aligned to the block's outline: its east column stands a
quarter pitch inside the east edge, and its second row has its whole pad on
the long arm just below the notch, so that the east arm has two bumps of each
net. At the second freeze's outline the centres lie at (4.26 + 50i,
8.69 + 50j) um from the southwest corner of the bounding box, VDD where i + j
is even and VSS where it is odd. The block's grid carries VDD and VSS straps
on M8 and M9 every 5.2 um, so the chip's bump grid must take this offset. The
two bump sites over the notch belong to the depth unit.

.. list-table::
   :header-rows: 1

   * - bumps (i, j)
     - net
   * - (0, 0), (0, 2), (1, 1), (2, 0), (2, 2), (3, 1), (4, 0), (5, 1)
     - VDD
   * - (0, 1), (1, 0), (1, 2), (2, 1), (3, 0), (3, 2), (4, 1), (5, 0)
     - VSS

The straps, their widths and pitches and the bump map are listed in the grid
description view (``rop_slice_grid.txt``).

.. list-table::
   :header-rows: 1

   * - supply figure at full load
     - run 10
     - run 11
   * - power, TT (sign-off's power check)
     - 50.65 mW, of which 34.36 mW macros (estimate)
     - 58.99 mW, of which 34.40 mW macros (estimate)
   * - current in each rail, TT, 0.70 V
     - 72.4 mA
     - 84.3 mA
   * - current in each rail at 1.25 times full load
     - 90.4 mA
     - 105.3 mA

The macro power and every figure that includes it are estimates, because the
kit's memories are abstract models.

IR drop
-------

The specification allows a static drop of 3% of the supply on each rail at
1.25 times full-load power. That limit covers the drop from the bumps above
the block to its cell pins and is the block's own share. The drop in the
package and the bumps adds to it and must be budgeted by the chip within the
rest of the supply tolerance. The figures hold only for the bump map above.

.. list-table::
   :header-rows: 1

   * - rail
     - sign-off at full load (run 23)
     - 1.25 times full load (run 23, ``make ir-margin``)
     - release 1.0 (run 13): sign-off, 1.25 times
   * - VDD
     - 1.48%
     - 2.92% (20.4 mV)
     - 1.51%, 2.95% (20.7 mV)
   * - VSS
     - 1.55%
     - 2.96% (20.7 mV)
     - 1.22%, 2.44% (17.1 mV)

Sign-off's IR check solves each rail at the workload's power and is held to
2.4%, the same limit at full load. ``make ir-margin`` solves each rail with
OpenROAD's static solver at 1.25 times the power of the workload run's window
at TT, 92.7 mW in run 23 with the macros (73.4 mW in run 13). The cells take the bench's activity
on the final netlist with the TT extraction, and each macro its run-time
Liberty plus the specification's fixed power. Each rail is fed only at its
bump source points on M9. The two methods count the power over different
windows, so their figures do not scale exactly by 1.25.

The drop map of run 23 at 1.25 times full load is shown below (VDD left, VSS
right, red at the worst drop of 20.7 mV, black where the drop would cross
3%). The worst drop of both rails lies in the channel between ``u_plane0_lo``
and ``u_plane0_hi``, at the two macros' clock buffers. Every drop figure
rests on the macros' estimated power.

.. image:: ir_map.png

Views and rebuilding
--------------------

``make views`` writes the hand-off views of the final database into
``build/rop_slice/views/``. ``make compare-views`` builds them a second time
from the same database in a fresh folder and compares the two file by file.
Every file must be the same, except that the SPEF files carry the time of
writing in their ``*DATE`` line and must agree in everything else. On run 10's
database the second build gave the same eleven other files, and SPEF files
that differ only in that line.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rop_slice.gds``
     - the routed block with fill
   * - ``rop_slice.lef``
     - bounding box, the L on OVERLAP, pins, and obstructions over the L
   * - ``rop_slice_SS.lib``, ``rop_slice_TT.lib``, ``rop_slice_FF.lib``
     - timing model of each corner, each written in a session of its own with
       that corner's parasitics: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``rop_slice.v``
     - the final netlist without fill and tap cells, with scan chains and
       clock tree
   * - ``rop_slice_physical.v``
     - the final netlist with fill and tap cells
   * - ``rop_slice_SS.spef``, ``rop_slice_TT.spef``, ``rop_slice_FF.spef``
     - parasitics of each corner, each from an extraction of its own
   * - ``rop_slice_func.sdc``, ``rop_slice_shift.sdc``
     - constraints of each mode
   * - ``rop_slice_grid.txt``
     - straps, layers, widths, pitches, vias and the bump map
   * - ``rop_slice_power.txt``
     - power of the full, partial and idle runs at SS, by clock tree,
       registers, logic and unit

The kit ships one set of extraction rules, so the three SPEF files hold the
same parasitics (in run 10 they are the same but for the date line). Each Liberty view is written in a session of its own, because
with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the chip level. The timing models are
written from the functional constraints without the driving cell on the
inputs, so the integrator's own drivers apply.

The ten macros are the kit's abstract memories, which have no layout. The GDS
holds them as cells of the same names with only their LEF pins and
obstructions drawn, so chip-level DRC and LVS must treat them as black boxes.

A clean rebuild from a checkout is ``make signoff``, which runs the flow to
GDS, the views and every check.
