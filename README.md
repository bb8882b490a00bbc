# Skomer-NOC ring fabric

Skomer-NOC is a GPU read-return ring fabric. It returns L2 read data from
eight slices to eight SM-cluster clients over two counter-rotating rings of
288-bit flits, and delivers every client's beats in tag order with tag
credits. The top level `ring_fabric` holds eight copies of one hardened
partition, `ring_stop`, with two turnaround stations, the age timebase, the
injection pause block and the APB register block. Each stop holds two ring
slots, an injector, two eject queues, a bank arbiter, a reorder buffer of
four `fakeram7_64x256` SRAMs and a drain, so the fabric carries 32 SRAMs. It
is built in ASAP7 for fclk at 1.1 GHz (909 ps at SS, 0.63 V, 100 C), with
APB on pclk at 100 MHz.

![Routed ring_fabric](runs/ring_fabric_run80.png)

The routed top of run 80 (842.2 x 279.5 um die), built on run 79's stop: two
rows of four stops around the spine, the south row at R180, with the
turnaround registers in the end columns.

**Status: both levels SIGNOFF PASS; the stop port budgets in context still
miss; release 1.0 not made.** The current layout round (runs 79 and 80,
`runs/layout_round_clock_route.rst`) routes the clock nets ahead of the
other nets in global routing, meets the stops' output budgets in the top's
repairs, trims the stop clock taps at both corners and swaps the input
buffers of stop inputs near their budgets to SLVT. On run 79's stop, `signoff
run signoff/ring_stop.toml --record` at commit 726d8de ended **SIGNOFF
PASS** with 28 checks passed: setup +0.2 ps at SS, hold +4.2 ps at FF in
both modes, static drop 0.410% on VDD and 0.388% on VSS, the port registers
within 14.7 ps of their mean. On run 80's top, built on that stop, `signoff
run signoff/ring_fabric.toml --record` at commit fb3959c ended **SIGNOFF
PASS** with 30 checks passed: setup +22.2 ps at SS, hold +8.4 ps at FF in
both modes, static drop 1.79% on VDD and 1.56% on VSS. Flat timing passes
in both modes at SS and FF, I/O included (+5.9 ps setup at SS, +8.2 ps hold
at FF), and every flat clock figure passes at SS and FF (stop pins within
9.2 ps, port registers within 32.4 ps of their mean at FF). One own check
still misses (`signoff/pending`): 59 of 74 budgets pass in the eight
contexts at SS (44 at FF), each class nearer its budget than in runs 67 and
68. Every miss is listed with its figure and cause in `signoff/pending`, the
attempts on each in `runs/closure_attempts.rst`, and the runs in
`runs/README.rst` and their records.

**RTL freeze: declared at commit e0fe0ab.** After it, six changes were
made, each for a report that names it: a duplicated destination compare in
each ring slot (run 5), one-hot read pointer copies in each eject queue
(run 10), a registered reset tree (runs 5 and 8) whose top branches take two
stages, so that every fclk register is reset and released on the same edge
as the stops' registers (specification, section 5.2), registered copies of
the lap-buffer grant in each eject queue (run 15, specification section
3.4), which change no cycle at the ports, and eject queues three deep by
default (specification, sections 1.3 and 7).

## Targets and results

Each figure names the run (table in `runs/README.rst`) that produced it.
Figures marked (estimate) rest on the SRAM's typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slowest client rate, uniform returns | at least 0.7 beats/cycle | 0.732 in random order (mean 0.758), 0.816 with every beat ready in request order | bench `+test=workload +seed=2`, sign-off of run 79 at 726d8de (seeds 1 to 16: 0.716 to 0.756) |
| Most laps of any flit, uniform returns | at most 2 | 2 in random order, 1 in request order; `LAP3` never set | same |
| Reference model at the chosen depth | at least 0.7, at most 2 laps | depth 3: 0.705 to 0.754 in random order and 0.749 to 0.771 in request order, no third lap in 100 seeds; depth 2: below 0.7 in 83 of 100 | `make -C model laps` at 67d6cf0 (specification, section 7) |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff` mutants, sign-off of runs 79 and 80 |
| Stop setup and hold, routed | met at SS and FF | met: setup +0.2 ps at SS, hold +4.2 ps at FF, both modes (estimate); SIGNOFF PASS | run 79, `signoff` at 726d8de (run 76: +3.6 ps, +4.2 ps) |
| Stop clock, pin to flops, routed | about 200 ps, at most 220 ps | 263.2 to 264.5 ps mean over the eight stops at SS, late (171.0 to 171.7 ps at FF) | `make clock-figures` on runs 79 and 80 (runs 76 and 78: 271.8 to 273.5 ps) |
| Stop flop spread, routed | within 30 ps | 42.8 ps at SS, 35.0 ps at FF | same (runs 76 and 78: 60.0 ps, 76.4 ps) |
| Stop SRAM clock pins | 20 to 40 ps before the flop mean | 22.4 to 57.7 ps before at SS | same (runs 76 and 78: 23.9 to 59.1 ps) |
| Stop port registers, routed | within 45.45 ps of the mean arrival | within 14.7 ps at the worst corner (SS) | run 79, `signoff` clocks (run 76: 43.2 ps at FF) |
| Top setup and hold, routed, stop views | met | sign-off: setup +22.2 ps at SS, hold +8.4 ps at FF in both modes (flow: +21.9 ps, +7.8 ps), on views with the stop's own derates in their checks | run 80 on run 79's stop (run 78: +21.0 ps, +3.9 ps) |
| Scan enable tree, shift mode | met at SS and FF | stop: hold +5.0 ps at FF in the flow after one delay cell, sign-off's shift hold met; top: setup +5,799.1 ps at the stops' pins, hold +73.3 ps at its flops and +213.6 ps at the stops' pins; flat: shift mode met at SS and FF | runs 79 and 80, the flows' reports and `make flat-timing` |
| Top stop clock pins | within 10 ps at SS and FF | 6.6 ps at SS, 9.2 ps at FF (flat) | `make clock-figures` on runs 79 and 80 (runs 76 and 78: 4.5 ps, 10.6 ps) |
| Flat setup and hold, both levels, both modes | met | met in every class, both modes, SS and FF: I/O setup +5.9 ps at SS, I/O hold +8.2 ps at FF, hold inside the stops +4.2 ps at FF | `make flat-timing` on runs 79 and 80 (runs 76 and 78: I/O setup +3.7 ps; runs 67 and 68: -19.6 ps setup, -6.6 ps hold) |
| Clock insertion, top port to any pin, flat | at most 595 ps | 579.8 ps at SS, 391.2 ps at FF | `make clock-figures` on runs 79 and 80 (runs 76 and 78: 557.8 ps) |
| Skew over all partitions and the top, flat | at most 100 ps | 91.1 ps at SS, 62.0 ps at FF | same (runs 76 and 78: 93.6 ps, 99.6 ps) |
| Stop port budgets in eight contexts | 74 of 74 | 59 of 74 at SS, 44 of 74 at FF | `make budget-contexts` on runs 79 and 80 (55 and 46 on runs 76 and 78, 54 and 44 on runs 67 and 68) |
| Hold buffers | at most 10% of cell area | 2.87% stop (1,868 cells), 0.44% top (86 cells), every hold-repair cell of the flow counted | `make check-hold-area`, `check-hold-area-top`, runs 79 and 80 |
| SLVT share of cells | at most 28% | 1.0% stop, 14.4% top (2,097 of its 2,111 SLVT cells are the input buffers of stop inputs near their budgets) | `make check-vt`, runs 79 and 80 |
| Static IR drop | 0.5% stop, 2.5% top, 3% in all | stop 0.410% on VDD and 0.388% on VSS (run 79); top 1.79% on VDD and 1.56% on VSS (run 80); 2.20% in all on VDD | `signoff` ir |
| Die area at 52% of the scan netlist | stop 24,230 um2, fabric 237,700 um2 (1% for rounding) | stop 23,991.0 um2, fabric 235,348.3 um2 | `signoff` goals, runs 79 and 80 |

