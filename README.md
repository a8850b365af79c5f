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

The picture is run 19's routed layout (RTL of the second freeze, commit
946bcdf): the staging buffer on the west edge, raised 8.6 um off the L2 pin
row, the mask and planes 0 and 1 from x = 69 um, the pool pairs at the east
edge, the blockages over the gap between the macro groups (under the notch's
inner corner) and over the pin channels (hatched), and the notch at the
northeast corner, which holds no wire.

The block is **not signed off**. Release 1.0 is tag `v1.0` on commit
1a7fd44, and its own run is run 13 (SIGNOFF OPEN, run 13 record). Main has
moved on from it. Run 19 is one clean build with `make signoff THREADS=12
SIGNOFF_FLAGS=--record` in a fresh clone of commit c7a603e with an empty
`build/` folder (3 h 56 min to the end of the sign-off run). It is the first
full run with timing-driven global routing: every route and reroute of that
stage gives the failing nets preference and assigns layers by wire
resistance. Sign-off ended **SIGNOFF OPEN** with 24 groups passing (run 19
record). Against run 18: setup at SS -386.6 ps (-454.4), at TT -136.9 ps
(-228.1), and at FF it now passes (+1.7 ps). Output setup still passes. The
clock group passes (port-register skew 41.5 ps). Global routing again leaves
200 overflows. But the lifted nets' via stacks crowd M2 to M4, so router
violations rose to 81,779 (60,373) and DRC markers to 7,417 (4,336). LVS
shorts fell to 1,304 (1,369). Hold now misses at one scan-input path by
0.95 ps at SS (+0.6 ps in run 18). The idle ratio is 17.1% (17.3%, still over
15%). Every stage of the flow to GDS repeats byte for byte at a pinned thread
count, the SPEF and GDS but for their date fields: detailed routing and the
later stages were built twice from run 18's database (trial 19D), and the
earlier stages were already shown to repeat.
The table gives run 19's figures. The commits after c7a603e change documents
and records only.

The ECO stage (`make eco`) routes but stays off the path to GDS: on run 12's
database its full repair detoured and setup fell to -1,361.6 ps (run 13b),
and hold repair alone met functional hold at every corner but raised the
slew misses and shorts (run 13d). On run 14's database hold repair alone
took hold to -4.3 ps on the flow's estimate, but its one round of detailed
routing left 124,889 violations against 61,269 (run 14b, not taken through
sign-off).

## Targets and results

Figures come from run 19 unless the last column says otherwise; the run
records are in `runs/`. "Sign-off" is its whole `signoff run
signoff/rop_slice.toml --record` on its GDS, inside `make signoff`
(figures in `runs/signoff.csv`, worst paths in `runs/19/`). Run 13's figures, those of release 1.0, are in
its record.

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off, run 19 |
| blend throughput (workload run), one fragment in each pixel | 95% or more, one quad a cycle | 100%; 512 single-fragment blends in 512 cycles (0 stalls) | sign-off, run 19 |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16; lines 99.5%, branches 98.4%, mutants 90% | sign-off, run 19 |
| gate-level bench, equivalence | pass | 24 of 24; equal to the RTL and to the synthesized netlist | sign-off, run 19 |
| synthesized cells | 150,000 at most (sign-off ceiling) | 87,145 | sign-off, run 19 |
| outline | L, 2:1 box, notch 40% by 50%, from 54% | 266.76 by 133.38 um (35,580.4 um2), notch from (160.056, 66.69) | sign-off, run 19 |
| utilization | 54% of the L core at the start | 53.6% at synthesis, 66.0% routed | run 19, own design figures |
| placed cells | four-lane design | 102,925 | sign-off, run 19 |
| SLVT share | 25% of instances at most | 3.9% (3,999 cells) | run 19, own design figures |
| global routing | no overflow | 200 overflows | run 19 |
| detailed routing | no violation | 81,779 after three rounds | sign-off, run 19 |
| DRC | no class beyond a stock block's | 7,417 markers in the sampled windows | sign-off, run 19 |
| LVS | clean | 1,304 shorts; opens, ports and wells pass | sign-off, run 19 |
| setup, func | no negative slack | SS -386.6 ps (3,461 endpoints, TNS -371.5 ns), TT -136.9 ps, FF +1.7 ps; output setup passes | sign-off, run 19 |
| setup, shift | no negative slack | SS +191.1 ps, TT +476.2 ps, FF +634.7 ps | sign-off, run 19 |
| hold, func | no negative slack | SS -0.95 ps, TT -0.43 ps, FF -0.09 ps, one endpoint | sign-off, run 19 |
| hold, shift | no negative slack | SS -0.95 ps, TT -0.43 ps, FF -0.09 ps, one endpoint | sign-off, run 19 |
| clock | port skew 50 ps, slew 60 ps | port skew 41.5 ps, slew 29.6 ps (pass) | sign-off, run 19 |
| clock skew over all `clk` sinks | 50 ps at SS and FF | 99.9 ps at SS, 51.7 ps at FF (registers alone 71.0 ps at SS; routed, extracted) | run 19, own clock report |
| electrical | no slew, capacitance or fanout miss | 648 pins over the slew limit at SS, worst 788 ps; one capacitance miss (26.9 fF against 23.04 fF) | sign-off, run 19 |
| power at full load (workload, TT) | (no limit) | 60.06 mW (estimate, with the macros) | sign-off, run 19 |
| static IR drop at full load | 2.4% per rail | VDD 1.47%, VSS 1.55% | sign-off, run 19 |
| static IR drop at 1.25 times full load | 3% per rail | VDD 2.94%, VSS 2.99% | run 19, `make ir-margin` |
| idle power / full load | 15% at most | 17.1% (fail) | own power check, run 19 routed netlist and SPEF, SS |
| partial-load power / full load | 40% at most | 38.1% | as above |
| SRAM enables in the partial and idle runs | none idle, pool only for 3+ planes | 0 violations, RTL and netlist (12,352 and 1,824 accesses) | own SRAM enable check, run 19 |
| scan shift through every chain | all 16 chains | pass, 12,012 of 12,012 flops | own scan simulation, run 19 netlist |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 19 netlist |
| notch | no cell, wire or pin | none (pass) | own floorplan check, run 19 |
| second build of the flow | the same files | the same files through global routing at 3 and 12 threads (trial 17S and run 18) and at 1 and 12 threads (trial 19F and run 19); detailed routing to GDS built twice from one database at 12 threads, the same files but for date fields (trial 19D); views from the same database the same (run 13) | run 19 record, run 13 record |

