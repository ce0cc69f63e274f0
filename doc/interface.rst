Interface
=========

``hrt_top`` is the host-route and MAC binding table seen from its pins. It
takes one lookup per ``clk_core`` cycle and answers it a fixed number of cycles
later, takes learns and gives events over valid/ready ports, and has a
register port on ``clk_reg`` for configuration, status and single-entry table
access. This document gives everything that is visible at the pins of
``hrt_top`` and at the pins of the partition ``hrt_bank``. How the block
produces it is in the Specification.

Cycles and edges
----------------

Edges are rising ``clk_core`` edges. Cycle *n* runs from edge *n* to edge
*n* + 1. An input driven in cycle *n* is sampled at edge *n* + 1, and an output
loaded at edge *n* is seen in cycle *n*. For an asynchronous input, edge *A* is
the first edge that samples it low and edge *E* the first edge that samples it
high again. ``pwr_sw_rst_n`` is sampled by two synchronizers, and *A* and *E*
are the edges of the one beside the power control.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 1.1 GHz (909 ps). All data ports are on it.
   * - ``clk_reg``
     - in
     - 1
     - Register clock, 250 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asynchronous. Resets all ``clk_core`` logic
       on both rails.
   * - ``rst_reg_n``
     - in
     - 1
     - Register-side reset, active low, asynchronous. Resets the ``clk_reg``
       half of the register handshake.
   * - ``pwr_sw_rst_n``
     - in
     - 1
     - Switched-domain reset, active low, asynchronous. Resets banks 4 to 7
       and the logic that serves only them.

Every reset must be held low for at least 4 cycles of its domain's clock
(``pwr_sw_rst_n`` counts ``clk_core`` cycles). Each is synchronized by two
flip-flops, so a reset takes hold two edges after it is sampled and the logic
runs again two edges after its release is sampled. What each reset does alone
is given under `Resets`_.

Lookup and result
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``lkp_valid``
     - in
     - 1
     - A lookup is presented in this cycle. There is no ready.
   * - ``lkp_vrf``
     - in
     - 12
     - VRF.
   * - ``lkp_addr``
     - in
     - 128
     - Address. An IPv4 address is in bits [31:0] with bits [127:32] zero.
   * - ``lkp_ipv6``
     - in
     - 1
     - 1 for an IPv6 address.
   * - ``res_valid``
     - out
     - 1
     - Result of the lookup presented 10 cycles earlier.
   * - ``res_hit``
     - out
     - 1
     - The key was found.
   * - ``res_duplicate``
     - out
     - 1
     - Duplicate flag of the entry found.
   * - ``res_mac``
     - out
     - 48
     - MAC of the entry found.
   * - ``res_adj``
     - out
     - 18
     - Adjacency index of the entry found.

A lookup can be presented in every cycle. A lookup presented in cycle *c*
gives ``res_valid`` high in cycle *c* + 10, outside the reset windows under
`Resets`_, so results leave in the order of their lookups. ``res_valid`` is
high for exactly one cycle per lookup.

The lookup key is ``{lkp_ipv6, lkp_vrf, lkp_addr}`` (141 bits, bit 140 the
IPv6 flag), taken exactly as presented. The block does not mask the upper
address bits of an IPv4 key, so a sender that leaves them non-zero looks up a
different key. A lookup hits when a valid entry of its bucket holds exactly
this key. If more than one way holds it (possible only after table writes by
the CPU), the lowest such way answers. On a miss, and in every cycle in which
``res_valid`` is low, ``res_hit``, ``res_duplicate``, ``res_mac`` and
``res_adj`` are zero.

Entry and learn word
--------------------

An entry is 256 bits. The learn word on ``lrn_data`` and the table-access data
in ``TABLE_DATA0`` to ``TABLE_DATA7`` use the same layout.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 255
     - valid
   * - 254
     - duplicate
   * - 253:242
     - window start, in ticks (12 bits, wraps)
   * - 241:239
     - move count (saturates at 7)
   * - 238:207
     - mobility sequence number (unsigned)
   * - 206:189
     - adjacency index
   * - 188:141
     - MAC
   * - 140
     - IPv6 flag
   * - 139:128
     - VRF
   * - 127:0
     - address

