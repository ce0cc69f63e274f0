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

Copy compare, input hold and an ECO by flavour
----------------------------------------------

The worst path of bank-S3 ran through the copy compare of way 2. We read it
in bank-R13's routed database with its extracted parasitics, which gave
sign-off's -66.4 ps::

    0.4450 v place10486/Y (BUFx6f_ASAP7_75t_SL)      (92.9, 61.6) channel B
    0.6073 v _30975_/Y (XOR2x2_ASAP7_75t_SL)         (46.9, 61.0) channel A
    0.8769 v _31042_/Y (OR4x1_ASAP7_75t_SL)          six OR levels later
    1.0699 v place8036/Y (BUFx6f_ASAP7_75t_SL)       (99.3, 69.9) channel B
    1.2144 v u_select.copy_adj_q[9]$_DFF_P_/D        -0.0664 slack (VIOLATED)

Key bit 134 lies in the high word, so its copy register sits in channel B,
while the other 128 key bits and the compare's OR tree sit in channel A. The
result fields lie in channel B. The path therefore crossed the middle columns
twice in one cycle, each time round the middle macros: the two nets were
routed 179 and 190 um long for pins 47 and 57 um apart, with 98 and 109 ps of
wire delay. A fence could have moved the few high key registers into channel
A, but the match must still reach the fields in channel B, so one crossing
is inherent to the compare. We gave it a cycle instead: the copy now holds
the four match bits and the 67 result bits of each way after the compare,
and chooses the way in the result cycle, which the lookup result leaves
unchanged (``make bench``, 12 of 12).

The hold misses at ``op_data`` had two causes. Sign-off picks the reference
register of the port budgets for each corner alone, while the flow picks one
for both corners, which read 12 ps more hold (bank-E1: +2.9 ps against
-9.4 ps). And hold repair keeps the 60 ps setup margin on every path it
delays, so it stopped at ``op_data[223]``, whose setup at SS was +81 ps::

    final |       1 |    1706 |            0 |    +0.8% | -36.058 | -2872.612 | u_input.operation_data[223]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The flow's SDC now takes the inputs' least delay 10 ps early, and a second