The SRAM and power figures rest on the kit's abstract memories and are
estimates.

## Status

Closed:

- Specification, interface, floorplan and clocking, integration notes and the
  design review tables (`doc/`), with the closure findings C1 to C31.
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
  0.06 and 0.01 points (run 19).
- Partial-load power ratio: 38.1% with four lanes (run 19).
- Output setup at every corner, and setup at FF (+1.7 ps, run 19).
- The clock group of sign-off: clock slew 29.6 ps against 60 ps and
  port-register skew 41.5 ps against 50 ps (run 19).
- The notch: no row, cell, wire or pin in it (runs 17 to 19).
- The flow from synthesis to GDS and views under one `make signoff`, and
  release 1.0 from it (tag `v1.0`, not signed off), rebuilt from a clean
  checkout in one command (run 13); run 19 is a clean build of the flow as
  it stands.
- Every stage file repeats byte for byte at a pinned thread count: through
  global routing at 3 and 12 threads (trial 17S and run 18) and at 1 and 12
  threads (trial 19F and run 19), and from detailed routing to the GDS in a
  second build at 12 threads from run 18's database, where the SPEF and GDS
  differ only in their date fields (trial 19D).
- The ECO stage's routing: it reads its parasitics from an extraction in a
  session of its own, since extraction rewrites the routed wires, and it
  reroutes every net whose terminals changed (run 13 record).

Open (run 19, each in `signoff/pending` where sign-off judges it):

- Routing: global routing leaves 200 overflows; detailed routing, bounded to
  three rounds, leaves 81,779 violations at sign-off (141,023, 87,905,
  92,785 by round in the router's count), DRC 7,417 markers and LVS 1,304
  shorts. Run 18, without timing-driven global routing, left 60,373. The
  resistance-aware layer assignment lifts many nets to M5 to M7, whose via
  stacks crowd M2 to M4 in the long arm: 1,778,804 vias against 1,579,278
  (design review C31). The cells already fill 72 to 86% of the long arm's
  middle after the repairs, and global placement places at a uniform 77% of
  the area that the notch, macros and soft blockages leave (design review
  C30).
- Setup: -386.6 ps at SS, from `mrg_valid` to the collect stage's resolve
  pixels, TNS -371.5 ns over 3,461 endpoints; -136.9 ps at TT. Global
  routing now ends at -247.3 ps (run 18: -389.8 ps), and detailed routing
  gives back about half of the gain. A second setup repair after the hold
  repair reached -206.4 ps at the end of global routing on run 18's tree
  (trial 19H) and is not in the flow.
- Hold: one scan-input path misses by 0.95 ps at SS, 0.43 ps at TT and
  0.09 ps at FF in both modes (`u_frag_match.rdt_color[71]` to
  `u_intake.entry_color[499]`), the path that had 0.6 ps in run 18. No ECO
  was run on it.
- Clock skew over all `clk` sinks on the own report: 99.9 ps at SS and
  51.7 ps at FF against the issue's 50 ps (registers alone 71.0 ps at SS).
- Electrical: 648 pins over the slew limit at SS, worst 788 ps, and one
  output at 26.9 fF against 23.04 fF.
- Idle power ratio 17.1% against 15%: the clock tree draws 3.146 mW of the
  idle run's 5.831 mW, 1.623 mW of it in the tree above the gates. The
  leakage recovery after routing moved 43,202 cells and took 0.43 mW of
  leakage out. 1.29 mW of run 16's idle figure was input and hold buffers
  that switch with the bench's random data on idle inputs (design review
  C27).
- Detailed routing was built twice only at 12 threads; another thread count
  was not tried.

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
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); detailed routing alone, bounded to three rounds, took 56 minutes with 12 threads in run 19; the ECO stage (`make eco`, off the path to GDS) repairs slew, setup and hold on the extracted wires (`ECO_REPAIRS` picks them) and routes the nets that it touched |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views`: GDS, LEF with the notch obstructed, Liberty and SPEF for SS, TT and FF, the netlist with and without fill and taps, the SDC of each mode, the grid description and the power report |
| `make compare-views` | a second build of the views from the same database in a fresh folder, compared file by file |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the Icarus four-state check after reset, on `NETLIST` |
| `make power-ratios`, `make sram-enables`, `make ir-margin` | idle and partial-load power against full load on `NETLIST` with `SPEF`, split by clock tree, registers, logic and unit; the SRAM enable check on the RTL and the netlist; static IR drop at 1.25 times full load |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 618 s on a clean clone of
commit 873a834 with an empty HOME and environment and `THREADS=12`; the flow
is unchanged since commit c7a603e, and later commits change records and
documents only. A stage of the flow is redone when the content of one of its inputs
changes, and each stage writes its own database under `build/rop_slice`.
