Design review
=============

The architecture plan was reviewed against the requirements before design
work began, and each fault was shown with a failing case. Every row below
gives that case, the fix that the specification now makes, and the bench run
or flow run that covers it. A row is covered when the runs it names pass in
sign-off's bench and mutant checks and under ``make model``, or, for R11, in
sign-off's power and IR runs on run 10's routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 30 22 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - high
     - An opaque write to a quad, then a quad elsewhere, then a second write
       to the first quad. The second write reads the macros before the first
       has written them, and forwarding from the MAT output alone gave it
       stale pixels. Every distance from 1 to 7 fails the same way.
     - Every stage from BL1 to WR+2 keeps its quad's address, mask and planes.
       In RDT the scoreboard picks the youngest older quad to the same quad
       address and registers a one-hot select, and MAT muxes from that stage.
     - hazards run: every pair of operations (opaque, blend, clear, resolve) on
       one quad address with 0 to 6 single-pass quads between them
       (distances 1 to 7), each result checked through the L2 writes;
       pipeline model under ``make model``
     - covered
   * - R2
     - high
     - Two quads of one block, two or three cycles apart, each give a pixel a
       third fragment. With the block state passed only to the next MAT, the
       second quad took another pool slot. The first quad's plane 2 data was
       lost and a slot leaked.
     - The block state lives in the tag flops. MAT reads it by tag slot and
       writes it at the end of its cycle, so each quad sees what the quad
       before it left. The pool write address is taken from that state in MAT.
     - hazards run: two quads of one block, 1 to 3 quads apart, each giving a
       pixel a third slot (opaque and blend), then the pool filled to
       exactly 16 blocks and the seventeenth expanded; pipeline model
     - covered
   * - R3
     - high
     - An opaque write covering all four samples of one pixel of an expanded
       block. The slot rule puts them all in slot 0, so samples 1 to 3 kept
       their old colors when the four planes were written back as samples.
     - A quad of an expanded block takes the identity rule in MAT. Sample s
       stays in slot s, with no color match and no freeing.
     - expand run: opaque writes and blends of full, partial and per-pixel
       coverage to expanded blocks, each expanded-quad write checked
       sample by sample
     - covered
   * - R4
     - high
     - Blends of one fragment to one quad, back to back. The younger waited
       for the older's merged planes and ran at one quad in five cycles
       instead of one a cycle.
     - Lane results are merged by slot into every plane register from BL1 to
       MRG that holds the same quad address. BL2 takes its destination from
       the lane result register through a bypass whose select BL1 registers,
       so the whole destination-dependent blend is a one-cycle loop. Only an
       opaque write, clear or resolve directly behind a blend to the same
       quad waits, for at most three cycles longer than a quad to another
       address.
     - peak run (``opaque_throughput_pct``, 30% of quads repeat the previous
       quad address, blends of one lane pass) and workload run
       (``blend_throughput_pct`` and held cycles from ``HOLD_COUNT``),
       both held to 95 by sign-off's goals
     - covered
   * - R5
     - medium
     - A block that once held a third fragment kept its pool slot after
       opaque writes left one fragment a pixel. Sixteen such blocks filled
       the pool, and every block evicted after that came back expanded for
       good.
     - The tags keep the highest slot in use of each quad, and a block's
       planes in use follow their maximum. The pool slot is returned once
       planes in use fall to two, and a fill compresses an expanded block
       again when its planes fit.
     - expand run: an opaque write over every sample returns the pool slot and
       the next block takes it without an expansion; expanded blocks
       refilled compressed, refilled with a pool slot, and left expanded
     - covered
   * - R6
     - high
     - A core reset while the units are idle. Their clock gates were closed,
       so the synchronous reset never reached the valid, dirty and pool flops
       of the tags, and one pool slot could end up in two blocks.
     - ``rop_clock_gate`` opens while its domain's reset is asserted. The
       minimum reset lengths count the two synchronizer stages and the gate's
       enable flop and latch.
     - resets run: every unit idle with valid, dirty and pooled tags, then a
       core reset of the minimum length, after which the pool takes
       exactly 16 blocks again; sign-off's gate-level runs from random
       starts and from all ones, which pass on the synthesized netlist and
       the netlist after the clock tree of run 08
     - covered
   * - R7
     - high
     - A clear or resolve of a block one cycle before or after a quad to
       another quad of the same block. The scoreboard compared single quad
       addresses, so the quad wrote over the clear, or the resolve read a
       quad before it was written.
     - The intake splits a clear or resolve into its four quads on
       consecutive cycles. Each is ordered against the other quads of its
       quad address like any other quad, and a resolve quad waits for final
       colors.
     - hazards run: clear and resolve before and after each quad of their
       block, at distances 1 to 7
     - covered
   * - R8
     - high
     - An expanded-block quad with two reads outstanding is replayed, or the
       core is reset with reads outstanding. The staging entries were freed
       and reused, and the late responses wrote over another block's beats.
     - The replay cannot happen, because an expanded-block quad sends its
       reads only after the older quads have drained, and nothing younger
       can cancel it. A staging entry with a read outstanding is freed only by
       its response. After a core reset the credit count is zero until the L2
       side, with no response left in its pipeline, returns credits, and
       responses that arrive during the reset are dropped.
     - resets run: a core reset with fills and expanded-block reads
       outstanding, late responses dropped; expand run: an expanded-
       block quad directly behind a quad that expands another block,
       with 30 to 60 cycles of L2 latency; message model under ``make
       model``
     - covered
   * - R9
     - medium
     - A write to ``BLEND_STATE`` lands while a blend of twelve fragments
       holds BL1, so one pixel is blended under two states. A write to
       ``RESOLVE_BASE`` between the two beats of a resolve splits the block
       over two surfaces.
     - A register write is applied at a quad boundary. The intake stops, the
       pipeline drains, and the write is applied and then acknowledged. The
       intake never stops between the four quads of a clear or resolve.
     - registers run: ``BLEND_STATE`` and ``BLEND_CONSTANT`` written during
       four-pass blends, ``RESOLVE_BASE`` during resolves,
       ``CLEAR_COLOR`` during clears, each order of the write against
       the quads in flight tried, and the L2 traffic matched against
       them
     - covered
   * - R10
     - medium
     - A blend of 16 fragments on four lanes held BL1 for four cycles and
       wrote in cycle 12, beyond the bound of ten cycles from transfer to
       write.
     - TAG drives the macro read addresses in its own cycle, and the lanes
       use BL1 for dispatch and source terms and BL2 for the rest. A quad
       writes 6 + c cycles after its transfer, at most 10 with four lanes.
       Extra lane passes with fewer lanes are stated as contention.
     - the latency assertion in ``rop_scoreboard`` (6 + c of at most 10 for
       every quad that nothing held, in every bench run on RTL), and the
       peak run's probe: ten quads of 1 to 4 lane passes, each followed
       by a miss whose first fill read must come at the same distance
       after the quad's transfer plus its passes
     - covered
   * - R11
     - high
     - Sign-off adds ``power.macro_mw`` to the power in the macros' Liberty,
       which already gives about 5.4 mW of clock energy for each 1R1W macro
       at 1 GHz. The power and IR runs would have counted about 84 mW of
       macros against the required 33 mW.
     - The locked 3 mW and 6 mW stand. The flow writes a run-time copy of
       each macro's Liberty with its internal power removed and names it for
       the power and IR runs, so each macro counts the required figure,
       marked as an estimate.
     - ``make macro-libs`` writes the copies and the sign-off configuration
       names them; in run 10's whole sign-off run the power check passed
       with 34.36 mW for the ten macros (33 mW required plus their Liberty
       leakage), an estimate; the IR run on the same power failed its drop
       limit, which is a layout miss listed in the pending list, not this
       finding
     - covered
   * - R12
     - medium
     - The locked ceiling of 100,000 cells with sign-off's size ratio of 1.5
       passes 150,000 synthesized cells, three times the estimate of 50,000
       placed instances.
     - None to the ceiling, which is twice the estimate because synthesis
       settings alone move the count by half. ``BLEND_LANES`` is set at the
       first synthesis to come nearest 50,000 placed instances, and the
       README gives the count against 50,000.
     - run 01 of the run records (first synthesis at four and two lanes) and
       the placed instance count, each against 50,000
     - two lanes; 83,629 placed instances, 1.67 times the estimate

