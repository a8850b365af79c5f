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

The picture is run 14's routed layout (main at commit e70e5c9, RTL of the
second freeze, commit 946bcdf): the staging buffer on the west edge, the
mask and planes 0 and 1 next to the L2 pins, the pool pairs at the east edge,
the blockages over the gap between the macro groups and over the pin
channels (hatched), and the notch at the northeast corner, where a few wires
are left at the inner corner.

The block is **not signed off**. Release 1.0 is tag `v1.0` on commit
1a7fd44, and its own run is run 13 (SIGNOFF OPEN, run 13 record). Main has
moved on from it: run 14 is one `make signoff THREADS=12
SIGNOFF_FLAGS=--record` on a clone of commit e70e5c9, with `build/` on a
cache folder, and it ended **SIGNOFF OPEN** (not signed off) with the same 23
check groups passing. The make target itself fails, as in run 13, on the
project's own checks that miss (the idle ratio and the notch). The clone was
that of a first attempt that stopped in detailed placement; every stage ran
again, from synthesis on, since `flow/config.tcl` had changed (run 14
record). Routing, DRC, LVS, slack, clocks and electrical are
open, each in `signoff/pending` with its cause. Run 14's floorplan puts every
quad pin on the notch's south edge and keeps logic out of the gap between the
macro groups and out of the pin channels, and global routing's overflow fell
from 30,484 to 2,418. Detailed routing still does not converge in its three
rounds, and setup is worse than run 13's (run 14 record). Commits after
e70e5c9 change documents and records only.

The ECO stage (`make eco`) routes but stays off the path to GDS: on run 12's
database its full repair detoured and setup fell to -1,361.6 ps (run 13b),
and hold repair alone met functional hold at every corner but raised the
slew misses and shorts (run 13d). On run 14's database hold repair alone
took hold to -4.3 ps on the flow's estimate, but its one round of detailed
routing left 124,889 violations against 61,269 (run 14b, not taken through
sign-off).

## Targets and results

Figures come from run 14 unless the last column says otherwise; the run
records are in `runs/`. "Sign-off" is its whole `signoff run
signoff/rop_slice.toml --record` on its GDS (figures in `runs/signoff.csv`,
worst paths in `runs/14/`). Run 13's figures, those of release 1.0, are in
its record.

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off, run 14 |
| blend throughput (workload run), one fragment in each pixel | 95% or more, one quad a cycle | 100%; 512 single-fragment blends in 512 cycles (0 stalls) | sign-off, run 14 |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16; lines 99.5%, branches 98.4%, mutants 90% | sign-off, run 14 |
| gate-level bench, equivalence | pass | 24 of 24; equal to the RTL and to the synthesized netlist | sign-off, run 14 |
| synthesized cells | 150,000 at most (sign-off ceiling) | 87,145 | sign-off, run 14 |
| outline | L, 2:1 box, notch 40% by 50%, from 54% | 266.76 by 133.38 um (35,580.4 um2), notch from (160.056, 66.69) | sign-off, run 14 |
| utilization | 54% of the L core at the start | 53.6% at synthesis, 64.9% routed | run 14, own design figures |
| placed cells | four-lane design | 101,952 | sign-off, run 14 |
| SLVT share | 25% of instances at most | 8.7% | run 14, own design figures |
| global routing | no overflow | 2,418 overflows (first pass 2,793, 2,133 of them horizontal) | run 14 |
| detailed routing | no violation | 60,582 after three rounds (12,151 shorts) | sign-off, run 14 |
| DRC | no class beyond a stock block's | 3,422 markers of 17 rules in the sampled windows | sign-off, run 14 |
| LVS | clean | 1,273 shorts; opens, ports and wells pass | sign-off, run 14 |
| setup, func | no negative slack | SS -663.2 ps (3,999 endpoints, TNS -528.1 ns), TT -378.1 ps, FF -216.9 ps | sign-off, run 14 |
| setup, shift | no negative slack | SS +455.4 ps, TT +613.8 ps, FF +704.3 ps | sign-off, run 14 |
| hold, func | no negative slack | SS -7.2 ps, TT -42.7 ps, FF -70.9 ps (309 endpoints) | sign-off, run 14 |
| hold, shift | no negative slack | SS -26.2 ps, TT -42.7 ps, FF -70.9 ps | sign-off, run 14 |
| clock | port skew 50 ps, slew 60 ps | port skew 44.6 ps func and 46.7 ps shift at SS (pass), slew 122.3 ps at TT (9 pins) | sign-off, run 14 |
| clock skew over all `clk` sinks | 50 ps at SS and FF | 125.7 ps at SS, 86.8 ps at FF (placement parasitics) | run 14, own clock report |
| electrical | no slew, capacitance or fanout miss | 1,221 pins over the slew limit at SS, worst 960 ps; one output at 25.0 fF against 23.04 fF | sign-off, run 14 |
| power at full load (workload, TT) | (no limit) | 59.10 mW (estimate, with the macros) | sign-off, run 14 |
| static IR drop at full load | 2.4% per rail | VDD 1.47%, VSS 1.38% | sign-off, run 14 |
| static IR drop at 1.25 times full load | 3% per rail | VDD 2.89%, VSS 2.81% (own power of 74.0 mW at full load, scaled) | run 14, `make ir-margin` |
| idle power / full load | 15% at most | 17.6% | own power check, run 14 routed netlist and SPEF, SS |
| partial-load power / full load | 40% at most | 36.6% | as above |
| SRAM enables in the partial and idle runs | none idle, pool only for 3+ planes | 0 violations, RTL and netlist (12,352 and 1,824 accesses) | own SRAM enable check, run 14 |
| scan shift through every chain | all 16 chains | pass, 12,012 of 12,012 flops | own scan simulation, run 14 netlist |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 14 netlist |
| notch | no cell, wire or pin | wires of four nets at the inner corner (fail) | own floorplan check, run 14 |
| second build of the views | the same files | from the same database: the same 14 files (SPEF but for the date line); from a clean rebuild: GDS, SPEF, Liberty, SDC and power report differ | run 13, `make compare-views` after commit 7d1c2f6, and run 13 against run 12 |

