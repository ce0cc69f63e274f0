Top final checks
================

The runs below read copies of top-R14's final database, netlist and SPEF and of
bank-R13's final database and views, the inputs of sign-off run top-S1. Each
was run from the repository with its build folder pointing at the copies.

Crossings (cross-C1 to cross-C4)
--------------------------------

Top-S1 listed 85 crossings without an entry in each functional mode, and the
register handshake's entries matched nothing::

   fail unlisted/all_on: 85 crossings with no [[crossing]] entry
   fail synchroniser/u_regs.u_reg_side.request_q: ... matches no crossing

Synthesis names a register after the port that it drives (``ack_q`` drives
``core_ack``), and the routed netlist keeps that name, so the entries named
registers that do not exist. We listed the handshake by the output names,
which match in both netlists: the request, acknowledge, busy and blocked
levels as synchronizers, and the request's address, data and write bit and
the read data as qualified words.

The other eight crossings per mode ran from ``scan_in[0]`` to ``scan_in[7]``
into banks 0 and 4. Outside scan shift ``scan_en`` is held low, which blocks
every chain input at its first flop, but a bank's timing model has no
``scan_en`` condition on its chain inputs. The false path on the scan
inputs' setup then made them asynchronous inputs. These are not crossings,
so the constraints were changed and no entry was written.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Unlisted per mode
   * - top-S1
     - none
     - 85
   * - cross-C1
     - handshake entries by output names
     - 8 (scan inputs); the handshake's entries take 4, 41 and 32 crossings
   * - cross-C2
     - ``set_disable_timing`` on the banks' chain inputs
     - 8; the search does not follow disabled arcs
   * - cross-C3
     - ``scan_in`` held by case analysis in ``all_on`` and ``upper_off``;
       the false path on the scan inputs' setup kept for the flow only
     - 0, 10 of 10 items pass
   * - cross-C4
     - the same constraints through ``sdc``, ``constrained`` and
       ``exceptions``, all three modes and corners
     - 33, 26 and 3 items pass; 13 exceptions, 509 excepted endpoints
       (531 in top-S1, since the scan inputs' setup is no longer excepted in
       the functional modes)

Scan shift (checks-S1 to checks-S7)
-----------------------------------

