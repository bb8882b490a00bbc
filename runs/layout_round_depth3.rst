..
   =============================================================================
   layout_round_depth3.rst : runs 71 to 74, eject depth 3 and reset mend
   =============================================================================

==================================================================
Run record: eject queues three deep, short fclk reset, scan enable
==================================================================

1 Result
========

Runs 71 to 74 lay out both levels once for three faults. The eject queues
are three deep by default (``EJECT_DEPTH`` 3), because under uniform returns
in random order the slowest client drained below 0.7 beats per cycle at
depth 2 and a flit could lap a third time. The turnarounds and the rest of
the top's fclk logic take a second reset stage, so that an ``frst_n`` pulse
that one fclk edge samples resets them on the same edge as the stops'
registers and no flit survives it in a turnaround. The shift-mode
constraints of both levels leave ``scan_en`` free, so that its tree is timed
at 10 ns, where a case analysis of 1 had timed it in no mode.

Neither level is signed off. The stop (run 73) ends SIGNOFF OPEN with 26
checks passed and two open on the pending list: its static drop (0.512% on
VDD and 0.531% on VSS against 0.5%) and its die-area goal. The top (run 74)
meets setup by 9.2 ps at SS and misses hold by 1.1 ps at FF on three slice
inputs of ``u_stop_2``, where its own flow reads +0.2 ps. In the shift mode
the ``scan_en`` tree is met at both levels and in the flat design. The new
testbench checks pass on the RTL: a one-cycle fclk reset in mid-traffic
through both turnarounds, and uniform returns in random order at 0.732 beats
per cycle for the slowest client with no third lap.

2 Stop, runs 71 and 73
======================

Run 71 is ``make stop-gds stop-views`` from an empty build folder at commit
1080984 (eject depth 3 and the stop's shift constraints). The stop grows by
680 scan flops to 8,848, and its outline, still 52% of the scan netlist,
grows from 186.894 x 125.820 um to 189.054 x 126.900 um (23,991.0 um2,
241 um2 over the die-area goal). The stages ran as listed in the following
table, with the results that each stage reports.

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Synthesis to    5 min     39,101 cells, 53.7% utilization, setup +9.0 ps
placement                 (ideal clocks)
Tree            5 min     setup +0.3 ps, hold +10.0 ps, 1,628 hold cells
Global route    13 min    -111.6 ps and -34.7 ps before repair, +0.7 ps and
                          +6.0 ps after two rounds and 43 ``mend_hold`` cells
Detailed route  28 min    0 markers after 14 iterations
First repair    28 min    extracted -37.0 ps, -5.0 ps, 119 slew misses;
round                     routed again -43.7 ps, +4.9 ps, no slew miss, 353
                          cells changed, 681 nets routed again
ECO             2 min     158 cells to SLVT: +7.8 ps, +4.9 ps; port
                          registers 36.1 ps from the mean at SS
Second repair   16 min    one scan-enable delay cell (shift hold -24.8 ps to
round                     +3.1 ps routed): +8.4 ps, +4.6 ps
Finish, GDS,    4 min     42,026 cells, 6,661.3 um2
views
==============  ========  ==================================================

The run was stopped once, as its second repair round began, to add the
scan-enable padding to that round (commit 80e1bc1). The earlier stages' run
commands were unchanged by that commit, whose new code runs only in the
second round, so their content stamps were written again and their
databases marked current with ``make -t`` rather than rebuilt. From an empty
build folder the stop took 1 h 45 min in all, this pause included. This is
the first time ``make`` has built the stop from an empty folder through both
repair rounds.

Sign-off of run 71 (not recorded) failed two checks. Clocks: one port
register of 5,240 lay 46.2 ps after the mean clock arrival at FF, against
45.45 ps, with 16 over in all under ``u_cw_slot``, where the ECO stage, which
judged the spread at SS only, had read 36.1 ps. IR: 0.51% on VDD and 0.53%
on VSS against 0.5%, at ``clock_feed_buf_19``, the BUFx12 that feeds bank
3's clock. The tree stage had placed that buffer at the end of a row that
the SRAM halo cuts, beside a strap pair that lies past the row's end, so its
current runs along the M1 and M2 rails from the pair 4.7 um away. The next
worst cell reads 2.39 mV.

Run 73 is the stop taken again from its first repair round (commit 3d49ff9),
with an ECO stage that judges the spread at FF too, from the session's early
arrivals scaled by the ratio of the derates, and takes up to six rounds of
clock-buffer swaps. It read 53.5 ps before and 43.4 ps after 12 swaps
(120 cells to SLVT, setup +8.2 ps, hold +3.1 ps). A trial of its second
repair round also moved clock cells left at a row end to a strap pair inside
their row (commit 96e1b38). It moved ``clock_feed_buf_19`` and two leaf
buffers at the west edge, and the tree nets routed again put
``clkbuf_leaf_15`` about 20 ps later, hold -9.8 ps at FF, so the stage kept
its input. The moves were taken out (commit 5e12930), and the static drop
miss stays on the pending list, its fix being the tree stage's choice of
strap pair. The second repair round then added one scan-enable delay cell
(-22.4 ps to +5.4 ps routed) and ended at setup +4.4 ps at SS and hold
+4.1 ps at FF, 42,026 cells and 6,661.3 um2.

At commit 8cb63a5, ``signoff run signoff/ring_stop.toml --record`` on run
73 ended SIGNOFF OPEN with 26 checks passed in 16 min on 8 jobs, beside the
top's flow. The two open checks stand on the pending list: ir (0.512% on
VDD and 0.531% on VSS at ``clock_feed_buf_19``) and goals (die 23,991 um2).
The main figures are listed in the following table, beside run 67's.

