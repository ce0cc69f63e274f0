# Zebu-HRT

The host-route and MAC binding table of an EVPN border switch, in ASAP7 at
1.1 GHz. It holds 8,192 IPv4 or IPv6 hosts in eight hardened banks
(`hrt_bank`, 64 `fakeram_256x128` macros) under one top level (`hrt_top`),
takes one lookup per cycle with a fixed latency of 10 cycles, learns with
EVPN mobility rules and duplicate detection, and keeps banks 4 to 7 on a
supply (VDD_SW) that the board can switch off.

![placed bank](doc/images/hrt_bank_placed.png)

The placed bank (run bank-R30): eight SRAMs in four columns, low words facing channel A and high words facing channel B,
a routing corridor between the middle columns, ports on the south edge. The
routed top (run top-R36, its cells): the port units in the west block's
south-east corner, the spine band under the eight banks holding only the
spine, the clamps mid-strip. Both
pictures are drawn by `flow/lib/layout_image.tcl`.

![routed top](doc/images/hrt_top_routed.png)

## Release 1.0

Release 1.0 is commit 070fdea (merged into main at 065008b). It hands over
bank-R21 and top-R27 with their views from `make views` (run views-V2) and
the integration notes of that time. It is **not signed off**: the bank is,
the top is not. `runs/release.rst` says how each database was made and
gives the sign-off runs behind it.

## Status

The RTL changed after release 1.0 to mend faults seen at the ports and to
meet the learn rate with the upper half off (`runs/rtl_faults.rst`,
`runs/aging_and_read_capture.rst`):

- a table read that ends with error 1 no longer loads `TABLE_DATA0` to
  `TABLE_DATA7`;
- a register access that a core reset undoes just after the `clk_reg` side
  completed it is performed again after the reset, with no second `reg_ack`,
  and a read is acknowledged only after the watch for that reset, from data
  that the `clk_reg` side holds, so its data are never taken as they change;
- a clearing sweep no longer waits for the learn queues, so table operations
  complete during an event stall;
- the aging walk follows the tick count and catches up, and its pointer is
  kept through a switched reset, so no timing of switched resets leaves a
  position unvisited;
- after a switched reset with the upper half in use, banks 4 to 7 revisit
  every position with the ticks that the top counted during the reset and
  close every window that those ticks show to have wrapped, before they take
  a learn again, so a window is judged by its true age however long the
  reset was held;
- with the upper half off, the event slot turns over banks 0 to 3 only and
  each of them takes the event credits of its upper twin.

Independent reviews of these changes found 18 faults (design review RV-27
to RV-44), all fixed in the RTL. Each change has bench tests written from the
Interface by engineers who did not write the RTL. The run records say which
of them fail on the RTL before its mend and which on copies of the RTL with
one rule broken; `aging_sweep_round` kills neither of the two mutants that it
was written for (`runs/rtl_faults.rst`, `runs/long_reset_aging.rst`,
`runs/bench_mutants.rst`).

- **hrt_bank: signed off at the current RTL (SIGNOFF PASS).** Bank-R31 is
  the bank from synthesis on the RTL of cdda4e2 with the flow of d706acc,
  6 threads: bank-R30 built again, with the same figures at every stage.
  Its whole sign-off run bank-S22 passes 28 checks: setup +9.2 ps at SS and
  hold +4.7 ps at FF in every mode, static IR 0.51% against the bank's 0.6%
  share, clock slew 37.3 ps, port skew 23.9 ps, DRC and router violations 0,
  64.8 mW. The release's bank-S17 had +15.9 ps of setup and 58.4 ps of
  clock slew. The tree stage puts a repeater halfway on every clock builder
  buffer's input wire longer than 60 um (25 in the bank), and the route
  stage runs a second hold pass with 20 ps of setup margin
  (`runs/long_reset_aging.rst`).
- **hrt_top: laid out at the current RTL, not signed off.** Top-R36 is the
  top from synthesis on the RTL of cdda4e2 with bank-R31's abstract and
  views, 12 threads, 4 h 27 min: placed -1.7 ps (hold -4.6 ps), after the
  tree -119.7 ps, on the global routes after the route stage's repairs
  -185.8 ps and hold -54.1 ps with 0 overflow, detailed routing 0
  violations after 8 passes, and the flow's route and finish report
  -176.4 ps and hold -5.8 ps. Its whole sign-off run top-S6 had not ended
  when this was written (its DRC and other layout checks were still
  running). Of its checks that had ended, slack, electrical, clocks (port
  skew) and ir miss, macros and clocks also failed on stale pending rows
  (removed), and lock, size, structure, design, crossings, placement,
  equivalence, bench, coverage, the RTL checks, parasitics, corners, power,
  the gate-level runs, mutants, LVS, sdc and constrained pass. Setup misses by 300.6 ps at SS from bank 7 into R1 (release
  top-S4: -218.4 ps) and hold by 53.5 ps at FF from `evt_ready` into
  `u_evq/pop` (top-S4: -39.9 ps), with 146 slew pins (top-S4: 143) and
  port skew of 51.1 ps at TT at the learn port (top-S4: pass). Each
  miss is a row of `signoff/pending` with its cause, and
  `runs/current_rtl_layout.rst` gives the causes against the release.
