..
   =============================================================================
   ring_stop_route_split.rst : the route stage in two sessions, runs 46 and 48 to 50
   =============================================================================

==========================================================================
Run record: the route stage in two sessions (runs 46 and 48 to 50)
==========================================================================

1 Result
========

The stop's route stage is now two stages (commit 66736aa): ``stop_grt.tcl``
routes globally, repairs on the global-route parasitics and writes
``6_grt.odb``, and ``stop_route.tcl`` starts the detailed route from that
database in a session of its own. Run 48 is run 47's global route (the route
stage of 6a9946d on run 30's tree) routed in detail by the new stage. It
routed to 0 markers and is the best routed stop so far. Its sign-off meets
hold for the first time (+0.3 ps at FF, from -17.8 ps in run 36). Setup
misses by 5.5 ps at SS on 22 slice input paths, with 247 slew misses at SS
and a static drop of 0.525% on VDD and 0.574% on VSS at the same clock
buffer as in run 36. LVS, DRC, routing, clocks and the other checks pass.

Sign-off of run 46, the top on run 36's stop with the first M3 track off
each stop edge blocked, passes the routing check. The ``ring_fabric:routing``
row leaves the pending list.

The stop's worst static drop sits at a BUFx16f clock buffer 2.0 um from the
nearest M5 strap pair in runs 32, 36 and 48. The tree stage now moves every
clock buffer and clock gate to the middle of its nearest pair (commit
b24fecb). Run 49 is that tree on run 30's placement, routed globally.

2 Runs
======

=====  ============  ========  ============================================  ======================================
Run    Level         Commit    What                                          Result
=====  ============  ========  ============================================  ======================================
46     ring_fabric   ae6974e   Sign-off of the routed top (routed last       routing passes; see section 3
                               session), full run, 3 cores
48     ring_stop     66736aa   Detailed route of run 47's ``6_grt.odb``,     0 markers after 28 iterations,
                               then ``6_eco``, finish, GDS and views;        7,765 s; sign-off: setup -5.5 ps,
                               sign-off on 8 cores                           hold +0.3 ps, 247 slews, IR 0.574%
49     ring_stop     b24fecb   Tree stage with the clock cells at the        tree mean 266.5 ps, spread 35.4 ps;
                               strap pairs on run 30's placement, then       after the rounds -10.3 ps at SS,
                               the global-route stage; detailed route        +3.0 ps at FF; route stopped, see
                               stopped                                       section 5
50     ring_fabric   66736aa   Top on run 48's stop                          route 0 violations; build lost
                                                                             before it was measured (section 6)
=====  ============  ========  ============================================  ======================================

3 Top sign-off on the blocked edge tracks (run 46)
==================================================

``signoff run signoff/ring_fabric.toml`` on run 46's routed top: the routing
check passes (6 of 7 items; the seventh is the pending list's own item,
which fails because its ``ring_fabric:routing`` row had nothing left under
it), and so do slack, electrical, clocks, ir, lvs, sdc, crossings and the
function checks. Its DRC (on 3 cores) was still running after 3 h 50 min and
the levels check had not reported when the run ended with its machine, so
the run has no verdict; levels cannot pass while the stop is not signed
off.

4 The stop routed from its saved global route (run 48)
======================================================

Run 47 wrote its global route and its repairs to ``6_grt.odb`` before its
detailed route was stopped. Run 48 reads that database in the new stage
(commit 66736aa) with 12 threads. The router's violations fell
23,245, 6,623, 6,407, 1,953 ... 84, 78, 78, 78, 20, 20, 11, 8, 3, 3, 1 ... 1,
0 over 28 iterations (7,765 s). Run 30, on the same tree, took 33 iterations
and 3 h 12 min (from 22,600 to 0). The threshold swap then took setup
from -57.8 ps to -3.9 ps in the flow (623 cells, SLVT 2.6% of cells), with
hold at +0.6 ps at FF.

