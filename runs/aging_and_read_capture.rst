Aging walk under switched resets and the read data at a core reset
===================================================================

Two faults were left by the previous RTL change (``runs/rtl_faults.rst``).
Switched resets 1,024 ticks apart left the same positions of the aging walk
unvisited in every round, and a register read acknowledged just after a core
reset could take its data from a register that the reset was changing. Both
change RTL of the laid-out design, so they went into one RTL change
(f43c451 to 753d226) and one new layout of both levels (bank-R28, top-R33).
The tests were written from the Interface by engineers who did not write the
RTL.

Failures before the change
--------------------------

On 56b517e::

   aging_reset_rounds   event MOVE bank 6 bucket 109 way 1 count 2 seq 3 ...,
                        expected MOVE bank 6 bucket 109 way 1 count 1 seq 3
   read_capture         read capture: reg_ack rose at 32523.300 ns (A + 9.355 ns)
                        for a read of 0x00000708, taken by the clk_reg side at
                        32523.300 ns from core_read_data that changed from
                        0x000002a5 to 0x00000708 at edge 35732 (A + 2), 7.535 ns
                        before the capture, after core_ack rose at edge 35728

``aging_reset_rounds`` fills bank 6, moves every key once, pulses the
switched reset four times exactly 1,024 ticks apart from 435 ticks after the
moves, and moves every key again at 4,136 ticks: every count must restart at
1. ``read_capture`` (``make bench-capture``) is its own build, because its
checker reaches into the register block: at every ``reg_ack`` of a read it
requires data taken from ``core_read_data`` that had not changed since the
core's acknowledge rose, up to a ``clk_reg`` cycle after the capture. The
zero-delay simulation cannot show the mixed word itself, so the check is on
the crossing's rule.

Causes and fixes
----------------

- The walker took the position of the first tick after a reset of its bank
  as its pointer, so the positions of the ticks during a switched reset
  waited a round, and resets at the same point of each round skipped them
  every time. The pointer now has no reset: after a switched reset with the
  upper half in use the walk goes on from where it stood and catches up.
  Every other reset is followed by a sweep, whose end sets the pointer to the
  position of the next tick and the target to that of the last one.
- The clk_reg side took a read's data from ``core_read_data`` at its
  completion and raised ``reg_ack`` at once, while the core reset reloads
  that register at edge *A* + 2. It now keeps the data in a register of its
  own and raises ``reg_ack`` once its three-cycle watch for the blocked level
  has passed. The blocked level rises at the same ``clk_core`` edge as the
  reload, so a watch that may have taken changing data sees it, and the
  repeat of the access supplies the data. The Interface's read window moved
  by the watch: a read whose ``reg_ack`` rises more than three ``clk_reg``
  cycles after edge *A* + 2 returns the value after the reset.

A reviewer who had no part in the change found four faults in its first
version (design review RV-34 to RV-37), and the four-state bench, once it
had ticks, showed a fifth (RV-38). All five are fixed in 536ea35 and
753d226: the walker arms nothing while a sweep waits or runs, the top sends
no tick to a segment while one of its banks waits for a sweep (so the pointer
is never used before its first sweep), the sweep's end sets the target, the
read window counts three cycles, and no request is issued while a read waits
for its watch.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - 56b517e
     - 753d226
   * - aging_reset_rounds
     - fail (count 2 from bank 6 bucket 109)
     - pass
   * - read_capture
     - fail (26 of 1,341 reads)
     - pass (1,367 captures)
   * - the twelve runs of the design file
     - pass
     - pass

Figures of top-R32 against the release
--------------------------------------

Top-R32 (top-S5) read worse than the release's top-R27 (top-S4) on several
figures. Its final database and sign-off reports were read path by path
before the new layout, and each cause found went into the flow:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Figure
     - top-S4, top-S5
     - Cause and change
   * - Port skew at TT and FF
     - pass; 50.1 and 53.1 ps
     - The five registers behind ``lrn_ready`` stand at the learn pins, 130 um
       west of the learn unit, on one leaf buffer that the builder put
       114.6 um from its driver on M4. Every other builder buffer is within
       43 um of its driver. The wire's 42 ps barely moves with the corner
       while the cells speed up, so the leaf reads 38.8 ps late at SS, inside
       the limit, and 50 ps late at TT and FF. The tree stage now puts a
       repeater halfway on any builder buffer's input wire longer than 60 um
       (0763b0c).
   * - Hold at FF
     - -39.9 ps; -39.6 ps
     - ``count_q[0]`` captures on that late leaf from an input whose delay
       counts from a register near the mean, and its setup has no room at
       ``oldest_q``, so the hold repair stopped after two buffers. The
       repeater above moves the leaf.
   * - Slew pins at SS
     - 143; 156
     - The route stage's second slew repair judged the nets of the first
       repair and of the setup repair on placement estimates and found
       nothing, and the routing after it read 50 violators (``scan_out[7]``'s
       chain, 633 ps, 363 um between two repeaters). The stage now routes
       those nets before that repair (a703c7c). Only 28 of the 156 pins were
       in the route stage's list, and the rest appeared in detailed routing,
       which this does not reach.
   * - Clock slew on ``clk_reg``
     - 83.6 ps; 84.9 ps
     - The tree builder got only ``clk_core``'s nets, so ``clk_reg``'s 88
       registers hung on a chain of repair repeaters with 16, 30 and 42
       loads. ``clk_reg``'s pin net now goes to the builder (af65176).
   * - Setup at SS
     - -218.4 ps; -247.8 ps
     - Not the same path: top-S4's worst was the spine head into F1, and its
       bank 7 to R1 path was reported only at TT (-88.0 ps, against top-S5's
       TT worst of -53.9 ps on another path). Top-S5's path from bank 7's
       ``evt_data[88]`` into R1 holds 557 ps in the bank, 468 ps in four
       repair buffers and an OR4, and 66 ps of setup at a 195 ps slew.
   * - Static IR
     - 3.88, 6.23, 5.32%; 4.25, 8.07, 5.15%
     - Not explained. The power is the same (551.6 and 553.8 mW), so the
       difference lies in the grid's joins or the current map; not read.
   * - Flat hold
     - -40.3 ps; -43.7 ps
     - The same learn port path as the hold at FF.

