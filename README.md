# Soest-ROP

Soest-ROP is one of the 16 color-compression slices of a desktop GPU's render
output unit. It takes 2x2 quads that passed the depth test, keeps 4x MSAA
RGBA8 color in compressed 4x4-pixel blocks (a fragment mask and up to four
color planes), blends fragments on its blend lanes, resolves blocks to pixels
and exchanges blocks with the L2 over a 256-bit credit-based port. It is the
flat block `rop_slice` in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C), with ten SRAM macros, on an L-shaped outline around the depth unit's
notch.

![routed rop_slice](doc/routed.png)

The picture is run 10's routed layout (frozen RTL of commit 4b5ff98): the
staging buffer on the west edge, the mask and planes 0 and 1 next to the L2
pins, the pool pairs at the east edge, and the notch at the northeast corner,
into which the detailed router ran wires at the inner corner.

The block is **not signed off**. Run 10 took the frozen RTL to a routed,
filled GDS and views, and the whole sign-off run on it ended **SIGNOFF FAIL**:
22 check groups pass, and routing, DRC, LVS, slack, clocks, electrical and
IR drop fail, each listed in `signoff/pending` with its cause. The detailed
router did not converge (48,085 violations after six rounds).

## Targets and results

Figures come from the run named in the last column; the run records are in
`runs/`. Run 10 used the frozen RTL (commit 4b5ff98), the flow up to hold
repair of commit abf3b2c and the routing and later stages as committed at
d28176b, run by hand as its record says; "sign-off" is the whole
`signoff run signoff/rop_slice.toml` on its GDS (figures in `runs/signoff.csv`,
worst paths in `runs/10/`).

| target | required | measured | run |
|---|---|---|---|
| opaque throughput (peak run) | 95% or more | 100% | sign-off, run 10 |
| blend throughput (workload run) | 95% or more | 100% | sign-off, run 10 |
| acceptance-to-write latency, no contention | 10 cycles at most | 6 + c, at most 10 for c of 4 or less (RTL assertion) | every bench run on RTL |
| bench, coverage, mutants | every run passes; 90% lines and branches | 16 of 16; 99.45% lines, 98.40% branches; mutants 27 of 30, 17 of 20 in control | sign-off, run 10 |
| gate-level bench, equivalence | pass | 24 of 24; equal to the RTL and to the synthesized netlist | sign-off, run 10 |
| synthesized cells | 150,000 at most (sign-off ceiling) | 71,337 | sign-off, run 10 |
| placed instances | about 50,000 (estimate) | 84,392 | sign-off, run 10 |
| outline | L, 2:1 box, notch 40% by 50% | 251.64 by 125.82 um (31,661.3 um2), notch 100.66 by 62.91 um | sign-off, run 10 |
| utilization | 54% of the L core at the start | 53.7% at synthesis, 64.2% routed | run 10, own design figures |
| SLVT share | 25% of instances at most | 2.1% | run 10, own design figures on the final database |
| global routing | no overflow | 9,223 overflows (run 08: 69,821) | run 10 |
| detailed routing | no violation | 48,085 after six rounds (sign-off counts 37,803) | run 10 |
| DRC | no marker | 1,606 markers in the sampled windows | sign-off, run 10 |
| LVS | clean | 180 shorts; opens, ports and wells pass | sign-off, run 10 |
| setup, func | no negative slack | SS -348.9 ps (2,626 endpoints, TNS -325.2 ns), TT -38.7 ps (424, -5.1 ns), FF +66.2 ps | sign-off, run 10 |
| setup, shift | no negative slack | SS +383.4 ps, TT +567.9 ps, FF +674.0 ps | sign-off, run 10 |
| hold, func | no negative slack | SS -139.3 ps (879 endpoints), TT -146.5 ps (1,122), FF -148.3 ps (1,896) | sign-off, run 10 |
| hold, shift | no negative slack | SS -139.3 ps (885), TT -146.5 ps (1,127), FF -148.3 ps (1,901) | sign-off, run 10 |
| clock | port skew 50 ps, slew 60 ps | port skew 171 ps at SS, slew 255 ps | sign-off, run 10 |
| power at full load (workload) | (no limit) | 50.65 mW, of it 34.36 mW macros (estimate) | sign-off, run 10 |
| static IR drop at full load | 2.4% per rail | VDD 3.36%, VSS 6.86% (48.0 mV) | sign-off, run 10 |
| idle power / full load | 15% at most | 18.7% | own power check, run 10 routed netlist and SPEF, TT |
| partial-load power / full load | 40% at most | 59.6% | as above |
| SRAM enables in the partial and idle runs | none idle, pool only for 3+ planes | 0 violations | own SRAM enable check, frozen RTL |
| scan shift through every chain | all 16 chains | pass, 11,639 flops | own scan simulation, run 10 netlist |
| control outputs after reset (Icarus, four-state) | none unknown | pass | own four-state check, run 10 netlist |
| hold buffers after the tree | (none) | 2,866 (run 08: 11,410) | run 10 |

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

Open (run 10, each in `signoff/pending`):

- Routing: global routing still overflows at the inner corner and over the
  plane 1 pair, detailed routing did not converge and ran wires into the
  notch, and the DRC markers and the 180 LVS shorts follow from it.
- Timing: setup -349 ps at SS and hold -139 to -148 ps at every corner. The
  tree, balanced on placement parasitics, skews on routed wires (port skew
  171 ps); no stage repairs setup after the tree, and a hold repair on routing
  parasitics did not finish in 45 minutes. The scan enable's net to the clock
  gates breaks the slew limit.
- IR drop: 6.86% on VSS and 3.36% on VDD, worst at the pool macros on the east
  edge.
- Power: both ratios miss; the partial-load ratio needs a change of
  architecture.
- The whole-flow `make signoff` from a clean checkout was not run at this
  commit: run 10's stages from global routing on were run by hand with the
  committed scripts (run 10 record).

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
| `make final` | synthesis to the filled, routed database in `build/rop_slice` (`THREADS` sets the thread count); detailed routing alone took 2 h 56 min with 12 threads in run 10 |
| `make gds`, `make views` | the GDS, and the hand-off views in `build/rop_slice/views` |
| `make signoff` | everything above, then the whole sign-off run and the project's own checks |
| `make scan-sim`, `make xcheck` | scan shift through every chain, and the Icarus four-state check after reset, on `NETLIST` |
| `make power-ratios`, `make sram-enables` | idle and partial-load power against full load on `NETLIST` with `SPEF`, and the SRAM enable check |
| `make clock-report`, `make design-figures CHECK_DB=final.odb` | clock arrival at every sink and the gates' distance to their loads; utilization of the L and the SLVT share |
| `make model` | both protocol models |

`.ci/run` calls `make ci`, which passed in 949 s on a clean clone of commit
759e7ea with an empty HOME and environment. A stage of the flow is
redone when the content of one of its inputs changes, and each stage writes
its own database under `build/rop_slice`.
