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

![Routed ring_fabric](runs/ring_fabric_run74.png)

The routed top of run 74 (842.2 x 279.5 um die), built on run 73's stop: two
rows of four stops around the spine, the south row at R180, with the
turnaround registers in the end columns.

**Status: not signed off; release 1.0 not made.** The current layout round
(runs 71 to 74, `runs/layout_round_depth3.rst`) carries eject queues three
deep, a second reset stage on the top's fclk branches, so that a one-cycle
`frst_n` pulse empties the rings, and the `scan_en` tree timed in the shift
mode. On run 73's stop, `signoff run signoff/ring_stop.toml --record` at
commit 8cb63a5 ended **SIGNOFF OPEN** with 26 checks passed: setup +3.5 ps
at SS, hold +4.1 ps at FF in both modes, the port registers within 44.5 ps
of their mean at FF, routing, LVS and DRC clean. Its static drop (0.512% on
VDD and 0.531% on VSS, at the clock feed buffer of bank 3) and its die area
(23,991 um2) stand open on the pending list. On run 74's top, built on that
stop, `signoff run signoff/ring_fabric.toml --record` at commit b9625aa, with the
hold miss below on the pending list, ended **SIGNOFF OPEN** with 27 checks
passed. It passes
setup (+9.2 ps at SS), clocks, electrical, IR (1.80% on VDD, 1.57% on VSS),
routing, LVS and DRC, and misses hold by 1.1 ps at FF on three slice inputs
of `u_stop_2`; its levels check is open on the stop's verdict and its die
area (235,348 um2) on the pending list. The flat I/O setup, the flat skew
at FF, the flat port-register spread and the budgets in the eight contexts
stay open (`signoff/pending`), so the project's own checks do not all pass.
The last pair signed off, runs 67 and 68 at commit 54c87a9, had eject
queues two deep. Every miss is listed with its figure and cause in
`signoff/pending`, the attempts on each in `runs/closure_attempts.rst`, and
the runs in `runs/README.rst` and their records.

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
| Slowest client rate, uniform returns | at least 0.7 beats/cycle | 0.732 in random order (mean 0.758), 0.816 with every beat ready in request order | bench `+test=workload +seed=2`, sign-off of run 73 at 8cb63a5 (seeds 1 to 16: 0.716 to 0.756) |
| Most laps of any flit, uniform returns | at most 2 | 2 in random order, 1 in request order; `LAP3` never set | same |
| Reference model at the chosen depth | at least 0.7, at most 2 laps | depth 3: 0.705 to 0.754 in random order and 0.749 to 0.771 in request order, no third lap in 100 seeds; depth 2: below 0.7 in 83 of 100 | `make -C model laps` at 67d6cf0 (specification, section 7) |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | `signoff` mutants, sign-off of runs 73 and 74 |
| Stop setup and hold, routed | met at SS and FF | met: setup +3.5 ps at SS, hold +4.1 ps at FF, both modes (estimate); SIGNOFF OPEN on ir and goals | run 73, `signoff` at 8cb63a5 (run 67: +2.0 ps, +3.6 ps) |
| Stop clock, pin to flops, routed | about 200 ps, at most 220 ps | 275.4 to 276.8 ps mean over the eight stops at SS, late (183.7 to 184.6 ps at FF) | `make clock-figures` on runs 73 and 74 (runs 36 and 38: 295.1 to 297.1 ps) |
| Stop flop spread, routed | within 30 ps | 61.3 ps at SS, 83.5 ps at FF | same (runs 36 and 38: 58.8 ps, 51.4 ps) |
| Stop SRAM clock pins | 20 to 40 ps before the flop mean | 26.1 to 54.3 ps before at SS | same (runs 36 and 38: 26.5 to 50.9 ps) |
| Stop port registers, routed | within 45.45 ps of the mean arrival | 26.9 ps at SS, 36.5 ps at TT, 44.5 ps at FF | run 73, `signoff` clocks (run 71: 46.2 ps at FF; run 67: 39.1 ps) |
| Top setup and hold, routed, stop views | met | sign-off: setup +9.2 ps at SS, hold -1.1 ps at FF on 3 endpoints in both modes (flow: +10.7 ps, +0.2 ps) | run 74 on run 73's stop (run 68: +4.3 ps, +8.2 ps) |
| Scan enable tree, shift mode | met at SS and FF | stop: hold +5.4 ps at FF in the flow after one delay cell, sign-off's shift hold +4.1 ps; top: setup +5,886.2 ps, hold +76.0 ps at its flops and +205.7 ps at the stops' pins; flat: every SE and test-enable pin met, setup at least 5,475.8 ps, hold at least 2.9 ps | runs 73 and 74, the flows' reports and `make flat-timing` |
| Top stop clock pins | within 10 ps at SS and FF | 4.5 ps at SS, 8.9 ps at FF (flat) | `make clock-figures` on runs 73 and 74 (runs 67 and 68: 6.7 ps, 10.8 ps) |
| Flat setup and hold, both levels, both modes | met | met inside the stops, stop to stop, through the turnarounds, top to stop, stop to top and in the top alone, and I/O hold at FF (+2.9 ps); I/O setup -59.1 ps at SS on 3,446 endpoints | `make flat-timing` on runs 73 and 74 (runs 67 and 68: -19.6 ps setup, -6.6 ps hold) |
| Clock insertion, top port to any pin, flat | at most 595 ps | 593.1 ps at SS, 438.0 ps at FF | `make clock-figures` on runs 73 and 74 (runs 67 and 68: 606.2 ps) |
| Skew over all partitions and the top, flat | at most 100 ps | 92.6 ps at SS, 115.9 ps at FF | same (runs 67 and 68: 132.9 ps, 123.5 ps) |
| Stop port budgets in eight contexts | 74 of 74 | 53 of 74 at SS, 50 of 74 at FF | `make budget-contexts` on runs 73 and 74 (54 and 44 on runs 67 and 68) |
| Hold buffers | at most 10% of cell area | 3.26% stop (2,141 cells), 1.89% top (480 cells), every hold-repair cell of the flow counted | `make check-hold-area`, `check-hold-area-top`, runs 73 and 74 |
| SLVT share of cells | at most 28% | 0.6% stop, 0.1% top | `make check-vt`, runs 73 and 74 |
| Static IR drop | 0.5% stop, 2.5% top, 3% in all | stop 0.512% on VDD and 0.531% on VSS, a miss (run 73); top 1.80% on VDD and 1.57% on VSS (run 74); 2.31% in all on VDD | `signoff` ir |
| Die area at 52% of the scan netlist | stop 24,230 um2, fabric 237,700 um2 (1% for rounding) | stop 23,991.0 um2, fabric 235,348.3 um2 | `signoff` goals, runs 73 and 74 |

