Integration notes
=================

``hrt_top`` is a hard block of 1,459.4 by 251.1 um that holds the whole
host-route table: eight hardened banks in a row, a spine band under them and
a west block with the port logic. It runs on ``clk_core`` (1.1 GHz) and
``clk_reg`` (250 MHz), has three supplies (VDD, VDD_SW, VSS), and uses M1 to
M7. These notes are for the team that places it in the chip. The ports,
registers and the outcome of every pair of requests are in the Interface
document, and the sizes and budgets behind them in the Specification.

The bank is signed off in all three modes (run bank-S11 on bank-R21), and
the top is not. The views below come from bank-R21 and from top-R27, the
first top routed without a detailed-routing violation. Top-R27 has the trunk
clock tree, with the ``clk_core`` pin at the middle of the south edge. It
was routed at commit dcbff07 and finished at f13147b. Its sign-off timing
(top-S3t) misses setup by 218.4 ps at SS on the spine and hold by 60.2 ps
at SS and 39.9 ps at FF at the learn port, and the README lists what else is
open with its figures. Its whole sign-off run top-S4 reads the same timing
figures. Four changes of the flow made after release 1.0 are not in
top-R27: a port buffer on each scan output, repairs that never swap the
inputs of a gate, a port buffer for each load of the lookup, learn and
event inputs, and the resets timed in the flow as in scan shift.

The figures in these notes are those of release 1.0. The RTL has changed
since (README). At the RTL of commit cdda4e2 the bank is bank-R31, signed
off in all three modes (bank-S22, setup +9.2 ps at SS and hold +4.7 ps at
FF, static drop 0.484% on VDD and 0.508% on VSS at 64.8 mW), and its views
come from run views-V5. The top at that RTL is top-R36, built with the four
flow changes above and not signed off (README), and its views also come from
views-V5. The figures below are still those of top-R27 and views-V2, and
were not measured again on top-R36.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases into
``build/views/hrt_top/`` and ``build/views/hrt_bank/``, and ``make signoff``
builds them before its sign-off runs. By default the source is each flow's own
results folder, which is then built first. ``VIEWS_TOP_RESULTS`` and
``VIEWS_BANK_RESULTS`` name another folder that holds ``6_final.odb``,
``6_final.v`` and ``6_final.gds``. The top's views are timed with the bank's
views in ``build/views/hrt_bank/``.