- Why the top misses. The far spine's one-cycle segments (spine head to F1
  about 620 um, F1 to bank 7, bank 7 to R1 about 520 um, R1 to R0f about
  630 um) and the head to bank 3 (580 um) run mostly on M2 and M4 at about
  1.08 ps/um, and each pays the derates on about 1 ns of clock with little
  reconvergence credit. Spending the spine's two reserve cycles on the far
  path was reviewed and shown not to close timing on its own (design review
  RV-23 to RV-26); its trial's global routing did not converge (top-R30).
  Hold misses at the event port, where `evt_ready`'s input counts from a
  reference register that the balance chains clock early at FF, and its
  setup leaves the hold repair no room.

Closed: the RTL faults above and the learn rate with the upper half off
(0.700 learns a cycle in rotation, at least 0.545 at random, tests-B3 and
tests-L1); the bank's sign-off at the current RTL in all three modes
(bank-S22 on bank-R31, SIGNOFF PASS); the bench, coverage and mutants of
both levels on the current RTL (bank-S22, top-S6, ci28 to ci30); the top's
layout at the current RTL to GDS with 0 router violations (top-R36); at the
top, equivalence, the gate-level runs, crossings, power, placement, the
RTL checks, LVS, clock slew and the constraints checks that top-S6 had
ended; the project's floorplan and clamp checks, the four-state runs on the
RTL and after reset, and the bank's scan shift (4 chains, 5,729 flops) on
top-R36's and bank-R31's final databases (checks-C3); the hand-off views of both levels from them
(views-V5); CI on a fresh clone with an empty HOME: every step passes on
8064926, the last commit that changes what CI runs (ci32).

Open: the top's sign-off. Top-S6 misses setup, hold, slew and port skew,
and static IR (4.21%, 8.73% and 5.65% against 1.8%), and its DRC, routing,
grid, exceptions and levels checks had not ended when this was written.
`signoff/pending` holds each miss with its figure and cause; its IR rows,
written before top-S6's ir check ended, still give top-S5's figures. CI's time on 8064926 is open too: ci32 took
25 min 3 s beside the top's sign-off, over the 20-minute aim, and was not
repeated on an idle machine (c2d8936, which differs from it only in
`signoff/pending`, took 13 min 20 s idle in ci30). Also open: the project's flat timing and scan shift on
top-R36 (see the table), the mutant survivors (`signoff/pending`), review
findings RV-15 (at the top), RV-18 and RV-20 to RV-23, and one clean
`make signoff` from a checkout, which takes longer than a working session
here (top-R36 alone took 4 h 27 min from synthesis on 12 threads).

The RTL is that of cdda4e2, and CI's last run is named in the Use section. The figures come from the runs that each
table row names. Bank-R31, bank-S22, top-R36, top-S6, checks-C3 and views-V5
ran at 70f5067 or 4132601, which have the flow and RTL of cdda4e2 and
ac4b474. Rows that name an earlier run say so.

