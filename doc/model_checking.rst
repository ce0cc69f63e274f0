Model checking
==============

The learn rules of one bucket and the learn pipeline of one bank are checked
with two Murphi models in ``model/``. Both are explicit-state models for
Rumur, at the smallest size at which requests collide. Each compares the
design with an atomic reference, and each has switches that replace one of the
design's rules by the simpler rule it avoids, so that the check is seen to
catch the fault.

Learn messages
--------------

``learn_messages.m`` holds one bucket of two ways and two keys that share it.
Beside the stored fields of each entry (valid, key, duplicate flag, move count,
window start) it keeps an ideal entry whose window age is counted in
unwrapped time. The messages are a learn, a tick, an aging visit of one way, a
table delete and a table write. A learn is applied to both, and the event of
the stored entry must equal that of the ideal one in kind and count. An event
that the ideal entry does not give in its state is an error.

We scaled time by 1/512 and kept the ratios of the design:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Quantity
     - Design (ticks)
     - Model (ticks)
   * - tick counter modulus
     - 4,096
     - 8
   * - largest window (``WINDOW`` acts as at most this)
     - 2,048
     - 4
   * - aging walk period of one position
     - 1,024
     - 2

Every ``WINDOW`` value of the scaled register (0 to 7) is a start state. A
sequence number enters a decision only through its comparison with the stored
one, so a learn carries lower, equal or higher, and a MAC only whether it
changed. The walk is modelled as a visit of each way at most one period after
the previous visit, at any point in between.

The model checks these properties:

- Open window stored exactly. While the ideal window is open, the stored move
  count equals the ideal count and the 12-bit age equals the true age.
- Closed window never seen open. Once the ideal window has closed, the stored
  entry has count 0 or a 12-bit age at or above the window. This is the
  aliasing of Design review, DR-5.
- Event matches the ideal table, for NEW, MOVE, DUPLICATE, STALE, FULL and
  REFRESH, which covers the fifth move in a window, a duplicate entry that
  keeps taking moves, the lowest of two ways holding one key, and a full
  bucket.

It leaves out the learn pipeline, other buckets, MAC and adjacency values,
changes of ``WINDOW`` at run time, and table writes of a nonzero move count
with a window start older than the window. It also leaves out switched resets
and the round after RESUME, whose rule rests on the count of reset ticks
(Specification, section Aging walk) and is tested by the bench alone.

Bank pipeline
-------------

``bank_pipeline.m`` is one bank, cycle by cycle, with the arbitration, the
read-modify-write timing and the lookup copy of the Specification (section
Bank). One rule is one clock cycle. In each cycle the environment may present
a lookup, send one operation (learn, CPU write or delete, sweep) or arm the
aging slot, move the head event out in the bank's slot, and return an event
credit. The bank holds its SRAM contents, an abstract table, the pending-write
register, the lookup copy, the learn queue, the CPU slot, the aging slot, the
three decision stages, the lookup stages, the event buffer and its credit
count.

The SRAM output of a read and the read-data register are single resources, as
in the RTL. Whatever the register loads at the end of the cycle after a read,
with the forward of that read applied, is what both the lookup compare and
the operation's decision see. A lookup that hits the copy is compared on the
copy itself in the cycle after its hit and does not touch the register.

The abstract table changes at the edge that loads the pending-write register
and is emptied at the edge that takes a sweep. It is checked against:

- every lookup, which must return the abstract table as it was in the
  lookup's SRAM cycle, whether it reads the SRAMs or the copy, with or
  without a forward,
- every decision, whose read data must still equal the abstract bucket and
  whose outcome must equal that of the learn, CPU or aging operation applied
  to the abstract bucket,
- the SRAMs, which with the pending entry must always hold the abstract table
  outside a sweep.

It also checks that the pending-write register is never loaded while valid,
that at most one decision is in flight and none waits, that the bucket lock
stays within five cycles, that the event credits are conserved (bank count,
credits owed, buffered events and learns in flight add up to two), that the
event buffer has a free entry at every learn decision, and that events leave
in learn order. A learn carries a ticket, renumbered every cycle so that only
the order is kept. Because the RTL loads the pending data register at every
decision, a decision that writes nothing leaves the model's pending entry
undefined, and Rumur stops on any later read of it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Model size
   * - buckets, ways
     - 2, 2
   * - keys
     - 2, one per bucket (key 1 in bucket 0, key 2 in bucket 1)
   * - sequence numbers
     - 0 and 1
   * - learn queue
     - 2 entries
   * - event credits, event buffer
     - 2, 2 entries
   * - CPU operations
     - delete of way 0 and write of key 1 into way 1, both in bucket 0
   * - aging operations
     - way 0 of either bucket
   * - sweep
     - 2 cycles, sent only when the bank is idle

