Protocol models
===============

Two Murphi models check the ordering rules of the slice before and beside the
RTL. ``model/l2_messages.m`` holds the messages between the slice and the L2.
``model/pipeline.m`` holds the pipeline from TAG to WR+2, cycle by cycle, with
the tags, the scoreboard, forwarding, the pool free list, expansion and replay.
Both are run by ``make model`` with rumur, whose C output is compiled with
``cc -O2 -mcx16``. Each run must end in under five minutes, and ``make model``
fails when a model reports an error, a deadlock, a liveness failure, a cover
point that was never reached, or runs past that limit. The target is not part
of CI.

Each model is as small as it can be while two requests still meet on one
address or resource. Fields that hold nothing (a stage without a quad, a free
staging entry, a pool word that no block uses, the macros of an expanded
block) are undefined, so that states that differ only in stale values are
counted once.

Message model
-------------

The slice side issues fills, write-backs, expansions and the reads and writes
of expanded-block quads through a request queue, spends a credit for every
request, and takes responses in any order. The L2 side passes requests
through a crossbar and a pipeline of two places, completes requests to one
beat in the order received and returns credits. A core reset can strike at
any point, at most twice.

The L2 side learns of a core reset only from ``l2_active``, which it samples
in a rule of its own, so any number of steps can pass between a change of the
output and the L2 side's view of it. A credit that it returns in that time is
dropped by the slice. Once it has seen ``l2_active`` low it stops returning
credits, delivers or drops what is left in its pipeline, and returns the whole
credit set when it is empty and has seen ``l2_active`` high again.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
     - size in the design
   * - blocks
     - 2 (scalarset)
     - any
   * - beats of a block
     - 2: a data beat and the header, or an expanded quad's two beats
     - 9
   * - staging entries
     - 2 (scalarset)
     - 64
   * - credits
     - 2
     - at most 63
   * - quads in TAG, RDT and MAT
     - 1 each, and 3 in the replay buffer
     - 1 each
   * - core resets
     - 2
     - any

The model checks the following, and any failure is an error:

* a staging entry has exactly one owner (fill, quad or write-back), and its
  state matches that owner;
* no two reads outstanding share a tag;
* while ``l2_active`` is high and the L2 side is not draining, credits held,
  in flight and owed add up to the credits granted, and a credit returned
  while ``l2_active`` is low is dropped;
* a response for a tag with no read outstanding is an error unless it was
  issued before a reset;
* every read returns the data and the format (planes or samples) of the last
  write of its beat in program order;
* a fill never reads data beats written in another format than its header;
* a quad is never cancelled by an expansion while it has reads outstanding;
* from every state the slice can return to idle with all credits home, and no
  state is stuck.

Pipeline model
--------------

The pipeline model runs every stage in one rule per clock edge and compares
each quad with a sequential reference that applies the slot rule of the
interface chapter in transfer order. A quad carries the reference state
before and after it, so MAT checks the forwarded mask and colors, BL2 checks
the destination it blends, WR checks the data it writes, and an idle
pipeline checks every tag, macro word and L2 copy against the reference.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
     - size in the design
   * - blocks
     - 2, with quads 0 and 1 of block 0 and quad 0 of block 1 written
     - 32 tags
   * - pixel of a quad
     - 1 pixel of 2 samples
     - 4 pixels of 4 samples
   * - slots
     - 2: slot 0 stands for planes 0 and 1, slot 1 for the pool planes
     - 4
   * - pool slots
     - 1
     - 16
   * - blend lanes
     - 1, so a blend of two fragments takes two BL1 cycles
     - ``BLEND_LANES``
   * - colors
     - 2, the blend inverts a color, opaque writes and clears use color 0
     - RGBA8
   * - operations in flight
     - 2 (a clear or resolve counts once), up to 4 quads
     - 10 stages

Quad 0 of block 0 takes every operation (opaque write and blend with each
coverage, clear and resolve of block 0). The other two addresses take only a
blend of sample 0, which can take the pool slot, and a full opaque write,
which can return it. Block 0 can be evicted whenever the pipeline is idle, by
a miss to a block outside the model.

