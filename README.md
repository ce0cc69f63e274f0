# Zebu-HRT

The host-route and MAC binding table of an EVPN border switch, in ASAP7 at
1.1 GHz. It holds 8,192 IPv4 or IPv6 hosts in eight hardened banks
(`hrt_bank`, 64 `fakeram_256x128` macros) under one top level (`hrt_top`),
takes one lookup per cycle with a fixed latency of 10 cycles, learns with
EVPN mobility rules and duplicate detection, and keeps banks 4 to 7 on a
supply (VDD_SW) that the board can switch off.

![placed bank](doc/images/hrt_bank_placed.png)

The placed bank (run bank-R26): eight SRAMs in four columns, low words facing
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

The RTL changed after release 1.0 to mend four faults seen at the ports and
to meet the learn rate with the upper half off (`runs/rtl_faults.rst`):

- a table read that ends with error 1 no longer loads `TABLE_DATA0` to
  `TABLE_DATA7`;
- a register access that a core reset undoes just after the `clk_reg` side
  completed it is performed again after the reset, with no second `reg_ack`;
- a clearing sweep no longer waits for the learn queues, so table operations
  complete during an event stall;
- the aging walk follows the tick count and catches up, so it keeps its
  period through switched resets;
- with the upper half off, the event slot turns over banks 0 to 3 only and
  each of them takes the event credits of its upper twin.

A reviewer with no part in the change found seven faults in its first
version (design review RV-27 to RV-33), six of them fixed in the RTL and one
stated in the Interface. The bench gained six tests written from the
Interface, folded into the sign-off command's twelve runs. Four of them fail
on the RTL of 0e7c4f3 (tests-B1), the four-bank learn rate read 0.468 there,
and the sixth fails on copies of the RTL with the fixes of RV-27 and RV-28
undone; all pass on the mended RTL.

- **hrt_bank: SIGNOFF OPEN** on its new layout, bank-R26 (run bank-S15,
  a whole run with `--record`). Every check passes but port skew: slack in
  every mode (setup +5.8 ps at SS, hold +2.8 ps at FF), DRC, LVS, the
  routing rules, IR (0.54%), power (64.3 mW), the bench, coverage, mutants
  and the gate-level runs. Port skew misses by 8.4 ps on 14 result
  registers that the placer put up channel B, a row of `signoff/pending`.
  The run before it (bank-S14) also failed the record of the bank's figures,
  which bank-S15 renewed.
- **hrt_top: not laid out at the current RTL.** The last routed top is
  top-R27, of release 1.0's RTL, with its whole sign-off run top-S4 (SIGNOFF
  FAIL). Its misses stand in `signoff/pending` one item each, with figures:
  setup -218.4 ps at SS on the spine head to F1, hold -60.2 ps at SS and
  -39.9 ps at FF at the learn port, -80.3 ps at FF in scan shift at
  `rst_core_n`, slew on 143 pins, the scan outputs' port buffers, clock slew
  on `clk_reg` (83.6 ps against 60 ps) and static IR (3.88%, 6.23%, 5.32%
  against 1.8%).
  A top of the current RTL (top-R31) was started on the bank's new views and
  stopped in placement, when the working time ran short.
- Why the top misses. The far spine's one-cycle segments (spine head to F1
  about 620 um, F1 to bank 7, bank 7 to R1 about 520 um, R1 to R0f about
  630 um) and the head to bank 3 (580 um) run mostly on M2 and M4 at about
  1.08 ps/um, and each pays the derates on about 1 ns of clock with little
  reconvergence credit. Spending the spine's two reserve cycles on the far
  path was reviewed and shown not to close timing on its own (design review
  RV-23 to RV-26); its trial's global routing did not converge (top-R30).
- Flow fixes made after top-R27, not yet in a routed top: a port buffer on
  each scan output, no gate input swaps in the repairs, a port buffer for
  each load of the lookup, learn and event inputs, and the resets timed in
  the flow as in scan shift. With them top-R29 (b26aea5, release RTL) held
  hold in its tree stage (+2.2 ps) and read setup -197.6 ps and hold
  -41.2 ps after its route stage on global routes.

Closed: the RTL faults above and the learn rate with the upper half off
(0.700 learns a cycle in rotation, at least 0.545 at random, tests-B3 and
tests-L1); the bench, coverage and mutants at both levels on the current RTL
(bank-S14 and bank-S15 at the bank, and CI at both levels, ci-a81f551 and
ci-de2d5b4); every bank check but port skew on the new layout (bank-S15); CI
on fresh clones of a81f551 and de2d5b4. From release 1.0, at the top of that
RTL: DRC on the windows that the check draws, LVS, the routing rules,
equivalence, gate-level runs, crossings, port skew, power, the grid,
placement and the constraints checks (top-S4), and the hand-off views
(views-V2, views-V3).

