Verification
============

The testbench ``rop_tb`` drives ``rop_slice`` through its ports only and
checks it against the reference model ``rop_model``, which holds every block
as per-sample colors and applies the slot rule of the interface chapter. An L2
model on the bench's side returns credits and answers reads in any order with
random latency, and checks the format and data of every L2 write against the
model. It learns of a core reset only from ``l2_active``, as a partner must.
Register writes whose order against the quad stream is free are kept as every
order the rule allows, until the L2 traffic shows which one was taken. A
watchdog ends a run after 2 ms of simulated time.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - ``workload``
     - sustained blends of three or four fragments a pixel over a resident
       set, every lane busy and the pool in use; prints
       ``blend_throughput_pct`` and the held cycles; the power run
   * - ``peak``
     - opaque writes and blends of at most four fragments over a resident
       set, 30% of quads to the previous quad address; prints
       ``opaque_throughput_pct``; the latency probe through misses; the
       single-fragment blend stream
   * - ``partial``
     - opaque writes at a quarter of the peak rate, at most two fragments
   * - ``idle``
     - the clock running with no quads; no counter may move
   * - ``misses``
     - more blocks than tags, write-backs in both formats, 32 clears of new
       blocks in a row with every tag valid, the fill probe, a core reset
       cutting the write-back of a three-plane block
   * - ``expand``
     - the pool filled, expansion, quads to expanded blocks, slot return
       and refills
   * - ``hazards``
     - every pair of operations on one quad address at distances 1 to 7,
       block-state pairs, clears and resolves next to each quad of their
       block, and the directed tests S1 and S2 below
   * - ``resolve``
     - resolves of blocks in every format
   * - ``registers``
     - every register, writes during multi-pass blends, resolves and
       clears, all 64 blend-factor pairs, the directed test S4, and the
       register order case: writes of ``BLEND_STATE`` and
       ``BLEND_CONSTANT`` requested about 5 ns after the transfer of a blend
       that expands its block with the pool full, while the blend waits
       behind two quads of an expanded block, at read latencies of 4, 9, 16
       and 23 cycles with one to three credits; the blended samples must
       take the old value, and ``quad_ready`` must fall before the expanded
       block's reads return
   * - ``resets``
     - each reset alone in mid-traffic, both together, at the minimum
       lengths, from random starts, in each cycle of a register transfer,
       an access in the first cycle after each reset, test mode followed by
       a core reset, a core reset cutting an expansion, and the directed
       test S3; both resets at their minimum lengths started up to 30
       ``clk`` cycles apart in either order, four times
   * - ``random`` (seeds 1 and 2)
     - random mixes of every operation over hot and wide block sets, random
       latency, and a random credit count that a core reset applies before
       the traffic

The ``resets`` and ``random`` runs power up with each reset held for exactly
its minimum length (16 ``clk`` and 8 ``reg_clk`` cycles). The other runs hold
both resets low for about 50 ``clk`` cycles.

The L2 side gives a new credit set only after a core reset (interface
chapter, section L2 port). The ``random`` run therefore draws its L2 settings
first and then applies a core reset of the minimum length, and it fails unless
the slice holds exactly the drawn count before the traffic starts. Seed 1
draws 4 credits and seed 2 draws 8. In the ``resets`` run the L2 side gives
the largest set, 63 credits, from the first core reset in mid-traffic until
the reset of 200 cycles, so that S3 below starts with all 63 in the slice.

The twelve runs take 2.7 s of simulation together in sign-off's bench check
(the bench, coverage and mutant check of the last row under `Mutants`_) (figure ``rtl_simulation_s``). The latency from acceptance to write
is asserted inside ``rop_scoreboard`` (6 + c, at most 10 for every quad with c
of four or less that nothing held), because no port shows the SRAM write.
That assertion runs on RTL only.

Throughput
----------

The ``workload`` and ``peak`` runs measure throughput over a window that
leaves out the first and last 64 quads of the stream, so that a quad always
waits at the pins. The figure is the sum of the ideal intake cycles of the
quads in the window, divided by the cycles from the first quad's transfer to
the last one's, where the last quad counts one cycle. The ideal follows the
rate that the requirements state, and not ``BLEND_LANES``:

* an opaque write takes one cycle;
* a blend of f fragments takes ceil(f / 4) cycles, at least one, with
  fragments counted as (pixel, old slot) pairs by the interface chapter.

A slice with fewer than four lanes therefore shows a figure below 100%.
Sign-off judges both figures against the goal of 95, and the bench itself does
not fail on them.

