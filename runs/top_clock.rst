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

The insertion of 1.3 ns over a 1.46 mm strip, from a clock pin 340 um from
its west end, is three to four times what a tree of strong buffers gives
on M5 here. Not yet examined: the tree's levels and buffer places, and
whether the 22 gated nets, each built as its own H-tree from a fixed clock
gate, account for the depth and the skew.
