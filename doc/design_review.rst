Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults they could show. DR-1 to DR-14 are the
findings of that review. A second review of the plan gave the cases R2-1 to
R2-5, all of which held for the plan. Every fix is part of the Specification.
Cycle numbers count SRAM cycles of one bank.

Testbench runs are named by their ``+test=`` argument. Timing runs are at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Learns to two buckets of one bank read in cycles 1 and 2. The first
       loads the pending-write register in cycle 4, a lookup takes cycle 5,
       and the second decision has nowhere to go.
     - serious
     - An operation starts its read only when the pending register is empty
       and no earlier operation lies between its read and its load.
     - ``+test=forward_lock``, pipeline model
   * - DR-2
     - A lookup reads bucket B in cycle k, the pending write of B drains in
       k + 1, and the lookup then finds the register empty and returns the old
       entry after others returned the new one.
     - serious
     - A read compares its bucket with the pending register in its own SRAM
       cycle and carries the hit. A drain clears only the valid bit.
     - ``+test=forward_lock``, pipeline model
   * - DR-3
     - With ``evt_ready`` low, a learn decides with no room for its event and
       either drops it or holds its bucket locked.
     - serious
     - Event credits per bank (two, or four for banks 0 to 3 while the
       upper half is out of the hash), a two-entry event buffer, and
       a learn starts only with a credit.
     - ``+test=event_backpressure``
   * - DR-4
     - A key learned into bank 1 in ``upper_off`` belongs to bank 5 under the
       full hash and survives the power-up, later answering with an old MAC.
     - serious
     - Setting ``UPPER_EN`` drains and sweeps all eight banks, with the full
       hash from the start of the sweep.
     - ``+test=power_cycle``
   * - DR-5
     - The 12-bit window start wraps after 409.6 s, so a host that rests
       430 s after four moves is marked duplicate at its next move.
     - serious
     - An aging walk clears the count of every closed window within 1,024
       ticks, and the window acts as at most 2,048 ticks.
     - ``+test=aging_wrap``
   * - DR-6
     - A CPU read does not fit a 192-bit event, and behind learns it waits for
       the event path, so a CPU that polls registers first never gets
       ``reg_ack``.
     - serious
     - A CPU slot in each bank ahead of learns, read data on their own return
       path, one operation outstanding.
     - ``+test=event_backpressure``
   * - DR-7
     - ``pwr_sw_rst_n`` pulsed in mid-traffic clears bank 5's queue while the
       top still counts its learn credits, and learns then stop in every bank.
     - serious
     - The switched reset reloads the credits of banks 4 to 7, holds
       ``lrn_ready`` low and makes their lookups miss. ``rst_core_n`` also
       resets the switched domain.
     - ``+test=reset_switched``, ``+test=reset_core``
   * - DR-8
     - One host looked up in every cycle leaves its bank no SRAM cycle, and
       its full learn queue stops learning in every bank.
     - serious
     - A lookup copy answers a repeated bucket and frees the SRAM cycle.
       Several hot buckets in one bank still starve its learns, which the
       Interface states.
     - ``+test=hot_bucket``, pipeline model
   * - DR-9
     - ``pwr_clamp`` from the north-west pin to the clamps mid-strip
       and back to the west registers needs about 940 ps against 0.9 ns.
     - serious
     - Two VDD flip-flops beside the clamps synchronize it, so the bound
       covers about 825 um.
     - placed timing of ``hrt_top`` (runs/), ``pwr_clamp`` paths
   * - DR-10
     - A clock trunk running east from the lookup pins leaves 225 to 405 ps
       for return segments that need 300 to 400 ps.
     - serious
     - A balanced tree with every tap matched to the farthest, and the
       insertion delay's variation carried in the segment budgets.
     - placed timing of ``hrt_top`` (runs/), spine segment paths
   * - DR-11
     - A grid on M8 and M9 breaks the top's M1 to M7 limit.
     - serious
     - The grid runs on M6 and M7, fed at M7 source points under each bump.
       VDD_SW is the rail to size for.
     - static IR run of ``hrt_top`` with bump sources
   * - DR-12
     - After ``rst_reg_n`` in mid-access, the core finishes the old access and
       acknowledges the next request, which is never carried out.
     - serious
     - The core captures address and data when it sees the request, a new
       request crosses only after the acknowledge has fallen, and each side's
       reset returns it to idle without a false acknowledge.
     - ``+test=reset_reg``
   * - DR-13
     - The cell ceiling was stated as twice the estimate, not 1.5 times the
       locked figure.
     - minor
     - No design change. The ceilings are 72,000 cells for a bank and 48,000
       for the top.
     - cell counts in runs/
   * - DR-14
     - An extra forward stage needs an extra return stage, giving 13 cycles.
     - minor
     - The hash moves ahead of the spine head, the latency is 10 cycles, and
       one reserve cycle is left for each direction.
     - ``+test=workload``
   * - R2-1
     - A lookup reads bucket B as a learn to B loads the pending register. The
       drain in the next cycle updates the copy, then the lookup's old data
       fill the copy over it, and repeated lookups of B return the old MAC.
     - serious
     - A drain between a lookup read and its copy fill is merged into the
       fill.
     - ``+test=forward_lock``
   * - R2-2
     - A clearing sweep leaves the lookup copy holding a deleted host, which a
       repeated lookup then finds. A new learn of that host can leave the key
       in two ways.
     - serious
     - A sweep invalidates the copy until the first SRAM lookup read after it.
     - ``+test=sweep_copy``
   * - R2-3
     - With the event queue full, a switched reset reloads two credits for
       each of banks 4 to 7 while their old events are still queued, and new
       events overflow the queue.
     - serious
     - At the end of the hold each bank's count of credits out is set to its
       events still in the queue, so it gets its allotment less those.
     - ``+test=reset_switched``
   * - R2-4
     - An event stall holds the aging operation behind a learn that waits for
       a credit. The walk misses the wrap and a host's next move is counted
       as its fifth.
     - serious
     - Aging operations have their own slot ahead of learns and need no event
       credit.
     - ``+test=aging_wrap``
   * - R2-5
     - A switched reset during the power-up sweep stops it at bucket 100, and
       nothing restarts it. Random valid bits make buckets full.
     - serious
     - A sweep-needed flag per bank on VDD, cleared only by a completed
       sweep. Flagged banks are swept before learns and lookups reach them.
     - ``+test=sweep_reset``