| Target | Measured | Run, commit |
|---|---|---|
| One lookup per cycle | 1.000 | bench `workload` in bank-S21, eafa019 |
| Learns at one per two cycles | 0.682 per cycle (eight banks, mixed load); with the upper half off **0.701** in rotation over banks 0 to 3 (0.468 before its change), 0.545 to 0.556 at random | bench `workload` and `workload_upper_off` in bank-S21, eafa019; tests-B1; probe tests-L1 |
| Lookup latency at most 12 cycles | 10 | bench `workload` in bank-S21, eafa019 |
| Bench, coverage, mutants (both levels) | pass: 25 tests in 12 runs and the `read_capture` build; bank lines 99.5%, branches 99.5%, mutants 27/30 and 19/20 (survivors 11, 14 and 24 and, in the control draw, 92; 24 and 92 in the round after a switched reset); top lines 99.2%, branches 98.3%, mutants 29/30 and 19/20 (survivor 9 and, in the control draw, 109) | ci28, 76878c9 |
| Bank cells (estimate 24,000) | 27,385 logic cells synthesized, 35,303 routed with buffers | bank-R30, cdda4e2 |
| Bank utilization 54% | 53.8% at the floorplan, 54.8% placed, 56.0% routed | bank-R30, cdda4e2 |
| Bank 1.4 times as tall as wide | 145.152 x 203.04 um (1.399) | bank-R12 |
| Bank placed setup at SS, 909 ps | -1.6 ps (TNS -2 ps), hold +10.4 ps; after the tree, with 25 repeaters on long leaf wires and 19 port registers moved to leaf nets near the mean, +43.7 ps and +2.5 ps; routed, on estimates, +45.2 ps and +2.5 ps | bank-R30, cdda4e2 |
| Bank global route overflow, detailed-route violations | 0, 0 | bank-R30, cdda4e2 |
| Bank sign-off, all three modes | **SIGNOFF PASS**, 28 checks (bank-S21 on bank-R30); the release's bank-R27: SIGNOFF PASS, 27 checks (bank-S17) | bank-S21, eafa019; bank-S17, 30c6b7b |
| Bank routed setup at SS, hold at FF (sign-off) | pass in every mode, worst setup +9.2 ps at SS, hold +4.7 ps at FF (bank-S17 on bank-R27: +15.9 ps, +5.0 ps) | bank-S21, eafa019 |
| Bank slew, clock slew, port skew | slew and capacitance pass; clock slew 37.3 ps against 60 ps at TT (bank-S17: 58.4 ps); port skew 23.9 ps against 45.45 ps | bank-S21, eafa019 |
| Bank DRC, LVS, routing rules, detailed-route violations | pass (DRC: 0 violations, 20,164 markers in the rules that stock blocks break, on 63 of 315 windows); 0 | bank-S21, eafa019 |
| Bank static IR, share 0.6% | 0.51% on the worse rail (3.56 mV) at 64.8 mW (bank-R28: 0.72% and 0.83%) | bank-S21, eafa019 |
| SLVT at most 35% | top 7.4%, bank 4.8%, both routed | checks-C3 on top-R36 and bank-R31, 4132601 |
| Top placed setup at SS, goal -45 ps | -1.7 ps (TNS -2 ps), hold -4.6 ps | top-R36, 70f5067 |
| `pwr_clamp` bound 0.9 ns (DR-9) | met by 18.4 ps after the tree (report at the tree stage) | top-R14, 0353513 |
| Top cells (estimate 16,000) | 21,958 logic cells synthesized, 33,533 placed, 36,553 routed | top-R36, 70f5067 |
| Top strip six times as long as tall, channels at most 10 um | 1,459.4 x 251.1 um (5.81), 8.02 um; pins, layers, SLVT and domain checks pass on the final databases | checks-C3 on top-R36 and bank-R31, 4132601 |
| Top global route overflow | **0**; after the route stage's balance, repairs and incremental routing **setup -185.8 ps**, **hold -54.1 ps**, 10 slew violators | top-R36, 70f5067 |
| Top clock tree | trunk, pin at the middle of the south edge, groups balanced at SS: after the tree **setup -119.7 ps** (TNS -60.7 ns), hold -5.1 ps | top-R36, 70f5067 |
| Top detailed routing | **0 violations after eight passes** (21,875 after the first), 2 h 08 min on 12 threads | top-R36, 70f5067 |
| Top routed setup and hold (sign-off) | setup **-300.6 ps at SS** in all_on and upper_off (bank 7 to R1; 2,338 of 19,297 endpoints), -84.2 ps at TT, FF passes; hold **-53.5 ps at FF**, -50.0 ps at TT and -33.1 ps at SS in every mode at `evt_ready` into `u_evq/pop` (212 endpoints at FF); release top-S4: -218.4 ps, -39.9 ps | top-S6 on top-R36, 4132601; top-S4 on top-R27, 3824239 |
| Top DRC, LVS, routing rules | LVS passes; DRC and the routing rules had not ended in top-S6 when this was written (on the earlier RTL, top-S5 on top-R32 passed both, DRC 0 violations) | top-S6 on top-R36, 4132601; top-S5, 944b0e2 |
| Top static IR, share 1.8% | **4.21% VDD, 8.73% VDD_SW, 5.65% VSS** (VDD_SW and VSS worst at `u_seg_hi` cells by the domain boundary in the spine band, as in top-S5); release top-S4: 3.88%, 6.23%, 5.32% | top-S6 on top-R36, 4132601 |
| Top slew, clock skew at ports | **146 pins over 320 ps** at SS (worst 941 ps at `wire46192/A`), 91 at TT, 78 at FF (release top-S4: 143); **port skew 49.5 ps at SS, 51.1 ps at TT, 49.7 ps at FF** against 45.45 ps, led by the learn port's `count_q[0]` (release: pass); clock slew passes, `clk_reg`'s tree included (top-S5: 84.9 ps) | top-S6 on top-R36, 4132601 |
| No unclamped switched-to-VDD net | pass: 343 of 343 switched nets reach only clamp A inputs, 343 clamps enabled by the clamp synchronizer's second flop, 5 of 5 switched chain outputs clamped | checks-C3 on top-R36 final, 4132601 |
| Four-state run with the switched domain unknown | RTL: every output known, 33 lookups, 20 learns and 4 table reads match; after reset on the final netlists: every output known from edge E+14, 28 lookups, 1 learn and 1 table read match; the final netlists with the switched domain unknown had not ended when this was written | checks-C3 on top-R36 and bank-R31, 4132601 |
| Scan shift through every chain | had not ended when this was written (checks-C2 on top-R32, earlier RTL: 11 of 11 chains, 53,403 flops) | checks-C3 on top-R36 and bank-R31, 4132601 |
| Flat timing across both levels | all_on setup **-310.0 ps** at SS (bank 7 into R1); the hold corner and the other modes had not ended when this was written (release checks-T1: -269.1 ps, -40.3 ps) | checks-C3 on top-R36 and bank-R31, 913d534 |
| Hand-off views of both levels | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode, from top-R36 and bank-R31 (the model not compared with the routed top) | views-V5, 70f5067 and 4132601 |
| `signoff --early` | pass in CI on both levels | CI ci20 on f39b375 |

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
- The bank's timing margins are thin: sign-off reads +9.2 ps setup and
  +4.7 ps hold (bank-S22). The inputs' hold budget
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
- Top IR on the routed top-R36 is 4.21% to 8.73% (top-S6), above the top's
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
- The top's ECO stage only renames nets that share a name with an instance
  (242 on top-R32, added by the port buffer split). The flavour ECO made
  top-R27 worse for a reason not found, and hold cells or repeaters after
  detailed routing would need the router again, which the flow has no step
  for.
