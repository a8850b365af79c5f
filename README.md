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

The picture is run 11's routed layout (RTL of the second freeze, commit
946bcdf): the staging buffer on the west edge, the mask and planes 0 and 1
next to the L2 pins, the pool pairs at the east edge, and the notch at the
northeast corner.

The block is **not signed off**. Run 11 took the RTL of the second freeze (four
blend lanes, per-unit reset copies) to a routed, filled GDS with its views,
and the whole sign-off run on it ended **SIGNOFF FAIL**: 23 check groups
pass, IR drop and the run record among them, and routing, DRC, LVS, slack,
clocks and electrical are open, each listed in `signoff/pending` with
its cause. Global routing still overflows (29,844), so detailed routing did
not converge (74,752 violations after three rounds), and the setup miss
grew with the detours. Release 1.0 has not been made: its own `make signoff`
run from a clean checkout has not been run.

## Targets and results

Figures come from the run named in the last column; the run records are in
`runs/`. Run 11 used the RTL of the second freeze (commit 946bcdf) and the
flow of commit 9b218f4 up to the ordered scan chains; the repair after the
tree and global routing used the scripts of commit 1fb2820, global routing
without its hold repair, and detailed routing, fill and GDS those of commit
97edecf, run by hand as its record says. "Sign-off" is the whole
`signoff run signoff/rop_slice.toml --record` on its GDS (figures in
`runs/signoff.csv`, worst paths in `runs/11/`).

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off, run 11 |
| blend throughput (workload run), one fragment in each pixel | 95% or more, one quad a cycle | 100%; 512 single-fragment blends in 512 cycles (0 stalls) | sign-off, run 11 |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16; 99.45% lines, 98.41% branches; mutants 90%, 85% in control | sign-off, run 11 |
| gate-level bench, equivalence | pass | 24 of 24; equal to the RTL and to the synthesized netlist | sign-off, run 11 |
| synthesized cells | 150,000 at most (sign-off ceiling) | 87,145 | sign-off, run 11 |
| placed instances | four-lane design | 103,073 | sign-off, run 11 |
| outline | L, 2:1 box, notch 40% by 50%, from 54% | 266.76 by 133.38 um (35,580.4 um2), notch from (160.056, 66.69) | sign-off, run 11 |
| utilization | 54% of the L core at the start | 53.6% at synthesis, 65.7% routed | run 11, own design figures |
| SLVT share | 25% of instances at most | 3.2% | run 11, own design figures |
| global routing | no overflow | 29,844 overflows | run 11 |
| detailed routing | no violation | 74,752 after three rounds | sign-off, run 11 |
| DRC | no class beyond a stock block's | 6,080 markers in the sampled windows | sign-off, run 11 |
| LVS | clean | 766 shorts; opens, ports and wells pass | sign-off, run 11 |
| setup, func | no negative slack | SS -496.5 ps (4,313 endpoints, TNS -662.1 ns), TT -227.7 ps, FF -70.3 ps | sign-off, run 11 |
| setup, shift | no negative slack | SS +393.2 ps, TT +571.6 ps, FF +675.0 ps | sign-off, run 11 |
| hold, func | no negative slack | SS -13.8 ps, TT -42.7 ps, FF -69.3 ps (494 endpoints) | sign-off, run 11 |
| hold, shift | no negative slack | SS -47.1 ps, TT -42.7 ps, FF -69.3 ps | sign-off, run 11 |
| clock | port skew 50 ps, slew 60 ps | port skew 103.3 ps at SS, slew 125.8 ps at TT | sign-off, run 11 |
| clock skew over all `clk` sinks | 50 ps at SS and FF | 145.6 ps at SS, 97.6 ps at FF (placement parasitics) | run 11, own clock report |
| electrical | no slew, capacitance or fanout miss | 762 pins over the slew limit at SS | sign-off, run 11 |
| power at full load (workload, TT) | (no limit) | 58.99 mW, of it 34.40 mW macros (estimate) | sign-off, run 11 |
| static IR drop at full load | 2.4% per rail | VDD 1.50%, VSS 1.22% | sign-off, run 11 |
| static IR drop at 1.25 times full load | 3% per rail | VDD 2.71%, VSS 2.45% (own power of 73.5 mW at full load, scaled) | run 11, `make ir-margin` |
| idle power / full load | 15% at most | 16.8% | own power check, run 11 routed netlist and SPEF, SS |
| partial-load power / full load | 40% at most | 37.6% | as above |
| SRAM enables in the partial and idle runs | none idle, pool only for 3+ planes | 0 violations, RTL and netlist | own SRAM enable check, run 11 |
| scan shift through every chain | all 16 chains | pass, 12,012 of 12,012 flops | own scan simulation, run 11 netlist |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 11 netlist |
| notch | no cell, wire or pin | routed wires at the inner corner | own floorplan check, run 11 |

The SRAM and power figures rest on the kit's abstract memories and are
estimates.

## Status

Closed:

- Specification, interface, floorplan and clocking, integration notes and the
  design review tables (`doc/`), with the closure findings C1 to C12.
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
  outline took the static drop from 6.86% (run 10) to 1.50%.
- Partial-load power ratio: 37.6% with four lanes.
- The flow from synthesis to GDS and views as scripts: clock gates copied by
  place with no hand chains, repairs after the tree and after global routing,
  a scan-enable tree of its own, and the views of the hand-off.

Open (run 11, each in `signoff/pending`):

- Routing: global routing overflows at the inner corner and in the plane 1
  pair's channel, where only M6 runs horizontally over the macros, so the
  router leaves shorts and wires in the notch; DRC and LVS follow from it.
  Three floorplans have been tried (run 10, run 11, trial 11b).
- Timing: setup -496.5 ps at SS on the detoured wires; hold -69.3 ps at FF,
  since global routing's hold repair did not finish in 43 minutes and was
  left out of run 11.
- Clocks: the free flops' branch comes out late (port skew 103.3 ps, skew
  over all sinks 145.6 ps at SS on placement parasitics).
- Idle power ratio 16.8% against 15%, most of the gap in the clock tree.
- Run 11's stages from the repair after the tree on were run by hand (its
  record names the scripts), so `make signoff` from a clean checkout, the ECO stage after
  detailed routing and release 1.0 with its tag are not done.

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
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); detailed routing alone, bounded to three rounds, took 57 minutes with 12 threads in run 11; the ECO stage (`make eco`) then repairs slew, setup and hold on the extracted wires and routes the nets that it touched |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views`: GDS, LEF with the notch obstructed, Liberty and SPEF for SS, TT and FF, the netlist with and without fill and taps, the SDC of each mode, the grid description and the power report |
| `make compare-views` | a second build of the views from the same database in a fresh folder, compared file by file |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the Icarus four-state check after reset, on `NETLIST` |
| `make power-ratios`, `make sram-enables`, `make ir-margin` | idle and partial-load power against full load on `NETLIST` with `SPEF`, split by clock tree, registers, logic and unit; the SRAM enable check on the RTL and the netlist; static IR drop at 1.25 times full load |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 1,375 s on a clean clone of commit
2abf975 with an empty HOME and environment, with `THREADS=2` while detailed
routing took 12 of the machine's 15 cores; at its default of four threads on
an idle machine it took 949 s on commit 759e7ea. A stage of the flow is
redone when the content of one of its inputs changes, and each stage writes
its own database under `build/rop_slice`.
