Specification
=============

The design is the host-route and MAC binding table of an EVPN border switch,
in ASAP7 at 1.1 GHz. It holds 8,192 IPv4 or IPv6 hosts in eight banks of four
ways by 256 buckets. The top level, ``hrt_top``, hashes every lookup to a bank
and bucket and carries it along a spine under the banks. Each bank is one
hardened partition, ``hrt_bank``, placed eight times. Banks 4 to 7 and the
spine segment that serves them sit on the switched supply VDD_SW, which the
board can turn off in products that need only half the table. Everything else
is on VDD.

The ports, formats and the outcome of every pair of requests that can meet are
given in the Interface document. This document says how the block produces
them, and derives its floorplans, budgets and margins.

Function
--------

- Lookups. One lookup per ``clk_core`` cycle, with no back-pressure, answered
  10 cycles later with hit, MAC, adjacency index and duplicate flag.
- Learns. A learn reads its bucket, rejects a lower sequence number as stale,
  takes a higher one as a move, counts moves within a window set by register
  (180 s in service), marks the key duplicate at the fifth move in a window,
  and writes back. Each learn gives at most one event to the CPU.
- Table access. The CPU reads, writes and deletes single entries through
  registers on ``clk_reg``.
- Clearing. The table is cleared by a sweep after reset, on command, and
  whenever the upper half comes up.
- Upper half. With ``UPPER_EN`` clear, keys hash to banks 0 to 3 only and
  banks 4 to 7 can be powered down.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``hrt_top`` (top), ``hrt_bank`` (partition)
   * - Clocks
     - ``clk_core`` 1.1 GHz (909 ps), ``clk_reg`` 250 MHz, asynchronous
   * - Modes, at both levels
     - ``all_on``, ``upper_off``, ``scan_shift`` (both clocks at 10 ns, both
       rails up)
   * - Resets
     - ``rst_core_n``, ``rst_reg_n``, ``pwr_sw_rst_n``
   * - Sizing parameter
     - ``LEARN_QUEUE_DEPTH``, 4 to 8, set to 4
   * - Bench figures
     - ``FIGURE lookup_rate``, ``FIGURE learn_rate``,
       ``FIGURE lookup_latency``

A bank's constraints do not depend on the chip mode, so its ``upper_off`` mode
reads the same clocks and budgets as ``all_on``. It is kept so that both
levels report all three modes.

Entry
-----

An entry is 256 bits: the key (IPv6 flag, VRF, address, 141 bits), MAC,
adjacency index, 32-bit mobility sequence number, 3-bit move count, 12-bit
window start in ticks, and the valid and duplicate flags. The bit positions
are in Interface, section Entry and learn word. Way *w* of a bank is held in
SRAM macros 2\ *w* (entry bits [127:0]) and 2\ *w* + 1 (bits [255:128]), both
written in the same cycle, so a bucket is one address in all eight macros and
one read returns its four ways (1,024 bits).

The SRAMs are used only through the wrapper ``hrt_sram_256x128``. The kit's
model of ``fakeram_256x128`` ORs a write into the old word and reads X after a
cycle without chip enable, so the project uses its own model of the macro and
the RTL captures read data only in the cycle after a read.

Hash
----

The key is hashed with CRC-32C (polynomial 0x1EDC6F41), not reflected, with
an initial value of 0 and no final XOR. The key is fed one bit per step from
bit 140 down to bit 0:

.. code-block:: text

   crc = 0
   for i = 140 downto 0:
       feedback = crc[31] xor key[i]
       crc = (crc << 1) mod 2^32
       if feedback: crc = crc xor 0x1EDC6F41
   hash   = crc[10:0]
   bank   = hash[10:8]
   bucket = hash[7:0]

While the upper half is not in use, bank bit 2 is forced to 0. The bank is
masked where it is used, at the spine head for lookups and at dispatch for
learns, so a learn takes the mask in force when it is dispatched. Lookups and
learns each have their own hash unit, which the RTL unrolls into an XOR tree.

.. list-table::
   :header-rows: 1
   :widths: 48 20 16 16

   * - Key (IPv6 flag, VRF, address)
     - CRC
     - Bank
     - Bucket
   * - 0, 0x001, 10.0.0.1 (0x0A000001)
     - 0xBACB4C9D
     - 4
     - 157
   * - 1, 0xABC, 2001:db8::1
     - 0xC59A4F13
     - 7
     - 19

Lookup pipeline
---------------

A lookup sampled at edge 1 leaves its result in the output register at edge
10. The hash is computed between the input register and the spine head, so the
bank sees the lookup at edge 3 (banks 0 to 3) or 4 (banks 4 to 7). The near
and far paths are equalized to the same length, so every lookup takes 10
cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Edge
     - Register
     - Place
   * - 1
     - lookup input register
     - spine band, by the lookup pins
   * - 2
     - spine head (bank one-hot, bucket, key)
     - west end of the spine
   * - 3
     - bank input register of banks 0 to 3, forward register F1
     - banks 0 to 3, F1 just east of the domain boundary
   * - 4
     - bank input register of banks 4 to 7
     - banks 4 to 7
   * - input + 1
     - SRAM read
     - bank
   * - input + 2
     - read-data register (1,024 bits), or the compare on the lookup copy
     - bank channels
   * - input + 3
     - bank output register (edge 6 near, 7 far)
     - bank south edge
   * - 7, 8, 9
     - near return R0n, then equalizing stages EQ1 and EQ2
     - west end
   * - 8, 9
     - far return R1, then R0f after the clamps
     - R1 east of the boundary on VDD_SW, R0f at the west end on VDD
   * - 10
     - OR of near and far, result output register
     - by the result pins

Only one bank answers a lookup and an idle bank drives zero, so the merge is
an OR. ``res_valid`` is ``lkp_valid`` delayed by ten registers at the west end.
The requirement allows 12 cycles, which leaves one reserve cycle for each
direction of the spine. A segment that needs an extra stage has a return twin
of the same length, so both directions spend their reserve together.

Spine
-----

The spine carries one forward word from the head and one return word per
segment. ``u_seg_lo`` (VDD) taps banks 0 to 3 directly from the head, and its
return register is R0n. ``u_seg_hi`` (VDD_SW) registers the head in F1, taps
banks 4 to 7 and returns through R1. EQ1, EQ2 and R0f belong to the result
path.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Word
     - Contents
   * - Forward (about 475 bits)
     - lookup: valid per bank, bucket, key. Operation: valid per bank, kind,
       bucket, way, 256-bit data. Event credit per bank, event slot per bank,
       tick, tick count, window.
   * - Return, per segment (338 bits)
     - result (68 bits), event valid and word, CPU beat valid and data,
       and per-bank ``lrn_pop``, ``idle`` and ``sweep_done`` in 4-bit lanes,
       one bit per bank of the segment

Each segment ORs its four banks' outputs into its return word. The near word
passes R0n, EQ1 and EQ2. The far word passes R1 on VDD_SW, the clamps and R0f
on VDD. Both are ORed at edge 10 into the result output register and into the
consumers of events, CPU beats and credits. The merge widens the per-bank
lanes to 8 bits, with the far segment's lane in bits 7 to 4.

The event slot is a one-hot that moves on by one bank in every cycle, whether
or not a bank has an event. It turns over the eight banks in UPPER_ON and
DOWN_DRAIN, and over banks 0 to 3 only in the other modes, so that each bank
in use then has a slot every fourth cycle. Banks 0 to 3 can hold four event
credits until their sweep in UP_SWEEP, and banks 4 to 7 have no events before
UPPER_ON. Every bank has the same round trip from the
head to the merge, so two events never reach the merge in the same cycle.

