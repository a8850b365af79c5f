Verification
============

The testbench ``rop_tb`` drives ``rop_slice`` through its ports only and
checks it against the reference model ``rop_model``, which holds every block
as per-sample colors and applies the slot rule of the interface chapter. An L2
model on the bench's side returns credits and answers reads in any order with
random latency, and checks the format and data of every L2 write against the
model. Register writes whose order against the quad stream is free are kept
as every order the rule allows, until the L2 traffic shows which one was
taken. A watchdog ends a run after 2 ms of simulated time.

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
     - opaque writes and one-pass blends over a resident set, 30% of quads
       to the previous quad address; prints ``opaque_throughput_pct``; the
       latency probe through misses
   * - ``partial``
     - opaque writes at a quarter of the peak rate, at most two fragments
   * - ``idle``
     - the clock running with no quads; no counter may move
   * - ``misses``
     - more blocks than tags, write-backs in both formats, a core reset
       cutting the write-back of a three-plane block
   * - ``expand``
     - the pool filled, expansion, quads to expanded blocks, slot return
       and refills
   * - ``hazards``
     - every pair of operations on one quad address at distances 1 to 7,
       block-state pairs, clears and resolves next to each quad of their
       block
   * - ``resolve``
     - resolves of blocks in every format
   * - ``registers``
     - every register, writes during multi-pass blends, resolves and
       clears, all 64 blend-factor pairs
   * - ``resets``
     - each reset alone in mid-traffic, both together, at the minimum
       lengths, from random starts, in each cycle of a register transfer,
       an access in the first cycle after each reset, test mode, a core
       reset cutting an expansion
   * - ``random`` (seeds 1 and 2)
     - random mixes of every operation over hot and wide block sets, random
       credits and latency

The twelve runs take 3.3 s of simulation together in sign-off's bench check.
The latency from acceptance to write is asserted inside ``rop_scoreboard``
(6 + c, at most 10 for every quad with c of four or less that nothing held),
because no port shows the SRAM write. That assertion runs on RTL only.

Mutants
-------

Sign-off's mutant check passes with 26 of 30 mutants caught over all modules
and 18 of 20 in control logic (commit of the torn-block tests). These
survivors have no test yet:

.. list-table::
   :header-rows: 1

   * - place
     - why no port shows it
   * - ``rop_tags.sv:107``, bit 0 of the hit age stuck at 1
     - the victim order changes only when two ages become equal, which no
       test reaches
   * - ``rop_l2_port.sv:483``, a one-plane fill also loads plane 1
     - nothing reads plane 1 of a one-plane block
   * - ``rop_cache_data.sv:174`` and ``:207``, extra plane 1 and pool read
       enables
     - extra reads change no data; only the SRAM enable check of the power
       runs sees them
   * - ``rop_blend_dispatch.sv:240`` and ``rop_scoreboard.sv:551``
     - not yet analyzed

Known gaps
----------

* The SRAM enables and the SRAM write cycle are not visible at any port.
  The partial-load enable check belongs to the power runs, which have not
  been run.
* The scan ports are never exercised, and ``scan_out`` is not checked. The
  scan shift simulation is still to be written.
* Verilator simulates two states, so unknown values are not checked. The
  four-state check after reset is still to be written.
* ``MISS_COUNT`` and ``EXPAND_COUNT`` are checked within ranges only.
* The bench prints both throughput figures but does not fail on them; the
  goals of 95 are judged by sign-off.
* Up to 63 outstanding credits are reached only when a random seed draws
  them.
* The gate-level runs have not been run. Coverage passes with 99.4% of
  lines and 98.4% of branches (sign-off coverage check, commit c994d01).