The views of this hand-off come from run views-V2: ``make top-views
views-report`` on top-R27's final database, with the bank's views written
before from bank-R21's, at a checkout of commit 3824239, whose flow equals
f13147b's. It took 16 min 45 s on 2 threads. ``make views-report`` times
the top's model against the routed top (section Timing model) and writes its
tables to ``build/views/report/``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (``LEVEL`` is ``hrt_top`` or ``hrt_bank``)
     - Contents
   * - ``LEVEL.gds``
     - the final layout, the banks and SRAMs merged (a copy of the flow's
       ``6_final.gds``)
   * - ``LEVEL.lef``
     - abstract: size, signal pins with their layers, supply pins (VDD,
       VDD_SW and VSS at the top, VDD and VSS in a bank) and an obstruction
       over every layer the level uses
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT and FF, each written in a
       session with that corner alone
   * - ``LEVEL.v``
     - the final netlist (a copy of the flow's ``6_final.v``)
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics, extracted in each corner's session
   * - ``LEVEL_all_on.sdc``, ``LEVEL_upper_off.sdc``, ``LEVEL_scan_shift.sdc``
     - the constraints of each mode as sign-off reads them on the final
       netlist, written out in full by the timing tool

ASAP7 ships one set of extraction rules, so the three SPEF files hold the same
extraction (byte for byte, apart from the date line). The mode constraints are
written with the slow corner's parasitics and both timing corners loaded, so
their port budgets name the register nearest the mean clock arrival at both
corners. In views-V2 these are ``u_evq/g_entry[14].data_q[172]`` for
``clk_core`` and ``u_regs/u_reg_side/request_addr[4]`` for ``clk_reg`` in
``all_on`` and ``upper_off``. The ``scan_shift`` constraints name
``u_dispatch/u_learn_input/head_data[89]`` for ``clk_core`` and the same
``clk_reg`` register. The constraints need no other file of this repository.

The rest of the hand-off is in the repository itself.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where it is
   * - RTL
     - ``rtl/`` (``hrt_top`` and its units, ``hrt_bank``, wrappers)
   * - Testbench and reference model
     - ``tb/hrt_tb.sv`` and ``model/hrt_ref_model.sv`` (``make bench``)
   * - Constraints by mode
     - ``constraints/hrt_top.sdc`` and ``constraints/hrt_bank.sdc``, with the
       mode chosen by the variable ``SIGNOFF_MODE``
   * - Power intent
     - ``upf/hrt_top.upf``
   * - Bump map
     - ``bumps/hrt_top_bumps.csv``, written by ``bumps/make_bumps.tcl``
       (``make top-bumps``)
   * - Run records
     - ``runs/``

Outline and pins
----------------

The block is 1,459.404 by 251.100 um, a strip 5.8 times as long as tall. It
must sit with its south edge towards the ingress pipeline and its north edge
towards the traffic manager. It routes signals and supplies on M1 to M7, and
its abstract blocks all of them, so the chip routes over it only on M8 and
above. All 769 signal pins are on M5, at the north and south edges. The
positions below are those of top-R27's abstract (views-V2).

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 46

   * - Pins
     - Edge
     - x (um)
     - Notes
   * - ``clk_reg``, ``rst_reg_n``
     - north
     - 25
     -
   * - ``reg_*`` (75)
     - north
     - 114 to 121
     -
   * - ``pwr_clamp``, ``pwr_drained``, ``pwr_sw_rst_n``
     - north
     - 145
     -
   * - ``scan_in[8]``, ``scan_in[10]``
     - north
     - 180
     - the inputs of chains 8 and 10
   * - ``scan_*`` (22)
     - north
     - 227 to 229
     - ``scan_en``, ``scan_mode``, the other 9 inputs, 11 outputs
   * - ``lrn_*`` (258)
     - south
     - 6 to 87
     -
   * - ``evt_*`` (194)
     - south
     - 131 to 150
     -
   * - ``res_*`` (69)
     - south
     - 172 to 179
     -
   * - ``rst_core_n``
     - south
     - 183
     -
   * - ``lkp_*`` (142)
     - south
     - 211 to 234
     -
   * - ``clk_core``
     - south
     - 724.8
     - the middle of the edge

Every pin but ``clk_core`` lies within 235 um of the west end of its edge.
The clock enters at the middle of the south edge, where the block's trunk
starts and runs both ways. The exact shapes are in ``hrt_top.lef``.

Bumps and supplies
------------------

The bumps sit on a 50 um grid over the block, from (25, 25) um, 29 columns by
5 rows. VDD and VSS alternate like a chessboard. East of the switched domain's
boundary (x = 849.7 um, the middle of the channel between banks 3 and 4) every
other VDD site of each row is VDD_SW, offset by one site from row to row.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Net
     - Bumps
     - Block metal under them
   * - VDD
     - 58
     - 43 west of the boundary land on the VDD straps. The 15 VDD sites east
       of it have no VDD metal below and feed nothing in the block.
   * - VDD_SW
     - 15
     - all over banks 4 to 7
   * - VSS
     - 72
     - all

In top-R27's abstract the supply pins are the M7 straps, 0.544 um wide, with
one strap of each net every 1.8 um: VDD from x = 3.6 to 848.3 um (470
straps), VDD_SW from 852.2 to 1,457.5 um (337) and VSS over the whole strip
(809). A bump feeds the straps of its net that lie under its
pad, taken as 24 um wide. ``make top-bumps`` writes the map from the
floorplan and prints these feed points, which the sign-off configuration takes
as the IR-drop sources (13 or 14 M7 points a bump, 574 on VDD, 201 on VDD_SW
and 958 on VSS).

The specification gives each level a share of the 3% static drop: 1.8% to the
top and 0.6% to a bank. Bank-R21 meets its share (0.519% on VDD and 0.587%
on VSS at 64.1 mW, run bank-S11). The routed top-R27 reads 3.88% on VDD,
6.23% on VDD_SW and 5.32% on VSS (top-S4), above the top's share. The worst
VDD node lies in the spine band under bank 2, and the worst VDD_SW and VSS
nodes in ``u_seg_hi`` just east of the domain boundary (top-R14 read 14.1%,
21.3% and 14.6% on its sparser grid in top-S1). The chip's grid and
its own share must allow for the top's drop as it stands, which the README
keeps current.

Power intent
------------

``upf/hrt_top.upf`` (UPF 2.1) holds what the chip's power-aware tools need:

- supply ports and nets VDD, VDD_SW and VSS
- domain PD_TOP on VDD (the top's scope, with the clamps and their
  synchronizer) and PD_SW on VDD_SW (``u_bank_4`` to ``u_bank_7`` and
  ``u_seg_hi``, which holds the switched clock gates)
- the power states ``all_on`` (VDD and VDD_SW on) and ``upper_off`` (VDD_SW
  off), scan shift running in ``all_on``
- the clamp strategy: every output of PD_SW that reaches another supply is
  held at 0 by a cell on VDD in the parent scope, enabled low by ``clamp_n``
- no level shifters, since both rails run at the same voltage.

There is no power switch in the block, because the board switches VDD_SW. The
clamps are already in the RTL (``u_clamp``, one AND2 cell per bit, 343 of
them), so a tool that inserts isolation cells from the UPF must be told that
they exist. The RTL instantiates ``AND2x2_ASAP7_75t_R`` with the switched bit
on pin A and ``clamp_n`` on pin B, and the flow's repairs may resize them. In
top-R27, 238 are ``AND2x2_ASAP7_75t_SL``, 97 ``AND2x2_ASAP7_75t_R`` and 8
are larger AND2 cells.

Top-R27 has one clamp with its inputs swapped. The setup repair after global
routing made ``u_clamp/g_bit[295].u_and`` an ``AND2x6_ASAP7_75t_SL`` and put
the switched bit ``far_word_switched[295]`` on B and ``clamp_n`` on A. The
output is still the AND of the two and is held at 0 while ``clamp_n`` is low,
but the project's clamp check fails on this bit, and a tool that finds
isolation cells by their enable pin must be told that this one takes it on
A. The flow's repairs swap no gate inputs from commit 467bee5 on, but
top-R27 keeps the swap.

No tool of this repository reads the UPF. The flow builds the switched domain
from its own scripts (a voltage area for PD_SW, with rows, taps, fill and the
buffers that the flow adds joined to VDD_SW by script and counted), the
sign-off command does not judge UPF, which supply a cell is on or missing
clamps, and the project's own checks find unclamped switched nets in the
netlist and run the netlist with the switched domain unknown. Nothing has
checked the UPF against the netlist with a power-aware tool.

On top-R27's final netlist, with bank-R21's, the project's checks give:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Check
     - Result
     - Figures
   * - switched nets into VDD logic
     - fail
     - 343 nets leave the switched domain, 342 reach only clamp A inputs and
       one (bit 295) a B input. 342 clamps are enabled by the clamp
       synchronizer's second flop on B. The 5 switched chain outputs pass a
       clamp.
   * - four-state run after reset
     - pass
     - every output known from edge E+14, the control outputs from A+3,
       no mismatch in 28 lookups, 1 learn and 1 table read
   * - four-state run with the switched domain unknown
     - pass
     - every output and all 29,712 watched VDD flops and flop signals stay
       known, and 33 lookups, 20 learns and 4 table reads match the model
       (checks-X6)

The four-state runs simulate the netlists with the kit's cell models, which
have no delays, and give each flip-flop 20 ps of output delay. Without that
delay a flop behind a longer chain of the clock tree's zero-delay buffers
took data launched in the same time step, and the run with the switched
domain unknown gave 10 mismatches, in its reference run with the domain
powered as well (checks-X5).

Power-down and power-up
-----------------------

The power controller drives ``pwr_clamp``, ``pwr_sw_rst_n`` and the VDD_SW
supply, software writes ``CONTROL`` (``UPPER_EN`` is bit 0), and ``clk_core``
must run throughout. Interface, section Power control, gives the order and the
minimum times that the controller must keep. The cycle counts below are those
of the RTL (``hrt_power``, ``hrt_sync``, ``hrt_reset_sync``), in ``clk_core``
cycles after the step before.

.. list-table::
   :header-rows: 1
   :widths: 8 54 38

   * - Step
     - Action
     - Cycles
   * - Down 1
     - Software clears ``UPPER_EN``. Dispatch stops for the drain, so learns
       to every bank wait.
     - the register access, up to 12 ``clk_reg`` cycles to ``reg_ack``
   * - Down 2
     - Drain. The block waits until banks 4 to 7 report idle and their learn
       credits are back, then flushes R1 with 12 more edges of the switched
       clock, stops it and raises ``pwr_drained``. After a switched reset the
       banks are idle only once their round of the aging walk has ended,
       about 5,100 cycles.
     - at least 16 after the block takes the bit, longer while learns finish,
       and without bound while ``evt_ready`` is held low
   * - Down 3
     - The controller asserts ``pwr_clamp``, from any clock. Its two-flop
       synchronizer on ``clk_core`` closes the clamps.
     - clamps hold within 3 cycles of the pin
   * - Down 4
     - The controller pulls ``pwr_sw_rst_n`` low.
     - at least 4 after Down 3. The switched clock is held stopped 3 edges
       later.
   * - Down 5
     - The controller removes VDD_SW.
     - any time after Down 4
   * - Up 1
     - The controller restores VDD_SW, with ``pwr_clamp`` high and
       ``pwr_sw_rst_n`` low.
     - until VDD_SW is stable
   * - Up 2
     - The controller releases ``pwr_sw_rst_n``. After its synchronizer the
       block clocks the switched domain for 16 cycles with the reset held, so
       that the synchronous resets act, and each bank registers its reset
       once more.
     - 21 cycles in all, while ``pwr_drained`` falls for about 20 cycles
   * - Up 3
     - The controller releases ``pwr_clamp``.
     - at least 24 after Up 2
   * - Up 4
     - Software sets ``UPPER_EN``. The block sweeps all eight banks with the
       full hash in force, and resumes learning.
     - at least 4 after Up 3. The sweep takes 256 cycles a bank, with the
       banks started one cycle apart, so about 270 cycles once the banks
       are idle.

Setting ``UPPER_EN`` clears the whole table, banks 0 to 3 included, because
their entries belong elsewhere under the full hash. Lookups miss in a bank
from the write until its sweep has ended, and no learn is taken until all
eight are swept. A product that switches between four and eight banks loses
its learned hosts at each return of the upper half. Going from eight banks to
four keeps banks 0 to 3.

Clocks
------

The two clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Each enters through one pin and drives a balanced tree
inside the block, so the chip must treat the block's pins as clock sinks with
the insertion delay below (top-R27, run views-V2). The ``clk_core`` tree of
top-R27 is top-R22's trunk, run both ways from the pin and balanced again on
the global routes of its route stage.

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 20 28

   * - Clock
     - Period
     - Pin to registers, SS / FF
     - Mean, SS / FF
     - Model's insertion, SS / FF
   * - ``clk_core``
     - 909 ps
     - 908 to 1,035 / 522 to 665 ps (7,671 registers)
     - 956.5 / 601.1 ps
     - 757.9 to 951.8 / 402.5 to 548.0 ps
   * - ``clk_reg``
     - 4 ns
     - 48 to 146 / 42 to 122 ps (84 registers)
     - 110.7 / 92.7 ps
     - 46.0 to 165.1 / 40.8 to 139.6 ps

The pin-to-register figures are those of the top's own registers for their
active edge, without the derate, read from top-R27's final database with the
parasitics of views-V2. The ends of the ``clk_core`` range are the enable
registers of the switched clock gates, and every other register lies within
931 to 1,004 ps at SS. The mean is the one from which the port budgets count.
The model's insertion is what its ``min_clock_tree_path`` and
``max_clock_tree_path`` attributes carry, for a rising and a falling edge.
These do not bound the registers' arrival: at SS the model's
``max_clock_tree_path`` for a rising edge (757.9 ps) lies below its
``min_clock_tree_path`` (895.0 ps) and below every register. They serve the
chip's reports only, since every arc of the model already counts from the pin.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin. The chip's tree must therefore clock the
registers that drive and take the block's ports at that mean: it must reach
the block's ``clk_core`` pin 956.5 ps earlier than those registers at SS, and
601.1 ps earlier at FF, and ``clk_reg`` 110.7 ps and 92.7 ps earlier
(views-V2). Whatever skew remains between them comes out of the external
delays of the next section. The block's insertion falls from SS to FF by a
ratio (956.5 to 601.1 ps) that the chip's tree need not share, so the chip's
tree must be checked at both corners.

Sign-off drives each clock pin from a ``BUFx4_ASAP7_75t_R`` and counts the
budgets from 980.7 ps and 134.6 ps at SS and from 610.4 ps and 101.2 ps at
FF (top-S3t). The difference from the figures above is that driver's delay,
which in the chip belongs to the chip's own tree.

A chip that times the block by its model must propagate its clocks into the
block's pins. With an ideal clock, OpenSTA takes the model's insertion back out
of every arc ("macro clock tree delay" in its reports).

Port timing
-----------

The external delays that the block was built to, in ``all_on`` and
``upper_off``, counted from the mean clock arrival at the block's registers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Clock
     - External delay (max), min 0
   * - ``lkp_*``
     - ``clk_core``
     - 330 ps input
   * - ``res_*``
     - ``clk_core``
     - 360 ps output
   * - ``lrn_valid``, ``lrn_data``, ``lrn_ready``
     - ``clk_core``
     - 410 ps input and output
   * - ``evt_ready``, ``evt_valid``, ``evt_data``
     - ``clk_core``
     - 455 ps input and output
   * - ``pwr_drained``
     - ``clk_core``
     - 455 ps output
   * - ``reg_*``
     - ``clk_reg``
     - 2.0 ns input and output
   * - ``scan_in``, ``scan_out``
     - ``clk_core`` (bit 10: ``clk_reg``)
     - 2.0 ns, timed in ``scan_shift`` only
   * - ``scan_en``
     - ``clk_core``
     - 2.0 ns, held constant in every mode, so never timed
   * - ``rst_core_n``, ``rst_reg_n``, ``pwr_sw_rst_n``, ``pwr_clamp``
     - none
     - asynchronous, 0.9 ns from the pin to the first synchronizer stage
       (in ``scan_shift`` the three resets are 2.0 ns inputs)

The block's setup and hold uncertainties are 27 ps and 8 ps, with a derate of
5% on every cell and net. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and
outputs see 5 fF, as the mode constraints set them. Each data port is
registered next to its pin, and every functional output leaves a register.

The routed block does not meet all of these budgets. Sign-off on top-R27
(top-S3t, ``all_on``) gives these worst slacks at the ports, in ps:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - Setup, SS
     - Hold, SS
     - Hold, FF
   * - ``lkp_*`` in
     - -85.4 (``lkp_addr[53]``)
     - 78.1
     - -7.8 (``lkp_addr[117]``)
   * - ``lrn_valid``, ``lrn_data`` in
     - -108.8 (``lrn_data[134]``)
     - -60.2 (``lrn_data[24]``)
     - -39.9 (``lrn_data[24]``)
   * - ``evt_ready`` in
     - -40.1
     - -1.6
     - -28.5
   * - ``res_*`` out
     - 123.2
     - 230.0
     - 126.5
   * - ``lrn_ready`` out
     - 167.9
     - 250.5
     - 137.3
   * - ``evt_valid``, ``evt_data`` out
     - -19.1 (``evt_data[186]``)
     - 144.0
     - 82.5
   * - ``pwr_drained`` out
     - 193.8
     - 203.7
     - 112.4
   * - ``reg_*`` in
     - 1,787.5
     - 39.4
     - 10.0
   * - ``reg_*`` out
     - 1,594.8
     - 189.7
     - 93.3

Setup passes at every port at TT and FF, and hold misses at TT only at the
learn and event inputs. Inside the block the same run misses setup by
218.4 ps at SS, from the spine head to F1, so top-R27 does not run at
1.1 GHz at SS as it stands.

Resets
------

The three resets are asynchronous, active low, and each is synchronized by
two flip-flops into the domain that it resets. Each must be held for at
least 4 cycles of its domain's clock (``pwr_sw_rst_n`` counts ``clk_core``
cycles). No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Resets
   * - ``rst_core_n``
     - all ``clk_core`` logic on both rails and the registers, and clears the
       table (banks 0 to 3 are swept at once, at least 256 cycles with
       ``lrn_ready`` low)
   * - ``rst_reg_n``
     - the ``clk_reg`` half of the register handshake only
   * - ``pwr_sw_rst_n``
     - banks 4 to 7 and the top's state for them, with the 16-cycle hold of
       Up 2

