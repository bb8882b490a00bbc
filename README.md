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

![Routed ring_fabric](runs/ring_fabric_run68.png)

The routed top of run 68 (833.5 x 277.3 um die), built on run 67's signed-off
stop: two rows of four stops around the spine, the south row at R180, with
the turnaround registers in the end columns.

**Status: `ring_stop` (run 67) and `ring_fabric` (run 68) signed off at one
commit, 54c87a9; the flat and budget targets open; release 1.0 not made.**
Run 67 is run 66's stop (the committed repair stage on run 59's routed stop)
taken through the second round of the repair stage, `6_reroute2` after
`6_eco` (commits 2cf60ae and d06797b, `runs/ring_stop_routed_repair.rst`,
section 8), which splits the nets that the resizer leaves over the slew
limit. Run 68 is the top rebuilt on that stop by `make top-gds` (commit
b598804). At commit 54c87a9 `signoff run signoff/ring_stop.toml --record`
ended **SIGNOFF PASS** with 28 checks passed: setup +2.0 ps at SS, hold
+3.6 ps at FF, no slew or capacitance miss, the port registers within 39.1 ps
of their mean at FF, clock slew 47.0 ps, IR 0.370% and 0.421%, and routing,
LVS and DRC clean. Then `signoff run signoff/ring_fabric.toml --record`
ended **SIGNOFF PASS** with 30 checks passed: levels (the stop's run PASS),
slack (setup +4.3 ps at SS, hold +8.2 ps at FF), electrical, clocks, IR
(1.68% on VDD, 1.66% on VSS), routing, LVS and DRC. Flat timing inside the
stops is met on runs 67 and 68; flat I/O timing, the flat clock insertion
and skew and the budgets in the eight contexts stay open
(`signoff/pending`), so the project's own checks do not all pass. The stop's
timing views leave its own derates out of their setup and hold checks, which
is why the top passes sign-off while flat I/O timing misses; run 70 built the
top on views that count them (`VIEW_OCV=1`, `runs/ring_fabric_view_ocv.rst`)
and came within 1.2 ps of setup in its flow, with the remaining window on the
slice and `client_ready` pins set inside the stop. That option is off by
default.
No clean `make signoff` has finished all its steps: the fifth attempt (run
29) is the only one to reach the stop's sign-off, the top and the hand-off.
Every miss is listed with its figure and cause in `signoff/pending`, the
attempts on each in `runs/closure_attempts.rst`, and the runs in
`runs/README.rst` and their records.

**RTL freeze: declared at commit e0fe0ab.** After it, four changes were made
at the request of the layout reports, each naming its run: a duplicated
destination compare in each ring slot (run 5), one-hot read pointer copies in
each eject queue (run 10), a registered reset tree for the stops (runs 5
and 8), which makes the fclk domain leave reset one edge later (specification,
section 5.2), and registered copies of the lap-buffer grant in each eject
queue (run 15, specification section 3.4), which change no cycle at the
ports.

## Targets and results

Each figure names the run (table in `runs/README.rst`) that produced it.
Figures marked (estimate) rest on the SRAM's typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slowest client rate, uniform returns | at least 0.7 beats/cycle | 0.787 | bench `+test=workload`, in every sign-off run |
| Most laps of any flit, uniform returns | at most 2 | 1 | same |
| Reference model at the chosen depths | at least 0.7, at most 2 laps | 0.720, 2 laps | `model/ring_model.py --depth 2 --inject-depth 4`, commit aa24315 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (ring_fabric) | `signoff` mutants alone, commit 1255b0b (29 of 30 at 0aadec2) |
| Stop setup and hold, routed | met at SS and FF | met: setup +2.0 ps at SS, hold +3.6 ps at FF, both modes (estimate); SIGNOFF PASS | run 67, commit d06797b (run 66: +2.8 ps, +3.6 ps; run 59: +5.4 ps, -2.9 ps) |
| Stop clock, pin to flops, routed | about 200 ps, at most 220 ps | 295.1 to 297.1 ps mean over the eight stops at SS, late (197.2 to 198.1 ps at FF) | `make clock-figures` on runs 36 and 38 (281.0 ps in run 14) |
| Stop flop spread, routed | within 30 ps | 58.8 ps at SS, 51.4 ps at FF | same (88.4 ps in run 14) |
| Stop SRAM clock pins | 20 to 40 ps before the flop mean | 26.5 to 50.9 ps before at SS | same (45 ps before to 10 ps after in run 14) |
| Stop port registers, routed | within 45.45 ps of the mean arrival | 29.7 ps at SS, 34.2 ps at TT, 39.1 ps at FF | run 67, `signoff` clocks (run 65: 42.0 ps at FF; run 59: 48.1 ps) |
| Top setup and hold, routed, stop views | met | sign-off: setup +4.3 ps at SS, hold +8.2 ps at FF, both modes; electrical passes (flow: +12.8 ps, +8.2 ps); SIGNOFF PASS | run 68 on run 67's stop, built at b598804, signed off at 54c87a9 (run 38: +10.7 ps, +0.6 ps) |
| Top stop clock pins | within 10 ps at SS and FF | 6.7 ps at SS, 10.8 ps at FF (flat) | `make clock-figures` on runs 67 and 68 (runs 36 and 38: 6.5 ps, 10.6 ps) |
| Flat setup and hold, both levels, both modes | met | met inside the stops, stop to stop, through the turnarounds and top to stop; I/O setup -19.6 ps at SS on 18 endpoints and I/O hold -6.6 ps at FF on 192 (-7.7 ps in shift) | `make flat-timing` on runs 67 and 68 (runs 36 and 38: -52.4 ps, -17.8 ps inside the stops); run 70, views with the stop's own derates (`VIEW_OCV=1`, not signed off): I/O setup -8.4 ps on 1,131 endpoints, hold -0.4 ps on one |
| Clock insertion, top port to any pin, flat | at most 595 ps | 606.2 ps at SS (u_stop_4's SRAM clock pins), 434.1 ps at FF | `make clock-figures` on runs 67 and 68 (runs 36 and 38: 593.9 ps) |
| Skew over all partitions and the top, flat | at most 100 ps | 132.9 ps at SS, 123.5 ps at FF | same (runs 36 and 38: 96.3 ps, 98.9 ps) |
| Stop port budgets in eight contexts | 74 of 74 | 54 of 74 at SS, 44 of 74 at FF | `make budget-contexts` on runs 67 and 68 (52 and 50 on runs 36 and 38) |
| Hold buffers | at most 10% of cell area | 4.46% stop, 0.11% top | `make check-hold-area`, runs 67 and 68 (run 65: 4.48%; run 38: 2.05% top) |
| SLVT share of cells | at most 28% | 0.8% stop, 0.1% top | `make check-vt`, runs 67 and 68 |
| Static IR drop | 0.5% stop, 2.5% top, 3% in all | 0.370% on VDD and 0.421% on VSS at the stop (run 67); top 1.68% on VDD and 1.66% on VSS (run 68); 2.08% in all (runs 67 and 68) | `signoff` ir |
| Die area at 52% of the scan netlist | stop 23,750 um2, fabric 233,450 um2 | stop 23,515 um2 (run 15) | `signoff` goals |

## Own checks

The project's own checks cover what `signoff` does not measure. Each is
seen to fail on a bad input (the `-bad` target, run in CI where it is
marked so).

| Check | Target | Bad input | Result | Run |
|---|---|---|---|---|
| Floorplan and scan order of the placed stop | `make check-floorplan` | `check-floorplan-bad` (CI) | pass | CI |
| Four-state reset simulation | `make check-xstate` | `check-xstate-bad` (CI) | pass | CI |
| Scan shift, stop, four chains | `make check-scan` | `check-scan-bad` (CI) | 13 passed, 0 failed on the routed stop | run 67 (runs 65, 59, 48, 36 and 14 before) |
| Scan shift, top, 34 chains through the stops | `make check-scan-top` | `check-scan-top-bad` | 103 passed, 0 failed | run 68 with run 67's stop (run 38 before) |
| SLVT share | `make check-vt`, `check-vt-top` | `check-vt-bad` | pass, 0.8% at the stop and 0.1% at the top | runs 67 and 68 |
| Hold-buffer area | `make check-hold-area`, `check-hold-area-top` | `check-hold-area-bad` | pass, 4.46% at the stop and 0.11% at the top | runs 67 and 68 |
| Flat timing, SS and FF, both modes | `make flat-timing` | `flat-timing-bad` | fails on I/O paths only: setup -19.6 ps at SS, hold -6.6 ps at FF (-7.7 ps in shift); inside the stops, stop to stop, turnarounds, top to stop and stop to top pass | runs 67 and 68 (runs 36 and 38 before) |
| Flat clock insertion, skew and stop pins | `make clock-figures` | `clock-figures-bad` | insertion 606.2 ps at SS over 595 ps and skew 132.9 ps at SS and 123.5 ps at FF over 100 ps, set by u_stop_4's SRAM clock pins; stop pins 6.7 ps at SS pass and 10.8 ps at FF miss 10 ps; the port registers lie within 34.3 ps and 43.6 ps of their mean, within 45.4 ps | runs 67 and 68 |
| Stop port budgets in all eight contexts | `make budget-contexts` | `budget-contexts-bad` | 54 of 74 at SS, 44 of 74 at FF | runs 67 and 68 |
| Hand-off views and manifest | `make handoff` | `handoff-bad` | all 14 views and the manifest written in 257 s | runs 14 and 16 |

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
| `make stop-gds stop-views` | `ring_stop` through the repair, the port-spread and threshold swaps, the second repair round (`6_reroute2`, which splits the nets still over the slew limit) and the finish to GDS, and its views |
| `make stop-fix` | Repair of the routed stop on its extracted wires, with only the changed nets routed again (outside the chain, `runs/ring_stop_held_route.rst`) |
| `make stop-straps` | M5 strap pairs added to the routed stop where the flow's static drop is highest (outside the chain, same record) |
| `make top-place` | `ring_fabric` through placement on the stop's abstract |
| `make top-gds` | `ring_fabric` through clock tree, routing and finish to GDS |
| `make top-gds VIEW_OCV=1` | The same on stop views whose setup and hold checks carry the stop's own 5% derates, with the stop-pin delay cells chosen by trial (run 70; off by default, not signed off) |
| `make handoff` | Every view of both levels and a manifest, from the final databases |
| `make signoff` | Every level rebuilt to GDS, both `signoff` runs and every own check |

Each stage writes a database under `build/` and reruns only when the content
of its inputs changes. In run 29 the stop alone took 3 h 27 min from an
empty build folder on eight threads, 3 h 2 min of it in the route stage, and
its sign-off 34 min. The top's flow and sign-off come on top of that.
Since commit 4dcdccc the stop places on 4 threads, builds its tree and
global route on 3 and routes on 12. From an empty build folder run 55 (its
tree and global route on 4 threads) took
about 9 min to placement, 9 min for the tree, 22 min for the global-route
stage, 69 min for the detailed route and 8 min for the threshold swap,
finish and GDS, and its sign-off 23 min on 8 cores (run 48's detailed route
had taken 2 h 9 min). The top on a placed stop took 6 min for its tree and
43 min for its route stage (run 57). The repair stages after the route run
on 8 threads: on run 59's routed stop the first round took 84 minutes (run
66) and the second 32 (run 67). The top on run 67's routed stop took 1 h 10
min from synthesis to GDS on 6 threads, 44 min of it in the route stage (run
68). `make` has not yet rebuilt the stop from an empty build folder through
the new repair stages: runs 60 to 67 ran them on copies of run 59's build
folder, whose content stamps let make take up from the route.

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
