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