The SRAM and power figures rest on the kit's abstract memories and are
estimates.

## Status

Closed:

- Specification, interface, floorplan and clocking, integration notes and the
  design review tables (`doc/`), with the closure findings C1 to C19.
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
  outline.
- Partial-load power ratio: 36.6% with four lanes.
- Port-register skew: 46.7 ps against 50 ps since run 14.
- The flow from synthesis to GDS and views under one `make signoff`, and
  release 1.0 from it (tag `v1.0`, not signed off), rebuilt from a clean
  checkout in one command (run 13).
- The ECO stage's routing: it reads its parasitics from an extraction in a
  session of its own, since extraction rewrites the routed wires, and it
  reroutes every net whose terminals changed (run 13 record).

Open (run 14, each in `signoff/pending` where sign-off judges it):

- Routing: global routing leaves 2,418 overflows, at the inner corner, over
  `plane1_hi` and `pool2_lo` (the pool macros' read data runs west to gates
  next to the L2 pins) and a few in the notch. Detailed routing, bounded to
  three rounds, leaves 60,582 violations, and its count was still falling
  after the second round. DRC, LVS and the wires in the notch follow from
  it.
- Setup: -663.2 ps at SS on the path from the intake, now under the notch's
  south edge, to the tags in the short arm, through an undersized gate on a
  long net. The flow leaves slew repair after routing to the ECO.
- Hold: -70.9 ps at FF on the staging buffer's write data, whose clock runs
  through one long trunk from the root (175 ps at FF on routing parasitics);
  no hold repair runs after global routing, and the ECO is off the path to
  GDS.
- Clock slew 122.3 ps at TT on 9 pins.
- Slew: 1,221 pins at SS.
- Idle power ratio 17.6% against 15%: the clock tree fell from 2.43 to
  2.25 mW without the dummy loads, but logic rose from 2.58 to 3.16 mW.
- Reproducibility: a clean rebuild's detailed routing differed from the
  release's in run 13, so its GDS, SPEF and Liberty did too. A second build
  from the same database gives the same views.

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
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); detailed routing alone, bounded to three rounds, took 48 minutes with 12 threads in run 14; the ECO stage (`make eco`, off the path to GDS) repairs slew, setup and hold on the extracted wires (`ECO_REPAIRS` picks them) and routes the nets that it touched |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views`: GDS, LEF with the notch obstructed, Liberty and SPEF for SS, TT and FF, the netlist with and without fill and taps, the SDC of each mode, the grid description and the power report |
| `make compare-views` | a second build of the views from the same database in a fresh folder, compared file by file |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the Icarus four-state check after reset, on `NETLIST` |
| `make power-ratios`, `make sram-enables`, `make ir-margin` | idle and partial-load power against full load on `NETLIST` with `SPEF`, split by clock tree, registers, logic and unit; the SRAM enable check on the RTL and the netlist; static IR drop at 1.25 times full load |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 1,364 s on a clean clone of
commit e70e5c9 with an empty HOME and environment and `THREADS=3`, beside a
flow run (851 s with `THREADS=8` on 59b7df9). A stage of the flow is redone when the content of one of its inputs
changes, and each stage writes its own database under `build/rop_slice`.
