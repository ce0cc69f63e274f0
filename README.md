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
middle columns, ports on the south edge. The routed top (run top-R16, its
cells): the port units in the west block's south-east corner, the spine band
under the eight banks holding only the spine.

![routed top](doc/images/hrt_top_routed.png)

## Status

The design is **not signed off**.

- The bank was rebuilt from the committed files through every stage and
  went through a whole sign-off run (bank-R19, bank-S8, commit f7943b1),
  which it does not pass: 26 checks pass,
  DRC, LVS, routing rules, clocks, IR (0.508%), hold at every corner,
  equivalence, gate-level simulation and mutants among them. Setup misses by
  69.0 ps on 183 endpoints, on the key compare of way 1's registered entry
  into the result register, and 8 pins exceed the slew limit (worst
  488.5 ps), on the wires that leave channel A (`runs/bank_route.rst`). The
  copy compare that missed before is gone with the RTL change, and hold no
  longer misses.
- The bank's ECO stage wrote a database whose patch wires extraction had
  dropped, so its first sign-off (bank-S7) failed routing (13,557 minimum
  area faults), DRC and LVS. The ECO now extracts in a session of its own.
- RTL change after freeze, named by its report: the switched-reset pin has a
  second synchronizer in the clamp area for the switched gates, so that
  neither the learn port nor the gates sit 750 um from a shared one (trial
  top-C11: -273.9 ps at `lrn_ready`). The top then places at -4.5 ps
  (top-R18, 726b864). An independent review (RV-8 to RV-12) found a
  switched `scan_en` buffer chain driving the VDD run register in top-R18,
  which the flow now prevents, and an unbounded skew between the two
  synchronizers, which the power control now tolerates (RTL, not yet
  placed).
- Every scan output is now ANDed with `scan_mode`, so the four-state runs
  pass with every output known after reset (checks-X3 on top-R18's placed
  netlist).
- The top's tree (top-R18) misses setup by 216.2 ps and hold by 263.2 ps at
  FF in the project's report. Two causes are found (`runs/top_clock.rst`):
  the port budgets count from a register 328 ps later than the event
  queue's count registers, and the balance pads early groups with buffer
  chains that run 12 ps a stage at FF against 22 ps at SS, while the groups
  behind long repeated wires change far less, so groups balanced at SS part
  by about 350 ps at FF. The tree was routed as it stands to learn the new
  grid's routing: global routing is clean with 15% kept back, and the new
  repair after global routing took setup from -290.0 to -156.3 ps.
- The top's IR on the new grid reads 3.02% to 6.15% in a probe (ir-P9)
  against its 1.8% share; 45.1 of the bank's 64.4 mW is its eight macros
  (bank-S8).
- The previous routed top (top-R16) and its sign-off figures (top-S2) still
  stand for the top's routing, DRC, LVS and clocks checks.

Closed: the bench, coverage and mutants at both levels (in CI); the early
sign-off of both levels; the placement goal at both levels (bank-R19,
top-R18); at the bank, DRC, LVS, routing rules, clocks, hold, equivalence,
gate-level simulation, crossings, power and IR on the changed RTL (bank-S8);
at the top, equivalence, gate-level simulation, power, grid and structure
(top-S1), the crossings, clamp, scan shift and floorplan checks on top-R14's
final netlist, global routing without overflow with a routing reserve
(top-R16, top-R18), and the four-state runs on top-R18's placed netlist.

Open: the bank's setup and slew; at the top, setup, hold, slew and clock
skew (the clock distribution), the last routing violations and with them
DRC, LVS and the routing rules, static IR, the unclamped buffer chain in
top-R18, flat timing; four mutant survivors, which no port can show
(`runs/bench_mutants.rst`). Each is a row of `signoff/pending` with its
figure.

The figures come from commits 6787e75 to 7ef6f25, and each row names its run
and commit. This session's machine was new, so both levels were rebuilt from
committed files: the bank from 7285b7a's bank inputs (bank-R19), the top
from 726b864 (top-R18), with the bank views of bank-R19's tree stage.