On the final netlist chain 8 (VDD, ``clk_core``, the top's own flops) fitted
no length, with its outputs known. The placed netlist, which has no clock
tree, passed.

We first tried a simulation with delays. OpenSTA wrote SDF at the typical
corner from the final database and SPEF, and the banks were replaced by
empty models so that only the top's chains were timed. Icarus stopped
reading the file at the first bank cell, whose bus pins it does not parse,
and split instance names that hold a dot (``u_evq/g_entry[0].u_entry_gate``)
at that dot (checks-S1). With the bank cells dropped and those names
rewritten in the netlist and SDF alike, every cell was annotated, but the run
had shifted fewer than 500 of the 6,918 cycles after 11 minutes and was
stopped (checks-S2).

We then checked every link of every chain in the zero-delay run, comparing
each flop's output after an edge with its scan input before it
(checks-S3). 21 links failed, all in chain 8: 16 into flops behind the clock
gates of the learn skid buffer's two entries and 5 out of the ``TABLE_DATA``
read register behind its gate.
Timing at the typical corner with the final SPEF puts 20 of these 21 links at
27 to 85 ps of hold slack (checks-S4, in ``all_on``, since in ``scan_shift``
the held test enable of the clock gates leaves their flops untimed in
OpenSTA). The failure is therefore a race of the zero-delay simulation: a flop
whose clock passes more buffers and gates takes its edge some delta cycles
later and sees its neighbour's new value. The one real miss,
``u_result/r0f_q[212]`` from ``u_dispatch/u_table_op/table_rdata[104]`` at
-21.5 ps, is one of the hold misses that top-S1 already reports.

The check now delays every flop's output by 10 ps in its cell models.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, models
     - Result
   * - top-S1's own checks
     - final, zero delay
     - chain 8 broken, no length up to 6,833 fits
   * - checks-S5
     - final, flop outputs delayed
     - PASS, 11 chains, 51,688 flops, chain 8 6,854 flops, 25 min
   * - checks-S6
     - the same, chains 8 and 10 crossed at their first flops
     - chains 8 and 10 fail, the other nine pass, as the target expects
   * - checks-S7
     - bank-R13's final database, the new models, and its planted fault
     - PASS, 4 chains, 5,495 flops; the planted fault fails chains 0 and 1

Hold at the scan inputs stays a matter of timing: a delay-free simulation
cannot show it, and top-S1's hold misses (up to -210.6 ps) are listed under
the top's slack.

Four-state runs (checks-X1 to checks-X3)
----------------------------------------

``check-reset-x-netlist`` on the final netlists repeated top-S1's failure::

   FAIL all_outputs: unknown in 892 samples, first scan_out at edge E+14

A probe showed ``scan_out[7:3]`` unknown throughout and the other bits known.
Chain 3 ends in bank 3 on ``u_learn_queue.data_store[1][179]``, a queue word
without reset that no learn in the run has written, and chains 4 to 7 end in
bank 7 on flops without reset, which the switched clock, stopped until the
upper half is enabled, has not loaded. The RTL
ties the scan outputs low, so only the stitched netlist shows this. It is a
property of the design, not of the simulation, and the check keeps failing
until the scan outputs are held known outside scan shift.

In the switched run the final netlist, which is flat, had no ``u_seg_hi``
scope, so the bench could neither force the segment's outputs unknown nor
scramble its flops, and watched them as VDD flops (``FAIL flop_names: 4 flop
names unresolved`` in top-S1's own checks). The plug-in now takes the cells
named ``u_seg_hi/...`` for that scope when the scope itself is missing. In
checks-X2 the run set the segment's 798 flops and the four banks unknown,
watched 28,926 VDD flops (798 fewer than before) and found none of them
unknown; only ``all_outputs`` fails, on ``scan_out`` as above. The planted
bypass of the clamps still fails ``vdd_flops`` with the new plug-in
(checks-X3).

Floorplan and clamps (checks-F1 to checks-F3, checks-U1 and checks-U2)
----------------------------------------------------------------------

The eight cells that failed ``default_outside`` are the tree's load inverters
``clkload161``, ``clkload165``, ``clkload168`` and ``clkload175`` to
``clkload177``, ``clkload180`` and ``clkload181`` (``CKINVDC``), each on a
leaf net of ``clk_sw_regs`` driven by a clock buffer of the switched domain,
powered from VDD_SW and placed in its rows. They belong there, so the check
now takes a ``CKINV`` cell whose input a switched cell drives.

The 16 loads that the clamp check flagged are clamps: the tree stage's
repair (``repair_timing_helper`` in ``flow/hrt_top/clock.tcl``) swapped 16 of
the 343 ``AND2x2_ASAP7_75t_R`` clamps to ``AND2x2_ASAP7_75t_SL`` (all 343
were RVT in the placed database, 16 SLVT in the tree database). The check
knew a clamp by that one cell and missed the swapped ones, and with them
their enables. It now takes an AND2 of any drive and flavour in ``u_clamp``.

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - checks-F1
     - floorplan, before
     - 11 of 12, ``default_outside``: 8 joined cells
   * - checks-F2
     - floorplan, after
     - 12 of 12
   * - checks-F3
     - planted faults, with a load inverter on ``clk_core`` joined to PD_SW
     - fails ``channels``, ``pins_south`` and ``default_outside``
   * - checks-U1
     - clamps, before
     - 16 loads not clamps, 327 clamps enabled
   * - checks-U2
     - clamps, after, and its bad input
     - 343 of 343 loads are clamps, 343 clamps take the synchronized
       enable; the bad input fails both items

Not run
-------

The reset four-state run with the new plug-in (it forces and scrambles
nothing), flat timing, a whole sign-off run with the new constraints, and any
run on the committed tree (top-R15), which is not routed. The cells that the
flow joins to PD_SW without the segment's name (its clock and repair
buffers) stay powered in the switched four-state run.