## Own checks

The project's own checks cover what `signoff` does not measure. Each is
seen to fail on a bad input (the `-bad` target, run in CI where it is
marked so).

| Check | Target | Bad input | Result | Run |
|---|---|---|---|---|
| Floorplan and scan order of the placed stop | `make check-floorplan` | `check-floorplan-bad` (CI) | 21 passed, 0 failed | run 71, and CI |
| Four-state reset simulation | `make check-xstate` | `check-xstate-bad` (CI) | 11 passed, 0 failed | run 71, and CI |
| Scan shift, stop, four chains | `make check-scan` | `check-scan-bad` (CI) | 13 passed, 0 failed on the routed stop | run 73 (run 71 before) |
| Scan shift, top, 34 chains through the stops | `make check-scan-top` | `check-scan-top-bad` | 103 passed, 0 failed | run 74 with run 73's stop |
| SLVT share | `make check-vt`, `check-vt-top` | `check-vt-bad` | pass, 0.6% at the stop and 0.1% at the top | runs 73 and 74 |
| Hold-buffer area, every hold-repair cell (`holdN`, `mend_hold_N`, `fix_hold_N`, `stop_hold_N`, `scan_hold_N`) | `make check-hold-area`, `check-hold-area-top` | `check-hold-area-bad` (delay cells under all five names, 12.68%) | pass, 3.26% at the stop and 1.89% at the top | runs 73 and 74 |
| Flat timing, SS and FF, both modes | `make flat-timing` | `flat-timing-bad` | fails on I/O setup only: -59.1 ps at SS on 3,446 endpoints; every other class and I/O hold pass in both modes | runs 73 and 74 |
| Flat clock insertion, skew and stop pins | `make clock-figures` | `clock-figures-bad` | insertion 593.1 ps at SS and skew 92.6 ps at SS pass; skew 115.9 ps at FF over 100 ps; stop pins 4.5 ps and 8.9 ps pass; the port registers lie within 50.4 ps and 54.3 ps of their mean, over 45.4 ps | runs 73 and 74 |
| Stop port budgets in all eight contexts | `make budget-contexts` | `budget-contexts-bad` | 53 of 74 at SS, 50 of 74 at FF | runs 73 and 74 |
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
| `make top-gds` | `ring_fabric` through clock tree, routing and finish to GDS |
| `make top-gds VIEW_OCV=1` | The same on stop views whose setup and hold checks carry the stop's own 5% derates, with the stop-pin delay cells chosen by trial (run 70; off by default, not signed off) |
| `make handoff` | Every view of both levels and a manifest, from the final databases |
| `make signoff` | Every level rebuilt to GDS, both `signoff` runs and every own check |

Each stage writes a database under `build/` and reruns only when the content
of its inputs changes. The stop places on 4 threads, builds its tree and
global route on 3, routes on 12 and runs its repair rounds and finish on 8;
the top runs on 6. From an empty build folder run 71 took 1 h 45 min for the
stop: 5 min to placement, 5 min for the tree, 13 min for the global-route
stage, 28 min for the detailed route, 28 min for the first repair round,
2 min for the ECO stage, 16 min for the second repair round and 4 min for
the finish, GDS and views. The top took 44 min from synthesis to GDS
(run 72), 34 min of it in the route stage.
The stop's sign-off took 16 min on 8 jobs (run 73) and the top's 40 min on 12 jobs
(run 74). `make signoff` runs the whole sequence from an empty build folder,
and has not been run on this round.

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