Lookups are free in every cycle by default. Two further settings fix the
lookup stream: a lookup of bucket 0 in every cycle, where the model checks
that from every reachable state all queued work can complete (a Rumur
liveness property), and lookups alternating between the two buckets in every
cycle, where it checks that no operation ever starts.

The model leaves out the CPU response beats and the CPU read, the window and
move count (the aging operation writes back any valid entry), MAC values, the
top's dispatch and spine latency, resets, and buckets beyond two, which
shortens the sweep to two cycles.

Decisions
---------

Writing the models forced these choices:

- A lookup that reads the SRAMs is compared with the pending-write register in
  its own SRAM cycle, and on a hit its way of the read-data register is loaded
  from the pending data register a cycle later, ignoring the valid bit. No
  decision follows a drain within three cycles, so no copy of the entry needs
  to travel with the lookup. Operations read with the register empty and are
  not compared.
- The copy's tag (valid bit and bucket) is written at the end of the SRAM
  lookup read, and its data one cycle later. A lookup that hits the copy is
  compared on the copy one cycle after its hit. With the tag written together
  with the data, a hit on the old tag is compared on data that a fill has just
  replaced.
- A copy hit must not take its data through the read-data register, because
  the operation that reads the SRAMs in the freed cycle needs it in the same
  cycle.
- In every cycle in which the pending-write register is valid for the tagged
  bucket, the copy takes the pending entry, ahead of a fill in the same cycle.
  A copy hit then needs no forward, and a drain between the lookup read and
  the fill is kept.
- Taking a sweep clears the copy's valid bit at the end of that cycle, with
  priority over a tag write by a lookup read in the same cycle. The fill that
  follows does not set the valid bit.
- An operation starts only in a free SRAM cycle, with the pending-write
  register empty and no decision in flight, so the next start after a write
  comes five cycles after the previous one at the earliest.
- STALE and REFRESH events report a move count of 0 once the window has
  closed, so that no event depends on when the walk last visited the entry.
- A table write with a nonzero move count must give a window start inside the
  current window. An older start can look open again after the counter wraps.
- The walk may fall behind. A gap of up to 2,048 ticks between two visits of
  a position is safe, one of 2,560 ticks is not, so the period of 1,024 ticks
  has a margin of 1,024 ticks.

Results
-------

``make model`` builds each run with ``rumur --threads 4 --pack-state off``,
compiles it with ``cc -O2 -mcx16 -pthread`` under ``build/model/`` and runs it
with a limit of 300 s. Rumur's deadlock check is on in every run. A run
without an expected property must end with no error, and a run with one must
fail on exactly that property. Any other outcome, or a run that does not
finish, stops make. The figures below are from ``make model`` on the
development machine, shared with other jobs, with 4 threads. The whole target
took about 6 minutes. A failing run stops at its first error, and with four
threads searching at once the states it has seen by then differ from run to
run.

.. list-table::
   :header-rows: 1
   :widths: 26 16 34 13 11

   * - Run
     - Setting
     - Outcome
     - States
     - Seconds
   * - ``learn_messages``
     -
     - no error
     - 554,240
     - 9
   * - ``learn_walk_lag``
     - visit gap 2,048 ticks
     - no error
     - 2,245,100
     - 42
   * - ``learn_walk_over``
     - visit gap 2,560 ticks
     - closed window seen open
     - 109,293
     - 0
   * - ``learn_walk_stalls``
     - walk without period
     - closed window seen open
     - 21,784
     - 0
   * - ``learn_stored_count``
     - stored count in events
     - event differs from ideal
     - 2,397
     - 0
   * - ``bank_pipeline``
     - free lookups
     - no error
     - 1,868,274
     - 147
   * - ``bank_hot_bucket``
     - one hot bucket
     - no error, liveness holds
     - 250,719
     - 91
   * - ``bank_two_hot_buckets``
     - two hot buckets
     - no error, nothing starts
     - 1,152
     - 0
   * - ``bank_naive_start``
     - start when register empty
     - read data stale at decision
     - 187,436
     - 4
   * - ``bank_naive_forward``
     - forward when result formed
     - lookup result wrong
     - 38,718
     - 1
   * - ``bank_naive_copy_fill``
     - fill from read data only
     - lookup result wrong
     - 32,373
     - 1
   * - ``bank_naive_copy_tag``
     - tag written with data
     - copy holds another bucket
     - 27,920
     - 1
   * - ``bank_naive_copy_read_data``
     - copy hit through the read-data register
     - read data stale at decision
     - 266,104
     - 7
   * - ``bank_naive_sweep_copy``
     - read wins over sweep clear
     - lookup result wrong
     - 298,037
     - 10

