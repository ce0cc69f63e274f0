Top static IR drop
==================

Sign-off run top-S1 on the routed top-R14 read a static drop far above the
top's 1.8% on every rail:

.. code-block:: text

   Net              : VDD
   Worstcase voltage: 6.01e-01 V
   Percentage drop  : 14.10 %
   Net              : VDD_SW
   Worstcase voltage: 5.51e-01 V
   Percentage drop  : 21.33 %

The worst nodes are the banks' own supply terminals (``u_bank_2`` at
x 618.6 um, y 148.5 um on VDD, ``u_bank_5`` on VDD_SW), at the middle of the
banks' M5 pins. Each bank draws 63.7 mW at the workload, its own run's figure,
so 91 mA on its rail and on VSS.

Cause
-----

The vias are all there. In top-R14's final database every bank's rail pins
are joined from M6 by 513 vias of 16 cuts (27 pins under 19 straps, 8,208
cuts), and 247 to 266 vias of 14 cuts join M6 to M7 over each bank. At the
kit's 11.8 ohm a V5 cut and 8.2 ohm a V6 cut, these give 1.4 and 2.4 mohm a
bank, or 0.1 and 0.2 mV at 91 mA.

The drop comes from where the solver puts the bank's current. It hangs the
whole 91 mA on one terminal node tied to the middle of each of the 27 M5 pins,
and a pin reaches the grid only at its nearest landings. We wrote out the
solver's network for VDD and solved it again for every node (probe ir-P1,
14.08% against 14.10%). Along the worst path of bank 2:

.. list-table::
   :header-rows: 1

   * - Node
     - Drop
   * - bank terminal and pin middle, y 148.5 um
     - 98.6 mV
   * - nearest V5 landing below, y 145.96 um (2.5 um of 0.12 um pin)
     - 73.9 mV
   * - M6 strap at y 145.9 um
     - 72.0 mV
   * - M7 feed strap x 630.2 um at y 145.9 um
     - 68.2 mV
   * - same strap at the bump, y 125 um
     - 0

So a quarter of the drop lies in the pins' last 2.5 um, and the rest in the
M7 straps that carry the current 21 to 27 um north and south to the bump
rows at y 125 and 175 um. Feed points at those rows carry up to 12 mA each.

By hand, with the kit's sheet resistances (M5 0.463, M6 0.380, M7 0.401 ohm a
square):

- A 0.12 um pin is 3.86 ohm/um. Its middle lies 2.54 um from the landing below
  and 8.26 um from the one above, 9.8 and 31.9 ohm, so 7.4 ohm a pin and
  0.27 ohm for 27 pins: 24.7 mV at 91 mA, 3.5% on its own.
- A 0.544 um strap every 10.8 um makes a sheet of 7.5 ohm a square on M6 (east
  to west) and 8.0 on M7 (north to south). Between the pins' middle line and
  the two bump rows, across the 145 um bank, M7 gives
  8.0 x (23.5 x 26.5 / 50) / 145 = 0.69 ohm, so 62 mV (8.9%).

These two terms give 87 mV of the 98.6 mV. The grid's pitch was chosen for
the signal tracks on M6. Yet M7, the only layer that can carry the current
north and south over a bank, held 5.5 mm of signal wire on top-R14, and was
left at the same sparse pitch.

The power of the banks is the other half of the story. The specification gave
each rail 80 mW (est.) of SRAM power. The sign-off's figure is 255 mW of bank
power on VDD and 265 mW on VDD_SW, 3.2 times as much, and the 15 VDD_SW bumps
carry 25 mA each.

Fix
---

- M7 straps every 1.8 um instead of 10.8 um (``setup.tcl``). The old straps
  stay where they were and five more pairs stand between each two of them, with
  0.51 um of M7 left between pairs.
- One M6 power strap along the bank pins' middle, with a VSS strap on either
  side of it, in both domains (``pdn.tcl``). The position is read from the
  bank's VDD pin.
- The sign-off configuration's feed points are printed again by
  ``bumps/make_bumps.tcl`` from the new floorplan, since more straps now lie
  under each pad: 574, 201 and 958 instead of 97, 32 and 163. The bump map is
  unchanged.

The bank's grid, outline and pins are unchanged.

Probes
------

The probes ir-P2 to ir-P9 solve the floorplan database, with the eight banks
at the sign-off's 63.7 mW and the top's cells left out. On the committed grid
this gives 14.04%, 21.11% and 14.61%, against top-S1's 14.10%, 21.33% and
14.6%, so the top's cells add about 0.1%. Probes ir-P3 to ir-P8 rebuild the
grid of that database with a trial script.

.. list-table::
   :header-rows: 1

   * - Probe
     - Grid
     - VDD
     - VDD_SW
     - VSS
   * - top-S1
     - committed, routed top-R14
     - 14.10%
     - 21.33%
     - 14.6%
   * - ir-P2
     - committed, floorplan
     - 14.04%
     - 21.11%
     - 14.61%
   * - ir-P3
     - M7 every 2.7 um
     - 7.31%
     - 11.99%
     -
   * - ir-P4
     - M7 every 2.7 um, straps at the pins' middle
     - 4.38%
     - 8.45%
     - 4.46%
   * - ir-P5
     - M7 every 1.8 um, middle straps 0.27 um off
     - 3.20%
     - 6.40%
     - 3.20%
   * - ir-P6
     - as ir-P5, M6 every 5.4 um
     -
     - 5.26%
     -
   * - ir-P7
     - as ir-P5, 14 more M6 pairs over the north of the banks
     - 2.95%
     - 5.44%
     - 2.96%
   * - ir-P8
     - committed script, rebuilt grid
     - 3.06%
     - 6.19%
     - 3.49%
   * - ir-P9
     - committed flow, ``make top-floorplan``
     - 3.02%
     - 6.15%
     - 3.47%

The fix lowers the drop by a factor of 3.5 (VDD_SW) to 4.7 (VDD), but
it does not reach 1.8%. Doubling M6 over the banks buys only another 0.3 to
1% (ir-P6, ir-P7), and M6 is the only east-west signal layer there, so we
kept it as it was. What is left on VDD_SW is mostly spreading from its few
bumps. Even with each bank's current spread over its area, the new grid (1.3
ohm a square north to south and 7.5 east to west, 3.2 ohm a square in effect)
loses at least I x R / 2 pi = 25 mA x 3.2 / 2 pi = 12.6 mV around each
VDD_SW bump, already 1.8%, before the log term of the bump spacing.

With the grid's metal near its limit, the 1.8% share can only be met with more
supply current per bump area, that is with more VDD_SW bumps or less bank
power, or with a different split between the levels. This needs a decision
on the plan.

Checks
------

- ``make top-floorplan`` with the new grid: check_power_grid passes on VDD,
  VDD_SW and VSS ("All shapes on net ... are connected"), and 23 M6 ground
  bridges cross the domain boundary (21 before).
- ``signoff validate signoff/hrt_top.toml`` passes.

Not run
-------

- No sign-off run on the new grid. The top has not been placed, routed or
  signed off with it, so its effect on routing (M7 tracks between pairs, three
  more M6 straps across each bank) is not measured.
- Rebuilding the grid of the routed top-R14 for a sign-off ``ir`` run failed:
  with the cells placed, the rebuilt grid kept only 23 of the 79 VDD M7
  straps and read 42.6% on VDD_SW, so we did not use it.
- The floorplan check script reads a placed database and was not run on the
  floorplan.
- The drop with each bank's current spread over its area is a hand estimate.
  It was not solved.
