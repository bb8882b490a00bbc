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

![Routed ring_fabric](runs/ring_fabric_run38.png)

The routed top of run 38 (833.5 x 277.3 um die): two rows of four stops
around the spine, the south row at R180, with the turnaround registers in
the end columns.

**Status: not signed off, and release 1.0 not made.** The best routed stop
is run 66, the committed repair stage on run 59's routed stop (end of this
paragraph); before it came run 65 (`runs/ring_stop_routed_repair.rst`): run 59's routed stop (commit
4be97e5) repaired where it lay, its hold mended and its one short cleared
by moving the flop whose pin lay under a supply strap, the changed nets
routed again to 0 markers, then the clock buffers above the late port
registers and the cells of failing setup paths swapped to their SLVT twins.
Its `signoff run` passes slack in both modes at every corner (setup +6.0 ps
at SS, hold +4.5 ps at FF), clocks (the port registers within 42.0 ps of
their mean against 45.45 ps), routing, LVS, DRC and IR (0.376% on VDD,
0.425% on VSS) for the first time together, with 22 checks passed. It ends
FAIL: 270 pins miss the slew limit at SS (`electrical`, open on the pending
list), four checks fail only on pending rows that now cover nothing (the
rows are removed), and `record`, as it was not run with `--record`. Run 65
is a trial: it leaves out the stage's slew repair and was taken on by hand
past the stage's own rejection (292 slew misses against 288). The stage as
committed (`make stop-reroute`, `flow/stop_reroute.tcl`) repairs the slews
as well: on run 59's routed stop (run 66) it routed its 640 changed nets to
0 markers and left 12 slew misses in the flow's count, against 288 before,
with setup +4.2 ps at SS and hold +3.6 ps at FF after `6_eco`. Its `signoff run` (run 66) passes slack (setup +2.8 ps at SS, hold +3.6 ps at FF), clocks (port registers within 39.1 ps), routing, LVS, DRC and IR (0.370% and 0.421%) with 22 checks passed, and misses only the slew limit on 2 pins at SS, 3 at TT and 10 at FF (`u_reorder/wire11667/A` at 366 ps and scan-enable pins of `u_ccw_slot`), besides the removed pending rows and `record`; it is the best stop built by the committed flow. No top has been built on a routed stop of this
flow; the last top sign-off, run 46 on run 36's stop, has no verdict, and
`levels` cannot pass while the stop is not signed off.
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
| Stop setup and hold, routed | met at SS and FF | met: setup +2.8 ps at SS, hold +3.6 ps at FF, both modes (estimate) | run 66 (run 65: +6.0 ps, +4.5 ps; run 59: +5.4 ps, -2.9 ps) |
| Stop clock, pin to flops, routed | about 200 ps, at most 220 ps | 295.1 to 297.1 ps mean over the eight stops at SS, late (197.2 to 198.1 ps at FF) | `make clock-figures` on runs 36 and 38 (281.0 ps in run 14) |
| Stop flop spread, routed | within 30 ps | 58.8 ps at SS, 51.4 ps at FF | same (88.4 ps in run 14) |
| Stop SRAM clock pins | 20 to 40 ps before the flop mean | 26.5 to 50.9 ps before at SS | same (45 ps before to 10 ps after in run 14) |
| Stop port registers, routed | within 45.45 ps of the mean arrival | 29.7 ps at SS, 34.2 ps at TT, 39.1 ps at FF | run 66, `signoff` clocks (run 65: 42.0 ps at FF; run 59: 48.1 ps) |
| Top setup and hold, routed, stop views | met | sign-off, slack alone: setup +10.7 ps at SS, hold +0.6 ps at FF, both modes; electrical passes | run 38 (run 23: hold -12.7 ps on `client_ready`) |
| Top stop clock pins | within 10 ps at SS and FF | 6.5 ps at SS, 10.6 ps at FF (flat); 6.6 ps and 9.1 ps in the flow | `make clock-figures` on runs 36 and 38 |
| Flat setup and hold, both levels, both modes | met | setup -52.4 ps on inputs into the stops at SS, met inside them; hold -17.8 ps inside the stops at FF, met on the I/O and top-to-stop paths; shift setup met | `make flat-timing` on runs 36 and 38 |
| Clock insertion, top port to any pin, flat | at most 595 ps | 593.9 ps at SS, 413.2 ps at FF | `make clock-figures` on runs 36 and 38 |
| Skew over all partitions and the top, flat | at most 100 ps | 96.3 ps at SS, 98.9 ps at FF | same |
| Stop port budgets in eight contexts | 74 of 74 | 52 of 74 at SS, 50 of 74 at FF | `make budget-contexts` on runs 36 and 38 (48 of 74 on runs 14 and 16) |
| Hold buffers | at most 10% of cell area | 4.48% stop (run 65; 4.43% in run 59), 2.05% top (run 38) | `make check-hold-area` |
| SLVT share of cells | at most 28% | 0.8% stop (run 65; 0.7% in run 59), 0.2% top (run 38) | `make check-vt` |
| Static IR drop | 0.5% stop, 2.5% top, 3% in all | 0.376% on VDD and 0.425% on VSS at the stop (runs 59 and 65; 0.492% in run 55, 0.574% in run 48); top 1.67% on VDD and 1.65% on VSS with 0.544 um M7 straps every 5.4 um, which pass DRC (run 18, `ir` and `drc` alone); 2.07% in all (runs 59 and 18) | `signoff` ir |
| Die area at 52% of the scan netlist | stop 23,750 um2, fabric 233,450 um2 | stop 23,515 um2 (run 15) | `signoff` goals |