What each reset does alone in mid-traffic, and when lookups, learns and
register accesses are served again, is in Interface, section Resets.

Scan
----

``scan_mode`` is static and selects test: it opens the five switched clock
gates and the 17 other clock gates and makes the internal resets follow their
pins.
``scan_en`` selects shift. Shift runs at 100 MHz on both clocks, with both
rails up, ``pwr_clamp`` low and the resets held inactive. Every scan flop is
an ``SDFH`` with only an inverted output, so each stage inverts the bit it
passes on. No chain crosses a rail or a clock domain, and synchronizer flops
are in none.

.. list-table::
   :header-rows: 1
   :widths: 10 12 18 14 46

   * - Chain
     - Rail
     - Clock
     - Flops
     - Path
   * - 0, 2
     - VDD
     - ``clk_core``
     - 5,688
     - bank chain *k* of banks 0, 1, 2 and 3 in series
   * - 1, 3
     - VDD
     - ``clk_core``
     - 5,692
     - bank chain *k* of banks 0 to 3
   * - 4, 6
     - VDD_SW
     - switched ``clk_core``
     - 5,688
     - bank chain *k* - 4 of banks 4 to 7, out through a clamp
   * - 5, 7
     - VDD_SW
     - switched ``clk_core``
     - 5,692
     - bank chain *k* - 4 of banks 4 to 7, out through a clamp
   * - 8
     - VDD
     - ``clk_core``
     - 6,858
     - the top's own VDD flops
   * - 9
     - VDD_SW
     - switched ``clk_core``
     - 803
     - ``u_seg_hi``, out through a clamp
   * - 10
     - VDD
     - ``clk_reg``
     - 76
     - the register side of the handshake

