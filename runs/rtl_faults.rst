Four port faults and the four-bank learn rate
=============================================

Four faults were seen at the ports of ``hrt_top`` against the Interface, and
the learn rate with the upper half off was below the requirements' one learn
every two cycles. All of them change RTL of the laid-out design, so they went
into one change (1e0e861 to a230838) and one new layout of both levels.
Five bench runs were written from the Interface apart from the RTL, first
against the RTL of 0e7c4f3 (tests-B1), and then run on the mended RTL
(tests-B2, tests-B3).

Failures before the change
--------------------------

Tests-B1 is ``make bench`` on 0e7c4f3 with the five new runs. The earlier
twelve pass, and the new ones print::

   table_read_error       read of bank 6 with the upper half off: TABLE_DATA0
                          reads 0x00000000, expected 0x5ac32afd as written
   reset_core_window      reported case, write of WINDOW, edge A 14.395 ns
                          after reg_req, reg_ack 9.505 ns after A (after A + 3):
                          WINDOW reads 0x708, expected 0x175
                          (reads at offsets 29 to 36: the read returned
                          0x2a5, expected 0x708)
   event_stall_table      read of bank 1 (TABLE_CONTROL 0x00000964) busy 3007
                          cycles after the CLEAR write, evt_ready low
   aging_switched_resets  event MOVE bank 7 bucket 97 way 2 count 2 ...,
                          expected MOVE bank 7 bucket 97 way 2 count 1
   workload_upper_off     FIGURE learn_rate_upper_off 0.468

The simulator starts registers at zero, so the failed read shows 0 rather
than the response register's power-up value.

Causes and fixes
----------------

- The register file loaded ``TABLE_DATA`` at every finished read, whether or
  not it ended with an error. A read that ends with error now leaves it.
- The core side raises its acknowledge before its reset sets the blocked
  level, so an access performed a cycle or two before a core reset passed
  the ``clk_reg`` side's synchronizers as complete, and the reset undid it.
  That side now watches the blocked level for three cycles after each
  completion and performs such an access again from its held request, with
  no second ``reg_ack``. The read data register takes the selected
  register's reset value at the first core reset cycle, so a read completed
  in that window returns the register as the reset leaves it.
- A sweep waited for every learn queue to drain, and a queue with learns
  waiting for event credits waited for ``evt_ready``. The bank now starts
  its sweep once the operations that have started are done, and learns that
  wait for a credit stay queued, or are dropped in the upper-half clearing,
  since they were hashed over four banks.
- The aging pointer restarted at 0 at every switched reset. The walk now
  follows the tick count and catches up when held back.
- Each bank had two event credits and its event slot came round every eight
  cycles, so with four banks a bank whose learns all give events took about
  one learn in eight cycles. With the upper half out of the hash the slot now
  turns over banks 0 to 3, and bank b also takes the two credits of bank
  b + 4. A first version gave the bank a four-entry event buffer, and the
  bank's global routing then ended with 39 overflows in the corridor between
  its middle columns (bank-R25), because the buffer's flops sit near the
  decision logic that loads them. Two entries hold every event once the slot
  turns over banks 0 to 3 until their sweep in UP_SWEEP, since a bank's learns
  decide at least five cycles apart.

A reviewer who had no part in the change found seven faults in its first
version (Design review, RV-27 to RV-33). RV-27 to RV-31 and RV-33 were fixed
in b41d52c and a230838; RV-32, a read data window of about 1 ns at a core
reset, is stated in the Interface.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - 0e7c4f3 (tests-B1)
     - f04aee1 (tests-B3)
   * - table_read_error
     - fail
     - pass
   * - reset_core_window
     - fail (writes and reads)
     - pass
   * - event_stall_table
     - fail (busy for 3,007 cycles)
     - pass
   * - aging_switched_resets
     - fail (count 2 from position 390)
     - pass
   * - workload_upper_off
     - 0.468
     - 0.700
   * - the twelve earlier runs
     - pass
     - pass

Two earlier runs failed on a230838 before the bench followed the changed
documents (tests-B2): ``power_cycle``, whose ``power_down_no_work`` expected
the former walk to arm nothing at ticks that pass while an operation is
held, and the ``UPPER_EN`` part of ``event_stall_table``, which did not yet
allow the learns that the upper-half clearing drops. The bench was brought
to the Specification's Aging walk and the Interface's Clearing and learn in
f04aee1.

Probe tests-L1 ran ``workload_upper_off`` on a copy of the bench at 2ba106a
with the key choice changed, outside the repository, to see the other loads
that the Interface's learn-rate sentence names: four banks at random 0.545,
0.556 and 0.547 (seeds 1 to 3), eight banks at random 0.678 and 0.688, eight
banks in rotation 0.980.

Layout of the bank
------------------

