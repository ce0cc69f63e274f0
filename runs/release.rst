Release 1.0
===========

Release 1.0 hands over bank-R21 and top-R27. The bank is signed off in all
three modes (bank-S11). The top is not: closure of its setup, hold, slew,
clock slew, static IR and some of the project's own checks ran out of
attempts within the work that this release covers, and each miss stands in
``signoff/pending`` with its figure and cause.

How it was built
----------------

No single clean ``make signoff`` produced these databases. The bank was
built through its ECO stage at a39fb2e (bank-R21) and its views written
from that database. The top was built stage by stage: top-R22's tree
(5cf7d15), the route stage of dcbff07 run as probe top-G24d on 6 threads,
detailed routing on 8 threads with the stage stamps written by hand after
the input hashes were checked against the committed scripts (top-R27), and
the finish stage at f13147b (``runs/top_route.rst``). A whole build from
synthesis to the top's GDS takes about 7 hours on this machine (detailed
routing alone 2 h 57 min), and a whole sign-off run of the top about
2 hours, so one clean ``make signoff`` has not been run.

The release commit differs from f13147b only in documents, runs, the
pending list, the four-state check's cell models and one dead timing
exception, none of which changes the databases.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Level
     - Run
     - Verdict
     - Open or failed checks
   * - hrt_bank
     - bank-S11 on bank-R21
     - SIGNOFF PASS
     - none (bank-S12 on bank-R22, with ``scan_out``'s least output delay
       of 20 ps, passes as well)
   * - hrt_top
     - top-S4 on top-R27
     - SIGNOFF FAIL
     - slack, electrical, clocks and ir open (pending rows); exceptions
       failed on one dead exception, fixed before the release (top-S4x);
       drc and levels had nothing failing under their pending rows, which
       were removed (levels needs the bank's own passing run beside the
       top's, top-S4l); record held top-S1's figures (top-S4r)

Top-S4 is one whole run of ``signoff run signoff/hrt_top.toml`` on
top-R27's final database with bank-R21's views, 8 jobs, from a checkout of
3824239. Its figures, beside the earlier partial runs:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - top-S4 on top-R27
     - Earlier
   * - slack
     - setup -218.4 ps at SS (1,895 of 19,123 endpoints), -88.0 ps at TT,
       -0.3 ps at FF; hold -60.2 ps at SS, -39.9 ps at FF (153); output
       setup -19.1 ps at ``evt_data[186]``; scan shift hold -80.3 ps at FF
       at ``rst_core_n``
     - the same in top-S3t; top-S2 on top-R16: -382.4 ps, -156.9 ps
   * - electrical
     - 143 slew pins at SS (worst 663 ps at R1's inputs from bank 7);
       ``scan_out[10]`` and ``scan_out[8]`` without a port buffer
     - top-S2: 394 slew pins
   * - clocks
     - port skew passes; clock slew at TT 83.6 ps on 14 of 7,755 pins of
       ``clk_reg``'s tree against 60 ps
     - top-S2: port skew 55.0 ps against 45.5 ps
   * - ir
     - VDD 3.88%, VDD_SW 6.23%, VSS 5.32% against 1.8%, worst at
       x = 591 um (VDD) and at ``u_seg_hi`` by the domain boundary,
       x = 866 to 877 um (VDD_SW, VSS)
     - probe ir-P9 on the floorplan: 3.02%, 6.15%, 3.47%; top-S1: 14.1%,
       21.3%, 14.6%
   * - drc
     - passes on the 760 of 3,796 windows that the check draws; 258,052
       markers lie in 15 rules that stock blocks break too and are not
       judged; 2 h 31 min of the run
     - top-S3l stopped unfinished
   * - levels
     - passes once the bank's own run (the passing report of bank-R21's
       databases) stands under the top's build folder (top-S4l); top-S4's
       checkout had none there
     - top-S1 failed it while the bank was open
   * - lvs, routing
     - pass
     - top-S3l
   * - exceptions
     - 1 of 13 exceptions matched no path: the false path to ``scan_out``
       outside scan shift, dead since the outputs were gated with
       ``scan_mode``
     - passes once it is removed (top-S4x), and with the scan outputs'
       port entry that the early run then needs, sdc and exceptions pass
       together (top-S4s)
   * - every other check
     - pass: size, structure, design, equiv, placement, crossings, bench,
       grid, coverage, macros, gatesim, rtl, parasitics, corners, power,
       mutants, constrained, sdc
     -

The project's own checks
------------------------

``make top-check-floorplan checks checks-bad`` ran on top-R27's and
bank-R21's final databases and netlists.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Check
     - Run
     - Result
   * - floorplan
     - checks-F2
     - 13 of 13 pass: aspect 5.81, channels at most 8.02 um, pins, layers,
       SLVT 8.5% at the top and 3.3% in the bank, and the switched domain's
       cells
   * - clamps
     - checks-U4
     - fails: ``far_word_switched[295]`` reaches the B input of
       ``u_clamp/g_bit[295].u_and`` and the clamp enable its A input. The
       clamp was an AND2x2 with the switched net on A after the tree and an
       AND2x6 with the inputs swapped after the setup repair that follows
       global routing. The AND still clamps, but the rule that the switched
       net enters the clamp's data input does not hold. The flow's repairs
       swap no inputs since 467bee5, on the main line.
   * - four-state
     - checks-X5, checks-X6
     - The control outputs are known after reset and every output from
       edge E+14, in both tests. With the kit's delay-free cell models the
       switched-domain test gave ten mismatches against the model (five
       events, four lookup hits, one table read), in its reference run with
       the domain powered as well (checks-X5): behind the trunk tree and its
       balance chains, a flop on a longer chain of zero-delay buffers took
       data launched in the same time step. The check now gives each
       flip-flop 20 ps of output delay, and both tests pass with no
       mismatch and every VDD flop known (checks-X6).
   * - scan shift
     - checks-S8
     - the bank's 4 chains (5,690 flops) shift through; the top's
       simulation with bank-R21's netlists did not finish within its
       40 minutes, so the check fails
   * - flat timing
     - checks-T1
     - fails: setup -269.1 ps at SS from the spine head into bank 3's input
       register (``head_op_data[148]``, about 580 um), hold -40.3 ps at FF
       at the learn port in ``all_on`` and ``upper_off``, and hold -92.3 ps
       at FF at ``rst_core_n``'s first synchronizer stage in scan shift

Found after routing and fixed on the main line
----------------------------------------------

These changes came from reading top-S4 and the checks above. They change
the flow, so they are not in this release's databases and wait for the next
routed top.

- Port buffers on the scan outputs (07f7d9b). ``buffer_ports`` skips
  outputs that the flow's constraints make constant, and ``scan_mode`` is
  held low there.
- No gate input swaps in the repairs (467bee5), for the clamp above.
- A port buffer for each load of the lookup, learn and event inputs
  (1b7d795). On top-R27 ``lrn_data[24]``'s buffer fed ``newest_q`` (hold
  -70.8 ps, setup +193.6 ps) and a mux into ``oldest_q`` (setup +67.2 ps),
  and the hold repair, which delays a driver's failing loads together,
  added nothing there (probe top-P6). On top-R27's tree database the split
  let the repair take hold from -119.8 to -73.7 ps, with ``count_q`` and
  ``learn_accepted`` behind ``lrn_valid``'s logic left (probe top-P4).
- The resets timed in the flow as scan shift times them (b26aea5), so that
  their hold is repaired: the first synchronizer stage of ``rst_core_n``
  read -108.8 ps at SS in the flow's mode on top-R27's tree (probe top-P5).
  A first try, a minimum input delay from the mean arrival beside the
  functional bound, moved the maximum delay's reference too (-444.7 ps
  against the 0.9 ns bound) and was dropped.