Review of the implemented changes
---------------------------------

The changes that the implementation made to the plan (the lookup copy compared
on itself, bank-local aging, event credits and slots, sweep flags, the
switched clock's hold and tail, the register handshake's extra levels) were
reviewed in the same way, by working cases through the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - A tick arms an aging operation two or three cycles before a SWEEP,
       whose write lands after the sweep and brings a cleared entry back.
     - serious
     - The pending-write register takes no load while a sweep runs.
     - ``+test=sweep_copy``
   * - C-2
     - Two hot buckets keep a completed write in the pending register, and a
       lone switched reset then loses it.
     - serious
     - The bank drains a valid pending write in its first reset cycle.
     - ``+test=reset_switched``
   * - C-3
     - The bank section of the interface said a lookup sees a load made at
       the end of its own cycle.
     - minor
     - The interface now says the cycle before.
     - ``+test=forward_lock``
   * - C-4
     - The switched clock ran while ``pwr_sw_rst_n`` was held in some
       sequences.
     - minor
     - The synchronized pin stops the clock in every mode.
     - ``+test=reset_switched``, ``+test=power_cycle``
   * - C-5
     - The specification described 8-bit return lanes per bank.
     - minor
     - The specification states the 4-bit lanes widened at the merge.
     - none needed

Review of the floorplan and clock changes
-----------------------------------------

