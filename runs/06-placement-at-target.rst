Run 06: placed timing within the trial target
=============================================

This run took commit e474a8b from synthesis to detailed placement with
``make place THREADS=4 BUILD=build/rop_slice_t3``. It is the first run whose
placed setup slack in ``func`` is within the trial target of -50 ps.

Changes since run 04
--------------------

* The fragment match keeps 140 local copies of the registered forwarding
  select, builds its slot counts one-hot, and chooses only the source color
  late. Ranks and count are two adders deep.
* The blend lane forms radix-4 products with F' = F + (F >> 7) folded into
  the lowest digit, computes the digits for every bypass candidate and
  selects after them, and sums eight rows through 4:2 compressors into a
  Kogge-Stone adder. The source factor is taken from BL1.
* Synthesis maps ``rop_blend_lane`` on its own and flattens it afterwards. In
  a flat mapping ABC's estimate of its worst path (979 ps against 700 ps)
  let it build the lane's final adder as a ripple chain. Netlist-only timing
  of the loop went from -125 ps to +10 ps for 887 more cells.
* The tag valid and address bits are written only on the sequencer's decoded
  tag write, apart from MAT's block-state write.

An intermediate run (same flow, RTL without the last change) placed at
-94.2 ps, with its worst paths into ``u_tags`` valid and address flops and
into ``u_l2_port.resolve_addr``.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 59 s
     - 72,856 cells, 13,445 um2
   * - floorplan
     - 11 s
     - 252.72 by 126.36 um, notch from (151.63, 63.18), L core 25,139 um2
   * - grid
     - 46 s
     - 11 bumps, 32 VDD and 28 VSS source points
   * - scan swap
     - 8 s
     -
   * - global placement
     - 890 s
     - WNS -299 ps, weighted congestion 1.33
   * - scan stitch
     - 5 s
     - 16 chains, 770 or 771 core flops each and 87 on ``reg_clk``
   * - repair
     - 923 s
     - WNS -43 ps, 2,250 cells to SLVT, 919 sized up, 91 buffers
   * - detailed placement
     - 10 s
     - 83,629 instances

::

    placed func: WNS -44.5 ps, TNS -32685.6 ps
    placed shift: WNS 470.5 ps, TNS 0.0 ps

The floorplan check on ``placed.odb`` passes every item::

    check utilization      pass 53.5% at synthesis (target 54%), 60.9% now, L core 25139 um2
    check slvt_share       pass 2.6% of 80283 cells
    check scan_chains      pass 16 chains of 770 770 771 770 771 770 770 771 770 771 770 770 771 770 771 87 flops

The worst paths run from the fragment match's select copies through the
expansion decision into the block-state flops of ``u_tags``
(``entry_highest``, -44.5 ps). They are the end of the MAT cycle, which
writes the block state for the next quad of the block. 1,307 endpoints are
still negative.

What is left
------------

* The resolve beat address in ``u_l2_port`` is a 28-bit add that ABC still
  maps as a ripple chain in the flat mapping. Mapping ``rop_l2_port`` on its
  own as well was tried in run 07 and not taken.
* Global placement reports a final weighted congestion of 1.33 in its
  routability estimate. Routing has not been tried, so whether the design
  routes at 54% is not known.
* Hold is not judged before the clock tree.
