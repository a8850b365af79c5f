# Soest-ROP

Soest-ROP is one of the 16 color-compression slices of a desktop GPU's render
output unit. It takes 2x2 quads that passed the depth test, keeps 4x MSAA
RGBA8 color in compressed 4x4-pixel blocks (a fragment mask and up to four
color planes), blends fragments on its blend lanes, resolves blocks to pixels
and exchanges blocks with the L2 over a 256-bit credit-based port. It is the
flat block `rop_slice` in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C), with ten SRAM macros, on an L-shaped outline around the depth unit's
notch.

![placed rop_slice](doc/placed.png)

The picture is the placed design of run 08 (RTL of commit 53b8232): the
staging buffer at the southwest corner, the nine cache macros along the south
edge of the long arm, and the notch at the northeast corner, which no cell or
pin enters.

The block is **not signed off, and not yet routed**. Run 08 took it through
the clock tree, hold repair and global routing, which ended with 69,821
overflows in the east arm (`doc/congestion.png`), and detailed routing stopped
in its first round at the cache macros' pin channels. There is no GDS and no
whole sign-off run yet. The RTL was then frozen at commit 4b5ff98, which adds
clock gating for the power ratios and has not been through the flow.

## Targets and results

Figures come from the run named in the last column; the run records are in
`runs/`. Run 08 used the RTL of commit 53b8232 and the flow of commit
f992292.

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off bench, run 08 |
| blend throughput (workload run) | 95% or more | 100% | sign-off bench, run 08 |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| synthesized cells | 150,000 at most (sign-off ceiling) | 73,479 (frozen RTL: 71,347) | run 08 |
| placed instances | about 50,000 (estimate) | 81,498 cells before the tree, 96,035 after hold repair | run 08 |
| outline | L, 2:1 box, notch 40% by 50% | 252.72 by 126.36 um, notch 101.09 by 63.18 um (frozen RTL: 251.64 by 125.82 um) | run 08 |
| utilization of the L core | 54% at the start | 53.9% at synthesis, 61.3% placed, 67.2% after hold repair | run 08 |
| SLVT share | 25% of instances at most | 2.3% | run 08 |
| register clock skew, SS and FF | (no limit; sign-off judges port registers) | 105.7 ps and 80.2 ps | run 08, own clock report |
| global routing | no overflow | 69,821 overflows (M2, M4, M6) | run 08 |
| detailed routing, DRC, LVS, antennas | clean | not reached: the router stopped with no path for 9 nets at the macros' pin edges | run 08 |
| setup and hold, every mode, SS and FF, 5% OCV, extracted | no negative slack | not reached; on global-routing parasitics at SS: setup -419 ps (TNS -369 ns), hold -87 ps | run 08 |
| static IR drop at 1.25 times full load | 3% per rail (2.4% at full load) | not reached: no routed database | |
| idle power / full load | 15% at most | 27.8% (run 08, clock tree, no parasitics); 6.0% for the frozen RTL at synthesis | own power check |
| partial-load power / full load | 40% at most | 72.9% (run 08); 53.3% for the frozen RTL at synthesis | own power check |
| SRAM enables in the partial-load run | none idle, pool only for 3+ planes | 0 violations | own SRAM enable check, run 08 RTL |
| scan shift through every chain | all 16 chains | pass, 11,644 flops | own scan simulation, run 08 after the tree |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 08 after the tree |


The SRAM and power figures rest on the kit's abstract memories and are
estimates.

## Status

Closed:

- Specification, interface, floorplan and clocking, integration notes and the
  design review tables (`doc/`), including the second review's four cases
  (S1 to S4) with their directed tests. The interface now has `l2_active`,
  which tells the L2 side of a core reset so that no credit is lost, and
  states the register-write order strictly.
- Full RTL of every unit at full size, `BLEND_LANES` = 2, **frozen at commit
  4b5ff98** (specification, section RTL freeze). Later changes need a reason
  from a report, a review finding or a failing test. At freeze the 54%
  starting utilization gives a bounding box of 251.64 by 125.82 um
  (31,661.3 um2) and an L core of 24,922.6 um2; `signoff/rop_slice.toml`
  holds the box as a goal on `die_area_um2`.
- The reference model and the self-checking testbench: sign-off's bench
  (16 of 16), coverage (99.45% of lines, 98.43% of branches) and mutant
  (28 of 30, 18 of 20 in control logic) checks pass on the RTL of run 08, and
  bench, coverage and mutants pass on the frozen RTL too (27 of 30, 17 of 20;
  the verification chapter lists the survivors). Coverage now runs in CI.
- Two Murphi protocol models under `make model` (not in CI), both passing.
- The flow from synthesis to GDS and views as scripts, each stage from its own
  checkpoint, with `make signoff` and `make views`. The clock tree puts the
  macros on trunks of their own and balances the clock gates (floorplan
  chapter, section Clocks). Own checks for scan shift, four states after
  reset, power ratios, SRAM enables, clock arrival, utilization and SLVT, each
  seen failing on a bad input.
- On the netlist after the tree: sign-off's gate-level bench, equivalence to
  the synthesized netlist and to the RTL, structure, crossings, placement and
  macro checks pass.

Open (run 08 unless named):

- Routing: 69,821 global-routing overflows east of x = 125 um, and no path for
  9 nets at the macros' pin channels in detailed routing. The 11,410 hold
  buffers that the tree's skew called for (scan paths and the macros' 50 ps
  input hold) raised the L core to 67.2%, all in the east arm. Without a
  routed database the GDS, the views, timing on extracted parasitics, power,
  IR drop, DRC, LVS and the whole sign-off run are still to come.
- Setup: -182 ps after the tree, -419 ps on global-routing parasitics. The
  worst paths end in the tags' block state at the end of the MAT cycle, which
  the RTL bounds; register clock skew is 106 ps at SS.
- Power: the partial-load ratio misses its 40% on the frozen RTL (53.3% at
  synthesis), because full load moves one quad every six to eight cycles and
  partial load one every four; halving the energy of an opaque quad needs a
  change of architecture. Idle meets its limit at synthesis (6.0%) but not yet
  with a clock tree. Both misses stand in `signoff/pending`.
- Placed instances are about 81,500 before the tree, against the estimate of
  50,000, with the fewest lanes the requirements accept.

The run records in `runs/` give the causes and the next run's changes.

## Use

The project needs these tools on the path: `signoff` (the sign-off command,
which judges everything the project builds), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (as
`$PYTHON_EXE`), GNU make and Python 3, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs rumur (Debian package
`rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement, `signoff --early` on its database, and the floorplan check |
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); run 08 stopped in detailed routing |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views` |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the Icarus four-state check after reset, on `NETLIST` |
| `make power-ratios`, `make sram-enables` | idle and partial-load power against full load on `NETLIST` with `SPEF`, and the SRAM enable check |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 851 s on a clean clone of commit
3645804 with an empty HOME and an empty environment. A stage of the flow is
redone when the content of one of its inputs changes, and each stage writes
its own database under `build/rop_slice`.