===========================  ===================  ===================
Figure                       Run 67 (depth 2)     Run 73 (depth 3)
===========================  ===================  ===================
Setup at SS                  +2.0 ps              +3.5 ps
Hold at FF                   +3.6 ps              +4.1 ps
Shift-mode hold at FF        (scan_en at 1)       +4.1 ps
Port registers at FF         39.1 ps              44.5 ps
Clock slew at TT             47.0 ps              51.7 ps
Static drop                  0.370%, 0.421%       0.512%, 0.531%
Power                        64.0 mW              65.3 mW
Cell area                    6,499.0 um2          6,661.3 um2
Die area                     23,521.8 um2         23,991.0 um2
Timed endpoints              36,976               48,112
===========================  ===================  ===================


3 Top, runs 72 and 74
=====================

Run 72 is ``make top-gds`` on run 71's stop at commit 24e282d (the second
reset stage and the top's scan-enable timing). The die grows from 833.544 x
277.290 um to 842.184 x 279.450 um (235,348.3 um2, 1,898 um2 over its goal)
with 204 bumps. The top took 44 min from synthesis to GDS on 6 threads, 34
min of it in the route stage. After the tree it read setup +64.4 ps and hold
-5.6 ps, and ``scan_en`` in the shift mode setup +5,906.6 ps and hold
+72.9 ps, so no scan-enable delay cell was needed. After global route and
repair it read +3.0 ps and +2.3 ps, the stop pins took 4 delay cells, and
the detailed route ended with 0 markers. Extracted, it reads setup +16.2 ps
at SS and hold +2.2 ps at FF, and in the shift mode ``scan_en`` setup
+5,891.0 ps and hold +76.0 ps at the 1,563 top scan flops and 207.4 ps at
the stops' pins, with 15,223 cells and 2,428.3 um2.

Run 74 is the top rebuilt by ``make top-gds`` on run 73's stop, from its
floorplan, since the stop's abstract changed with its views. It took 34 min
from floorplan to GDS, 28 min of it in the route stage. After the tree it
read setup +66.5 ps and hold -7.7 ps (``scan_en`` hold +73.7 ps, no delay
cell), after two repair rounds on global-route parasitics +5.0 ps and
-8.2 ps, and after 56 delay cells at the stop pins +5.0 ps and +5.3 ps. The
detailed route ended with 0 markers. Extracted, it reads setup +10.7 ps at
SS and hold +0.2 ps at FF, with 15,293 cells and 2,432.4 um2, and in the
shift mode ``scan_en`` setup +5,886.2 ps at the stops' pins and hold
+76.0 ps at the 1,563 top scan flops and +205.7 ps at the stops' pins.
The setup report's first path, in the path group of ``fclk``, runs from
``u_stop_3`` into the first stage of a flag synchronizer in ``u_apb_regs``
(+30.1 ps), and the worst hold path from ``slice_data[739]`` into
``u_stop_2``.