The key is bits [140:0]. In a learn word, bits [255:239] are ignored. The bank
and bucket of a key follow from the table hash (Specification, section Hash).

Learns
------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``lrn_valid``
     - in
     - 1
     - A learn is offered.
   * - ``lrn_ready``
     - out
     - 1
     - The block can take a learn. Driven from a register.
   * - ``lrn_data``
     - in
     - 256
     - Learn word (key, MAC, adjacency index, sequence number).

A learn is transferred at an edge that samples ``lrn_valid`` and ``lrn_ready``
both high. ``lrn_ready`` does not depend on ``lrn_valid`` in the same cycle.
The block takes what is on ``lrn_data`` at the transfer, so the sender may
change or withdraw an offer that has not been taken. While ``lrn_ready`` stays
high, a learn can be transferred at every edge.

``lrn_ready`` is low while the core is in reset, while a bank in use waits
for or runs a clearing sweep, from the rise of the ``reg_ack`` of a write that
changes ``UPPER_EN`` until transition busy clears, while the
switched domain is in reset with the upper half in use, and when the learn at
the head of the top's dispatch waits for room in its bank's learn queue.
Learns are dispatched in order, so one bank that cannot take learns stops
learns to every bank. With learns spread evenly over the banks in use, eight
or four (in rotation, or each to a bank chosen at random), a lookup in every
cycle and ``evt_ready`` high, the block takes at least one learn every two
cycles.

Each learn reads its bucket and ends in one of the outcomes below, at most one
event per learn. The learn carries key *K*, MAC *M*, adjacency index *D* and
sequence number *S*, and *now* is the tick count when it is decided. The
window of an entry is closed when its move count is 0, or when its age, the
ticks from its window start to *now*, is at least *W*, where *W* is the
``WINDOW`` register capped at 2,048. The entry holds its window start as a
12-bit tick count. The table clears the count of every entry whose window has
closed before the 12-bit age can wrap, across switched resets too
(Specification, section Aging walk), so a learn takes the age as
(*now* - window start) mod 4096.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Case
     - Entry written
     - Event
   * - *K* not in the bucket, a way free
     - lowest free way: valid 1, duplicate 0, window start *now*, count 0,
       *S*, *D*, *M*, *K*
     - NEW
   * - *K* not in the bucket, all four ways valid
     - none
     - FULL
   * - *K* found, *S* below the entry's
     - none
     - STALE
   * - *K* found, *S* equal, *M* and *D* unchanged
     - none
     - none
   * - *K* found, *S* equal, *M* or *D* changed
     - *M* and *D*, other fields kept
     - REFRESH
   * - *K* found, *S* above the entry's, window closed
     - *M*, *D*, *S*, count 1, window start *now*
     - MOVE
   * - *K* found, *S* above the entry's, window open
     - *M*, *D*, *S*, count + 1 (saturating at 7)
     - MOVE, or DUPLICATE when the new count is at least 5 and the
       duplicate flag was clear (the flag is then set)

Sequence numbers are compared as unsigned 32-bit values, without wrap. A
duplicate entry keeps taking moves and keeps its flag until the CPU rewrites
or deletes it. The table ages move counts in the background (Specification,
section Aging walk). This never changes the outcome of a learn, but a CPU read
can find a count of 0 in an entry whose window has closed.

Events
------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``evt_valid``
     - out
     - 1
     - An event is offered. Driven from a register.
   * - ``evt_ready``
     - in
     - 1
     - The receiver takes the event.
   * - ``evt_data``
     - out
     - 192
     - Event word.

An event is transferred at an edge that samples ``evt_valid`` and
``evt_ready`` both high. Once ``evt_valid`` is high, it and ``evt_data`` hold
until the transfer. ``evt_valid`` does not depend on ``evt_ready`` in the same
cycle, and ``evt_ready`` may be held low for any time.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 191:189
     - kind: 1 NEW, 2 MOVE, 3 DUPLICATE, 4 STALE, 5 FULL, 6 REFRESH (0 and 7
       are not used)
   * - 188:186
     - bank
   * - 185:178
     - bucket
   * - 177:176
     - way matched or taken (0 for FULL)
   * - 175:173
     - move count: after the learn for MOVE and DUPLICATE, the entry's count
       for STALE and REFRESH (0 when its window is closed), 0 for NEW and
       FULL
   * - 172:141
     - the learn's sequence number
   * - 140:0
     - key