Bank
----

A bank holds eight SRAMs, the learn queue, a one-entry CPU slot, an aging
slot, the port arbiter, the read-data register, the lookup copy, the two-cycle
learn decision and the pending-write register. Its ports are registered at its
south edge.

Arbitration
~~~~~~~~~~~

The SRAMs serve one operation per cycle, in this priority:

#. sweep write
#. lookup read, unless answered from the lookup copy
#. pending-write drain
#. CPU operation
#. aging operation
#. learn

Lookups never wait, because their latency is fixed. A CPU operation, an aging
operation or a learn starts its read only when the pending-write register is
empty, no earlier operation of the bank lies between its read and its load of
that register, and, for a learn, the bank holds an event credit. Its decision
can then always complete (Design review, DR-1). The learn at the head of the
queue holds no lock while it waits. No operation starts in the cycle in which
a sweep starts or while it runs.

Read-modify-write
~~~~~~~~~~~~~~~~~

For an operation that reads in cycle *r*:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - *r*
     - SRAM read
   * - *r* + 1
     - read data registered (1,024 bits)
   * - *r* + 2
     - decision cycle 1: four key compares, window age
   * - *r* + 3
     - decision cycle 2: sequence compare, new entry and write enables, event.
       The pending-write register is loaded at the end of the cycle.

The bucket is locked from *r* to *r* + 3, four cycles within the bound of five.
A drain writes the pending entry into both macros of its way in a free cycle
and clears only the valid bit.

A lookup that reads the SRAMs in cycle *i* is compared with the pending-write
register in that cycle. On a hit, only the hit and the way travel with the
read, and that way of the read-data register is loaded at the end of *i* + 1
from the pending data register in place of the SRAM output (the forward). A
read made in the cycle before a drain therefore still takes the entry (DR-2).
The start rule keeps the pending register empty at every operation's read, so
operations are not compared at all.

The valid bit and the 13 key bits of the high word are compared a cycle
early, on the value that each way's read-data register takes at the end of
*r* + 1 (the SRAM output, the forwarded entry or the held one) and with the
key that the compare will use, and the result is registered beside it. In
*r* + 2 only the low word's 128-bit compare runs, in channel A, and its
match meets the registered high match once, in channel B. Compared whole
after the register, the high word's key bits crossed to channel A and the
match crossed back, and the lookup result missed setup at SS by 69.0 ps
(run bank-S8).

The pending data register is loaded at every decision, and the free entry of
the event buffer at every learn decision. Only a write sets the pending valid
bit and only an event advances the buffer, which keeps the late outcome of
decision cycle 2 off the load enables of these wide registers. No decision
follows a drain within three cycles, so no forward can find the data
replaced.

Lookup copy
~~~~~~~~~~~

The bank keeps the bucket and 1,024 bits of its last SRAM lookup read. A
lookup of that bucket is answered from the copy and leaves its SRAM cycle to
the drain, the CPU, aging or a learn. One host looked up in every cycle
therefore does not stop learning (DR-8).

The copy has its own key compare in each way. A lookup that hits the copy in
cycle *j* is compared on the copy in cycle *j* + 1. The four match bits and
the result fields of the four ways are held for a cycle, and in *j* + 2 the
lowest matching way is chosen and merged into the bank output register with
the SRAM path. The compare reads key bits from both channels and the fields
lie in channel B, so compare and choice in one cycle missed setup. A copy
hit therefore never uses the read-data register, which an operation that
reads the SRAMs in the freed cycle *j* loads at the end of *j* + 1. If the
copy data passed through that register, the operation would decide on the
lookup's bucket (Model checking, section Counterexamples and testbench
cases).

The copy is kept current by these rules:

- The tag (valid bit and bucket) is written at the end of the SRAM lookup
  read, and the data one cycle later from the SRAM output. A lookup that hits
  the new tag in the cycle after the read is therefore compared on the new
  data.
- In every cycle in which the pending-write register is valid for the tagged
  bucket, the copy takes the pending entry into its way, with priority over a
  fill in the same cycle. A copy hit therefore needs no forward. A drain of
  bucket *B* between an SRAM lookup read of *B* and the fill from that read
  is kept, where the fill alone would overwrite it with old data (Design
  review, R2-1).
- The start of a sweep clears the tag's valid bit, with priority over a tag
  write by a lookup read in the same cycle, and the fill that follows does
  not set it. The copy stays invalid until the first SRAM lookup read after
  the sweep has ended (Design review, R2-2).

Several hot buckets in one bank still leave no free cycle. What learns then
see is stated in Interface, section Requests that meet.

Queues, slots and events
~~~~~~~~~~~~~~~~~~~~~~~~

- Learn queue. ``LEARN_QUEUE_DEPTH`` entries, fed only by learns, in order.
  ``lrn_pop`` pulses when a learn leaves the queue to start its read, and
  when the flush of a sweep drops it (Sweep).
- CPU slot. One entry, served ahead of aging and learns. The bank answers
  every CPU operation with four beats of the entry as read before it, and
  sends the beats only after the operation's pending-write load.
- Aging slot. One operation, armed by the aging walk.
- Event credits. The bank's count resets to 0, rises by one per credit pulse,
  falls by one when a learn starts, and rises again when a decision gives no
  event. It holds up to four, and it drops to 0 when the bank's sweep starts.
- Event buffer. Two entries. A bank with two credits has at most two events,
  and a bank with four has its slot every fourth cycle while its learns
  decide at least five cycles apart, since each starts only after the
  previous one's pending write has drained, so two entries hold every event.
  A decision that gives an event writes it in the cycle that loads the
  pending register. The oldest event leaves in the bank's slot, which the bank delays
  so that the event reaches its output register in step with a lookup result
  (Interface, section Bank partition).

Sweep
~~~~~

A SWEEP does not start the sweep at once. The bank latches it and starts the
sweep only when every operation that has started has written back and sent
its event, and no further operation can start. This means that the operation
pipeline, the pending-write register, the CPU response and the event buffer
are empty, the CPU and aging slots are empty, and the learn at the head of the
queue, if there is one, has no event credit. The sweep then writes zero to the
256 buckets, one per cycle, first in the arbitration, and gives
``sweep_done``. Its start clears the lookup copy and drops the bank's unused
event credits (Event credits). The bank reports ``idle`` neither while a
SWEEP waits nor while the sweep runs. During a round after RESUME, learns
cannot start and so do not count, and the round's operations do, so the
sweep starts between two of them or after the round.

Learns that wait for an event credit do not hold the sweep up, and a
buffered event always has room in the event queue, so a sweep never waits for
``evt_ready``. Without the flush bit below, those learns stay queued and start
after ``sweep_done``, once credits come back. No learn reaches the bank behind
the SWEEP, because dispatch sends none while a bank in use is flagged, and a
learn sent before it arrives ahead of it.

The top sets a flush bit on the SWEEPs that it sends in UP_SWEEP, the
clearing when the upper half comes up, and carries it in bit 0 of the
operation's way field. With that bit the bank drops its queued learns while the sweep runs,
one per cycle, because they were hashed over four banks (DR-4). Each dropped
learn returns its learn credit through ``lrn_pop`` as a pop does, and gives no
event. The queue holds at most eight learns, so it is empty long before the
sweep ends.

Learn decision and mobility
---------------------------

The decision follows the outcome table in Interface, section Learns. Its
first cycle compares the 141-bit key with the four ways and computes for each
way whether the window is closed. Its second cycle compares the 32-bit
sequence numbers, picks the matched or lowest free way,
builds the new entry, the write enables and the event.

