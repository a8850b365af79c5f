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

The picture is run 23's routed layout: the staging buffer on the west edge,
raised 8.6 um off the L2 pin row, the mask and planes 0 and 1 from
x = 69 um, the pool pairs at the east edge, the blockages over the gap
between the macro groups (under the notch's inner corner) and over the pin
channels (hatched), and the notch at the northeast corner.

## Status

The block is **not signed off**. Its current layout is run 23: the RTL of
commit df99d45 (the second freeze with its two mends) and the flow of commit
2a3ac76, whose detailed routing adds the rail stacks that the grid generator
leaves out at the macros' halos and a keep-out band along the notch's inner
edges. Run 23 took run 22's database at the end of global routing through
detailed routing and every later stage, then `make signoff THREADS=12
SIGNOFF_FLAGS=--record` (run 23 record). Sign-off ended **SIGNOFF OPEN**
with 23 groups passing (the lock group passes in this checkout); routing,
DRC, LVS, slack and electrical stay open. Of the project's own checks,
`make signoff` fails only on the idle power ratio (18.8% against 15%).

Release 1.0 is tag `v1.0` on commit 1a7fd44, built as run 13 (SIGNOFF OPEN,
run 13 record).

## Targets and results

Figures come from run 23 unless the last column says otherwise; the run
records are in `runs/`. "Sign-off" is its whole `signoff run
signoff/rop_slice.toml --record` on its GDS, inside `make signoff` (figures
in `runs/signoff.csv`, worst paths in `runs/23/`).

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off, run 23 |
| blend throughput (workload run), one fragment in each pixel | 95% or more, one quad a cycle | 99.9%; 0 stalls of single-fragment blends | sign-off, run 23 |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16 items (12 runs); lines 99.5%, branches 98.4%, mutants 90% (control 85%) | sign-off, run 23 |
| gate-level bench, equivalence | pass | 24 of 24; equal to the RTL and to the synthesized netlist | sign-off, run 23 |
| synthesized cells | 150,000 at most (sign-off ceiling) | 87,112 | sign-off, run 23 |
| outline | L, 2:1 box, notch 40% by 50%, from 54% | 266.76 by 133.38 um (35,580.4 um2), notch from (160.056, 66.69) | sign-off, run 23 |
| quad intake edges | both inner edges of the notch | the south inner edge only (first 64 um); the west inner edge carries no pin (open) | floorplan check, run 23 |
| utilization | 54% of the L core at the start | 53.6% at synthesis, 65.5% routed | run 23, own design figures |
| placed cells | four-lane design | 101,949 | sign-off, run 23 |
| SLVT share | 25% of instances at most | 13.7% | run 23, own floorplan check |
| global routing | no overflow | 322 overflows | run 22's global routing, which run 23 kept |
| detailed routing | no violation | 37,543 after six rounds | sign-off, run 23 |
| DRC | no class beyond a stock block's | 2,036 markers in the sampled windows | sign-off, run 23 |
| LVS | clean | 494 shorts; opens, ports and wells pass | sign-off, run 23 |
| setup, func | no negative slack | SS -263.2 ps (1,890 endpoints, TNS -174.2 ns), TT -60.9 ps (25 endpoints), FF +39.1 ps (pass); output setup passes | sign-off, run 23 |
| setup, shift | no negative slack | SS +264.7 ps, TT +513.8 ps, FF +651.9 ps | sign-off, run 23 |
| hold, func and shift | no negative slack | SS +20.4 ps, TT +12.1 ps, FF +2.9 ps (pass) | sign-off, run 23 |
| clock | port skew 50 ps, slew 60 ps | port skew 46.6 ps, slew 44.0 ps (pass) | sign-off, run 23 |
| clock skew over all `clk` sinks | 50 ps at SS and FF | 100.4 ps at SS, 70.0 ps at FF (registers alone 74.5 ps at SS, 59.9 ps at FF; routed, extracted) | run 23, own clock report |
| electrical | no slew, capacitance or fanout miss | 445 pins over the slew limit at SS, worst 699 ps; no capacitance miss | sign-off, run 23 |
| power at full load (workload, TT) | (no limit) | 59.67 mW (estimate, with the macros) | sign-off, run 23 |
| static IR drop at full load | 2.4% per rail | VDD 1.48%, VSS 1.55% | sign-off, run 23 |
| static IR drop at 1.25 times full load | 3% per rail | VDD 2.92%, VSS 2.96% (pass), worst in the channel between `u_plane0_lo` and `u_plane0_hi` | run 23, `make ir-margin` |
| followpin rails between stacks | (grid plan) at most 11 um, an end counting twice | pass, 1,141 rails | run 23, `make rail-spans` |
| idle power / full load | 15% at most | 18.8% (fail) | own power check, run 23 routed netlist and SPEF, SS |
| partial-load power / full load | 40% at most | 39.0% | as above |
| SRAM enables in the partial and idle runs | none idle, pool only for 3+ planes | 0 violations, RTL and netlist (12,310 and 1,904 accesses) | own SRAM enable check, run 23 |
| scan shift through every chain | all 16 chains | pass, 12,013 of 12,013 flops | own scan simulation, run 23 netlist |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 23 netlist |
| notch | no cell, wire or pin | pass, clear on every layer | own floorplan check, run 23 |
| outputs given as from a flop | a flop, with at most buffers after it | pass, `quad_ready`, `l2_req_valid`, `l2_active`, `reg_ack` | own flop-output check, run 23 netlist |
| hand-off abstract | the L, nothing over the notch | pass, OVERLAP gives the L, 20 layers obstructed, none over the notch | own abstract check, run 23 views |
| second build of the flow | the same files | the same files through global routing at 3 and 12 threads (trial 17S and run 18) and at 1 and 12 threads (trial 19F and run 19, trial 19H and run 21); the leakage recovery at 2 and 12 threads (run 21 record); detailed routing to GDS built twice from one database at 12 threads, the same files but for date fields (trial 19D); a clean build of commit b31e981 at 12 threads gave every stage file to the routed database byte for byte as run 21 (run 21); views from the same database the same (run 13) | run 19 to 21 records, run 13 record |

The SRAM and power figures rest on the kit's abstract memories and are
estimates.

## Closed

- Specification, interface, floorplan and clocking, integration notes and
  the design review tables (`doc/`), with the closure findings C1 to C39.
- Full RTL of every unit at full size: the second freeze (commit 946bcdf,
  `BLEND_LANES` = 4, a registered copy of the core reset in every unit) with
  the mends of commit df99d45, by which a register write waits until every
  transferred quad, cancelled ones included, has left the intake buffer, and
  `reg_ack` is a flop of its own. The minimum core reset is 16 `clk` cycles
  and at least three `reg_clk` cycles. The 54% starting utilization gives a
  bounding box of 266.76 by 133.38 um (35,580.4 um2) and an L core of
  28,033.4 um2; `signoff/rop_slice.toml` holds the box as a goal on
  `die_area_um2`.
- The bench: 12 runs with the register order case, lines 99.5% and branches
  98.4%, mutants 90% (control 85%); the flop-output check on every netlist;
  a proof (`make formal`) that the intake's `empty` output is high exactly
  when its buffer is empty.
- The hand-off abstract: the L on the OVERLAP layer with no obstruction over
  the notch, checked against the die by `make views`.
- The notch: no cell, wire or pin of the slice in it (floorplan check, run
  23). Detailed routing keeps a band of 0.1 um outside both inner edges on
  M2 to M7 obstructed.
- Power grid: M8 and M9 meshes, a macro grid, a bump array placed from the
  outline, and a stack from every followpin rail to the core's M5 straps
  where they end at a macro's halo. Static drop VDD 1.48% and VSS 1.55% at full load
  (sign-off, limit 2.4%) and VDD 2.92% and VSS 2.96% at 1.25 times full load (`make
  ir-margin`, limit 3%).
- Partial-load power ratio 39.0% (limit 40%).
- Output setup at every corner, setup at FF (+39.1 ps), and hold at every
  corner in both modes (+20.4 ps at SS, +12.1 ps at TT, +2.9 ps at FF). The
  leakage recovery leaves every clock cell at its threshold (design review
  C32).
- The clock group of sign-off: clock slew 44.0 ps against 60 ps and
  port-register skew 46.6 ps against 50 ps.
- The flow from synthesis to GDS and views under one `make signoff`, and
  release 1.0 from it (tag `v1.0`, not signed off). Run 22 is the last build
  from an empty build folder in one command (commit df99d45, 4 h 56 min).
- Every stage file repeats byte for byte at a pinned thread count: through
  global routing at 3 and 12 threads (trial 17S and run 18) and at 1 and 12
  threads (trials 19F and 19H, runs 19 and 20), the leakage recovery at 2
  and 12 threads (run 20 record), and from detailed routing to the GDS in a
  second build at 12 threads from run 18's database, where the SPEF and GDS
  differ only in their date fields (trial 19D). Run 21's clean build
  repeated run 20 byte for byte through detailed routing at 12 threads.
- Setup and hold repairs by threshold swaps after routing, stages of `make`
  (design review C33, C35), whose guards were seen to fail on bad inputs
  (trial 21G).

## Open

Each open item has a row in `signoff/pending`.

- Routing (`rop_slice:routing`, `drc`, `lvs`): global routing leaves 322
  overflows, and detailed routing, bounded to six rounds, leaves 37,543
  violations at sign-off, 2,036 DRC markers and 494 LVS shorts. In run 20
  nearly all router markers lay in two patches where the routing guides ask
  for more than the uniform capacity reductions leave (design review C36).
- Setup (`rop_slice:slack`): -263.2 ps at SS from `bl1_valid` to `tag_color[0]`, TNS -174.2 ns over 1,890 endpoints, and -60.9 ps at TT at 25 endpoints; the launching flop is clocked 77 ps after the capturing one through five
  of the tree's delay buffers (C37). The flow's estimates read 14 to 56% too
  little capacitance on M4 to M7 (C34).
- Quad pins on the notch's south inner edge only, against both inner edges
  (`quad_pin_edges`); the split layout lost at placement and at global
  routing (trial 22S: 632 overflows against 322).
- Clock skew over all `clk` sinks on the own clock report: 100.4 ps at SS and 70.0 ps at FF (registers alone 74.5 and 59.9 ps) against
  50 ps.
- Electrical (`rop_slice:electrical`): 445 pins over the slew limit at SS, worst 699 ps.
- Idle power ratio (`power_idle_ratio`): 18.8% against 15%, the clock
  tree drawing 3.068 of 6.543 mW of it.
- The mutants that survive sign-off's draw (six of 50) are reasoned
  equivalent or unobservable at the ports, not proved (verification
  chapter).
- Detailed routing was built only at 12 threads, and run 23 was built once.

## Scripts outside the flow

These stay in the tree but are neither a stage of the build nor part of CI:

- `make eco` (`flow/eco.tcl`): slew, setup and hold repair on the extracted
  routed wires, with a reroute of the nets that it touched. It last ran at
  commit e70e5c9 on run 14's routed database (run 14b record), where its one
  round of detailed routing left 124,889 violations against 61,269.
- `flow/route_eco.tcl`: the rail stacks and the notch's band as an ECO on a
  routed database. It runs at commit 19d51d8, as that commit's `make
  route_eco`, and on run 22's routed database its one round of detailed
  routing ended with 140,424 violations against 37,091 (run 23 record).

## Use

The project needs these tools on the path: `signoff` (the sign-off command,
which judges everything the project builds), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, SymbiYosys (`sby`, with ABC's `pdr`),
KLayout's Python module (as `$PYTHON_EXE`), GNU make and Python 3, and the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` also needs rumur (Debian package
`rumur`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement, `signoff --early` on its database, the flop-output check on the synthesized netlist, the proof, and the floorplan check |
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); detailed routing, bounded to six rounds, took 1 h 44 min with 12 threads in run 23; a setup repair by threshold swaps comes before the leakage recovery and a hold repair by threshold swaps after it |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views`: GDS, LEF of the L (outline on OVERLAP, nothing over the notch), Liberty and SPEF for SS, TT and FF, the netlist with and without fill and taps, the SDC of each mode, the grid description and the power report |
| `make compare-views` | a second build of the views from the same database in a fresh folder, compared file by file |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make scan-sim`, `make xcheck`, `make flop-outputs` | scan shift through every chain, the Icarus four-state check after reset, and the check that each output the interface chapter gives as from a flop is one, on `NETLIST` |
| `make formal` | the proof that the intake's `empty` output is high exactly when its buffer is empty (SymbiYosys, `sby`) |
| `make power-ratios`, `make sram-enables`, `make ir-margin` | idle and partial-load power against full load on `NETLIST` with `SPEF`, split by clock tree, registers, logic and unit; the SRAM enable check on the RTL and the netlist; static IR drop at 1.25 times full load |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 863 s on a clean clone of
commit 309b1b0 with an empty HOME and environment and `THREADS=8` (1,391 s
at `THREADS=3` on commit 2a3ac76, beside run 23's detailed routing). The
commit after 309b1b0 changes this paragraph only. A stage of the flow is redone when
the content of one of its inputs changes, and each stage writes its own
database under `build/rop_slice`.
