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

![Placed ring_stop, cells coloured by unit](runs/ring_stop_place.png)

The placed stop (184.5 x 123.1 um core) with the SRAM row on its south edge.
Red and pink are the clockwise slot and eject queue, dark and light blue the
counter-clockwise ones, green the injector, olive the bank arbiter, purple
the reorder buffer's bank stages and orange the drain.

**Status: not signed off.** Both levels are placed on their designed
floorplans. The stop has a clock tree and is being routed; the top has no
routing and no level has a GDS yet, so no `signoff` run has judged timing,
layout or the decks. RTL freeze has not been declared.

## Targets and results

Each figure names the commit and the run that produced it. Figures marked
(estimate) rest on the SRAM's typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slowest client rate, uniform returns | at least 0.7 beats/cycle | 0.787 | bench `+test=workload`, signoff bench, commit 2f9e4db |
| Most laps of any flit, uniform returns | at most 2 | 1 | same run |
| Reference model at the chosen depths | at least 0.7, at most 2 laps | 0.714, 2 laps | `model/ring_model.py --depth 2 --inject-depth 4`, commit 705e872 |
| Stop setup at placement, SS, ideal clocks | WNS no worse than -45 ps | +21.8 ps (estimate) | `make stop-place`, commit 2f9e4db |
| Top setup at placement, SS, ideal clocks | WNS no worse than -45 ps | -34.8 ps | `make top-place`, commit 0b7c398 |
| Stop utilization after placement | 52% | 53.3% | `make stop-place`, commit 2f9e4db |
| SLVT share of cells | at most 28% | 0% at placement | `make check-vt`, commit 6a9e168 |
| Setup and hold, every mode, flat | met | not measured | needs the routed levels |
| Clock insertion, top port to any pin | at most 595 ps | not measured; stop pin to flops 275 ps mean at SS | `make stop-cts`, commit 8aa6854 |
| Skew over all partitions and the top | at most 100 ps | not measured | needs the clock trees |
| Hold buffers | at most 10% of cell area | 6.6% in the stop after its clock tree | `make stop-cts`, commit 8aa6854 |
| Static IR drop | 0.5% stop, 2.5% top | not measured | needs the routed levels |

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
| `make top-place` | `ring_fabric` through placement on the stop's abstract |

Each stage writes a database under `build/` and reruns only when the content
of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench and the SRAM simulation model |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make fragments |
| `scripts/` | The project's own checks and the CI driver |
| `signoff/` | Sign-off configurations and the specification's limits |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run records and pictures |
| `tests/cases/` | Bad inputs that each own check must fail on |