Events of one bank leave in the order of the learns that made them. The order
of events from different banks is free.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``reg_req``
     - in
     - 1
     - Request, four-phase, on ``clk_reg``.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge, driven from a ``clk_reg`` register.
   * - ``reg_rdata``
     - out
     - 32
     - Read data while ``reg_ack`` is high, zero at other times and for writes.

An access has four phases:

#. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable. They must stay stable until ``reg_ack`` rises.
#. The block performs the access and raises ``reg_ack``.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``. The host may raise ``reg_req`` again in the
   next ``clk_reg`` cycle.

Accesses are performed in the order of their requests, exactly once each,
outside the reset cases below. ``reg_ack`` rises within 12 ``clk_reg`` cycles
of the edge that samples ``reg_req`` high, and falls within 10 ``clk_reg``
cycles of the edge that samples it low, while neither side is in reset or in
the core side's recovery.

Power control
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``pwr_clamp``
     - in
     - 1
     - Asynchronous. High: the outputs of the switched domain are clamped
       inactive.
   * - ``pwr_drained``
     - out
     - 1
     - Banks 4 to 7 hold no work, take none, and their clock is stopped.
       Driven from a ``clk_core`` register.

The power controller drives ``pwr_clamp``, ``pwr_sw_rst_n`` and the VDD_SW
supply, and software writes ``CONTROL``. The steps must come in this order,
each no earlier than its minimum time after the one before.

.. list-table::
   :header-rows: 1
   :widths: 6 58 36

   * - Step
     - Action
     - Minimum time after the step before
   * - Down 1
     - Software clears ``UPPER_EN``.
     -
   * - Down 2
     - The block drains banks 4 to 7, stops their clock and raises
       ``pwr_drained`` (``STATUS`` bit 3). The drain includes a round of
       the aging walk that a switched reset started (section Resets).
     - set by the block
   * - Down 3
     - The controller asserts ``pwr_clamp``.
     - 0
   * - Down 4
     - The controller asserts ``pwr_sw_rst_n`` (low).
     - 4 ``clk_core`` cycles (3.7 ns)
   * - Down 5
     - The controller removes VDD_SW.
     - 0, but not before step 4
   * - Up 1
     - The controller restores VDD_SW, with ``pwr_clamp`` high and
       ``pwr_sw_rst_n`` low.
     - VDD_SW stable
   * - Up 2
     - The controller releases ``pwr_sw_rst_n``.
     - 0
   * - Up 3
     - The controller releases ``pwr_clamp``.
     - 24 ``clk_core`` cycles (21.8 ns)
   * - Up 4
     - Software sets ``UPPER_EN``. The block clears all eight banks, and
       resumes learning with all eight banks in the hash.
     - 4 ``clk_core`` cycles

``clk_core`` must run throughout. ``pwr_clamp`` may be high only from step
Down 3 to step Up 3. A drain waits for
the learns already sent to banks 4 to 7 to finish, and a learn can wait for
its event to be taken, so step Down 2 can take as long as ``evt_ready`` is
held low. ``pwr_drained`` falls for about 20 cycles after step Up 2, while the
switched domain is clocked in reset, and after ``UPPER_EN`` is set. In the
``scan_shift`` mode both rails are up and ``pwr_clamp`` is low.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``scan_mode``
     - in
     - 1
     - Static test mode. Opens the switched clock gates and makes the
       internal resets follow their pins.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 11
     - Chain inputs.
   * - ``scan_out``
     - out
     - 11
     - Chain outputs, low while ``scan_mode`` is low. Bits 4 to 7 and 9
       pass the clamps.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Chain
     - Rail
     - Clock
     - Contents
   * - 0 to 3
     - VDD
     - ``clk_core``
     - bank chain *k* of banks 0, 1, 2 and 3 in series
   * - 4 to 7
     - VDD_SW
     - switched ``clk_core``
     - bank chain *k* - 4 of banks 4, 5, 6 and 7 in series
   * - 8
     - VDD
     - ``clk_core``
     - top logic on VDD
   * - 9
     - VDD_SW
     - ``clk_core``, switched and ungated
     - top logic on VDD_SW, the switched clock gates' enable registers
       included
   * - 10
     - VDD
     - ``clk_reg``
     - register-side logic

