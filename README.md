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

The picture is the placed design of run 08 (RTL of commit 53b8232), whose
cache row was flush east; run 10's floorplan has the mask and planes 0 and 1
next to the L2 pins and the pool pairs at the east edge (floorplan chapter).

The block is **not signed off**. Run 10 took the frozen RTL through global routing
(9,223 overflows) into detailed routing, whose first four rounds left 53,990
violations; its last round, the GDS and the whole sign-off run are under way
at this commit, so the figures below stop at global routing.

## Targets and results

Figures come from the run named in the last column; the run records are in
`runs/`. Run 10 used the frozen RTL (commit 4b5ff98) and the flow as
committed at d28176b; its stages and the commands that ran them are in
`runs/10-first-routed.rst`.

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off bench on the frozen RTL, CI of d28176b |
| blend throughput (workload run) | 95% or more | 100% | as above |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| synthesized cells | 150,000 at most (sign-off ceiling) | 71,347 | run 10 |
| instances | about 50,000 (estimate) | 84,402 without taps after hold repair | run 10 |
| outline | L, 2:1 box, notch 40% by 50% | 251.64 by 125.82 um, notch 100.66 by 62.91 um | run 10 |
| register clock skew, SS and FF | (no limit; sign-off judges port registers) | 81.5 ps and 63.5 ps | run 10, own clock report |
| hold buffers after the tree | (none) | 2,866 (run 08: 11,410) | run 10 |
| global routing | no overflow | 9,223 overflows (run 08: 69,821) | run 10 |
| detailed routing, DRC, LVS | clean | 53,990 router violations after four of five rounds | run 10 |
| setup and hold, every mode and corner, extracted | no negative slack | not yet extracted; on global-routing parasitics, SS and FF: setup -295.3 ps (TNS -197.9 ns), hold -109.4 ps | run 10 |
| static IR drop at 1.25 times full load | 3% per rail (2.4% at full load) | not yet run | |
| idle power / full load | 15% at most | 18.1% (TT, pin loads only) | run 10, own power check |
| partial-load power / full load | 40% at most | 54.8% (TT, pin loads only) | run 10, own power check |
| SRAM enables in the partial and idle runs | none idle, pool only for 3+ planes | 0 violations | own SRAM enable check, frozen RTL |
| scan shift through every chain | all 16 chains | pass, 11,639 flops | own scan simulation, run 10 netlist after global routing |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 10 netlist after global routing |

The SRAM and power figures rest on the kit's abstract memories and are
estimates.

## Status

Closed:

- Specification, interface, floorplan and clocking, integration notes and the
  design review tables (`doc/`), including the second review's four cases
  (S1 to S4) with their directed tests.
- Full RTL of every unit at full size, `BLEND_LANES` = 2, **frozen at commit
  4b5ff98** (specification, section RTL freeze). Later changes need a reason
  from a report, a review finding or a failing test. At freeze the 54%
  starting utilization gives a bounding box of 251.64 by 125.82 um
  (31,661.3 um2) and an L core of 24,922.6 um2; `signoff/rop_slice.toml`
  holds the box as a goal on `die_area_um2`.
- The reference model and the self-checking testbench, with coverage in CI;
  two Murphi protocol models under `make model` (not in CI).
- The flow from synthesis to GDS and views as scripts, each stage from its own
  checkpoint. The scan chains are ordered along the built clock tree, which
  took the hold repair after the tree from 11,410 buffers (run 08) to 2,866
  (run 10). The cache macros stand in two groups on the M4 track pattern
  (floorplan chapter, section Macros), which took global routing from 69,821
  overflows (run 08) to 9,223 (run 10) and let the detailed router reach
  every macro pin.
- Own checks for scan shift, four states after reset, power ratios, SRAM
  enables, clock arrival, utilization, SLVT share and macro pins on the
  track pattern, each seen failing on a bad input.

Open:

- Routing: detailed routing does not converge on run 10's database (117,652
  violations after the first round, 53,990 after the fourth). The remaining
  global-routing overflow lies at the inner corner and over the plane 1 pair.
- Timing: setup misses by about 300 ps on routing parasitics. The worst paths
  run from the MAT stage into the tag entries and from the core reset's
  synchronizer into clock-gate enables; the tree, balanced on placement
  parasitics, skews on routing parasitics, which also leaves hold at
  -109 ps. No stage repairs setup after the tree, and a hold repair on routing
  parasitics did not finish in 45 minutes.
- Power: both ratios miss (`signoff/pending`); the partial-load ratio needs a
  change of architecture.
- The whole sign-off run, IR drop, DRC and LVS wait for the routed database.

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
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); detailed routing alone took about 1 h 45 min with 12 threads in run 10 |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views` |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the Icarus four-state check after reset, on `NETLIST` |
| `make power-ratios`, `make sram-enables` | idle and partial-load power against full load on `NETLIST` with `SPEF`, and the SRAM enable check |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 1,019 s on a clean clone of
commit d28176b with an empty HOME and environment. A stage of the flow is
redone when the content of one of its inputs changes, and each stage writes
its own database under `build/rop_slice`.