The ``peak`` run ends with a directed check of the stated peak rate for
blends. Sixteen blocks are written with one slot in every pixel, and 640
blends covering all 16 samples of a quad are sent back to back to random
quads of those blocks, 30% of them to the previous quad address. Each blend
has exactly one fragment in each of its four pixels, which the bench confirms
from the model before it sends the quad. The 512 quads after the first 64
must transfer in 512 consecutive cycles, with no cycle of ``quad_ready`` low
between them, or the run fails. The run prints the stall cycles as
``single_fragment_stall_cycles``, which is 0 on the RTL.

Directed tests
--------------

The four cases of the second review (design review chapter, section Second
review) each have a directed test. Every result is checked through the L2
writes, most of them by a resolve of the block right after the case.

.. list-table::
   :header-rows: 1
   :widths: 6 14 80

   * - case
     - run
     - what the test does
   * - S1
     - ``hazards``
     - Blends to one quad one, two and three cycles apart, with one-pass
       blends to other quads between, in four coverage pairs (equal, in
       place, the younger covering more pixels, the younger covering fewer).
       The transfer distance is checked, then the block is resolved.
   * - S2
     - ``hazards``
     - An opaque write to a quad, a write elsewhere, two blends of 16
       fragments to another block, then an opaque write to the first quad,
       transferred on five consecutive cycles, with three coverages of the
       last write. The last quad waits in RDT while the first leaves WR+2.
   * - S3
     - ``resets``
     - A core reset of an idle slice that holds all 63 credits, then a miss;
       fills outstanding into a core reset of 200 cycles, in which the L2
       model drains, then a miss. ``l2_active`` is checked against the edges
       that the interface chapter gives.
   * - S4
     - ``registers``
     - Writes of ``BLEND_STATE``, ``CLEAR_COLOR`` and ``RESOLVE_BASE``
       requested while a quad waits at TAG for its miss and a blend, clear
       or resolve waits in the intake buffer. The model takes every quad
       transferred before ``reg_req`` rose under the old value.

The fill probe in the ``misses`` run resolves two clean blocks after a miss,
one of one plane and one of two, and requires the first resolve write of the
one-plane block to follow its last fill response sooner. A fill reads one
staging entry for each plane in use of each quad, so the difference is four
cycles (35 and 39 cycles on the RTL). The interface gives no fill time, so
this check rests on the fill engine's schedule and must be revised with it.

Tests seen failing
------------------

Each directed test of S1 and S2 was run once against a design broken at the
rule that it covers, in a scratch copy of the repository. The sections of the
``hazards`` run before the directed tests were skipped in that copy, so each
failure below comes from the directed test itself. In the whole bench the
same breaks also fail in other runs.

.. list-table::
   :header-rows: 1
   :widths: 30 8 40 22

   * - break
     - test
     - first failure
     - other runs that fail
   * - BL1 register takes no lane results (``rop_blend_dispatch``,
       ``merge_hit`` tied low)
     - S1
     - ``check failed at 1748.500 ns: resolve write to ce738cd is
       ...7763ad8a, expected ...7156a875``
     - every run but ``partial`` and ``idle``
   * - BL2 and MRG registers take no lane results (``rop_blend_collect``,
       ``bl2_hit`` and ``mrg_hit`` tied low)
     - S1
     - ``check failed at 1674.500 ns: resolve write to ce738cc is
       ...6f7dfc9c..., expected ...658cfb8d...``
     - every run but ``partial`` and ``idle``
   * - MRG register alone takes no lane results (``mrg_hit`` tied low)
     - S1
     - ``check failed at 1670.500 ns: resolve write to ce738cc is
       ...9664979b..., expected ...91649299...``
     - every run but ``partial`` and ``idle``
   * - BL1 destination ignores the lane result register (``current`` always
       from ``bl1_planes``)
     - S1
     - ``check failed at 1461.500 ns: resolve write to ce738cd is
       ...a9d49c3e, expected ...a4d29c42``
     - ``peak``, ``resets``, both ``random``
   * - no read again in RDT after a write to the waiting quad
       (``rop_cache_data``, ``reread`` tied low)
     - S2
     - ``check failed at 2094.500 ns: resolve write to d0127a3 is
       ...9062ba4140, expected ...aaf882d176b1``
     - ``workload``, ``registers``, both ``random``