Synchronizer flip-flops are in no chain. Shifting runs at 100 MHz on both
clocks with both rails up.

Port timing
-----------

The external delays below are measured from the clock at the pins, in the
``all_on`` and ``upper_off`` modes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - External delay (max)
   * - ``lkp_*``
     - ``clk_core``
     - 330 ps input
   * - ``res_*``
     - ``clk_core``
     - 360 ps output
   * - ``lrn_*``
     - ``clk_core``
     - 410 ps input and output
   * - ``evt_*``
     - ``clk_core``
     - 455 ps input and output
   * - ``reg_*``
     - ``clk_reg``
     - 2.0 ns input and output

Registers
---------

Registers are 32 bits wide at word addresses on ``reg_addr``. They live in the
``clk_core`` domain and are reset by ``rst_core_n`` only. Unused bits read 0.
Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x48525401
     - constant
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - [0] ``UPPER_EN``: banks 4 to 7 in use. [1] ``CLEAR``: writing 1
       clears the table, reads 0.
   * - 0x02
     - ``STATUS``
     - RO
     - see below
     - [0] upper active, [1] transition busy, [2] sweep busy, [3]
       ``pwr_drained``, [4] switched reset active, [15:8] sweep needed, one
       bit per bank
   * - 0x03
     - ``WINDOW``
     - RW
     - 1,800 (0x708)
     - [11:0] move window in ticks. Values above 2,048 act as 2,048 and
       read back as written.
   * - 0x04
     - ``TICK_DIVIDER``
     - RW
     - 110,000,000 (0x068E7780)
     - ``clk_core`` cycles per tick. 0 stops the tick, and 1 to 7 act as 8
       and read back as written.
   * - 0x05
     - ``TICK_COUNT``
     - RO
     - 0
     - [11:0] tick count, wraps at 4,096
   * - 0x06
     - ``TABLE_CONTROL``
     - RW
     - 0
     - [1:0] operation: 0 read, 1 write, 2 delete, 3 reserved. [4:2] bank.
       [12:5] bucket. [14:13] way. [30] error (RO). [31] busy (RO).
   * - 0x08 to 0x0F
     - ``TABLE_DATA0`` to ``TABLE_DATA7``
     - RW
     - 0
     - ``TABLE_DATA``\ *i* holds entry bits [32\ *i* + 31 : 32\ *i*]
   * - 0x10
     - ``LEARN_COUNT``
     - RO
     - 0
     - learns transferred at ``lrn_``, wraps
   * - 0x11
     - ``EVENT_COUNT``
     - RO
     - 0
     - events transferred at ``evt_``, wraps

``STATUS`` fields:

- Upper active is 1 while banks 4 to 7 are in the hash.
- Transition busy is 1 while the block changes the number of banks in use,
  from a change of ``UPPER_EN`` until the drain has finished and, when the
  upper half comes up, until all eight banks have been cleared.
- Sweep busy is 1 while a bank in use waits for, or runs, a clearing sweep.
- Switched reset active is 1 while the switched domain is in reset, including
  its hold after the release.
- Sweep needed bit *b* is set for bank *b* until a sweep of that bank has
  completed.

After ``rst_core_n`` every sweep-needed bit is set, banks 0 to 3 are cleared at
once, and ``STATUS`` then reads 0x0000F008 when ``pwr_sw_rst_n`` is high and
0x0000F018 when it is low.

A write of ``TICK_DIVIDER`` restarts the count of cycles to the next tick. The
first tick after a reset comes ``TICK_DIVIDER`` cycles after it. The default
gives a 100 ms tick, so the default window is 180 s.

Table access
~~~~~~~~~~~~

A write of ``TABLE_CONTROL`` while busy is 0 loads its fields, clears error,
sets busy and starts the operation on the entry at (bank, bucket, way). A write
while busy is 1 is ignored. Writes of ``TABLE_DATA0`` to ``TABLE_DATA7`` are
also ignored while busy is 1, and their read value is not defined then.

