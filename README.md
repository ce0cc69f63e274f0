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

- RTL freeze was declared at 682d61a. Three RTL changes followed, each
  naming its report: the bank's lookup copy registers its match before the
  result select (bank-S3: -66.4 ps over two crossings of the middle SRAM
  columns); the learn buffer's clock gates get a registered enable or
  become load-enabled registers (trial tree top-C9: -263.7 ps at their
  enables); and the switched domain gets one registered clock gate per
  switched bank and one for its segment, on VDD_SW, in place of one shared
  gate (top-C9: -13.1 ps at the shared gate's enable, -84.6 ps at its
  register). The bench passes on all three (12 of 12); the top's mutants
  pass at 29/30 and 19/20 on the last. An independent review of these and
  the floorplan changes is in the design review table (RV-1 to RV-7).
- The top's routing hot spot is gone. With the port units placed in the west
  block by a region that global placement honours (top-R16, commit 2acdbaa),
  global routing keeps 15% of every layer back without overflow, and
  detailed routing (commit dc166ca) left 24,400, 4,065, 3,043, 44, 10 and 10
  violations after its six passes, in 1 h 47 min on 8 threads (top-R14:
  41,411 after four). The 10 left lie in one spot at x 229.3 to 229.6 um,
  y 7.4 to 8.1 um, at the west block's south-east corner. The flow's own
  final report reads setup -382.4 ps with the routed parasitics, on 49,933
  cells (6,961 um2). Sign-off's timing, electrical, clock and LVS checks
  on it (top-S2) read setup -382.4 ps and hold -156.9 ps, 394 slew pins,
  port skew 55.0 ps against 45.5 ps, and 2 shorts, the router's own
  (top-S1 on top-R14: -771.0 ps, 4,110 slew pins, 198.8 ps, 663 shorts).
  This database predates the three RTL changes and the new power grid.
