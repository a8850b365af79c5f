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

The picture is run 15's routed layout (main at commit a2b1e37, RTL of the
second freeze, commit 946bcdf): the staging buffer on the west edge, the
mask and planes 0 and 1 next to the L2 pins, the pool pairs at the east edge,
the blockages over the gap between the macro groups and over the pin
channels (hatched), and the notch at the northeast corner, where a few wires
are left at the inner corner.

The block is **not signed off**. Release 1.0 is tag `v1.0` on commit
1a7fd44, and its own run is run 13 (SIGNOFF OPEN, run 13 record). Main has
moved on from it. Run 15 is one `make signoff THREADS=12
SIGNOFF_FLAGS=--record` on a clone of commit a2b1e37 whose `build/` folder
was a copy of run 14's, so make began at the clock tree and run 15 shares
run 14's placement. It ended **SIGNOFF OPEN** (not signed off) with the
same 23 check groups passing, and the make target fails, as in runs 13 and
14, on the project's own checks that miss (the idle ratio and the notch).
Routing, DRC, LVS, slack, clocks and electrical are open, each in
`signoff/pending` with its cause. Run 15 times the macro clock trunks and
gives them repeaters, takes one of the tree builder's delay buffers off the
ungated flops, and repairs slew again after global routing: the staging
buffer's hold miss is gone and the slew misses fell from 1,221 to 411 pins,
but setup is still -665.5 ps at SS, now in the spread blend lanes (run 15
record). Commit 5edbad5 adds a hold repair at the end of global routing,
and run 16 took it from global routing on, with run 15's placement and
tree: hold is met at SS and TT and misses by 6.7 ps at FF (5 endpoints),
but the router's violations rose from 60,515 to 69,778 and the DRC markers
from 3,384 to 4,423 (run 16 record). The table gives run 15's figures, and
run 16's hold. Commits after 5edbad5 change documents and records only.

The ECO stage (`make eco`) routes but stays off the path to GDS: on run 12's
database its full repair detoured and setup fell to -1,361.6 ps (run 13b),
and hold repair alone met functional hold at every corner but raised the
slew misses and shorts (run 13d). On run 14's database hold repair alone
took hold to -4.3 ps on the flow's estimate, but its one round of detailed
routing left 124,889 violations against 61,269 (run 14b, not taken through
sign-off).

## Targets and results

Figures come from run 15 unless the last column says otherwise; the run
records are in `runs/`. "Sign-off" is its whole `signoff run
signoff/rop_slice.toml --record` on its GDS (figures in `runs/signoff.csv`,
worst paths in `runs/15/`). Run 13's figures, those of release 1.0, are in
its record.

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off, run 15 |
| blend throughput (workload run), one fragment in each pixel | 95% or more, one quad a cycle | 100%; 512 single-fragment blends in 512 cycles (0 stalls) | sign-off, run 15 |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16; lines 99.5%, branches 98.4%, mutants 90% | sign-off, run 15 |
| gate-level bench, equivalence | pass | 24 of 24; equal to the RTL and to the synthesized netlist | sign-off, run 15 |
| synthesized cells | 150,000 at most (sign-off ceiling) | 87,145 | sign-off, run 15 |
| outline | L, 2:1 box, notch 40% by 50%, from 54% | 266.76 by 133.38 um (35,580.4 um2), notch from (160.056, 66.69) | sign-off, run 15 |
| utilization | 54% of the L core at the start | 53.6% at synthesis, 65.4% routed | run 15, own design figures |
| placed cells | four-lane design | 103,008 | sign-off, run 15 |
| SLVT share | 25% of instances at most | 7.7% | run 15, own design figures |
| global routing | no overflow | 2,529 overflows | run 15 |
| detailed routing | no violation | 60,515 after three rounds (12,253 shorts) | sign-off, run 15 |
| DRC | no class beyond a stock block's | 3,384 markers of 18 rules in the sampled windows, 926 of them among the L2 pins | sign-off, run 15 |
| LVS | clean | 1,285 shorts; opens, ports and wells pass | sign-off, run 15 |
| setup, func | no negative slack | SS -665.5 ps (3,675 endpoints, TNS -487 ns), TT -363.9 ps, FF -200.3 ps | sign-off, run 15 |
| setup, shift | no negative slack | SS +455.8 ps, TT +614.2 ps, FF +704.8 ps | sign-off, run 15 |
| hold, func | no negative slack | SS +21.6 ps, TT +12.8 ps, FF -6.7 ps (5 endpoints); run 15: -31.3, -45.8 and -54.2 ps | sign-off, run 16 |
| hold, shift | no negative slack | SS +21.6 ps, TT +12.6 ps, FF -6.7 ps (6 endpoints) | sign-off, run 16 |
| clock | port skew 50 ps, slew 60 ps | port skew 38.2 ps at SS (pass), slew 149.1 ps at TT (5 pins) | sign-off, run 15 |
| clock skew over all `clk` sinks | 50 ps at SS and FF | 121.3 ps at SS, 92.7 ps at FF (routed, extracted) | run 15, own clock report |
| electrical | no slew, capacitance or fanout miss | 411 pins over the slew limit at SS, worst 831 ps | sign-off, run 15 |
| power at full load (workload, TT) | (no limit) | 59.22 mW (estimate, with the macros) | sign-off, run 15 |
| static IR drop at full load | 2.4% per rail | VDD 1.47%, VSS 1.36% | sign-off, run 15 |
| static IR drop at 1.25 times full load | 3% per rail | VDD 2.93%, VSS 2.79% (own power of 74.1 mW at full load, scaled) | run 15, `make ir-margin` |
| idle power / full load | 15% at most | 17.5% | own power check, run 15 routed netlist and SPEF, SS |
| partial-load power / full load | 40% at most | 36.6% | as above |
| SRAM enables in the partial and idle runs | none idle, pool only for 3+ planes | 0 violations, RTL and netlist (12,352 and 1,824 accesses) | own SRAM enable check, run 15 |
| scan shift through every chain | all 16 chains | pass, 12,012 of 12,012 flops | own scan simulation, run 15 netlist |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 15 netlist |
| notch | no cell, wire or pin | wires of four nets at the inner corner (fail) | own floorplan check, run 15 |
| second build of the views | the same files | from the same database: the same 14 files (SPEF but for the date line); from a clean rebuild: GDS, SPEF, Liberty, SDC and power report differ | run 13, `make compare-views` after commit 7d1c2f6, and run 13 against run 12 |

