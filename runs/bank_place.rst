Bank placement at 909 ps
========================

The first placement of the full bank (run bank-R1) missed setup at the slow
corner by 361 ps. The worst path ran from the pending-write data through the
forward multiplexer, a 141-bit key compare, the lowest-match select and a
256-bit way select into ``u_output.res_mac``, twelve levels of unsized x1
cells. The SRAM address path missed by 97.5 ps through an eight-level arbiter
multiplexer and four buffers up the channel.

OpenROAD-flow-scripts repairs setup only after the clock tree, so we added
``repair_timing -setup`` after ``repair_design`` in ``flow/hrt_bank/place.tcl``.
It is the only step that may use LVT and SLVT cells.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
   * - bank-R1, no repair
     - -361
     -
     -
     -
   * - bank-R2, repair after placement
     - -5.8
     - -33
     - 37,338
     - 4.7%
   * - bank-R7, commit 2e708cd
     - -1.3
     - -2
     - 35,027
     - 0.6%

From the report of bank-R7::

    place: 35027 cells (28806 logic, 6217 buffers, 4 ties), 4909 um2 of cells,
    11236 um2 of macros, utilization 55.9%, SLVT 0.6%, LVT 31;
    setup WNS -1.3 ps TNS -2 ps, hold WNS 3.6 ps

Not checked: the placer's routability estimate showed 24.9% of tiles over
capacity on M2 to M5, and a trial global route was stopped after 22 minutes
without a figure. Routing congestion in the channels is the next risk.
