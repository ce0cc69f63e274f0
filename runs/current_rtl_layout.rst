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
