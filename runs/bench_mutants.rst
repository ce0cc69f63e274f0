Bench mutant survivors
======================

We ran the mutant draws of both levels on 726b864 and looked for a test for
each survivor. Tests-M3 is ``signoff run signoff/hrt_bank.toml --only
lock,design,bench,mutants`` and tests-M4 the same on ``signoff/hrt_top.toml``::

   tests-M3  PASS  mutants  28 of 30 caught, 20 of 20 caught (control)
             survivor 9 (all): rtl/bank/hrt_bank_learn_queue.sv:30: '!full' stuck at 1,
               in the logic of u_learn_queue.accept
             survivor 12 (all): rtl/bank/hrt_bank_sweep.sv:33: u_sweep.start stuck at 0 in
               '!start', in the logic of u_sweep.sweep_done
   tests-M4  PASS  mutants  29 of 30 caught, 19 of 20 caught (control, 2 proved equivalent)
             survivor 7 (all): u_bank_4.u_sweep.start stuck at 0 in '!start'
             survivor 90 (control): rtl/bank/hrt_bank_aging.sv:23: u_bank_3.u_input.reset_n_q
               stuck at 0 in 'if (reset) begin', in the logic of u_bank_3.u_aging.running

The bank draw is simulated in all eight banks of the top-level bench. We added
no test for any of the four, for the reasons below, so the bench, the scores
and the survivors are the same before and after.

Learn queue and sweep done
--------------------------

Mutant 9 lets the learn queue take a LEARN while it holds
``LEARN_QUEUE_DEPTH`` learns. Mutants 12 and 7 report ``sweep_done`` when a
SWEEP reaches the bank in the last cycle of a running sweep, where the design
starts the sweep again and reports nothing. Both inputs are ruled out at the
bank's own pins (Interface, section Bank partition): the top sends a LEARN
only while it holds a learn credit, four per bank, and a SWEEP only to a bank
that reports ``idle``, which a sweeping bank never does. A bank-level bench
on ``hrt_bank``'s ports must keep the same rules, and the specification says
nothing about what the bank does when they are broken, so such a bench has
nothing to check either.

Tests-P1 ran the twelve runs on the RTL with a monitor of the banks' internal
signals. In no bank and no run did a LEARN reach a full queue, or a SWEEP
reach a running sweep (in any cycle of it, not only the last).

Tests-P2 built the bench on the sign-off command's mutated netlists and
compared every change of the outputs with each mutant on and off. For
mutants 9 and 12 these are the top's pins and the pins of all eight banks
(results, events, CPU beats, ``lrn_pop``, ``idle``, ``sweep_done``), and for
mutants 7 and 90, whose netlist is the flattened top, the top's pins. They
match in every cycle of all twelve runs. As a control, top mutant 1 diverges
by edge 823 of ``reset_reg`` and bank mutant 0 by edge 17.

Aging walker
------------

With the running flag held at 0, a tick that comes while an aging operation
is under way (started, not yet completed) arms the next operation. The design
ignores that tick, so the walk falls behind. Tests-P1 counted 15 such ticks
in bank 3 in ``aging_wrap`` and none in the other runs, and tests-P2
found the top's ports unchanged.

Tests-P3, a directed case outside the bench, filled walk positions 0 to 15
of bank 3 with entries moved once under a window of 1 tick, streamed learns
to other buckets of the bank with a tick every 8 cycles, and then read the
16 move counts. In the first case 5 of the 10 ticks came while an operation
was under way.

.. list-table::
   :header-rows: 1

   * - Ticks (``TICK_COUNT``)
     - Positions cleared, RTL
     - Positions cleared, mutant 90
   * - 10
     - 5
     - 10
   * - 14
     - 7
     - 14
   * - 18
     - 9
     - 16 (all)

So the mutant is seen at the pins as a move count of 0 in an entry whose
window has closed, read by the CPU. Its extra operations can also delay the
cycle in which bank 3 reports ``idle``, and with it the start of a drain or a
sweep, whose timing the Interface does not fix. The Interface (section Learns) leaves that
count free, since aging never changes the outcome of a learn, and the
Specification (section Aging walk) does not say what a tick does while an
operation is under way. Its words "if it has no operation armed, arms one",
with "an operation that has not started by the next tick stays armed", even
read as the mutant's behaviour. A test that expects the design's count would
check a lag of the walk that no document states.

Lowest matching way
-------------------

Two one-line faults in the bank's way choice passed all twelve runs of the
bench of 36d768d (tests-G7). Each drops the term for the way two below from
the lowest-match mask, so that ways 0 and 2, or 1 and 3, are both selected
and their fields are ORed into the result and the learn decision:

- ``lowest_match`` in ``rtl/bank/hrt_bank_select.sv`` (lookups that read the
  SRAMs, and learns) with ``~(match << 2)`` written as ``~(match << 1)``;
- ``copy_lowest`` in the same file (lookups answered from the lookup copy)
  with ``~(copy_match_q << 2)`` written as ``~(copy_match_q << 1)``.

Neither can show unless one key is valid in two ways of a bucket, which only
table writes can make (Interface, section Lookups), and no test made such a
bucket. The new test ``table_same_key`` writes one key into ways {0, 2} and
{1, 3}, {0, 3} and {1, 2}, {0, 1} and {2, 3}, three ways and four ways, in
banks of both halves, with fields whose OR differs from both ways. After each
write it looks the key up once from the SRAMs and then in consecutive cycles
from the copy, and then sends a refresh, a stale learn and a move whose
sequence number is the OR of the ways' numbers; the model judges every result
and event, and table reads end each bucket.

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - Bench of 36d768d
     - With ``table_same_key``
   * - as committed
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - ``lowest_match`` fault
     - 12 of 12 runs pass
     - ``forward_lock,table_same_key`` fails at edge 2188 (bank 1 bucket 87,
       MAC and duplicate flag of ways 0 and 2 ORed); with the error limit
       lifted the refresh reads STALE (sequence numbers 0x10 and 0x01 ORed)
   * - ``copy_lowest`` fault
     - 12 of 12 runs pass
     - ``forward_lock,table_same_key`` fails at edge 2189, the first repeat
       answered from the copy; 163 lookups wrong with the limit lifted

The test also fails with a copy of the reference model that takes the highest
matching way, so its comparisons run. It takes about 25,000 cycles, 0.5 s.

Not checked
-----------

- Tests-P1 to tests-P3 used the bench's seed 1 only, as the sign-off command
  does. Their monitor reaches inside the design, so it is not part of the
  bench and is not kept.
- Tests-G7 ran each build once with no seed given, as ``make bench`` does,
  and the sign-off command's own mutant draws were not run on the two
  faults. The faulty copies of the RTL are not kept.
- No bank-level bench was written, for the reason above.