The bank was laid out again from synthesis on 8 threads. Bank-R23 and
bank-R24 were stopped when the RTL changed under them, and bank-R25, with
the four-entry event buffer, ended global routing with 39 overflows::

   M2   546936   201723   36.88%   1 / 0 / 11
   M3   733772   425514   57.99%   0 / 2 / 16
   Total                           2 / 3 / 39
   [ERROR GRT-0116] Global routing finished with congestion.

With two entries (bank-R26) the floorplan is at 53.6%, global routing has no
overflow and detailed routing went from 18,503 to 0 violations. The ECO
stage read -115.8 ps at SS on the extracted wires and left -10.0 ps on two
endpoints, from ``u_sweep.active`` through its fan-out tree to the SRAMs'
write data, where every cell after the flop was SLVT already. Sign-off
confirmed it (bank-S13). The ECO now lets registers that reach no port
change flavour too, and read::

   [INFO FLW-0940] ECO before: setup WNS -115.8 ps at SS, hold WNS -1.6 ps at FF
   [INFO FLW-0942] ECO: 231 cells changed flavour, 0 restored for hold.
   [INFO FLW-0940] ECO after: setup WNS 5.8 ps at SS, hold WNS -1.6 ps at FF

Bank-S14, the whole sign-off run on that database, passed slack in every
mode (setup +5.8 ps at SS, hold +2.8 ps at FF) and 25 other checks, and
failed two::

   fail port_skew/all_on/SS/clk_core: 0.053817 ns (at most 0.04545),
        u_output.res_mac[35]$_SDFF_PN0_/CLK at 0.3601, mean 0.3062;
        14 of 780 port registers over
   fail bench_learn_rate: 0.676, recorded as 0.656 (within 0.0131)

The result registers ``res_mac[30]`` to ``res_mac[39]`` were placed up
channel B (x 117 to 122 um, y 57 to 87 um), beside the select logic that
feeds them, and bank-R21 had its port registers within 33.2 ps by chance.
Bank-S15 repeated the whole run with ``--record`` and was open on port skew
alone. The top was not laid out at this RTL then: top-R31 was stopped in
placement.

Port registers' clock leaves (bank-R27)
---------------------------------------

A probe on bank-R26's final database and the flow's own parasitics read the
clock arrival of all 780 port registers by leaf net. Every leaf lay within
26 ps of their mean but one branch, leaves 179 to 193 up channel B at y 38
to 62 um, which arrived 30 to 56 ps late::

   LEAF clknet_leaf_190_clk  n   6  mean 374.8  dev +40.3  x 109-113  y 38-43
   LEAF clknet_leaf_184_clk  n   3  mean 386.4  dev +51.8  x 119-121  y 54-55
   LEAF clknet_leaf_180_clk  n   6  mean 390.6  dev +56.0  x 117-121  y 55-62

235 of the 780 port registers lie north of the 33 um south band, most of
them result registers beside the selection in their word's channel, so
pulling all of them south would have lengthened 235 internal paths to fix
14 registers. The tree stage now moves each port register more than 20 ps
from the mean to the nearest leaf net within 40 um whose registers arrive
within 10 ps of it (1821914). Bank-R27 ran from bank-R26's placement, in a
clone with a build folder of its own, so that the top could go on with
bank-R26's build::

   [INFO FLW-0925] 74 of 780 port registers moved to leaf nets near the mean
   arrival of 347.8 ps, 0 found none; the largest distance from the mean is
   now 22.1 ps.
   [INFO FLW-0940] ECO before: setup WNS -30.0 ps at SS, hold WNS 5.0 ps at FF
   [INFO FLW-0942] ECO: 64 cells changed flavour, 0 restored for hold.
   [INFO FLW-0940] ECO after: setup WNS 15.9 ps at SS, hold WNS 5.0 ps at FF

Bank-S16, a whole run with ``--record``, passed port skew and failed the
clocks check only because nothing failed under the pending row any more. It
was stopped, the row removed, and bank-S17 ran whole from 30c6b7b::

   PASS  clocks       15 of 15 items passed, 893 s
   PASS  slack        54 of 54 items passed, 211 s
   SIGNOFF PASS hrt_bank: 27 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-S15 (bank-R26)
     - bank-S17 (bank-R27)
   * - port skew at SS, limit 45.45 ps
     - 53.8 ps
     - 23.2 ps
   * - setup at SS, hold at FF
     - +5.8 ps, +2.8 ps
     - +15.9 ps, +5.0 ps
   * - clock slew at TT
     - 36.1 ps
     - 58.4 ps
   * - IR drop, power
     - 0.54%, 64.3 mW
     - 0.51%, 64.3 mW
   * - placed cells
     - 35,332
     - 35,238

The moved registers' leaf nets are longer, and the clock slew at TT rose to
58.4 ps against the limit of 60 ps, which leaves little room. The abstract
differs from bank-R26's only in the west edge of its obstructions (x 0.427
against 0.463 um); the pins are the same. The lock check had nothing to
compare in the clone (N/A); the limits file equals the locked copy.
