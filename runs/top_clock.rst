Top clock tree
==============

The top's first clock trees were built on placements top-R12 and top-R13
(commits cf0c951 and 45ccb2e). None is fit for routing.

Tries on top-R12
----------------

- The tree builder moved the switched half's clock gate, a VDD cell, to the
  centre of its registers inside the voltage area. Clock gates now keep
  their places while the tree is built.
- Its clock inverters (``CKINVDC``) joined no domain and stopped the domain
  check. They are now sorted like buffers.
- With the banks' clock pins moved ahead by their insertion delay (the
  builder's default, 238 to 325 ps at the slow corner in the bank's view),
  about 4,800 return registers missed hold at the fast corner by up to
  101 ps, and hold repair stopped at its buffer limit (RSZ-0060).
- With ``-no_insertion_delay``, the gated branches lost their balance too:
  scan paths into the learn buffer missed hold by 337 ps.

Run top-R13
-----------

The builder's default with a hold-repair limit of 60% of the cells. The
tree report after the tree, with M5 wire estimates for the clock, at the
slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - clk_core
     - clk_reg
   * - latency (ps)
     - 894 (bank 6, 238 of it inside the bank) to 1,315
     - 229 to 304
   * - skew (ps)
     - 421
     - 75

Hold repair added 13,603 buffers and still left -204 ps at the scan input of
``u_dispatch/u_table_op/table_rdata[14]``. The setup report after the tree
reads -1,234.8 ps at ``pwr_clamp``, whose input delay counts from the mean
clock arrival of 1.47 ns while its 0.9 ns bound ignores it, and -407.6 ps
at ``evt_ready``. Global routing then spent 55 minutes in extra iterations
against overflow, reached the 25th of 30 and was stopped; detailed routing
was not started.

Where the insertion comes from
------------------------------