From the 10th iteration on, every marker in runs 30 and 48 lies in one
corner: x 160 to 187 um, y 60 to 90 um (run 48 at iteration 10: 256 of 270
markers). The nets are the counter-clockwise slot's own nets, its
``slice_passing`` selects, ``ccw_inject_flit``, ``ccw_eject_data`` and two
clock leaves, on M3 and M4. The placement explains why (run 47's global
route database): the counter-clockwise slot (1,654 cells, 307.0 um2) lies
between y 65.1 and 91.5 um (5% to 95% of its cells), a span of 26 um, while
the clockwise slot (1,604 cells, 302.0 um2) spans y 79.9 to 117.2 um, 37 um.
The counter-clockwise ring pins are the lower half of each edge (y 60 to 85
um), so ``spread_slot`` centres that slot low and the band's bottom clips it.
There it also meets bank 3's register region (x 142.3 to 185.7 um, y 50.2 to
64.0 um), which overlaps the slot region (x 165.9 to 185.9 um). In the
window x 160 to 187, y 60 to 90 um the cells fill 56% of the area, against
47% in the clockwise slot's window. Starting each slot region above the bank
register strips, or ending those strips at the slot regions' inner edges,
is the next placement change. It has not been tried.

Sign-off of run 48 (``signoff run signoff/ring_stop.toml``, 8 cores,
1,572 s):

============================  ========================================================
Check                         Result
============================  ========================================================
slack                         setup -5.5 ps at SS on 22 of 17,626 endpoints (TNS
                              -38 ps), slice_dest[0] into
                              ``u_injector/u_ccw_buffer.entry[68]`` through two
                              BUFx10 levels, every cell SLVT; hold +0.3 ps at FF
electrical                    247 slew misses at SS (worst 435 ps), 36 at TT, 65 at
                              FF; 12 to 15 capacitance misses (worst 28.3 fF)
ir                            0.525% on VDD, 0.574% on VSS, both at
                              ``clkbuf_4_10_0_fclk_regs`` (177.8, 73.2 um)
routing, drc, lvs, clocks     pass
power                         64.44 mW
record                        fails: the run was not made with ``--record``
============================  ========================================================

The picture ``ring_stop_run48.png`` (drawn by ``flow/stop_picture.py`` from
run 48's final DEF) shows the cells by unit and the four SRAMs: the
counter-clockwise slot (dark blue) sits low in the east corner, above bank
3's register strip, and the clockwise slot (red) higher at the west edge.

5 Clock cells at the strap pairs (run 49)
=========================================

The drop is static, so a cell's drop grows with its current and with its
distance along the 18 nm M1 and M2 rails to the nearest via stack under an
M5 strap pair. The clock buffers draw the largest currents of the workload
(34.5 uW for the BUFx16f of run 36's hot spot, where sign-off's power and the
flow's agree on run 36, while the flow's default data activity gives 97 mW in all
against sign-off's 64 mW). Commit b24fecb moves each clock buffer and clock
gate more than 0.5 um from the middle of its nearest strap pair there, along
its row, before legalization. On run 30's placement at the tree stage (run
49), 318 of 372 clock cells moved, and their mean distance to a pair fell
from 1.42 um to 0.20 um (largest 2.68 um, cells that legalization could not
place nearer). The tree's estimate did not change: mean 266.5 ps, spread
35.4 ps at SS, against 265.3 ps and 34.7 ps for run 30's tree. The
global-route stage then read -111.9 ps and -57.7 ps before repair (run 47:
-78.9 ps and -20.0 ps), -43.8 ps and -10.3 ps after its two rounds, and
+3.0 ps at FF after the hold mend, with setup at -10.3 ps. Its detailed
route started on 12 threads beside run 50's route and run 46's sign-off, and
was stopped at 90% of its second iteration: 25,117 violations after the
first (run 48: 23,245) and 11,565 at that point (run 48: 6,623 after the
whole second iteration). It could not have finished with its sign-off in
the time left. Its drop is therefore not measured.

6 Top on run 48's stop (run 50)
===============================

Not measured. Run 50's detailed route reached 0 violations, but the machine
that held its build folder was replaced before its finish stage, sign-off
and flat checks were read, and the build folder did not survive. The top has
no routed database on run 48's stop.