hold pass after the tree keeps 20 ps of setup (426 buffers, -3.3 ps in the
flow's view, bank-R17). A first tree with 20 ps at the inputs (683 buffers)
made the flow's own report read -93.5 ps of setup at the ``op_data``
registers, against -55.0 ps with 10 ps, because each ps of delay at FF costs
about three at SS. That report times the clock wires with the platform's
resistance, so its port paths read about 30 ps low, but the window is narrow
either way. The tree stage did not count the SDC among its inputs, so a
change of these margins had left the tree as it was; ``flow/flow.mk`` now
counts it. The six slew pins lay on nets between the channels, 31% above
their estimate, so the slew margin went from 20% to 35%.

Trial bank-E1 had two faults. Its global routing of the 1,910 nets left
without wires reported 8.6% of the tracks in use on a routed block,
so it planned them as if the block were empty, and detailed routing then
took long detours: one net ran 553.6 um with 239 vias for pins 84 um apart,
another 231.4 um for 48 um. The repair had timed those nets on estimates, so
it read +15.8 ps where sign-off read a single wire of 1,085 ps::

    0.4800 v place10414/Y (BUFx3_ASAP7_75t_R)
    1.5651 v _30869_/Y (XOR2x2_ASAP7_75t_R)

The new ECO stage (``flow/hrt_bank/eco.tcl``) changes no wire. It extracts
the routed block as the final report does, moves cells on paths within 10 ps
of a setup miss from RVT to LVT to SLVT, whose layouts are the same, takes a
change back where it breaks hold at FF, and checks that every changed cell
keeps its outline. On bank-R13's database (trial bank-E2) it took setup from
-66.4 ps to -47.2 ps with 138 cells, and left only the copy compare's 67
endpoints, whose cells were SLVT already. ``repair_timing -sequence vt_swap``
crashed (signal 11) in the global router's callback at its first swap, so
the stage swaps cells itself.

Sign-off of that database with the checks that read timing (bank-S6,
``--only slack,electrical,parasitics``) read exactly what the ECO read::

    fail setup/all_on/SS: -0.047211 ns (at least 0), u_way_2.copy_entry[135]$_DFFE_PP_/QN to
      u_select.copy_adj_q[9]$_DFF_P_/D; 67 of 12094 endpoints miss, by 1.588 ns in all
    fail hold/all_on/FF: -0.009442 ns (at least 0), op_data[223] to u_input.operation_data[223]$_DFF_P_/D

The new RTL and margins have not been routed. Run bank-R16 (copy pipeline,
20 ps at the inputs, slew margin 35%) placed at +0.6 ps with the copy's
match registers at +25.0 ps, and its repair after global routing reached
+11.5 ps (bank-R13: -3.8 ps), but hold repair stopped at ``op_data[223]``.
Its detailed routing ended 20 minutes into the first pass, outside the flow.
Run bank-R17 (10 ps at the inputs and the second hold pass) reached global
routing with no overflow, setup -14.8 ps at ``u_output.res_mac[40]`` and
hold -6.5 ps at ``op_data[165]`` in the flow's view. Its detailed routing
was stopped after 13 minutes at 11.6 GB, when the machine had less than 6 GB
free with another routing run beside it. Detailed routing of this bank needs
about 14 GB on 4 threads (bank-R16), and 17 GB on 6 (bank-R13).

Both runs also moved the pins: the placer put 785 of the 844 pin shapes
elsewhere than in bank-R13, whose LEF the top is built around. The placement
stage now reads every signal pin's place from ``flow/hrt_bank/pins.tcl``,
written from bank-R13's database by ``make bank-pins``
(``flow/lib/write_pins.tcl``). Run bank-R18 placed with all 844 pin shapes
where bank-R13 has them, at +2.3 ps of setup. After global routing its
repair read -33.7 ps at ``u_select.decision_entry[248]`` and hold -12.3 ps at
``u_input.operation_bucket[3]`` in the flow's view, and it was stopped before
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew pins at SS
     - Database
   * - bank-S3
     - -66.4 (104 endpoints)
     - -9.4 (40)
     - 6, worst 336.8 ps
     - bank-R13
   * - bank-S6 (timing checks only)
     - -47.2 (67 endpoints)
     - -9.4 (40)
     - 6, worst 336.8 ps
     - bank-R13 with the ECO (bank-E2)
   * - flow's view after global routing
     - -14.8
     - -6.5 with 10 ps margin
     - 191 repaired
     - bank-R17, not routed
   * - flow's view after global routing
     - -33.7
     - -12.3 with 10 ps margin
     - 170 nets repaired
     - bank-R18, pins as bank-R13, not routed

Not run: detailed routing, the final stage and a whole sign-off of the new
RTL and margins, so the copy pipeline, the input hold margin and the slew
margin are unproven after routing. The bench passed on the new RTL; mutants,
coverage, equivalence and gate-level simulation were not run on it.

Whole flow and sign-off of the changed bank (bank-R19, bank-S7)
---------------------------------------------------------------

Bank-R19 ran every stage on a new machine from the bank inputs of bank-R18,
which no commit since has changed. Placement and the repair after global
routing read exactly as in bank-R18 (+2.3 ps; -33.7 ps and hold -12.3 ps in
the flow's view). Detailed routing left 17,135, 3,952, 3,178, 127, 28, 4, 4
and 0 violations after its eight passes, in 1 h 06 min on 8 threads at
18.3 GB. The ECO stage read -72.8 ps on its extraction and moved 318 cells
to faster flavours for -69.0 ps, with hold at +5.9 ps and 8 slew pins.

Sign-off run bank-S7 (``signoff run signoff/hrt_bank.toml``, whole) passed
23 checks, among them clocks, IR, gate-level simulation, equivalence,
coverage and mutants (28/30 and 20/20), and hold at every corner. It found:

.. code-block:: text

   OPEN  slack        setup/all_on/SS: -0.069006 ns, u_way_1.entry[139]$_DFFE_PP_/QN
                      to u_output.res_adj[0]$_SDFF_PN0_/D; 183 of 12502 endpoints miss
   OPEN  electrical   slew/all_on/SS: 8 pins over; worst place11578/A 0.4885 ns
   FAIL  routing      rules/Min_Area/M2: 13557 ... rules/Corner_Spacing/M4: 1326
                      note: no wire has a patch: extract_parasitics drops them,
                      so write the database and the DEF before it
   FAIL  lvs          gds/wires: 2 wires, vias or pins of the database are missing
                      from the GDS: on M2 at 46.734 16.623 um, on M2 at 108.876 70.785 um
   FAIL  drc          rule/M2.S.6: 284 ... rule/M2.S.2: 1

The routing, DRC and LVS faults come from the ECO stage, which extracted
the parasitics in the session that then wrote 5_route.odb, and extraction
drops the router's patch wires (bank-S5 on bank-R13, with no ECO, passed
all three). The missing wire at 46.734 um is the 3 nm end of an M2 pin
stub of ``_01592_`` at ``u_select.decision_entry[87]/SI``. The ECO now
takes its parasitics from a session of its own (``eco_extract.tcl``).

The worst setup path is no longer the copy compare, which the RTL change
removed, but the key compare of way 1's registered entry into the result
register: an XOR, five levels of OR and the way select, with two wires of
65 and 75 ps and about 200 ps of slew where the entry bits leave channel A.
All its cells are SLVT already, so no flavour ECO reaches it. The 8 slew
pins lie on such wires too (``place11578``, ``place9067``).

With the ECO's extraction in a session of its own, the ECO and final stages
ran again (the ECO read the same -69.0 ps) and sign-off run bank-S8 passed
routing, DRC (63 of 315 windows) and LVS again, with 26 checks in all. What
is left:

.. code-block:: text

   OPEN  slack        setup/all_on/SS: -0.069006 ns ... 183 of 12502 endpoints miss
   OPEN  electrical   slew/all_on/SS: 8 pins over; worst place11578/A 0.4885 ns
   FAIL  record       cell_area_um2: 4983.4, recorded as 4855 (within 97.1)
                      timed_endpoints: 38505, recorded as 37281 (within 746)
   SIGNOFF FAIL hrt_bank (not signed off): 26 passed; failed: record; open: slack, electrical

The record held bank-R13's figures, from before the RTL changes; it was
renewed from this database (``--only placement,slack --record``).

.. list-table::
   :header-rows: 1

   * - Check
     - bank-S5 (bank-R13)
     - bank-S7 (bank-R19)
     - bank-S8 (bank-R19, ECO fixed)
   * - setup at SS
     - -66.4 ps, 104 endpoints
     - -69.0 ps, 183
     - -69.0 ps, 183
   * - hold
     - -9.4 ps at FF, 40 inputs
     - pass
     - pass
   * - slew pins at SS
     - 6, worst 336.8 ps
     - 8, worst 488.5 ps
     - 8, worst 488.5 ps
   * - routing, DRC, LVS
     - pass
     - fail (patches dropped)
     - pass

High word compared a cycle early, slew after the timing repair (bank-R20, bank-S9)
----------------------------------------------------------------------------------

Bank-S8's worst path started at ``u_way_1.entry[139]``, a high-word key bit
in channel B, ran to the key compare in channel A and came back to the way
select in channel B. The RTL now compares the valid bit and the 13 high key
bits a cycle early, on each value that the read-data register can take, and
registers the result (commit 1461322); only the low word's compare runs
after the register. Bank-R19 had also ended global routing with 9 pins over
the slew limit, made by the setup and hold repair after the slew repair;
``route_repair.tcl`` now repairs slew again after it (8 nets, 11 buffers in
bank-R20).

Bank-R20 ran the whole flow from synthesis at that commit: placement
+1.0 ps, tree +11.5 ps, global routing +30.7 ps with hold -10.5 ps and no
slew fault (bank-R19: -33.7 ps), detailed routing to 0 violations. The ECO
read, on extracted wires::

   ECO before: setup WNS -16.5 ps at SS, hold WNS -24.9 ps at FF, 0 slew violators
   ECO: 17 cells changed flavour, 0 restored for hold.
   ECO hold pass 1: 37 endpoints within 5 ps, 62 cells slowed.
   ECO hold pass 2: 35 endpoints within 5 ps, 55 cells slowed.
   ECO after: setup WNS 2.9 ps at SS, hold WNS -21.5 ps at FF, 0 slew violators

The hold misses are the ``op_data`` inputs into ``u_input.operation_data``.
Their registers hang from ``clkbuf_leaf_209_clk``, whose branch buffer
``clkbuf_5_14_0_clk`` (x = 66 um) sits 35 to 57 um west of its 13 leaf
buffers (x = 101 to 123 um), so after routing that leaf stage takes 102.8 ps
at FF and the registers take the clock about 70 ps after the port
reference. The tree stage's estimate had read hold -3.3 ps there. The ECO's
new hold pass moves cells on such paths to slower flavours where setup
keeps its margin; its first version aborted in OpenSTA because it read
paths that a timing update had freed (fixed in 0f70a00).

Sign-off run bank-S9 (commit 0f70a00)::

   FAIL  electrical   nothing fails under the pending row hrt_bank:electrical: remove the row
   OPEN  slack        setup/all_on/SS: -0.002303 ns, op_data[216] to u_input.operation_data[216]; 1 of 12484 endpoints
                      hold/all_on/FF: -0.0058 ns, op_data[185] to u_input.operation_data[185]; 16 of 12484 endpoints
   FAIL  record       setup_slack_ns: -0.002303, recorded as -0.069006
                      wire_length_um: 4.4764e+05, recorded as 4.675e+05
   SIGNOFF FAIL hrt_bank (not signed off): 26 passed; failed: electrical, record; open: slack

.. list-table::
   :header-rows: 1

   * - Check
     - bank-S8 (bank-R19)
     - bank-S9 (bank-R20)
   * - setup at SS
     - -69.0 ps, 183 endpoints
     - -2.3 ps, 1 endpoint
   * - hold at FF
     - pass
     - -5.8 ps, 16 inputs
   * - slew pins at SS
     - 8, worst 488.5 ps
     - 0
   * - routing, DRC, LVS, clocks, IR, gate-level simulation, mutants
     - pass
     - pass
   * - power
     - 64.4 mW
     - 64.3 mW

The electrical row was removed from ``signoff/pending`` and the record
renewed from this database. What is left is the input window at the
``op_data`` registers, which the flavour ECO cannot move further: every
cell on the worst hold paths is RVT now. Not yet tried: placing the branch
buffer beside its leaves after the tree, or a hold pass after global
routing that keeps the tree stage's 20 ps of setup at the inputs.

The inputs' hold budget (bank-R21, bank-S10)
--------------------------------------------

Bank-S9's last misses were a window problem at the ``op_data`` input
registers. Their constraint counted an input change from 0 ps after the
port reference, so at FF the path needed more delay than the leaf's late
clock gave it (hold -5.8 ps), while the hold buffers that the repair had put
there cost about three times their FF delay at SS (setup -2.3 ps with four
of them on ``op_data[216]``). The top drives every such input from a
flip-flop, and the fastest of them, ``DFFHQNx1`` in SLVT, takes 22.3 ps from
clock to output at FF with the least slew and load, 21.2 ps after the 5%
early derate. The constraints now take 20 ps as the inputs' least delay
(commit 350e3b5), and the sign-off configuration's budget window is
[20, 600] ps to match (a39fb2e). The first CI run after the change failed
its early sign-off run on exactly that window (sdc: "min at most 0"), which
is how the configuration was found to need it.

A probe before the change (bank-P1) moved every branch buffer of the tree
to the centre of its loads, since ``clkbuf_5_14_0_clk`` sat 35 to 57 um
from its leaves. The tree's skew at FF fell from 95.2 to 72.0 ps, but on
bank-R20's repaired database the inputs did not gain, so it was not kept.

Bank-R21 reran the flow from synthesis at 350e3b5. Synthesis wrote the same
netlist, so the floorplan and placement of bank-R20 were reused and the
tree stage ran again::

   HRT cts:   33936 cells, setup WNS 39.9 ps, hold WNS 5.9 ps   (bank-R20: +11.5, -3.3)
   HRT route: 34652 cells, setup WNS 50.6 ps, hold WNS 6.3 ps
   detailed routing: 16836, 3736, 3435, 154, 5, 0 violations
   ECO before: setup WNS 5.3 ps at SS, hold WNS 0.9 ps at FF, 0 slew violators
   ECO pass 1: 0 endpoints within 10 ps, 0 cells swapped.
   ECO hold pass 1: 0 endpoints within 5 ps, 0 cells slowed.

Sign-off run bank-S11 (commit a39fb2e, ``signoff run --record``)::

   PASS  slack        54 of 54 items passed, 434 s
   PASS  ir           drop/VDD 0.519 % (at most 0.6), drop/VSS 0.58671 % (at most 0.6)
   PASS  mutants      2 of 2 items passed (survivors 9 and 12, as before)
   figures: power_mw=64.11 setup_slack_ns=0.005324 hold_slack_ns=0.001771 clock_slew_ps=23.73 port_skew_ns=0.0332
   SIGNOFF PASS hrt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - bank-S9 (bank-R20)
     - bank-S11 (bank-R21)
   * - setup at SS
     - -2.3 ps, 1 endpoint
     - +5.3 ps
   * - hold at FF
     - -5.8 ps, 16 inputs
     - +1.8 ps
   * - IR drop VDD, VSS
     - 0.487%, 0.582%
     - 0.519%, 0.587%
   * - power
     - 64.3 mW
     - 64.1 mW
   * - port skew, clock slew
     - 36.7 ps, 23.9 ps
     - 33.2 ps, 23.7 ps

A first whole run, bank-S10, was stopped once its slack check had passed
its 54 timing items and failed only on the pending row that no longer had a
miss to excuse. The row was removed and the whole run started again with
``--record``, which wrote its figures to ``runs/signoff.csv``. The margins
are thin (+5.3 ps setup, +1.8 ps hold), and the bank-to-bank scan inputs
and the bank outputs into the spine are held only by flat timing at the top
(design review, RV-15). Not run on this database: the project's own bank
checks (scan shift, flat timing with the top).

The scan outputs' hold budget (bank-R22, bank-S12)
--------------------------------------------------

A bank's ``scan_out`` feeds the next bank's ``scan_in`` at the top with no
spine register between them. The receiving bank counts on that input
changing no earlier than 20 ps after its clock, while the sending bank's
constraints let ``scan_out`` change from 0 ps, and the top's hold check
reads the bank's timing view, which has only the late clock-to-output. The
gap between the two budgets was therefore held by no check of either level
(design review, RV-15). The constraints now give ``scan_out`` a least
output delay of -20 ps, and the bank's sign-off configuration holds it to a
window of [-20, 600] ps. The other outputs end at spine registers behind the
segments' merge and keep 0 ps.

Bank-R22 ran the whole flow from synthesis at dd128e0, on 6 threads.
``scan_out`` already held 61 ps at FF, so no repair reached it, and the
netlist, floorplan, placement, tree, routed and final databases came out
with the same sha256 as bank-R21's::

   HRT route: 34652 cells, setup WNS 50.6 ps, hold WNS 6.3 ps
   ECO before: setup WNS 5.3 ps at SS, hold WNS 0.9 ps at FF, 0 slew violators
   ECO hold pass 1: 0 endpoints within 5 ps, 0 cells slowed.

The detailed router's process was ended by a SIGTERM from outside the flow
just after it had written ``5_2_route.odb``, whose hash equals bank-R21's. It
came from a script meant to stop top-R21 before its detailed routing, whose
process pattern also matched the bank's router.
The route stage was finished from fill insertion on that database, and the
ECO and final stages then ran under make as usual.

Sign-off run bank-S12 (commit dd128e0, ``signoff run`` without ``--record``)::

   slack  min  output hold  0.041082  scan_out[1]  u_learn_queue.data_store[0][119]$_DFFE_PP_/QN   (all_on, FF)
   PASS  slack        54 of 54 items passed
   SIGNOFF PASS hrt_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - bank-S11 (bank-R21)
     - bank-S12 (bank-R22)
   * - ``scan_out`` least output delay
     - 0 ps
     - -20 ps
   * - ``scan_out`` hold at FF, SS
     - +61.1 ps, +147.5 ps
     - +41.1 ps, +127.5 ps
   * - ``scan_out`` setup at SS (``all_on``)
     - +94.7 ps
     - +94.7 ps
   * - setup at SS, hold at FF
     - +5.3 ps, +1.8 ps
     - +5.3 ps, +1.8 ps
   * - cells
     - 34,652
     - 34,652

An early run on bank-R22's global placement with ``scan_out`` put back to
0 ps failed its sdc check on the new window (min at most -0.02 ns), so a
return of the old constraint cannot pass sign-off unseen.

The run was made from a worktree whose parent holds no copy of the locked
files, so its lock check had nothing to compare (N/A). The limits file is
unchanged and equals the locked copy. The wire between neighbouring banks and
the skew between their clocks are still left to the top, and so is hold on
every bank output into R0n and R1, which the top must judge by flat timing at
FF rather than by the bank's view. Not run: the project's own bank checks and
any top-level flow.
