Run 10: the frozen RTL routed to GDS, and the first whole sign-off run
=====================================================================

RTL of commit 4b5ff98 (frozen). The floorplan is run 09's last: the mask and
the plane 0 and plane 1 pairs next to the L2 pins, the pool pairs flush with
the east edge, every macro on the M4 track pattern. The flow up to hold repair
after the tree is that of commit abf3b2c (``make route THREADS=10`` in a work
tree of that commit, build folder ``build/rop_slice``); global routing, detailed
routing and the stages after them were run by hand on copies of its
``cts_repair.odb``, as described below, with the scripts of the commits named
there.

Up to the tree
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 55 s
     - 71,347 cells, 13,293 um2
   * - floorplan, grid, scan flops
     - 10 s, 48 s, 8 s
     - 251.64 by 125.82 um; cache macros at y = 2.16 um, x = 82.8 to
       144.7 um and 197.6 to 251.1 um; staging buffer at y = 12.96 um
   * - global placement
     - 772 s
     - WNS -304.7 ps
   * - repair
     - 441 s
     - WNS -38.6 ps, TNS -11.0 ns, 15,118 um2
   * - detailed placement
     - 11 s
     -
   * - clock tree
     - 61 s
     - two macro trunks, 48 delay buffers ahead of clock gates
   * - scan order
     - 56 s
     - scan inputs under 10 ps of hold slack at FF: 5,970 before, 323 after
       (worst -52.2 ps before, -42.4 ps after)
   * - hold repair, SS and FF
     - 568 s
     - 2,866 hold buffers; setup WNS -128.3 ps, TNS -114.5 ns; hold
       +7.48 ps; 15,992 um2

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - clock nets on
     - overflow
     - setup WNS, TNS
     - hold
   * - M2 to M7 (commit 87d8420)
     - 9,050
     - -295.1 ps, -205.6 ns
     - -137.0 ps, 3,196 endpoints (SS and FF)
   * - M4 to M7 (``flow/global_route.tcl`` as committed)
     - 9,223
     - -295.3 ps, -197.9 ns
     - -109.4 ps (SS and FF)

All on global-routing parasitics. Overflow by 10 um squares
(``scripts/congestion_map.py --squares 10``) lies at the inner corner (1,970 in
the square x = 150 to 160 um, y = 60 to 70 um) and over and beside the plane 1
pair (x = 120 to 150 um, y below 40 um); the west of the block and the pool
group have none.

With M2 to M7 open to the clock nets the router put clock wires low and
around the congestion. On run 09's database the worst hold path after global
routing (-153.2 ps at FF) was captured behind the L2 engine's clock gate: the
leaf above the gate drove 55 fF, the gate took 84 ps, and the capture clock
arrived 214 ps after the launch clock, which the tree had balanced on
placement parasitics. Routing the clocks on M4 to M7, the layers for which the
tree was built (its wires estimated on M5), took the worst hold from -137.0 to
-109.4 ps; the rest is the tree's balance on routing parasitics, which is open.

A hold repair at SS and FF on routing parasitics, between the router's
incremental start and end (commit 87d8420), did not finish on either database:
it was stopped after 44 minutes on 3,196 endpoints (clocks on M2 to M7) and
after 45 minutes on 2,479 endpoints (clocks on M4 to M7), each on one thread.
The flow's global-routing stage therefore leaves hold as it finds it, and
detailed routing was started on the database routed with the clocks on M4 to
M7 and no repair (``build/run10n``, ``flow/global_route.tcl`` as committed).

Clock tree
----------

The flow's clock report on the database after hold repair (placement
parasitics, ``scripts/clock_report.tcl``), mean of early and late arrival:

.. list-table::
   :header-rows: 1

   * - corner
     - register sinks (11,552)
     - mean
     - macros
     - ``reg_clk``
   * - SS
     - 336.3 to 417.8 ps (81.5 ps)
     - 375.6 ps
     - 316.7 to 383.1 ps
     - 69.1 to 70.4 ps
   * - FF
     - 202.6 to 266.1 ps (63.5 ps)
     - 228.1 ps
     - 191.4 to 242.0 ps
     - 42.5 to 43.8 ps

Detailed routing
----------------

``flow/detail_route.tcl`` (five rounds) with 12 threads on
``build/run10n/global_route.odb``. No pin lacked a path this time. An earlier
start with twelve rounds was stopped in its first round, since twelve rounds
would not have ended within the session.

.. list-table::
   :header-rows: 1

   * - round
     - wall time
     - violations after it
   * - 0
     - 16 min 47 s
     - 117,652
   * - 1
     - 20 min 26 s
     - 74,649
   * - 2
     - 17 min 57 s
     - 74,974
   * - 3
     - about 40 min
     - 53,990
