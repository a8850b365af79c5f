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

The picture is run 18's routed layout (RTL of the second freeze, commit
946bcdf): the staging buffer on the west edge, raised 8.6 um off the L2 pin
row, the mask and planes 0 and 1 from x = 69 um, the pool pairs at the east
edge, the blockages over the gap between the macro groups (under the notch's
inner corner) and over the pin channels (hatched), and the notch at the
northeast corner, which holds no wire.

The block is **not signed off**. Release 1.0 is tag `v1.0` on commit
1a7fd44, and its own run is run 13 (SIGNOFF OPEN, run 13 record). Main has
moved on from it. Run 18 is one clean build with `make signoff THREADS=12
SIGNOFF_FLAGS=--record` in a fresh clone of commit f100564 with an empty
`build/` folder (3 h 31 min), the first full run with the staging buffer
raised (commit bc5d156). Its sign-off failed only on the pending row of the
clock group, which passed whole; commit bc23519 removes that row, and a
second sign-off run on the same build folder ended **SIGNOFF OPEN** with
24 groups passing (run 18 record). Against run 17: setup at SS -454.4 ps
(-593.3), output setup and hold pass at every corner (hold +0.6 ps at SS),
port-register skew passes (42.4 ps), global routing 200 overflows (13,340),
router violations 60,373 (71,691), DRC 4,336 markers (8,363), idle ratio
17.3% (19.1%, still over 15%); LVS shorts rose to 1,369 (1,070) and slew
misses to 562 pins (231). The flow through global routing gave the same
files, byte for byte, at three and at 12 threads in two build folders
(trial 17S and run 18). The table gives run 18's figures; the commits after
f100564 change documents and records only.

The ECO stage (`make eco`) routes but stays off the path to GDS: on run 12's
database its full repair detoured and setup fell to -1,361.6 ps (run 13b),
and hold repair alone met functional hold at every corner but raised the
slew misses and shorts (run 13d). On run 14's database hold repair alone
took hold to -4.3 ps on the flow's estimate, but its one round of detailed
routing left 124,889 violations against 61,269 (run 14b, not taken through
sign-off).

## Targets and results

Figures come from run 18 unless the last column says otherwise; the run
records are in `runs/`. "Sign-off" is its second whole `signoff run
signoff/rop_slice.toml --record` on its GDS (figures in `runs/signoff.csv`,
worst paths in `runs/18/`). Run 13's figures, those of release 1.0, are in
its record.

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off, run 18 |
| blend throughput (workload run), one fragment in each pixel | 95% or more, one quad a cycle | 100%; 512 single-fragment blends in 512 cycles (0 stalls) | sign-off, run 18 |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16; lines 99.5%, branches 98.4%, mutants 90% | sign-off, run 18 |
| gate-level bench, equivalence | pass | 24 of 24; equal to the RTL and to the synthesized netlist | sign-off, run 18 |
| synthesized cells | 150,000 at most (sign-off ceiling) | 87,145 | sign-off, run 18 |
| outline | L, 2:1 box, notch 40% by 50%, from 54% | 266.76 by 133.38 um (35,580.4 um2), notch from (160.056, 66.69) | sign-off, run 18 |
| utilization | 54% of the L core at the start | 53.6% at synthesis, 66.1% routed | run 18, own design figures |
| placed cells | four-lane design | 103,185 | sign-off, run 18 |
| SLVT share | 25% of instances at most | 4.2% | run 18, own design figures |
| global routing | no overflow | 200 overflows | run 18 |
| detailed routing | no violation | 60,373 after three rounds | sign-off, run 18 |
| DRC | no class beyond a stock block's | 4,336 markers in the sampled windows, the first of each rule mostly south of the staging buffer | sign-off, run 18 |
| LVS | clean | 1,369 shorts; opens, ports and wells pass | sign-off, run 18 |
| setup, func | no negative slack | SS -454.4 ps (3,750 endpoints, TNS -521.4 ns), TT -228.1 ps, FF -114.3 ps; output setup passes (+81.5 ps) | sign-off, run 18 |
| setup, shift | no negative slack | SS +200.9 ps, TT +481.9 ps, FF +628.0 ps | sign-off, run 18 |
| hold, func | no negative slack | SS +0.6 ps, TT +0.7 ps, FF +0.9 ps | sign-off, run 18 |
| hold, shift | no negative slack | SS +0.6 ps, TT +0.7 ps, FF +0.9 ps | sign-off, run 18 |
| clock | port skew 50 ps, slew 60 ps | port skew 42.4 ps, slew 33.9 ps (pass) | sign-off, run 18 |
| clock skew over all `clk` sinks | 50 ps at SS and FF | 102.2 ps at SS, 68.2 ps at FF (registers alone 70.1 ps at SS; routed, extracted) | run 18, own clock report |
| electrical | no slew, capacitance or fanout miss | 562 pins over the slew limit at SS, worst 700 ps; no capacitance miss | sign-off, run 18 |
| power at full load (workload, TT) | (no limit) | 59.91 mW (estimate, with the macros) | sign-off, run 18 |
| static IR drop at full load | 2.4% per rail | VDD 1.49%, VSS 1.55% | sign-off, run 18 |
| static IR drop at 1.25 times full load | 3% per rail | VDD 2.98%, VSS 2.99% | run 18, `make ir-margin` |
| idle power / full load | 15% at most | 17.3% (fail) | own power check, run 18 routed netlist and SPEF, SS |
| partial-load power / full load | 40% at most | 38.1% | as above |
| SRAM enables in the partial and idle runs | none idle, pool only for 3+ planes | 0 violations, RTL and netlist (12,352 and 1,824 accesses) | own SRAM enable check, run 18 |
| scan shift through every chain | all 16 chains | pass, 12,012 of 12,012 flops | own scan simulation, run 18 netlist |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 18 netlist |
| notch | no cell, wire or pin | none (pass) | own floorplan check, run 18 |
| second build of the flow | the same files | the same files through global routing at 3 and 12 threads (trial 17S and run 18); views from the same database the same (run 13); a clean rebuild's detailed routing differed in run 13 | run 18 record, run 13 record |

