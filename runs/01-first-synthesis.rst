Run 01: first synthesis and the lane count
==========================================

The first full synthesis of ``rop_slice`` was run with four blend lanes, as
planned, to size the block against the estimate of about 50,000 placed
instances. The RTL was commit 0594f37 with ``BLEND_LANES`` set back to 4 in a
scratch copy, and the command was ``make synth`` (Yosys, LVT cells at SS, 82 s
wall).

::

    87001  1.5E+04 cells
   Chip area for module '\rop_slice': 15030.778160
    11784 3.44E+03   DFFHQNx1_ASAP7_75t_L

The same RTL with two lanes (``make synth``, 59 s wall) gave::

    74472 1.35E+04 cells
   Chip area for module '\rop_slice': 13545.324020
    11425 3.33E+03   DFFHQNx1_ASAP7_75t_L

An earlier version of the RTL, before the forwarding and request-queue logic
was rewritten, gave 97,182 cells at four lanes; its log was not kept.

.. list-table::
   :header-rows: 1

   * - ``BLEND_LANES``
     - cells
     - area (um2, macros included)
     - flops
   * - 4
     - 87,001
     - 15,031
     - 11,784
   * - 2
     - 74,472
     - 13,545
     - 11,425

Two lanes remove 12,529 cells, about 6,300 a lane. Both counts are far above
the estimate. The flops alone number 11,425, and the six stages from BL1 to
WR+2 hold 544 bits of quad state each (3,264 flops) by the plan's forwarding
rule. No lane count in the accepted range of 2 to 8 comes
near 50,000, and two is the nearest, so ``BLEND_LANES`` is 2. Every quad of
up to eight covered fragments still takes at most four lane cycles, so the
ten-cycle latency bound holds for it; larger quads wait for lanes, which the
specification counts as contention. The count stays under the ceiling of the
locked limits (100,000 cells, 150,000 at synthesis).