``scan_in`` and ``scan_out`` bit *k* are the ends of chain *k*. The lengths
are those that the shift simulation of top-R27's final netlist found, with
bank-R21's chains of 1,422 flops (bank chains 0 and 2) and 1,423 flops
(1 and 3) (checks-S9). Chains 0 to 7 hold no top flops, and chains 8 to 10
hold all 7,737 of the top's scan flops.

A pattern is shifted in with ``scan_en`` high, captured with ``scan_en`` low,
and shifted out. The tester holds ``scan_en`` steady for several cycles
around each capture, since the mode constraints hold it constant and no mode
times it to the flops. In ``scan_shift``, sign-off on top-R27 (top-S3t)
finds every path from ``scan_in`` and to ``scan_out`` within setup and hold at
SS and FF, the closest hold by 1.1 ps at SS and 2.0 ps at FF. The mode's
worst hold is -80.3 ps at FF, from ``rst_core_n`` into its first
synchronizer stage. In top-R27 ``scan_out[8]`` and ``scan_out[10]`` reach
their pins from logic with no port buffer. The flow adds one from commit
07f7d9b on.

The project's shift simulation passes bank-R21's four chains (5,690 flops
in 1,487 shift cycles) and all 11 chains of top-R27's final netlist, 53,257
scan flops in 6,922 shift cycles (checks-S9, 32 min 28 s). Its first run on
that netlist, beside other runs, did not finish within the former limit of
2,400 s (checks-S8).