Counterexamples and testbench cases
-----------------------------------

Each counterexample is a testbench case. Cycle *c* is a bank cycle, and a
lookup's cycle is its SRAM cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Case
     - Scenario and required outcome
     - Run
   * - copy fill after drain
     - A learn of a new key *K* into bucket *B* loads the pending-write
       register at the end of cycle *c*. A lookup of *B* reads the SRAMs in
       *c*. No lookup in *c* + 1, so the entry drains in the cycle of the copy
       fill. A lookup of *K* in *c* + 2 hits the copy and must find *K*
       (Design review, R2-1).
     - ``+test=forward_lock``
   * - copy hit during refill
     - Lookups of buckets *A*, *B*, *A* in consecutive cycles, then *A*, *A*,
       *B*, with different keys in *A* and *B*. Every result is that of its
       own bucket.
     - ``+test=forward_lock``
   * - operation read in a copy-hit cycle
     - Key *K1* is in way 0 of bucket *A*, the copy holds *A*, and bucket
       *B* of the same bank is empty. A lookup of *A* hits the copy in cycle
       *j*, and a learn of a new key *K2* to *B* reads the SRAMs in *j*. The
       learn must write *K2* into way 0 of *B* and give NEW for way 0, and
       the lookup must find *K1*. With the copy data passed through the
       read-data register, the learn decides on the ways of *A* and takes
       way 1.
     - ``+test=hot_bucket``
   * - lookup read as sweep starts
     - A key is valid in *B* and the bank is idle. A lookup of *B* reads the
       SRAMs in the cycle that takes the sweep. The first lookup of the key
       after the sweep must miss (Design review, R2-2).
     - ``+test=sweep_copy``
   * - start behind an undecided operation
     - A CPU write to way 0 of *B* reads in cycle *r*, and a learn to *B* is
       queued with a credit. The learn's event and the entry it leaves must
       reflect the CPU write. Also two learns to different buckets back to back
       with lookups of other buckets in every cycle after the first load. No
       bucket stays locked over five cycles (Design review, DR-1).
     - ``+test=forward_lock``
   * - forward across a drain
     - The pending register holds a new entry for *B*. A lookup of *B* reads
       in *c* and the entry drains in *c* + 1. The result shows the new entry
       (Design review, DR-2).
     - ``+test=forward_lock``
   * - lookup before the load
     - A lookup of *B* reads in *c*, and a decision loads the pending register
       for *B* at the end of *c* + 1. The result shows the old entry.
     - ``+test=forward_lock``
   * - walk starved across a wrap
     - With a small ``TICK_DIVIDER``, a host moves four times, rests past
       4,096 ticks from its window start and moves again. The event is MOVE
       with count 1 (Design review, DR-5 and R2-4). The same with a table
       write of count 4 near the end of the window.
     - ``+test=aging_wrap``
   * - stale after closed window
     - A host moves once, its window closes, and a learn with a lower
       sequence number follows. The STALE event has count 0, whether or not
       the walk has visited the entry. The same for a REFRESH.
     - ``+test=mobility``

Two outcomes come from the passing runs and are also cases. With one bucket
looked up in every cycle, learns into that bucket and into another bucket of
the bank all complete, and lookups of the hot bucket change from the old to
the new entry at the load edge (``+test=hot_bucket``). With two buckets of one
bank looked up alternately in every cycle, no learn, table operation or aging
operation of that bank starts, and ``lrn_ready`` falls once the bank's learn
credits are gone. This is the outcome stated in Interface, section Requests
that meet.