We settled these points:

- Sequence numbers are compared as unsigned values without wrap. The senders
  of learns own the sequence space.
- When more than one valid way holds the key, the lowest way is taken, by
  learns and lookups alike. Only CPU writes can make such a bucket.
- The window is closed when the move count is 0 or the age reaches the
  window. A new entry has count 0, so its first move always opens a window
  with count 1, and the fifth move inside that window sets the duplicate
  flag. With a window of 0 every window is closed and no key is marked
  duplicate.
- The count reported in STALE and REFRESH events is 0 when the window is
  closed. This makes every event independent of when the aging walk last
  visited the entry.
- The duplicate flag is never cleared by learns or by aging.

The learn pipeline and the per-key learn rules are model-checked (Model
checking).

Aging walk
----------

The window start is a 12-bit tick count, which wraps every 4,096 ticks
(409.6 s at the 100 ms tick). The age of an entry, (*now* - window start) mod
4096, equals its true age only while the true age stays below 4,096. The
aging walk keeps it there by clearing the move count of every entry whose
window has closed, before the age can wrap (DR-5).

- The walk is bank-local and follows the tick count. There are 1,024
  positions, (bucket, way) pairs. Each tick pulse names the position that the
  walk owes, (tick count - 1) mod 1024, with the tick count that arrives with
  the tick in the bank's input register, so the *n*-th tick after the core
  reset names position (*n* - 1) mod 1024.
- The walker keeps a pointer to the next position to visit. While the pointer
  has not passed the position of the last tick and no aging operation is
  armed or running, it arms one for the pointer's position, and the pointer advances
  when the operation completes. A walk held back by other work falls behind
  and then catches up, one operation after another, and skips nothing.
- The pointer keeps its value through a reset of its bank. A switched reset
  with the upper half in use keeps the entries but stops the walk for as long
  as it is held, so their ages can wrap during it. The top counts the ticks
  that pass while the switched reset is held, up to 4,096. When the reset
  ends in UPPER_ON, each of banks 4 to 7 that owes no sweep gets the count in
  a RESUME operation, ahead of any learn. A window that began before the
  reset is at least that many ticks old, so an age below the count has
  wrapped. On RESUME the bank runs one round over all 1,024 positions from
  its pointer, in which a visit also clears the count of an entry whose age
  is below the count less one (one tick of margin for the lag between the
  top's count and the bank's tick count). With a count of 4,096 it clears
  every count. Learns and CPU writes of the bank wait until the round ends,
  so no learn meets a count that the round has still to clear and the round
  sees no window that began after the reset. The round takes 5 cycles a
  position when no lookup takes the SRAMs, about 5,100 cycles in all, and the
  walk then catches up over the ticks that passed during the reset and the
  round. The bank is not idle while the round runs, so a drain for
  power-down waits for it.
- A switched reset that cuts a round short leaves positions unjudged. The
  bank keeps, through the reset, whether a round is open, and the next
  RESUME then takes the sum of both counts, up to 4,096. No learn or CPU
  write has started since the first of the resets, so every entry is at
  least that old.
- A bank that owes a sweep gets no RESUME, because the sweep empties it, and
  in the other modes banks 4 to 7 take no learn before their next sweep.
  Every other reset is also followed by a sweep. The end of a sweep sets the
  pointer to the position that the next tick will name, with nothing owed
  before it, and ends an open round. Outside a round the walker arms nothing
  while a sweep waits or runs, and the top sends no tick to a segment while
  one of its banks waits for a sweep, so the pointer is set before a walk
  uses it, after power-up too. A round goes on while a sweep waits, because
  the sweep can wait for a CPU write that waits for the round.
- The operation has its own slot, ahead of learns, and needs no event
  credit, so an event stall does not hold it up (Design review, R2-4). It
  reads the bucket like a learn. If the way is valid with a count above 0
  and a closed window, it writes count 0 and keeps the window start.
  Otherwise it writes nothing. It gives no event.

``WINDOW`` acts as at most 2,048, so an entry that is not cleared at a visit
has an age of at most 2,047. Its next visit comes at most 1,024 ticks later
while the walk keeps up, at an age of at most 3,071, which is below 4,096.
That visit sees the true age and clears the count if the window has closed,
and any learn between the two visits also sees the true age. The walk can
therefore fall behind by up to 1,024 ticks in one round before an age wraps.

A switched reset of any length is covered by the round after it. Take an
entry whose window was open at its last visit before the reset, *R* ticks of
reset, and *P* ticks from the end of the reset to the round's visit. The
time from the last visit to the start of the reset is below 1,024 ticks
while the walk keeps up, and the age at the last visit was at most 2,047, so
the true age at the round is below *R* + *P* + 3,071. An age that has wrapped
once therefore reads below *R* + *P* - 1,025, which the round catches while
*P* stays below 1,024 ticks, and one that has not wrapped reads at least
*R* - 1, which it leaves to the window rule. With *R* at 4,096 or more every
window is closed. At the least tick period of 8 cycles the round alone takes
about 640 ticks. Like the walk itself, it can be held back longer only by
lookups of several hot buckets (DR-8).

Apart from a few cycles behind an operation in flight or a drain, only two
things hold the walk back. A sweep lasts 256 cycles, and lookups of several
hot buckets can take every SRAM cycle of a bank (DR-8). With the default tick
of 110,000,000 cycles, only the second can last 1,024 ticks (102 s), and then
that bank's move counts can alias. This is part of the outcome stated for
DR-8. ``TICK_DIVIDER`` values from 1 to 7 act as 8, so that an aging
operation and its drain usually fit between ticks.

Top control
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Work
   * - lookup ingress
     - input register, hash, bank mask, spine head
   * - learn dispatch
     - learn input, hash, learn and event credits, CPU table operations,
       sweep commands, tick
   * - spine segments
     - ``u_seg_lo`` and ``u_seg_hi``: forward register F1 (``u_seg_hi``
       only), taps, return OR, return register R0n or R1
   * - clamps
     - one kit AND cell on VDD per westward bit of ``u_seg_hi`` and per
       switched scan output
   * - result path
     - EQ1, EQ2, R0f, merge, output register
   * - event queue
     - 16 entries of 192 bits on VDD
   * - register block
     - handshake on ``clk_reg``, configuration, status and table-access
       registers on ``clk_core``
   * - power control
     - mode state, sweep-needed flags, drain, switched clock enable,
       switched reset and hold

Learn dispatch
~~~~~~~~~~~~~~

Learns enter a two-entry skid buffer, whose room drives the registered
``lrn_ready``, then a hash stage and the dispatch head. The buffer's load
enables do not depend on ``lrn_valid``: a free entry takes the port's data in
every cycle that the port is ready, and the entry count alone says which
entries hold learns, so the port reaches only register inputs. The oldest
entry and the head load in the cycle in which dispatch takes the head, so they
are load-enabled registers. The newest entry is free whenever the port is open
with one learn held, which is known a cycle ahead, so it loads on a gated clock
whose enable comes from a register. The head learn is sent
when learns are allowed and its bank, under the mask in force, has a learn
credit. The top keeps ``LEARN_QUEUE_DEPTH`` learn credits per bank, takes one
per learn sent and gets one back per ``lrn_pop``. Learns leave in order, so a
learn that waits stops those behind it. Learns are not allowed while the core
is in reset, while a bank in use has its sweep-needed flag set, during a mode
transition, or while the switched reset or its hold is in force with the upper
half in use. The registered ``lrn_ready`` is computed from the switched reset
before its own register, so the port closes a cycle ahead of dispatch and
takes no learn once the reset has been synchronized. A pending CPU table
operation is sent ahead of the head learn.