The second round of changes (the port units in the west block, the band's bus
plan, the clock distribution, a clock gate per switched bank, registered
enables for the learn buffer's gates, and the bank's floorplan by word) was
reviewed by a reviewer who had no part in them, with the requirements and the
specification. Figures are estimates from the specification's 0.48 ps/um of
repeated wire and the measured clock groups; no timing run was made for the
review itself. Net counts at a cut are taken from top-R14's netlist with the
units moved as planned.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - With the units in the west block, 1,814 nets cross the cut at bank 2's
       west edge (467 forward, 338 far return, 658 from banks 0 and 1 to the
       low segment's merge, 338 near return). After straps and a tenth kept
       back, the band has 1,001 M2, 860 M4 and 604 M6 tracks, and M6 over a
       bank 2,462. The buses fit only if part of them climbs to M6 over the
       banks, which nothing in the flow asks for.
     - serious
     - Open. Global routing of top-R16's placement kept a fifth of every
       layer back without overflow (top-G16b), so the router finds room;
       merging the return words bank by bank and a minimum layer for the long
       buses stay as the next steps if detailed routing does not clear.
     - top-G16a, top-G16b, top-R16 routing
   * - RV-2
     - Packing the units into the block by rank puts the spine heads 120 to
       180 um west of the block's east edge, and the head to bank 3 then
       misses by about 30 to 44 ps.
     - serious
     - Dropped before use: global placement honours the block's region
       itself, and only members left outside (50 of 16,112 in top-R16) move
       to its edge.
     - top-R16 placement
   * - RV-3
     - The built tree shares 60 to 110 ps of a 1.22 to 1.25 ns insertion, so
       the 5% derates cost 111 to 117 ps on a path between groups, not 90 ps,
       and the wire allowance falls from 410 to 356 ps (742 um).
     - minor
     - The specification's segment budget now uses 117 ps. The longest
       segment (620 um, 300 ps) still fits.
     - spine report of top-R16
   * - RV-7
     - In the bank, the lookup copy's match path crosses the middle SRAM
       columns twice in one cycle: ``copy_key`` bits 128 to 140 are
       registered in channel A beside their pins (x 16 to 50 um) while
       ``u_way_2.copy_entry`` and ``u_select.copy_adj_q`` sit in channel B,
       about 180 um of M2 to M4 through the 6.4 um corridor (bank-S3:
       -66.4 ps).
     - serious
     - The match of each way is registered after the compare and the way
       chosen in the result cycle, within the fixed latency (RTL). The new
       match registers placed at +25.0 ps (bank-R16); not yet routed.
     - ``make bench``, placement of bank-R16

Review of the switched clock gates and the learn buffer's enables
-----------------------------------------------------------------

The switched domain's clock later moved from one shared gate to one
registered gate for each switched bank and one for ``u_seg_hi``, and the
learn buffer's gates to registered enables or load-enabled registers. These
changes were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-4
     - The gate registers beside banks 4 to 7 load the power controller's
       enable for the next cycle. From the west end it runs about 1,100 um
       to bank 7 after the mode logic, and misses there by about 190 ps.
       With the controller left free it was placed at x = 298 um, and the
       path still missed by 150.7 ps with ideal clocks and by 534.1 ps after
       the tree.
     - serious
     - The controller computes a cycle ahead whether the clock is to run,
       into a register in the clamp area, and ``u_seg_hi`` adds the
       synchronized pin, whose synchronizer also sits in the clamp area. The
       gate registers take a chain up to the balanced registers' arrival.
       The clock now runs on through a core reset while the pin is high.
     - trial trees top-C10 and top-C11 (bank 7 still -56.9 ps, the run
       register -27.5 ps, open), and every bench run (the gate enable equal
       to the former one outside core reset)
   * - RV-5
     - A gate on VDD beside a switched bank's clock pin cannot be placed,
       because the rows there are on VDD_SW.
     - minor
     - The gates and their enable registers are in ``u_seg_hi``, on
       VDD_SW. Their inputs come from VDD, which a switched cell may read.
     - placement of top-C10: all five gates and registers in the PD_SW rows
   * - RV-6
     - A gate register loaded from ``sw_clock_enable_q`` opens one edge
       after the hold starts, so the domain sees 15 reset edges, not 16.
     - minor
     - The gate registers load the value that ``sw_clock_enable_q`` takes
       (the next-state enable). The specification states the counts. The
       segment registers the reset on all 16 edges of the hold and the
       banks, one register later, on at least 15.
     - ``+test=reset_switched``, ``+test=power_cycle``, ``+test=reset_core``,
       ``+test=sweep_reset``, whose holds were counted edge by edge in a
       probe (not kept), before and after the change
   * - RV-F
     - The learn buffer's newest entry with a registered enable, the oldest
       entry and the dispatch head as load-enabled registers. No fault:
       registered enables are exact only when loaded from the next-state
       value, which they are, and no case was found in which a load moves.
     - none
     - none needed
     - every bench run, with the same figures

Review of the second synchronizer and the scan output gates
-----------------------------------------------------------

The switched-reset pin later got a second synchronizer, in the clamp area
for the switched gates' registers, beside the power control's own. Every
scan output got an AND with ``scan_mode``, ahead of the clamp for the
switched chains, and the flow renames nets that carry a port's name but not
the port. A reviewer with no part in these changes worked the power
sequences with the synchronizers in step, one edge apart in either order and
two edges apart, in a copy of the bench, and probed top-R18's databases.
With one edge apart every bench run passed, the port cycle numbers were
unchanged and the clamp release rule held (the last domain edge is always
*E* + 18).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-8
     - A ``scan_en`` buffer placed just inside the voltage area (x 851.5 um
       against the boundary at 849.7 um) joins the switched domain, since
       the flow joins every buffer inside the area, and drives the run
       register ``u_power/sw_clock_run``, a VDD flop: a switched net read by
       a VDD cell before any clamp, in top-R18's placed, tree and routed
       databases.
     - serious
     - A buffer inside the area whose chain reaches a cell outside the
       domain is moved west of the boundary and stays on VDD. On top-R18's
       placement this moves the seven buffers; top-R18 itself, placed
       before the fix, keeps the fault.
     - ``check-unclamped`` on a netlist written from the placed database,
       with the floorplan check's list of switched cells
   * - RV-9
     - The timing model is written with ``scan_mode`` held at 0, so the
       gated ``scan_out`` bits are constant in it and have no arcs, where
       the integration notes promised them.
     - minor
     - The notes now say so. A model written in ``scan_shift`` would give
       the chip its scan output timing; not yet written.
     - ``make views``, the slow model's ``scan_out`` pins
   * - RV-10
     - The nets renamed before routing still carry the port names in the
       placed and tree databases, so netlists written from them give
       ``scan_out[0]`` to ``[3]`` two drivers (the scan shift check writes
       one from the placed database).
     - minor
     - The scan script moves the chain's pins onto a new net and leaves the
       port's net in place; on top-R18's floorplan database the netlist then
       has one driver for every bit.
     - ``write_verilog`` from the placed database, one driver per bit
   * - RV-11
     - Nothing bounds the skew between the two synchronizers but the 0.9 ns
       bound on each pin path. Two edges apart at the fall, one edge reaches
       the drained domain at *A* + 4, after ``pwr_drained`` (bench copy with
       the gates' synchronizer two edges late).
     - minor
     - Fixed in RTL: the power control drops the run register's input while
       its own synchronizer shows the pin low, so the gates load 0 from
       *A* + 3 whatever their synchronizer shows. After the pin's release the
       clock now starts one edge later (*E* + 4), so the segment registers
       the reset on 15 edges of the hold, 14 with the gates' synchronizer two
       edges late. Not yet placed.
     - ``power_skew`` (``make bench-skew``: ``+test=power_cycle`` with the
       gates' synchronizer forced two edges late, an edge at *A* + 4 before
       the fix), every bench run
   * - RV-12
     - The documents still gave the reset edge counts, the clock stop edge
       and ``sw_clock_enable_q`` as for one synchronizer, and the interface
       did not say which synchronizer defines *A* and *E*.
     - minor
     - The specification gives the counts and edges with the skew, and the
       interface names the power control's synchronizer.
     - the bench copy's edge counts (segment 15 to 17, banks 14 to 16)

Review of the early high-word compare, the scan order and the RV-11 fix
-----------------------------------------------------------------------

A reviewer with no part in them worked three later changes: the bank's
valid and high-word key bits compared a cycle early, the top's scan chains
stitched by clock net, and the run register cleared while the power
control's synchronizer shows the pin (RV-11).

- Early compare: no fault found. ``read_data`` and ``high_match`` load
  under the same forward, capture and hold branches, and both halves of
  the key come from the same ``next_key``, so ``match`` equals the former
  compare in every cycle. The cases worked were a forward and a capture in
  one cycle, reads with no capture (writes, sweep), CPU and aging
  operations, back-to-back lookups, unknown values after reset and scan
  shift.
- Scan order: no fault found. Chains are still split by rail and clock
  before they are ordered, and the synchronizers stay out. On top-R19's
  placement the longest hop is 514 um (chain 9, from the enable register of
  ``u_sw_gate_7`` back west to the segment's group), about 250 ps of
  repeated wire against 909 ps.
- RV-11 fix: power-down, power-up, a core reset alone and during the pin,
  and the hold count behave as the specification says. The fault below is
  older than the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-13
     - The gates' synchronizer shows the pin's fall two edges before the
       power control's, with the upper half in use. The gates' registers
       load 0 at edge *A*, the last gated edge, and R1 holds its word
       W\ :sub:`A`. R0f takes W\ :sub:`A` at *A* + 1 and again at *A* + 2,
       because the far reset clears it only from *A* + 3, so a result, event,
       CPU beat or pop in W\ :sub:`A` is counted twice. A bench copy with
       that synchronizer two edges early failed ``reset_switched``: a lookup
       of bank 7 sampled at *A* - 6 got another lookup's hit and MAC. The
       specification's claim that an edge more or less before the clock
       stops changes nothing at the ports does not hold for this order.
     - serious
     - Fixed in RTL: two VDD flip-flops, ``far_enable_q`` (clamp area)
       and ``far_clocked_q`` (west block, RV-14), load what the enable register of
       ``u_sw_gate_seg`` loads and then that value again, and R0f loads
       zero at an edge where ``far_clocked_q`` and ``scan_mode`` are 0. R0f
       then takes W\ :sub:`A` once, at *A* + 1, and takes every word of R1
       once with the gates' synchronizer up to two edges either way. Clearing
       R0f while either synchronizer shows the pin was not taken, because
       two edges early it would also drop W\ :sub:`A-1` and W\ :sub:`A`,
       which are not repeats. Not yet placed.
     - ``power_skew_early`` (``make bench-skew-early``:
       ``+test=reset_switched``, ``+test=power_cycle``, ``+test=sweep_reset``
       and ``+test=sweep_copy`` with the gates' synchronizer forced two edges
       early), which fails ``reset_switched`` on the RTL before the fix and
       passes after it

Review of the RV-13 fix, the bank's input hold budget and the spine exit
--------------------------------------------------------------------------

The reviewer had no part in the three changes and worked by hand and with
the tools: a query of top-R19's placed database for what lies in the exit
strip, a parse of the SLVT FF Liberty for the least clock-to-output, a parse
of the bank's FF timing view, and ``write_timing_model`` on a three-cell
design. No bench or flow was run for the review.

- RV-13 fix: no functional fault found. The cases worked were the gates'
  synchronizer two and one edges early, nominal, one and two late,
  DOWN_DRAIN with its 12-cycle tail, power-up with the hold, a core reset
  alone and with the pin, scan shift and capture, and UPPER_OFF with the
  clamp asserted. After a tail with the clamp open, ``idle[7:4]`` now reads
  0 until the clock restarts, which can move the end of UP_DRAIN by at most
  two edges; the interface gives no cycle count there, and none of the
  bench's runs sets ``UPPER_EN`` again without a pin pulse.
- Bank input hold budget: every spine request, ``tick``, ``tick_now``,
  ``window`` and the mission-mode ``rst_n`` come from top flip-flops, whose
  least clock-to-output at FF is 22.3 ps (21.2 ps derated); the scan
  flip-flops are slower. ``bank_id`` is tied. The exception is RV-15.
- Spine exit: no fault found. Ten lookup pins lie under the strip and their
  input registers end 0.1 to 5.8 um from them. No moved port register, clamp
  or switched gate is in it. On top-R19's placement 1,649 cells sat in the
  strip, among them the easternmost spine head flip-flops and about half of
  R0f, so the head to F1 and R1 to R0f segments grow by about 12 um (6 ps).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-14
     - With both new flip-flops in the clamp area, as first written, the
       clear from ``far_clocked_q`` crosses about 600 um and fans out to the
       338 flip-flops of R0f in one cycle, between clock paths that part at
       the root. R1 to R0f, with one clamp gate instead of an OR and a
       338-load tree, already missed setup by about 104 ps after top-R19's
       tree, so this path would miss by more (estimate from top-R19's
       figures, not run).
     - minor
     - ``far_enable_q`` stays in the clamp area beside its inputs and
       ``far_clocked_q`` is placed in the west block with the result path,
       so the long hop is a flip-flop to flip-flop wire with one load and
       the fan-out is local. Fixed in the flow, not yet placed.
     - the next top run's timing after the tree
   * - RV-15
     - The ``scan_in`` of banks 1 to 3 and 5 to 7 comes from the
       neighbouring bank's ``scan_out``. A bank's own constraints let
       ``scan_out`` change from 0 ps after its reference while its
       neighbour counts on 20 ps, and the top's hold check reads the bank's
       timing view, which has only the late clock-to-output of each output
       (``write_timing_model`` on a three-cell design: minimum 43.8 ps,
       maximum 102.8 ps, model 105.4 ps). So the 12 ps between the two
       budgets, the 118 to 154 um of wire and the skew are held by no check
       but flat timing. The same optimism applies to every bank output into
       R0n and R1 at the top.
     - minor
     - Fixed at the bank: ``scan_out`` has a least output delay of -20 ps,
       the guarantee that its neighbour assumes, and the bank's sign-off
       configuration holds it to that window. The other outputs end at
       spine registers behind the segments' merge and keep 0 ps, since no
       other partition's budget rests on them. Open at the top:
       bank-launched paths are to be held by flat timing at FF rather than
       by the view.
     - run bank-S12 on bank-R22 (``scan_out`` hold at FF 41.1 ps); flat
       timing at FF on the next routed top


Review of the clock trunk
-------------------------

The first trunk proposal ran ``clk_core`` from its pin east along the band's
north edge, a BUFx16f every 150 um, with one register tap per stage, the
gates and bank pins hung on the stages, and the balance as before. The
reviewer had no part in it and worked by hand from the kit's Liberty tables,
the bank's timing views and top-R19's logs, with a small RC model of a stage.
No flow or timer was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - RV-16
     - A 150 um stage at the flow's M5 estimate takes 100 to 113 ps at SS
       (62 ps of cell behind a 118 ps wire slew), not the 45 to 50 ps that
       the proposal took, so bank 7's registers stay near 1.33 ns and the
       target does not fall.
     - serious
     - The pitch is 100 um (about 70 ps a stage, 0.7 ps/um), which gains no
       latency either. The clock pin moved to the middle of the south edge,
       so the trunk is about half as long: target 949.6 ps in top-R22
       against 1,359.3 ps in top-R21. Open: the trunk on M6 with a
       non-default rule, timed on that layer (about 0.59 ps/um).
     - the balance's target in probe top-P3 (1,429.8 ps against 1,341.8),
       top-R21 and top-R22
   * - RV-17
     - Each west group took its own chain at the first stage, so a west
       port register and its reference shared about 90 ps of clock and the
       derates acted on the rest.
     - serious
     - One west buffer carries a single shared chain, with the register tap
       and the gates' buffer below it. OpenSTA credits no reconvergence
       between a reference pin's clock path and the capture path, so the
       port paths gain nothing from it: in probe top-P3 the reference
       register shared the whole west chain with ``learn_accepted`` and the
       report read 0.0 ps of clock reconvergence pessimism and -171.4 ps of
       hold from ``lrn_valid``. Paths between west registers do gain.
     - probe top-P3
   * - RV-18
     - The balance matches groups at SS on M5 wire. Chains scale to 0.53 of
       their SS delay at FF and the trunk to 0.70, so at FF bank 3 lags the
       west block by about 77 ps and bank 7 by about 149 ps, and about 460
       inputs of banks 0 and 1 need hold padding. Routed on M6, east groups
       arrive about 18 ps a stage early at SS.
     - serious
     - Partly fixed. On global routes the trunk, not the chains, moved the
       groups (bank 7 +195 ps, the west block +88 ps), so the balance is
       made again on the global routes before the repair after them
       (``rebalance.tcl``): group medians 966 to 1,137 ps before, 1,043 to
       1,069 ps after. Open: the balance at FF.
     - probes top-G22b and top-G22c, run top-R23
   * - RV-19
     - As first written the balance read the tap registers as the root group
       and never delayed them, and 17 west gates on the first stage's net
       added about 2.5 mm of stubs.
     - serious
     - Tap buffers are a group kind, and the west gates hang on one buffer.
     - the balance's lines for every tap in probe top-P3
   * - RV-20
     - M7 runs north and south, so the trunk can be only on M6, M4 or M2,
       and trunk nets made by script get no rule or layer.
     - minor
     - Open. The router put part of the trunk on M2 although the clock
       layers are M4 to M7, and with M6 to M7 for every clock net it did not
       converge, so the routed balance (RV-18) makes up for the layer.
     - probes top-G22b, top-G22d and top-G22e
   * - RV-21
     - Chain 8 is stitched before the taps exist, so a hop between taps
       needs up to about 150 ps of hold at FF.
     - minor
     - Open: order chain 8 by tap, east to west.
     - top-R21 hold at FF at scan inputs
   * - RV-22
     - The west chain is about 40 stages counted at 24.0 ps, so a stage
       half a picosecond slower puts the west block about 20 ps past the
       target, and no pass removes a buffer.
     - minor
     - Partly fixed: the balance on the global routes takes buffers out of
       a late group's chain as well as adding them. Open in the tree stage.
     - the west tap's line after the balance in top-R21, probe top-G22c

Review of spending the spine's reserve cycles
---------------------------------------------

After top-R27 missed setup by up to 218.4 ps at SS on the far segments, we
proposed to spend both reserve cycles of the 12-cycle bound on the far
path: a VDD forward register between the spine head and F1, a VDD return
register between the clamps and R0f, two more near equalizing stages, and
F1 and R1 moved east, so that each far segment would be about 385 um. A
reviewer who had no part in the proposal worked it against top-S3t's own
paths, the final database's placement and the bank's pin positions, and ran
the twelve bench runs and both skew runs on copies of the RTL with the
change made by hand, outside the repository. The change was not merged,
and the design keeps its latency of 10 cycles. A trial of it on separate
branches, with RV-24 to RV-26 fixed, ran through its tree stage, and its
global routing did not converge around the new stages (top-R30).

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-23
     - The change does not close timing. Of the 1,895 failing endpoints in
       top-S3t only 929 lie in the four far segments: 358 are the head to
       banks 0 to 3, which stays one cycle (bank 3's ``op_data[148]``,
       580 um from the head, -207.5 ps), and 456 are at the input ports.
       The far paths spend 1.08 ps/um of repeated wire, not the 0.7 ps/um
       that the proposal assumed, bank 7's farthest pins lie at x =
       1,439 um, and the OR merge ahead of R1 takes 189 ps, so a far
       segment of about 430 um still reads about -90 ps on a fit over
       top-S3t's paths. The worst path also captures 152 ps before it
       launches (the west block's clock 53 ps late, and the derates).
     - serious
     - None taken. Closing the spine needs the wire on faster layers, a
       smaller fixed part (clock skew between the west block and the
       segment, the merge) and a near forward stage as well as the far
       ones, within two spare cycles.
     - top-S3t's path reports, read for the review
   * - RV-24
     - Two more edges in the event credit loop cut the learn rate. A bank's
       event slot recurs every 8 edges, and with the credit back 2 edges
       later a bank sends at most 2 events in 24 cycles. The workload with
       a learn queue depth of 4 read 0.496 to 0.522 learns a cycle over 30
       seeds (0.656 to 0.698 today), below the interface's one learn every
       two cycles. The bench still passed, and sign-off's learn-rate goal
       of 0.5 reads the one seed of the bench's own workload run.
     - serious
     - Fixed on the trial branch only. Sending the credit in the cycle in
       which the pop is seen gave 0.610 to 0.648, and loading an event that
       enters an empty queue straight into the output stage gave 0.648 to
       0.682 on the copies; the trial's workload reads 0.661.
     - workload on a copy of the RTL, seeds 1 to 30
   * - RV-25
     - If R0f kept its switched-reset and repeat clears behind a new
       return register, both would act one stage late, and a word held in
       R1 when the switched clock stops would be counted no times.
     - minor
     - The new register takes both clears, R0f none (trial branch only).
     - ``reset_switched``, ``power_skew``, ``power_skew_early`` on a copy
       and on the trial branch
   * - RV-26
     - In scan mode banks 4 to 7 would take their reset from the new
       forward register, a scan flop, instead of the pin.
     - minor
     - The new register's reset bit is bypassed in scan mode, as F1's is
       (trial branch only).
     - none

Review of the clearing, event credit, aging and register changes
----------------------------------------------------------------

Four faults seen at the ports and the four-bank learn rate changed the RTL
in one step: a sweep no longer waits for the learn queues, banks b and b + 4
share four event credits, the event slot turns over banks 0 to 3 while the
upper half is out of the hash, the aging walk follows the tick count, and
the register port repeats an access that a core reset undid. A reviewer who
had no part in the change worked it by hand and with a directed bench of its
own on copies of the RTL (Verilator), and a second reading came from the
update of the Specification. RV-27 to RV-30 were found on the first version
and fixed before the layout.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-27
     - With the upper half in use and ``evt_ready`` low, bank 5 holds learns
       with no event credit. ``CLEAR`` is written, or written during a drain
       for power-down. Credits were masked for every flagged bank, and no
       SWEEP goes to banks 4 to 7 in DOWN_DRAIN, so bank 5 never drained and
       the block stayed in DOWN_DRAIN.
     - serious
     - Credits stop for a flagged bank only once its SWEEP may be sent, from
       the cycle before it.
     - the reviewer's directed run; no bench run yet
   * - RV-28
     - A ``CLEAR`` sweep of bank 1 runs when ``UPPER_EN`` is set, with learns
       hashed over four banks waiting for credits. Its ``sweep_done`` cleared
       the flag that the upper-half clearing had set again, so bank 1 was not
       swept with the flush bit and a learn left its key in bank 1 (DR-4).
     - serious
     - A flag set again during its bank's sweep survives that sweep's done,
       and the bank is swept once more.
     - the reviewer's directed run; no bench run yet
   * - RV-29
     - ``UPPER_EN`` set before the controller releases the clamp. With the
       drain left on outstanding table operations alone, SWEEPs reached
       banks 4 to 7 while the clamp hid their ``sweep_done``.
     - serious
     - UP_DRAIN also waits for banks 4 to 7 to report ``idle``.
     - ``power_cycle``
   * - RV-30
     - An aging walk that armed only the position of each tick lost that
       position whenever a learn held the walker through the next tick. At a
       divider of 8 with moves every 12 cycles, 221 positions went 3,072 to
       5,120 ticks between visits over 20 rounds.
     - serious
     - The walker keeps its pointer and catches up to the position of the
       last tick, skipping nothing (Specification, Aging walk).
     - ``aging_switched_resets``, ``aging_wrap``, ``power_cycle``
   * - RV-31
     - ``LEARN_COUNT`` read whose ``reg_ack`` rises after *A* + 3 returned the
       count from before the reset, because the read data register held it.
     - serious
     - The first core reset cycle loads the selected register's reset value.
     - ``reset_core_window``
   * - RV-32
     - That load changes the read data register at edge *A* + 2, so an access
       that the ``clk_reg`` side completes within about 1 ns after it can
       capture a mix of the old and the reset value.
     - minor
     - The ``clk_reg`` side takes a read's data into a register of its own
       and raises ``reg_ack`` only after its three-cycle watch for the
       blocked level, which drops data taken as they change. The read
       windows of the Interface follow.
     - ``read_capture``
   * - RV-33
     - After a power-down with no switched reset, banks 4 to 7 kept two
       unused credits each, and banks 0 to 3 got only two.
     - minor
     - Banks 4 to 7 are recounted from the queue when their drain completes.
     - ``workload_upper_off``


Review of the kept aging pointer and the held read acknowledge
--------------------------------------------------------------

The aging pointer lost its reset, so that a switched reset with the upper
half in use no longer skips positions, and a read's ``reg_ack`` now waits for
the watch that follows its completion. A reviewer who had no part in the
change worked it by hand, with directed runs on a copy of the bench, a bench
of the register block alone with 0.9 ns on its crossings, and the walker
mapped to kit cells in Icarus (RV-34 to RV-37). RV-38 was found after their
fixes, by a probe of the walk in the four-state bench once it had ticks. All
five were fixed before the layout.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-34
     - An aging operation armed while a sweep waited or ran visited the
       position that the sweep's end gave the pointer, and the walk then owed
       a whole round. At a divider of 8, 800 operations ran back to back in
       500 ticks after a ``CLEAR``, ahead of learns.
     - serious
     - The walker arms nothing while a sweep waits or runs.
     - the reviewer's directed run
   * - RV-35
     - The pointer is unknown from power-up until the bank's first sweep.
       With ticks before that sweep, as banks 4 to 7 get them in UP_DRAIN,
       the mapped walker's ``armed`` and ``busy`` stayed unknown and reached
       ``idle``, the drain and the mode on VDD.
     - minor
     - The top sends no tick to a segment while one of its banks waits for a
       sweep.
     - four-state runs with a tick
   * - RV-36
     - With 0.9 ns on the crossings, a read returned the old value with
       ``reg_ack`` up to 8.8 ns after edge *A* + 2, later than the two
       ``clk_reg`` cycles that the first wording of the Interface gave.
     - minor
     - The Interface and the bench give three cycles (2T + 0.9 ns is below
       3T).
     - ``reset_core_window``
   * - RV-37
     - After a repeated read the ``clk_reg`` side could issue the held
       request a third time while the read's watch ran, since the request,
       acknowledge and repeat levels were all low.
     - minor
     - No request is issued while a read waits for its watch.
     - the reviewer's register bench
   * - RV-38
     - With ticks held back during the power-up sweep, banks 0 and 1 kept the
       target of the last tick before it, and the sweep's end put the pointer
       past that target, so the walk ran a whole round, one operation about
       every five cycles (a probe in the four-state bench).
     - serious
     - The end of a sweep also sets the target to the position of the last
       tick.
     - the probe; no bench run


Review of the round after a switched reset
------------------------------------------

After a switched reset with the upper half in use, the top now counts the
ticks of the reset and sends them in a RESUME, and each upper bank runs a
round of the aging walk that closes every window those ticks show to have
wrapped. A reviewer who had no part in the change worked it through the RTL
cycle by cycle, with directed runs on a copy of the bench that looked inside
the design (RV-39 to RV-44). All six were fixed before the layout, and the
same directed runs pass on the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 27 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-39
     - A second switched reset early in the round after a long one sent only
       its own ticks, and the new round started over with them. Bank 6 held
       for 3,900 ticks and then pulsed 200 cycles into its round gave MOVE
       with count 2 at bucket 0, way 0 for a window closed 2,800 ticks
       earlier.
     - serious
     - The bank keeps, through the reset, whether a round is open, and the
       next round takes the sum of both counts, up to 4,096.
     - ``aging_reset_in_round``
   * - RV-40
     - The banks report ``idle`` in the cycle between the end of their reset
       and the RESUME's arrival. With ``UPPER_EN`` cleared during the reset,
       ``pwr_drained`` rose 39 cycles after the release while bank 4 had
       1,021 positions of its round left.
     - minor
     - RESUME goes out only in UPPER_ON, and banks 4 to 7 do not count as
       drained until 12 cycles after it.
     - the reviewer's directed run
   * - RV-41
     - A switched reset in UP_SWEEP sent RESUME to banks that had not been
       swept since power-up, so bank 5 walked from a pointer that no sweep
       had set, over SRAMs not yet cleared.
     - minor
     - RESUME goes only to banks that owe no sweep, in UPPER_ON.
     - the reviewer's directed run
   * - RV-42
     - ``reset_switched`` ran into its 40,000-cycle watchdog, since each of
       its switched resets is now followed by a round.
     - minor
     - The watchdog is 160,000 cycles.
     - ``reset_switched``
   * - RV-43
     - Every switched reset in the bench was a short pulse, so no test showed
       the mended fault or the round's rule.
     - minor
     - Tests of a long reset, a reset in the round and the round's edges.
     - ``aging_long_reset``, ``aging_reset_in_round``
   * - RV-44
     - The Interface and the Specification still said that the walk arms
       nothing while a sweep waits, that the drain ignores the round and
       that the round takes at most 640 ticks, and gave a reason for the
       one-tick margin that the RTL does not bear out.
     - minor
     - The documents state the round as it is.
     - this review