## Own checks

The project's own checks cover what `signoff` does not measure. Each is
seen to fail on a bad input (the `-bad` target, run in CI where it is
marked so).

| Check | Target | Bad input | Result | Run |
|---|---|---|---|---|
| Floorplan and scan order of the placed stop | `make check-floorplan` | `check-floorplan-bad` (CI) | pass | CI |
| Four-state reset simulation | `make check-xstate` | `check-xstate-bad` (CI) | pass | CI |
| Scan shift, stop, four chains | `make check-scan` | `check-scan-bad` (CI) | 13 passed, 0 failed on the routed stop | run 65 (runs 59, 48, 36 and 14 before) |
| Scan shift, top, 34 chains through the stops | `make check-scan-top` | `check-scan-top-bad` | 103 passed, 0 failed | run 38 with run 36's stop (run 16 before) |
| SLVT share | `make check-vt`, `check-vt-top` | `check-vt-bad` | pass, 0.8% at the stop and 0.2% at the top | runs 65 and 38 |
| Hold-buffer area | `make check-hold-area`, `check-hold-area-top` | `check-hold-area-bad` | pass, 4.48% at the stop and 2.05% at the top | runs 65 and 38 |
| Flat timing, SS and FF, both modes | `make flat-timing` | `flat-timing-bad` | fails on I/O paths into the stops at SS (setup -52.4 ps) and inside the stops at FF (hold -17.8 ps, the stop's own misses); the top-to-stop links, shift setup and I/O hold pass | runs 36 and 38 (runs 14 and 16 before) |
| Flat clock insertion, skew and stop pins | `make clock-figures` | `clock-figures-bad` | insertion 593.9 ps and skew 96.3 ps at SS (413.2 ps and 98.9 ps at FF) pass; the port registers lie within 47.9 ps at SS and 55.2 ps at FF of their mean, over 45.4 ps, and at FF the stop pins within 10.6 ps, over 10 ps | runs 36 and 38 |
| Stop port budgets in all eight contexts | `make budget-contexts` | `budget-contexts-bad` | 52 of 74 at SS, 50 of 74 at FF | runs 36 and 38 |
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
| `make stop-gds stop-views` | `ring_stop` through the repair, the port-spread and threshold swaps and the finish to GDS, and its views |
| `make stop-fix` | Repair of the routed stop on its extracted wires, with only the changed nets routed again (outside the chain, `runs/ring_stop_held_route.rst`) |
| `make stop-straps` | M5 strap pairs added to the routed stop where the flow's static drop is highest (outside the chain, same record) |
| `make top-place` | `ring_fabric` through placement on the stop's abstract |
| `make top-gds` | `ring_fabric` through clock tree, routing and finish to GDS |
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
43 min for its route stage (run 57).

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
