Runs
====

Every run of the flow that decided something, in order. Setup figures are at
SS with 5% OCV (10% on the macros) and 30 ps of setup uncertainty on ``clk``,
with ideal clocks and parasitics estimated from placement up to run 07. Run
08 is the first with a clock tree, hold repair and global routing; its figures
are on global-routing parasitics at SS, as are those of run 09. Later runs give
the stage reached and the parasitics of each figure.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS func
     - TNS func
     - WNS shift
     - hold
     - overflow
     - DRC
     - area (um2)
   * - 01
     - 0594f37, four and two lanes
     - synthesis
     -
     -
     -
     -
     -
     -
     - 15,031 and 13,545 (synthesis)
   * - 02
     - first complete RTL (18:05)
     - detailed placement
     - -462 ps
     - -983 ns
     - +482 ps
     - not judged
     - not routed
     - not routed
     - 15,542
   * - 03
     - as run 02
     - grid, scan repair, shift constraints
     - 
     -
     - -21,891 to +482 ps
     - not judged
     - not routed
     - not routed
     -
   * - 04
     - MAT and TAG decisions from flops (19:35)
     - detailed placement
     - -115 ps
     - -131 ns
     - +420 ps
     - not judged
     - not routed
     - not routed
     - not recorded
   * - 05
     - as run 02
     - each own check on a bad input
     -
     -
     -
     -
     -
     -
     -
   * - 06
     - e474a8b
     - detailed placement
     - -44.5 ps
     - -32.7 ns
     - +470.5 ps
     - not judged
     - not routed
     - not routed
     - 15,313

   * - 07
     - e474a8b, L2 port mapped on its own
     - detailed placement
     - -85.5 ps
     - -37.7 ns
     - +443.5 ps
     - not judged
     - not routed
     - not routed
     - 15,336
   * - 08
     - 53b8232, flow of f992292
     - global route; detailed route stopped
     - -419 ps
     - -369 ns
     - +461.1 ps (placed)
     - -87 ps at SS after 11,410 hold buffers
     - 69,821
     - not routed
     - 16,884
   * - 09
     - 4b5ff98 (frozen), flow of ec7cf81
     - global route (part C); detailed route stopped on off-track macro
       pins
     - -335.2 ps
     - -257.6 ns
     - not judged
     - -131.6 ps at SS after 2,522 hold buffers
     - 29,282
     - not routed
     - 15,982
   * - 10
     - 4b5ff98 (frozen), flow of abf3b2c and d28176b
     - routed, filled, GDS and views; whole sign-off run (FAIL)
     - -348.9 ps (SS, extracted)
     - -325.2 ns
     - +383.4 ps
     - -148.3 ps at FF, 1,896 endpoints
     - 9,223
     - 48,085 router violations; 1,606 DRC markers
     - 12,039 of cells, 3,850 of macros

   * - 11
     - 946bcdf (second freeze, four lanes), flow of 9b218f4 and 1fb2820
     - routed (three rounds), filled, GDS and views; whole sign-off run (FAIL)
     - -496.5 ps (SS, extracted)
     - -662.1 ns
     - +393.2 ps
     - -69.3 ps at FF, 494 endpoints
     - 29,844 (trial 11a: 86,590; trial 11b: 24,616)
     - 74,752 router violations; 6,080 DRC markers
     - 14,463 of cells, 3,850 of macros
   * - 12
     - 946bcdf, flow of ecabedd and 1a7fd44 (release 1.0)
     - ``make signoff``: routed (three rounds), ECO stage failed, filled, GDS and views; whole sign-off run (OPEN)
     - -588.4 ps (SS, extracted)
     - -711.8 ns
     - +378.1 ps
     - -55.1 ps at FF, 604 endpoints
     - 30,484 (trials 12a: 43,972; 12b: 56,733; 12c: 52,125 at placement)
     - 76,083 router violations; 4,702 DRC markers
     - 14,276.6 of cells
   * - 13
     - 946bcdf, flow of 1a7fd44 (release 1.0 rebuilt)
     - one ``make signoff`` on a clean clone of ``v1.0``: routed (three rounds), filled, GDS and views; whole sign-off run (OPEN)
     - -570.9 ps (SS, extracted)
     - -706.9 ns
     - +377.6 ps
     - -54.6 ps at FF, 650 endpoints
     - 30,484
     - 76,258 router violations; 6,281 DRC markers
     - 14,276.6 of cells
   * - 13b
     - 946bcdf, run 12's routed database, ECO of 8993d2e
     - ECO (slew, setup, hold, setup) rerouted in one round, filled, GDS and views; whole sign-off run (OPEN)
     - -1,361.6 ps (SS, extracted)
     - -1,480 ns
     - +379.1 ps
     - -6.1 ps at FF (func), -44.7 ps at SS (shift)
     - 30,484 before the ECO
     - 111,429 router violations; 9,062 DRC markers
     - 14,607 of cells
   * - 13c
     - as 13b, ECO of c2a686e with hold repair alone
     - ECO round ended with one broken net (DRT-0206); not taken further
     - -588.4 ps (ECO estimate)
     - -769.3 ns
     - not judged
     - +10.0 ps (ECO estimate), 609 buffers
     - 30,484 before the ECO
     - 174,118 router violations after the ECO's round
     -
   * - 13d
     - as 13b, ECO of cc8d3a7 with hold repair alone, port nets kept
     - ECO rerouted in one round, filled, GDS and views; whole sign-off run (OPEN)
     - -592.9 ps (SS, extracted)
     - -801.2 ns
     - +378.2 ps
     - functional met; -44.7 ps at SS (shift, scan_in[0])
     - 30,484 before the ECO
     - 97,516 router violations; 7,146 DRC markers
     - 14,471.1 of cells
   * - 14
     - 946bcdf, flow of e70e5c9 (quad pins on the notch's south edge, blockages over the gap and the channels)
     - one ``make signoff``: routed (three rounds), filled, GDS and views; whole sign-off run (OPEN)
     - -663.2 ps (SS, extracted)
     - -528.1 ns
     - +455.4 ps
     - -70.9 ps at FF, 309 endpoints
     - 2,418
     - 60,582 router violations; 3,422 DRC markers
     - 14,221.9 of cells
   * - 14b
     - as 14, run 14's routed database, ECO of e70e5c9 with hold repair alone
     - ECO rerouted in one round; not taken further
     - -663.2 ps (ECO's extraction, before and after)
     - -546.4 ns
     - not judged
     - -4.3 ps (ECO estimate)
     - 2,418 before the ECO
     - 124,889 router violations after the ECO's round
     -
   * - 15
     - 946bcdf, flow of a2b1e37 (macro trunks chosen by timing, one delay buffer fewer above the ungated flops, slew repair in global routing)
     - one ``make signoff`` from the tree on, with run 14's placement: routed (three rounds), filled, GDS and views; whole sign-off run (OPEN)
     - -665.5 ps (SS, extracted)
     - -487 ns
     - +455.8 ps
     - -54.2 ps at FF, 98 endpoints
     - 2,529
     - 60,515 router violations; 3,384 DRC markers
     - 14,386.2 of cells
   * - 15G
     - as 15, run 14's scan-ready database, blend lanes in a placement region
     - global placement stopped with GPL-0305 (the region's target density came out at -0.29)
     -
     -
     -
     -
     -
     -
     -
   * - 15H
     - as 15, run 14's scan-ready database, global placement with reweighting at six overflow points and net weights up to 5
     - global placement, then global routing (``scripts/placement_route_check.tcl``)
     - -327.0 ps (SS, placement)
     - -236.2 ns
     -
     -
     - 7,863 (after placement)
     -
     -
   * - 16
     - 946bcdf, flow of 5edbad5 (as 15, with hold repair after global routing)
     - one ``make signoff`` from global routing on, with run 15's placement and tree: routed (three rounds), filled, GDS and views; whole sign-off run (OPEN)
     - -665.0 ps (SS, extracted)
     - -504.7 ns
     - +455.1 ps
     - -6.7 ps at FF, 5 endpoints; met at SS and TT
     - 2,529
     - 69,778 router violations; 4,423 DRC markers
     - 14,468.2 of cells
   * - 17F
     - 946bcdf, flow of 776bec9 with pins on their tracks at a step of 0.144 um
     - global placement, then global routing (``scripts/placement_route_check.tcl``)
     - -371.6 ps (SS, placement)
     - -255.8 ns
     -
     -
     - 7,566 (after placement)
     -
     -
   * - 17A
     - as 17F, pins at a step of 0.128 um (the macros where runs 14 to 16 had them)
     - global placement, then global routing
     - -371.9 ps (SS, placement)
     - -258.1 ns
     -
     -
     - 7,449 (after placement)
     -
     -
   * - 17B
     - as 17F, pins at a step of 0.096 um (the cache row 18 um further west)
     - global placement, then global routing
     - -390.1 ps (SS, placement)
     - -263.7 ns
     -
     -
     - 246 (after placement)
     -
     -
   * - 17V
     - run 16's routed database, ``flow/vt_recover.tcl`` of 776bec9
     - leakage recovery (39,691 cells one threshold step up)
     - -665.0 ps (SS, extracted)
     - -500.3 ns
     -
     - +2.2 ps at FF (-6.7 ps before)
     -
     -
     -
   * - 17W
     - as 17V, with a margin of -2,000 ps
     - the stage stopped at its guard (setup -665.0 to -920.1 ps)
     -
     -
     -
     -
     -
     -
     -
   * - 17C
     - run 16's placement, ``flow/cts.tcl`` of 776bec9
     - clock tree; 0 clock pins over 60 ps at TT (placement parasitics)
     -
     -
     -
     -
     -
     -
     -

   * - 17H
     - as 17B, global placement with reweighting at six overflow points and net weights up to 5
     - global placement, then global routing
     - -338.3 ps (SS, placement)
     - -206.7 ns
     -
     -
     - 405 (after placement)
     -
     -
   * - 17, first attempt
     - 946bcdf, flow of 776bec9, clean build
     - stopped in the repairs after the tree (DPL-0036, 48 cells unplaced south of the staging buffer)
     - -179.6 ps (SS, placement, before the legalizer)
     - -146.2 ns
     -
     -
     -
     -
     -
   * - 17
     - 946bcdf, flow of 776bec9 to the tree, then e09aa67 (legalizer reach 60 um) and 8c91a1a (leakage recovery that undoes itself), same build folder
     - one clean build: routed (three rounds), filled, GDS and views; whole sign-off run (OPEN); the leakage recovery moved no cell
     - -593.3 ps (SS, extracted)
     - -627.1 ns
     - +459.5 ps
     - -0.6 ps at FF, 4 endpoints; met at SS and TT
     - 13,340
     - 71,691 router violations; 8,363 DRC markers
     - 14,425.2 of cells
   * - 17S
     - as 17 with the staging buffer 8.6 um higher (commit bc5d156)
     - global routing with its repairs (three threads)
     - -389.8 ps (SS, routing parasitics)
     - -381.1 ns
     -
     - +7.9 ps (routing parasitics)
     - 200
     -
     -
   * - 18G
     - as 17S; global routing gives failing nets preference (30% of the nets, derived) and its setup repair ten passes
     - global routing with its repairs on trial 17S's database after the tree (three threads)
     - -520.5 ps (SS, routing parasitics; -363.1 ps right after routing)
     - -338.5 ns
     -
     - +10.0 ps
     - 200
     -
     -
   * - 18G3
     - as 18G with a second setup repair after the hold repair
     - as 18G
     - -377.0 ps (SS, routing parasitics)
     - -383.0 ns
     -
     - +10.0 ps
     - 200
     -
     -
   * - 18L
     - as 18G3, and every wire bounded to 50 um in the electrical repairs (6,489 more buffers after placement)
     - stopped in global routing's repairs (three threads, from run 18's chain-stitched database)
     - -446.9 ps (SS, routing parasitics, right after routing; -130.1 ps after the repairs after the tree)
     - -410.8 ns
     -
     - -80.1 ps (before hold repair)
     - 4,054
     -
     - 19,525 with macros, after the tree
   * - 18D
     - as 18 with the placement target at 50% instead of 60%
     - global placement (12 threads), stopped: the placer raised the target to 0.73 and 0.773 either way (GPL-0302) and wrote the same database as run 18, byte for byte
     - -378.9 ps (SS, placement, as run 18)
     - -247.7 ns
     -
     -
     -
     -
     -
   * - 18P
     - run 18's placement
     - global routing right after global placement (three threads)
     - -378.9 ps (SS, placement)
     - -247.7 ns
     -
     -
     - 272
     -
     -
   * - 18B
     - as 18 without the soft blockage over the gap between the macro groups
     - global routing right after global placement (12 threads)
     - -435.8 ps (SS, placement)
     - -290.9 ns
     -
     -
     - 4,830
     -
     -
   * - 18
     - 946bcdf, flow of commit bc5d156 (staging buffer raised), clean build of f100564
     - one clean build: routed (three rounds), filled, GDS and views; whole sign-off run (FAIL on the stale clocks row, then OPEN after commit bc23519); the leakage recovery moved 41,818 cells
     - -454.4 ps (SS, extracted)
     - -521.4 ns
     - +200.9 ps
     - +0.6 ps at SS, +0.9 ps at FF; met at every corner
     - 200
     - 60,373 router violations; 4,336 DRC markers
     - 14,569.5 of cells
   * - 19D
     - run 18's database after global routing, flow of commit bc5d156
     - detailed routing, extraction, leakage recovery, final and GDS again from run 18's global-routing database (12 threads, in a folder of its own)
     - -454.4 ps (SS, the leakage recovery's own timing; as run 18)
     - -522.0 ns
     -
     - +0.6 ps (as run 18)
     -
     - 63,105 router violations (as run 18)
     - routed, leakage-recovered and final databases, DEF and netlist byte for byte as run 18's; SPEF and GDS differ only in their date fields
   * - 19A
     - run 18's tree; global routing with resistance-aware layer assignment on the first route only
     - global routing's setup repair (one thread), stopped
     - -298.2 ps (SS, routing parasitics; -234.8 ps right after routing, -438.7 ps after the slew repair's reroute)
     - -304.0 ns
     -
     - -11.3 ps (before hold repair)
     - 196
     -
     -
   * - 19B
     - as 19A with the CUGR router in place of FastRoute
     - stopped in the slew repair's reroute (RSZ-0074, a route tree without one of its pins)
     - -617.6 ps (SS, right after routing)
     - -416.7 ns
     -
     -
     - 95,691 (wire overflow)
     -
     -
   * - 19C
     - as 19A with preference for the 30% failing nets on the first route
     - global routing's setup repair (one thread), stopped
     - -526.5 ps (SS; -187.3 ps right after routing)
     - -277.0 ns
     -
     - -8.2 ps (before hold repair)
     - 200
     -
     -
   * - 19E
     - as 19A, with resistance-aware assignment on every incremental reroute too
     - global routing with its repairs (one thread)
     - -311.4 ps (SS, routing parasitics; -240.5 ps after the slew repair)
     - -250.6 ns
     -
     - +10.0 ps
     - 196
     -
     - 18,501 with macros
   * - 19F
     - as 19E with preference for the 30% failing nets on every route (commit c7a603e)
     - global routing with its repairs (one thread)
     - -247.3 ps (SS, routing parasitics; -239.7 ps after the slew repair, -158.3 ps after the setup repair)
     - -126.6 ns
     -
     - +9.9 ps
     - 200
     -
     - 18,509 with macros
   * - 19H
     - as 19F with a second setup repair after the hold repair
     - global routing with its repairs (one thread)
     - -206.4 ps (SS, routing parasitics)
     - -127.9 ns
     -
     - +9.9 ps
     - 200
     -
     - 18,513 with macros
   * - 19P
     - as 18 with global placement's timing-driven buffering kept virtual (``-keep_resize_below_overflow 0``), global routing as 19F
     - global routing's setup repair (two threads), stopped
     - -228.7 ps (SS, routing parasitics; -392.6 ps right after routing; -177.4 ps after the repair after placement, against -63.0 ps)
     - -303.1 ns
     -
     - -25.2 ps (before hold repair)
     - 6,115
     -
     - 16,104 with macros after placement (17,059), 17,615 after the tree's repairs (18,411)
   * - 19
     - 946bcdf, flow of commit c7a603e (timing-driven global routing), clean build
     - one clean build: routed (three rounds), filled, GDS and views; whole sign-off run (OPEN); the leakage recovery moved 43,202 cells
     - -386.6 ps (SS, extracted; TT -136.9 ps, FF +1.7 ps)
     - -371.5 ns
     - +191.1 ps
     - -0.95 ps at SS, -0.09 ps at FF (one endpoint)
     - 200
     - 81,779 router violations; 7,417 DRC markers
     - 14,548.6 of cells
   * - 20V
     - 19's routed database, leakage recovery with the clock cells kept by their database names (commit fadf75a)
     - leakage recovery and hold repair (two threads)
     - -386.6 ps (SS, extracted; the recovery's own timing)
     - -383.1 ns
     -
     - +5.2 ps (19's recovery: -1.0 ps)
     -
     -
     - leakage at SS 2.980 to 2.600 mW, 42,714 cells moved; register skew 62.3 ps at SS
   * - 20E
     - 19's recovered database, hold repair before the clock-cell fix
     - hold repair (two threads)
     - -386.6 ps (SS, extracted)
     - -371.5 ns
     -
     - -1.0 to +2.2 ps (the launching register and one clock buffer at RVT)
     -
     -
     -
   * - 20K
     - 19's global-routing and routed databases, parasitics alone changed
     - timing on global routes, on detailed wires with the platform's RC and with extracted capacitance, on the extraction (two threads)
     - -247.3, -278.5, -416.0, -386.8 ps (SS)
     - -126.6, -169.0, -413.5, -383.4 ns
     -
     -
     -
     -
     - extracted capacitance on M4 to M7 1.14 to 1.56 times the platform's
   * - 20R
     - 946bcdf, flow of commit d303176 (the fitted layer capacitance in every estimate), from synthesis
     - global routing with its repairs (three threads)
     - -395.4 ps (SS, routing parasitics with the fitted capacitance; run 20's database on the same: -326.0 ps)
     - -310.3 ns (run 20's: -254.1 ns)
     -
     - +8.3 ps
     - 159
     -
     - 18,813 with macros
   * - 20A
     - run 20's placement, the fitted capacitance from the tree on
     - global routing with its repairs (eight threads)
     - -317.8 ps (SS, routing parasitics with the fitted capacitance)
     - -325.9 ns
     -
     - +7.5 ps
     - 222
     -
     - 18,605 with macros
   * - 20B
     - run 20's tree, global routing with the fitted capacitance
     - global routing with its repairs (four threads)
     - -358.3 ps (SS, routing parasitics with the fitted capacitance)
     - -373.7 ns
     -
     - +9.8 ps
     - 214
     -
     - 18,594 with macros
   * - 20
     - 946bcdf, global and detailed routing at commit 0383def (19H's second setup repair, six routing rounds), the rest at fadf75a; 19's files up to the tree's repairs
     - routed (six rounds), filled, GDS and views; whole sign-off run (OPEN)
     - -421.5 ps (SS, extracted; TT -172.0 ps, FF -37.7 ps)
     - -427.9 ns
     - +188.3 ps
     - +22.7 ps at SS, +4.3 ps at FF (passes)
     - 200
     - 32,738 router violations; 1,947 DRC markers
     - 14,553.0 of cells
   * - 21S
     - 20's routed database, setup repair by threshold swaps (commit b31e981), then the leakage recovery and the hold repair
     - hold repair (three threads)
     - -362.9 ps (SS, extracted; the stages' own timing)
     - -277.9 ns
     -
     - +4.3 ps
     -
     -
     - 8,924 cells down a step; leakage at SS 2.990 mW after the recovery (run 20: 2.630 mW)
   * - 21G
     - the two swap stages' guards on bad inputs (copies with the swap reversed or unguarded)
     - both stopped on their guards (two threads)
     - -944.9 and -420.4 ps
     -
     -
     -
     -
     -
     - no database written
   * - 21C
     - 20's routed database, the tree's 52 delay buffers at SLVT (SS alone)
     - timing only
     - -400.2 ps (SS, extracted)
     - -397.0 ns
     -
     - +17.1 ps at SS
     -
     -
     - not in the flow
   * - 21M
     - 20's router markers, cells, pins and guides binned at 10 um
     - analysis only
     -
     -
     -
     -
     -
     - 27,749 markers in the report, 97.5% in two patches
     -
   * - 21T
     - 20's placement, the tree with BUFx12 as its root buffer
     - global routing with its repairs (three threads)
     - -212.0 ps (SS, routing parasitics)
     - -159.4 ns
     -
     - +5.7 ps
     - 189
     -
     - 18,115 with macros; not in the flow
   * - 21P
     - 20's scan database, region capacity reductions, a 65% density cap over the two patches and padding on five AO and OA masters
     - stopped after the first global route (three threads)
     - -388.2 ps (SS, first global route)
     - -479.1 ns
     -
     - -41.0 ps
     - 3,800
     -
     - failed; not in the flow
   * - 21
     - 946bcdf, flow of commit b31e981 (the setup repair by threshold swaps); clean clone, one ``make signoff``
     - routed (six rounds), filled, GDS and views; whole sign-off run (OPEN)
     - -362.9 ps (SS, extracted; TT -141.1 ps, FF -27.6 ps)
     - -277.9 ns
     - +188.3 ps
     - +22.7 ps at SS, +4.3 ps at FF (passes)
     - 200
     - 32,738 router violations; 1,947 DRC markers
     - 14,553.0 of cells; every stage file to the routed database byte for byte run 20's
   * - 22S
     - df99d45, the quad pins split over both inner edges of the notch (``quad_color`` on the west one)
     - global routing with its repairs (three threads)
     - -261.8 ps (SS, routing parasitics)
     - -193.3 ns
     -
     - -0.25 ps
     - 632 (294 right after global placement)
     -
     - 18,433 with macros; not in the flow
   * - 22
     - df99d45 (register writes wait for an empty intake buffer, ``reg_ack`` from a flop), flow of b31e981; clean clone, one ``make signoff``
     - routed (six rounds), filled, GDS and views; whole sign-off run (OPEN)
     - -253.1 ps (SS, extracted; TT -41.1 ps, FF +58.7 ps)
     - -166.7 ns
     - +264.7 ps
     - +20.5 ps at SS, +3.3 ps at FF (passes)
     - 322
     - 36,999 router violations; 2,158 DRC markers
     - 14,406.2 of cells; a wire 4 nm into the notch
   * - 23E
     - df99d45; run 22's routed database through an ECO stage (commit 19d51d8) that adds the rail stacks and the notch's band and routes 78 nets again in one round
     - ECO's detailed routing (12 threads); withdrawn
     -
     -
     -
     -
     -
     - 140,424 router violations against 37,091
     -
   * - 23
     - df99d45, flow of 2a3ac76 (rail stacks and the notch's band ahead of detailed routing); run 22's database from global routing on
     - routed (six rounds), filled, GDS and views; whole sign-off run (OPEN)
     - -263.2 ps (SS, extracted; TT -60.9 ps, FF +39.1 ps)
     - -174.2 ns
     - +264.7 ps
     - +20.4 ps at SS, +2.9 ps at FF (passes)
     - 322
     - 37,543 router violations; 2,036 DRC markers
     - 14,406.2 of cells; the notch clear

CI runs ``make ci`` on every landing; its last run is given in the README.
