Integration notes
=================

``rop_slice`` is delivered as a hard block for the partition that it shares
with the depth unit. It abuts the depth unit along the notch, talks to the L2
through the partition crossbar, and takes its supply from the bumps directly
above it.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/rop_slice/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``rop_slice.gds``
     - the routed block
   * - abstract
     - ``rop_slice.lef``
     - bounding box, pins, and an obstruction over the notch on every layer
   * - timing and power
     - ``rop_slice_SS.lib``, ``rop_slice_TT.lib``, ``rop_slice_FF.lib``
     - one view for each corner: SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - netlist
     - ``rop_slice.v``
     - the final netlist, with scan chains and clock tree
   * - parasitics
     - ``rop_slice.spef``
     - one extraction, since the kit has one set of rules
   * - constraints
     - ``rop_slice_func.sdc``, ``rop_slice_shift.sdc``
     - one file for each mode

Each Liberty view is written in a tool session of its own, because with several
corners loaded the fast view takes the slow corner's clock-to-output and hides
hold misses at the chip level. The ten macros are the kit's abstract memories,
which have no layout. The GDS holds them as cells of the same names with only
their LEF pins and obstructions drawn, so chip-level DRC and LVS must treat
them as black boxes.

Placement and pins
------------------

The outline, pin edges and layers are derived in the floorplan chapter,
sections Outline and Pins. The quad pins sit on the notch's two inner edges
next to the inner corner, the L2 pins on the west part of the south edge, and
the register, reset, scan and test pins on the west edge.

The depth unit is placed in the notch. The LEF gives the slice's bounding box
with the notch obstructed on every layer, so the integration tools must accept
the depth unit inside that box where the obstruction lies. The slice routes
nothing through the notch and offers no feedthrough.

``clk`` enters on the notch's south edge next to the inner corner, where the
slice abuts the depth unit. The partition's clock must therefore reach that
pin through the depth unit's side of the edge, by a feedthrough or a channel
that the depth unit leaves.

Partners
--------

The depth unit drives the ``quad_`` inputs from flops and captures
``quad_ready`` in a flop, within the budgets in the floorplan chapter, section
Timing budget. The handshake is given in the interface chapter, section Quad
intake.

The L2 side must:

* stop returning credits once it sees ``l2_active`` low, and count every
  credit that it granted as lost
* return its whole credit set only when no response to the slice is left in
  its pipeline and it sees ``l2_active`` high, and never more credits than it
  granted
* complete requests to one beat address in the order it receives them
* send each response with the tag of its read, in any order

``l2_active`` is the only sign of a core reset that the L2 side gets. It stays
low for at least the minimum core reset length, and the L2 side must see every
such low phase, because a reset that it misses leaves the slice with no
credits. A response that reaches the slice while ``l2_active`` is low is
dropped, and a credit may be lost. The credit rules and the request formats are given in the interface chapter,
section L2 port, and the behaviour at reset in section Resets.

The register master must follow the four-phase handshake of the interface
chapter, section Register port. ``reg_clk`` needs no phase relation to
``clk``.

Both resets are asynchronous at their pins. Each must be held low for its
minimum length with its clock running, as the interface chapter gives in
section Resets, and either may be asserted alone.

Static inputs
-------------

In functional mode ``scan_en`` and ``test_mode`` must be held at 0. The
``scan_in`` pins are then unused, and ``scan_out`` toggles with the last flop
of each chain, so it must not be used. In shift mode both are held at 1 and
both clocks run at 10 ns.

Power and IR drop
-----------------

The limit in the floorplan chapter, section IR budget, covers the static drop
from the bumps above the block to its cell pins, and is the block's own share.
The drop above the bumps, in the package and the bumps themselves, adds to it
and must be budgeted by the chip within the rest of the supply tolerance.

The measured drop holds only for the bump map of the floorplan chapter, section
Power grid, with the block's southwest corner on the chip's bump grid at that
offset. A different placement against the bump grid needs a new IR run. The
full-load power is given in the block's power report, and its macro share is an
estimate.