Event credits
~~~~~~~~~~~~~

For each bank the top keeps ``granted``, the credits sent to the bank and not
yet returned by a pop of one of its events at ``evt_``, and ``queued``, the
bank's events in the event queue. Banks *b* and *b* + 4 share 2 x
``EVENT_CREDITS`` = 4 entries of the 16-entry queue, and each has an allotment
of them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Upper active
     - Bank *b* (0 to 3)
     - Bank *b* + 4
   * - 1
     - 2
     - 2
   * - 0
     - 4
     - 0

One credit pulse per cycle goes to a bank while its ``granted`` count is below
its allotment, the pair's sum of ``granted`` is below 4, the bank is allowed
credits and its sweep-needed flag is clear. Banks 4 to 7 are allowed credits
only while ``upper_credit_open`` is 1, in the mode states from UP_DRAIN to
DOWN_DRAIN outside the switched reset, in which their clock runs, because a
pulse sent to a stopped bank would be lost. Each pop takes one from
``granted`` and ``queued`` of its bank.

Until its event is popped, each credit sent is an unused credit in the bank,
a learn, a buffered event, an event on the spine or an event in the queue, or
it has been dropped by a sweep or a switched reset. ``granted`` is therefore
never below the bank's share of the queue. Both banks of a pair can receive a
pulse in one cycle only while each is below 2, so each pair's sum stays at 4
or less. The four pairs therefore never hold more than the queue's 16 entries
(DR-3).

At a bank's ``sweep_done`` the top sets ``granted`` to ``queued``. The bank
dropped its unused credits when the sweep started, and then held no learn in
flight and no event (Sweep). Its last event on the spine has reached the queue
during the 256 cycles of the sweep. For banks 4 to 7 the top does the same in
every cycle of the switched reset, which loses their credits, buffered events
and in-flight events but not their events already in the queue. By the end of
the hold every event that had passed the clamps has reached the queue, so the
count is exact again (Design review, R2-3).

No credit reaches a bank after its sweep has started, which would leave the
bank a credit that the recount at ``sweep_done`` does not count. None is sent
while the bank's flag is set, and the flag is set before the SWEEP is sent
and stays set until ``sweep_done``. A credit sent earlier travels in the
forward word with the SWEEP or ahead of it, so the bank takes it before the
sweep starts and drops it then.

Table operations
~~~~~~~~~~~~~~~~

A ``TABLE_CONTROL`` write starts one operation, captures ``TABLE_DATA`` for a
write, and sets busy. Dispatch sends it ahead of learns, the bank serves it
from its CPU slot ahead of learns, and its four beats return on their own lanes
of the return word. The fourth beat clears busy and, for a read, fills
``TABLE_DATA0`` to ``TABLE_DATA7``. Only a read that completes without error
loads them, so an operation that ends with error 1 leaves them unchanged.
One operation is outstanding at a time, so neither path needs back-pressure,
and a CPU that polls the registers before reading events never deadlocks
(DR-6). Banks 4 to 7 are in use for table operations in UP_SWEEP and
UPPER_ON while the switched reset is not in force. An operation to a bank not
in use ends at once with error 1, which includes banks 4 to 7 in UP_DRAIN and
DOWN_DRAIN, and so does one with operation code 3. In UP_DRAIN and UP_SWEEP
every other operation is held in dispatch until UPPER_ON. At other times one
to a bank whose sweep-needed flag is set is held until that flag clears. An
operation in flight to banks 4 to 7 when the switched reset takes hold ends
with error 1.

Sweep-needed flags
~~~~~~~~~~~~~~~~~~

Each bank has a sweep-needed flag on VDD. A flag is cleared only by its bank's
``sweep_done``, so a sweep cut short by any reset is run again from the start.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Flags set
   * - ``rst_core_n``
     - all eight
   * - UPPER_OFF left for UP_DRAIN
     - all eight (DR-4)
   * - ``CLEAR`` written
     - banks 0 to 3, and 4 to 7 while upper active is 1
   * - drain for power-down complete
     - banks 4 to 7

A flagged bank in use is sent a SWEEP once no table operation is outstanding
for it and no SWEEP sent to it is still running (``quiet_q``), without waiting
for its learn queue. The bank itself orders the sweep behind its started
operations (Sweep). One SWEEP is sent per cycle, to the lowest such bank, and
none in UP_DRAIN. While any bank in use is flagged, learns are not allowed. A
lookup of a flagged bank is dropped at the spine head, so it returns a miss
without reaching the bank. This covers the time before a bank's sweep starts,
when its SRAMs may still hold entries from before the clearing or random data
after power-up (Design review, R2-5).

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - State
     - Mask
     - Action and exit
   * - UPPER_OFF
     - 011
     - Four banks in use. Leaves for UP_DRAIN when ``UPPER_EN`` is 1.
   * - UP_DRAIN
     - 011
     - Dispatch stopped, flags of all eight banks set. Waits until dispatch
       has stopped (the mode has settled), no table operation is outstanding,
       no SWEEP is running, and banks 4 to 7 are out of the switched reset
       and report ``idle``.
   * - UP_SWEEP
     - 111
     - Full hash from here. Sweeps all eight banks, then UPPER_ON.
   * - UPPER_ON
     - 111
     - Eight banks in use. Leaves for DOWN_DRAIN when ``UPPER_EN`` is 0.
   * - DOWN_DRAIN
     - 111
     - Dispatch stopped. Waits until banks 4 to 7 report ``idle`` and their
       learn credits are back, then sets their flags, takes mask 011 and goes
       to UPPER_OFF.

Banks 4 to 7 hold no learns in UP_DRAIN, so their ``idle`` does not wait for
``evt_ready``. A bank in reset or behind an asserted clamp never reports
``idle``, so UP_DRAIN still waits for the end of the power-up sequence if
software sets ``UPPER_EN`` early. Without that wait, SWEEPs would reach banks
4 to 7 while the clamp hides their ``sweep_done``, and their flags would never
clear. Banks 0 to 3 need not be idle, because each orders its sweep behind its
own started operations (Sweep). DOWN_DRAIN does drain banks 4 to 7, whose
learns must finish before their clock stops, so it can last as long as
``evt_ready`` is held low. ``UPPER_EN`` is examined only in UPPER_OFF and
UPPER_ON, so a transition always runs to its end. ``pwr_drained`` is a
register that is 1 in UPPER_OFF while the switched clock is stopped.

Tick
~~~~

A counter divides ``clk_core`` by ``TICK_DIVIDER`` and pulses ``tick``, and the
12-bit ``tick_now`` counts the pulses and wraps. The count steps at the edge
that raises the pulse, so the *n*-th tick after the core reset arrives with
count *n* mod 4096. Both travel in the forward word with the window, so every
bank ages and decides with the same time.

Switched domain and power sequence
----------------------------------

The switched domain holds ``u_bank_4`` to ``u_bank_7`` and ``u_seg_hi``. Their
outputs enter VDD logic only through the clamps, which sit just west of the
domain boundary, mid-strip. No VDD cell reads a switched net before a clamp.
A clamp is ``hrt_clamp``, a wrapper around the instantiated kit cell
``AND2x2_ASAP7_75t_R``, whose other input is the inverse of the synchronized
clamp. There are 343 of them, for the 338 bits of the far return word and the
five switched scan outputs. ``pwr_clamp`` is synchronized by two VDD
flip-flops on ``clk_core`` beside the clamps, which reset to the clamped state
(DR-9).

