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

The picture is the placed design of run 06 (commit e474a8b): the staging
buffer at the southwest corner, the nine cache macros along the south edge of
the long arm, and the notch at the northeast corner, which no cell, wire or
pin enters.

The block is **not signed off**. It has been taken through detailed placement;
clock tree, routing, GDS and the whole sign-off run are the next work.

## Targets and results

Figures are from the run named in the last column; the run records are in
`runs/`.

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off bench, commit d73b65f |
| blend throughput (workload run) | 95% or more | 100% | sign-off bench, commit d73b65f |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| placed instances | about 50,000 (estimate) | 83,629 | run 06 |
| synthesized cells | 150,000 at most (sign-off ceiling) | 72,856 | run 06 |
| utilization of the L core at the start | 54% | 53.5% (60.9% with taps and repair buffers) | run 06 |
| outline | L, 2:1 box, notch 40% by 50% | 252.72 by 126.36 um, notch 101.09 by 63.18 um | run 06 |
| setup slack at SS, func, placed (trial target) | -50 ps or better | -44.5 ps (TNS -32.7 ns) | run 06 |
| setup slack at SS, shift, placed (trial target) | -50 ps or better | +470.5 ps (TNS 0) | run 06 |
| SLVT share | 25% of instances at most | 2.6% of cells | run 06 |
| setup and hold, every mode, SS and FF, 5% OCV, routed | no negative slack | pending: not routed | |
| idle power / full load | 15% at most | pending: no power run | |
| partial-load power / full load | 40% at most | pending: no power run | |
| SRAM enables in the partial-load run | none idle, pool only for 3+ planes | pending | |
| static IR drop at full load | 2.4% per rail (3% at 1.25x) | pending: no IR run | |
| DRC, LVS, antennas | clean | pending: not routed | |

The SRAM and power figures, once measured, rest on the kit's abstract
memories and are estimates.

## Status

Closed (flow figures from commit e474a8b, bench figures from d73b65f):

- Specification, interface, floorplan and clocking, integration notes and the
  design review table (`doc/`). Every review finding has its test; R6's
  gate-level part and R11 wait for a routed database.
- Full RTL of every unit at full size, `BLEND_LANES` = 2 (spec, Size and lane
  count).
- The reference model and the self-checking testbench: all twelve runs pass in
  sign-off's bench check (3.3 s of simulation together), the mutant check
  passes (26 of 30 over all modules, 18 of 20 in control logic), and the
  coverage check passes with 99.4% of lines and 98.4% of branches (commit
  c994d01).
- Two Murphi protocol models under `make model` (not in CI), both passing.
- Constraints for `func` and `shift`, and the flow from synthesis to detailed
  placement, with CI through global placement, `signoff --early` and the
  floorplan check.

Open:

- Placed setup slack in `func` is -44.5 ps, within the trial target of
  -50 ps but not closed: 1,307 endpoints are negative, the worst at the end
  of the MAT cycle (run 06).
- Placed instances are 83,629, against the estimate of 50,000, with the
  fewest lanes the requirements accept (run 01).
- Clock tree, timing repair after the tree, routing, GDS, hand-off views
  (`make views` does not exist yet), `make signoff`, gate-level runs, power
  and IR: not done.
- Scan chains are stitched, but no scan shift simulation has been written yet,
  nor the four-state check of control outputs after reset.

## Use

The project needs these tools on the path: `signoff` (the sign-off command,
which judges everything the project builds), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, GNU make and Python 3, and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. `make model` also needs rumur
(Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks, the flow through global placement, `signoff --early` on its database, and the floorplan check |
| `make place` | synthesis to detailed placement in `build/rop_slice` on four threads (as run 06), with timing reports and the layout picture |
| `make check-floorplan CHECK_DB=placed.odb` | the floorplan and scan check on a database of the build |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 823 s on a clean clone of commit
c994d01 with an empty HOME and an empty environment. A stage of the flow is
redone when one of its inputs changes, and each stage writes its own
database under `build/rop_slice`.
