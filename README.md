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

![Routed ring_fabric](runs/ring_fabric_routed.png)

The routed top (832.7 x 276.2 um die in run 8): two rows of four stops
around the spine, the south row at R180, with the turnaround registers in
the end columns.

**Status: not signed off.** Both levels are routed and have a GDS, and
`signoff run` has run in full on each. Neither passes. The stop (run 5, and
again as run 11 with the pending list) fails slack, clocks, electrical and
rtl, with 23 checks passing and DRC clean. The top (run 9, on run 5's stop)
fails slack, electrical, ir and levels, with 26 checks passing and DRC
clean. Every miss is listed with its figure and cause in `signoff/pending`
and in the run records under `runs/`. A second stop pass (run 10) fixed the
clock slew, port buffers and rtl items but lost setup, so the mainline flow
stays with the first pass.

**RTL freeze: declared at commit e0fe0ab.** From that commit on, an RTL
change needs a reason from a report, a review or a failing test. The last
change (e0fe0ab) was asked for by the stop's sign-off `rtl` check, whose
register names of the injector's bypass beat bits were swapped.

## Targets and results

Each figure names the run (table in `runs/README.rst`) that produced it.
Figures marked (estimate) rest on the SRAM's typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slowest client rate, uniform returns | at least 0.7 beats/cycle | 0.787 | bench `+test=workload`, in every sign-off run |
| Most laps of any flit, uniform returns | at most 2 | 1 | same |
| Reference model at the chosen depths | at least 0.7, at most 2 laps | 0.714, 2 laps | `model/ring_model.py --depth 2 --inject-depth 4`, commit 705e872 |
| Stop setup and hold, routed | met at SS and FF | setup -76.2 ps, hold -18.2 ps (estimate) | run 5 (run 10: -259.4 ps, -23.4 ps) |
| Top setup and hold, routed, stop views | met | setup -10.2 ps on `client_ready`, hold +7.2 ps | run 9 |
| Flat setup and hold, both levels, both modes | met | setup -76.2 ps inside the stops and -45.3 ps on inputs into them; hold -18.2 ps and -7.2 ps; shift setup met | `make flat-timing` on runs 5 and 8 |
| Clock insertion, top port to any pin, flat | at most 595 ps | 595.7 ps at SS | `make clock-figures` on runs 5 and 8 |
| Skew over all partitions and the top, flat | at most 100 ps | 115.5 ps at SS, 120.3 ps at FF | same |
| Hold buffers | at most 10% of cell area | 7.13% stop, 0.06% top | `make check-hold-area`, runs 5 and 8 |
| SLVT share of cells | at most 28% | 0.01% stop, 0.4% top | `make check-vt`, runs 5 and 8 |
| Static IR drop | 0.5% stop, 2.5% top | 0.47% stop (run 5); top 4.31% (run 9), 2.70% with the wider mesh (run 12, ir alone) | `signoff` ir |
| Stop utilization | 52% | 53.3% placed, 56.4% routed | runs 3 and 5 |

## Own checks

The project's own checks cover what `signoff` does not measure. Each is
seen to fail on a bad input (the `-bad` target, run in CI where it is
marked so).

| Check | Target | Bad input | Result | Run |
|---|---|---|---|---|
| Floorplan and scan order of the placed stop | `make check-floorplan` | `check-floorplan-bad` (CI) | pass | CI |
| Four-state reset simulation | `make check-xstate` | `check-xstate-bad` (CI) | pass | CI |
| Scan shift, stop, four chains | `make check-scan` | `check-scan-bad` (CI) | 13 passed, 0 failed on the routed stop | run 5 |
| Scan shift, top, 34 chains through the stops | `make check-scan-top` | `check-scan-top-bad` | 103 passed, 0 failed | run 8 with run 5's stop |
| SLVT share | `make check-vt`, `check-vt-top` | `check-vt-bad` | pass at both levels | runs 5 and 8 |
| Hold-buffer area | `make check-hold-area`, `check-hold-area-top` | `check-hold-area-bad` | pass at both levels | runs 5 and 8 |
| Flat timing, SS and FF, both modes | `make flat-timing` | `flat-timing-bad` | fails inside the stops and on inputs into them; the other six classes pass | runs 5 and 8 |
| Flat clock insertion, skew and stop pins | `make clock-figures` | `clock-figures-bad` | insertion and skew fail, stop pins within 5.0 ps at SS and 10.8 ps at FF | runs 5 and 8 |
| Stop port budgets in all eight contexts | `make budget-contexts` | `budget-contexts-bad` | 38 of 74 pass at SS (integration notes, section 2.5) | runs 5 and 8 |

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
| `make stop-gds stop-views` | `ring_stop` through clock tree, routing and finish to GDS, and its views |
| `make top-place` | `ring_fabric` through placement on the stop's abstract |
| `make top-gds` | `ring_fabric` through clock tree, routing and finish to GDS |
| `make signoff` | Every level rebuilt to GDS, both `signoff` runs and every own check |

Each stage writes a database under `build/` and reruns only when the content
of its inputs changes. A full rebuild takes about three hours on eight
threads, most of it in the stop's detailed routing and the top's sign-off.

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
