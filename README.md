# Zebu-HRT

The host-route and MAC binding table of an EVPN border switch, in ASAP7 at
1.1 GHz. It holds 8,192 IPv4 or IPv6 hosts in eight hardened banks
(`hrt_bank`, 64 `fakeram_256x128` macros) under one top level (`hrt_top`),
takes one lookup per cycle with a fixed latency of 10 cycles, learns with
EVPN mobility rules and duplicate detection, and keeps banks 4 to 7 on a
supply (VDD_SW) that the board can switch off.

![placed bank](doc/images/hrt_bank_placed.png)

The placed bank (run bank-R7): eight SRAMs in four columns facing two logic
channels, ports on the south edge.

## Status

The design is **not signed off**. RTL, testbench, models, constraints and the
flow through placement are in place at both levels; clock trees, routing, GDS
and a whole `signoff run` are not done yet. Open items are listed in
`signoff/pending`.

| Target | Measured | Run, commit |
|---|---|---|
| One lookup per cycle | 1.000 | bench `workload`, 2e708cd |
| Learns at one per two cycles | 0.763 per cycle | bench `workload`, 2e708cd |
| Lookup latency at most 12 cycles | 10 | bench `workload`, 2e708cd |
| Bench, coverage, mutants (both levels) | pass; mutants 29/30 and 19/20 (top), 26/30 and 19/20 (bank) | `signoff --only lock,design,bench,coverage,mutants`, 2e708cd |
| Bank placed setup at SS, 909 ps | -1.3 ps (TNS -2 ps), hold +3.6 ps | bank-R7, 2e708cd |
| Bank cells (estimate 24,000) | 28,806 logic cells placed, 35,027 with buffers | bank-R7, 2e708cd |
| Bank utilization 54% | 55.9% | bank-R7, 2e708cd |
| SLVT at most 35% | bank 0.6%, top 0.0% | bank-R7; top-R7 |
| Top placed setup at SS | **-975 ps**, open | top-R7, c74141e |
| Top cells (estimate 16,000) | 19,876 logic cells synthesized | top-R7, c74141e |
| Top strip six times as long as tall, channels at most 10 um | 1,459.4 x 240.3 um (6.07), 8 um | top-R7 |
| No unclamped switched-to-VDD net | 343 of 343 nets clamped (synthesized netlist) | `check_unclamped`, df46245 |
| Four-state run with the switched domain unknown | pass on RTL and synthesized netlist | `check_switched_x`, df46245 |
| `signoff --early` | PARTIAL (pass) on both levels | bank-R7 database; top synthesized netlist |
| Static IR, DRC, LVS, routed timing in all modes | not run | |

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
    make bank-place     hrt_bank through placement
    make top-place      hrt_top through placement
    make checks         the project's own checks
    make signoff        both levels to GDS and sign-off (not yet complete)

The test command, which `.ci/run` calls, is `make ci`.

## Documents

`doc/` holds the specification, the interface, the design review table, the
model-checking notes and the integration notes (`make docs`).