The check that the ``random`` run's slice holds its drawn credit count was
seen failing on a scratch copy of the bench without the core reset that
applies the draw (``check failed at 58.500 ns: stimulus did not reach the
drawn credit count in the hands of the slice``, seed 1, which draws 4 credits
and was given 16).

The single-fragment check was seen failing on the RTL with ``BLEND_LANES``
set to 2 (``512 single-fragment blends took 1023 cycles``). Run 05 of the run
records gives that run with both throughput figures before and after the
change of ideal.

The break of the MRG register alone was at first not caught by S1, which then
tested distances 2 and 3 only. At distance 1 the older blend's results reach
the younger quad only in its move from BL2 to MRG, so distance 1 was added to
the test. The fill probe was seen failing on a fill engine that loads plane 1
of every compressed block (``a fill of one plane takes 39 cycles to its
resolve write, one of two planes 39``).

Mutants
-------

Sign-off's mutant check was run with ``signoff run signoff/rop_slice.toml
--only mutants -j 3`` on the two-lane RTL of commit 37f2148, once with the
bench of that commit and once with the fill probe and S1 at distance 1 added.
It was run again, together with coverage (``--only mutants,coverage -j 3``),
on the four-lane RTL of commit 0825ca1 with the bench of commit e7b6f9c. The
four lanes change the RTL that Yosys reads, so that run drew other mutants.
The latest runs (``--only bench,coverage,mutants -j 3``) are on the RTL of
commit c5b9aa6, first with the bench of that commit and then with the clears
of the ``misses`` run, the credit reset of the ``random`` run and the 63
credits of the ``resets`` run added, the last with the register order case
inside the ``registers`` run (the RTL of c5b9aa6 is that of df99d45). Each draw is 30 mutants over all modules
and 20 in control logic, after the check had replaced those that it proved
equivalent.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - caught of 30, all modules
     - caught of 20, control logic
     - proved equivalent
     - time
   * - two lanes, bench of commit 37f2148
     - 27
     - 18
     - 2
     - 456 s
   * - two lanes, with the fill probe and S1 at distance 1
     - 28
     - 18
     - 2
     - 380 s
   * - four lanes, bench of commit e7b6f9c
     - 27
     - 17
     - 2
     - 715 s
   * - commit c5b9aa6, its own bench
     - 27
     - 16
     - 2
     - 804 s
   * - commit c5b9aa6, with the clears, credit reset and 63 credits
     - 27
     - 17
     - 2
     - 858 s
   * - as above, the register order case inside the ``registers`` run
     - 27
     - 17
     - 2
     - 881 s

The bars are 26 of 30 and 14 of 20. The runs on the RTL of commit c5b9aa6
drew the same mutants. The survivors of the run with the bench of that commit and their
status, with the places as sign-off names them in that RTL:

.. list-table::
   :header-rows: 1
   :widths: 28 60 12

   * - place
     - reasoning
     - status
   * - ``rop_tags.sv:117``, bit 0 of the hit age stuck at 1
     - The 32 ages are always a permutation of 0 to 31: reset loads each
       tag's number, and a touch, which comes only with a hit, sets the hit
       tag to 0 and adds one to every tag younger than it. With an even hit
       age h the mutant also admits age h to the increment, but only the hit
       tag holds h, and it is set to 0 first. The update is the same in
       every reachable state. Sign-off's proof starts from zeros, where all
       ages are equal, so it cannot use this.
     - equivalent
   * - ``rop_cache_data.sv:266``, ``pool_read`` set for a read of two
       planes or more
     - Planes 2 and 3 of the read data registers are also loaded after a
       read of a block of two planes, with pool macro outputs that the read
       did not enable. Such a quad names no slot in them, and a younger
       quad that forwards from it takes its mask as well. Only the values of
       plane entries that no sample names change.
     - no test can see it
   * - ``rop_reset_copy.sv:13``, the copy of the core reset in
       ``u_collect_reset`` inverted
     - That copy reaches only the clock gates of ``rop_blend_collect``,
       whose flops have no reset. Inverted, it holds every gate of the BL2,
       MRG, WR, WR+1, WR+2 and resolve registers open outside a core reset.
       These stages never stall, so each register is read only in the cycle
       after a load that its enable also makes, and WR+1 and WR+2 only in
       the cycles that ``wr1_load`` and ``wr2_load`` select. Planes 2 and 3
       of a quad with no slot above 1 take other values, which no sample
       names. Only power changes.
     - equivalent
   * - ``rop_slice.sv:608``, ``load_blend`` stuck at 1
     - The lane job registers of BL1 are also loaded for opaque writes,
       clears and resolves. Such a quad has no fragment bit set and a count
       of zero, so every lane stays idle and the stale jobs are never read.
       BL1 takes no quad while a blend holds it, so a blend's own jobs are
       never overwritten. The enable only saves power.
     - equivalent
   * - ``rop_cache_data.sv:213``, pool plane 2 read (upper half) for every
       read
     - The extra read changes only the macro output of a plane that the
       block does not use. MAT passes that word on as plane entries that no
       sample names. Such entries are written back when the block later
       gains the plane, and the interface lets them hold any value, so no
       specified port value changes. The SRAM enable check of the power runs
       flags a read of a plane above the block's planes in use.
     - no port test, caught by the SRAM enable check
   * - ``rop_tags.sv:191``, the block address of tag 25 written when the
       tag is not written, and kept when it is
     - A fill rewrites the address in the cycles before its tag write, so
       only a clear that takes tag 25 leaves the old address in a valid tag.
       The clear then misses again on the same least recently used tag
       without end. No run had cleared a new block while tag 25 was the
       victim.
     - caught by the clears of the ``misses`` run
   * - ``rop_scoreboard.sv:641``, ``tag_write_tag`` raised for every
       ``cmd_done``
     - The extra pulses come at the end of a write-back (``WRITEBACK``) and
       of an expanded quad's reads (``READ``). In both states the pipeline
       has drained and the sequencer is outside ``EVICT``, ``FILL`` and
       ``EXPAND``, so ``tag_write_hint`` is low and the clock gate of every
       tag entry is closed. In the first cycle of a core reset the gates are
       open, but the same edge clears every valid bit, and a tag's address
       is written again before the tag is valid. No tag that is read
       changes.
     - equivalent

The ``misses`` run ends its traffic with 32 clears of new blocks in a
row while every tag is valid, so each tag in turn is evicted by a clear and
gets no fill. A quad and a resolve of each cleared block follow. Every
mutant of the table was applied to a scratch copy of the RTL (each behind a
plusarg of the copy), and every run of the bench was made on each.
The mutant of line 191 fails the ``misses`` run (``check failed at
117189.000 ns: quads not accepted: 90 left, quad_ready 0``) and passes the
other runs. The other six pass every run, as the reasoning above expects.
The equivalences are reasoned from the RTL and not proved.

The SRAM enable check was run again on the mutant of line 213, in that
scratch copy, with the sources and runs of ``make sram-enables`` (its RTL
part, without the comparison with a netlist trace). It fails on the
``partial`` run (1,320 violations) and the ``idle`` run (188), the first being
``SRAM ENABLE VIOLATION at 386.500 ns: u_pool2_hi read for a block of 1
planes``. On the unchanged RTL, and with the mutant of line 266, both runs
pass with 0 violations. No test catches the mutant of line 266.

