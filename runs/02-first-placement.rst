Run 02: first placement
=======================

The first run of the whole flow to detailed placement used the RTL as it
stood once every unit was written, with two lanes, and ``make place
THREADS=8``. It placed a legal design, and its timing showed that the MAT
stage and the BL2 loop, as first written, could not meet 1 GHz.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 72 s
     - 74,465 cells, 13,549 um2
   * - floorplan
     - 13 s
     - 253.80 by 126.90 um, notch from (152.28, 63.45), L core 25,356 um2,
       53.4% of it at synthesis
   * - grid
     - 52 s
     - 11 bumps on the L, both nets connected
   * - scan swap
     - 7 s
     - 11,425 SDFH flops
   * - global placement (timing and routability driven)
     - 775 s
     - WNS -899 ps, TNS -1,720 ns, weighted congestion 1.29
   * - repair
     - 714 s
     - WNS -459 ps, 1,994 cells to SLVT, 523 sized up
   * - detailed placement
     - 13 s
     - 88,224 instances; func WNS -462 ps, TNS -983 ns

Global placement reported::

    [INFO GPL-0019] Utilization:                    57.885 %
    [INFO GPL-1005] Routability final weighted congestion: 1.2891

and repair ended with::

    final |  5 | 2517 | 126 | 58 | 217 | +0.2% | -459.466 | -1131054.0 | -977542.3 | 2777 | bl1_planes\[339\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst paths after repair, grouped by start and end:

.. list-table::
   :header-rows: 1

   * - slack
     - endpoints
     - levels
     - path
   * - -462 ps
     - 512
     - 44
     - ``forward_select`` through the forwarding mux, the color match and
       the slot rule to ``bl1_planes``
   * - -458 ps
     - 64
     - 39
     - the BL2 loop: bypass select, destination mux, factors, both
       multiplies, add, clamp
   * - -439 to -340 ps
     - 182
     - 34 to 37
     - MAT decisions (expansion, pool take) back to TAG, the intake and
       ``quad_ready``
   * - -407 ps
     - 1,280
     - 37
     - block state written into the tags at the end of MAT
   * - -297 to -194 ps
     - 147
     - 25 to 31
     - TAG hit to the macro read enables and the RDT color

The select of the forwarding mux fanned out to about 3,800 loads through four
buffer levels, and every MAT decision that reached TAG or the intake crossed
the pipeline in one cycle, against the plan's rule that stalls are decided
from registered state. The RTL was changed for each row (run 04).