- Read copies the entry into ``TABLE_DATA0`` to ``TABLE_DATA7``. A read
  that ends with error 1 leaves them unchanged.
- Write stores ``TABLE_DATA0`` to ``TABLE_DATA7`` as the entry, exactly as
  given. An entry whose key does not hash to its bank and bucket is never
  found by lookups and learns. An entry written with a move count above 0
  must have a window start inside its current window, that is
  (``TICK_COUNT`` - window start) mod 4096 below the window. With an older
  start the window can look open again after the tick count wraps.
- Delete stores an all-zero entry. ``TABLE_DATA`` is unchanged.

Busy clears when the operation has taken effect, so a read of
``TABLE_CONTROL`` that shows busy 0 follows the change. The operation ends at
once with error 1 and no table access when its operation field is 3, or when
its bank is 4 to 7 and banks 4 to 7 are not in use. Banks 4 to 7 are in use
for table access only while upper active is 1, no drain of the upper half is
running and the switched domain is out of reset. An operation on bank 4 to 7
that is under way when the switched reset takes hold ends with error 1, and it
may or may not have taken effect.
While the upper half comes up, every operation that does not end at once
waits until all eight banks have been cleared. At other times an operation on
a bank whose sweep-needed bit is set waits until that sweep has completed.

Requests that meet
------------------

Lookup and learn on one bucket
   Let a learn be transferred at edge *a* and its event transferred at edge
   *d*. A lookup of that bucket sampled at edge *a* or earlier sees the entry
   before the learn, and one sampled at edge *d* or later sees it after the
   learn. A lookup sampled between them sees either, and once a lookup has
   seen the learn's entry no later lookup sees the entry before it. A learn
   that gives no event changes no entry.

Two learns on one bucket
   Learns of one bank act in the order of their transfer at ``lrn_``. A
   second learn of a key sees the entry that the first left.

Learns on different banks
   The order in which they take effect is free, and so is the order of their
   events.

Table operation and learn
   Let the host raise ``reg_req`` for the ``TABLE_CONTROL`` write at time
   *t0*, and let *t1* be the acknowledge of the first later read of
   ``TABLE_CONTROL`` that shows busy 0. The operation acts after every learn
   of its bank whose event was transferred before *t0*, and before every
   learn transferred after *t1*. Other learns of its bank act before or after
   it, in either order. Note that the operation can overtake learns that were
   transferred long before it but have not started in their bank.

Table operation and lookup
   A lookup sampled before *t0* sees the entry before the operation, and one
   sampled after *t1* sees it after. Between them either, and never the old
   entry after the new one.

Two table operations
   One is under way at a time. A second ``TABLE_CONTROL`` write before busy
   clears is ignored.

Clearing and lookup
   A lookup of a bank whose sweep-needed bit is set, or whose sweep is
   running, returns a miss. Writing ``CLEAR`` sets the bit for banks 0 to 3,
   and for banks 4 to 7 too while upper active is 1. Setting ``UPPER_EN`` sets it for all eight banks when the block
   takes the bit, which is at once unless a transition is running (see
   Changes of ``UPPER_EN``). A lookup sampled before the host raises
   ``reg_req`` for that write sees the table as it was, and one sampled
   after ``reg_ack`` rises, or after the running transition has ended,
   misses, until learns add entries again. Between them a lookup may hit or
   miss, and once a lookup of a bank has missed for the clearing, no entry
   from before it is found again.

Clearing and learn
   No learn is transferred while a bank in use has its sweep-needed bit set.
   A learn transferred before the ``reg_ack`` of the ``CLEAR`` or
   ``UPPER_EN`` write may be cleared or kept. When ``UPPER_EN`` is set, such
   a learn that still waits in its bank for an event credit when the bank's
   sweep starts is dropped and gives no event. One transferred after
   ``reg_ack`` is kept.

Clearing and table operation
   An operation started before the ``CLEAR`` or ``UPPER_EN`` write acts
   before the sweep. One started after it waits for its bank's sweep and acts
   on the cleared bucket.

Register writes and learns
   A learn transferred after the ``reg_ack`` of a ``WINDOW`` write uses the
   new window. One whose event was transferred before the ``reg_req`` of that
   write used the old window. Others use either. After ``WINDOW`` is raised,
   an entry whose window closed under the old value but is open under the
   new one may be taken either way by its next learn: with its stored move
   count (a move counts on) or with count 0 (a move restarts at 1). Which one
   depends on whether the aging walk has already cleared the count, so both
   outcomes are correct.