The checks are the reference comparisons above, one owner for the pool slot,
a pool slot held exactly while some quad of the block uses slot 1, an
expansion decision equal to the reference's, and the liveness property that
from every state some quad can retire or the pipeline is idle. Because quads
retire in order and the window is bounded, that property also means the
pipeline can always drain. Cover points show that the model reaches each
case that it exists for. A cover point that is never reached fails the run.

.. list-table::
   :header-rows: 1

   * - cover point
     - what it shows
   * - forwarding from BL1, forwarding from WR+2
     - the select covers the youngest and the oldest source
   * - BL2 bypass
     - a blend takes its destination from the lane result register
   * - opaque write waits behind a blend
     - the only stall of the forwarding scheme
   * - blend of two fragments
     - a quad holds BL1 for two cycles
   * - pool slot taken, pool slot returned
     - the free list changes in MAT
   * - expansion cancels a younger quad
     - replay from the intake with quads in RDT or TAG
   * - quad of an expanded block
     - the identity path through TAG and MAT
   * - clear of an expanded block
     - the block returns to the compressed form
   * - eviction writes the expanded format
     - a victim with three or four planes
   * - fill compresses an expanded block, fill keeps a block expanded
     - both outcomes of the fill rule

Decisions in the models
-----------------------

These choices were made while writing the models and are part of what they
prove:

* Quads are modelled at one pixel of two samples. The slot rule, the freeing
  and renumbering of slots, the pool and expansion all occur at this size,
  and a third or fourth plane differs from a second pool plane only in width.
* Opaque writes use a single source color. A second color comes only from a
  blend, which is enough to reach a color match and a new slot.
* The reads of an expanded-block quad complete at once in the pipeline model.
  Their latency, order and credits are the message model's subject.
* The victim of a miss is not chosen by LRU age. It is any cached block in
  the message model and block 0 in the pipeline model, and every victim that
  is not expanded is written back, dirty or not.
* A core reset ends only after the L2 side has seen ``l2_active`` low,
  because the minimum reset length covers the time that the L2 side takes to
  sample it. A partner that misses a whole reset would keep counting credits
  that the slice no longer holds.
* In the message model a core reset marks every block with a write queued,
  under way or in flight. Those blocks are initialised again by the client
  once the L2 has drained, before any quad touches them.

What the models leave out
-------------------------

* A quad that finds two older quads to its quad address in flight. This needs
  three operations in flight, and that model grew past 3.6 million states in
  230 s on one thread without ending, so the window was cut to two
  operations. The bench hazards run covers such triples.
* Register writes and the intake hold that they cause, the resolve writes to
  the L2, the dirty bit, LRU ages, misses of block 1 and block 1 clears.
* Pixels, samples and lanes beyond the sizes above, and the L2 beats of a
  block beyond two.
* In the message model, the stages after MAT, and an L2 side with more than
  two requests in flight.

Findings
--------

The message model found one fault, in the specification. A write-back or
expansion sends its data beats before the header. A core reset that drops the
header, still in the request queue or not yet formed, leaves the L2 with data
beats of the new format and the header of the old one, and a later fill reads
samples as planes. In the shortest trace (39 rule firings) block 1 is filled,
a quad to it is cancelled in MAT because the pool is full, the first
expansion beat lands in the L2, the core is reset, and after the drain a quad
to block 1 fills it from the torn beats. An eviction of a block with three or
four planes fails the same way. The interface chapter now states that such a
block is unspecified after a core reset and must be initialised again, and
the model applies that rule.

Case S3 of the second review (design review chapter), a core reset of an idle
slice that holds every credit, was not found by the message model, because
its L2 side then saw the reset directly. It now sees only ``l2_active``.

The pipeline model found no fault in the specification. A change that takes
WR+2 out of the forwarding select is caught in 3,162 states (the forwarded
mask differs from the reference when an opaque write to a quad is
transferred seven cycles after a blend to it).

Results
-------

Both models were run by ``make model`` with two threads each, on the models
of commit 53b8232, in which the message model follows ``l2_active``.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - ``l2_messages``
     - pass
     - 2,621,236
     - 8,696,402
     - 95 s
   * - ``pipeline``
     - pass
     - 1,285,945
     - 2,259,601
     - 68 s

The time is that reported by the verifier, liveness included. It varies by
some seconds with the load of the machine (100 s and 72 s in an earlier run of
the same models).