The SRAM and power figures rest on the kit's abstract memories and are
estimates.

## Status

Closed:

- Specification, interface, floorplan and clocking, integration notes and the
  design review tables (`doc/`), with the closure findings C1 to C30.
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
  outline. The drop at 1.25 times full load is within 3% on both rails, by
  0.02 and 0.01 points (run 18).
- Partial-load power ratio: 38.1% with four lanes (run 18).
- Hold and output setup: met at every corner in both modes (run 18), with
  0.6 ps to spare at SS.
- The clock group of sign-off: clock slew 33.9 ps against 60 ps and
  port-register skew 42.4 ps against 50 ps (run 18).
- The notch: no row, cell, wire or pin in it (runs 17 and 18).
- The flow from synthesis to GDS and views under one `make signoff`, and
  release 1.0 from it (tag `v1.0`, not signed off), rebuilt from a clean
  checkout in one command (run 13); run 18 is a clean build of the flow as
  it stands.
- The flow through global routing repeats byte for byte at three and 12
  threads in two build folders (trial 17S and run 18).
- The ECO stage's routing: it reads its parasitics from an extraction in a
  session of its own, since extraction rewrites the routed wires, and it
  reroutes every net whose terminals changed (run 13 record).

Open (run 18, each in `signoff/pending` where sign-off judges it):

- Routing: global routing leaves 200 overflows; detailed routing, bounded to
  three rounds, leaves 60,373 violations (109,824, 58,808, 63,105 by round),
  DRC 4,336 markers and LVS 1,369 shorts. Of the 39,589 markers of the
  router's report, 11,989 lie in the L2 band south of the staging buffer
  and most of the rest in the standard-cell area of the long arm's middle,
  89% of them on M2 to M4, where cells fill 72 to 86% of the area after the
  repairs. Global placement already places at a uniform 77% of the area
  that the notch, macros and soft blockages leave (the configured 60% has
  no effect, trial 18D; design review C30). Without the soft blockage over
  the gap between the macro groups, global routing right after placement
  overflows 4,830 times against 272 (trials 18B and 18P), so it stays.
- Setup: -454.4 ps at SS, from `mat_valid` to `cmd_block[4]`, TNS
  -521.4 ns over 3,750 endpoints; -228.1 ps at TT, -114.3 ps at FF. Setup
  reads -96.0 ps after the repairs after the tree and -434.5 ps right after
  global routing: nets from the long arm to the tags and scoreboard at the
  inner corner are routed at up to three times their span (design review
  C29). Preference for failing nets in global routing and a longer setup
  repair (trials 18G and 18G3) gained 12.8 ps at the end of global routing;
  bounding every wire to 50 um (trial 18L) raised the overflow to 4,054.
  None is in the flow.
- Clock skew over all `clk` sinks on the own report: 102.2 ps at SS against
  the issue's 50 ps (registers alone 70.1 ps).
- Slew: 562 pins at SS, worst 700 ps.
- Idle power ratio 17.3% against 15%: the clock tree draws 3.127 mW of the
  idle run's 5.865 mW, 1.607 mW of it in the tree above the gates. The
  leakage recovery after routing moved 41,818 cells in run 18 and took
  0.41 mW of leakage out. 1.29 mW of run 16's idle figure was input and
  hold buffers that switch with the bench's random data on idle inputs
  (design review C27).
- Reproducibility of detailed routing and later stages: a clean rebuild's
  detailed routing differed from the release's in run 13, so its GDS, SPEF
  and Liberty did too; run 18's detailed routing was not built twice.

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
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); detailed routing alone, bounded to three rounds, took 44 minutes with 12 threads in run 18; the ECO stage (`make eco`, off the path to GDS) repairs slew, setup and hold on the extracted wires (`ECO_REPAIRS` picks them) and routes the nets that it touched |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views`: GDS, LEF with the notch obstructed, Liberty and SPEF for SS, TT and FF, the netlist with and without fill and taps, the SDC of each mode, the grid description and the power report |
| `make compare-views` | a second build of the views from the same database in a fresh folder, compared file by file |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the Icarus four-state check after reset, on `NETLIST` |
| `make power-ratios`, `make sram-enables`, `make ir-margin` | idle and partial-load power against full load on `NETLIST` with `SPEF`, split by clock tree, registers, logic and unit; the SRAM enable check on the RTL and the netlist; static IR drop at 1.25 times full load |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 731 s on a clean clone of
commit b4394b0 with an empty HOME and environment and `THREADS=8`; the flow
is unchanged since commit bc5d156, and later commits change records and
documents only. A stage of the flow is redone when the content of one of its inputs
changes, and each stage writes its own database under `build/rop_slice`.