- The top's IR drop (top-S1: 14.1% VDD, 21.3% VDD_SW, 14.6% VSS) came from
  the banks' current reaching the bumps over sparse M7 and down their M5 pins,
  not from missing vias (`runs/top_ir.rst`). The committed grid (M7 every
  1.8 um, an M6 strap along the banks' pin middles) reads 3.02%, 6.15% and
  3.47% in a probe on the floorplan (ir-P9), still above the top's 1.8%:
  the banks draw 255 mW a rail at the workload, against 80 mW in the plan,
  and VDD_SW has 15 bumps. It is not yet placed, routed or signed off.
- The top's crossings, clamp, scan shift and floorplan checks now pass on
  top-R14's final netlist (cross-C3, checks-U2, checks-S5, checks-F2): the
  handshake's entries name the registers by the names that synthesis keeps,
  the scan inputs are held in the functional modes, the clamp check takes
  clamps that the repair resized, the scan simulation gives each flop a
  clock-to-output delay (the chain 8 failure was a zero-delay race between
  clock branches), and the floorplan check takes load inverters on switched
  clock leaves (`runs/top_final_checks.rst`). The four-state run still
  leaves `scan_out` unknown: five chains end on flops with no reset.
- The bank has an ECO stage that swaps threshold flavours on the routed
  database without moving a wire; on bank-R13 it took setup from -66.4 to
  -47.2 ps (bank-E2, sign-off's timing checks in bank-S6), all 67 endpoints
  on the copy path that the RTL change removes. The changed bank (pins held
  at bank-R13's places) is placed (bank-R18) but not routed. The earlier
  ECO's disagreement (bank-E1: +15.8 ps in repair, -1,033.7 ps in sign-off)
  came from global routing seeing an empty block after 1,910 nets had their
  wires removed (`runs/bank_route.rst`).
- `make views` writes the hand-off views of both levels (below).

Closed: the bench, coverage and mutants at both levels (in CI); the early
sign-off of both levels; the placement goal at both levels (bank-R18,
top-R17); the bank's DRC, LVS, routing rules, clocks, equivalence, gate-level
simulation, crossings, power and IR on bank-R13, before its latest RTL and
flow changes (bank-S3, bank-S5); a first pass of both levels to GDS and
through a whole sign-off run in all three modes (bank-S5, top-S1); the top's
equivalence, gate-level simulation, power, grid and structure checks; the
top's crossings (cross-C3), the clamp check, the scan shift through every
chain and the top floorplan check on top-R14's final netlist; the top's
global routing without overflow with a routing reserve (top-R16).

Open: the bank's setup, hold and slew (its changes not yet routed); at the
top, the last 10 routing violations and with them DRC, LVS and the routing
rules on top-R16; setup, hold, slew and clock skew; static IR (above the
top's share on the new grid); flat timing and the four-state run's
`scan_out`; four mutant survivors. Each is a row of `signoff/pending` with
its figure.

The figures come from commits 6787e75 to b9a2c38, and each row names its run
and commit; the commits after b9a2c38 change only this README. The routed top
(top-R16) was built from commit dc166ca's flow and RTL; the RTL, grid and
constraint changes merged after it (up to 2530736) are placed (top-R17) but
not routed.

| Target | Measured | Run, commit |
|---|---|---|
| One lookup per cycle | 1.000 | bench `workload`, 682d61a |
| Learns at one per two cycles | 0.674 per cycle | bench `workload`, 682d61a |
| Lookup latency at most 12 cycles | 10 | bench `workload`, 682d61a |
| Bench, coverage, mutants (both levels) | pass; mutants 29/30 and 19/20 (top), 28/30 and 20/20 (bank) | CI run on a fresh clone, b9a2c38 |
| Bank cells (estimate 24,000) | 26,363 logic cells placed, 32,252 with buffers | bank-R12, e16f94e |
| Bank utilization 54% | 54.5% placed, 55.7% routed | bank-R12; bank-R13, 1bf0bd8 |
| Bank 1.4 times as tall as wide | 145.152 x 203.04 um (1.399) | bank-R12 |
| Bank placed setup at SS, 909 ps | +0.6 ps, hold +0.6 ps | bank-R12, e16f94e |
| Bank global route overflow | 0 | bank-R10, fd1a3bd |
| Bank routed setup at SS (sign-off) | **-66.4 ps**, 104 endpoints; **-47.2 ps**, 67 endpoints after the ECO stage (timing checks only) | bank-S3 on bank-R13, 1bf0bd8; bank-S6 on bank-E2, 6161fe7 |
| Bank routed hold at FF (sign-off) | **-9.4 ps** at 40 `op_data` inputs | bank-S3, 1bf0bd8; bank-S5 |
| Bank slew, clock slew | **6 pins over 320 ps at SS (worst 336.8 ps)**; clock slew passes | bank-S3, 1bf0bd8; bank-S5 |
| Bank DRC, LVS, routing rules, detailed-route violations | pass; 0 | bank-S3, 1bf0bd8; bank-S5 |
| Bank static IR, share 0.6% | 0.508% at 63.7 mW | bank-S3, 1bf0bd8; bank-S5 |
| SLVT at most 35% | bank 4.4% (routed), top 0.4% (placed) | bank-R13; top-R14 |
| Top placed setup at SS, goal -45 ps | -6.2 ps (TNS -6 ps), hold -7.1 ps; the merged tree -26.3 ps, hold -9.2 ps | top-R16, 2acdbaa; top-R17, 3f92d6c |
| `pwr_clamp` bound 0.9 ns (DR-9) | met by 18.4 ps after the tree (report at the tree stage) | top-R14, 0353513 |
| Top cells (estimate 16,000) | 20,103 logic cells, 31,454 placed, 49,933 after the tree | top-R16 |
| Top strip six times as long as tall, channels at most 10 um | 1,459.4 x 251.1 um (5.81), 8 um; pins, layers and domain checks pass | `top-check-floorplan` on top-R14 |
| Top global route overflow | 0 with 15% of every layer kept back | top-R16, dc166ca |
| Top clock tree | groups at 1,425 to 1,463 ps at SS after the repair; five switched gates, registers' input **-56.9 ps** at bank 7; **`lrn_ready` -273.9 ps; 417 endpoints; hold -257.6 ps**, 1,046 hold buffers | trial top-C11 (flow report), d2feb00 |
| Top detailed routing | **10 violations after six passes** (24,400 after the first), all at x 229.3 to 229.6 um, y 7.4 to 8.1 um | top-R16, dc166ca |
| Top routed setup at SS, hold (sign-off) | **-382.4 ps** (bank 7 to R1; 2,311 endpoints), **hold -109.8 ps at SS, -156.9 ps at FF**; scan shift passes | top-S2 on top-R16, dc166ca |
| Top DRC, LVS, routing rules | LVS **2 shorts** (the router's last violations), DRC and routing rules not run | top-S2 on top-R16, dc166ca (top-S1: 663 shorts) |
| Top static IR, share 1.8% | **14.1% VDD, 21.3% VDD_SW, 14.6% VSS** at 547.2 mW (top-S1); committed grid **3.02%, 6.15%, 3.47%** in a probe on the floorplan | top-S1, 6787e75; ir-P9, f3f0b19 |
| Top slew, clock skew at ports | **394 pins over 320 ps** (bank 7 to R1 wires); **port skew 55.0 ps against 45.5 ps**; clock slew 77.0 ps on 2 pins against 60 ps | top-S2 on top-R16, dc166ca |
| No unclamped switched-to-VDD net | 343 of 343 switched nets clamped on the final netlist | checks-U2 on top-R14 final, 0baa028 |
| Four-state run with the switched domain unknown | control outputs and 28,926 VDD flops known on the final netlist; **`scan_out` unknown** (chains ending on flops with no reset); RTL passes | checks-X2 on top-R14 final, 50cbd6f |
| Scan shift through every chain | top final: 11 of 11 chains (chain 8: 6,854 flops); bank final: 4 chains, 5,495 flops | checks-S5 on top-R14 final, d02a59d; `check-scan-shift` on bank-R13 |
| Flat timing across both levels | **-771.0 ps** setup, **hold -152.6 ps** (final netlists and SPEF); scan shift hold -104.6 ps | `check-flat-timing` on top-R14 final, 6787e75 |
| `signoff --early` | pass in CI on both levels | CI run, feee711 |

Weaknesses we know of:

- The top's clock tree. Launch and capture share only 60 to 110 ps of a
  1.2 ns tree, so the 5% derates take up to 117 ps from every path between
  two clock groups (review RV-3). In trial top-C11 the per-bank switched
  gates' enable registers still miss at bank 7 (-56.9 ps) and the new run
  register by 27.5 ps, and the worst path is the switched reset synchronizer,
  now in the clamp area, to `lrn_ready` (-273.9 ps). Port-register skew
  (top-S1: 198.8 ps against 45.5 ps) has not been worked on
  (`runs/top_clock.rst`).
- The switched clock now runs through a core reset while `pwr_sw_rst_n` is
  high, because an exact one-cycle-early enable would need the core reset at
  bank 7 in the same cycle. The specification says so; outside a core reset
  the gates' enable equals the former one in every bench cycle (a probe, not
  kept).
- Top IR on the committed grid is 3.0% to 6.2% in a probe, above the top's
  1.8%; closing it needs more VDD_SW bumps, less bank power or another split
  between the levels. 15 VDD bump sites east of the domain boundary land on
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
- Routing the bank takes about 14 GB; the changed bank was not routed this
  time, and its placement (bank-R18) reads -33.7 ps after global routing, so
  it leans on the ECO stage.
- The event ready input misses by 135.1 ps after the tree (top-R16); a
  registered `evt_ready` in front of the event output stage would give it
  room, which is an RTL change.
- The bank's hold misses at `op_data` inputs count from each corner's own
  reference register in sign-off, where the flow picked one for both corners
  and read 12 ps more slack. The flow now keeps a 10 ps input hold margin,
  not yet measured in sign-off.
- Four mutants survive, and we found no port behaviour that the interface
  lets a test see for any of them: the learn queue's full check and the
  sweep's done flag (in bank 4 at the top too) act only on a LEARN beyond
  the credits or a SWEEP during a sweep, which the bank's interface rules
  out, and bank 3's aging walker with its running flag held at 0 only lets a
  tick during an aging operation arm the next one, which the specification's
  walk allows. The new bench step in `power_cycle` kills the aging write of a
  zero count.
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
                        routing stops after six passes, about 1 h 47 min on
                        8 threads in top-R16)
    make views          the hand-off views of both levels

The test command, which `.ci/run` calls, is `make ci`. A clean clone of
b9a2c38 with an empty HOME passed it in 15 min 23 s (mutants 28/30 and 20/20
in the bank, 29/30 and 19/20 at the top; 13 min 0 s at 2530736); the bench and
mutant sign-off runs go beside the flow.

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