The switched reset of ``u_seg_hi`` and banks 4 to 7 is the OR of the core
reset, the synchronized ``pwr_sw_rst_n`` and a 16-cycle hold, taken from a
register. The hold starts when both of the others have ended, so the switched
reset ends 17 cycles after the later of them. The hold clocks the switched
domain with the reset still asserted, so that its synchronous resets act.
After a core reset alone the clock is already running, and ``u_seg_hi``
registers the reset on the 16 edges of the hold, after those of the core
reset. After the release of the pin the clock starts one edge into the hold,
because the run register follows the power control's synchronizer of the pin
(below), so the segment registers the reset on 15 edges, *E* + 4 to
*E* + 18. The banks take it from the segment's reset register, one edge
later, and so see at least 15 of the hold's edges after a core reset and at
least 14 after the pin. The gates' own synchronizer changes these counts only
when it takes the release two edges after the power control's, which leaves
the segment 14 edges.

The switched clock runs in every mode state other than UPPER_OFF. In UPPER_OFF
it runs during the core reset and the hold, and for 12 cycles after
DOWN_DRAIN has ended, which flush R1 with the zeros of the idle banks before
the clock stops. R0f takes the word that a stopped R1 keeps only once (below).
In every mode the
synchronized ``pwr_sw_rst_n`` stops the clock, three edges after the pin
falls (two to four with the synchronizers up to two edges apart), so no
further edge reaches the domain while the pin is held low, and so none while
VDD_SW is off. With the upper half in use, a lone pulse on the pin
therefore freezes the domain until the hold, which then clocks it with the
reset asserted. ``pwr_drained`` rises after the tail.

The pin has two synchronizers: ``u_sw_gate_rst_sync`` in the clamp area for
the gates' registers, and ``u_sw_rst_sync`` beside the power control for the
switched reset, the learn port's ready and ``sw_clock_enable_q``. With one
synchronizer for both, the path to ``lrn_ready`` or to the gates' registers
spans about 750 um with logic and misses the cycle (run top-C11: -273.9 ps
at ``lrn_ready``). Each pin-to-first-stage path is bounded only by 0.9 ns,
so the two can take a pin edge up to two edges apart. The power control
clears the run register while its own synchronizer shows the pin, so the
gates' registers load 0 from edge *A* + 3 whatever the gates' synchronizer
shows, and no edge reaches a drained domain after ``pwr_drained`` (RV-11).
At the fall the gates' synchronizer therefore makes the last gated edge any
of *A* to *A* + 3. At the release it can only delay the start of the hold, by
one edge at most, which still leaves more edges than the synchronous resets
need, and the end of the hold, from which the times at the ports count,
comes from the power control alone.

With the gates' synchronizer two edges early, the last gated edge is *A*,
but the switched reset clears R0f only from *A* + 3. R0f would then take
R1's word from *A* at *A* + 1 and again at *A* + 2, and count its result,
event, CPU beat or pop twice (RV-13). R0f therefore loads zero at every edge
that follows one which did not clock R1, so it takes each word of R1 once,
whatever the skew. Two VDD flip-flops on ``clk_core`` mark those edges. The
first sits in the clamp area beside the run register and the gates'
synchronizer, which feed it. The second sits in the west block with the
result path, so that the 620 um to R0f's 338 flip-flops is crossed by a
flip-flop to flip-flop wire rather than by the clear's fan-out (RV-14).

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Register
     - Loads
     - Meaning
   * - ``far_enable_q``
     - ``sw_clock_run`` and not the gates' synchronized pin
     - the value that the enable register of ``u_sw_gate_seg`` loads at
       the same edge
   * - ``far_clocked_q``
     - ``far_enable_q``
     - the edge that loaded it clocked R1

R0f loads zero at an edge where ``far_clocked_q`` and ``scan_mode`` are both
0, a term of the same synchronous clear as the core and switched resets. The
two flip-flops read only VDD nets (the run register and the gates'
synchronizer). The core reset sets them to 1, so R0f behaves as before out
of reset, and the switched reset that follows lasts well beyond the two edges
that they take to follow the gate again. In test ``scan_mode`` opens the gates and R1
is clocked at every edge, so the term is held off and R0f captures as
before. Once the switched clock stops, R0f takes R1's last word once and
then holds zero, so banks 4 to 7 report ``idle`` again only after the clock
has restarted.

The clock is gated inside ``u_seg_hi``, by one gate for the segment's own
registers (``u_sw_gate_seg``) and one for each bank (``u_sw_gate_4`` to
``u_sw_gate_7``). Each gate is a ``hrt_registered_clock_gate``, whose enable
comes straight from its own register on ``clk_core``. The power control
decides a cycle ahead whether the clock is to run, from the next values of
the mode, ``UPPER_EN``, the tail and the hold, into ``sw_clock_run_q``, a VDD
register in the clamp area, which it clears while its synchronizer shows the
pin. ``u_seg_hi`` masks it with the synchronized pin
and loads the result into all five registers, and the power control loads
the same value, masked by its own synchronizer, into its own copy,
``sw_clock_enable_q``, from which ``pwr_drained`` is derived. Around a pin
edge the copy can differ from the gates' registers for up to two edges.
The run register sits in the middle of the strip,
because from beside the power controller, about 1,050 um west of bank 7's
gate, the path does not fit the cycle (run top-C10). The core reset is
synchronized in the west block, too far from the gates for that cycle, so
the clock runs on through a core reset as long as the pin is high. The
registers see the synchronized pin one edge later than a gate driven from
logic would, which gives the third edge above. At that edge the domain is not
yet in reset, or, with the gates' synchronizer one edge late, has just loaded
the segment's reset register. The return word that it loads into R1 is cleared
at R0f, which is held in reset from the same edge, and a learn or table
operation that it completes is one that the interface already treats as lost
under a switched reset.

The gates and their registers are on VDD_SW, for these reasons.

- They sit beside the clock pins that they serve, inside the voltage area,
  whose rows are on VDD_SW.
- They drive only switched cells, so they need no clamp. Their inputs come
  from VDD logic, which a switched cell may read.
- Power-down. The clock is already stopped when ``pwr_drained`` rises, so
  the registers hold 0 while the clamp is asserted, and the gates lose their
  supply together with their loads.
- Power-up. While ``pwr_sw_rst_n`` is held, the synchronized pin holds the
  registers' input at 0, so a register that comes up at 1 lets at most one
  edge through, into a domain whose state is random and whose outputs are
  clamped. Any SRAM write from that edge is removed by the clearing sweep,
  as is the random pending entry. The hold then runs the domain's reset
  through its 16 clocked cycles as before.
- Scan shift. Both rails are up, ``scan_mode`` opens every gate, and the
  enable registers are scan flip-flops on VDD_SW and ``clk_core``, in chain 9
  with the rest of ``u_seg_hi``.

The sequence and its minimum times are in Interface, section Power control.
They are derived as follows.

- Clamp before reset. ``pwr_clamp`` is sampled up to one cycle after it
  changes and passes two flip-flops, so the clamps hold at most three cycles
  after the pin. Four cycles leave one cycle of margin. The clamps must hold
  before ``pwr_sw_rst_n`` so that no reset-time value reaches VDD logic, and
  ``pwr_sw_rst_n`` must be low before VDD_SW starts to fall so that the
  domain powers up in reset.
- Reset release before clamp release. The release of ``pwr_sw_rst_n`` takes
  up to three cycles through its synchronizer, then the registered hold
  runs, and a bank registers its reset once more, 21 cycles in all. 24
  cycles leave three cycles of margin, after which every switched output is
  at its reset value of 0 when the clamps open.
