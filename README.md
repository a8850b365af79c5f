# Soest-ROP

Soest-ROP is one of the 16 color-compression slices of a desktop GPU's render
output unit. It takes 2x2 quads that passed the depth test, keeps 4x MSAA
RGBA8 color in compressed 4x4-pixel blocks (a fragment mask and up to four
color planes), blends fragments on its four blend lanes, resolves blocks to
pixels and exchanges blocks with the L2 over a 256-bit credit-based port. It
is the flat block `rop_slice` in ASAP7 at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C), with ten SRAM macros, on an L-shaped outline around the depth
unit's notch.

![routed rop_slice](doc/routed.png)

The picture is run 13's routed layout, release 1.0 rebuilt from a clean
checkout (RTL of the second freeze, commit 946bcdf): the staging buffer on
the west edge, the mask and planes 0 and 1 next to the L2 pins, the pool
pairs at the east edge, and the notch at the northeast corner, into which the
router left wires at the inner corner.

The block is **not signed off**. Release 1.0 is tag `v1.0` on commit
1a7fd44. Its own run is run 13: one `make signoff THREADS=12
SIGNOFF_FLAGS=--record` on a clean clone of `v1.0`, with `build/` on a cache
folder, which took 12,174 s and ended **SIGNOFF OPEN** (not signed off). 23
check groups pass, and routing, DRC, LVS, slack, clocks and electrical are
open, each in `signoff/pending` with its cause. Global routing still
overflows (30,484), mostly horizontally over the macros and in the notch, so
detailed routing does not converge, and the setup and slew misses grow with
the detours. Run 13 repeats run 12's figures exactly up to global routing; its
detailed routing, with the same threads, came out differently, so its
figures differ a little from run 12's (run 13 record).

Main carries the repaired ECO stage (`make eco`), which now routes but stays
off the path to GDS: on run 12's database its full repair detoured and setup
fell to -1,361.6 ps (run 13b), and hold repair alone met functional hold at
every corner but raised the slew misses and shorts (run 13d). A `make
signoff` at main runs the same flow to GDS as at `v1.0`.

## Targets and results

Figures come from run 13 (release 1.0 rebuilt) unless the last column says
otherwise; the run records are in `runs/`. "Sign-off" is its whole
`signoff run signoff/rop_slice.toml --record` on its GDS (figures in
`runs/signoff.csv`, worst paths in `runs/13/`).

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off, run 13 |
| blend throughput (workload run), one fragment in each pixel | 95% or more, one quad a cycle | 100%; 512 single-fragment blends in 512 cycles (0 stalls) | sign-off, run 13 |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16; coverage and mutants pass | sign-off, run 13 |
| gate-level bench, equivalence | pass | 24 of 24; equal to the RTL and to the synthesized netlist | sign-off, run 13 |
| synthesized cells | 150,000 at most (sign-off ceiling) | 87,145 | sign-off, run 13 |
| outline | L, 2:1 box, notch 40% by 50%, from 54% | 266.76 by 133.38 um (35,580.4 um2), notch from (160.056, 66.69) | sign-off, run 13 |
| utilization | 54% of the L core at the start | 53.6% at synthesis, 65.1% routed | run 13, own design figures |
| placed cells | four-lane design | 102,758 | run 13, own design figures |
| SLVT share | 25% of instances at most | 3.6% | run 13, own design figures |
| global routing | no overflow | 30,484 overflows, 84% of them horizontal | run 13 |
| detailed routing | no violation | 76,258 after three rounds (39,484 shorts) | sign-off, run 13 |
| DRC | no class beyond a stock block's | 6,281 markers of 17 rules in the sampled windows | sign-off, run 13 |
| LVS | clean | 778 shorts; opens, ports and wells pass | sign-off, run 13 |
| setup, func | no negative slack | SS -570.9 ps (4,553 endpoints, TNS -706.9 ns), TT -287.9 ps, FF -147.0 ps | sign-off, run 13 |
| setup, shift | no negative slack | SS +377.6 ps, TT +562.3 ps, FF +667.4 ps | sign-off, run 13 |
| hold, func | no negative slack | SS -29.2 ps, TT -46.5 ps, FF -54.6 ps (650 endpoints) | sign-off, run 13 |
| hold, shift | no negative slack | SS -44.1 ps, TT -46.5 ps, FF -54.6 ps | sign-off, run 13 |
| clock | port skew 50 ps, slew 60 ps | port skew 138.1 ps at SS, slew 222.8 ps at TT (47 pins) | sign-off, run 13 |
| clock skew over all `clk` sinks | 50 ps at SS and FF | 134.0 ps at SS, 87.4 ps at FF (placement parasitics) | run 13, own clock report |
| electrical | no slew, capacitance or fanout miss | 1,708 pins over the slew limit at SS, worst 1,029 ps | sign-off, run 13 |
| power at full load (workload, TT) | (no limit) | 59.01 mW (estimate, with the macros) | sign-off, run 13 |
| static IR drop at full load | 2.4% per rail | VDD 1.51%, VSS 1.22% | sign-off, run 13 |
| static IR drop at 1.25 times full load | 3% per rail | VDD 2.95%, VSS 2.44% (own power of 73.4 mW at full load, scaled) | run 13, `make ir-margin` |
| idle power / full load | 15% at most | 16.8% | own power check, run 13 routed netlist and SPEF, SS |
| partial-load power / full load | 40% at most | 37.4% | as above |
| SRAM enables in the partial and idle runs | none idle, pool only for 3+ planes | 0 violations, RTL and netlist | own SRAM enable check, run 13 |
| scan shift through every chain | all 16 chains | pass, 12,012 of 12,012 flops | own scan simulation, run 13 netlist |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 13 netlist |
| notch | no cell, wire or pin | routed wires at the inner corner (fail) | own floorplan check, run 13 |
| second build of the views | the same files | from the same database: the same 14 files (SPEF but for the date line); from a clean rebuild: GDS, SPEF, Liberty, SDC and power report differ | run 13, `make compare-views` after commit 7d1c2f6, and run 13 against run 12 |

