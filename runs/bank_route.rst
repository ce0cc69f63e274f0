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