Layout of the bank
------------------

Bank-R28 is the bank from synthesis on the RTL of 536ea35, 12 threads (an
earlier start on the RTL before the review fixes was stopped at routing and
restarted twice). The tree stage moved 64 of 784 port registers to leaf nets
near the mean arrival (largest distance 19.9 ps). Global routing ended with
0 overflow, detailed routing with 0 violations.

Its first sign-off run (bank-S18, stopped after the timing checks) failed
hold at FF::

   fail hold/all_on/FF: -0.022926 ns (at least 0), op_data[180] to
        u_input.operation_data[180]$_DFF_P_/D; 76 of 12512 endpoints miss

The capture registers hang on ``clkbuf_leaf_202_clk``, whose buffer alone
takes 127.8 ps at FF, about 100 ps behind the port reference, and every cell
on the input paths was already RVT, so the flavour ECO could change nothing
(its own reading: hold -42.9 ps at FF). The ECO stage now also puts BUFx2
hold buffers in front of such endpoints and routes the changed nets again
(534a2cc). Three attempts failed on the tools before the ECO ran through:

- ``insert_buffer`` on the routed database did not return (15 GB after 20
  minutes, searching for a free instance name) and crashed in a short
  session, so the buffers are made by odb;
- with three corners' parasitics loaded, each connection took seconds of
  timing updates, so the edit runs in a session of its own with no timing;
- detailed routing stopped twice with DRT-1231 on a scan enable pin that the
  ECO did not touch (``u_select.copy_fields_q[204]/SE``), as a free site
  beside each new buffer did not prevent. The stage now reads the pin from
  its log, destroys that net's wires and routes again.

Layout of the top
-----------------

Top-R33 is the top from synthesis on the RTL of a07fbef with bank-R28's
views (before its hold ECO), 12 threads, with the flow changes above.
Stage by stage (``HRT`` lines of the stage reports), against top-R32:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - top-R32
     - top-R33
   * - placed
     - +0.5 ps, hold +1.5 ps
     - +4.6 ps, hold -23.5 ps
   * - after the tree
     - -79.7 ps, hold -0.6 ps
     - -116.3 ps (TNS -60.8 ns), hold -4.5 ps
   * - global routes, after the stage's repairs
     - -182.2 ps, hold -38.4 ps
     - -207.9 ps, hold -33.2 ps
   * - detailed routing
     - 0 violations after four passes (21,012 after the first)
     - 0 violations after four passes (22,122 after the first)
   * - route report, own extraction
     - -165.3 ps, hold -9.0 ps
     - -202.5 ps (TNS -121.9 ns), hold -19.8 ps

The tree stage put a repeater on two long clock wires (FLW-0983): the leaf
of the learn port's registers, 110.6 um from its driver, and the root of
``clk_reg``'s new tree, 100.0 um from the pin's repair buffer. The route
stage's setup repair ended at -204.3 ps on ``u_result/r0f_q[324]`` (2,298
endpoints). Why the tree and the route stage read 26 to 37 ps worse than in
top-R32 was not read. The run was stopped in its ECO stage, so the new
layout has no GDS and no sign-off, and the effect
of the three flow changes on port skew, hold, slew and clock slew is not
known yet.

Bank-R28's whole sign-off run bank-S19 also found static IR over the bank's
share, 0.72% on VDD and 0.83% on VSS at a tree buffer in the south band
(bank-S17 on bank-R27: 0.51%); its cause was not read. Bank-S19 was
stopped after 37 minutes, before its bench, gate-level, mutant, clock and
DRC checks had ended; the 17 checks that had ended pass.