Event stall
   While ``evt_ready`` is low, each bank can still start learns until it has
   two events outstanding, or four for banks 0 to 3 while upper active is 0. Its further learns then wait in its learn queue
   without locking their buckets, and the learns behind them wait in turn,
   until ``lrn_ready`` falls. No event is lost or reordered. Lookups, table
   operations and the aging of move counts go on.

Several hot buckets in one bank
   A lookup of the bucket of its bank's last lookup read from the SRAMs is
   answered from a copy of that read, without using the SRAMs. While a bank
   gets, in every cycle, a lookup of a bucket other than that of its last
   SRAM lookup read, it has no SRAM cycle for anything else. Lookups are
   answered correctly and on time, but learns, table operations and aging in
   that bank wait. Once its
   learn queue is full, learns to every bank wait behind the first learn for
   it, and ``lrn_ready`` falls. One hot bucket per bank never causes this
   (Design review, DR-8).

Upper half and lookups
   While upper active is 0, keys are hashed to banks 0 to 3 and banks 4 to 7
   are never used. When ``UPPER_EN`` is cleared, the drain ends with banks 4
   to 7 out of the hash, and entries of keys that hashed there are no longer
   found. Entries in banks 0 to 3 are kept. When ``UPPER_EN`` is set, the
   whole table is cleared before the first learn under the full hash (see
   Clearing and lookup).

Changes of ``UPPER_EN``
   A transition runs to its end. The block acts on the value of ``UPPER_EN``
   found when the transition is over, so clearing the bit during the
   upper-half clearing is followed by a drain.

Resets
------

Each reset may be asserted alone in mid-traffic. The windows below use the
edges *A* and *E* of the reset pin (see `Cycles and edges`_). An access in a
window marked "either" may see the state before or after the reset.

``rst_core_n`` alone
   Returns every ``clk_core`` register on both rails to its reset value and
   empties the table.

   - Lookups sampled up to edge *A* - 10 get their result. Lookups sampled
     from *A* + 3 through *E* + 1 get none (``res_valid`` stays low). From
     *E* + 4 every lookup gets a result, a miss until learns add entries.
     Others either.
   - ``lrn_ready`` is low from edge *A* + 3 until banks 0 to 3 have been
     cleared, at least 256 cycles after *E*. Learns that were transferred but
     have not finished are lost with their events, so are events waiting in
     the block, and ``evt_valid`` is low from *A* + 3.
   - ``CONTROL`` returns to 0, so the upper half is off and ``pwr_drained``
     rises after the reset and the switched domain's hold.
   - A register write whose ``reg_ack`` rises after edge *A* + 3 is
     performed after the reset and acknowledged once. One whose ``reg_ack``
     rose more than one ``clk_reg`` cycle before edge *A* is not performed
     again, so the reset undoes it. Others either.
   - A register read whose ``reg_ack`` rises more than three ``clk_reg``
     cycles after edge *A* + 2 returns the value after the reset. One whose
     ``reg_ack`` rose before edge *A* + 2 returns the value from before it.
     Others return one or the other.
   - The core side ignores requests until 32 ``clk_core`` cycles after the
     reset ends.

``rst_reg_n`` alone
   Returns the ``clk_reg`` half of the handshake to idle, with ``reg_ack``
   low, and changes no register and no table state. An access that is open
   when the reset takes hold may already have been performed. If the host
   still holds ``reg_req`` after the reset, the access is performed again
   and acknowledged. A write performed twice is visible for ``CLEAR``,
   which clears the table again, for ``TICK_DIVIDER``, which restarts the
   count to the next tick again, and for ``TABLE_CONTROL``, which starts
   the operation again if the first has already ended. A request raised in
   the first ``clk_reg`` cycle after the reset is served normally.