## Own checks

The project's own checks cover what `signoff` does not measure. Each is
seen to fail on a bad input (the `-bad` target, run in CI where it is
marked so).

| Check | Target | Bad input | Result | Run |
|---|---|---|---|---|
| Floorplan and scan order of the placed stop | `make check-floorplan` | `check-floorplan-bad` (CI) | 21 passed, 0 failed | run 71, whose placement runs 76 and 79 keep, and CI |
| Four-state reset simulation | `make check-xstate` | `check-xstate-bad` (CI) | 11 passed, 0 failed | run 71, as above, and CI |
| Scan shift, stop, four chains | `make check-scan` | `check-scan-bad` (CI) | 13 passed, 0 failed on the routed stop | run 79 |
| Scan shift, top, 34 chains through the stops | `make check-scan-top` | `check-scan-top-bad` | 103 passed, 0 failed | run 80 with run 79's stop |
| SLVT share | `make check-vt`, `check-vt-top` | `check-vt-bad` | pass, 1.0% at the stop and 14.4% at the top | runs 79 and 80 |
| Hold-buffer area, every hold-repair cell (`holdN`, `mend_hold_N`, `fix_hold_N`, `stop_hold_N`, `scan_hold_N`) | `make check-hold-area`, `check-hold-area-top` | `check-hold-area-bad` (delay cells under all five names, 12.68%) | pass, 2.87% at the stop and 0.44% at the top | runs 79 and 80 |
| Flat timing, SS and FF, both modes | `make flat-timing` | `flat-timing-bad` | 8 passed, 0 failed in each of the four runs (functional and shift mode, SS and FF) | runs 79 and 80 |
| Flat clock insertion, skew and stop pins | `make clock-figures` | `clock-figures-bad` | SS: 7 passed (insertion 579.8 ps, skew 91.1 ps, stop pins 6.6 ps, port registers 21.5 ps); FF: 7 passed (insertion 391.2 ps, skew 62.0 ps, stop pins 9.2 ps, port registers 32.4 ps) | runs 79 and 80 |
| Stop port budgets in all eight contexts | `make budget-contexts` | `budget-contexts-bad` | 59 of 74 at SS, 44 of 74 at FF | runs 79 and 80 |
| Hand-off views and manifest | `make handoff` | `handoff-bad` | all 14 views and the manifest written in 234 s (beside other runs) | runs 79 and 80 |