A trial tree on top-R13's placement (top-T5: clock gates free to move except
the switched one, ``-balance_levels``) read the same: 991 to 1,381 ps of
latency and 389 ps of skew at SS. Its clock path to the latest register
(``u_regs/u_core_side/access_wdata[20]``) runs through 26 ``delaybuf_*``
buffers in a row at the root of the register tree, about 630 ps of delay,
before the tree itself begins at 738 ps. The builder adds them when it
balances the register tree against the banks' tree, to whose pins it adds
the banks' own insertion delay from their timing views. So the depth is set
by the banks' insertion and the skew by the gated branches, not by the
strip's length. Not yet tried: giving the banks' pins their insertion by
hand (an early tap for the banks' tree, the rest without delay buffers), or
a views' insertion that the top's tree can meet without delay chains.

Trial trees on top-R13's placement
----------------------------------

Three trees were built on a copy of top-R13's placement, each read after the
tree with M5 clock wires at SS, arrivals from the timer by sink group
(``flow/hrt_top/balance.tcl`` reports them):

- top-C1: the switched half's clock gate moved beside the domain boundary,
  otherwise the stock settings: 896 to 1,294 ps, 398 ps of skew.
- top-C2: as C1 with BUFx16f as root and first tree buffer: 851 to 1,206 ps.
  By group the cause is plain: the 2,998 ungated registers of clk_core had a
  median of 1,005 ps, every group behind a clock gate 1,139 to 1,202 ps, and
  the banks (clock pin plus the mean of the view's two insertion paths,
  282 ps) 1,041 to 1,111 ps. The builder's balancing counts the gates and
  the banks differently from the timer.
- top-C3: ``-no_insertion_delay``: the banks behind the switched gate came
  to 1,190 to 1,374 ps and the rest 730 to 990 ps. Stopped.

A balancing step after the tree (``balance.tcl``) then adds a chain of
buffers at each early group's own point (the gate's clock pin, the bank's
clock pin, or the input of the builder's register-tree root) and, in a
second pass, in front of each early leaf buffer. On top-C2 it brought every
group's median to within 15 ps of 1,202 ps. With BUFx4 chains the fast
corner was left 200 ps apart (top-R14, first tree), since the builder's own
chains are BUFx16f, which speed up less from SS to FF; the step now uses
BUFx16f.

Run top-R14
-----------

Commit 0353513: spine band 45.9 um, M6 straps over the banks 10.8 um apart,
the switched clock gate in the clamp area, the tree above and the balancing
step. Placement met -6.5 ps at SS (TNS -7 ps, hold -10.9 ps, 32,877 cells).

After the tree, before balancing, the groups' medians lay between 1,071 and
1,232 ps; after it between 1,201 and 1,245 ps (63 plus 34 buffers in the
first try, 67 plus 38 in the second). Repair after the tree added 21,686
hold buffers (56,475 cells, 7,649 um2). Read afterwards in sessions with one
corner each (M5 clock wires, placement parasitics):

- hold at FF: -133.8 ps, 734 endpoints, all of them scan inputs whose chain
  runs from one clock group into another (``u_dispatch/head_op_data[151]``
  from ``u_learn_input/newest_q[190]``: launched at 552 ps behind its gate,
  captured at 796 ps on the ungated tree);
- setup at SS: -890.9 ps at the switched clock gate's enable, -380 to
  -427 ps at the learn buffer's three gates, about -200 ps at 240
  ``oldest_q`` registers of the learn buffer, 1,065 endpoints in all.

Two causes remain, both in the structure rather than the balance:

- A clock gate's clock pin is early by the depth of the tree below it. The
  switched gate's pin sees the clock at 244 ps, while the registers that
  make its enable see it at about 1,230 ps; below the gate come the gate's
  own 109 ps (an ICGx1 driving 300 um of wire), seven wire repeaters, a
  four-level tree and the banks' 279 ps. The learn gates lose less, through
  a longer enable path (the power controller's mode through dispatch).
- Launch and capture share only the first 60 to 110 ps of the tree. The
  sign-off derates of 5% early and late then take about 110 ps at SS from
  every path between two groups (2 x 5% of 1.1 ns), which the placement,
  with ideal clocks, did not see.

Not yet tried: clocking the enable registers of each gate from the gate's
own clock net through a delay chain (useful skew, so that the enable is
launched before the gate's clock), a stronger gate cell for the switched
half, and sharing more of the tree between groups.

For the switched gate the figures of top-R14 bound such a tap. Its enable is
``u_power``'s ``sw_clock_enable_q`` and ``u_sw_rst_sync``'s second stage,
joined by one gate; their paths to the enable take about 590 ps today, most
of it 600 um of wire, and the enable is required by 1,031 ps (the gate's
clock at 244 ps plus the period, less the gate's 108 ps of setup). Where
they stay, no tap serves: the enable wants them clocked by about 440 ps,
while their own inputs, launched at about 1,230 ps, want them clocked no
earlier than about 430 ps (the synchronizer's second stage) and 750 ps
(``sw_clock_enable_q``, through the controller's logic). Moved beside the
gate with their gate, the window at SS is about 750 to 930 ps, which a chain
of about 22 BUFx16f from the gate's own clock net reaches. This is arithmetic on the reported paths, not a run; the
hold at their readers (``pwr_drained_q``, the power controller) would then
need about 90 ps at SS. The learn buffer's gates take their enable straight
from logic, so a register there is an RTL change.

The repair after the balance (top-C4)
-------------------------------------

A probe of top-R14's tree database, in a fresh session at SS with M5 clock
wires, did not read the balance's figures: the learn buffer's gated groups
had medians of 999 to 1,043 ps and bank 0 1,030 ps, against 1,221 to
1,245 ps and 1,223 ps in the balance's own report. The same probe with both
corners loaded read the same, so it was not the session. The cause was the
repair after the balance (``repair_timing`` in ``clock.tcl``): it swapped
1,474 cells to a faster VT and removed 206 buffers, and the clock network
was not exempt. The learn gates' clock path ran through SLVT delay buffers
(15 ps a stage against 23 ps for the builder's RVT ones).

Commit 2c0a204 holds every cell that drives a clock net, and the net
(``dont_touch``), through the repair, and releases them before the supplies
are connected. A trial tree on top-R14's placement with that change
(top-C4, the same files in a copy of the flow) kept the groups at 1,219 to
1,246 ps after the repair, in the flow's report and in a fresh probe alike.
At SS the learn gates' enables now miss by 180 to 265 ps (were 380 to
427 ps), ``oldest_q[69]`` by 21 ps (was 200 ps), and 975 endpoints fail
(were 1,065); the switched gate's enable still misses by 847.5 ps. Hold
repair added 22,623 buffers (21,686 in top-R14): the hold misses come from
the derates on the unshared clock paths, not from the imbalance.

Early tap for the switched gate's enable (top-C5 to top-C9)
-----------------------------------------------------------

``top_enable_tap`` (``balance.tcl``, called from ``clock.tcl``) moves the
registers that make the switched gate's enable, with the logic between them
and the enable, beside the gate, and clocks them from the gate's own clock
net through a chain of BUFx16f. Trial trees on top-R14's placement, each a
copy of the flow, read at SS in a fresh session:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Registers at
     - Switched gate's enable
     - Worst other miss on the moved paths
   * - top-C4
     - none (tree held through the repair)
     - 1,331.8 ps
     - -847.5 ps
     -
   * - top-C5
     - tap, no buffering of the moved cells' wires
     - 994.9 ps
     - (stopped)
     - -3,642 ps: the moved cells drove their old readers 600 um away
   * - top-C6
     - ``repair_design`` after the tap; both synchronizer stages moved
     - 994.9 ps
     - -39.3 ps
     - ``pwr_sw_rst_n`` -84.0 ps (its repeaters moved too)
   * - top-C7
     - first synchronizer stage left on the common tree
     - 994.6 ps
     - (not probed)
     - first stage's input -422.6 ps in the repair's log (its port repeaters had moved)
   * - top-C8
     - input ports' repeaters stay; first stage left
     - 969.3 ps
     - (not probed)
     - first to second stage -257.4 ps (600 um at 1,331 to 858 ps)
   * - top-C9
     - input ports' repeaters stay; both stages tapped and moved
     - 969.5 ps
     - -13.1 ps
     - ``sw_clock_enable_q``'s input -84.6 ps; ``pwr_sw_rst_n`` +62.9 ps

Commit (this record's) takes top-C9's form. Its worst paths at SS are now the
learn buffer's gate enables (-263.7 ps at ``u_head_gate``, -246.1 ps,
-165.8 ps), the event queue's count and data registers (-90 to -131 ps), the
switched gate's input side (-84.6 ps), 1,088 endpoints in all, with 22,624
hold buffers. The learn gates need a registered enable in the RTL; none of
these trees was routed.

Gates per switched bank (top-C10, top-C11)
------------------------------------------

The shared switched gate became five registered gates in ``u_seg_hi``, one
beside each of banks 4 to 7 and one among the segment's registers, each with
its own enable register. The flow places each gate, its register and the
register's inverter under its bank's clock pin after global placement
(``ports.tcl``), and the segment's gate at the median of its 798 registers
(x 857 um). The balance puts a bank's chain ahead of the bank's own gate.

Trial tree top-C10 (commit b4f7445, full flow from synthesis) hung each
enable register on its gate's own net, as planned. The balance held every
group at 1,183 to 1,216 ps against a target of 1,196 ps, and the gates'
enables had 674 to 704 ps to spare. The gates' clock pins, however, saw the
clock at 794 to 822 ps, about 390 ps ahead of the balanced registers (the
bank's 279 ps of insertion and the gate's own delay), and the registers'
inputs came from ``u_power``, which placement put at x = 145 to 405 um.
From the project's report after the tree (``hrt_cts.rpt``, slow corner)::

   -534.1      2  u_seg_hi/g_switched.u_sw_gate_7/enable_q
   -491.5      2  u_seg_hi/g_switched.u_sw_gate_6/enable_q
   -446.0      2  u_seg_hi/g_switched.u_sw_gate_5/enable_q
   -373.1      2  u_seg_hi/g_switched.u_sw_gate_4/enable_q
   -270.1      4  u_dispatch/u_learn_input/count_q

With ideal clocks the placement already missed at bank 7 by 150.7 ps
(``u_power/drained_q[7]`` through the mode logic, 1,040 um of repeaters at
about 0.65 ps/um). Two changes followed, in RTL and flow.

- The power controller decides a cycle ahead whether the clock runs, into
  a register that the flow puts in the clamp area, and ``u_seg_hi`` adds the
  synchronized pin, whose synchronizer moves there too. This leaves about
  520 um and no logic to bank 7. The core reset no longer stops the switched
  clock, because its synchronizer in the west block is 1,170 um from bank 7.
  A probe of all twelve bench runs compared the gates' enable with the
  former one in every cycle outside core reset and found no difference.
- Each enable register takes its gate's net and then a chain of the
  balance's buffers up to the balance's target, so that its input has the
  whole cycle, and the enable keeps the cycle less the chain.

Trial tree top-C11 (commit d2feb00, full flow) took both changes. The tree
came out later as a whole (target 1,438.5 ps, groups 1,425 to 1,463 ps after
the repair). At SS, from ``hrt_cts.rpt`` and the flow's gate report:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-C9
     - top-C10
     - top-C11
   * - placement WNS
     - (top-R14) -6.5 ps
     - -144.5 ps
     - -26.3 ps
   * - switched gate registers' input
     - -84.6 ps (shared gate)
     - -373.1 to -534.1 ps
     - -56.9 ps (bank 7), -1.7 ps (bank 6), others met
   * - switched gates' enables
     - -13.1 ps
     - +674 to +704 ps
     - +258 to +508 ps
   * - run register's input
     - 
     - 
     - -27.5 ps
   * - worst learn buffer path
     - -263.7 ps (gate enable)
     - -270.1 ps (``count_q``)
     - -273.9 ps (``lrn_ready``), -242.4 ps (newest gate register)
   * - failing endpoints after the setup repair
     - 1,088
     - 1,368
     - 417
   * - hold buffers
     - 22,624
     - 4,055
     - 1,046
   * - hold WNS
     - 
     - -238.2 ps
     - -257.6 ps

The worst path is now ``u_sw_rst_sync`` to ``lrn_ready``: the synchronizer
moved to the clamp area, 750 um from the learn port. Bank 7's register
still misses by 56.9 ps and the run register's input by 27.5 ps. Placing
the run register and the synchronizer between the power controller and
bank 4, rather than in the clamp area, would share the distance; that was
not tried. The hold repair inserted far fewer buffers than in top-C9 and
left hold at -238 to -258 ps; the cause was not examined. Neither tree was
routed.

Two synchronizers and the hold misses at the fast corner (top-R18)
------------------------------------------------------------------

Top-R18 (commit 726b864) gives the switched gates' registers a
synchronizer of ``pwr_sw_rst_n`` of their own in the clamp area and keeps
the power control's beside it (specification, section Switched domain and power sequence).
Placement reads -4.5 ps at SS (top-R17: -26.3 ps at the run register), and
``lrn_ready`` no longer shows among the worst paths. The banks' views came
from bank-R19's tree stage.

After the tree the balance put every group at 1,321 to 1,359 ps against a
target of 1,340.1 ps in its own view, but the project's report after the
repair reads setup -216.2 ps and hold -263.2 ps at FF, where the repair's
own log ended at -86.1 ps (1,000 endpoints) and -119.5 ps. Two probes on
the tree database (``report_checks`` with the flow's SDC) show two causes.

Port budgets. The SDC counts port delays from the register nearest the
mean arrival, which at SS is 1,436 ps in the timer's view (registers from
1,352 to 1,644 ps, midway between early and late). Within the ungated
register tree the event queue's count and data registers sit at the early
end::

   clock network delay (propagated)   1607.4  (evt_ready input delay reference)
   clock network delay (propagated)   1279.5  (u_evq/count_q capture)
   slack (VIOLATED)                   -216.2

Hold at FF. The balance pads early groups with chains of BUFx16f, 22 ps a
stage at SS and 12 ps at FF, while a gated group can reach its gate over
repeated wires whose delay falls far less from SS to FF. At
``u_evq/g_entry[4]`` the launch register sits behind 21 chain stages and
the capture gate behind two wire repeaters of 92 and 110 ps at FF::

   793.2  u_evq/evt_data[181]/CLK          (launch, FF)
   1145.3 u_evq/g_entry[4].data_q[175]/CLK (capture, FF)
   -263.2 slack (VIOLATED)                 scan input, FF

Balanced at SS, such groups part by about 350 ps at FF, and hold repair on
scan inputs cannot close that with the setup margin it keeps. The balance
has to hold at both corners: groups should reach their gates over short
branches of the same make-up as the chains, or be balanced at FF as well,
and the event queue's registers need a place in the tree close to the mean.
This tree was routed as it stands (top-R18) to learn the routing of the new
grid and placement; its timing is not a candidate for sign-off.

The report's clock wires (probe top-P1)
---------------------------------------

The tree stage builds and balances the tree with clock wires estimated on
M5 (about 19 ohm/um), and its repair sees the same. The project's report
after the stage (``report_stage.tcl``) read the platform's estimate of
51 ohm/um instead, which slows every long clock wire. A probe on top-R18's
tree database (commit a801372) read the same database three ways:

.. list-table::
   :header-rows: 1

   * - Clock wire estimate
     - Setup WNS at SS
     - Hold WNS at FF
     - Hold WNS at SS
   * - platform, 51 ohm/um (the stage report)
     - -216.2 ps
     - -263.2 ps
     - -193.7 ps
   * - M5 (tree and repair)
     - -93.3 ps
     - -91.7 ps
     - -93.5 ps
   * - M6
     - -74.7 ps
     - -58.5 ps
     - -91.7 ps

So most of the gap between the repair's log (-86.1 ps, -119.5 ps) and the
report came from the report. The stage report now uses M5 as well. Global
routing puts clock nets on M4 to M7, so sign-off's extracted wires, not
either estimate, decide.

With M5 wires, 792 of the 941 hold misses at FF are scan inputs between
clock groups (worst -91.7 ps, ``u_evq/evt_data[181]`` on the ungated tree
to ``u_evq/g_entry[4]`` behind its gate), and 141 are functional inputs
(worst -53.5 ps). The two clock paths of the worst one at FF::

   launch   clock pin, 3 wire buffers, 21 delay buffers of the tree builder,
            4 balance buffers, 10 levels of the register tree      673.9 ps
   capture  clock pin, 5 wire buffers, 6 levels, 10 delay buffers, 2 wire
            repeaters (52.7 and 62.8 ps), the entry gate, 3 levels  846.5 ps

The chains speed up at FF by about 45%, the repeated wires much less. The
scan chains now take the flops of one clock net together (``scan.tcl``),
so that few scan inputs cross between groups.

At SS the worst paths are ports: ``lrn_valid`` to
``u_dispatch/u_learn_input`` misses setup (-93.3 ps at ``count_q``) and
hold (-93.5 ps at ``learn_accepted``) at once. The port reference is
``u_seg_hi/g_switched.u_sw_gate_4/enable_q`` in the clamp area, whose clock
path leaves the learn registers' at the root, so the 5% derates act on
about 1.2 ns of clock on each side. A tree with a common trunk that splits
late, and less latency overall, would shrink that share.

Scan chains by clock net (top-R19)
----------------------------------

Top-R19 (commit e50a64a) stitches each chain through the flops of one
clock net in a row, before the tree exists, and is otherwise top-R18's flow
with the RV-8 and RV-10 changes. Placement read -11.3 ps (top-R18: -4.5 ps).
After the tree, with the report's clock wires on M5 in both runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-R18 (probe top-P1)
     - top-R19
   * - hold buffers of the tree stage's repair (the repair log's count)
     - 4,638
     - 1,608
   * - hold misses at FF (at scan inputs)
     - 941 (792)
     - 100 (8)
   * - worst hold at FF, scan input / functional
     - -91.7 ps / -53.5 ps
     - -22.0 ps / -63.8 ps
   * - worst hold at SS
     - -93.5 ps (``learn_accepted``)
     - -99.8 ps (``learn_accepted``)
   * - setup WNS at SS, failing endpoints
     - -93.3 ps, 1,143
     - -114.9 ps, 1,660

So the scan inputs no longer make the hold misses. What is left is the
learn port, which misses setup at ``count_q`` (-114.9 ps) and hold at
``learn_accepted`` (-99.8 ps at SS) together: its registers' clock leaves
the port reference's at the root, and the 5% derates act on both whole
paths. The far return into ``u_result/r0f_q`` misses setup by about
104 ps. Neither is a repair problem, so the tree was not routed in detail.

The next tree should cut the derate's share and the latency. The
balance's before-figures (top-R18) put bank 7's clock pin at 849 ps
(1,195 ps less the bank's 346.5 ps), 1,200 um from the clock pin, about
0.7 ps/um through the builder's H-tree. A trunk of BUFx16f on M6 every
150 um would take about 48 ps a stage at SS (about 25 ps of buffer and
23 ps of wire for 1.8 kohm and 26 fF), or about 390 ps to bank 7, and the
groups could then meet at about 800 ps instead of 1,340 ps. With every
group fed from one trunk, a port register's clock path and the port
reference's part late, so the derates act on a shorter piece of each. This
was estimated by hand and not built.

A trunk along the band (top-P2, top-P3, top-R21)
------------------------------------------------

Two readings of top-R19's tree decided the next one. Its hold repair did not
insert 1,608 cells, as its closing line says: that count restarts every few
hundred iterations. Counted by name in the database, the tree stage holds
6,665 hold cells, 3,777 of them (275 um2) in the west block's south-east
corner (x 200 to 240 um, y below 50 um), on the input registers of
``u_ingress``, ``u_dispatch`` and ``u_result`` beside the lookup and learn
pins. That is the corner where global routing overflowed. And the clock path
to bank 7 went from the pin at x = 180 um east to a root at x = 639 um (286
ps), then through the builder's branch buffers, one every 46 um at about
39 ps each::

   286.0 ^ clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_R)
   625.2 ^ clkbuf_leaf_4_clk_core/Y (BUFx16f_ASAP7_75t_R)
   863.3 ^ u_seg_hi/g_switched.u_sw_gate_7/clkbal_4146584/Y (BUFx16f_ASAP7_75t_R)
   987.8 ^ u_seg_hi/g_switched.u_sw_gate_7/u_icg/GCLK (ICGx1_ASAP7_75t_R)

The new tree (``trunk.tcl``) runs a trunk of BUFx16f from the pin east along
the band's north edge. Each stage feeds the next, the gates and bank pins in
its reach and a tap buffer for its ungated registers. The west block's
registers and gates hang below one buffer, so that the balance gives them a
single chain. The builder builds only the taps' and gates' trees. The five
switched gates are ICGx4, which drive a bank pin in about 54 ps with 68 ps
of slew, against ICGx1's 124.5 ps and 244 ps. The hold repair after the tree
may use the kit's delay cells.

The trunk gained no latency. A 150 um stage took about 105 ps at SS on the
M5 estimate and a 100 um stage about 70 ps, 0.7 ps/um either way, close to
the builder's 0.85 ps/um, so the target stays where the pin's distance to
bank 7 puts it. An independent review reached the same figure by hand
(design review RV-16 to RV-22). The shared west chain did not help port
paths either: with the reference register inside that chain, the hold
report from ``lrn_valid`` to ``learn_accepted`` read no reconvergence
credit::

    1267.5 ^ u_evq/evt_data[101]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    1477.1 ^ u_dispatch/u_learn_input/learn_accepted$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
       0.0 1485.1   clock reconvergence pessimism
             -171.4   slack (VIOLATED)

What it changed was hold. On top-R19's placement before repair, with the
same bank views and M5 clock wires (probes top-P2 and top-P3):

.. list-table::
   :header-rows: 1

   * - Figure
     - builder's tree (top-P2)
     - trunk (top-P3)
   * - balance target
     - 1,341.8 ps
     - 1,429.8 ps
   * - setup WNS at SS, failing endpoints
     - -215.7 ps, 1,550
     - -212.3 ps, 2,371
   * - hold WNS, failing endpoints
     - -206.6 ps, 3,764
     - -191.8 ps, 720

Top-R21 (commit ee3f2bf) built it on the placement of the RV-13 RTL with the
bank's final views (283.0 ps of insertion against 346.5 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-R19
     - top-R21
   * - balance target, chain buffers
     - 1,341.8 ps, 138
     - 1,359.3 ps, 410
   * - before repair: setup WNS, endpoints; hold WNS, endpoints within 10 ps
     - -220.3 ps, 1,572; -206.5 ps, 5,242
     - -180.2 ps, 1,775; -165.0 ps, 1,030
   * - hold cells after repair (in the corner)
     - 6,665 (3,777)
     - 804 (448)
   * - cell area in the corner, of 2,000 um2
     - 1,316 um2
     - 1,084 um2
   * - after repair: setup WNS, TNS; hold WNS
     - -114.9 ps, -71.0 ns; -99.8 ps
     - -105.0 ps, -64.0 ns; -137.6 ps

The repair stopped at -136.8 ps of hold on ``u_dispatch/u_learn_input/newest_q``
from ``lrn_data``: the learn port, whose setup misses too, since both ends pay
10% of the insertion.

Global routing of top-R21's tree, with 15% of every layer kept back as
before, ended without overflow after 7 extra iterations in 5 min 30 s, where
top-R19's had 399 after 30::

   M2             4240931       1153996           27.21%             0 /  0 /  0
   M4             3967811        956329           24.10%             0 /  0 /  0
   M6             4366725        521773           11.95%             0 /  0 /  0
   Total         23897827       3326202           13.92%             0 /  0 /  0

Not yet checked: hold at FF by itself and on global-route
parasitics (RV-18), and the trunk nets' routed layers (RV-20).

The repair after global routing took setup from -338.6 to -218.2 ps on 2,035
endpoints in 37 min, and the run was stopped before detailed routing. The
worst path, bank 7's result into R1, read +89.4 ps on the placement's wire
estimate and -338.6 ps on global-route parasitics. Two things moved. The data
wires through ``u_seg_hi``'s placement buffers slowed by about 230 ps (slews
of 190 to 310 ps behind BUFx2 and OR4x1), and the trunk slowed more toward
bank 7 than toward R1, against the balance made on the M5 estimate:

.. list-table::
   :header-rows: 1

   * - Arrival at SS
     - placement estimate
     - global route
   * - bank 7's clock pin (launch)
     - 1,061.2 ps
     - 1,265.8 ps
   * - R1's clock pin (capture, less one cycle)
     - 1,177.1 ps
     - 1,280.3 ps

This is design review RV-18 and RV-20 as they were predicted: the balance
holds only for the parasitics it was made on, and the trunk's nets have no
layer or rule of their own.

The clock pin at the strip's middle (top-R22)
---------------------------------------------

With the trunk's 0.7 ps/um fixed by the kit at SS, the only way to a lower
insertion was a shorter trunk. Top-R22 (commit 5cf7d15) puts ``clk_core`` at
the middle of the south edge (x = 724.8 um) and runs the trunk both ways from
it, so that it reaches the west block's gated registers and bank 7's
registers in about the same time. The rest of the flow is top-R21's.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-R21 (pin at x = 178.7 um)
     - top-R22 (pin at x = 724.8 um)
   * - balance target (latest group)
     - 1,359.3 ps (bank 7)
     - 949.6 ps (the learn buffer's gated registers)
   * - chain buffers
     - 410
     - 343
   * - before repair: setup WNS, endpoints
     - -180.2 ps, 1,775
     - -120.2 ps, 767
   * - before repair: hold WNS, TNS, endpoints within 10 ps
     - -165.0 ps, -47.2 ns, 1,030
     - -138.6 ps, -30.3 ns, 1,026
   * - hold cells (in the west block's south-east corner)
     - 804 (448)
     - 1,052 (536)
   * - after repair, stage report: setup WNS, TNS; hold WNS
     - -105.0 ps, -64.0 ns; -137.6 ps
     - -54.0 ps, -8.8 ns; -65.8 ps

The setup repair reached +0.8 ps in its own view before the hold repair,
which then stopped at -81.5 ps on ``newest_q`` from ``lrn_data`` with its
margin of 10 ps. The learn port still pays 10% of the insertion on both
sides, now about 95 ps instead of 136 ps.

Global routing of top-R22's tree (probe top-G22, without the repair after
it) ended without overflow after 10 extra iterations in 7 min 51 s. Its
timing figures (setup -198.4 ps on 60 endpoints, hold -242.6 ps on 1,658) are
withdrawn: they were read in a later session that loaded the database and
the written guides, and OpenROAD does not estimate parasitics from guides
(``GRT-0008 The read_guides command does not allow parasitics estimation
from the guides file``). The same holds for the table of top-R21's clock
arrivals above. What the timer used instead was not established. The figures
on global-route parasitics, from global routing in the same session, follow.

The balance on the global routes (top-G22a to top-G22f, top-R23)
-----------------------------------------------------------------

Each probe below routes top-R22's tree database globally in its own session,
with the flow's settings (15% of every layer kept back), and times it on
those routes. On them, before any repair, setup read -360.5 ps on 1,750
endpoints (TNS -137.4 ns) and hold -91.0 ps on 378 (probe top-G22a). The
flow's own route stage on the same database (run top-R22, route) read the
same -360.5 ps, and its slew and setup repairs left -377.1 ps after the
incremental routing, so it was stopped as detailed routing began.

Probe top-G22b followed the clock from the pin to sample sinks on both
estimates. The chains and the local trees moved by about 1 ps a buffer. The
trunk moved by 10 to 50 ps a stage:

.. list-table::
   :header-rows: 1

   * - Arrival at SS
     - M5 estimate
     - global routes
   * - ``clktrunk_w4`` output (west end of the trunk)
     - 378.9 ps
     - 442.2 ps
   * - ``clktrunk_3`` output
     - 299.3 ps
     - 336.5 ps
   * - ``clktrunk_6`` output (east end)
     - 504.0 ps
     - 693.1 ps
   * - bank 3's clock pin (28 chain buffers)
     - 698.7 ps
     - 729.6 ps
   * - bank 7's clock pin
     - 658.8 ps
     - 853.9 ps
   * - an ingress register in the west block
     - 973.6 ps
     - 1,061.8 ps

The trunk's nets took whatever layer the router found. ``clktrunk_5_net``
left its buffer at x = 1,200 um, went 18 um south to y = 25 um on M4, and
ran its last 85 um on M2. The platform's clock layer range (M4 to M7) was
not applied to it: setting ``-clock M4-M7`` again gave the same arrivals to
the picosecond (top-G22e). With ``-clock M6-M7`` the router was still
removing overflow after 30 extra iterations, had begun to drop the tree's
non-default rules, and was stopped (top-G22d), because every chain net then
needed its own stack of vias up to M6 among the chains' packed buffers.

The fix follows what the probes showed: the routes decide the trunk's delay,
so the balance is made again on them. ``rebalance.tcl`` runs at the start of
the repair after global routing (commit ce15300). It times the groups on the
global routes, sets the target to the latest arrival that a group can reach
by losing its whole chain, takes buffers out of late groups' chains, adds
them to early groups, legalizes, and routes the changed nets incrementally.

.. list-table::
   :header-rows: 1

   * - Global routes of top-R22's tree
     - as built (top-G22a)
     - balanced again (top-G22c)
   * - group medians
     - 966.4 to 1,136.9 ps
     - 1,042.7 to 1,069.2 ps
   * - target, chain buffers changed
     - 949.6 ps (tree stage)
     - 1,053.7 ps, 4 removed, 40 added
   * - setup WNS, TNS, endpoints
     - -360.5 ps, -137.4 ns, 1,750
     - -239.9 ps, -98.9 ns, 2,023
   * - hold WNS, endpoints
     - -91.0 ps, 378
     - -91.0 ps, 387

After the new balance the setup misses lie on the spine's long wires and at
the ports. By start and end unit: bank 7 to R1 (303 endpoints), the power
control to the learn input (280), R1 to bank 7 (279), the far return into
the result path (185), ``evt_ready`` (160) and ``lrn_data``
(156) at the ports, dispatch and ingress to F1 and bank 3 (88 to 124 each).
The spine's forward wires run through BUFx10 repeaters with 94 to 131 ps of
wire between them and 283 to 396 ps of slew on the global routes. The hold
misses are all at the inputs: ``lrn_data`` into the learn buffer (181),
``evt_ready`` into the event queue (156) and ``lkp_addr`` into ingress (30).
The repair after global routing now ends with a hold pass with the kit's
delay cells (commit 5a78edf).

Top-R23 is top-R22's tree database through the flow's route stage with both
changes (commit 5a78edf, 8 threads). The balance repeated top-G22c's exactly
(target 1,053.7 ps, 4 buffers out, 40 in). A first attempt was stopped in
its setup repair by our own watch script, which found top-R22's stale
detailed-routing log and took it for the new one; the stage was run again
from its start and is the one reported here.

.. list-table::
   :header-rows: 1

   * - Route stage
     - top-R22 (79e2840)
     - top-R23 (5a78edf)
   * - setup before the repair
     - -360.5 ps
     - -239.9 ps (after the balance)
   * - slew repair
     - 332 buffers on 323 nets
     - 323 buffers on 314 nets
   * - setup repair, own view (endpoints left)
     - -279.9 ps (1,615)
     - -151.8 ps (1,133), 30 min
   * - hold pass
     - none
     - 680 endpoints within 10 ps, -91.0 to -35.3 ps in 6 min
   * - after the incremental routing: setup, hold
     - -377.1 ps, -91.0 ps
     - -204.6 ps, -35.3 ps
   * - slew violators after the stage
     - 127, up to 717 ps
     - 185, up to 727 ps (R1's return words, F1's ``bank_op_data``)

The hold pass stopped at ``u_evq/count_q`` from ``evt_ready``, where setup
misses too. The worst setup paths are still bank 7's return words into R1,
whose last wires reach 560 to 730 ps of slew after the timing repair and the
incremental routing. The stage was stopped as detailed routing began, since
timing is not near met; the global-route database and its log are kept in
the build only.

Probe top-G23a routed top-R23's database globally again from the start (8
threads) and read setup -262.1 ps, hold -41.1 ps and 226 slew violators,
against -204.6 ps, -35.3 ps and 185 after the stage's incremental routing, so
the same placement moves by about 60 ps between one global routing and
another. The worst path shows why the slews are back: bank 7's ``evt_data``
reaches R1 through one buffer, an OR4x2 and one more buffer, with 295 ps and
181 ps of wire delay and 544 ps of slew at R1, after the setup repair had
taken out 269 buffers. A second slew repair after the timing repairs (233
buffers on 225 nets), with legalization and incremental routing, left no
slew violator and took setup to -200.5 ps, hold unchanged. The repair after
global routing now ends with it; no route stage has yet run with it.

