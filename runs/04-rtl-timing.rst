Run 04: MAT and TAG decisions from flops
========================================

After run 02 the RTL was changed for the paths that the flow could not
repair. The MAT decisions (expansion cancel, intake retire) now reach TAG and
the intake from flops, one cycle after the decision. The 32 tag compares are
made a cycle ahead of TAG and registered. MAT no longer rewrites the tag
address or valid bit. The fragment match keeps local copies of the
forwarding select, and the blend source terms, which need no destination
color, are computed in BL1. The latency from acceptance to write is still
6 + c cycles, and the bench passed on the changed RTL.

The flow was run again with ``make place THREADS=8`` (29 min 21 s).

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 04
   * - cells at synthesis
     - 74,465
     - 74,991
   * - outline
     - 253.80 by 126.90 um
     - 254.88 by 127.44 um
   * - global placement WNS, func
     - -899 ps
     - -419 ps
   * - placed WNS, func
     - -462 ps
     - -115 ps
   * - placed TNS, func
     - -983 ns
     - -131 ns
   * - placed WNS, shift
     - +482 ps
     - +420 ps
   * - SLVT share
     - 2.2%
     - 3.2%
   * - placed instances, macros and taps included
     - 88,224
     - 88,502

The worst paths were then the BL1 source terms (``u_blend_dispatch.base`` to
``source_term`` of a lane, -115 ps, about 37 levels) and the resolve beat
address (``resolve_base`` to ``u_l2_port.resolve_addr``, -114 ps). The
second is a 28-bit add that the technology mapper built as a ripple chain of
MAJ cells. The synthesis log gives ABC's own estimate of its worst path as
953.79 ps against its target of 700 ps, and a synthesis with a target of
450 ps gave the same netlist, so ABC maps no other path for speed while one
misses its target. Mapping each unit on its own would avoid this, but it
added 9,199 cells in a trial synthesis and was not taken. The target of
-50 ps was still missed.