Open: the top at the current RTL, which has not been laid out or signed off;
at the top of release 1.0 (top-S4 on top-R27), setup, hold, slew, the scan
outputs' port buffers, clock slew on `clk_reg` and static IR, each a row of
`signoff/pending`; the project's flat timing (-269.1 ps, -40.3 ps,
checks-T1) and clamp check (one clamp with swapped inputs, checks-U4) on
top-R27; the mutant survivors that no port can show; review findings RV-15
(at the top), RV-18, RV-20 to RV-23 and RV-32; port skew at the bank
(bank-S15); one clean `make signoff` from a checkout, which takes longer
than a working session here.

This README stands at de2d5b4, and the commits after it change only this
README and runs/. Its figures come from the runs that each table row names:
the bench and function checks on the current RTL, bank-R26 and its sign-off
runs bank-S14 and bank-S15 (from a checkout of dc0a06d, whose RTL and bench
are those of the layout; de2d5b4 changes only the bench's model), CI on
fresh clones of a81f551 (ci-a81f551, 31 min 37 s beside other runs) and
de2d5b4 (ci-de2d5b4, passed in 27 min 43 s, beside a sign-off run for its
first ten minutes), and from release 1.0 (commit 070fdea, tag `v1.0`)
top-R27, its sign-off run top-S4 and the project's checks on its final
netlists, and the views runs views-V2 and views-V3.

| Target | Measured | Run, commit |
|---|---|---|
| One lookup per cycle | 1.000 | bench `workload` in bank-S14, dc0a06d |
| Learns at one per two cycles | 0.676 per cycle (eight banks, mixed load); with the upper half off **0.700** in rotation over banks 0 to 3 (0.468 before the change), 0.545 to 0.556 at random | bench `workload` and `workload_upper_off` in bank-S14, dc0a06d; tests-B1; probe tests-L1 |
| Lookup latency at most 12 cycles | 10 | bench `workload` in bank-S14, dc0a06d |
| Bench, coverage, mutants (both levels) | pass: 18 tests in 12 runs, lines and branches 100% at the bank; mutants 28/30 and 20/20 at the bank (survivors 9 and 13), 29/30 at the top (survivor 9) | bank-S14, dc0a06d; CI ci-a81f551 |
| Bank cells (estimate 24,000) | 26,899 logic cells synthesized, 35,332 routed with buffers | bank-R26, 94f390d |
| Bank utilization 54% | 53.6% at the floorplan, 54.7% placed, 56.1% routed | bank-R26, 94f390d |
| Bank 1.4 times as tall as wide | 145.152 x 203.04 um (1.399) | bank-R12 |
| Bank placed setup at SS, 909 ps | +4.5 ps, hold +10.6 ps; after the tree +26.0 ps and +0.1 ps | bank-R26, 94f390d |
| Bank global route overflow | 0; with a four-entry event buffer 39 (bank-R25) | bank-R26, 94f390d |
| Bank sign-off, all three modes | **SIGNOFF OPEN**: every check passes but port skew, a pending row (bank-S15, with `--record`; bank-S14 failed on the record of the figures as well); bank-R21 of the release passed (bank-S11) | bank-S15 and bank-S14 on bank-R26, dc0a06d |
| Bank routed setup at SS, hold at FF (sign-off) | pass in every mode, worst setup +5.8 ps at SS, hold +2.8 ps at FF; before the ECO could speed up internal registers -10.0 ps at SS (bank-S13) | bank-S14, dc0a06d |
| Bank slew, clock slew, port skew | slew and capacitance pass; clock slew 36.1 ps; **port skew 53.9 ps** against 45.45 ps on 14 of 780 port registers in all_on and upper_off | bank-S14, dc0a06d |
| Bank DRC, LVS, routing rules, detailed-route violations | pass (DRC on 63 of 315 windows); 0 | bank-S14, dc0a06d |
| Bank static IR, share 0.6% | 0.54% on the worse rail (3.78 mV) at 64.3 mW | bank-S14, dc0a06d |
| SLVT at most 35% | bank 4.5% (routed, bank-R26), top 2.7% (placed), 5.5% after the tree | bank-R26; top-R19 |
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
- Three mutants survive (two in the bank's draw, one in the top's), and we
  found no port behaviour that the interface lets a test see for any of
  them: the learn queue's full check and the sweep's start in its done flag
  (in bank 4 at the top) act only on a LEARN beyond the credits or a SWEEP
  during a sweep, which the bank's interface rules out
  (`runs/bench_mutants.rst`).
- A register read whose `reg_ack` rises between edges *A* + 2 and *A* + 3 of a
  core reset can capture a mix of the old and the reset value (design review
  RV-32); the Interface leaves such read data undefined.
- The bank's result registers can be placed up the channels, away from its
  south edge, and then miss port skew (bank-R26); nothing in the flow yet
  keeps the port registers in the south band.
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