## Building

The repository builds from its own checkout with the tools installed on the
machine: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The Murphi models need
`rumur` (Debian package). The project's sign-off is the machine's `signoff`
command, which the project needs and does not contain.

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: runs `make ci` |
| `make ci` | Function checks of both levels (lock, design, bench, coverage, mutants), the stop through placement, early sign-off of both levels, the floorplan, scan shift and reset checks |
| `make bench` | The testbench's twelve runs on the RTL through `signoff` |
| `make model` | Both Murphi models and the reference-model figures (outside CI) |
| `make stop-place` | `ring_stop` through synthesis, scan, floorplan, power grid and placement |
| `make stop-grt` | `ring_stop` through clock tree, global route and the repair on its parasitics (`6_grt.odb`) |
| `make stop-reroute` | `ring_stop` through the detailed route and the repair of the routed stop (slew, capacitance and hold on the extracted wires, the router's markers), with the changed nets routed again (`6_reroute.odb`) |
| `make stop-gds stop-views` | `ring_stop` through the repair, the port-spread swaps (judged at SS and FF) and threshold swaps, the second repair round (`6_reroute2`, which splits the nets still over the slew limit and pads the `scan_en` tree for hold in the shift mode), a second pass of the threshold swaps (`6_eco2`) and the finish to GDS, and its views |
| `make stop-fix` | Repair of the routed stop on its extracted wires, with only the changed nets routed again (outside the chain and CI; last run as runs 42 and 43 with the flow of commit cb86cb2, `runs/ring_stop_held_route.rst`) |
| `make stop-straps` | M5 strap pairs added to the routed stop where the flow's static drop is highest (outside the chain and CI, same commit and record) |
| `make top-place` | `ring_fabric` through placement on the stop's abstract |
| `make top-reroute` | `ring_fabric` through clock tree and routing, and the stage on the routed block (`6_reroute`, `flow/top_reroute.tcl`) that balances the top's own clock branches again on the extracted wires, repairs setup with the stops' input budgets and hold at FF, and routes the changed nets again |
| `make top-gds` | `ring_fabric` through that stage and the finish (which swaps the input buffers of stop inputs near their budgets to SLVT) to GDS, on stop views whose setup and hold checks carry the stop's own 5% derates (`VIEW_OCV=1`, the default) |
| `make top-gds VIEW_OCV=0` | The same on views without the stop's derates in their checks, as up to run 74 (not signed off on this round) |
| `make handoff` | Every view of both levels and a manifest, from the final databases |
| `make signoff` | Every level rebuilt to GDS, both `signoff` runs and every own check |

Each stage writes a database under `build/` and reruns only when the content
of its inputs changes. The stop places on 4 threads, builds its tree and
global route on 3, routes on 12 and runs its repair rounds and finish on 8;
the top runs on 6, and its routed stage on 8. From an empty build folder
run 71 took 1 h 45 min for the stop: 5 min to placement, 5 min for the tree,
13 min for the global-route stage, 28 min for the detailed route, 28 min for
the first repair round, 2 min for the ECO stage, 16 min for the second
repair round and 4 min for the finish, GDS and views. Run 79 took 5 min for
the tree, 9 min for the global-route stage (the clock nets routed first),
19 min for the detailed route, 25 and 12 min for the repair rounds and 2 min
for each ECO pass. The top took 51 min from its abstracts to GDS (run 80),
32 min of it in the route stage and 9 min in the routed stage. The stop's
sign-off took 20 min on 6 jobs (run 79) and the top's 43 min on 10 jobs
(run 80), each beside other runs. `make signoff` runs the whole sequence
from an empty build folder, and has not been run on this round.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench and the SRAM simulation model |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `scripts/` | The project's own checks and the CI driver |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run records and pictures |
| `tests/cases/` | Bad inputs that each own check must fail on |
