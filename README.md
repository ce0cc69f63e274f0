# Zebu-HRT

The host-route and MAC binding table of an EVPN border switch, in ASAP7 at
1.1 GHz. It holds 8,192 IPv4 or IPv6 hosts in eight hardened banks
(`hrt_bank`, 64 `fakeram_256x128` macros) under one top level (`hrt_top`),
takes one lookup per cycle with a fixed latency of 10 cycles, learns with
EVPN mobility rules and duplicate detection, and keeps banks 4 to 7 on a
supply (VDD_SW) that the board can switch off.

![placed bank](doc/images/hrt_bank_placed.png)

The placed bank (run bank-R20): eight SRAMs in four columns, low words facing
channel A and high words facing channel B, a routing corridor between the
middle columns, ports on the south edge. The routed top (run top-R27, its
cells): the port units in the west block's south-east corner, the spine band
under the eight banks holding only the spine, the clamps mid-strip. Both
pictures are drawn by `flow/lib/layout_image.tcl`.

![routed top](doc/images/hrt_top_routed.png)

## Release 1.0

Release 1.0 is the commit tagged `v1.0` on the branch `release-1.0`. It
hands over bank-R21 and top-R27, the first top routed without a
detailed-routing violation, with their views from `make views` (run
views-V2) and the integration notes. The design is **not signed off**: the
bank is, the top is not, and every miss stands in `signoff/pending` with its
best figure and cause. The databases were built stage by stage across
several working sessions, not by one clean `make signoff`, which takes
longer than a session here; `runs/release.rst` says how each was made and
gives the sign-off runs behind this release.

## Status

- **hrt_bank: SIGNOFF PASS** in all_on, upper_off and scan_shift (run
  bank-S11, commit a39fb2e, on bank-R21). The bank rebuilt with
  `scan_out`'s least output delay of 20 ps (review RV-15) has bank-R21's
  databases and passes again (bank-S12 on bank-R22, dd128e0).