- Clamp release before ``UPPER_EN``. The four cycles cover the clamp
  synchronizer. The block does not depend on it, because UP_DRAIN waits for
  banks 4 to 7 to report ``idle`` through open clamps.

Setting ``UPPER_EN`` stops dispatch and sweeps all eight banks, with the full
hash in force from the start of the sweep. Learns still queued in banks 0 to 3
run before their bank's sweep while the bank holds event credits, and the
flush drops the rest (Sweep). Entries learned in banks 0 to 3 while the upper
half was off belong to banks 4 to 7 under the full hash, so they must not
survive (DR-4). Going from eight banks to four keeps banks 0 to 3. The UPF
names the two domains, their supplies and the clamp strategy. There is no
on-chip power switch, because the board switches VDD_SW.

Clocking
--------

- ``clk_core`` enters at the middle of the south edge and runs both ways
  along the band's north edge on a trunk of BUFx16f buffers, one every
  100 um. Each stage feeds the next, the
  clock gates and bank pins within its reach, and a tap buffer for the
  ungated registers near it, under which the tree builder makes a local tree.
  The west block's registers and gates hang below one buffer on the first
  stage. Every group, gated or not, and every bank is then delayed to the
  latest one with chains of the trunk's buffer, so that no segment borrows
  skew from the trunk (DR-10). The west block's groups share one chain. A
  stage takes about 70 ps at SS on the flow's M5 estimate. From the middle
  the trunk reaches the west block's gated registers and bank 7's registers
  (its gate plus the bank's own 283 ps) in about the same time, and the
  insertion is about 950 ps (run top-R22). From a pin at the west block's
  edge it was 1,359 ps (run top-R21).
- The groups are matched at SS on that estimate. Chains speed up more than
  the trunk's wire at FF, so there the west block is early against the banks
  (design review RV-18), and the hold repair after the tree carries the
  difference. The derates take 10% of each clock path that two registers do
  not share, about 90 ps between the west block and the band. A port
  path's reference register gets no credit for a shared path, so every port
  pays 10% of the whole insertion, about 95 ps.
- The switched clock comes from five integrated clock gates on VDD_SW in
  ``u_seg_hi``, one beside each switched bank's clock pin and one among the
  segment's registers. Each enable register shares its gate's clock tap, so
  the enable has the whole cycle. A single gate for the domain would sit near
  the root of the tree, with too little of the cycle left for its enable.
  The gates' delay is part of the balanced tree, so the gated taps match the
  ungated ones. ``scan_mode`` forces them open.
- 17 further clock gates clock wide register groups of the top that load
  together, in place of an enable multiplexer per bit: the 15 event queue
  entries behind its output register, the newest entry of the learn skid
  buffer and the ``TABLE_DATA`` read register. Their test enable is
  ``scan_mode``, so they are open in test.
- A gate's clock pin sits above the registers it drives in the tree, so it
  sees the clock early and its enable has a short cycle. The enable of the
  learn buffer's gate therefore comes straight from a register
  (``hrt_registered_clock_gate``). The oldest entry of the learn buffer and
  the dispatch head load in the cycle in which dispatch takes the head, which
  no register can know a cycle ahead, so they hold through an enable
  multiplexer instead of a gate.
- ``clk_reg`` enters at the west end of the north edge and serves only the
  register side of the handshake.
- Port registers sit next to their pins, and skew at port registers is
  reported.
- In a bank the tree builder makes one tree of strong buffers on M4 and M5.
  Each SRAM's clock pin gets a buffer of its own, fed from the net above the
  nearest leaf. Sign-off holds every register on a port path within 5% of the
  period (45.45 ps) of their mean arrival, and the builder left one branch up
  channel B 30 to 56 ps late (run bank-S14). After the tree, each port
  register more than 20 ps from that mean therefore moves to the nearest leaf
  net, within 40 um, whose registers arrive within 10 ps of it.
- Crossings are the register handshake, the three resets and ``pwr_clamp``.
  Each crossing and asynchronous input has a ``set_max_delay`` of at most
  0.9 ns and a ``set_false_path -hold``. ``pwr_drained`` leaves a
  ``clk_core`` register.

Register handshake
~~~~~~~~~~~~~~~~~~

The ``clk_reg`` side registers the host request and forwards it to the core as
a level through a two-flip-flop synchronizer. The core side captures address
and data when it sees the level, performs the access and raises its own
acknowledge level, which the ``clk_reg`` side synchronizes and turns into
``reg_ack``. After the host drops ``reg_req`` the ``clk_reg`` side drops its
request level, the core drops its acknowledge, and ``reg_ack`` falls once the
synchronized acknowledge has fallen. A new request is forwarded only then, so
the core never acknowledges a request it has not seen (DR-12). Address and
data are stable whenever the core samples them, so they cross without their
own synchronizers.

A core reset can undo an access that the ``clk_reg`` side has already
completed. The core side raises its acknowledge before the reset sets its
blocked level, which shows the reset and the recovery after it (Resets), so an
acknowledge of a cycle or two before the reset can pass its synchronizer
first. After each completion the ``clk_reg`` side therefore watches the
synchronized blocked level for three ``clk_reg`` cycles. If it rises, the
access is taken as undone. It is performed again from the held request once
the core side is free (acknowledge, busy and blocked seen low), with no second
``reg_ack``, and before any new host request is issued. A repeat that another
core reset cuts off is withdrawn and repeated again.

The register file's read data register is loaded while the core reset is
held, so that a read performed after the reset returns the selected register
as the reset leaves it. That load changes the read data under an acknowledge
that the ``clk_reg`` side may still take as valid, and data taken as they
change can mix the old and the new value. The ``clk_reg`` side therefore
takes a read's data at its completion into a register of its own and raises
``reg_ack`` only when the watch has passed. The blocked level rises at the
same ``clk_core`` edge as that load, so a watch that could have taken mixed
data always sees it, drops the data and takes those of the repeat. A write
is acknowledged at its completion. The windows of the Interface (Resets)
follow: a write whose ``reg_ack`` rises after edge *A* + 3 is performed after
the reset, and a read whose ``reg_ack`` rises more than three ``clk_reg``
cycles after edge *A* + 2 returns the value after it.

``LEARN_COUNT`` and ``EVENT_COUNT`` are each split into 16-bit halves with a
registered carry, for timing, so the upper half lags the lower by a cycle. A
read takes the lower half in the cycle in which the access starts and the
upper half a cycle later, which gives the exact count of one cycle.

Resets
------

Every flip-flop has a synchronous reset or none, because ASAP7's scan
flip-flops have no asynchronous reset. Each reset pin is synchronized by two
flip-flops into its own domain. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Action when asserted alone
   * - ``rst_core_n``
     - Resets all ``clk_core`` logic on both rails, the switched domain
       included, and the registers. Sets every sweep-needed flag, so banks 0
       to 3 are swept at once and the table is empty. The core half of the
       handshake returns to idle and stays in recovery for 32 cycles after
       the reset, ignoring requests. It shows this on its blocked level,
       which the ``clk_reg`` side synchronizes. The ``clk_reg`` side then
       drops its request level and, once the blocked level falls, forwards
       again a host request that has not been acknowledged, and repeats one
       that was acknowledged just before the reset (Register handshake).
   * - ``rst_reg_n``
     - Returns the ``clk_reg`` half of the handshake to idle without a false
       acknowledge. The core half finishes its access when the request level
       falls. Registers and table are untouched. A host request held across
       the reset is served after it, and may then be performed twice.
   * - ``pwr_sw_rst_n``
     - Resets ``u_seg_hi`` and banks 4 to 7 through the hold, and the top's
       state for them. The SRAMs keep their contents, and a pending write
       that has not drained is written in the bank's first reset cycle.
       At the end of the hold the top reloads
       their learn credits to ``LEARN_QUEUE_DEPTH``, after every ``lrn_pop``
       already past the clamps has arrived, and sets their event credits as
       described under Event credits. With the upper half
       in use, learns are not allowed and lookups to banks 4 to 7 are
       dropped at the spine head until the hold ends (DR-7). Flagged banks 4
       to 7 are swept again.

The bank registers its reset once before use, to keep the reset path inside
one cycle over the strip. In its first reset cycle the bank writes a valid
pending entry to its SRAMs, so that a write already reported as done survives
a lone switched reset, and from then on it holds its SRAMs disabled and
serves no lookup. The first reset cycle is always clocked: for banks 4 to 7
it falls in the hold, and also in the core reset while ``pwr_sw_rst_n`` is
high, and for banks 0 to 3 in the core reset itself. After
power-up the pending register holds a random value, so this can write one
random entry, which the clearing sweep removes before the bank is used.

An operation that started just before a SWEEP, such as an aging operation
armed by a tick a few cycles before it, writes back before the sweep starts,
because the bank holds the SWEEP until then (Sweep). No older write can
therefore bring a cleared entry back after the sweep (Design review, C-1).

The spine registers F1, R1 and R0n have no reset. A bank in reset sends
zeros, and the VDD stages west of them stay in reset until they have been
flushed. EQ1 and EQ2 clear their control bits (event and CPU beat valid and
the per-bank lanes) during the core reset. R1 stops with whatever it held
when the pin stops the switched clock, and is flushed during the hold, so
R0f is cleared while the core reset or the switched reset, including its
hold, is active. It is also cleared at each edge that follows one which did
not clock R1 (Switched domain and power sequence).

Scan
----

``scan_mode`` is static and ``scan_en`` selects shift. A bank has four
chains, and its RTL declares the scan ports and ties ``scan_out`` low, since
the flow stitches the chains. At the top, chains are formed per rail and per
clock, 11 in all (Interface, section Test).

- Chain *k* of banks 0 to 3 runs in series through the four banks as top
  chain *k*, and chain *k* of banks 4 to 7 as top chain 4 + *k*.
- The top's own logic forms chain 8 (VDD, ``clk_core``), chain 9 (VDD_SW,
  ``u_seg_hi`` with the switched clock gates' enable registers) and chain 10
  (``clk_reg``).
- No chain crosses a rail or a clock domain, and none ends on the first stage
  of a synchronizer. Synchronizer flip-flops, the clamp synchronizer
  included, are left out of the chains.
- Outputs of chains 4 to 7 and 9 pass the clamps, which are open in
  ``scan_shift`` because both rails are up.
- Every chain output is ANDed with ``scan_mode``, because chains end on
  flops without a reset and would leave the pins unknown after a functional
  reset. The gates of chains 4 to 7 and 9 sit in the switched domain ahead
  of their clamps, the others at their pins.
- ``scan_mode`` opens the switched clock gates and makes the internal resets
  follow their pins.
- In the RTL, ``scan_out[8]`` comes from the tied scan port of ``u_seg_lo``
  and ``scan_out[9]`` from that of ``u_seg_hi``, ``scan_out[10]`` is tied low
  and ``scan_in[10]`` is unused. The flow stitches chains 8 to 10.

Floorplans
----------

Bank floorplan
~~~~~~~~~~~~~~

The bank is about 145 by 203 um, 1.4 times as tall as wide, at 54%
utilization, on M1 to M5. The eight SRAMs stand upright in four columns of
two, from west to east: a mirrored column, channel A, a column, a mirrored
column, channel B, a column. The macros' pins are on one long edge, so each
column faces its channel and the middle two columns stand back to back.
Channel A faces the low words of all four ways and channel B the high words.
The low word holds the first 128 bits of the key, so each channel compares
and writes its own bits and only the match and way signals cross the middle
columns. The SRAMs fill the north 168 um, and the middle columns' south
macros stand 5.4 um lower, which leaves a horizontal routing corridor at
mid-height.

- The macros block M1 to M4 and M5 runs north and south, so the south band
  and the corridor are the only horizontal paths between the channels. With
  ways 0 and 1 in channel A and ways 2 and 3 in channel B, global routing
  ended with 70,823 gcells over capacity; with the words split by channel
  and the corridor, with none (runs bank-R8 and bank-R10).
- Each channel holds the read-data registers, the lookup copy and the key
  compares of its word.
- The south band holds the learn queue, the slots, the arbiter, the second
  decision cycle, the pending-write register and most port registers. The
  result registers of a word's fields stand up its channel, beside the
  selection that feeds them (235 of 780 port registers lie north of the band
  in run bank-R26).
- All signal pins are on the south edge, on M5.
- Supply straps run on M5, across the SRAMs' M4 supply pins.

Top floorplan
~~~~~~~~~~~~~

The top is 1,459.4 by 251.1 um, 5.8 times as long as tall, on M1 to M7.

- The banks stand in one row along the north part, bank 0 at the west, with
  plain channels of 8 um between them.
- A spine band of 45.9 um runs under them along the south edge and holds the
  spine registers, their repeaters and the clamps.
- The west block, 240 um wide, holds the ingress with the spine head, the
  dispatch, the result path, the event queue and the register block. Global
  placement keeps these units inside it by a region, which is removed before
  legalization. Left free, they spread along the band under banks 0 to 2,
  where they met the return buses (top-R14). The power controller is left
  free, because its switched clock enable runs to the middle of the strip.
- The switched region is the whole strip east of the middle of the channel
  between banks 3 and 4. It is a voltage area whose rows, taps, fill, clock
  and repair buffers are connected to VDD_SW by script and counted.
- The clamps, the clamp synchronizer, the switched gates' synchronizer of
  ``pwr_sw_rst_n`` and the switched clock's run register sit just west of the
  boundary. F1
  and R1 sit just east of it. Each switched clock gate sits with its enable
  register beside the clock pins that it serves.
- Lookup, result, learn and event pins and ``rst_core_n`` lie on the west
  block's south edge, the side of the ingress pipeline that drives them. From
  the west: learns, events, results, the reset, and lookups, nearest the
  spine. ``clk_core`` enters at the middle of the south edge, where the trunk
  reaches both ends of the strip in about the same time (Clocking). Register, power-control, scan, ``clk_reg`` and ``rst_reg_n``
  pins lie at the west end of the north edge.

Bumps sit on a 50 um grid, alternating VDD and VSS. Over banks 4 to 7 every
other VDD site is VDD_SW. The top's grid runs on M6 and M7 and joins the
banks' M5 pins from M6. M6 straps stand every 10.8 um over the banks and the
west block, and two pairs in the spine band, because M6 is the only east-west
signal layer over the banks. M7 carries almost no signal, so its straps stand
every 1.8 um over the whole strip. One more M6 power strap, with a VSS strap on
either side, crosses the banks' pins at their middle, where the sign-off's
solver places each bank's current. The grid is fed at the bump sites, which
the sign-off configuration lists as M7 source points on every strap under
each bump (DR-11). VDD_SW has the fewest bumps, 15 against 43 for VDD, and
binds.

Sizes and margins
-----------------

Figures that rest on the typical-only SRAM model (macro timing and power) or
on the review's repeater figure are estimates and are marked (est.).

Bank outline
~~~~~~~~~~~~

- Macros: 8 x 16.72 x 84 um = 11,236 um2.
- Cells: about 4,500 um2 (est.), for the cell estimate below.
- Core area at 54%: (11,236 + 4,500) / 0.54 = 29,141 um2. Utilization counts
  macro and cell area against the core.
- At 1.4:1 the width is the square root of 29,141 / 1.4, or 144.3 um, rounded
  to 145 um. The height is 203 um, the area 29,435 um2 and the utilization
  53.5%.
- Width: four columns take 66.9 um, leaving about 34 um for each channel and
  10 um for halos.
- Height: two macros take 168 um, leaving a 35 um south band.
- Pins: 457 inputs and 333 outputs, 790 in all. The M5 pitch is 48 nm, so at
  every other track they take 76 um of the 145 um south edge.

Top strip
~~~~~~~~~

- Height: 203.0 um of bank, 45.9 um of spine band and 2.2 um of edge margin,
  251.1 um.
- Length: eight banks take 1,161.2 um and seven 8 um channels 56 um, which
  with the 240 um west block and the edge margin gives 1,459.4 um, 5.8 heights.
- Channels stay under the 10 um limit with 2 um to spare.
- Signal pins on the south edge: 665 on the west block's 233 um, at least
  0.31 um apart against two M5 tracks (0.096 um).

Spine segments
~~~~~~~~~~~~~~

With the west edge of bank *k* at x = 240 + 152\ *k* um, its pins centred on
its south edge, the spine head at x = 240 um and F1 and R1 at about 860 um,
the longest segments are:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Segment
     - Length
     - Wire delay (est.)
   * - spine head to F1
     - 620 um
     - 300 ps
   * - spine head to bank 3
     - 528 um
     - 255 ps
   * - F1 to bank 7, bank 7 to R1
     - 516 um
     - 250 ps
   * - R1 through the clamps to R0f
     - 620 um
     - 300 ps
   * - bank 3 to R0n
     - 528 um
     - 255 ps

The wire delay is 0.48 ps/um on repeated RVT M6 wire, from the review's
figure of 680 ps over 1,425 um. The bank's constraints give the top's wiring
about 600 ps of the 909 ps cycle. From it come the clock's insertion-delay
variation, clock-to-output and setup (about 60 ps, est.) and the fan-out to
four taps and F1 (about 40 ps, est.). The trunk reaches the register groups
at about 950 ps at SS (run top-R22), and a segment from the west block shares
only the pin and the first stage, about 50 ps of it, so the 5% derates take up
to about 90 ps. That leaves about 383 ps for wire (798 um), above the 300 ps
that the longest segment needs. The 27 ps uncertainty
comes out of the bank's own share.

On the hold side the bank counts on an input changing no earlier than the
fastest spine register's clock-to-output at FF. That is 22.3 ps for
``DFFHQNx1`` in SLVT at the least slew and load, 21.2 ps after the 5% early
derate, and the bank's constraints take 20 ps. The wire to the bank and the
top's skew between the spine register and the bank's clock are left to the
top's own hold check. With 0 ps instead, the ``op_data`` inputs missed hold at
FF by 5.8 ps while their setup at SS was 2.3 ps short (run bank-S9), because
every hold buffer costs about three times its FF delay at SS. With 20 ps the
bank passes every timing check (run bank-S11).

A bank's ``scan_out`` drives the next bank's ``scan_in`` directly, with no
spine register between them, so on that path one bank's budget meets the
other's and no check of either bank sees the whole of it. The bank's
constraints therefore give ``scan_out`` a least output delay of -20 ps: it
changes no earlier than 20 ps after the bank's clock, which is what
``scan_in`` counts on. The wire between the banks and the skew between their
clocks are left to the top's hold check, as at the inputs. The other outputs
keep a least output delay of 0 ps. Each of them ends at a spine register
behind its segment's merge, whose hold the top checks against the register's
own hold time, and no budget of another partition rests on them. That check
must use flat timing at FF, because the bank's timing view carries only the
late clock-to-output (Design review, RV-15). With -20 ps, ``scan_out`` meets
hold at FF with 41.1 ps to spare (run bank-S12).

The ``pwr_clamp`` input runs about 825 um from its pin to the synchronizer,
about 400 ps (est.) against its 0.9 ns bound. From the synchronizer, the
clamp enable fans out to 343 clamps and the far return crosses 620 um to R0f,
an ordinary one-cycle path.

Spine tracks
~~~~~~~~~~~~

East-west wires run on M2, M4 and M6, and over a bank, which blocks M1 to
M5, on M6 alone. After the supply rails and straps and with a tenth of each
layer kept back, the 45.9 um band has about 1,000 M2, 860 M4 and 600 M6
tracks, and M6 over one bank about 2,460. The forward word is 475 bits (443
shared and 32 for each bank), a segment's return word 338 and a bank's
outputs 329. The busiest cut lies at the west edge of bank 2, where the
forward word, the far return, the outputs of banks 0 and 1 on their way to the
low segment's merge and the near return cross it: about 1,810 nets. The band
alone cannot take them with its local wiring, so global routing lets part of
them climb to M6 over the banks. On top-R16's placement it routed without
overflow with a fifth of every layer kept back (top-G16b).

Static IR drop
~~~~~~~~~~~~~~

Drop is linear in current, so 3% at 1.25 times the workload's peak power is
2.4% at that power. The top gets 1.8% and a bank 0.6%, on each rail. Each
SRAM is counted at 2.5 mW on top of its Liberty power. At the workload a bank
draws 63.7 mW (its own sign-off run), 91 mA at 0.7 V, so the four banks of a
rail draw 255 mW and VDD_SW's 15 bumps about 25 mA each. VDD_SW is the rail to
size the grid for.

The kit gives M6 0.380 and M7 0.401 ohm a square. A 0.544 um strap of one net
every 10.8 um is then a sheet of 7.5 ohm a square on M6 and 8.0 on M7, and at
1.8 um on M7, 1.3. The sign-off's solver places a bank's current at the middle
of its pins, 23.5 um from the bump row below and 26.5 um from the one above,
so over a 145 um bank the M7 straps alone cost 8.0 x 12.45 / 145 = 0.69 ohm
(62 mV, 8.9%) at 10.8 um and 0.11 ohm (10 mV, 1.5%) at 1.8 um. Around a
VDD_SW bump the spreading costs at least 25 mA x 3.2 / 2 pi = 12.6 mV (1.8%)
on the sheet of both layers. The top's 1.8% share is therefore not met with
this bump map and bank power. The grid reaches about 3% on VDD and VSS and
6% on VDD_SW (run record "Top static IR drop").

Cells
~~~~~

- Estimates: about 24,000 cells a bank and 16,000 for the top, 208,000 placed
  cells in all. A step of ``LEARN_QUEUE_DEPTH`` moves a bank by about 600
  cells.
- The top's estimate rests on about 7,400 flip-flops, of which the event
  queue takes 3,072 and the spine registers about 2,640, plus the two hash
  units and the spine repeaters.
- The specification's cell limits are 48,000 for a bank and 32,000 for the
  top. Sign-off allows 1.5 times these, so the ceilings are 72,000 and 48,000
  cells (DR-13).
- SLVT stays at or below 35% of cells. RVT is the base flavour, and LVT and
  SLVT are used only where slack needs them.

Verification
------------

A SystemVerilog reference model of the table and a self-checking top-level
testbench, written from this document and the Interface document by someone
other than the RTL's author, check every result and event. The workload run
presents a lookup in every cycle with learns spread over the banks and prints
``FIGURE lookup_rate``, ``FIGURE learn_rate`` and ``FIGURE lookup_latency``.
The tests and runs that cover each review finding are listed in the Design
review.