Second review
-------------

The plan was reviewed again once the specification and RTL were written, with
four cases worked through the pipeline and the ports. Each case was then run as
a directed test on the RTL before any change was made. Three of them were
already handled by rules of the specification. The fourth was a real fault of
the L2 port, fixed with a new output.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - id
     - case
     - test
     - outcome
   * - S1
     - Blends to quad X, then quad Y, then X again, in consecutive cycles.
       The third is in MAT while the first is in BL2, so it forwards the
       unblended colors, and in its own BL2 cycle the bypass holds the second
       quad's results. It seemed to blend over the color from before the
       first. Three cycles apart was thought to fail the same way.
     - hazards run: blends one, two and three quads apart with blends to
       other quads between, in place and with split slots, each transferred
       on consecutive cycles and checked by a resolve
     - already handled: blend results are merged by slot into the younger
       quad's planes, as the Forwarding section of the specification states
   * - S2
     - An opaque write to X, a write elsewhere, two blends of 16 fragments
       elsewhere, then a partial opaque write to X, in five consecutive
       cycles. The last quad reads the macros before the first writes them,
       then waits in RDT until the first has left WR+2.
     - hazards run: that sequence with three coverages of the last write,
       checked by a resolve
     - already handled: a quad waiting in RDT reads the macros again after
       each write to its quad address (Forwarding section)
   * - S3
     - The slice idle with every L2 credit in hand, then a core reset alone.
       The credit count is cleared, but the L2 side had no port that showed
       the reset, so it never knew when to return the credits and the next
       miss waited for good.
     - resets run: an idle slice reset and then a miss; fills outstanding into
       a core reset of 200 cycles in which the L2 side drains, then a miss;
       message model under ``make model``, with an L2 side that sees the
       reset only through ``l2_active``
     - fixed: the output ``l2_active`` follows the synchronized core reset,
       and the L2 side returns its whole credit set only after it has drained
       and sees ``l2_active`` high
   * - S4
     - A quad misses and waits in TAG, a blend of the same draw waits in the
       intake buffer, and ``BLEND_STATE`` is written for the next draw. The
       interface left the order free for both quads, so the blend could be
       drawn under the next draw's state.
     - registers run: writes of ``BLEND_STATE``, ``CLEAR_COLOR`` and
       ``RESOLVE_BASE`` requested behind a miss with a blend, clear or
       resolve in the intake buffer; the bench's model now takes every quad
       transferred before ``reg_req`` rose under the old value
     - already handled by the RTL, which applies a write only after the
       pipeline has drained; the interface now states this order

Closure findings
----------------