Registers
---------

The register port is a four-phase handshake on ``clk_reg`` with 8-bit word
addresses and 32-bit data (Interface, section Register port). ``reg_ack``
rises within 12 ``clk_reg`` cycles of the request. The fields, reset values
and the table-access protocol are in Interface, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 48

   * - Address
     - Name
     - Access
     - Use
   * - 0x00
     - ``ID``
     - RO
     - 0x48525401
   * - 0x01
     - ``CONTROL``
     - RW
     - ``UPPER_EN``, ``CLEAR``
   * - 0x02
     - ``STATUS``
     - RO
     - mode, sweeps, ``pwr_drained``, switched reset
   * - 0x03
     - ``WINDOW``
     - RW
     - move window in ticks
   * - 0x04
     - ``TICK_DIVIDER``
     - RW
     - ``clk_core`` cycles per tick
   * - 0x05
     - ``TICK_COUNT``
     - RO
     - tick count
   * - 0x06
     - ``TABLE_CONTROL``
     - RW
     - single-entry read, write and delete
   * - 0x08 to 0x0F
     - ``TABLE_DATA0`` to ``TABLE_DATA7``
     - RW
     - the entry
   * - 0x10, 0x11
     - ``LEARN_COUNT``, ``EVENT_COUNT``
     - RO
     - transfer counts

