# Zebu-HRT

The host-route and MAC binding table of an EVPN border switch, in ASAP7 at
1.1 GHz. It holds 8,192 IPv4 or IPv6 hosts in eight hardened banks
(`hrt_bank`, 64 `fakeram_256x128` macros) under one top level (`hrt_top`),
takes one lookup per cycle with a fixed latency of 10 cycles, learns with
EVPN mobility rules and duplicate detection, and keeps banks 4 to 7 on a
supply (VDD_SW) that the board can switch off.

![placed bank](doc/images/hrt_bank_placed.png)

The placed bank (run bank-R12): eight SRAMs in four columns, low words facing
channel A and high words facing channel B, a routing corridor between the
middle columns, ports on the south edge. The top's placement (run top-R9) is
in `doc/images/hrt_top_placed.png`.

## Status

The design is **not signed off**. The bank has been routed to GDS and through
two whole `signoff run`s. The second (bank-S2, commit e16f94e) passes 23
checks, DRC, LVS, routing and clocks among them, and fails on setup, slew and
the missing figure record. The top is placed but has no clock tree,
routing or GDS. Open items, each with its figure, are in `signoff/pending`.
RTL freeze has not been declared.

Between the two runs the bank's macros came to stand apart within a column
and each SRAM got its own clock buffer, which cleared the first run's two M4
spacing faults and four clock-slew misses. A trial ECO after routing crashed
OpenROAD (signal 11 in its setup repair) and is not in the flow, so setup and
slew are still open.

Closed so far: the bench (12 runs), coverage and mutants pass at both levels
and in CI; `signoff --early` passes at both levels; the bank places within its
outline at 54.5% with setup met (+0.6 ps), routes with no violation, and its
sign-off passes DRC, LVS, routing rules, clocks, equivalence, gate-level
simulation, crossings, power and IR. Open: the bank's routed setup and slew,
the top's placement goal and everything after it, the top's scan chains,
flat timing and scan shift on final netlists, and RTL freeze; each is a row of
`signoff/pending`.

The figures come from commits df46245 to b6be05a, each row naming its own run
and commit. No figure was measured after ae6eb8c.

| Target | Measured | Run, commit |
|---|---|---|
| One lookup per cycle | 1.000 | bench `workload`, e536f87 |
| Learns at one per two cycles | 0.674 per cycle | bench `workload`, e536f87 |
| Lookup latency at most 12 cycles | 10 | bench `workload`, e536f87 |
| Bench, coverage, mutants (both levels) | pass; mutants 29/30 and 19/20 (top), 27/30 and 19/20 (bank) | CI run on a fresh clone, b6be05a |
| Bank cells (estimate 24,000) | 26,363 logic cells placed, 32,252 with buffers | bank-R12, e16f94e |
| Bank utilization 54% | 54.5% placed, 55.6% routed | bank-R12, e16f94e |
| Bank 1.4 times as tall as wide | 145.152 x 203.04 um (1.399) | bank-R12 |
| Bank placed setup at SS, 909 ps | +0.6 ps, hold +0.6 ps | bank-R12, e16f94e |
| Bank global route overflow | 0 | bank-R10, fd1a3bd |
| Bank routed setup at SS (sign-off) | **-94.5 ps**, 430 endpoints; output ports -15.1 ps (bank-S1: -66.0 and -19.7 ps) | bank-S2 on bank-R12, e16f94e |
| Bank routed hold at FF (sign-off) | +2.1 ps | bank-S2, e16f94e |
| Bank slew, clock slew | **149 pins over 320 ps at SS (worst 477.7 ps)**; clock slew passes | bank-S2, e16f94e |
| Bank detailed-route violations | 0 | bank-R12, e16f94e |
| Bank DRC, LVS, routing rules | pass (DRC: 0 judged, stock markers aside) | bank-S2, e16f94e |
| Bank static IR, share 0.6% | 0.508% at 63.7 mW | bank-S2, e16f94e |
| SLVT at most 35% | bank 2.7% (routed), top 2.2% (placed) | bank-R12; top-R9 |
| Top placed setup at SS | **-94.6 ps** (TNS -504 ps), goal -45 ps | top-R9, e7106d1 |
| Top cells (estimate 16,000) | 20,105 logic cells synthesized | top-R9 |
| Top strip six times as long as tall, channels at most 10 um | 1,459.4 x 240.3 um (6.07), 8 um | top-R9 |
| `pwr_clamp` bound 0.9 ns (DR-9) | met by 1.2 ps at placement | top-R9 |
| No unclamped switched-to-VDD net | 343 of 343 nets clamped (synthesized netlist) | `check_unclamped`, df46245 |
| Four-state run with the switched domain unknown | pass on RTL and synthesized netlist | `check_switched_x`, df46245 |
| Scan shift through every chain | bank: 4 chains, 5,495 flops, pass; top not stitched | `check-scan-shift`, 0a55603 |
| Flat timing across both levels | **-331.9 ps** setup (placed databases, estimated parasitics) | `check-flat-timing`, b005870 |
| `signoff --early` | pass in CI on both levels | CI run, e7106d1 |
| Top DRC, LVS, IR, routed timing in all modes | not run | |

Weaknesses we know of:

- Mutants still survive: in the bank's learn queue full check, the sweep's
  done flag, the arbiter's read capture during a write and the aging write
  of an entry whose count is already zero; at the top, the sweep's done flag
  in bank 4 and bank 3's aging unit ignoring reset. The bench check added
  for the last one fails on a hand-made copy of that fault but not on the
  sign-off command's mutant, so it is still open. For the queue, sweep and
  aging-write survivors we found no port behaviour that differs under the
  top's credit and idle rules.
- The top's port units are spread along the spine band, up to 650 um from
  their pins; fencing them into the west block stalled detailed placement.
- Timing through the SRAMs rests on the kit's typical-only view with a 10%
  derate, and power and IR on 2.5 mW a macro: these figures are estimates.

`runs/runs.csv` lists every run; `runs/*.rst` record the runs that decided
something.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, rumur (for `make
model`) and Sphinx (for `make docs`).

## Use

    make bench          the twelve testbench runs on the RTL
    make model          the Murphi models (about 7 minutes)
    make bank-place     hrt_bank through placement (bank-final to GDS)
    make top-place      hrt_top through placement
    make checks         the project's own checks (they need both final databases)
    make signoff        both levels to GDS and sign-off (the top's clock tree and
                        routing steps are not set up yet, so it stops there)

The test command, which `.ci/run` calls, is `make ci`. A clean clone with an
empty HOME passed it in about 18 minutes (commits e7106d1 and b6be05a).

## Documents

`doc/` holds the specification, the interface, the design review table, the
model-checking notes and the integration notes (`make docs`).
