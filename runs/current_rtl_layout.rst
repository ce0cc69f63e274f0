Both levels at the current RTL
==============================

The RTL of cdda4e2 was laid out at both levels from an empty build folder:
the bank as bank-R31 and the top on its views as top-R36, then signed off
(bank-S22, top-S6), checked by the project's own scripts (checks-C3) and
written out as hand-off views (views-V5). All ran at 70f5067 or later
commits with the same flow and RTL.

Bank
----

Bank-R31 is ``make bank-abstract`` from synthesis on 6 threads, as bank-R30
was, with the RTL of cdda4e2 and the bank flow of d706acc, which is
unchanged since. It took 2 h 07 min and gave bank-R30's figures at every
stage:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - bank-R31 (equal to bank-R30)
   * - synthesis
     - 27,385 logic cells
   * - placed
     - setup -1.6 ps, hold +10.4 ps
   * - after the tree
     - setup +43.7 ps, hold +2.5 ps
   * - detailed routing
     - 16,869, 3,666, 2,792, 103, ..., 1, 1, 0 violations
   * - ECO on its own extraction
     - -22.5 ps before, +9.2 ps after 14 swaps, hold +0.8 ps
   * - routed
     - 35,303 cells, 7,710 buffers, SLVT 4.8%

Its whole sign-off run bank-S22 (4 jobs, 56 min beside the top's layout)
passes 28 checks, and its recorded figures equal bank-S21's, so
``runs/signoff.csv`` did not change::

   SIGNOFF PASS hrt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top reads this run for the bank. The bank's abstract and timing views
are those of bank-R31, so the top is laid out on the views that it is
signed off with.

Top
---

Top-R36 is ``make top-final`` from synthesis on 12 threads on an idle
machine, with bank-R31's abstract and views, in 4 h 27 min. Stage by stage
(``HRT`` lines of the stage reports, slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - top-R36
     - top-R35 (same RTL, bank-R28's views), top-R32 (release flow fixes)
   * - placed
     - -1.7, hold -4.6
     - +8.3, hold -23.4 (top-R35)
   * - after the tree
     - -119.7 (TNS -60.7 ns), hold -5.1
     - -119.2 (TNS -27.9 ns), hold -5.9 (top-R35)
   * - global routes, after the stage's repairs
     - -185.8, hold -54.1, 10 slew violators
     - -149.7, hold -47.2, 10 slew violators (top-R35)
   * - detailed routing
     - 0 violations after 8 passes (21,875 after the first), 2 h 08 min
     - 0 after 4 passes (top-R32)
   * - route and finish report, flow's extraction
     - -176.4 (TNS -84.2 ns), hold -5.8
     - -165.3, hold -9.0 (top-R32)

The tree stage put a repeater on the learn port's leaf (113.7 um from its
driver) and on ``clk_reg``'s root (100.5 um from the pin's buffer). The
route stage's setup repair ended at -185.1 ps with 1,875 endpoints. Its hold
repair stopped at -54.1 ps on ``u_evq/pop`` from ``evt_ready`` (RSZ-0064,
574 endpoints at the start), where the setup margin left it no room.

Sign-off
--------

The whole sign-off run top-S6 (``--record``, 12 jobs) started at 05:52 on
top-R36's final database, with bank-S22 as the bank's run. The lines below
are those that had ended when this record was written; the rest are in
``runs/runs.csv`` under top-S6.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 818 s
         fail slew/all_on/SS: 146 pins over; worst wire46192/A 0.9414 ns (at most 0.32)
   OPEN  slack        32 of 45 items passed, 826 s
         fail setup/all_on/SS: -0.3006 ns (at least 0), u_bank_7/evt_data[154] to
              u_seg_hi/return_word[223]$_DFF_P_/D; 2338 of 19297 endpoints miss
         fail hold/all_on/FF: -0.053503 ns (at least 0), evt_ready to
              u_evq/pop$_SDFF_PP0_/D; 212 of 19289 endpoints miss
   FAIL  macros       7 of 8 items passed, 870 s
         fail pending/lef/hrt_bank: nothing fails under the pending row
              hrt_top:macros:lef/hrt_bank: remove the row

Lock, size, structure, design, crossings, placement, equiv, bench, coverage,
rtl, parasitics, corners, power, gatesim and mutants passed. The abstract
that the top was laid out with is now the one it is signed off with, so the
macros row was removed.

Figures against the release
---------------------------

Top-S4 on top-R27 is the release's sign-off run. Where top-S6 reads worse,
the cause found is given; a probe on top-R36's final database with the
flow's constraints and its own extraction (``report_checks`` at SS and FF,
5% derates) gave the paths.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Figure
     - top-S4, top-S6
     - Cause
   * - Setup at SS
     - -218.4 ps; -300.6 ps
     - Bank 7 into R1. The bank's ``evt_data[154]`` leaves 471.9 ps after
       its clock pin in the slow view, and about 500 um of wire through five
       repair buffers and an OR4 take 770 ps. R1's clock leaves the trunk at
       its second stage and runs 27 balance buffers, while bank 7's runs the
       whole trunk and its switched gate, so the derates act on about 1 ns
       of clock with 19.3 ps of reconvergence credit. Top-S4's worst path at
       SS was the spine head to F1, and its bank 7 to R1 path was reported
       at TT only (-88.0 ps, now -84.2 ps). Why the slow corner reads 53 ps
       worse than top-S5 on the same path was not read.
   * - Hold at FF
     - -39.9 ps; -53.5 ps
     - ``evt_ready`` into ``u_evq/pop``. The input counts from a reference
       register that the balance chains clock early at FF. In the probe the
       flow's reference register ``u_power/pwr_drained`` hangs on a tap
       buffer that the setup repair cloned behind the balance chain, and is
       clocked 87 ps before ``u_evq/pop`` at FF. The route stage's hold
       repair stopped at -54.1 ps there (RSZ-0064), since the 455 ps input
       delay leaves its setup no room. The learn port, the release's worst,
       passes now.
   * - Slew pins at SS
     - 143; 146
     - The route stage left 10 violators on repeaters of long wires, and the
       rest appear on the extracted parasitics after detailed routing. Not
       read further.
   * - Port skew at the port registers
     - pass; 49.5 ps at SS, 51.1 at TT, 49.7 at FF
     - The learn port's five registers, led by ``count_q[0]``, hang on the
       leaf that the tree stage now puts behind a repeater (113.7 um from
       its driver). They arrive about 50 ps after the mean at every corner,
       where top-S5 had them 38.8 ps late at SS and 50 to 53 ps late at TT
       and FF, so the repeater moved the slow corner's arrival later instead
       of bringing the fast ones back. Why the balance after the repeater
       leaves the leaf late was not read. Their hold now passes.

