Run 16: hold repair after global routing
========================================

Run 15 met hold after the repair that follows the tree, on placement
parasitics, and missed it by 54.2 ps at FF at sign-off, on a path from
``tag_color`` to the match unit's RDT flops whose gated branch is clocked
106 ps after the launching flop. No hold repair ran after global routing,
because on the trees of runs 10 and 11 it had not ended after 45 minutes.

On run 15's global-routing database, with the macro trunks timed, the hold
repair took 93 s with four threads (SS and FF, routing parasitics) and took
the endpoints under the 10 ps margin from 526 to 15 and the worst hold slack
from -46.8 to -24.7 ps, with setup unchanged at the worst endpoint. Commit
5edbad5 therefore repairs hold at the end of the global routing stage, after
its setup repair, and reroutes incrementally.

Run 16 is one ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` on a clone
of commit 5edbad5 whose ``build/`` folder was a copy of run 15's, so make
began at global routing, and run 16 shares run 15's placement and tree.

.. list-table::
   :header-rows: 1

   * - stage (12 threads)
     - run 16
     - run 15
   * - global routing and its repairs
     - 2,135 s (hold repair 764 s); 2,529 overflows; setup -555.4 ps,
       TNS -352.9 ns, hold +7.9 ps; 170 electrical violators
     - 1,582 s; 2,529 overflows; -555.4 ps, -348.2 ns, -41.6 ps; 145
   * - detailed routing, three rounds
     - 2,477 s; 118,563, 68,796 and 70,351 violations
     - 2,702 s; 109,654, 58,848 and 61,164

Sign-off ended SIGNOFF OPEN with the same 23 groups passing
(``runs/16/signoff_groups.txt``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 15
     - run 16
   * - hold func SS / TT / FF
     - -31.3 / -45.8 / -54.2 ps (98 endpoints at FF)
     - +21.6 / +12.8 / -6.7 ps (5 endpoints at FF)
   * - hold shift SS / TT / FF
     - -31.3 / -45.8 / -54.2 ps
     - +21.6 / +12.6 / -6.7 ps (6 endpoints at FF)
   * - setup WNS func SS / TT / FF
     - -665.5 / -363.9 / -200.3 ps
     - -665.0 / -364.4 / -202.6 ps
   * - setup TNS func SS, endpoints
     - -487 ns, 3,675
     - -504.7 ns, 3,759
   * - pins over the slew limit at SS
     - 411, worst 831 ps
     - 487, worst 849 ps
   * - clock slew at TT, port-register skew at SS
     - 149.1 ps (5 pins), 38.2 ps
     - 145.9 ps (5 pins), 43.2 ps
   * - router violations, shorts
     - 60,515, 12,253
     - 69,778, 14,257
   * - DRC markers
     - 3,384 of 18 rules
     - 4,423 of 17 rules
   * - LVS shorts
     - 1,285
     - 1,302
   * - placed cells
     - 103,008
     - 104,132
   * - power at full load (TT)
     - 59.22 mW
     - 59.46 mW
   * - IR drop at full load, VDD / VSS
     - 1.47% / 1.36%
     - 1.47% / 1.36%

Hold is met at SS and TT in both modes, and the FF miss fell from 54.2 to
6.7 ps, on the same kind of path (``tag_coverage[1]`` to the match unit's
RDT flops). The 1,124 cells that the hold repair added cost the router
about 9,300 violations after its three rounds, 2,000 more shorts and 1,039
more DRC markers, and setup TNS rose by 17.7 ns.

The project's own checks on run 16: scan shift passes (12,012 of 12,012
flops), the four-state check passes, the SRAM enables pass on RTL and
netlist, the idle ratio is 17.9% (fail) and the partial ratio 36.9%, the IR
drop at 1.25 times full load is 2.94% on VDD and 2.79% on VSS, utilization
65.7% routed with 7.6% SLVT, and the floorplan check fails on the notch only
(wires of four nets). The make target exited with an error on those two
checks, as in run 15. Run 16 was not built twice.