Intake ``empty`` without its split term
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fault of ``rop_intake`` in which ``empty`` drops its ``split_left`` term
(``assign empty = count == '0;``) survives every run. The formal check
``formal/intake_empty.sby`` proves it equivalent: on ``rop_intake`` alone,
``empty`` equals ``count == 0`` in every state reachable from a reset, so the
buffer never runs empty while a clear or resolve is still being split. The
scoreboard is replaced by the rules that it keeps for ``retire`` and
``replay``, and every other input is free:

* a quad retires only after it has left TAG, and before it is retired or
  replayed;
* a replay drops every quad past TAG;
* ``retire`` and ``replay`` never come in one cycle, and both are low in the
  cycle after a reset;
* ``tag_advance`` comes only with ``tag_valid``.

These rules are read from ``rop_scoreboard`` and are not proved. The clock
gates are taken as open, which changes only data registers that the property
does not read. The ``prove`` task (``abc pdr``) passes, and the ``cover`` task
reaches a retire while a block is split (step 5) and a full buffer while a
block is split (step 10). ``make formal`` runs both tasks, and ``make ci``
runs it (41 s on this machine beside a layout run). It was seen failing on a copy of the intake whose
split also waits while a register write stops the intake (``&& !stop`` added
to ``split_write``): a resolve is transferred as the stop rises, its first
quad retires, and the buffer is empty with three quads still to split (failed
assertion at step 6).

Coverage
--------

Sign-off's coverage check passes on the RTL of commit c5b9aa6 with the bench
given last under `Mutants`_, in the same run:

.. list-table::
   :header-rows: 1

   * - measure
     - covered
     - bar
   * - lines
     - 99.45% (1,277 of 1,284)
     - 90%
   * - branches
     - 98.41% (556 of 565)
     - 90%

What is not reached lies in ``rop_l2_port`` (the resolve beat at lines 383 to
385, the arms that wait for a staging grant or a queue push at lines 527,
581, 648, 660 and 682, and a default state arm at line 594) and in
``rop_scoreboard`` (the arm at line 515 and a default state arm at line 519).
The bench of commit c5b9aa6 reaches the same lines and branches. On the
four-lane RTL of commit 0825ca1 it was 99.45% of lines (1,272 of 1,279) and
98.40% of branches (554 of 563), and on the two-lane RTL of commit 37f2148
99.45% of lines (1,259 of 1,266) and 98.43% of branches (565 of 574).

Netlist checks
--------------

The project's own checks on netlists, run on run 23's final netlist and its
extracted parasitics (RTL of commit df99d45) inside ``make signoff``. Each was
first seen failing on a broken copy of a netlist or an injected enable; the
commands are in the run records.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - scan shift through every chain
     - ``make scan-sim NETLIST=...``
     - pass: chains traced from the netlist (hold buffers included) equal the
       flow's chain list, no chain ends on a synchronizer's first stage, and
       2,433 shift cycles come out of all 16 chains (12,013 flops)
   * - four states after reset (Icarus)
     - ``make xcheck NETLIST=...``
     - pass: no control output unknown in 1,000 ``clk`` and 200 ``reg_clk``
       cycles after the minimum resets, starting from unknown flops
   * - outputs given as from a flop
     - ``make flop-outputs NETLIST=...``
     - pass: ``quad_ready``, ``l2_req_valid``, ``l2_active`` and ``reg_ack``
       are flop outputs with only buffers and inverters after them (on the
       final netlist in ``make signoff``, on the synthesized netlist in CI)
   * - SRAM enables
     - ``make sram-enables``
     - pass on the partial and idle runs, 0 violations, the netlist's macro
       accesses (12,310 and 1,904) in the same cycles and words as the RTL's
   * - power ratios (SS, extracted)
     - ``make power-ratios NETLIST=...``
     - fail: idle 18.8% of full load against 15%; partial 39.0% against 40%
       passes

Sign-off's gate-level check passes on the synthesized netlist and on the
netlist after the tree (24 of 24 runs, from three random starts and from all
ones), and its equivalence checks prove that netlist equal to the synthesized
one and to the RTL.

Known gaps
----------

* The SRAM enables and the SRAM write cycle are not visible at any port, and
  the bench may not look inside the slice. The SRAM enable check of the
  power runs (``make sram-enables``) judges the enables.
* The scan shift simulation (``make scan-sim``) and the four-state check
  after reset (``make xcheck``) run on netlists outside the bench.
* Verilator simulates two states, so the bench checks no unknown values.
* ``MISS_COUNT`` and ``EXPAND_COUNT`` are checked within ranges only.
* The bench prints both throughput figures but does not fail on them, and
  sign-off judges the goals of 95. Only the single-fragment blend stream of
  the ``peak`` run fails the bench on a missed rate.
* The ``random`` runs draw 4 credits (seed 1) and 8 (seed 2), so their
  traffic never meets the largest credit set. The slice holds all 63 credits
  only in the ``resets`` run, around S3, and no run measures how many it
  spends at once there. With the count forced to 63 in a scratch copy of the
  bench, both random seeds pass and spend at most 9 credits at once, as many
  as one fill takes.
* The equivalent mutants of the Mutants section are reasoned from the RTL.
  Only the intake's ``empty`` without its split term is proved, and that
  proof rests on the scoreboard's rules for ``retire`` and ``replay``.
* No gate-level run of the bench has been made on a routed netlist, and the
  frozen RTL's netlist has not been through the gate-level checks.
* Test mode bypasses every unit's reset copy, so about 22 stuck-at faults at
  the copies and their bypass multiplexers cannot be observed by scan. The
  bypass keeps the reset straight from the pin during capture, and the RTL
  is frozen, so it stays as it is.
* The test-mode case of the ``resets`` run checks only that ``quad_ready``
  and ``reg_ack`` fall one edge into each reset. It checks neither the rise
  nor the exit from test mode with scan data in the copies, because the
  bench shifts no chains.
* No run reads a register whose acknowledge is already on its way when a
  core reset starts, and the read data of such a read are undefined.
