Top placement at 909 ps
=======================

The top was placed (run top-R7) on views written from a placed bank. Its
slow-corner setup misses by 975 ps (TNS -668 ns), far from the -45 ps goal.
The worst paths are spine wires, not logic:

- F1 in ``u_seg_hi`` drives its window, tick and key registers to four banks
  across about 600 um: -975 ps to bank 6, -924 ps to bank 7, -223 ps to bank 5.
- Bank 7 to R1 misses by 574 ps, banks 4 to 6 by 97 to 173 ps, and R1
  through the clamps to R0f by 342 ps.
- ``evt_ready`` fans out to 192 load enables and misses by 720 ps; the event
  outputs by 685 ps.
- The near segment meets: spine head to banks 0 to 3 +84 to +241 ps, banks
  0 to 3 to R0n +275 to +437 ps. The ``pwr_clamp`` bound of 0.9 ns (DR-9) is
  met by 31.9 ps.

A trial ``repair_timing`` on the same database reached only -657 ps. The
fixes that follow are in the RTL: a copy of F1 per far bank or a repeater
stage on the far segment within the reserve cycle of the latency bound, a
registered or duplicated ``evt_ready`` enable, and repair after placement as
in the bank's flow.

Placement problems met on the way (runs top-R3 to top-R6): repair buffers
dropped over the banks could not be legalized (DPL-0036); the clamp fence was
off the site grid (DPL-0008); global placement diverged in routability mode
with a 12 um clamp fence, so routability mode is off and the fence is 24 um
wide. pdngen left the switched domain's ground apart until the M6 ground
straps were bridged across the boundary.

Second placement
----------------

Run top-R8 (commit 6e5b8a0, learn queue depth 4) missed by 1,608 ps. The
picture showed most of the switched segment's buffers packed into two
triangles at the ends of the voltage area. Repair buffers join no group, so
global placement put buffers of switched nets over banks 4 to 7 and west of
the boundary. The script that then moves them into the switched domain
(``voltage_area.tcl``) left them where they were, and the legalizer dropped
5,646 of them at the region's far ends, which turned the far segment's
buffer chains into single wires up to 600 um long::

    u_seg_hi/_0822_/Y (INVx1_ASAP7_75t_R)   slew 911.2   delay 1999.8
    u_bank_6/evt_slot                        slack -1620.7 ps

The worst path that was not a wire ran from ``u_power/sw_rst_q`` in the
west block to ``u_bank_7/rst_n`` across 1.2 mm (-1,066 ps).

For run top-R9 we made three changes: every cell that joins the switched
domain is first moved to the nearest point of the domain's rows
(``top_pull_into_domain``), the top repairs setup after ``repair_design`` as
the bank does (``flow/hrt_top/place.tcl``), and the reset of banks 4 to 7
passes a register beside F1 (commit 1927217).

.. list-table::
   :header-rows: 1

   * - Group
     - top-R8 (ps)
     - top-R9 (ps)
   * - F1 to banks 4 to 7
     - -1,620.7
     - -33.3
   * - banks 4 to 7 to R1
     - -1,152.9
     - -16.7
   * - R1 through the clamps to R0f
     - -405.2
     - +159.2
   * - spine head to banks 0 to 3
     - +72.6
     - +13.0
   * - learn inputs (``lrn_valid`` to a clock gate enable)
     - -163.8
     - -94.6
   * - result outputs
     - -75.8
     - -20.8
   * - event ready
     - -129.9
     - -5.9
   * - ``pwr_clamp`` to its synchronizer (DR-9)
     - +18.3
     - +1.2
   * - worst
     - -1,607.7
     - -94.6

The worst paths left are port paths: the placer spread the port units along
the spine band, up to 650 um from their pins (the learn input unit's centre
lies at x = 401 um, its pins at x = 122 um). Run top-R10 fenced these units
into the west block, but detailed placement had not finished after 42
minutes and was stopped, so the fence was dropped. The flat timing script on
top-R9 shows a worse far segment than the bank's view does: -331.9 ps into
``u_bank_7``, whose own input buffer follows an unbuffered 99 fF wire.

Third placement
---------------

Runs top-R11 to top-R13 and trials top-T1 to top-T4 (commits 682d61a to
cf0c951) worked on the port paths.

- The learn buffer's clock-gate enables no longer read ``lrn_valid``
  (682d61a), and the learn inputs went from -94.6 ps to +110.6 ps (top-R11).
- With the south pins spread over the west third and a placement density of
  0.55, the event queue moved 400 um east of its pins (centre x = 662 um) and
  the event ports missed by 85.6 ps (top-R11).