``pwr_sw_rst_n`` alone, upper half in use
   Resets banks 4 to 7 and their share of the top. Their entries stay in the
   SRAMs. The reset is in force, with its 16-cycle hold, up to edge *E* + 17.

   - Lookups to banks 4 to 7 sampled up to *A* - 10 are answered from the
     table. Those sampled from *A* + 3 through *E* + 17 miss. From *E* + 20
     they are answered from the table again. Others either.
   - No learn is transferred from *A* + 3 through *E* + 18. Learns waiting in
     the top are kept and sent after the reset. A learn already sent to
     banks 4 to 7 and not finished is lost. Its entry may or may not have
     been written, and its event may or may not be transferred.
   - Each bank holds its latest write in a register until an SRAM cycle is
     free. A write still held when the reset takes hold is written to the
     SRAMs in the bank's first reset cycle, so a learn whose event has been
     transferred, or a table operation whose busy has cleared, keeps its
     entry.
   - Events of banks 4 to 7 that have reached the top's event queue are
     kept. Each bank gets back its event credits less the events of it still
     in the queue, and the rest as those events are transferred, so the
     queue never overflows.
   - A sweep of banks 4 to 7 that had not completed runs again from the
     start before learns resume, since the sweep-needed bits stay set until
     a sweep completes.
   - After the reset in UPPER_ON each of banks 4 to 7 that owes no sweep
     revisits its 1,024 positions before it starts a learn or a table write
     (Specification, section Aging walk). This takes about 5,100 cycles while no lookup takes its SRAM
     cycles. Learns for these banks wait in their queues meanwhile, and once a
     bank's learn credits are used up the learn at the head of dispatch waits
     for it, as in any other full queue. Every window that began before the
     reset is judged by its true age, however long the reset was held.
   - Banks 0 to 3 are not affected, apart from the learns that wait.

``pwr_sw_rst_n`` alone, upper half not in use
   Has no effect at the ports other than ``STATUS`` bit 4 and the fall of
   ``pwr_drained`` during the hold.

Bank partition
--------------

``hrt_bank`` holds four ways of 256 buckets in eight 256 x 128 SRAMs and is
placed eight times. Its inputs are registered at its south edge in the bank
input register, and every output comes from a register. The bank's clock is
``clk_core`` for banks 0 to 3 and the switched ``clk_core`` for banks 4 to 7.
Its supply pin VDD is joined to VDD_SW in banks 4 to 7. Its port constraints
leave about 600 ps of each cycle to the top's wiring.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 72

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Bank clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, registered once in the bank. At least
       4 cycles.
   * - ``bank_id``
     - in
     - 3
     - Bank number, tied at the top. Goes into events.
   * - ``lkp_valid``
     - in
     - 1
     - Lookup for this bank.
   * - ``lkp_bucket``
     - in
     - 8
     - Lookup bucket.
   * - ``lkp_key``
     - in
     - 141
     - Lookup key.
   * - ``op_valid``
     - in
     - 1
     - Operation for this bank.
   * - ``op_kind``
     - in
     - 3
     - 0 LEARN, 1 CPU_READ, 2 CPU_WRITE, 3 CPU_DELETE (writes an all-zero
       entry), 4 SWEEP, 5 RESUME.
   * - ``op_bucket``
     - in
     - 8
     - Operation bucket.
   * - ``op_way``
     - in
     - 2
     - Way, for CPU operations. Bit 0 of a SWEEP is its flush bit.
   * - ``op_data``
     - in
     - 256
     - Learn word or the entry of a CPU write. For RESUME, bits [12:0]
       carry the ticks of the switched reset, at most 4,096.
   * - ``evt_credit``
     - in
     - 1
     - One event credit is granted (pulse).
   * - ``evt_slot``
     - in
     - 1
     - The bank may send one event.
   * - ``tick``
     - in
     - 1
     - Tick pulse.
   * - ``tick_now``
     - in
     - 12
     - Tick count.
   * - ``window``
     - in
     - 12
     - ``WINDOW`` register. The bank caps it at 2,048.
   * - ``res_hit``
     - out
     - 1
     - Lookup hit.
   * - ``res_duplicate``
     - out
     - 1
     - Duplicate flag of the entry found.
   * - ``res_mac``
     - out
     - 48
     - MAC of the entry found.
   * - ``res_adj``
     - out
     - 18
     - Adjacency index of the entry found.
   * - ``evt_valid``
     - out
     - 1
     - An event is sent.
   * - ``evt_data``
     - out
     - 192
     - Event word.
   * - ``cpu_valid``
     - out
     - 1
     - CPU response beat.
   * - ``cpu_data``
     - out
     - 64
     - Response data, one quarter of the entry per beat.
   * - ``lrn_pop``
     - out
     - 1
     - A learn has left the learn queue (pulse, one learn credit).
   * - ``idle``
     - out
     - 1
     - Learn queue, CPU slot, aging operation, pipeline, pending write, event
       buffer and CPU response are empty, and no sweep waits or runs.
   * - ``sweep_done``
     - out
     - 1
     - A sweep has completed (pulse).
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 4
     - Chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Chain outputs.

