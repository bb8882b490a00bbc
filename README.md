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

![Routed ring_fabric](runs/ring_fabric_run78.png)

The routed top of run 78 (842.2 x 279.5 um die), built on run 76's stop: two
rows of four stops around the spine, the south row at R180, with the
turnaround registers in the end columns.

**Status: both levels SIGNOFF PASS; the project's own clock and budget
checks still miss; release 1.0 not made.** The current layout round (runs
75 to 78, `runs/layout_round_hold_ir.rst`) mends the top's hold at FF, the
stop's static drop and the flat I/O timing that the previous round (runs 71
to 74) lost. On run 76's stop, `signoff run signoff/ring_stop.toml --record`
at commit 9739d66 ended **SIGNOFF PASS** with 28 checks passed: setup +3.6
ps at SS, hold +4.2 ps at FF in both modes, static drop 0.403% on VDD and
0.388% on VSS, the port registers within 43.2 ps of their mean. On run 78's
top, built on that stop, `signoff run signoff/ring_fabric.toml --record` at
commit 01c03e0 ended **SIGNOFF PASS** with 30 checks passed: setup +21.0
ps at SS, hold +3.9 ps at FF in both modes, static drop 1.80% on VDD and
1.57% on VSS. Flat timing passes in both modes at SS and FF, I/O included
(+3.7 ps setup at SS, +9.2 ps hold at FF). Two own checks still miss
(`signoff/pending`): at FF the stops' clock pins lie within 10.6 ps against
10 ps and the port registers within 48.7 ps of their mean against 45.4 ps,
and 55 of 74 budgets pass in the eight contexts at SS (46 at FF), with the
status outputs 3.6 ps further over their budget than in runs 67 and 68.
Every miss is listed with its figure and cause in `signoff/pending`, the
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
| Slowest client rate, uniform returns | at least 0.7 beats/cycle | 0.732 in random order (mean 0.758), 0.816 with every beat ready in request order | bench `+test=workload +seed=2`, sign-off of run 76 at 9739d66 (seeds 1 to 16: 0.716 to 0.756) |
| Most laps of any flit, uniform returns | at most 2 | 2 in random order, 1 in request order; `LAP3` never set | same |
| Reference model at the chosen depth | at least 0.7, at most 2 laps | depth 3: 0.705 to 0.754 in random order and 0.749 to 0.771 in request order, no third lap in 100 seeds; depth 2: below 0.7 in 83 of 100 | `make -C model laps` at 67d6cf0 (specification, section 7) |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff` mutants, sign-off of runs 76 and 78 |
| Stop setup and hold, routed | met at SS and FF | met: setup +3.6 ps at SS, hold +4.2 ps at FF, both modes (estimate); SIGNOFF PASS | run 76, `signoff` at 9739d66 (run 73: +3.5 ps, +4.1 ps) |
| Stop clock, pin to flops, routed | about 200 ps, at most 220 ps | 271.8 to 273.5 ps mean over the eight stops at SS, late (179.8 to 180.7 ps at FF) | `make clock-figures` on runs 76 and 78 (runs 73 and 74: 275.4 to 276.8 ps) |
| Stop flop spread, routed | within 30 ps | 60.0 ps at SS, 76.4 ps at FF | same (runs 73 and 74: 61.3 ps, 83.5 ps) |
| Stop SRAM clock pins | 20 to 40 ps before the flop mean | 23.9 to 59.1 ps before at SS | same (runs 73 and 74: 26.1 to 54.3 ps) |
| Stop port registers, routed | within 45.45 ps of the mean arrival | within 43.2 ps at the worst corner | run 76, `signoff` clocks (run 73: 44.5 ps at FF) |
| Top setup and hold, routed, stop views | met | sign-off: setup +21.0 ps at SS, hold +3.9 ps at FF in both modes (flow: +21.3 ps, +4.2 ps), on views with the stop's own derates in their checks | run 78 on run 76's stop (run 74: +9.2 ps, -1.1 ps) |
| Scan enable tree, shift mode | met at SS and FF | stop: hold +8.9 ps at FF in the flow after one delay cell, sign-off's shift hold met; top: setup +5,811.6 ps at the stops' pins, hold +71.8 ps at its flops and +212.5 ps at the stops' pins; flat: shift mode met at SS and FF | runs 76 and 78, the flows' reports and `make flat-timing` |
| Top stop clock pins | within 10 ps at SS and FF | 4.5 ps at SS, 10.6 ps at FF (flat), a miss at FF | `make clock-figures` on runs 76 and 78 (runs 73 and 74: 4.5 ps, 8.9 ps) |
| Flat setup and hold, both levels, both modes | met | met in every class, both modes, SS and FF: I/O setup +3.7 ps at SS, I/O hold +9.2 ps at FF, hold inside the stops +4.2 ps at FF | `make flat-timing` on runs 76 and 78 (runs 73 and 74: I/O setup -59.1 ps; runs 67 and 68: -19.6 ps setup, -6.6 ps hold) |
| Clock insertion, top port to any pin, flat | at most 595 ps | 557.8 ps at SS, 408.3 ps at FF | `make clock-figures` on runs 76 and 78 (runs 73 and 74: 593.1 ps) |
| Skew over all partitions and the top, flat | at most 100 ps | 93.6 ps at SS, 99.6 ps at FF | same (runs 73 and 74: 92.6 ps, 115.9 ps) |
| Stop port budgets in eight contexts | 74 of 74 | 55 of 74 at SS, 46 of 74 at FF | `make budget-contexts` on runs 76 and 78 (53 and 50 on runs 73 and 74, 54 and 44 on runs 67 and 68) |
| Hold buffers | at most 10% of cell area | 3.35% stop (2,198 cells), 0.49% top (122 cells), every hold-repair cell of the flow counted | `make check-hold-area`, `check-hold-area-top`, runs 76 and 78 |
| SLVT share of cells | at most 28% | 0.7% stop, 0.1% top | `make check-vt`, runs 76 and 78 |
| Static IR drop | 0.5% stop, 2.5% top, 3% in all | stop 0.403% on VDD and 0.388% on VSS (run 76); top 1.80% on VDD and 1.57% on VSS (run 78); 2.20% in all on VDD | `signoff` ir |
| Die area at 52% of the scan netlist | stop 24,230 um2, fabric 237,700 um2 (1% for rounding) | stop 23,991.0 um2, fabric 235,348.3 um2 | `signoff` goals, runs 76 and 78 |

## Own checks

The project's own checks cover what `signoff` does not measure. Each is
seen to fail on a bad input (the `-bad` target, run in CI where it is
marked so).

| Check | Target | Bad input | Result | Run |
|---|---|---|---|---|
| Floorplan and scan order of the placed stop | `make check-floorplan` | `check-floorplan-bad` (CI) | 21 passed, 0 failed | run 71, whose placement runs 75 and 76 keep, and CI |
| Four-state reset simulation | `make check-xstate` | `check-xstate-bad` (CI) | 11 passed, 0 failed | run 71, as above, and CI |
| Scan shift, stop, four chains | `make check-scan` | `check-scan-bad` (CI) | 13 passed, 0 failed on the routed stop | run 76 |
| Scan shift, top, 34 chains through the stops | `make check-scan-top` | `check-scan-top-bad` | 103 passed, 0 failed | run 78 with run 76's stop |
| SLVT share | `make check-vt`, `check-vt-top` | `check-vt-bad` | pass, 0.7% at the stop and 0.1% at the top | runs 76 and 78 |
| Hold-buffer area, every hold-repair cell (`holdN`, `mend_hold_N`, `fix_hold_N`, `stop_hold_N`, `scan_hold_N`) | `make check-hold-area`, `check-hold-area-top` | `check-hold-area-bad` (delay cells under all five names, 12.68%) | pass, 3.35% at the stop and 0.49% at the top | runs 76 and 78 |
| Flat timing, SS and FF, both modes | `make flat-timing` | `flat-timing-bad` | 8 passed, 0 failed in each of the four runs (functional and shift mode, SS and FF) | runs 76 and 78 |
| Flat clock insertion, skew and stop pins | `make clock-figures` | `clock-figures-bad` | SS: 7 passed (insertion 557.8 ps, skew 93.6 ps, stop pins 4.5 ps, port registers 29.9 ps); FF: 5 passed, 2 failed (stop pins 10.6 ps against 10 ps, port registers 48.7 ps against 45.4 ps; skew 99.6 ps passes) | runs 76 and 78 |
| Stop port budgets in all eight contexts | `make budget-contexts` | `budget-contexts-bad` | 55 of 74 at SS, 46 of 74 at FF | runs 76 and 78 |
| Hand-off views and manifest | `make handoff` | `handoff-bad` | all 14 views and the manifest written in 257 s | runs 14 and 16; not run on this round |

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
| `make stop-gds stop-views` | `ring_stop` through the repair, the port-spread swaps (judged at SS and FF) and threshold swaps, the second repair round (`6_reroute2`, which splits the nets still over the slew limit and pads the `scan_en` tree for hold in the shift mode) and the finish to GDS, and its views |
| `make stop-fix` | Repair of the routed stop on its extracted wires, with only the changed nets routed again (outside the chain and CI; last run as runs 42 and 43 with the flow of commit cb86cb2, `runs/ring_stop_held_route.rst`) |
| `make stop-straps` | M5 strap pairs added to the routed stop where the flow's static drop is highest (outside the chain and CI, same commit and record) |
| `make top-place` | `ring_fabric` through placement on the stop's abstract |
| `make top-reroute` | `ring_fabric` through clock tree and routing, and the stage on the routed block (`6_reroute`, `flow/top_reroute.tcl`) that balances the top's own clock branches again on the extracted wires, repairs setup with the stops' input budgets and hold at FF, and routes the changed nets again |
| `make top-gds` | `ring_fabric` through that stage and the finish to GDS, on stop views whose setup and hold checks carry the stop's own 5% derates (`VIEW_OCV=1`, the default) |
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
repair round and 4 min for the finish, GDS and views. Run 76 took 6 min for
the tree, 21 min for the global-route stage, 28 min for the detailed route,
17, 3 and 14 min for the repair rounds and the ECO stage. The top took 48
min from its abstracts to GDS (run 78), 32 min of it in the route stage and
9 min in the routed stage. The stop's sign-off took 15 min on 8 jobs (run
76) and the top's 41 min on 12 jobs (run 78). `make signoff` runs the whole
sequence from an empty build folder, and has not been run on this round.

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
