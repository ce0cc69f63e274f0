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

Layout of the top (top-R32)
---------------------------

Top-R32 is ``make top-final`` on 8 threads at f19e460, from top-R31's
synthesis and floorplan stamps, on bank-R26's views. Bank-R27 was routed in
a clone beside it. Once bank-S17 had passed, bank-R27's results replaced
bank-R26's in the build folder before the top's finish stage, which then
merged bank-R27's GDS and timed the top with its Liberty. The stages read::

   HRT place: 32915 cells, setup WNS 0.5 ps TNS 0 ps, hold WNS 1.5 ps
   HRT cts: 35513 cells, setup WNS -79.7 ps TNS -21994 ps, hold WNS -0.6 ps
   worst slack max -182.18    (route stage, after its repairs, global routes)
   worst slack min -38.38
   [INFO DRT-0199]   Number of violations = 21012.   (passes 1 to 4:
   21,012, 3,221, 5, 0; 1 h 18 min, peak 25.4 GB)
   worst slack max -247.77    (finish report, extracted)

The route stage's hold repair found 611 endpoints and inserted two buffers
in 1,050 passes: it keeps the setup margin, and the learn input's registers
are at their setup limit as well (in top-S5 ``oldest_q`` misses setup at SS
by up to 15.7 ps from ``count_q``)::

   final |      18 |       2 |   0 |  +0.0% | -38.388 | -2639.040 | u_dispatch/u_learn_input/oldest_q[178]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The project's checks on the first final netlist could not read it::

   6_final.v:158971: error: 'wire35162_load242' has already been declared in this scope.
   6_final.v:30342:      : It was declared here as a net.

The port buffer split (1b7d795) names each new buffer and its net alike. The
database keeps the two apart, but Verilog keeps nets and instances in one
name space, so Icarus, Yosys and sta stopped on the 242 copies. The top's ECO
stage now renames such nets (944b0e2), and the ECO and finish stages ran
again under make with the routed stamp held (``make -o``)::

   [INFO FLW-0974] 242 nets renamed apart from instances of the same name.

The clamp check then read all 343 clamps as enabled by something other than
the clamp synchronizer: the repair drove the enable through a pair of
``CKINVDCx16`` cells, and the check's pattern of buffers and inverters named
``INV`` but not ``CKINV``. With the pattern mended (be8271a) it passes on
top-R32 (checks-U5), and its bad input still fails both items.

Top-S5 is the whole sign-off run of the top, ``--record``, 8 jobs, from
944b0e2 in the main build folder, with bank-S17's report beside it::

   FAIL  slack        34 of 46 items passed
   FAIL  electrical   10 of 20 items passed
   FAIL  clocks       17 of 24 items passed
   OPEN  ir           0 of 3 items passed
   FAIL  macros       6 of 7 items passed
     fail lef/hrt_bank: 11 differences from the LEF that the layout was made
     with: the obstructions on LVTN, the obstructions on LVTP, ...

The abstract miss comes from the shortcut above: bank-R27's obstructions
start at x 0.427 um where bank-R26's started at 0.463 um. The items that
had no pending row (setup and hold in upper_off, hold in scan shift at SS
and TT, slew and clock slew in upper_off and scan shift, port skew at TT and
FF, and the abstract) failed the verdict::

   PASS  drc          3 of 3 items passed, 4998 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL hrt_top (not signed off): 24 passed; failed: macros, slack,
   clocks, electrical; open: ir; not applicable: frozen, antenna, rebuilt,
   faults, record

The rows were then rewritten from top-S5's figures, one for each family of
items, and the rows for the scan outputs' port buffers, the event output's
setup and the clamp check were removed, since they pass. Top-S5p, a run of
the five checks alone from a clone with the new rows and an output folder
of its own, read each of them OPEN, with nothing failing outside a row.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-S4 (top-R27, release RTL)
     - top-S5 (top-R32, current RTL)
   * - setup at SS, at TT
     - -218.4 ps (1,895 endpoints), -88.0 ps
     - -247.8 ps (1,997), -53.9 ps
   * - hold at FF; in scan shift at FF
     - -39.9 ps; -80.3 ps at ``rst_core_n``
     - -39.6 ps; -39.6 ps at ``lrn_valid``
   * - slew pins over 320 ps at SS
     - 143
     - 156
   * - clock slew at TT (``clk_reg``)
     - 83.6 ps on 14 pins
     - 84.9 ps on 33 pins
   * - port skew
     - pass
     - 53.1 ps at FF on 5 of 908 registers
   * - static IR VDD, VDD_SW, VSS
     - 3.88%, 6.23%, 5.32%
     - 4.25%, 8.07%, 5.15%
   * - flat timing setup, hold
     - -269.1 ps, -40.3 ps (checks-T1)
     - -257.9 ps, -43.7 ps (checks-C2)

On top-R32's and bank-R27's final databases (checks-C2 and checks-U5) the
floorplan checks, the clamp check, both four-state runs and scan shift
through all 11 chains (53,403 flops in 6,952 shift cycles) pass, and flat
timing fails as above. ``make views`` wrote both levels' views from these
databases (views-V4); the model was not compared with the routed top. Not
done: a top laid out on bank-R27's views, and any repair of the top's
misses.