| Target | Measured | Run, commit |
|---|---|---|
| One lookup per cycle | 1.000 | bench `workload` in bank-S8, f7943b1 |
| Learns at one per two cycles | 0.656 per cycle | bench `workload` in bank-S8, f7943b1 |
| Lookup latency at most 12 cycles | 10 | bench `workload` in bank-S8, f7943b1 |
| Bench, coverage, mutants (both levels) | pass; mutants 29/30 and 19/20 (top), 28/30 and 20/20 (bank) | CI run on a fresh clone, 7ef6f25 |
| Bank cells (estimate 24,000) | 26,699 logic cells placed, 35,819 routed with buffers | bank-R19, 7285b7a |
| Bank utilization 54% | 54.8% placed, 56.1% routed | bank-R19, 7285b7a; bank-S8 |
| Bank 1.4 times as tall as wide | 145.152 x 203.04 um (1.399) | bank-R12 |
| Bank placed setup at SS, 909 ps | +0.6 ps, hold +0.6 ps | bank-R12, e16f94e |
| Bank global route overflow | 0 | bank-R10, fd1a3bd |
| Bank routed setup at SS (sign-off) | **-69.0 ps**, 183 endpoints, after the ECO stage (way 1's key compare to `res_adj`); before the RTL change -66.4 ps (bank-S3) | bank-S8 on bank-R19, f7943b1 |
| Bank routed hold (sign-off) | pass at every corner (+0.8 ps at FF); bank-S3: -9.4 ps | bank-S8, f7943b1 |
| Bank slew, clock slew | **8 pins over 320 ps at SS (worst 488.5 ps)**; clock slew passes (24.2 ps), port skew 38.9 ps | bank-S8, f7943b1 |
| Bank DRC, LVS, routing rules, detailed-route violations | pass; 0 (bank-S7 failed all three while the ECO dropped the patch wires) | bank-S8, f7943b1 |
| Bank static IR, share 0.6% | 0.508% at 64.4 mW (45.1 mW of it the macros) | bank-S8, f7943b1 |
| SLVT at most 35% | bank 4.4% (routed), top 0.1% (placed), 6.3% after the tree | bank-R19; top-R18 |
| Top placed setup at SS, goal -45 ps | -4.5 ps (TNS -4 ps), hold +11.2 ps | top-R18, 726b864 |
| `pwr_clamp` bound 0.9 ns (DR-9) | met by 18.4 ps after the tree (report at the tree stage) | top-R14, 0353513 |
| Top cells (estimate 16,000) | 20,103 logic cells, 31,454 placed, 49,933 after the tree | top-R16 |
| Top strip six times as long as tall, channels at most 10 um | 1,459.4 x 251.1 um (5.81), 8 um; pins, layers and domain checks pass | `top-check-floorplan` on top-R14 |
| Top global route overflow | 0 with 15% of every layer kept back; repair after it -290.0 to **-156.3 ps** | top-R16, dc166ca; top-R18, 846a05a |
| Top clock tree | balance target 1,340.1 ps; **setup -216.2 ps** (event queue against the port reference), **hold -263.2 ps at FF** (buffer chains against repeated wires), 4,638 hold buffers | top-R18 (project's report after the tree), 726b864 |
| Top detailed routing | **10 violations after six passes** (24,400 after the first), all at x 229.3 to 229.6 um, y 7.4 to 8.1 um | top-R16, dc166ca |
| Top routed setup at SS, hold (sign-off) | **-382.4 ps** (bank 7 to R1; 2,311 endpoints), **hold -109.8 ps at SS, -156.9 ps at FF**; scan shift passes | top-S2 on top-R16, dc166ca |
| Top DRC, LVS, routing rules | LVS **2 shorts** (the router's last violations), DRC and routing rules not run | top-S2 on top-R16, dc166ca (top-S1: 663 shorts) |
| Top static IR, share 1.8% | **14.1% VDD, 21.3% VDD_SW, 14.6% VSS** at 547.2 mW (top-S1); committed grid **3.02%, 6.15%, 3.47%** in a probe on the floorplan | top-S1, 6787e75; ir-P9, f3f0b19 |
| Top slew, clock skew at ports | **394 pins over 320 ps** (bank 7 to R1 wires); **port skew 55.0 ps against 45.5 ps**; clock slew 77.0 ps on 2 pins against 60 ps | top-S2 on top-R16, dc166ca |
| No unclamped switched-to-VDD net | 343 of 343 switched nets clamped on the final netlist | checks-U2 on top-R14 final, 0baa028 |
| Four-state run with the switched domain unknown | every output known from edge E+14, 7,298 VDD flops known, on the placed netlist (bank RTL); final netlist not yet run | checks-X3 on top-R18, 726b864 |
| Scan shift through every chain | top final: 11 of 11 chains (chain 8: 6,854 flops); bank final: 4 chains, 5,495 flops | checks-S5 on top-R14 final, d02a59d; `check-scan-shift` on bank-R13 |
| Flat timing across both levels | **-771.0 ps** setup, **hold -152.6 ps** (final netlists and SPEF); scan shift hold -104.6 ps | `check-flat-timing` on top-R14 final, 6787e75 |
| `signoff --early` | pass in CI on both levels | CI run, feee711 |

Weaknesses we know of:

- The top's clock distribution. Balanced at SS with buffer chains, its
  groups part by about 350 ps at FF, so scan inputs between groups miss hold
  there, and the port budgets count from a register 328 ps later than the
  event queue's registers (top-R18, `runs/top_clock.rst`). Launch and
  capture share only part of a 1.3 ns tree, so the 5% derates cost up to
  117 ps between groups (review RV-3).
- The run register of the switched clock is now cleared while the power
  control's synchronizer of `pwr_sw_rst_n` shows the pin, so that a skew of
  two edges between the two synchronizers lets no edge into the drained
  domain (review RV-11, `make bench-skew`). The change is not yet placed, and
  the hold after the pin's release now clocks the domain on 15 edges, not 16.
- The top's timing model has no arcs to `scan_out`, which is constant with
  `scan_mode` held at 0 as the model is written (review RV-9).
- The switched clock now runs through a core reset while `pwr_sw_rst_n` is
  high, because an exact one-cycle-early enable would need the core reset at
  bank 7 in the same cycle. The specification says so; outside a core reset
  the gates' enable equals the former one in every bench cycle (a probe, not
  kept).
- Top IR on the committed grid is 3.0% to 6.2% in a probe, above the top's
  1.8%; closing it needs more VDD_SW bumps, less bank power (45.1 of the
  bank's 64.4 mW is its macros, with the 2.5 mW estimate each) or another
  split between the levels. 15 VDD bump sites east of the domain boundary land on
  no block metal, and the UPF does not name the 343 clamps as existing
  isolation cells.
- The band's buses fit only with part of them on M6 over the banks (review
  RV-1). Global routing finds room, but nothing in the flow asks for it.
- The scan shift pass on the final netlist rests on a per-link check and
  hold timing at TT (20 of 21 suspect links at +27 to +85 ps); the
  simulation with delays annotated from the SPEF did not finish.
- The top's timing model from `make views` is optimistic against the routed
  top: input setup and hold arcs by 51 to 75 ps at SS, since
  `write_timing_model` leaves out the 5% derates (`doc/integration.rst`).
- Routing the bank takes 18.3 GB (bank-R19), and the top's detailed routing
  about 27 GB, so the two cannot route side by side on a 48 GB machine.
- The bank's worst paths now run from the registered entries of a way
  through the key compare into the result register, across channel A's
  edge; only a placement or pipeline change reaches them, since their cells
  are SLVT already.
- The event ready input misses by 135.1 ps after the tree (top-R16); a
  registered `evt_ready` in front of the event output stage would give it
  room, which is an RTL change.
- Four mutants survive, and we found no port behaviour that the interface
  lets a test see for any of them: the learn queue's full check and the
  sweep's done flag (in bank 4 at the top too) act only on a LEARN beyond
  the credits or a SWEEP during a sweep, which the bank's interface rules
  out, and bank 3's aging walker with its running flag held at 0 only lets a
  tick during an aging operation arm the next one, which the specification's
  walk allows (`runs/bench_mutants.rst`).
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
    make signoff        both levels to GDS, sign-off of each, then the project's
                        checks on the final databases (the top's detailed
                        routing stops after pass 20 at the latest; six passes
                        took 1 h 47 min on 8 threads in top-R16)
    make views          the hand-off views of both levels

The test command, which `.ci/run` calls, is `make ci`. It takes the bank
through global placement only, and the bank's floorplan check, early
sign-off and abstract read that database. A clean clone of d5a89af with an
empty HOME passed it in 19 min 14 s with 4 threads (`NUM_CORES=4`,
`SIGNOFF_CORES=4`) beside other runs on the machine (mutants 28/30 and
20/20 in the bank, 29/30 and 19/20 at the top; the function steps took
15 min beside the flow steps). A clean clone of 7ef6f25, which still took
the bank through detailed placement, needed 27 min 14 s on the idle
machine. The bench and mutant sign-off runs go beside the flow.

## Hand-off views

`make views` writes the views of each level from its final database into
`build/views/hrt_top/` and `build/views/hrt_bank/`. `make signoff` builds them
before its sign-off runs; `VIEWS_TOP_RESULTS` and `VIEWS_BANK_RESULTS` name
another results folder (with `6_final.odb`, `.v` and `.gds`) to take them from.

| File (`LEVEL` is `hrt_top` or `hrt_bank`) | Contents |
|---|---|
| `LEVEL.gds` | the final layout, banks and SRAMs merged |
| `LEVEL.lef` | abstract: size, signal pins, supply pins (VDD, VDD_SW, VSS at the top), obstructions |
| `LEVEL_slow.lib`, `_typical.lib`, `_fast.lib` | timing models, one session per corner |
| `LEVEL.v` | the final netlist |
| `LEVEL_slow.spef`, `_typical.spef`, `_fast.spef` | parasitics; ASAP7 has one set of extraction rules, so the three are the same |
| `LEVEL_all_on.sdc`, `_upper_off.sdc`, `_scan_shift.sdc` | each mode's constraints as sign-off reads them on the final netlist |

`make views-report` times the top's model against the routed top at SS and FF
(`build/views/report/`). The integration notes say how to use the views and
what the model leaves out.

## Documents

`doc/` holds the specification, the interface, the design review table, the
model-checking notes and the integration notes (`make docs`).
