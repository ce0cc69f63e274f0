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
middle columns, ports on the south edge. The top's placement (run top-R14),
with the port units in the spine band under banks 0 to 2:

![placed top](doc/images/hrt_top_placed.png)

## Status

The design is **not signed off**.

- RTL freeze is declared at commit 682d61a, the last RTL change (the learn
  buffer's clock-gate enables). From here on an RTL change names, in its
  commit, the report, review finding or failing test that calls for it.
- Both levels place within the goal at the slow corner: the bank at +0.6 ps
  (bank-R12 and bank-R13 share that placement) and the top at -6.5 ps
  against -45 ps (top-R14, commit 0353513).
- The bank is routed to GDS and ran a whole `signoff run` (bank-S3, commit
  1bf0bd8, recorded in `runs/signoff.csv`; repeated unchanged as bank-S5 at
  0353513): 25 checks pass in bank-S3 and 26 in bank-S5 (the record check
  too), DRC, LVS, routing, clocks, equivalence,
  gate-level simulation, crossings, power and IR among them; setup misses by
  66.4 ps on 104 endpoints, hold by 9.4 ps at 40 inputs, and 6 pins break
  the slew limit by up to 16.8 ps.
- The top is routed to GDS, **dirty**, and ran a whole `signoff run` in
  `all_on`, `upper_off` and `scan_shift` (top-R14 routed at commit 6787e75,
  sign-off run top-S1): **SIGNOFF FAIL**, 18 checks pass (equivalence,
  gate-level simulation, bench, coverage, mutants, power, grid, macros,
  placement, SDC and constraints among them). Detailed routing stopped after
  four passes with 41,411 violations, 92% of them in the spine band under
  bank 2, so DRC, LVS (663 shorts) and the routing rules fail; setup misses
  by 771.0 ps at the switched clock gate's enable, hold by 210.6 ps; slew,
  clock skew at the ports, IR (14.1% on VDD, 21.3% on VDD_SW, inside the
  banks) and 85 unlisted crossings fail too. Each is a row of
  `signoff/pending` (`runs/top_route.rst`).
- The committed clock tree (commits 2c0a204 and 86f3966) fixes the two
  causes found in the tree of that run: the repair after the balance no
  longer touches the clock network (it had made the learn gates' groups
  220 ps early), and the switched gate's enable registers launch from an
  early tap beside the gate (-847.5 ps to -13.1 ps at SS in trial top-C9).
  Its worst paths are now the learn buffer's gate enables (-263.7 ps, an RTL
  matter). This tree (top-R15) is not routed (`runs/top_clock.rst`).
- The shared switched gate is now one registered gate on VDD_SW beside each
  switched bank's clock pin and one for `u_seg_hi`. Fed from the power
  controller, their registers missed by up to 534.1 ps (trial top-C10); with
  the run term computed a cycle ahead in the clamp area they miss by
  56.9 ps at bank 7, and the worst path is `lrn_ready` (-273.9 ps, trial
  top-C11). Neither tree is routed.

