Aging walk after a long switched reset
======================================

With the upper half in use, a switched reset held for longer than about
1,000 ticks let the 12-bit ages of banks 4 to 7 wrap while no aging
operation could run. After the reset a move then counted into a window that
had closed long before. The mend (6617c54, with the review fixes of cdda4e2)
changes RTL of both levels, so it goes into a new layout of both.

Failure before the change
-------------------------

The test ``aging_long_reset`` was written from the Interface by an engineer
who did not write the RTL. It fills bank 6 with ``WINDOW`` 2,048, moves every
key once, holds ``pwr_sw_rst_n`` low for 2,300 to 2,500 ticks from 1,900 to
2,000 ticks after the moves, and moves every key again. On 7fb7c41::

   BENCH ERROR: edge 52622: event MOVE bank 6 bucket 0 way 0 count 2 seq 3 ...,
                expected MOVE bank 6 bucket 0 way 0 count 1 seq 3

All 1,024 moves gave count 2 with ``+max_errors=5000``.

Cause and fix
-------------

While bank 6 was held in reset no aging operation could run, and after it
each operation and each learn judged the entry by the wrapped 12-bit age.
Nothing in the bank knew how long the reset had lasted, although the top,
on VDD, counts the ticks throughout.

The top now counts the ticks while the switched reset is held, up to 4,096,
and when the reset ends in UPPER_ON it sends the count in a RESUME operation
(kind 5) to each upper bank that owes no sweep, in the first operation slot
that no sweep takes and ahead of every learn. A window that began before the
reset is at least that old, so an age below the count (less one tick of
margin) has wrapped. On RESUME the bank runs one round of its aging walk
over all 1,024 positions, in which such an entry's count is cleared as well
as one whose window has closed by its age. No learn and no CPU write of the
bank starts until the round ends, about 5,100 cycles, so no learn meets a
stale count and the round never judges a window that began after the reset.
The learn decision's logic is unchanged.

A reviewer who had no part in the change found six faults in its first
version (design review RV-39 to RV-44). The serious one: a second switched
reset early in the round sent only its own ticks, and positions that the
first round had not reached kept their wrapped windows. The bank now keeps,
in a flop without reset, whether a round is open, and the next round takes
the sum of both counts. RESUME also went out in UP_SWEEP, to banks that had
not been swept since power-up, and in DOWN_DRAIN, where ``pwr_drained`` rose
while a round ran. It now goes only in UPPER_ON, and banks 4 to 7 do not
count as drained until 12 cycles after it. The bench's liveness limits after
a switched reset grew to match the Interface's new wait (``learn_and_wait``
9,000 cycles, ``reset_switched`` 12,000 cycles of drain and a 160,000-cycle
watchdog).

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - 7fb7c41
     - 6617c54
     - cdda4e2
   * - ``aging_long_reset``, seeds 1 and 2
     - fail (count 2 from bank 6 bucket 0)
     - pass (seeds 1 to 3)
     - pass
   * - ``aging_reset_in_round``, a reset of 3,800 to 4,000 ticks and a second
       one 100 to 1,000 cycles into its round
     - not run
     - fail (count 2 from bank 6 bucket 0, seeds 1 and 5)
     - pass (seeds 1, 5 and 9)
   * - the reviewer's directed runs of RV-39 to RV-41, on a copy of the bench
       that looks inside the design
     - not run
     - fail
     - pass
   * - ``aging_reset_edges``: open windows kept over a short reset, a reset
       of 4,200 to 4,600 ticks, and the lower banks' learns during the round
     - not run
     - pass on 881647c (seeds 1 to 3)
     - pass (seeds 1 to 3)
   * - the twelve runs of the design file
     - pass
     - ``reset_switched`` failed on its watchdog
     - pass (tests-G4)

``aging_reset_edges`` was also run on three copies of the RTL with one rule
of the round broken, none committed. With the wrapped rule always true in
the round, its first part fails (MOVE count 1 where the open window gives
2). With the reset's tick count wrapping at 4,096, its second part fails
(count 2 where the true age closes the window). With learns allowed to start
during the round, an event of bank 5 comes 167 cycles after the release,
before any round could have ended, and the second part's last position
gives count 2.

Two more tests target the mutants that the sign-off's draw left in the new
logic. ``aging_round_sum`` kills survivor 5 (the sum of both resets' ticks
off by 4), and ``aging_sweep_round`` passes on copies with survivors 24 and
92 as on the RTL, so those two stay listed in ``signoff/pending``.

Layout
------

Bank-R30 is the bank from synthesis on cdda4e2 with two flow changes
(d706acc): a repeater halfway on every clock builder buffer's input wire
longer than 60 um, and a second hold pass after global routing. On
bank-R28's routed parasitics ``clkbuf_leaf_202_clk``, 70.6 um from its
driver, took 127.8 ps at FF against 43.5 ps for a leaf near its driver, and
the op_data registers that the tree stage had moved onto it missed hold.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - bank-R28 (bank-S18, bank-S19)
     - bank-R30 (bank-S21)
   * - hold at FF
     - -22.9 ps (76 endpoints)
     - +4.7 ps
   * - setup at SS
     - +2.3 ps
     - +9.2 ps
   * - static IR, worse rail
     - 0.83%
     - 0.51%
   * - buffers
     - 8,556
     - 7,710
   * - verdict
     - not signed off
     - SIGNOFF PASS, 28 checks

Top-R35 on the same RTL (bank-R28's views, whose pins are bank-R30's) was
placed (+8.3 ps, hold -23.4 ps) and clocked (-119.2 ps, hold -5.9 ps). Its
route stage stopped twice on EST-0104 (inconsistent parasitics state): the
balance on the global routes took buffers out of the database by hand, and
the next resizer command then failed, first ``insert_buffer`` in the
balance and, with the additions moved first, ``repair_design`` after it.
With the removals made by ``remove_buffers`` (ac4b474) the stage ran
through: 0 overflow, setup -149.7 ps and hold -47.2 ps on the global routes
after its repairs (top-R33: -207.9 ps, -33.2 ps), 10 slew violators left.
Its detailed routing read 22,710 violations after the first pass and was
stopped for the landing, so the top has no new GDS and no sign-off.