The SRAM and power figures rest on the kit's abstract memories and are
estimates.

## Status

Closed:

- Specification, interface, floorplan and clocking, integration notes and the
  design review tables (`doc/`), with the closure findings C1 to C16.
- Full RTL of every unit at full size, **second freeze at commit 946bcdf**:
  `BLEND_LANES` = 4, the plan's count, which the requirements' blend rate
  needs, and a registered copy of the core reset in every unit. The minimum
  core reset stays 16 `clk` cycles. At this freeze the 54% starting
  utilization gives a bounding box of 266.76 by 133.38 um (35,580.5 um2) and
  an L core of 28,033.4 um2; `signoff/rop_slice.toml` holds the box as a
  goal on `die_area_um2`.
- The testbench's throughput ideals follow the requirements, and a directed
  check holds single-fragment blends to one quad a cycle.
- Power grid: M8 and M9 meshes, a macro grid and a bump array placed from the
  outline; static drop 1.51% at full load.
- Partial-load power ratio: 37.4% with four lanes.
- The flow from synthesis to GDS and views under one `make signoff`, and
  release 1.0 from it (tag `v1.0`, not signed off), rebuilt from a clean
  checkout in one command (run 13).
- The ECO stage's routing: it reads its parasitics from an extraction in a
  session of its own, since extraction rewrites the routed wires, and it
  reroutes every net whose terminals changed (run 13 record).

Open (run 13, each in `signoff/pending` where sign-off judges it):

- Routing: global routing overflows 30,484 times. Of the first pass's
  overflow 84% is horizontal: over the macros, where only M6 runs, the
  staging buffer's bus and the plane 1 and pool buses cross to fill and read
  registers that the placer put in the gap between the macro groups, and in
  the notch nets detour round the inner corner. Six floorplans have been
  judged (run 10, run 11, trials 11b, 12a, 12b and 12c); a plan that keeps
  the fill registers beside the staging buffer is untried. DRC, LVS and the
  wires in the notch follow from it.
- Timing: setup -570.9 ps at SS on the detoured wires; hold -54.6 ps at FF,
  with no hold repair after global routing.
- The ECO stage routes, but on run 12's database its reroute of 3,683 nets
  added 58 mm of wire and setup fell to -1,361.6 ps while hold met at SS and
  TT (run 13b). Hold repair alone, with the port nets kept as routed (run
  13d), met functional hold at every corner for 4.5 ps of setup, but the
  slew misses (1,816 pins, worst 1,641 ps) and LVS shorts (1,168) grew, so it
  stays off the path to GDS until routing converges.
- Clocks: the free flops' branch comes out late (port skew 138.1 ps), and
  clock slew reaches 222.8 ps at TT.
- Slew: 1,708 pins at SS, since the flow leaves slew repair to the ECO.
- Idle power ratio 16.8% against 15%: of 5.67 mW idle, 2.43 mW is the
  clock tree and 2.58 mW logic.
- Reproducibility: a clean rebuild's detailed routing differs from the
  release's (the databases already differ in a few bytes after the scan
  stitching), so its GDS, SPEF and Liberty do too. A second build from
  the same database gives the same views.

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
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); detailed routing alone, bounded to three rounds, took 63 minutes with 12 threads in run 13; the ECO stage (`make eco`, off the path to GDS) repairs slew, setup and hold on the extracted wires (`ECO_REPAIRS` picks them) and routes the nets that it touched |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views`: GDS, LEF with the notch obstructed, Liberty and SPEF for SS, TT and FF, the netlist with and without fill and taps, the SDC of each mode, the grid description and the power report |
| `make compare-views` | a second build of the views from the same database in a fresh folder, compared file by file |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the Icarus four-state check after reset, on `NETLIST` |
| `make power-ratios`, `make sram-enables`, `make ir-margin` | idle and partial-load power against full load on `NETLIST` with `SPEF`, split by clock tree, registers, logic and unit; the SRAM enable check on the RTL and the netlist; static IR drop at 1.25 times full load |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 851 s on a clean clone of commit
59b7df9 with an empty HOME and environment and `THREADS=8`, beside a flow
run. A stage of the flow is redone when the content of one of its inputs
changes, and each stage writes its own database under `build/rop_slice`.
