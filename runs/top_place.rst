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