Closed: the bench, coverage and mutants at both levels (in CI); the early
sign-off of both levels; the placement goal at both levels; the bank's DRC,
LVS, routing rules, clocks, equivalence, gate-level simulation, crossings,
power and IR (bank-S3, bank-S5); a first pass of both levels to GDS and
through a whole sign-off run in all three modes (bank-S5, top-S1); the top's
equivalence, gate-level simulation, power and grid checks on its final
netlist, and its structure check (run alone at 45c371c, once the learn
word's ignored bits were listed); RTL freeze.

Open: the bank's setup, hold and slew; at the top, the routing hot spot
under bank 2 and with it DRC, LVS and the routing rules; setup, hold, slew
and clock skew; static IR; 85 unlisted crossings; and on its final netlist
the clamp check (16 non-clamp loads of switched nets), the four-state runs
(`scan_out` unknown), the scan shift (chain 8 broken), flat timing
(-771.0 ps) and one floorplan item; five mutant survivors. Each is a row of
`signoff/pending` with its figure.

The figures come from commits df46245 to 45c371c; each row names its run and
commit. Sign-off run top-S1 was made on commit 6787e75; the tree committed
after it (86f3966) has been built (top-R15) but not routed. Later commits
change only this README.

| Target | Measured | Run, commit |
|---|---|---|
| One lookup per cycle | 1.000 | bench `workload`, 682d61a |
| Learns at one per two cycles | 0.674 per cycle | bench `workload`, 682d61a |
| Lookup latency at most 12 cycles | 10 | bench `workload`, 682d61a |
| Bench, coverage, mutants (both levels) | pass; mutants 29/30 and 19/20 (top), 27/30 and 20/20 (bank) | tests-M1 (bank), tests-M2 (top), 9686146 |
| Bank cells (estimate 24,000) | 26,363 logic cells placed, 32,252 with buffers | bank-R12, e16f94e |
| Bank utilization 54% | 54.5% placed, 55.7% routed | bank-R12; bank-R13, 1bf0bd8 |
| Bank 1.4 times as tall as wide | 145.152 x 203.04 um (1.399) | bank-R12 |
| Bank placed setup at SS, 909 ps | +0.6 ps, hold +0.6 ps | bank-R12, e16f94e |
| Bank global route overflow | 0 | bank-R10, fd1a3bd |
| Bank routed setup at SS (sign-off) | **-66.4 ps**, 104 endpoints (bank-S2: -94.5 ps, 430) | bank-S3 on bank-R13, 1bf0bd8; bank-S5, 0353513 |
| Bank routed hold at FF (sign-off) | **-9.4 ps** at 40 `op_data` inputs | bank-S3, 1bf0bd8; bank-S5 |
| Bank slew, clock slew | **6 pins over 320 ps at SS (worst 336.8 ps)**; clock slew passes | bank-S3, 1bf0bd8; bank-S5 |
| Bank DRC, LVS, routing rules, detailed-route violations | pass; 0 | bank-S3, 1bf0bd8; bank-S5 |
| Bank static IR, share 0.6% | 0.508% at 63.7 mW | bank-S3, 1bf0bd8; bank-S5 |
| SLVT at most 35% | bank 4.4% (routed), top 0.4% (placed) | bank-R13; top-R14 |
| Top placed setup at SS, goal -45 ps | -6.5 ps (TNS -7 ps), hold -10.9 ps | top-R14, 0353513 |
| `pwr_clamp` bound 0.9 ns (DR-9) | met by 18.4 ps after the tree (report at the tree stage) | top-R14, 0353513 |
| Top cells (estimate 16,000) | 20,103 logic cells, 32,877 placed, 56,475 after the tree | top-R14 |
| Top strip six times as long as tall, channels at most 10 um | 1,459.4 x 251.1 um (5.81), 8 um; pins, layers and domain checks pass | `top-check-floorplan` on top-R14 |
| Top global route overflow | 0 (no layer share kept back) | top-R14, 57149d6 |
| Top clock tree | groups at 1,425 to 1,463 ps at SS after the repair; five switched gates, registers' input **-56.9 ps** at bank 7; **`lrn_ready` -273.9 ps; 417 endpoints; hold -257.6 ps**, 1,046 hold buffers | trial top-C11 (flow report), d2feb00 |
| Top detailed routing | **41,411 violations after four passes, 92% under bank 2** | top-R14, 6787e75 |
| Top routed setup at SS, hold (sign-off) | **-771.0 ps** (switched gate's enable; 2,690 endpoints), **hold -210.6 ps** | top-S1 on top-R14, 6787e75 |
| Top DRC, LVS, routing rules | **fail**: 14 of 17 judged DRC rules, 663 shorts, 33 of 37 rule items | top-S1, 6787e75 |
| Top static IR, share 1.8% | **14.1% VDD, 21.3% VDD_SW, 14.6% VSS** (inside the banks) at 547.2 mW | top-S1, 6787e75 |
| Top slew, clock skew at ports | **4,110 pins over 320 ps (5.24 ns on `scan_mode`); port skew 198.8 ps against 45.5 ps** | top-S1, 6787e75 |
| No unclamped switched-to-VDD net | **16 loads of switched nets are not clamps** (final netlist); 343 of 343 nets clamped in the synthesized netlist | `check_unclamped` on top-R14 final; df46245 |
| Four-state run with the switched domain unknown | control outputs and VDD flops known on the final netlist; **`scan_out` unknown**; RTL passes | `check_switched_x` on top-R14 final |
| Scan shift through every chain | top final: **chain 8 broken**, 10 of 11 pass; bank final: 4 chains, 5,495 flops, pass | `check-scan-shift-top` on top-R14 final; `check-scan-shift` on bank-R13 |
| Flat timing across both levels | **-771.0 ps** setup, **hold -152.6 ps** (final netlists and SPEF); scan shift hold -104.6 ps | `check-flat-timing` on top-R14 final, 6787e75 |
| `signoff --early` | pass in CI on both levels | CI run, feee711 |

Weaknesses we know of:

- The top's clock tree. A clock gate's clock pin comes early by the depth
  of the tree below it. The switched gate's enable registers now launch
  from an early tap beside the gate, but the window is gone: at 969.5 ps
  the enable misses by 13.1 ps and `sw_clock_enable_q`'s input by 84.6 ps
  (top-C9). The learn buffer's gates take their enable straight from
  logic and miss by up to 263.7 ps; a registered enable is an RTL change.
  Launch and capture share only the first 60 to 110 ps of a 1.2 ns tree,
  so the 5% derates take about 110 ps from every path between two clock
  groups; hold repair adds about 22,600 buffers for it
  (`runs/top_clock.rst`).
- The top's static IR drop (14% to 21%, top-S1) sits inside the banks,
  about thirty times the bank's own 0.508% (bank-S3): the join between the top's M6 straps and the
  banks' M5 pins is the first suspect; not yet examined.
- On the top's final netlist the scan shift breaks chain 8 and `scan_out`
  stays unknown in the four-state runs, where the placed netlist passed;
  the cause is not found. A race in the zero-delay simulation between
  clock branches of different depth is one guess, not checked.
- Global routing needs every track in the band under banks 1 and 2, where
  the port units (dispatch, registers, ingress, result, event queue) sit
  beside the return buses of banks 0 to 3, and detailed routing then fails.
  A taller band or a lower density made it worse in trials (top-P3,
  top-P4); merging the return words bank by bank cut the wire by 13% but
  moved the hot spot onto the units' nets (top-P5, not kept); pins moved
  into the west block's edge did not draw the units there (top-P6). The plan
  puts the units in the west block, which stays nearly empty: they need a
  fence that placement can meet (`runs/top_route.rst`).
- The event ports meet at placement by less than 6 ps; a registered
  `evt_ready` in front of the event output stage would give them room, which
  is an RTL change.
- The bank's hold misses at `op_data` inputs count from the mean clock arrival
  that sign-off computes; a repair session that computes it itself reads
  them as passing.
- Five mutants survive, and we found no port behaviour that the interface
  lets a test see for any of them: the learn queue's full check and the
  sweep's done flag (in bank 4 at the top too) act only on a LEARN beyond
  the credits or a SWEEP during a sweep, which the bank's interface rules
  out, and the arbiter's capture during a write loads read data that no
  cycle uses (all eight banks' ports matched the unmutated RTL in every
  cycle of the twelve runs). Bank 3's aging walker with its running flag
  held at 0 only lets a tick during an aging operation arm the next one,
  which the specification's walk allows.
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
                        routing stops after four passes with violations left,
                        about 2.5 hours on 8 threads)

The test command, which `.ci/run` calls, is `make ci`. A clean clone with an
empty HOME passed it in 10 min 32 s at commit 9022bde, whose files differ
from the later README-only commits in this README alone (the same six mutant
survivors as before; earlier 9 min 42 s at feee711 and 11 min 13 s at
1e1a020, with mutants 27/30 and 19/20 in the bank, 29/30 and 19/20 at the
top); the bench and mutant sign-off runs
beside the flow (21 min 44 s one after the other at b76718e; the aim is 20
minutes).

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
