Top routing
===========

Global routing
--------------

Only M2, M4 and M6 run east-west, and over the banks (which block M1 to M5)
only M6. Probes of global routing with three congestion iterations, on the
placed database unless named:

.. list-table::
   :header-rows: 1

   * - Run
     - Spine band, M6 straps over banks, density
     - Overflow
   * - top-G13 (top-R13's placement)
     - 35.1 um, 5.4 um, 0.55
     - 56,455 (M6 34,010; M2 11,293; M4 10,979)
   * - top-P2 (trial)
     - 35.1 um, 10.8 um, 0.45
     - 59,587
   * - top-R14
     - 45.9 um, 10.8 um, 0.50
     - 686
   * - top-R14 after the tree (21,686 hold buffers)
     - as above
     - 928
   * - top-G14, the same with no layer share kept back
     - as above
     - 0 after three iterations
   * - top-P3 (trial)
     - 56.16 um, 10.8 um, 0.50
     - 3,337
   * - top-P4 (trial)
     - 45.9 um, 10.8 um, 0.40
     - 10,426
   * - top-P5 (trial of an RTL change, not kept)
     - 45.9 um, 10.8 um, 0.50
     - 1,374
   * - top-P6 (trial: south pins inside the west block's edge)
     - 45.9 um, 10.8 um, 0.50
     - 4,691

In every probe the overflow lay under bank 2 (x 500 to 700 um), in and just
above the spine band, on the nets of ``u_seg_lo``, ``u_result`` and
``u_evq``: the return buses of banks 0 to 3 meet there. So the band's height
mattered most at first; but the two later trials, with a taller band
(top-P3, whose die would also fall below the floorplan check's aspect of 5.7)
or a lower density (top-P4), overflowed more than top-R14, in the same place.
Neither knob removes the meeting point of the buses.

The flow's own global routing of top-R14 with a tenth of each layer kept back
ran 30 congestion iterations, restarted without the clock nets' non-default
rules, and was stopped. With nothing kept back (``route.tcl``) it finished
without overflow in 2 min 30 s.

The repair after global routing (ORFS's default) fixed 675 slew violations,
then ran setup repair on 2,112 endpoints (worst -837.6 ps, the switched clock
gate's enable; see ``top_clock.rst``) and hold repair at about 4 s a pass with
3,240 endpoints left. It was stopped after 40 minutes and is now skipped
(``SKIP_INCREMENTAL_REPAIR``).

Detailed routing
----------------

Detailed routing of top-R14 started at 08:00 on 8 threads. Its first pass
took 36 minutes and 24 GB and left 84,343 violations, most of them on M2 and
M4 (shorts 16,702 and 7,198, end-of-line keep-outs 13,836 and 9,089), with
1.86 m of wire. The second pass ran at about the same speed
(67,577 violations half way) and the run was stopped. The router had no
spare track where global routing had used every one. Since neither a taller
band nor a lower density removed the hot spot (top-P3, top-P4), a trial
changed the buses themselves: the return words of banks 0 to 3 had met in
one place under bank 2 (``u_seg_lo``'s four-input ORs), and top-P5 merged
them bank by bank, an OR step per bank in a module of its own. The bench
passed (12 of 12). Global routing's wire fell from 2.00 m to 1.73 m, but
the overflow rose from 686 to 1,374 and moved west, to x 500 to 550 um,
onto the nets of the dispatch and register units and the forward buses
(``head_op_data``, ``head_lkp_key``), and placement slack fell from -6.5 to
-64.0 ps. The change was not kept. Those units sit in the band under banks
0 to 2, while the west block that the plan gives them (240 by 240 um) stays
nearly empty. Moving the south pins into the west block's edge alone did
not bring them there (top-P6): they spread along the band from the pins to
bank 2, and the overflow rose to 4,691. So the next step is a fence or a
region that holds the units in the west block, whose earlier trial (top-T1)
stalled in detailed placement with 6,046 members outside the fence after
global placement.

A layer reserve in the band alone (probe top-G15)
-------------------------------------------------

The congestion report of top-R14's tree (probe, a tenth of each layer kept
back) names the same nets in every overflowing cell under bank 2: the low
segment's merged return words (``low_evt_data``, ``low_cpu_data``,
``low_res_mac``, ``low_res_adj``, ``near_word``), about 1,100 wires that
leave ``u_seg_lo`` westward for the result unit and the event queue, beside
the forward buses. Global routing without a reserve used 20% of M2 and M4
over the strip, 10.5% of M6 and 0.08% of M7, so the idea was to keep part
of M2 and M4 back in the band only and let the buses climb onto M6 over
the banks. ``set_global_routing_region_adjustment`` over the band
(M2 0.4, M3 0.1, M4 0.25, M6 0.1) made the router report 26 times more
resources on those layers (M2 136,540,373 against 5,110,274), not fewer,
and the probe was stopped after 19 extra iterations; its figures are not
used. The command was not tried again with other units.

Detailed routing to GDS (top-R14, fourth try)
---------------------------------------------

Commit 6787e75 stops detailed routing after passes 0 to 3. On top-R14's
tree (the same global routing, without overflow) the passes took 33 to
40 minutes each on 8 threads and left 79,659, 52,351, 52,821 and 41,411
violations. The router's report, cut at 10,000 markers a kind, puts 92% of
them at x 500 to 700 um and y 10 to 40 um, the band under bank 2 where the
low segment's return words meet the forward buses, and another 5% at the
clamp area (x 800 to 900 um); shorts and end-of-line keep-outs on M2, M4
and M3 lead. The last two passes barely moved, so more passes would not
have cleared it. The final stage then wrote the GDS with the eight banks'
layouts merged.

Whole sign-off run on it (top-S1)
---------------------------------

``signoff run signoff/hrt_top.toml`` on top-R14's final database, all three
modes, run from a checkout of 6787e75 beside the repository (so its lock
check found no lock to compare and reads not applicable). Failures, with
the first figure of each:

- slack: setup at SS -771.0 ps at the switched gate's enable (2,690 of
  19,100 endpoints in ``all_on``), event outputs -199.9 ps, hold -210.6 ps
  at a scan input between clock groups (SS) and -152.6 ps at FF; scan
  shift's timing passes;
- electrical: 4,110 pins over the 320 ps slew limit at SS, worst 5.24 ns on
  the ``scan_mode`` net (``u_sw_clock_gate/u_icg/SE``, ``u_seg_hi``), one
  pin over its capacitance limit;
- clocks: skew at the port registers 198.8 ps at SS against 45.5 ps, clock
  slew at TT up to 296.7 ps on 258 pins against 60 ps;
- lvs: 663 shorts from the unfinished routing, one of them joining VDD,
  VDD_SW and VSS;
- routing: 33 of 37 rule items, the same markers as the router's;
- ir: static drop 14.1% on VDD (98.7 mV inside bank 2), 21.3% on VDD_SW
  (bank 5) and 14.6% on VSS against 1.8%; the drop sits inside the banks,
  which points at the join between the top's M6 straps and the banks' M5
  pins rather than at the top's own grid; not investigated further;
- crossings: 85 crossings without an entry (scan inputs into the banks'
  chains, the register block's handshake), and the register handshake's
  entries match no crossing in the final netlist's names;
- structure: 17 unread inputs, bits 255 to 239 of the learn word, which the
  interface ignores (now listed, not yet rerun);
- drc: 14 of 17 judged rules fail on the 760 of 3,796 windows that the deck
  sampled, among them M4 horizontal spacing (2,110), M4 bends (956), M4
  vertical spacing (815) and V4 spacing (460), the sampled markers at
  x 575 to 630 um; 63 minutes;
- levels: open, since the bank's own run is open.

Passed: size, equivalence, placement, bench, design, coverage, grid, macros,
RTL, gate-level simulation, power, parasitics, corners, mutants,
constraints, exceptions, SDC and the goals; its figures are in
``runs/signoff.csv`` (547.2 mW, 1.87 m of wire).

Detailed routing with the port units in the west block (top-R16)
----------------------------------------------------------------

Run top-R16 (placement at 2acdbaa, routing settings at dc166ca) routed the
placement of ``top_place.rst``'s fourth section. Global routing kept 15% of
every layer back, between the two probes that had routed without overflow
(top-G16a with a tenth, top-G16b with a fifth), and finished without
overflow after the tree::

   M2   4240938   1167334   27.53%   0 / 0 / 0
   M4   3967811    953104   24.02%   0 / 0 / 0
   M6   4404901    526895   11.96%   0 / 0 / 0

Detailed routing converged where top-R14's had stalled:

.. list-table::
   :header-rows: 1

   * - Pass
     - top-R14
     - top-R16
   * - 0
     - 79,659
     - 24,400
   * - 1
     - 52,351
     - 4,065
   * - 2
     - 52,821
     - 3,043
   * - 3
     - 41,411
     - 44
   * - 4, 5
     - not run
     - 10, 10

The six passes took 1 h 47 min on 8 threads, the first 29 minutes, with a
peak of 27.5 GB. The 10 violations left all lie in one spot at x 229.3 to
229.6 um, y 7.4 to 8.1 um, next to the lookup pins at the west block's
south-east corner: three shorts on M2 to M4 (one against VSS), two spacing
faults, three M3 end-of-line keep-outs and two V3 cut spacings, between nets
of the ingress, the result path and their buffers::

   violation type: Short
     srcs: net:VSS net:u_evq/net53568
     bbox = (229.3280, 8.1110) - (229.4320, 8.1130) on Layer M4

The last two passes did not move them, so they need a local fix (cell
padding or a keep-out at that corner, or an ECO on the routed database)
rather than more passes. The flow's finish report with the routed parasitics
reads setup -382.4 ps (TNS -191.6 ns). This run has the old power grid and
the RTL before the learn buffer's and the switched gates' changes.

Sign-off checks on top-R16 (top-S2)
-----------------------------------

``signoff run --only lock,lvs,slack,electrical,clocks`` on top-R16's final
database, from the repository at c744bd4 (its constraints hold the scan
inputs in the functional modes, see ``top_final_checks.rst``). Drc, routing
and ir were left out for time; the grid's sources in the configuration now
follow the new grid, which top-R16 does not have.

.. list-table::
   :header-rows: 1

   * - Check
     - top-S1 (top-R14)
     - top-S2 (top-R16)
   * - setup at SS, endpoints missing in all_on
     - -771.0 ps, 2,690
     - -382.4 ps, 2,311
   * - hold at SS, at FF
     - -210.6 ps, -152.6 ps
     - -109.8 ps, -156.9 ps
   * - slew pins at SS, worst
     - 4,110, 5.24 ns
     - 394, 0.973 ns
   * - capacitance
     - 1 pin over
     - pass
   * - port-register skew at SS
     - 198.8 ps
     - 55.0 ps
   * - clock slew at TT
     - 296.7 ps on 258 pins
     - 77.0 ps on 2 pins
   * - LVS shorts
     - 663
     - 2

The worst setup path and the worst slew are the same wires: bank 7's result
outputs to R1 (``u_seg_hi/return_word``), unrepaired since the flow skips
the repair after global routing. Hold misses sit at scan inputs between
clock groups (``u_evq`` to ``u_dispatch/u_table_op``), and port skew comes
from the learn buffer's gated entries, which the RTL change since turned
into a registered-enable gate and load-enabled registers. The two LVS
shorts are two of the router's last ten violations.

Routing of the merged tree (top-R18)
------------------------------------

Top-R18 (placement and tree at 726b864, routing settings at 846a05a and
b9bd5d2) routed the merged RTL on the new power grid, whose M7 straps stand
every 1.8 um, with the tree as it stands (``top_clock.rst``). Global routing
kept 15% of every layer back and ended without overflow after nine extra
iterations, in 7 min 45 s. The routing resources after the reserve and the
straps:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    5132431       4256989          17.06%
   M4         Horizontal    4794052       3979949          16.98%
   M6         Horizontal    5732861       4374821          23.69%
   M7         Vertical      3330972       2391233          28.21%

The new repair after global routing (``route_repair.tcl``) buffered 329
nets for slew in 6 min and then repaired setup on the worst fifth of the
endpoints for 33 min: -290.0 ps to -156.3 ps at ``u_seg_hi/return_word[46]``
(bank 7 to R1), with 2,289 endpoints still failing in the flow's view.
Detailed routing's first pass left 24,879 violations (top-R16: 24,400) and
took about 50 minutes on 8 threads beside other runs, at 25.7 GB; the
second left 4,274 (top-R16: 4,065) after about an hour beside the bank's
sign-off and a CI run. The run was then stopped in pass 2, so that CI could
run on an idle machine before the work was landed; the later passes, the
finish stage and any sign-off check of top-R18 were not reached, and its
routing result is not recorded.

The west block's east edge (top-R19)
------------------------------------

Top-R19's tree (``runs/top_clock.rst``) went to global routing with 15% of
every layer kept back, as top-R18's did. After 30 extra iterations (47 min)
the router gave up with 399 overflows, 320 of them on M6::

   M4             3979949        967500           24.31%             2 /  0 / 42
   M6             4374821        529038           12.09%             2 /  0 / 320
   Total         23980247       3422779           14.27%             6 /  5 / 399
   [ERROR GRT-0116] Global routing finished with congestion.

Every congested gcell lies at x = 228 to 242 um, the east edge of the
west block, where the spine head's buses (``head_lkp_key``,
``head_op_data``) leave the port units and meet nets of ``u_result`` and
``u_ingress``. Top-R16's last 10 detailed-routing violations sat in the same
spot (x = 229.3 to 229.6 um). Top-R18 routed it without overflow, so the
edge has almost no margin and a change of placement tips it. The buses need
a wider exit: the spine head's registers placed at the fence edge rather
than inside the block, or the fence opened over the band's height. Neither
was tried.

Where top-R19's overflow came from (top-G19, top-G19b, top-R20)
---------------------------------------------------------------

Global routing of top-R19's placement alone, before the tree, with the same
15% kept back, ended without overflow after 6 extra iterations in 5 minutes
(probe top-G19b)::

   M2             4258183       1147981           26.96%             0 /  0 /  0
   M4             3979949        936083           23.52%             0 /  0 /  0
   M6             4374821        523162           11.96%             0 /  0 /  0
   Total         23981351       3300518           13.76%             0 /  0 /  0

So the 399 overflows came from what the tree stage added. Below y = 50 um,
in 4 um slices from x = 212 to 236 um, the cells of the west block take
about 55% of the area after placement and 73 to 80% after the tree, and the
signal nets across x = 236 um grow from 1,779 to 1,907. The tree stage's
hold buffers (1,608 in top-R19) and its clock buffers land where the port
units already crowd against the block's east edge.

Two tries at a cell-free exit strip did not help and were not kept:

- top-G19: the strip (x = 226 to 242 um over the band) on top-R19's tree
  database, its 3,903 cells legalized out. They piled up at x = 214 to
  222 um, and global routing had 3,649 congested gcells after 5 extra
  iterations and 2,699 after 10, against top-R19's 208 and 88. Stopped.
- top-R20: the same strip (x = 228.1 to 242.1 um) as a placement blockage
  from the floorplan on. Timing-driven global placement then drove the
  spine's long nets from buffers just east of the strip
  (``u_bank_6/lkp_valid`` from ``place38288`` at x = 244.9 um, 915 um from
  its bank), and the placement's setup repair started at -2,385.8 ps on
  4,071 endpoints (top-R19: -190.8 ps on 345). It was stopped after 2,340
  iterations at -2,119 ps. Why the blockage changed the placement's
  buffering this much was not found.

The fix belongs in the tree stage: hold buffers and tree cells kept out of
the corner, the hold repaired where the data path has room, or the corner's
placement density lowered before the tree. Not yet tried.

Buffer removal after global routing (top-R24, top-G24a to top-G24d)
--------------------------------------------------------------------

Top-R24 ran the flow's route stage of commit 7affda5, with the second slew
repair, on top-R22's tree (8 threads). Up to the setup repair it repeated
top-R23 exactly: the balance on the global routes (target 1,053.7 ps, 4
chain buffers out and 40 in), 323 slew buffers, and a setup repair that
ended at -151.8 ps in its own view after taking out 269 buffers. The hold
pass ended at -35.3 ps, the second slew repair added 136 buffers on 124
nets, and after the incremental routing:

.. code-block:: text

   worst slack max -289.44
   worst slack min -35.27
   u_seg_hi/return_word[261]$_DFF_P_/D   320.00  762.53 -442.53 (VIOLATED)
   u_seg_hi/_1840_/B                     320.00  638.92 -318.92 (VIOLATED)
   u_seg_hi/_1861_/A                     320.00  612.70 -292.70 (VIOLATED)

so the same stage read -204.6 ps in top-R23 and -289.4 ps here, 63 slew
violators in all. Its detailed routing was stopped in the first pass (70%
done, 13,600 violations) once the probe below had shown a better stage.

The slews sit on the far return's merge. Bank 7's return bit leaves a
buffer at x = 1,339 um, meets the other banks' bits in an OR4 at x = 1,056
to 1,136 um, and goes on to R1 at x = 852 to 880 um, just east of the
clamps (x = 820 to 830 um). R0f is in the west block at x = 202 to 236 um,
so R1 to R0f is also about 630 um in one cycle.

Three probes looked for a way to move the spine's long nets to the upper
layers or to shorten their unrepeated wires, each on top-R23's global-route
database routed again from the start. None was kept:

- top-G24a, ``-critical_nets_percentage 10``: the same figures as without
  it (setup -262.09 ps on 1,763 endpoints, 226 slew violators) and the same
  layers (M2 27.4%, M4 24.0%, M6 12.1%, M7 0.11%), in 11 min 44 s against
  about 4 min.
- top-G24b, ``-use_cugr``: 21,815 nets with overflow (wire overflow 90,711)
  after the router's maze stage. Stopped.
- top-G24c, ``repair_design -max_wire_length 150`` after the flow's global
  routing: the tool warned that its best length is 173 um (RSZ-0065), and
  after 25 minutes it had worked through 8,000 of 38,838 nets. Stopped.

The setup repair's buffer removal is where the stage lost ground. It
judges a removal on the merged net's placement estimate, since that net has
no route yet, and then the incremental routing finds the long wire. Probe
top-G24d ran the whole route stage of top-R24 on the same tree database with
buffer removal off (6 threads):

.. list-table::
   :header-rows: 1

   * - Route stage on top-R22's tree
     - top-R24 (7affda5)
     - top-G24d (removal off)
   * - setup repair, own view (endpoints left), time
     - -151.8 ps (1,133), 42 min
     - -98.3 ps (1,084), 26 min
   * - buffers removed, inserted, cells resized
     - 269, 330, 4,226
     - 0, 189, 4,286
   * - hold pass
     - -91.0 to -35.3 ps
     - -91.0 to -65.9 ps (``u_dispatch/u_learn_input/newest_q``)
   * - second slew repair
     - 136 buffers on 124 nets
     - 23 buffers on 23 nets
   * - after the incremental routing: setup, hold, slew violators
     - -289.4 ps, -35.3 ps, 63
     - -167.6 ps, -65.9 ps, 34

The repair after global routing now takes out no buffer (commit dcbff07).
The hold pass ends worse, because it does not trade away the setup that the
kept repeaters give.

Detailed routing of the trunk tree (top-R27)
--------------------------------------------

Top-R27 is top-R22's tree database through the route stage of commit
dcbff07. That stage ran as probe top-G24d, in a folder of its own with 6
threads and the option set from the environment, which is what the
committed ``route_repair.tcl`` now sets. Its global-route database and guides
were then copied into the flow's build folder, detailed routing ran there
with the flow's own steps on 8 threads, and the stage's stamps were written
by hand after the stage inputs' hashes had been checked against the
committed scripts. A clean build runs the stage at the thread count it is
given, so its figures can differ from these by the spread between global
routings.

The first pass left 21,036 violations in 65 minutes (top-R16: 24,400 in 29
minutes; top-R24's first pass was
at 13,600 when it was stopped at 70%). The passes went on as top-R16's
did:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - top-R27 (trunk tree)
     - 21,036
     - 3,667
     - 2,907
     - 159
     - 56
     - 17
     - 17
     - 0
   * - top-R16 (builder's tree)
     - 24,400
     - 4,065
     - 3,043
     - 44
     - 10
     - 10
     -
     -

The first two passes took about 65 minutes each. The 17 violations of
passes 5 and 6 lay at x = 226.9 to 230.1 um, y = 12.1 to 17.7 um, the west
block's south-east corner, where top-R16's last 10 stayed: shorts, spacing
and end-of-line rules on M2 to M4. Pass 7, the router's first on stubborn
tiles, cleared them, so top-R27 is the first top routed without a
violation. Detailed routing took 2 h 57 min on 8 threads at 25.5 GB.

The ECO stage read the routed database on parasitics extracted from it:

.. code-block:: text

   [INFO FLW-0940] ECO before: setup WNS -218.4 ps at SS, hold WNS -17.4 ps at FF, 143 slew violators, SLVT 8.5%
   [INFO FLW-0941] ECO pass 1: 1847 endpoints within 10 ps, 6069 cells swapped.
   [INFO FLW-0941] ECO pass 2: 673 endpoints within 10 ps, 223 cells swapped.
   [INFO FLW-0942] ECO: 5623 cells changed flavour, 12 restored for hold.
   [INFO FLW-0940] ECO after: setup WNS -1194.9 ps at SS, hold WNS -12.1 ps at FF, 132 slew violators, SLVT 20.0%

So the routed top stands at -218.4 ps of setup at SS and -17.4 ps of hold
at FF before any ECO, against -382.4 ps and -156.9 ps for top-R16 in
sign-off (top-S2). The flavour ECO, which the top had taken from the bank
this session, made setup about a nanosecond worse in its own extracted view,
while the project's stage report on placement estimates went from -187.5 to
-130.4 ps. A comparison of the two databases found 5,626 changed cells, none
of them driving a clock net. The cause was not found, so the top's ECO stage
copies routing's database again (commit f13147b), and the finish stage ran
again on that copy.

The flow's finish report on that copy, with parasitics extracted from the
routes, agrees with the ECO stage's first reading and adds the paths:

.. code-block:: text

   Startpoint: u_ingress/head_key[119]$_DFF_P_
   Endpoint: u_seg_hi/bank_lkp_key[119]$_DFF_P_
                                  -218.40   slack (VIOLATED)
   Startpoint: lrn_data[24] (input port clocked by clk_core)
   Endpoint: u_dispatch/u_learn_input/newest_q[24]$_DFF_P_
                                   -70.85   slack (VIOLATED)
   tns max -93852.24
   max slew violation count 143
   hold violation count 273

The worst setup path is the spine head to F1, the forward segment from the
west block across banks 0 to 3 to the domain boundary, and the worst hold
path is the learn port at SS (-17.4 ps at FF).

Probe top-G27a routed top-R27's global-route database globally again from
the start. It read setup -230.2 ps on 1,502 endpoints, hold -65.4 ps and
188 slew violators, against the stage's -167.6 ps and 34 after its
incremental routing, so the spread between global routings is again about
60 ps. Detailed routing follows the stage's own guides. Among the worst 60
setup endpoints, 26 are bank 7's ``op_data`` inputs (F1 to bank 7, the
forward twin of the far return), led by ``op_data[133]`` at -230.2 ps, then
bank 3's ``op_data`` (6), ``u_seg_hi``'s ``bank_lkp_key`` (5), bank 3's
``lkp_key`` (4) and bank 7's ``op_bucket`` (4); R0f and R1 have 3 each. The
worst 30 hold endpoints are all behind ports: the event queue's
``evt_data`` (8), the learn buffer's ``newest_q`` (6), ingress ``key_q``
(5) and the event queue's ``count_q`` (4). The worst hold path shows the
port window:

.. code-block:: text

   895.87  895.87   clock network delay (propagated)
     0.00  895.87 v input external delay
    32.58  928.45 v lrn_data[21] (in)
    47.72  976.17 v input311/Y (BUFx2_ASAP7_75t_L)
     5.21  981.38 v u_dispatch/u_learn_input/newest_q[21]$_DFF_P_/D
  1037.67 1037.67   clock network delay (propagated)
     8.00 1045.67   clock uncertainty
     0.00 1045.67   clock reconvergence pessimism
   -65.37   slack (VIOLATED)

The reference register's clock, taken early, and the capture clock, taken
late, are about 940 ps and 990 ps before the derates, and no reconvergence
credit is given, so the derates alone open about 95 ps between them. How
much setup margin that input leaves for a hold delay was not read.

The flow after release 1.0 and the 12-cycle spine trial (top-R29, top-R30)
--------------------------------------------------------------------------

The margin asked about above was read on top-R27's final database (probe
top-P6): ``lrn_data[24]``'s port buffer feeds ``newest_q[24]``, with hold
-70.8 ps and setup +193.6 ps, and a mux into ``oldest_q[24]``, with hold
-8.7 ps and setup +67.2 ps. The hold repair delays a driver's failing loads
together, and the delay that ``newest_q`` needs would break ``oldest_q``'s
setup, so it added nothing. The tree stage now gives each further load of a
lookup, learn or event input a port buffer of its own before its hold
repair (1b7d795). Top-R29 is the main line after release 1.0 with that
change, the port buffers on the scan outputs, no input swaps in the repairs
and the resets timed in the flow (b26aea5), built through the route stage's
global routing and repairs on 4 threads; it was not routed in detail.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reading
     - top-R22 and its route stage (top-G24d)
     - top-R29
   * - placement setup
     - -1.3 ps
     - -1.7 ps
   * - tree stage setup, hold
     - -54.0 ps, -65.8 ps (1,052 hold cells)
     - -69.0 ps, +2.2 ps (1 hold buffer, 242 port buffers)
   * - setup repair's own view after global routing
     - -98.3 ps
     - -86.3 ps at R1
   * - after the incremental routing: setup, hold, slew
     - -167.6 ps, -65.9 ps, 34
     - -197.6 ps, -41.2 ps (``u_evq/count_q`` from ``evt_ready``), 16
       repaired

The learn port no longer leads hold in the tree stage. On the global routes
hold starts at -88.3 ps at ``newest_q`` again and the repair takes it to
-41.2 ps, where the event queue's count, behind ``evt_ready``'s logic,
stops it. Setup after the incremental routing is 30 ps worse than
top-G24d's, inside the spread of about 60 ps between global routings.

Top-R30 tried the proposal that design review RV-23 to RV-26 judged: the
12-cycle spine, with FM and RM in a 30 um VDD fence at a third of the far
path (x = 607.6 to 637.6 um) and F1 and R1 held in a grid of five columns at
two thirds (x = 984 um) through global placement, on branch trial-reserve
(the RTL of branch reserve, with the learn rate restored to 0.661 by a
shorter event credit loop, and its bench on branch reserve-bench). The
macro placer stopped on the fixed flops the first time (MPL-0050), so they
are placed after it. Placement read -26.4 ps, at the ``pwr_clamp`` bound,
with every spine path met on placement estimates, and the tree stage
-75.3 ps, led by the learn port and by the event queue's new direct load
(-73.2 ps). Global routing did not converge:

.. code-block:: text

   iteration   congested gcells   overflow   where (x, um)
           5                763       1569   200-250: 387, 600-650: 243, 950-1000: 127
          10                444        823   200-250: 188, 600-650: 148, 950-1000: 108
          15                397        568   200-250: 160, 600-650: 121, 950-1000: 116

It was stopped at extra iteration 18 of 30. Every far word enters and
leaves the fence and the grid east to west, so a 30 um fence and an 8 um
column pitch put about 800 flops' wires into too short a stretch of the
band. A wider fence and grid are the next try, with a near forward stage as
RV-23 asks. The branches stay unmerged.