- Mutants survive in the sign-off command's draws (listed with their
  reasons in `signoff/pending`). For the learn queue's full check and the
  sweep's start in its done flag (in bank 4 at the top) we found no port
  behaviour that the interface lets a test see: they act only on a LEARN
  beyond the credits or a SWEEP during a sweep, which the bank's interface
  rules out (`runs/bench_mutants.rst`). For two in the round after a
  switched reset no test was found.
- The bank's port registers are held near their mean clock arrival by
  moving their clock pins to other leaf nets after the tree, which lengthens
  those nets (bank clock slew 37.3 ps at TT against 60 ps, bank-S22).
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
    make bench-capture  the reset_core_window and reset_core runs with a check
                        of the read data that the clk_reg side captures
                        across a core reset (RV-32, fails before its fix)
    make model          the Murphi models (about 7 minutes)
    make bank-place     hrt_bank through placement (bank-final to GDS)
    make top-place      hrt_top through placement
    make checks         the project's own checks (they need both final databases)
    make signoff        both levels to GDS, sign-off of each, then the project's
                        checks on the final databases (the top's detailed
                        routing stops after pass 20 at the latest; eight
                        passes took 2 h 08 min on 12 threads in top-R36)
    make views          the hand-off views of both levels

The test command, which `.ci/run` calls, is `make ci`. It takes the bank
through global placement only, and the bank's floorplan check, early
sign-off and abstract read that database. The last commit that changes
what CI runs is 8064926 (`signoff/pending`). A clean clone of it with an
empty HOME passed `.ci/run` in 25 min 3 s beside the top's sign-off run and
checks (ci32); c2d8936 passed in 13 min 20 s on an idle machine (ci30).
Later commits change only the README and runs/. The bench and mutant sign-off runs go beside the flow.

## Hand-off views

`make views` writes the views of each level from its final database into
`build/views/hrt_top/` and `build/views/hrt_bank/`. `make signoff` builds them
before its sign-off runs; `VIEWS_TOP_RESULTS` and `VIEWS_BANK_RESULTS` name
another results folder (with `6_final.odb`, `.v` and `.gds`) to take them from.

The current hand-off views are run views-V5: `make bank-views` and
`make top-views` at 70f5067 and 4132601, which have the same flow and RTL
(that of cdda4e2), from
bank-R31's and top-R36's final databases, 2 threads each. The top is not
signed off, and its views carry the misses listed above. The top's model
was not compared with the routed top (`make views-report` was not run on
them), and the integration notes still give release 1.0's figures.
Release 1.0's views are views-V2 on bank-R21 and top-R27.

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