- **hrt_top: SIGNOFF FAIL** in one whole sign-off run on top-R27 (top-S4,
  checkout of 3824239). It passes DRC (on the 760 of 3,796 windows that the
  check draws), LVS, the routing rules, equivalence, the bench and
  gate-level runs, coverage, mutants, crossings, port skew, power, the grid
  and the placement checks, and the levels check once the bank's own
  passing run stands beside it (top-S4l). It misses:
  - setup by 218.4 ps at SS on the spine head to F1 (1,895 of 19,123
    endpoints), 88.0 ps at TT and 0.3 ps at FF;
  - hold by 60.2 ps at SS and 39.9 ps at FF at the learn port, and by
    80.3 ps at FF in scan shift at `rst_core_n`'s first synchronizer stage;
  - slew on 143 pins at SS (R1's inputs from bank 7) and the port buffers of
    `scan_out[10]` and `scan_out[8]`;
  - clock slew at TT on 14 pins of `clk_reg`'s tree (83.6 ps against 60);
  - static IR: 3.88% on VDD, 6.23% on VDD_SW, 5.32% on VSS against the
    top's 1.8% share;
  - the record of its main figures, which still held top-S1's, renewed from
    top-R27 by a run with `--record` (top-S4r);
  - one timing exception that matched no path, removed for the release
    (top-S4x).
- The project's own checks on top-R27's final netlist: the floorplan and
  pin checks, the four-state runs (checks-X6, after the check's cell models
  got a flip-flop delay) and the scan shift through all 11 chains pass. The clamp check
  fails on one clamp whose inputs the setup repair swapped, flat timing
  reads setup -269.1 ps from the spine head into bank 3 and hold -40.3 ps
  at FF at the learn port (checks-T1). The top's scan shift simulation
  took 32 min 28 s on an idle machine (checks-S9), after it had not
  finished within its former 40 minutes beside other runs (checks-S8, the
  release's record).
- Why the top misses. The far spine's one-cycle segments (spine head to F1
  about 620 um, F1 to bank 7, bank 7 to R1 about 520 um, R1 to R0f about
  630 um) and the head to bank 3 (580 um) run mostly on M2 and M4 at about
  1.08 ps/um, and each pays the derates on about 1 ns of clock with little
  reconvergence credit; the learn and event ports pay the same derates on
  their hold. A proposal to spend the spine's two reserve cycles on the far
  path was reviewed and shown not to close timing on its own (design review
  RV-23 to RV-26).
- Fixed in the flow after top-R27 and not in this release's databases, on
  the main line after `v1.0`: a port buffer on each scan output, no gate
  input swaps in the repairs, a port buffer for each load of the lookup,
  learn and event inputs (so that hold can be padded per load), and the
  resets timed in the flow as in scan shift. With them top-R29 holds hold
  in its tree stage (+2.2 ps against top-R22's -65.8 ps) and reads setup
  -197.6 ps and hold -41.2 ps after its route stage on global routes
  (top-R22's tree in probe top-G24d: -167.6 ps and -65.9 ps); it was not routed in detail.
- The 12-cycle spine of that proposal was tried on the branches reserve,
  reserve-bench and trial-reserve (bench and skew runs pass, learn rate
  0.661): its global routing did not converge around the new stages'
  narrow fence and grid (top-R30), so it stays unmerged
  (`runs/top_route.rst`).

Closed: the bank's whole sign-off in all three modes (bank-S11); at the top,
DRC on the windows that the check draws, LVS, the routing rules,
equivalence, the bench and gate-level runs, coverage, mutants, crossings,
port skew, power, the grid, placement, the constraints checks, the levels
check and the record (top-S4, top-S4l, top-S4r, top-S4s); global routing
without overflow (top-R27, top-R29); detailed routing without a violation
(top-R27); the project's floorplan, four-state and scan shift checks on
top-R27's final netlists (checks-F2, checks-X6, checks-S9); CI; the
hand-off views (views-V2, views-V3); release 1.0 as tag `v1.0`.

Open: at the top, setup (-218.4 ps at SS), hold (-60.2 ps at SS, -39.9 ps
at FF, -80.3 ps at FF in scan shift), slew on 143 pins, the scan outputs'
port buffers, clock slew on `clk_reg` and static IR (3.88%, 6.23%, 5.32%
against 1.8%), all top-S4; the project's flat timing (-269.1 ps, -40.3 ps,
checks-T1) and clamp check (one clamp with its inputs swapped, checks-U4);
four mutant survivors that no port can show; review findings RV-15 (at the
top), RV-18, RV-20 to RV-23; one clean `make signoff`, which has not been
run for the release. The four flow fixes after the release (top-R29) and the
12-cycle spine trial (top-R30) are not routed in detail. Each sign-off miss
is a row of `signoff/pending` with its figure and cause.

This README stands at the main line after release 1.0, which is commit
070fdea (tag `v1.0`). Its figures come from the runs that each table row
names: bank-R21 and its sign-off run bank-S11 (a39fb2e), top-R27 (top-R22's
tree at 5cf7d15, the route stage of dcbff07, the finish stage at f13147b),
its whole sign-off run top-S4 and the project's checks on its final netlists
(checkout of 3824239, and of the release branch for the checks' cell models
and the exception fix), the views runs views-V2 and views-V3, and top-R29
(b26aea5) and the trial top-R30 (a167b2a) after the release. CI passed on a
fresh clone of f5443e8 with an empty HOME in 16 min 58 s on an otherwise
idle machine (ci-f5443e8), and earlier on 0a2c67c (ci-0a2c67c) and on the
release branch's 1967aea (ci-1967aea); the commits after f5443e8 change only
this README and runs/.

| Target | Measured | Run, commit |
|---|---|---|
| One lookup per cycle | 1.000 | bench `workload` in bank-S8, f7943b1 |
| Learns at one per two cycles | 0.656 per cycle | bench `workload` in bank-S8, f7943b1 |
| Lookup latency at most 12 cycles | 10 | bench `workload` in bank-S8, f7943b1 |
| Bench, coverage, mutants (both levels) | pass; mutants 29/30 and 19/20 (top), 28/30 and 20/20 (bank) | CI run on a fresh clone, 7ef6f25 |
| Bank cells (estimate 24,000) | 26,745 logic cells placed, 35,396 routed with buffers | bank-R20, 1461322 |
| Bank utilization 54% | 54.5% placed, 55.9% routed | bank-R20, 1461322 |
| Bank 1.4 times as tall as wide | 145.152 x 203.04 um (1.399) | bank-R12 |
| Bank placed setup at SS, 909 ps | +1.0 ps, hold -9.0 ps (repaired in the tree stage) | bank-R20, 1461322 |
| Bank global route overflow | 0; setup +30.7 ps after the repair | bank-R20, 1461322 |
| Bank sign-off, all three modes | **SIGNOFF PASS** | bank-S11 on bank-R21, a39fb2e |
| Bank routed setup at SS, hold at FF (sign-off) | pass in every mode, worst setup +5.3 ps at SS, hold +1.8 ps; bank-S9: -2.3 ps and -5.8 ps at the `op_data` inputs | bank-S11, a39fb2e |
| Bank slew, clock slew | pass; clock slew 23.7 ps, port skew 33.2 ps, clock skew 55.0 ps | bank-S11, a39fb2e |
| Bank DRC, LVS, routing rules, detailed-route violations | pass; 0 | bank-S11, a39fb2e |
| Bank static IR, share 0.6% | 0.519% VDD, 0.587% VSS at 64.1 mW | bank-S11, a39fb2e |
| SLVT at most 35% | bank 4.7% (routed), top 2.7% (placed), 5.5% after the tree | bank-R20; top-R19 |
| Top placed setup at SS, goal -45 ps | -1.3 ps (TNS -1 ps), hold +3.6 ps; top-R21: -18.4 ps | top-R22, 5cf7d15 |
| `pwr_clamp` bound 0.9 ns (DR-9) | met by 18.4 ps after the tree (report at the tree stage) | top-R14, 0353513 |
| Top cells (estimate 16,000) | 20,103 logic cells, 31,454 placed, 49,933 after the tree | top-R16 |
| Top strip six times as long as tall, channels at most 10 um | 1,459.4 x 251.1 um (5.81), 8 um; pins, layers and domain checks pass, 13 of 13 | checks-F1 on top-R22's placement, 2ba9248 |
| Top global route overflow | **0** with 15% of every layer kept back (top-R19: 399; top-G26: about 1,000 congested gcells at the west block's edge). After the route stage's balance, repairs and incremental routing: **setup -167.6 ps**, **hold -65.9 ps**, 34 slew violators; with buffer removal -289.4 ps, -35.3 ps, 63 (top-R24) | top-G24d (top-R27's route stage), dcbff07; top-R24, 7affda5 |
| Top clock tree | trunk, pin at the middle of the south edge: balance target 949.6 ps, **setup -54.0 ps** (TNS -8.8 ns), **hold -65.8 ps** (learn port), 1,052 hold cells; top-R21 (pin at the west block): 1,359.3 ps, -105.0 ps, -137.6 ps, 804 hold cells; top-R19 (builder's tree): 1,341.8 ps, -114.9 ps, 6,665 hold cells | top-R22, 5cf7d15; top-R21, ee3f2bf (report with M5 clock wires) |
| Top detailed routing | trunk tree: **0 violations after eight passes** (21,036 after the first, 17 after the sixth) | top-R27, dcbff07 |
| Top routed setup and hold (sign-off) | setup **-218.4 ps at SS** (spine head to F1; 1,895 of 19,123 endpoints), -88.0 ps at TT, -0.3 ps at FF; hold **-60.2 ps at SS**, -46.0 ps at TT, **-39.9 ps at FF** (153 endpoints, the learn port); output setup -19.1 ps at `evt_data`; scan shift hold -80.3 ps at FF at `rst_core_n`'s first synchronizer stage; top-R16 in top-S2: -382.4 ps, -156.9 ps at FF | top-S4 on top-R27, 3824239; top-S2 on top-R16, dc166ca |
| Top DRC, LVS, routing rules | **pass**: DRC on the 760 of 3,796 windows that the check draws (258,052 markers in the 15 rules that stock blocks break too, not judged), LVS, the routing rules; top-R16 had 2 LVS shorts | top-S4 on top-R27, 3824239; top-S2 on top-R16, dc166ca |
| Top static IR, share 1.8% | **3.88% VDD, 6.23% VDD_SW, 5.32% VSS** on the routed top (top-R14 in top-S1: 14.1%, 21.3%, 14.6%) | top-S4 on top-R27, 3824239; top-S1, 6787e75 |
| Top slew, clock skew at ports | **143 pins over 320 ps** at SS (worst 663 ps at R1's inputs from bank 7); `scan_out[10]` and `scan_out[8]` meet logic with no buffer; **port skew passes**; clock slew at TT **83.6 ps on 14 of 7,755 pins** (clk_reg's tree) against 60 ps | top-S4 on top-R27, 3824239 |
| No unclamped switched-to-VDD net | **fails on one clamp**: 342 of 343 switched nets reach a clamp's A input; the setup repair after global routing swapped the inputs of `u_clamp/g_bit[295]` (fixed in the flow on the main line after `v1.0`); top-R19's placed netlist passed | checks-U4 on top-R27 final; checks-U3, e50a64a |
| Four-state run with the switched domain unknown | every output and every VDD flop known, and no mismatch against the model, on top-R27's and bank-R21's final netlists with a 20 ps flip-flop delay in the cell models (without it, ten mismatches from zero-delay races behind the clock tree, checks-X5) | checks-X6 on top-R27 final |
| Scan shift through every chain | top final: 11 of 11 chains, 53,257 flops in 6,922 shift cycles (chain 8: 6,858); bank final: 4 chains, 5,690 flops | checks-S9 on top-R27 and bank-R21 final, 070fdea; checks-S8 did not finish in 40 min |
| Flat timing across both levels | **-269.1 ps** setup (spine head into bank 3's input register), **hold -40.3 ps** at FF (learn port); scan shift hold -92.3 ps at `rst_core_n`; top-R14: -771.0 ps, -152.6 ps | checks-T1 on top-R27 and bank-R21 final; top-R14 final, 6787e75 |
| Hand-off views of both levels | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode; the top's model is 51.0 to 69.9 ps optimistic on its input arcs at SS against the routed top | views-V2 on top-R27 and bank-R21, 3824239 |
| `signoff --early` | pass in CI on both levels | CI run, feee711 |

Weaknesses we know of:

- The top's clock distribution. The trunk's nets have no layer or rule of
  their own, and the router takes parts of them down to M2, so the balance
  is made again on the global routes; detailed routing can still move them.
  The balance is made at SS only, and at FF the chains speed up more than
  the trunk's wire (RV-18).
- The spine's long wires run mostly on M2 and M4 (27% and 24% used, M6
  12%, M7 almost nothing, in top-R22's route stage), with 94 to 131 ps of
  wire between repeaters (top-G22c), and bank 7's return into R1 is the
  worst path after every repair (top-R22 to top-R24). The global router
  offers no per-net layer range; a share of critical nets and the CUGR
  router did not help (top-G24a, top-G24b).
- Timing on global routes moves by about 60 ps between one global routing
  of a placement and another (top-G23a), so route-stage figures carry that
  spread.
- The west block's east edge, where the spine head's buses leave the port
  units, has little routing margin: top-R16's last router violations and
  top-R19's overflow sat there. With the tree stage's hold cells cut by
  six, top-R21 routed it globally without overflow.
- The bank's timing margins are thin: its ECO stage read +5.3 ps setup and
  +0.9 ps hold on extracted wires (bank-R21). The inputs' hold budget
  counts on the top driving every bank input from a flip-flop, and each
  bank's `scan_out` changes no earlier than the 20 ps that the next bank's
  `scan_in` counts on (bank-S12). The bank outputs into the spine are held
  only by flat timing at the top (review RV-15, open there).
- The run register of the switched clock is now cleared while the power
  control's synchronizer of `pwr_sw_rst_n` shows the pin, so that a skew of
  two edges between the two synchronizers lets no edge into the drained
  domain (review RV-11, `make bench-skew`). The hold after the pin's
  release now clocks the domain on 15 edges, not 16.
- An independent review of the late changes found one serious fault, older
  than them (RV-13): if the gates' synchronizer of `pwr_sw_rst_n` shows the
  pin's fall two edges before the power control's, R0f takes R1's last
  word twice, so a result or event from the upper half can be counted
  twice. It is fixed in RTL: two VDD flops in the clamp area copy the
  segment gate's enable, and R0f loads zero after an edge that did not
  clock R1. The `power_skew_early` run (`make bench-skew-early`, in CI)
  forces that skew: it fails `reset_switched` on the RTL before the fix and
  passes after it.
- The top's timing model has no arcs to `scan_out`, which is constant with
  `scan_mode` held at 0 as the model is written (review RV-9).
- The switched clock now runs through a core reset while `pwr_sw_rst_n` is
  high, because an exact one-cycle-early enable would need the core reset at
  bank 7 in the same cycle. The specification says so; outside a core reset
  the gates' enable equals the former one in every bench cycle (a probe, not
  kept).
- Top IR on the routed top is 3.88% to 6.23% (top-S4), above the top's
  1.8%; closing it needs more VDD_SW bumps, less bank power (45.1 of the
  bank's 64.4 mW is its macros, with the 2.5 mW estimate each) or another
  split between the levels. 15 VDD bump sites east of the domain boundary land on
  no block metal, and the UPF does not name the 343 clamps as existing
  isolation cells.
- The band's buses fit only with part of them on M6 over the banks (review
  RV-1). Global routing finds room, but nothing in the flow asks for it.
- The top's scan shift simulation takes about 33 minutes on an idle
  machine (checks-S9), so its limit is an hour; beside other runs it did
  not finish within the former 40 minutes (checks-S8).
- The four-state check simulates the netlists with the kit's delay-free
  cell models and a 20 ps delay on each flip-flop's output, which stands
  for the clock-to-output time. Without it the clock tree's zero-delay
  buffer chains race, and it gave ten false mismatches (checks-X5).
- The top's timing model from `make views` is optimistic against the routed
  top: input setup and hold arcs by 51.0 to 69.9 ps at SS (views-V2), since
  `write_timing_model` leaves out the 5% derates (`doc/integration.rst`).
- Routing the bank takes 18.3 GB (bank-R19), and the top's detailed routing
  about 27 GB, so the two cannot route side by side on a 48 GB machine.
- The learn and event ports pay the derates on the whole insertion, since
  OpenSTA gives a port's reference register no reconvergence credit: about
  105 ps at the routed target of 1,053.7 ps (top-G22c). They are the worst
  endpoints after top-R26's tree. A registered `evt_ready` in front of the
  event output stage would give that port room, which is an RTL change.
- The top has no working ECO stage: the flavour ECO made top-R27 worse
  for a reason not found, and hold cells or repeaters after detailed routing
  would need the router again, which the flow has no step for.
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
    make bench-skew     the power_cycle run with the switched gates' reset
                        synchronizer two edges late (RV-11)
    make bench-skew-early
                        the reset_switched, power_cycle, sweep_reset and
                        sweep_copy runs with that synchronizer two edges
                        early (RV-13, fails before its fix)
    make model          the Murphi models (about 7 minutes)
    make bank-place     hrt_bank through placement (bank-final to GDS)
    make top-place      hrt_top through placement
    make checks         the project's own checks (they need both final databases)
    make signoff        both levels to GDS, sign-off of each, then the project's
                        checks on the final databases (the top's detailed
                        routing stops after pass 20 at the latest; six passes
                        and eight took 2 h 57 min on 8 threads in top-R27)
    make views          the hand-off views of both levels

The test command, which `.ci/run` calls, is `make ci`. It takes the bank
through global placement only, and the bank's floorplan check, early
sign-off and abstract read that database. A clean clone of e6218f0 with an
empty HOME and default settings passed it in 19 min 10 s on an otherwise idle
machine (mutants 28/30 and 20/20 in the bank, 29/30 and 19/20 at the top;
`power_skew` and `power_skew_early` passed). A clean clone of a39fb2e passed
in 20 min 15 s beside a whole
bank sign-off run on 8 threads (mutants unchanged, `power_skew` and
`power_skew_early` passed); the clone of f2c6e21 before it failed the
bank's early sign-off run on the inputs' budget window, which a39fb2e
fixed. A clean clone of 1a12caf with an
empty HOME and default settings passed it in 18 min 20 s on an otherwise
idle machine (mutants 28/30 and 20/20 in the bank, 29/30 and 19/20 at the
top; the `power_skew` run passed), and a clean clone of 9b558f4 in
14 min 16 s beside one two-thread job. A clean clone of 7ef6f25,
which still took the bank through detailed placement, needed 27 min 14 s.
The bench and mutant sign-off runs go beside the flow.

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