The per-unit copies of the core reset added at the second RTL freeze were
reviewed against every reset case of the interface chapter. No functional
fault was found in the change. The rows below give what the review raised,
including two older cases of the register port and the intake.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - id
     - case
     - test
     - outcome
   * - C1
     - In run 10 a single core reset net reached every clock gate and reset
       flop, and its path set the worst setup slack of the run, -348.9 ps
       at SS.
     - resets run, and a probe of that run that compared the resets of all
       11 units on every ``clk`` edge and found them equal
     - fixed in the RTL with a registered copy of the reset in each unit
       (freeze at 946bcdf); for the timing result see the run 11 record
   * - C2
     - The copies raised the stated minimum core reset from 16 to 17 cycles,
       on the idea that each stage holds no reset until the pin's value has
       passed through it. A stage delays a reset but does not shorten it, so
       every unit sees as many reset edges as the pin had.
     - resets run with every core reset at 16 cycles, and power-up at 16
       cycles in the resets and random runs; ``make xcheck`` with a 16-cycle
       reset, checked from the fourth edge
     - fixed in the documents and the bench: 16 ``clk`` cycles, with the
       outputs following ``rst_n`` from the fourth rising edge, one edge
       later than before the copies
   * - C3
     - Scan shift leaves the synchronizer and every copy with an arbitrary
       bit, and test mode bypasses the copies. If test mode is left without
       a core reset, units can be in reset on different cycles for up to
       three cycles.
     - resets run: the test-mode case ends with a core reset of 16 cycles
       before traffic (the bench does not shift the chains)
     - documented: the interface requires a core reset of the minimum
       length after test mode
   * - C4
     - A register read acknowledged into a core reset. ``core_ack`` becomes
       a one-cycle pulse, cut short by the reset, that enters the
       ``reg_clk`` synchronizer, while ``u_read_gate`` opens on reset and
       reloads ``core_rdata`` at the fourth and fifth reset edges. The
       qualified crossing from ``core_rdata`` to ``reg_rdata`` is then not
       held stable. This predates the copies.
     - none: the resets run cuts writes in each cycle, and reads only
       before the core side takes them
     - open in the RTL; the interface states that the read data of such a
       read are undefined
   * - C5
     - ``quad_ready`` comes from a flop, so a quad can be transferred at the
       edge where the intake's reset is already high. This predates the
       copies.
     - resets run: quads offered into every core reset, where the model
       drops a quad transferred up to the fourth edge
     - open in the RTL; the interface gives such a quad as dropped
   * - C6
     - ``rst_n`` reaches the synchronizer's first flop asynchronously, so
       the fourth rising edge holds only when it meets setup there. In
       silicon the outputs can follow one edge later.
     - none: simulation has no setup violation at that flop
     - documented in the interface
   * - C7
     - A blend of one fragment in each of four pixels took two cycles on
       two lanes, against one quad a cycle in the requirements, and the
       bench's blend ideal of ceil(f/2) lane cycles read 100% over the miss.
     - peak run: 512 single-fragment blends with all four pixels covered
       must transfer in 512 consecutive cycles (511 stall cycles on two
       lanes, 0 on four); both throughput ideals follow the requirements
     - fixed: four lanes at the second freeze (946bcdf)
   * - C8
     - One clock gate drove 1,001 flops through a tree of its own, the tree
       builder balanced such branches against the free flops with chains of
       delay buffers, and the flow added chains of its own. The balance
       moved on routed wires (run 10: hold -148 ps, port skew 171 ps).
     - the flow's clock report after repair, and sign-off's clocks and
       slack checks
     - changed: gates copied by place, at most 48 flops each, and no chain
       added by hand; the free flops' branch comes out late (run 11 record,
       112.7 ps of register skew at SS), so the target is still missed
   * - C9
     - Run 10 routed wires into the notch, and the floorplan check, which
       read wires through a command this OpenROAD does not have, could not
       run on a routed database.
     - floorplan check on run 10's final database: fails on the notch with
       the wires of four nets named
     - check fixed; global routing puts overflow into the notch's
       zero-capacity cells when it runs out of room, so the notch stays
       clear only without overflow (floorplan chapter, Routing layers)
   * - C10
     - The scan enable reached every clock gate's SE pin from one driver,
       because repair skips nets under case analysis (890 ps of slew at
       sign-off in run 10).
     - stage log of the repair stage: the tree's largest fanout and worst
       slew with the pin free and in each mode
     - fixed in the flow (``flow/scan_enable.tcl``, largest fanout 24,
       worst slew 215 ps on placement parasitics, trial 11b); run 11's
       placement predates it
   * - C11
     - The pool macros' VSS current had no VSS bump on the east arm and
       ran 25 to 75 um west on M8 and M6 (run 10: 6.86% on VSS).
     - sign-off's ir check on run 10's database with the new grid: 1.42%
       on VDD and 1.61% on VSS
     - fixed: bump array placed from the outline, M8 and M9 meshes, macro
       grid of its own (floorplan chapter, Power grid)
   * - C12
     - The 12 L2 address outputs missed output hold at FF by 3.6 ps: they
       launch from a gated branch about 40 ps early, through one inverter
       and the output buffer.
     - sign-off's slack check at FF
     - the flow times every clocked output with -25 ps of minimum output
       delay, so that hold repair leaves that margin; sign-off keeps the
       specification's budget
   * - C13
     - Hold repair on global-routing parasitics did not end in 45 minutes
       (run 10) nor in 43 minutes with eight threads (run 11), and run 11
       went to sign-off without it (-69.3 ps at FF on the staging buffer's
       write data, whose clock arrives 79 ps after that of the launching
       flops at FF).
     - the ECO stage on run 12's routed database, taken through sign-off
       (run 13b), and with hold repair alone (runs 13c and 13d)
     - open: the ECO routes since run 13. Run 13b met hold at SS and TT
       (-6.1 ps at FF), but the reroute of its slew and setup buffers on the
       congested grid left setup at -1,361.6 ps. Hold repair alone, with the
       port nets kept as routed (run 13d), met functional hold at every
       corner for 4.5 ps of setup, but raised the slew misses (1,816 pins,
       worst 1,641 ps) and the LVS shorts (1,168), so the final stage still
       reads the routed database (run 13 record). On run 14's database hold
       repair alone reached -4.3 ps on the flow's estimate, but its round of
       detailed routing left 124,889 violations against 61,269 (run 14b).
       With the staging buffer's trunk timed (C20), hold on routing
       parasitics after global routing read -41.6 ps against -110.9 ps, and
       -54.2 ps at FF at sign-off (run 15). Hold repair after global
       routing (5edbad5) took 764 s and met hold at SS and TT at sign-off,
       -6.7 ps at FF on 5 endpoints, but its 1,124 cells cost the router
       about 9,300 violations (run 16)
   * - C14
     - The ECO's detailed routing ended with 7,868,160 violations, 27,203
       broken nets and DRT-0206 (run 12).
     - wire encodings of 4,124 sampled nets before and after
       ``extract_parasitics``; a fresh-session reroute of 78 nets without
       extraction (148,108 violations, the routed level, no broken net)
     - fixed: extraction rewrites every net's wire, so the ECO reads the
       SPEF of an extraction in a session of its own, and it routes again
       every net whose terminals changed (pin swaps and clones, 294 nets)
   * - C15
     - Global routing's overflow does not move with the quad pins or the
       macro groups' ends (trials 11b to 12c).
     - ``scripts/congestion_summary.py`` on run 12's routing report, and the
       units placed in the hot windows; trials 14A to 14G judged by global
       routing after placement (run 14 record)
     - improved, open: the pins and blockages of C17 took global routing
       after placement from 36,990 to 5,392 overflows and the routing stage
       from 30,484 to 2,418 (run 14); what is left lies at the inner corner
       and over ``plane1_hi`` and ``pool2_lo``, where the pool macros' read
       data runs west, and detailed routing still leaves 60,582 violations.
       Run 15, with slew repair in global routing: 2,529 overflows and
       60,515 router violations
   * - C16
     - A second build of the views from a fresh clone should reproduce them.
     - run 13 (one ``make signoff`` on a clean clone of ``v1.0``) against
       run 12, and ``make compare-views`` on run 13
     - open: every stage's figures up to global routing repeat exactly
       (the databases differ in a few bytes from the scan stitching on), but
       detailed routing with the same 12 threads does not (147,196 against
       147,332 violations), so the GDS, SPEF, Liberty, SDC and power report differ
       between the two builds; from the same database the views are the
       same since the SDC's derate lines are sorted (commit 7d1c2f6)
   * - C17
     - The first gates of ``quad_color`` stood along the long arm's top row
       under the notch, on average at x = 223 um, while the color pins were
       on the notch's west edge, so every color net turned the inner corner.
     - the first load of each quad input buffer on run 13's routing
       database, and global routing after placement of trials 14A to 14G
     - fixed: every quad pin on the notch's south edge (31,748 overflows
       after placement against 36,990), with the blockages of C15
   * - C18
     - The functional constraints hold the scan inputs by case analysis, so
       the flow's hold repair never saw the shift-mode hold miss at
       ``scan_in[0]`` (run 13: -44.1 ps at SS).
     - the flow's own timing on run 13's database after the repairs: -59.1 ps
       at ``scan_in[0]`` once the scan inputs get their shift-mode minimum
       delay; sign-off's shift hold in run 14
     - changed, open: shift hold at SS went from -44.1 to -26.2 ps (7
       endpoints, ``scan_in[9]``), since the repair after the tree held the
       scan inputs on placement parasitics but no hold repair runs after
       global routing. Run 15: -29.1 ps at ``scan_in[9]`` and -26.6 ps at
       ``scan_in[10]``, behind a functional path at -31.3 ps
   * - C19
     - The tree builder hung 972 dummy loads, up to BUFx12 and CKINVDCx10, on
       the leaf nets, and each switches on every clock edge that reaches it
       (idle ratio 16.8% in run 13).
     - ``scripts/clock_power.tcl`` after ``flow/cts.tcl`` with and without
       them on run 13's placement (15.5 against 14.0 mW at SS with every
       gate open); the idle ratio of run 14
     - changed, open: the tree's idle share fell from 2.43 to 2.25 mW, but
       the idle ratio rose to 17.6%, because idle logic power rose from 2.58
       to 3.16 mW (run 14). Of those 3.16 mW, 2.02 mW is leakage (sign-off's
       idle report at SS), much of it in the SLVT cells of the setup
       repairs. Power recovery on run 14's routing parasitics cut 2.5% of the
       leakage and took setup TNS from -344 to -739 ns, so it is not used.
       Run 15: 17.5%
   * - C20
     - The staging buffer's clock trunk hung on a 140 um wire from the
       register tree's root, a fixed five levels above its leaf, which read
       142 ps at FF at sign-off. The macro was clocked 88 ps after the flops
       that write it, and its 50 ps input hold failed by 70.9 ps at FF
       (run 14).
     - the trunk search of ``flow/cts.tcl`` on run 14's placement (each
       ancestor of the nearest ungated leaf timed with its trunk built); the
       own clock report on routed parasitics and sign-off's hold in run 15
     - fixed: every macro group takes the ancestor that clocks it closest to
       30 ps ahead of the flops' mean, with a repeater every 50 um. In run 15
       the staging buffer is clocked at 210.0 ps at FF against a flop mean of
       211.4 ps (253.3 ps in run 14), and its write data are no longer among
       the worst hold paths
   * - C21
     - The tree builder balanced the gated branches against the ungated
       register tree with five of its root buffers above that tree, and the
       210 ungated flops were clocked about 40 ps after the gated ones. Run
       14's worst setup path launched at one of them and was captured 103 ps
       earlier.
     - the tree's own timing at SS on placement parasitics in
       ``flow/cts.tcl``; the own clock report on routed parasitics (run 15)
     - changed, open: the flow takes buffers off the top of that chain while
       the ungated mean is later than the gated mean by more than half a
       buffer's delay, one in run 15, which balanced the two on placement
       parasitics. On routed wires the ungated flops are still 24 ps late,
       and the register skew of ``clk`` is 113.1 ps at SS against 92.5 ps in
       run 14, so the balance needs a wire estimate closer to the routed one
   * - C22
     - Runs 12 to 14 left slew repair after global routing to the ECO,
       which stays off the path to GDS. Run 14's sign-off found 1,221 pins
       over the slew limit, and an AOI211x1 driving 31.6 fF took 0.60 ns of
       its worst setup path.
     - sign-off's electrical check in run 15
     - fixed in part: the global routing stage repairs slew and capacitance
       again, with margins, before its setup repair (631 s); 411 pins at SS
       in run 15, worst 831 ps
   * - C23
     - Global placement spreads the four blend lanes over the short arm,
       lanes 0 and 3 at its west edge and lane 2 over 75 um along the inner
       corner, while the plan keeps them together in the short arm's
       southeast part. The BL2 loop misses setup by 665.5 ps (run 15), and
       the lanes' gated clock nets carry about 60 um of wire.
     - ``scripts/lane_cones.tcl`` on run 14's global placement,
       ``scripts/failing_endpoints.tcl`` and ``scripts/endpoints_by_unit.py``
       on run 15's global routing; trial 15G
     - open: a placement region for the lanes' result flops and fan-in
       cones stopped global placement with GPL-0305, because the placer set
       the region's target density to -0.29 (trial 15G). Stronger timing
       weights in global placement (trial 15H) took setup after placement
       from -621.2 to -327.0 ps and made each lane compact, but lanes 0 and
       3 stayed at the short arm's west edge and global routing after
       placement rose from 5,392 to 7,863 overflows, so neither is in the
       flow (run 15 record). With the cache row 18 um further west (run 17)
       global placement puts the four lanes in a row along the short arm's
       north edge, each within about 40 by 20 um, and the worst setup path
       of run 17 is no longer in a lane (``base_mask`` to the tag entries,
       -593.3 ps)
   * - C24
     - The largest group of DRC markers (926 of 3,384), the LVS shorts
       between ``l2_`` nets and 7,280 of the router's 39,186 reported
       markers lie among the 557 L2 pins on the south edge, M5 pins
       0.064 um wide at a 0.128 um step.
     - sign-off's DRC and LVS and the router's own report in run 15; global
       routing after placement (trials 17F, 17A, 17B) and in run 17
     - changed, open: from run 17 every pin is 0.024 um wide, centred on a
       track, and the L2 pins stand two tracks apart (0.096 um), so they take
       53 um of the south edge and the cache row starts 18 um further west.
       Global routing right after placement fell to 246 overflows (trial
       17B). After the repairs that follow the tree, global routing in run 17
       left 13,340 overflows, nearly all south of the staging buffer at x
       under 80 um, where the L2 flops, the cache write-data flops and the
       L2 inputs' hold buffers fill the rows to 93-95% of their area (C28).
       Run 17's sign-off: 71,691 router violations, 8,363 DRC markers and
       1,070 LVS shorts, the first markers of each rule in those rows
   * - C25
     - Clock gates whose flops are spread far apart drive them as one group
       over long wires: in run 16 the result gates of blend lanes 0, 2 and
       3 each drove 36 flops over 136 to 170 um (half perimeter), and lane
       2's result flops had the worst clock slew (149.1 ps at TT in run 15).
       The tree builder also left lane 2's ``result_valid`` flop on a
       level-2 branch net, with 110 ps of clock slew at TT on placement
       parasitics.
     - ``flow/cts.tcl`` on run 16's placement (trials 17C1 and 17C, clock
       slew of every register clock pin at TT on placement parasitics);
       sign-off's clock check in run 17
     - changed: a gate's flops are split further while a group spans more
       than 60 um (260 clones against 182), and registers on a branch net
       move to the nearest leaf net below it. Clock pins over 60 ps at TT on
       placement parasitics: 2 to 0. The register skew moved with the delay
       chain's whole-buffer trim (66.8 to 80.8 ps on placement parasitics,
       run 17 record). Run 17: sign-off's clock slew passes (28.6 ps), but
       the clock tree's idle share rose from 2.281 to 2.832 mW
   * - C26
     - Leakage is 2.63 mW of the cells' 6.25 mW in the idle run at SS (run
       16: 1.71 mW in 96,220 LVT cells, 0.91 mW in 7,912 SLVT cells), and
       no stage raised a cell's threshold where its slack allowed.
     - ``flow/vt_recover.tcl`` on run 16's routed database (trial 17V) and
       with a margin that moves every cell (trial 17W); the idle ratio and
       sign-off's hold in run 17
     - changed, open: the leakage recovery after detailed routing moved
       39,691 cells one threshold step up on run 16's database, leakage at
       SS 3.130 to 2.770 mW, hold at FF -6.7 to +2.2 ps, setup unchanged.
       Only 44,531 of 104,132 cells had 20 ps of setup slack to spare, since
       the cones of the endpoints that miss hold most of the rest, so the
       idle ratio stays above 15% while setup misses. On run 17's database
       a hold path at FF that runs through no swapped cell and past no
       swapped load went from -0.4 to -2.2 ps, and the stage undid every
       swap (idle ratio 19.1%); why that path lost time was not found
       then, and C32 is the likely cause. In
       run 18 it moved 41,818 cells and kept 8,136 back, leakage at SS 2.990
       to 2.580 mW with setup and hold within its 0.5 ps guard, and the idle
       ratio fell to 17.3%
   * - C27
     - In the idle run the bench drives fresh random data on the quad and
       L2 inputs in every cycle without a valid transfer. Of the idle run's
       3.39 mW of switching and internal power, 1.29 mW is in BUFx2 cells,
       1,517 hold buffers and 434 input buffers among them (run 16).
     - instance power of the idle run in ``make power-ratios`` (run 16)
     - open: the idle figure stands as measured. The interface chapter
       sets no rule for the data inputs while their valid bit is low, so the
       check keeps the bench's stimulus; what the block draws from a partner
       that holds its data has not been measured
   * - C28
     - With the L2 pins in 53 um of the south edge, the rows south of the
       staging buffer (y under 13 um, x under 50 um) hold the L2 request
       and response flops, part of the cache write-data flops and the L2
       inputs' hold buffers at 93-95% of their area, against 84-88% over
       80 um in run 16. The legalizer after the tree's repairs left 48
       cells unplaced (DPL-0036, run 17's first attempt), and global
       routing there overflowed.
     - cell area in 10 um squares of the database before the repairs after
       the tree (runs 16 and 17); run 17's first attempt and its global
       routing
     - changed, open: the legalizer may now move a cell up to 60 um (commit
       e09aa67), which placed them. Trial 17S raised the staging buffer by
       8.6 um to give the band more rows, and global routing then left 200
       overflows against run 17's 13,340 (commit bc5d156). Run 18, the
       first full run with it: 200 overflows, 63,105 router violations
       after three rounds against 115,374, with 11,989 of the 39,589
       markers of the router's report still in the L2 band (x under 60
       um, y under 20 um)
   * - C29
     - Nets that run from the long arm to the tag entries by the inner
       corner are routed around congested edges at up to three times their
       span: on the worst path of trial 17S two nets of 94 and 114 um (half
       perimeter) took 290 and 300 um, and their loads' stages rose from 71
       and 65 ps to 246 and 209 ps. Setup at SS falls from -96.0 ps after
       the repairs after the tree to -434.5 ps right after global routing,
       and the repair on routing parasitics does not buffer them.
     - ``report_checks`` and ``report_wire_length`` on placement and routing
       parasitics of trial 17S's database (run 18 record, section Long nets
       at global routing); trials 18G, 18G3 and 18L
     - changed, open: preference for failing nets in global routing and a
       longer setup repair gain 71 and 48 ps, but the incremental reroutes
       after the repairs give most of it back (trial 18G3: -377.0 ps at the
       end of the stage against -389.8 ps). Trial 18L also bounds every wire
       to 50 um in the electrical repairs; see the run 18 record. From
       commit c7a603e every route and reroute of the stage gives the 30%
       failing nets preference and assigns layers by resistance: -247.3 ps
       at the end of the stage on run 18's tree (trial 19F, run 19). After
       detailed routing run 19 reads -386.8 ps against run 18's -454.2 ps
       on the leakage recovery's own timing (C31)
   * - C30
     - Global placement places the cells at a uniform 77% of the area they
       may use, not at the configured 60%: the notch, the macros, the taps
       and five soft blockages (4,522 um2 of the 22,877 um2 of rows, 2,791
       um2 of them over the gap between the macro groups) leave 18,772 um2
       for 13,552 um2 of cells (72.2%), and the placer raises the target
       (GPL-0302). After the repairs the long arm's middle holds cells at
       72 to 86% of its area, where most of run 18's router markers
       outside the L2 band lie.
     - run 18's global placement log, its blockages read from the
       chain-stitched database, cell area by 20 um bin after global
       routing (run 18 record); trial 18D (target 50%: the same placement)
     - open: ``place_density`` in the flow's configuration has no effect at
       this outline. Without the gap blockage (trial 18B) the placer holds
       62.9% of the free area, but global routing right after placement
       overflows 4,830 times against 272 (trial 18P), by the west macro
       group's east end and at the inner corner, so the blockage stays;
       room for the cells has to come from elsewhere. Run 20's markers
       follow the routing guides' demand rather than density (C36)
   * - C31
     - Resistance-aware layer assignment in global routing moves many
       nets, not only the failing ones, up to M5 to M7, and each of them
       takes a via stack through M2 to M4 in the dense long arm. In run 19
       the detailed router placed 1,778,804 vias against 1,579,278 in run
       18 (M4 to M5 201,965 against 124,150, M6 to M7 83,064 against
       21,983) and ended at 92,785 violations after three rounds against
       63,105, with M4's end-of-line keep-out markers at 16,582 against
       9,591. Of the 142 ps gained at the end of global routing, 67 ps
       remain after detailed routing, and hold reads -1.5 ps before the
       leakage recovery.
     - detailed routing logs of runs 18 and 19 (violations by layer, vias
       by layer); the leakage recovery's timing before and after
     - open: the assignment has no share or layer bound of its own in
       this version of the router. Next attempts: give the resistance-aware
       pass only the failing nets (the first route alone was not enough,
       trial 19A), or raise the capacity reductions on M4 to M6 so that the
       router pays for the via stacks. Run 20 let the router take six
       rounds: 32,738 violations at sign-off (the last round took off 13%),
       DRC 1,947 markers and LVS 524 shorts, but setup at SS -421.5 ps
   * - C32
     - The leakage recovery kept the clock network's cells at their
       threshold by name, but it traced the network in the database, whose
       names keep the netlist's escapes (``g_entry\[18\]``), and looked the
       candidates up by the timer's names (``g_entry[18]``). Every clock
       cell with a bracket in its name could move. In run 19's final
       netlist 582 of the 911 such cells are RVT (73 clock gates and 509
       buffers, 555 of them under the entry gates of the intake and the
       tags), and run 19's one hold miss had its capture clock through them.
     - cell masters of run 19's final netlist; trial 20V (the corrected
       recovery on run 19's routed database) with the own clock report on
       its result
     - fixed in commit fadf75a: the clock cells are looked up by their
       database names (``flow/vt_steps.tcl``). On run 19's routed database
       the recovery then moves 42,714 cells, leakage at SS 2.980 to 2.600 mW
       (2.550 mW with the clock cells moved), hold +5.2 ps against -1.0 ps,
       setup TNS -383.1 ns against -372.5 ns, register skew at SS 62.3 ps
       against 71.0 ps. Run 17's unexplained hold loss (C26) is likely the
       same cause
   * - C33
     - The last hold miss of run 19 is a scan path from one register's
       output straight to the next register's scan input, with no cell
       between them, and a buffer added after routing needs new wires. The
       leakage recovery did not slow the launching register, since its own
       D input misses setup by 189 ps.
     - a session on run 19's recovered database with the launching
       register at RVT; trial 20E (the stage on that database); run 20
     - changed: ``flow/hold_eco.tcl``, a stage of ``make`` between the
       leakage recovery and the final stage, slows a data cell on each path
       under 2 ps of hold at SS or FF by one threshold step. A register may
       pay up to 10 ps of its own input's setup slack, never within that of
       the worst path. The launching register at RVT took the endpoint
       from -0.95 to +7.7 ps with the worst setup unchanged. With C32 fixed
       run 20 met hold at every corner and the stage slowed no cell. A
       copy that slows the cell with the least setup slack on every path
       under 200 ps, and takes none back, stopped on the stage's setup
       guard (trial 21G: -362.9 to -420.4 ps)
   * - C34
     - The flow's layer capacitance is the platform's, which reads low
       against this block's extraction on M4 to M7 (0.189, 0.172, 0.176 and
       0.147 fF/um against fitted 0.216, 0.215, 0.219 and 0.230 fF/um). On
       the 20 worst paths of run 19 the capacitance alone costs 128 ps
       between global routing and sign-off, the detailed routes 47 ps, and
       the extracted resistance gives 15 ps back.
     - trial 20K: run 19's netlist timed on its global routes, on its
       detailed wires with the platform's RC, with extracted capacitance
       and on the extraction; a fit of the extracted wire capacitance over
       101,651 nets (run 20 record); trials 20R, 20A and 20B
     - open: with the fitted capacitance in every estimate (commit
       d303176) the bounded repairs left a worse design at the end of global
       routing, judged on the fitted capacitance itself: -395.4 ps and TNS
       -310.3 ns from placement on (trial 20R), -317.8 ps and -325.9 ns from
       the tree on (20A), -358.3 ps and -373.7 ns with global routing alone
       changed (20B), against -326.0 ps and -254.1 ns for run 20's own
       database. Commit a854220 reverts it
   * - C35
     - After detailed routing the worst paths still run through LVT cells,
       and the repairs that could add buffers or larger cells need new
       wires in a grid that the router has not cleared. On run 20's routed
       database 3,588 endpoints missed setup at SS or FF, through 9,760
       data cells.
     - trial 21S: the setup repair on run 20's routed database and
       extraction, then the leakage recovery and the hold repair, all at
       three threads; trial 21G; run 21
     - changed: ``flow/setup_eco.tcl`` (commit b31e981), a stage of
       ``make`` between extraction and the leakage recovery, moves the data
       cells of every failing path one threshold step down in two rounds.
       Trial 21S: setup at SS -421.3 to -362.7 ps, TNS -428.4 to -277.3 ns,
       8,924 cells moved, leakage at SS 3.010 to 3.530 mW. The recovery
       after it moved 49,587 cells up and ended at 2.990 mW against run
       20's 2.630 mW, so the stage costs 0.36 mW of leakage at SS. The
       stage fails when either worst slack gets worse by more than 0.5 ps,
       and a copy with the swap direction reversed failed on it (-421.3 to
       -944.9 ps, trial 21G). Run 21: setup at SS -362.9 ps over 1,997
       endpoints (TNS -277.9 ns) against run 20's -421.5 ps over 3,573,
       11.2% SLVT, idle ratio 18.7% against 17.4%. The worst path is all
       SLVT now, and its long net and high-fanout buffers remain
   * - C36
     - The router's markers after six rounds sit in two patches: the rows
       under the staging buffer (x under 60 um, y 6 to 18 um) hold 49.9% of
       the 27,749 markers in the router's report, and the band over
       ``u_mask``, ``plane0`` and ``plane1`` up through the cut between the
       arms (x 60 to 125 um, y 36 to 105 um), where run 18's markers
       outside the L2 band also lay, holds 47.6%. Per 10 um bin the markers
       follow the routing guides' demand over the capacity that the
       reductions leave (Spearman 0.59) far more than cell density (0.15)
       or pin density (0.25). They start where that demand is about 1.6
       times the block's mean, and the densest bins, at 80 to 97% between
       x = 139 and 204 um, hold 18 markers. Global routing reports no
       overflow in either patch, and 92 to 96% of the guide length there
       belongs to nets with a pin inside the patch. The six- and seven-pin
       AO and OA cells (AO221x1, AO222x2, AO32x1, AO33x2, OA33x2) carry
       about twice their bins' markers per cell. The power straps are not a
       cause, and the supply via stacks on M2 to M5 add about 800 markers.
     - trial 21M: the router's report and the routed and global-routing
       databases of run 20, binned at 10 um (run 21 record). The report
       holds 10,000 of the 15,010 end-of-line keep-out markers, so 5,010
       are not placed
     - open: the capacity reductions are uniform, so neither global
       routing nor the placer sees the two patches. Trial 21P (run 21
       record) gives them region reductions, a density cap and padding on
       the AO and OA cells above. Density alone, the premise of C30, does
       not explain run 20's markers
   * - C37
     - The tree builder uses its root buffer, BUFx24, for every level
       buffer of every clock net, and each gate's output net is a clock
       net of its own. Run 20 has 1,930 BUFx24 on clock nets (843 um2,
       5.7% of the cell area) and 52 delay buffers, also BUFx24. On run
       20's routed wires the ungated flops and the macros under the
       five-buffer chain from the clock port arrive at a mean of 354.1 ps
       and the gated flops at 354.6 ps, but the spread reaches 91.0 ps.
       Moving the 52 delay buffers to SLVT on the routed database gave
       setup at SS -400.2 ps against -421.3 ps and TNS -397.0 against
       -428.4 ns, hold at SS 17.1 against 22.8 ps.
     - trial 21M (the masters on clock nets); trial 21C (the 52 delay
       buffers at SLVT, one corner); trial 21T
       (the tree with BUFx12 as its root buffer, from run 20's placement
       to the end of global routing)
     - open: with BUFx12 as the root buffer (trial 21T) the tree saved 398
       um2 and a third of the clock network's power with every gate open
       (17.1 to 10.9 mW on the tree's database), but at the end of global
       routing register skew rose from 59.3 to 69.8 ps and setup TNS from
       -127.9 to -159.4 ns (WNS -206.4 to -212.0 ps), so the flow keeps
       BUFx24. Smaller buffers under the gates alone were not tried
   * - C38
     - Run 22 left one wire of ``net30672`` in the notch: its M5 wire on the
       last M5 track west of the notch, a 24 nm wire that reaches 1 nm past
       the notch's west edge, and the M6 end of its via at the inner
       corner, 4 nm inside. The router's report lists both as shorts
       against the notch's obstruction that its rounds left.
     - the floorplan check's ``notch`` item on run 22's final database
       (fails) and on run 23's (passes); the router's report of run 22
     - changed: the detailed routing stage obstructs a band 0.1 um wide
       outside both inner edges of the notch on M2 to M7, leaving out on M5
       each quad pin and M5's spacing either side (``flow/notch_band.tcl``),
       so that the tracks along the edges are closed and a short against
       the band lies outside the notch. An ECO that rerouted the nets in
       the band on run 22's routed database was withdrawn: its one round of
       detailed routing ended with 140,424 violations against 37,091 (run
       23 record)
   * - C39
     - The drop at 1.25 times full load on VDD peaked at the west end of the
       VDD rail at y = 70.47 um, the first rail above the staging RAM's
       halo. The grid generator trims the core's M5 straps at a macro's
       halo and gives the first rail beyond it no stack from the straps
       that end there, so that rail ran 38 um on its 18 nm M1 and M2 from
       x = 0.54 um to its first stack at x = 38.77 um, and the ``reg_clk``
       root buffer and three hold buffers sat at its far end. The VSS rail
       at y = 37.80 um above the colour planes had the same gap from 92.64
       to 119.64 um.
     - ``make ir-margin`` on run 22's final database (VDD 3.44%, fails), the
       same database with the 16 stacks added (VDD 2.92%, VSS 2.96%) and
       run 23 (VDD 2.92%, VSS 2.96%, passes); ``make rail-spans``, the longest stretch of every
       rail without a stack (run 22: two rails over 11 um, 38.3 and 27.0 um,
       fails; run 23: none of 1,141, passes)
     - changed: the detailed routing stage adds the strap length and the
       M2-to-M5 stack at every place where a core strap ends on a rail of
       its own net or up to two rows short of it without a stack
       (``flow/rail_stacks.tcl``, 16 places). The worst drop then lies in
       the channel between ``u_plane0_lo`` and ``u_plane0_hi``, on both
       rails