Cycles below are numbered by the cycle in which a request is in the bank input
register.

- A lookup in the input register in cycle *i* gives its result in the output
  register in cycle *i* + 3. It sees every write whose pending-write load was
  made at the end of cycle *i* - 1 or earlier, and no later one.
- An ``evt_slot`` in the input register in cycle *i* puts the oldest buffered
  event in the output register in cycle *i* + 3, if the buffer holds one in
  cycle *i* + 2, that is, one whose decision ended in cycle *i* + 1 or
  earlier. Every event sent is of a learn whose write is already visible to
  lookups.
- A CPU operation gives four ``cpu_valid`` beats in consecutive cycles, with
  entry bits [64\ *k* + 63 : 64\ *k*] in beat *k*. They carry the entry as it
  was before the operation, for every kind.
- LEARN operations act in the order received. A CPU operation acts before
  every learn that has not started its read. The aging walk runs ahead of
  learns and needs no event credit.
- ``lrn_pop``, ``idle``, ``sweep_done`` and the CPU beats can come in any
  cycle.
- Every output is zero when it carries nothing, and while the bank is in
  reset, so a bank in reset never reports ``idle``. A lookup that misses, or
  comes during a sweep, gives an all-zero result.
- In its first reset cycle the bank writes a valid pending entry to the
  SRAMs. From then on they are disabled while the bank is in reset, and keep
  their contents.
- The top must send at most one operation per cycle, a LEARN only while it
  holds a learn credit for the bank (``LEARN_QUEUE_DEPTH``, 4, per bank, one
  back per ``lrn_pop``), at most one CPU operation at a time in the whole
  block, and no ``evt_credit`` pulse between a SWEEP and its ``sweep_done``.
- The aging walk's position has no reset, and the end of each sweep sets it.
  The top sends no ``tick`` to a bank from power-up until its first
  ``sweep_done``, and it sends none while the bank has a sweep owed.
- The bank's event credit count starts at 0 after reset, rises by one per
  ``evt_credit`` pulse and returns to 0 when a sweep starts. The top grants at
  most four credits per bank beyond the events it has received, and sends
  ``evt_slot`` to a bank with four credits at least every fourth cycle. The
  bank buffers two events.
- A SWEEP waits in the bank until every operation that has started has
  written its entry and sent its event, and no CPU operation, armed aging
  operation or learn that holds an event credit is left to start (learns
  cannot start during a round after RESUME). Outside such a round the aging
  walk arms nothing while a SWEEP waits or runs. The sweep then clears the
  lookup copy, writes zero to all 256 buckets, one per cycle, and gives
  ``sweep_done``. Learns that wait for an event credit stay queued, or with
  the flush bit they leave the queue one per cycle during the sweep, each with
  an ``lrn_pop`` and no event.
- RESUME starts a round of the aging walk over all 1,024 positions from the
  walk's position, one operation at a time as the walk arms them. In this
  round an operation also writes count 0 to a valid entry with a count above
  0 whose age plus one is below the round's ticks, or any such entry when
  the ticks are 4,096. The round's ticks are the RESUME's, plus those of the
  round before it (up to 4,096 in all) when a reset cut that one short. No
  learn and no CPU write starts until the round ends, and the bank is not
  idle while it runs. It goes on while a SWEEP waits, and the end of a sweep
  ends it. The top sends RESUME at the end of a switched reset in UPPER_ON,
  to each of banks 4 to 7 that owes no sweep, in the first operation slot
  that no SWEEP takes and ahead of every learn, so a bank gets none before
  its first sweep after power-up.