- A fence that kept the port units in the west block and under banks 0 and 1
  reached -45.8 ps after repair, but global placement left 6,046 of its
  17,510 cells outside it, and detailed placement had not finished after 14
  minutes (top-T1, stopped), as in top-R10.
- With the pins at the east end of the west third, the worst path was
  ``pwr_drained`` (-104.5 ps), then the event ports (-55.4 ps) and F1 to
  bank 7 (-33.0 ps); lookups (+302.2 ps) and results (+117.2 ps) met
  (top-R12).
- Moving the event output registers to their pins moved the miss to the
  queue's read multiplexer (-172.3 ps, top-T2). Moving the ``pwr_drained``
  register without the buffers that global placement had strung towards the
  pin doubled its path (-541.9 ps, top-T3). Moving the learn and
  ``pwr_drained`` registers with the cells in front of them, and the event
  pins furthest east, gave -70.4 ps after repair (top-T4), at the event
  output registers' load enables from ``evt_ready``.

Run top-R13 (commit 45ccb2e) took top-T4's pins and port
registers, and left the second stage of every synchronizer out of the scan
chains (chain 8 now 6,854 flops, chain 10 76). After setup repair it placed
at **-37.3 ps** (TNS -42 ps, hold -12.8 ps), within the -45 ps goal, on 34,649
cells (20,103 logic, 5,955 um2). The picture is ``doc/images/hrt_top_placed.png``.
top-R13 ran on views of bank-R12's routed bank, copied aside so that the bank
could be rerun beside it.

The spine report of top-R13 at the slow corner:

.. list-table::
   :header-rows: 1

   * - Group
     - top-R13 (ps)
   * - spine head to banks 0 to 3, to F1
     - +70.6 to +233.4, +102.3
   * - F1 to banks 4 to 7
     - -4.7 (bank 7's event credit) to +454.1
   * - banks to R0n and R1
     - +105.0 to +407.6
   * - R1 through the clamps to R0f
     - +35.7
   * - ``pwr_clamp`` to its synchronizer (DR-9)
     - +93.8
   * - lookups, results, learns, learn ready
     - +374.9, +135.5, +163.7, +267.9
   * - event ready, event outputs
     - +0.8, +5.4
   * - worst (core reset synchronizer to the moved ``pwr_drained`` register)
     - -37.3

The event ports meet by less than 6 ps: the event queue sits where its far
input, the return register behind the clamps, pulls it. A registered
``evt_ready`` in front of the output stage would give them room; it is an RTL
change with an extra entry and has not been made.

Fourth placement: the port units in the west block
---------------------------------------------------

Top-R14's detailed routing failed in the band under bank 2, where the port
units sat beside the return buses (``runs/top_route.rst``): the event queue
(6,193 cells) and the result path (2,929) had their centres at x = 628 and
608 um, the dispatch at 270 um, all in the band. Run top-R16 (commit
2acdbaa) places them in the west block.

- A region over the west block (x 1.1 to 237.1 um, the full core height)
  holds the register block, the ingress with the spine head, the dispatch,
  the result path, the event queue and the core reset synchronizer, 17,517
  cells at the floorplan. The power controller stays free, because its
  switched clock enable runs to the clamp area (review finding RV-4).
- Global placement honours the region as a group of its own::

      [INFO GPL-1016] Region 'west_block' placement finished at iteration 361

  so the members need no packing by script, which the first try did and
  which the review showed would put the spine heads 120 to 180 um from the
  block's east edge (RV-2). 50 of 16,112 members were left outside and are
  moved to the block's edge.
- The legalizer does not manage the fence: kept through detailed placement
  it had not finished after 14 minutes (top-T5), and with the group emptied
  but its region kept, after 27 (top-T6), since it keeps a region's rows for
  the group. With the region removed after global placement it finished in
  about 6 minutes, and the members stay where global placement put them.
- The south pins moved onto the west block's edge: learns, events, results,
  ``clk_core`` and ``rst_core_n``, and lookups from the west.
- ``scan_mode``, held at 0 by case analysis in the flow, is now buffered with
  the case analysis lifted (9 buffers; top-S1 had read 5.24 ns of slew).

The units now form one dense group in the block's south-east corner, next to
their pins and the spine, and the band under the banks holds only the spine
(``doc/images/hrt_top_placed.png``).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-R14
     - top-R16
   * - placed setup at SS (flow's report)
     - -6.5 ps
     - -6.2 ps
   * - global routing with a tenth kept back
     - overflow left after 30 iterations
     - no overflow (top-G16a)
   * - global routing with a fifth kept back
     - not tried
     - no overflow (top-G16b)
   * - use of M2, M4, M6 (a tenth kept back)
     - 20%, 20%, 10.5% (nothing kept back)
     - 26.2%, 23.8%, 10.9%
   * - cells after the tree
     - 57,359 (top-R15)
     - 49,933
   * - setup, hold at SS and FF after the tree (flow's report)
     - -353.3 ps, -199.2 ps (top-R15)
     - -262.5 ps, -197.6 ps

After the tree the worst path is the switched gate's enable register input
(-262.5 ps, from ``u_power/drained_q``, which the early tap moved beside the
gate), then the event ready input (-135.1 ps), bank 7 to R1 (-116.9 ps), R1
through the clamps (-73.5 ps) and the head to bank 3 (-68.9 ps). The
clock-gate changes in the RTL (a registered gate per switched bank, the learn
buffer's enables) are not in this run.

The derates before the tree and R0f's place (top-R25, top-R26)
---------------------------------------------------------------

Before the tree the flow timed ``clk_core`` with its 27 ps of uncertainty
alone. After the tree each path between distant registers also pays the
derates on its clock paths, about 5% of a 1,050 ps insertion on each side,
with little reconvergence credit. So the spine's long segments passed at
placement (top-R22: -1.3 ps) and missed by 200 ps and more on global routes
(top-R23, top-R24).

Two trials, both from synthesis with bank-R21's views (4 threads each,
beside other runs), in branches not yet merged:

- top-R25: 105 ps added to ``clk_core``'s setup uncertainty in the
  constraints' flow mode before the tree (132 ps in all).
- top-R26: top-R25 with R0f (``u_result/r0f_q``) left out of the west
  block's group, so that global placement puts it between the clamps and
  the result registers instead of the block. In top-R24's placement R1 sat
  at x = 852 to 880 um, just east of the clamps, and R0f in the west block
  at x = 202 to 236 um: about 630 um for one cycle, after about 550 um from
  bank 7 to R1.

.. list-table::
   :header-rows: 1

   * - Flow's reports
     - top-R22
     - top-R25
     - top-R26
   * - placement: setup WNS, TNS (uncertainty)
     - -1.3 ps, -1 ps (27 ps)
     - -111.5 ps, -51.4 ns (132 ps)
     - -32.7 ps, -2.1 ns (132 ps)
   * - placement repair's last worst endpoint
     - ``u_dispatch/u_learn_input/count_q``
     - ``u_result/r0f_q[29]`` at -124.6 ps
     - ``u_evq/evt_data[181]`` at -37.1 ps
   * - SLVT after placement
     - 0.2%
     - 3.7%
     - 3.6%
   * - tree: setup WNS, TNS, hold WNS (27 ps)
     - -54.0 ps, -8.8 ns, -65.8 ps
     - -125.7 ps, -57.5 ns, -26.5 ps
     - -64.3 ps, -15.2 ns, -71.8 ps
   * - tree repair's last worst endpoint
     - ``u_newest_gate/enable_q`` at -38.0 ps
     - ``u_result/r0f_q[299]`` at -112.8 ps
     - ``u_evq/evt_data[18]`` at -52.3 ps

The extra uncertainty alone made the placement's repair show the far
return into R0f as the worst class, and the tree stage could not recover
it. With R0f free the same budget nearly closes at placement, and after the
tree the worst endpoints are the event and learn ports, which pay the
derates on the whole insertion.

R0f did not move to the middle, though. In top-R26's tree database it sits
at x = 243 to 271 um, just outside the west block (R1 at 850 to 881 um),
since its outputs and its clear come from the block. Why the repair then
did so much better was not found: the 338 flops no longer count against
the block's crowded south-east corner, but that was not measured. A place
for R0f halfway along, set by the floorplan, was not tried.

Top-R26 does not route. Its global routing (probe top-G26, 15% of every
layer kept back) left 1,015, 1,000 and 1,019 congested gcells after extra
iterations 5, 10 and 15, all at x = 235 to 251 um, where R0f now sits on
the west block's east edge beside the spine head's buses (top-R19's
overflow was in the same place). It was stopped at iteration 19. Top-R25
was not routed either. Neither change is kept: R0f needs a place of its own
away from the block's edge, and the stricter budget before the tree is worth
trying again with it.

Top-R28 (commit b92d34d) gave R0f that place, a fence of its own at x =
516.3 to 546.4 um in the band, halfway between the clamp area and the west
block. Its placement's setup repair ended at -1,439.9 ps on R1's
``return_word[259]`` (top-R26: -37.1 ps), by the repair's log. Why R1's
inputs got so much worse was not examined; the run was still legalizing
when this record was written.