The clock slew on ``clk_reg``'s tree now passes (top-S4: 83.6 ps), so its
pending row was removed. Static IR, DRC, routing, the grid, exceptions and
levels had not ended when this record was written. The project's flat
timing (checks-C3, its own folder) read setup -310.0 ps at SS in
``all_on`` on the same bank 7 to R1 path, 580 s for that corner; its hold
corner and the other modes had not ended. The four-state run of the final
netlists with the switched domain unknown and the top's scan shift were
still running.

Top-S6's ir check ended after the above:

.. code-block:: text

   OPEN  ir           0 of 3 items passed, 2894 s
         fail drop/VSS: 5.6494 % (at most 1.8), 39.5 mV at u_seg_hi/_0866_ (868.32, 44.28)
         fail drop/VDD_SW: 8.7303 % (at most 1.8), 61.1 mV at u_seg_hi/_0954_ (866.862, 44.01)
         fail drop/VDD: 4.21 % (at most 1.8), 29.5 mV at place40978 (580.068, 44.01)

All three rails read worse than the release's top-S4 (3.88%, 6.23%,
5.32%), and VDD_SW and VSS worse than top-S5 (8.07%, 5.15%). The worst
nodes lie where top-S5's did, in the spine band by the domain boundary and
under bank 2. Why the drop grew was not read; the grid and the bump map
are unchanged since the release.