The SRAM and power figures rest on the kit's abstract memories and are
estimates.

## Status

Closed:

- Specification, interface, floorplan and clocking, integration notes and the
  design review tables (`doc/`), with the closure findings C1 to C24.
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
- Port-register skew: 38.2 ps against 50 ps (run 15), passing since run 14.
- The staging buffer's hold: its clock trunk is timed and has a repeater, and
  it is clocked at 210.0 ps at FF against 253.3 ps in run 14 (run 15).
- The flow from synthesis to GDS and views under one `make signoff`, and
  release 1.0 from it (tag `v1.0`, not signed off), rebuilt from a clean
  checkout in one command (run 13).
- The ECO stage's routing: it reads its parasitics from an extraction in a
  session of its own, since extraction rewrites the routed wires, and it
  reroutes every net whose terminals changed (run 13 record).

Open (run 15, each in `signoff/pending` where sign-off judges it):

- Routing: global routing leaves 2,529 overflows, at the inner corner, over
  the west macro group and over `pool2_lo` (the pool macros' read data runs
  west to gates next to the L2 pins) and a few in the notch. Detailed
  routing, bounded to three rounds, leaves 60,515 violations. The largest
  group of DRC markers (926 of 3,384) and the LVS shorts between `l2_` nets
  lie among the L2 pins on the south edge. The wires in the notch follow
  from the overflow.
- Setup: -665.5 ps at SS inside blend lane 2's BL2 loop. Global placement
  spreads the four lanes over the short arm (lanes 0 and 3 at its west
  edge), and a placement region for them stopped global placement
  (GPL-0305, trial 15G). The MRG and BL1 registers' fan-out to the tags and
  the match unit misses by up to 372 ps on routing parasitics.
- Hold: -6.7 ps at FF on 5 endpoints from `tag_coverage` to the match
  unit's RDT flops, whose gated branch arrives late (run 16). The hold
  repair after global routing that got there cost the router about 9,300
  violations, and the ECO is off the path to GDS.
- Clock skew over all `clk` sinks 121.3 ps at SS on routed wires: the
  ungated register tree is slower routed than the estimate that the flow
  balances it on. Clock slew 149.1 ps at TT on 5 pins of blend lane 2.
- Slew: 411 pins at SS.
- Idle power ratio 17.5% against 15%. Most of the idle logic power is
  leakage (2.02 of 3.16 mW in run 14), and power recovery on routing
  parasitics took setup TNS from -344 to -739 ns for 2.5% of the leakage.
- Reproducibility: a clean rebuild's detailed routing differed from the
  release's in run 13, so its GDS, SPEF and Liberty did too. A second build
  from the same database gives the same views. Runs 15 and 16 were not built
  twice.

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
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); detailed routing alone, bounded to three rounds, took 45 minutes with 12 threads in run 15; the ECO stage (`make eco`, off the path to GDS) repairs slew, setup and hold on the extracted wires (`ECO_REPAIRS` picks them) and routes the nets that it touched |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views`: GDS, LEF with the notch obstructed, Liberty and SPEF for SS, TT and FF, the netlist with and without fill and taps, the SDC of each mode, the grid description and the power report |
| `make compare-views` | a second build of the views from the same database in a fresh folder, compared file by file |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the Icarus four-state check after reset, on `NETLIST` |
| `make power-ratios`, `make sram-enables`, `make ir-margin` | idle and partial-load power against full load on `NETLIST` with `SPEF`, split by clock tree, registers, logic and unit; the SRAM enable check on the RTL and the netlist; static IR drop at 1.25 times full load |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 999 s on a clean clone of
commit e00d530 with an empty HOME and environment and `THREADS=3`, beside a
flow run (770 s with `THREADS=8` on 1b55c6a). A stage of the flow is redone when the content of one of its inputs
changes, and each stage writes its own database under `build/rop_slice`.