Timing model
------------

``hrt_top_CORNER.lib`` describes the block at its pins: the insertion of both
clocks, a setup and a hold time at every input against its clock, and a
clock-to-output time at every output. Every ``lkp_``, ``res_``, ``lrn_``,
``evt_``, ``reg_`` and ``pwr_`` port has its arcs, except ``lrn_data[255:239]``,
which the block ignores. The resets and ``pwr_clamp`` have setup arcs only,
``scan_in`` and ``scan_en`` have both, and ``scan_mode`` has none, since the
model is written with it held at 0. For the same reason ``scan_out``, which
is ANDed with ``scan_mode`` at the block's edge, has no arc in the model;
its timing in ``scan_shift`` is in the mode's constraints and the block's
sign-off.

The model leaves out:

- every path inside the block, the banks' included, and its crossings between
  ``clk_core`` and ``clk_reg``
- the switched domain's state, since it is written with both rails up, so it
  says nothing of ``upper_off``, where the clamped outputs are constant, nor
  of the power sequence
- the block's 5% derate, which the chip's own cell derate puts back on the
  clock-to-output arcs but not on the setup and hold arcs
- the spread between the shortest and longest clock-to-output path of an
  output, since an arc has one delay table for both.

We timed the model against the routed block itself at the same ports (run
views-V2, ``make views-report``, on top-R27 with bank-R21's views). Both
sides count every port from its clock at the pin, with no external delay and
no input driver, and take the specification's uncertainties, 5 fF on
outputs and the 5% derate. The figures are setup and hold times of inputs and
the longest and shortest clock-to-output times, in ps, for the port of each
interface that is worst in the routed block.

.. list-table::
   :header-rows: 1
   :widths: 12 11 17 10 10 17 10 10

   * - Interface
     - Figure
     - Port, SS
     - Model
     - Routed
     - Port, FF
     - Model
     - Routed
   * - lookup
     - setup
     - ``lkp_addr[53]``
     - -473.1
     - -403.2
     - ``lkp_addr[68]``
     - -399.3
     - -359.3
   * - lookup
     - hold
     - ``lkp_addr[117]``
     - 744.0
     - 805.7
     - same
     - 521.8
     - 560.5
   * - result
     - output, longest
     - ``res_mac[19]``
     - 1,420.5
     - 1,425.9
     - same
     - 865.6
     - 873.8
   * - result
     - output, shortest
     - ``res_valid``
     - 1,167.4
     - 1,123.9
     - same
     - 718.4
     - 692.3
   * - learn
     - setup
     - ``lrn_data[134]``
     - -548.9
     - -484.9
     - ``lrn_valid``
     - -400.7
     - -358.9
   * - learn
     - hold
     - ``lrn_data[24]``
     - 908.1
     - 959.1
     - same
     - 565.2
     - 597.4
   * - learn
     - output, longest
     - ``lrn_ready``
     - 1,330.6
     - 1,331.2
     - same
     - 809.1
     - 809.7
   * - learn
     - output, shortest
     - ``lrn_ready``
     - 1,190.3
     - 1,144.4
     - same
     - 731.5
     - 703.1
   * - event
     - setup
     - ``evt_ready``
     - -647.3
     - -589.7
     - same
     - -409.3
     - -371.5
   * - event
     - hold
     - ``evt_ready``
     - 840.3
     - 898.2
     - same
     - 550.4
     - 585.7
   * - event
     - output, longest
     - ``evt_data[186]``
     - 1,468.6
     - 1,473.2
     - ``evt_data[26]``
     - 910.3
     - 927.0
   * - event
     - output, shortest
     - ``evt_data[121]``
     - 1,078.9
     - 1,037.9
     - ``evt_data[114]``
     - 672.5
     - 648.3
   * - register
     - setup
     - ``reg_wdata[4]``
     - 49.4
     - 55.9
     - same
     - 3.1
     - 7.6
   * - register
     - hold
     - ``reg_req``
     - 51.8
     - 60.3
     - same
     - 61.2
     - 67.4
   * - register
     - output, longest
     - ``reg_rdata[11]``
     - 487.6
     - 489.0
     - ``reg_rdata[8]``
     - 285.3
     - 287.8
   * - register
     - output, shortest
     - ``reg_ack``
     - 304.0
     - 289.2
     - same
     - 187.7
     - 180.2
   * - power
     - output, longest
     - ``pwr_drained``
     - 1,259.9
     - 1,260.3
     - same
     - 775.7
     - 776.1
   * - power
     - output, shortest
     - ``pwr_drained``
     - 1,135.1
     - 1,097.7
     - same
     - 701.3
     - 678.2

Every figure of the model is optimistic against the routed block:

- input setup and hold times are short by 51.0 to 69.9 ps at SS and 32.2 to
  41.8 ps at FF on the ``clk_core`` inputs, and by 4.5 to 8.5 ps on the
  register port, because a check arc takes no cell derate
- the shortest clock-to-output times are long by 37.4 to 45.9 ps at SS and
  23.1 to 28.4 ps at FF on the ``clk_core`` outputs (14.8 ps and 7.5 ps on
  ``reg_ack``), because each arc has one table for both the shortest and the
  longest path
- the longest clock-to-output times are short by at most 5.4 ps at SS and
  16.7 ps at FF on the ``clk_core`` outputs (at most 2.5 ps on
  ``reg_rdata``). The derate acts on these arcs as on the block's own cells,
  so they come closest. The 16.7 ps at ``evt_data[26]`` at FF has not been
  explained.

With no derate on either side the model's input arcs equaled the routed
block's within 0.1 ps in a trial of views-V1 on top-R14, which has not been
repeated on top-R27. Until the views carry these margins, the chip should
add them at the block's ports, or time the interface flat with
``hrt_top.v``, ``hrt_top_CORNER.spef`` and the banks' netlists and
parasitics. The banks' own models are written the same way, so the top's
sign-off, which times the banks by their models, carries the same kind of
error inside the top.

Estimates
---------

These figures rest on estimates and must be read as such:

- SRAM timing. The kit's ``fakeram_256x128`` has only a typical view, which
  the bank's constraints derate by 10% (0.90 early, 1.10 late) at every
  corner. The SRAMs sit behind registers inside the banks, so no arc of the
  banks' or the top's models passes through one, but the banks' own timing
  (bank-S11) rests on that view.
- SRAM power. Each macro is taken as 2.5 mW on top of its Liberty power in the
  static IR figures (20 mW a bank).
- The spine's wire delays in the Specification, section Sizes and margins.