At commit b9625aa, ``signoff run signoff/ring_fabric.toml --record`` on run
74 ended SIGNOFF FAIL with 27 checks passed in 45 min on 10 jobs, beside
the own checks: slack failed on the hold miss above, and levels (the stop's
run OPEN) and goals (die 235,348 um2) were open. The hold miss was then put
on the pending list, and the run, repeated on the same sources, ended
SIGNOFF OPEN with 27 checks passed in 40 min on 12 jobs (slack, levels and
goals open). It passes setup
(+9.2 ps at SS), clocks (the top's port registers within 30.6 ps of their
mean at FF, clock slew 34.4 ps), electrical, IR (1.80% on VDD, 1.57% on VSS, 2.31% in
all with the stop's 0.512%), routing (0 markers), LVS and DRC, and its bench
gives 0.732 beats per cycle in random order and 0.816 in request order.

4 Own checks
============

The project's own checks ran on runs 73 and 74 beside the top's sign-off,
with four threads each. Their results are listed in the following table,
with runs 67 and 68 beside them.

===============================  ===========================  ===========================
Check                            Runs 67 and 68               Runs 73 and 74
===============================  ===========================  ===========================
Flat I/O setup at SS             -19.6 ps, 18 endpoints       -59.1 ps, 3,446 endpoints
Flat I/O hold at FF              -6.6 ps, 192 endpoints       +2.9 ps
Flat, every other class          met                          met
Flat shift mode, SS and FF       -7.7 ps hold (scan_en at 1)  met, scan_en free; I/O
                                                              setup at least 5,475.8 ps,
                                                              hold +2.9 ps on 106,685
                                                              endpoints
Insertion at SS                  606.2 ps                     593.1 ps
Skew at SS and FF                132.9 ps, 123.5 ps           92.6 ps, 115.9 ps
Stop clock pins at SS and FF     6.7 ps, 10.8 ps              4.5 ps, 8.9 ps
Port registers, flat, SS and FF  34.3 ps, 43.6 ps             50.4 ps, 54.3 ps
Budgets in context, SS and FF    54 and 44 of 74              53 and 50 of 74
Hold cells, stop and top         4.46%, 0.11% (resizer        3.26%, 1.89% (every
                                 cells only)                  hold-repair cell)
SLVT, stop and top               0.8%, 0.1%                   0.6%, 0.1%
Scan shift, stop                 13 passed                    13 passed
Scan shift, top                  103 passed                   103 passed, 0 failed
===============================  ===========================  ===========================

In the flat functional mode at SS the worst I/O path runs from the top's
slice input into ``u_stop_1``'s counter-clockwise injector buffer
(``entry[862]``). The stop's views leave its own derates out of their
checks (record ``ring_fabric_view_ocv.rst``), which accounted for the miss
on runs 67 and 68. Why it grew from -19.6 ps to -59.1 ps on this round was
not analysed beyond its class and its worst endpoint. The
stops' flops spread 61.3 ps at SS and 83.5 ps at FF, against 30 ps, which
sets the flat skew at FF and the flat port-register spread. The hold-cell
share now counts the cells of every hold-repair step of the flow (the
resizer's, the stop's ``mend_hold`` and ``fix_hold`` cells, the top's
stop-pin cells and the scan-enable cells), where the figures of runs 67 and
68 counted the resizer's alone.

5 Not done
==========

The hand-off views (``make handoff``) were not written on this round. The
stop's scan-enable delay cell and the top's scan-enable check run in the
flows, and sign-off times the tree in the shift mode at both levels, but no
bad input shows the flows' scan-enable reports failing. The tree stage's
choice of a strap pair past a row's end, which causes the stop's static
drop miss, was not changed, since a change there rebuilds the stop from its
tree. The top's hold miss of 1.1 ps lies on three slice inputs whose delay
cells were chosen on global-route parasitics, and no stage of the top
repairs hold on the routed block.
