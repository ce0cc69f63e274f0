Bank global routing
===================

The bank placed within 2 ps of 909 ps, but the first trial global route of
that placement (run bank-R8, learn queue depth 4, 32,212 cells) ended after
30 rounds with 70,823 gcells over capacity::

    M2   495374  328241  66.26%   8 / 1 / 45117
    M3   639727  470491  73.55%   2 / 6 /  4092
    M4   484520  249147  51.42%   5 / 1 / 20274
    M5   463045  213927  46.20%   2 / 4 /  1340

The overflow was horizontal and lay over the two middle SRAM columns and in
the south band under them. The macros block M1 to M4, and M5 runs north and
south, so the 34 um south band was the only horizontal path between the
channels. Channel A held ways 0 and 1 and channel B ways 2 and 3, so every
four-way compare and select, and the write data to all eight macros, crossed
the middle columns. About 1,660 nets had pins on both sides.

We changed two things in ``flow/hrt_bank/floorplan.tcl``:

- Channel A now faces the low words of all four ways and channel B the high
  words. The low word holds 128 of the key's 141 bits and the high word the
  rest of the entry, so each channel compares and writes its own bits and
  only match and way signals cross. Wirelength fell from 897 to 537 mm.
- The middle columns' south macros stand 5.4 um lower, which opens a
  horizontal corridor at mid-height. The 22 nets still left over the macros
  (address trees, a few high key bits and scan hops at mid-height) take it.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Layer reserve
     - Overflow
     - Wirelength (mm)
     - Placed WNS (ps)
   * - bank-R8
     - ways by channel
     - 0.2
     - 70,823
     - 897
     - -15.8
   * - bank-R9
     - words by channel
     - 0.2
     - 5,889
     - 537
     - +2.1
   * - bank-R9
     - words by channel
     - 0.1
     - 1,298
     - 516
     - +2.1
   * - bank-R10
     - words by channel, corridor
     - 0.1
     - 0
     - 497
     - -1.2

The flow keeps 10% of each layer back in global routing
(``flow/hrt_bank/route.tcl``), in place of the platform's 25%. The plan's floorplan section names channel A
for ways 0 and 1; the specification now gives the word assignment instead.

First routed bank and its sign-off
----------------------------------

Run bank-R11 (commit fd1a3bd) took the bank through clock tree, routing and
GDS. Detailed routing ended with two violations, and the first whole
``signoff run`` on it (run bank-S1) passed 23 checks, among them DRC, LVS,
equivalence, gate-level simulation, crossings, power (63.5 mW on the
workload) and static IR (0.566% against the bank's 0.6% share), and failed
five::

    fail setup/all_on/SS: -0.06597 ns, u_arbiter.operation_q3 to u_cpu_response.cpu_data[47]; 432 of 12094 endpoints miss
    fail output_setup/all_on/SS: -0.019714 ns, u_events.evt_data[72] to evt_data[72]; 12 of 333 endpoints miss
    fail slew/all_on/SS: 123 pins over; worst _34535_/A2 0.4076 ns (at most 0.32)
    fail slew/all_on/TT: 86.955 ps (at most 60), u_way_2.entry[133]/CLK; 4 of 5495 pins over
    fail rules/Metal_Spacing/M4: 2 at 17.248 118.488 um and 127.904 118.488 um

Hold passed at +3.7 ps. The ``record`` check failed only because
``runs/signoff.csv`` has no row yet.

- The two M4 faults sat where the wire from a pin at a north macro's south
  end ran along the south macro's blockage. The macros of a column now stand
  0.96 um apart.
- The four clock pins over the slew limit were on leaf nets that also carried
  an SRAM clock pin 80 to 99 um away. Each SRAM now has a clock buffer beside
  its pin, fed from the net that feeds the nearest leaf buffer.
- The slew and setup misses show only with routed wires. We tried a
  scripted ECO after detailed routing (run bank-R12): repair of slew, setup
  with a 20 ps margin and hold on global-route parasitics, then a new route
  of every net on a changed cell. Detailed routing of bank-R12 had ended
  with no violation, and the ECO's repair found 61 slew misses and 297 setup
  endpoints (-28.0 ps on its estimate). OpenROAD then crashed inside
  ``repair_timing -setup``, after 31 minutes of the routing stage::

      95* | 1 | 75 | 0 | 0 | 0 | -0.0% | -6.439 | -52.6 | -56.8 | 297 | u_cpu_response.cpu_data[4]
      Signal 11 received

  No database was written, so the ECO is not part of the flow. The next
  attempt repairs slew and hold only in the ECO and leaves setup to a margin
  at the clock-tree stage.

Without the ECO, bank-R12 (commit e16f94e) routed to GDS with no violation,
and its sign-off run (bank-S2) passes routing and clocks::

    fail setup/all_on/SS: -0.094485 ns, u_select.copy_key[75] to u_select.copy_mac_q[15]; 430 of 12094 endpoints miss
    fail output_setup/all_on/SS: -0.015084 ns, u_output.res_mac[9] to res_mac[9]; 15 of 333 endpoints miss
    fail slew/all_on/SS: 149 pins over; worst _31049_/A2 0.4777 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Slew pins at SS
     - Clock slew
     - Routing faults
     - IR
   * - bank-S1 on bank-R11
     - -66.0
     - +3.7
     - 123
     - 4 pins at 87 ps
     - 2
     - 0.566%
   * - bank-S2 on bank-R12
     - -94.5
     - +2.1
     - 149
     - pass
     - 0
     - 0.508%

Setup got worse by 28 ps with the SRAMs' own clock buffers, which clock them
later than before; the worst paths now start at the lookup copy and at the
SRAM read data. Not checked: whether the SRAM buffers' position or a setup
margin at the clock-tree stage recovers it.

Repair margins and a trial ECO
------------------------------

Run bank-R13 repaired after the tree and after global routing with 60 ps of
setup margin and 20% of slew and capacitance margin. Sign-off (bank-S3,
``--record``) then read setup -66.4 ps on 104 endpoints (bank-S2: -94.5 ps on
430), hold -9.4 ps at 40 ``op_data`` inputs, and 6 slew pins, worst 336.8 ps
(bank-S2: 149, worst 477.7 ps). The other 25 checks pass.

A trial ECO on bank-R13's routed database (bank-E1) read sign-off's SPEF,
repaired slew, setup and hold (+15.8 ps setup, +10.0 ps hold, no slew pin
with the repaired nets estimated), padded new and resized cells by a site,
which cleared the DRT-1231 stop of the first tries, and routed with no
violation. Its own extraction and sign-off's then read -1,033.7 ps on 359
endpoints and 51 pins with slews up to 2.25 ns. Not yet found: which of the
new wires are that long. The script is out of the flow, which keeps an empty
ECO stage for the next try, and the bank's database is routing's own again.
The hold misses at ``op_data`` inputs count from the mean clock arrival that
sign-off computes; the ECO's session read them as passing (+2.9 ps), so an
ECO would not have seen them.
