..
   =============================================================================
   layout_round_clock_route.rst : runs 79 and 80, clock routes, port budgets
   =============================================================================

========================================================================
Run record: clock nets routed first, output budgets, stop taps at FF
========================================================================

1 Result
========

Runs 79 and 80 lay out both levels again, and both are SIGNOFF PASS with
``--record``: the stop of run 79 at commit 726d8de (28 checks passed, setup
+0.2 ps at SS, hold +4.2 ps at FF, static drop 0.410% on VDD and 0.388% on
VSS, port registers within 14.7 ps of their mean) and the top of run 80 on
it at commit fb3959c (30 checks passed, setup +22.2 ps at SS, hold +8.4 ps
at FF in both modes, static drop 1.79% and 1.56%). Flat timing passes in
every class, both modes, at SS and FF. Every flat clock figure passes at SS
and FF: at FF the stops' clock pins lie within 9.2 ps and the port registers
within 32.4 ps of their mean (runs 76 and 78: 10.6 ps and 48.7 ps). 59 of 74
budgets pass at SS in the eight contexts and 44 at FF, and at SS every class
is nearer its budget than in runs 67 and 68. The budgets stay on the pending
list.

2 Causes and mends
==================

2.1 A detoured clock branch in the stop
---------------------------------------

Runs 76 and 78 missed the flat port-register figure at FF (48.7 ps against
45.4 ps). The late registers were the stop's west-edge registers under the
level-4 net ``clknet_4_4_0_fclk_regs``, whose 14 leaf buffers lie within
33 um by 20 um around their driver. Run 76's routed net was 144 um long and
put 56.3 ps of wire ahead of its far leaves at SS and 60.2 ps at FF, against
8 to 20 ps on the other level-4 nets. The net's route, in the DEF and
already in the global router's guides, leaves the driver southward on M5,
runs 27 um down to y = 78 um, west on M6 and back north on M5 at x = 9.9
um: the global route needed 12 overflow passes, which rip up and reroute
clock nets as they do any other, and the M6 band along the west edge, where
the injector's port wiring runs, was full. The cells' delays fall by a
third from SS to FF and the wire's do not, so the ECO stage's threshold
swaps on the 12 clock buffers above those leaves (run 76: port registers
from 52.4 ps to 42.4 ps in its own measure) mended SS more than FF. Run 59's
record names the same corner (leaves 37 and 40, 30 ps through their parent's
wire).

The stop's global-route stage and the top's tree and route stages now route
the clock nets first (``flow/clock_first_route.tcl``): every other net's pins
are taken off, the clock nets are routed alone on their layers, and the other
nets get their pins back and are routed in one incremental pass around the
clock routes, which that pass leaves in place. On run 76's tree (a trial
outside the run table, 6 threads) the stock route and the clock-first route
read as follows, before any repair, on global-route parasitics.

=======================================  ==============  ==============
Figure                                   Stock route     Clock first
=======================================  ==============  ==============
``clknet_4_4_0_fclk_regs`` wire, SS      53.2 ps         18.0 ps
``clknet_4_1_0_fclk_regs`` wire, SS      25.5 ps         12.7 ps
Flop arrivals at SS                      245.6 to 320.3  233.9 to 279.5
Flop arrivals at FF                      130.8 to 192.4  128.2 to 151.9
Setup at SS, hold at FF                  -122.1, -34.7   -110.4, +3.5
Global route time                        220 s           141 s
=======================================  ==============  ==============

At the top the clock nets were not detoured: on run 78's tree the two routes
put the stop pins within 0.6 ps of each other.

2.2 Status outputs over their budget
------------------------------------

Runs 76 and 78 read the status outputs at 490.1 ps against 450 ps, 3.6 ps
over runs 67 and 68: the top's setup repairs met the stops' input budgets
only. They now meet the output budgets too (``apply_stop_budgets`` in
``flow/top_common.tcl``): an output's budget is the time that the path
outside, from the pin to its capturing registers, may use, counted back with
the setup uncertainty from the stop's reference one period later, as the
flat budget check counts it at the driver. Each output within 25 ps of its
budget, where the budget is tighter than its registers' own checks, gets a
maximum delay through the pin to fclk for the repair. The status flags cross
into pclk, which the budgets do not cover, so an output is judged on its
worst path into fclk. Each maximum delay is read back once set and set again
by the difference where its slack differs from the budget slack that it
stands for: the exception's required time counts from other clock latencies
at output ports than at registers (up to 537 ps apart). On run 78's routed
top this judges the worst output at -37.5 ps at SS, where the flat check
reads -40.1 ps at ``u_stop_3``'s status outputs; each call takes 44 s.

2.3 Stop clock pins at FF
-------------------------

The top's tree stage pads the inner stop taps with buffers to the outer
taps' arrival at SS; the outer taps carry their delay in the trunk's wire,
which speeds up less at FF, so runs 76 and 78 read the stop pins within
4.5 ps at SS and 10.6 ps at FF. The trim now judges each stop tap at the
larger of its offset from the target at SS and its offset at FF from the tap
that set the target. On run 78's placement (a trial outside the run table,
4 threads) that put the stop pins within 6.5 ps at SS and 4.9 ps at FF on
global-route parasitics, against 3.4 ps and 8.1 ps.

2.4 The stop's second repair round
----------------------------------

Run 79's second repair round padded the ``scan_en`` tree (shift-mode hold
-23.3 ps to +5.0 ps at FF) and split one net over the slew limit, but its
new wires on the fanout of ``u_reorder/return_select[0]`` took setup from
+0.7 ps to -29.5 ps once routed, and the round's setup guard kept its input,
with the shift-mode hold miss and a slew miss. The round now keeps its input
only on router markers or more slew or capacitance misses, and a second pass
of the ECO stage (``6_eco2``) swaps thresholds on its routed block before the
finish.

2.5 Stop inputs fed straight from a port
----------------------------------------

Run 80's first finish read ``client_ready`` at 518.7 ps of its 510 ps budget
in the flat check (at ``u_stop_1``), 1.0 ps over runs 67 and 68. Such an
input is driven from its top port through one ``BUFx2`` input buffer, which
no repair at the top shortens; why it read 1.9 ps worse than on run 78 was
not analysed. The finish now swaps each input buffer that alone drives a stop
input pin from a top port, where the pin lies within 25 ps of its budget in
the flow's measure, for its SLVT twin (same outline and pins, so no wire
changes), judged on the routed block's extracted wires and undone if hold
at FF or setup at SS falls short. The margin stands for the gap between the
flow's measure and the flat check's described in section 7. On run 80 it
swapped 2,097 buffers (``client_ready`` and most slice inputs), setup went
from +17.9 ps to +21.9 ps at SS and hold stayed +7.8 ps at FF.

3 Stop, run 79
==============

Run 79 is ``make stop-gds stop-views`` from the tree stage at commit 2d971ed.
Its tree stage ran as run 76's with the same result (the stage's scripts had
not changed; the make fragment had). After its second repair round was kept
by the guard described in section 2.4, the content stamps of the stages up to
the first repair round were written again and their databases marked current
with ``make -t``, since those stages run the same commands to the same
effect, and ``make stop-gds stop-views`` at commit 726d8de ran the ECO stage
(the same 186 swaps), the second repair round, the second ECO pass, the
finish, the GDS and the views. The stages ran as listed in the following
table, with the results that each stage reports.

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Tree            5 min     as run 76: setup +0.4 ps, hold +10.0 ps with the
                          early-input margin, 1,832 hold cells
Global route    9 min     clock nets first: -110.4 ps and +3.5 ps before
                          repair; 0.0 ps and +5.3 ps after two rounds,
                          +5.9 ps after the ``mend_hold`` cells
Detailed route  19 min    0 markers after 6 optimization iterations
First repair    25 min    extracted -37.9 ps, -1.1 ps, 164 slew misses;
round                     routed again -67.7 ps, +5.0 ps, 0 slew misses
                          after the split, 205 cells changed, 384 nets
                          routed again
ECO             2 min     186 cells to SLVT: +0.7 ps, +4.2 ps; port
                          registers 16.8 ps from the mean, no clock buffer
                          swapped (run 76: 52.4 ps before 12 swaps)
Second repair   12 min    12 slew buffers, one net split, one scan-enable
round                     delay cell (shift hold -23.3 ps to +5.0 ps):
                          routed again -29.5 ps, +4.2 ps, no slew miss
Second ECO      2 min     16 cells to SLVT: +0.3 ps, +4.2 ps
Finish          2 min     41,764 cells, 6,631.5 um2, 1,868 hold cells
==============  ========  ==================================================

On the routed, extracted block ``clknet_4_4_0_fclk_regs`` puts 17.6 ps of
wire ahead of its far leaves at SS and 19.2 ps at FF (run 76: 56.3 ps and
60.2 ps). The picture ``ring_stop_run79_routed.png`` shows run 79's routed
stop.

4 Top, run 80
=============

Run 80 is ``make top-gds`` at commit 726d8de on run 79's stop (abstracts,
floorplan and placement again, since the stop's views changed), on 6
threads and 8 in the routed stage. Its finish ran again at commit fb3959c,
with the port-buffer swap of section 2.5, and the GDS was written again.

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Tree            4 min     clock nets first for the balance (157 clock nets,
                          20,418 other nets); stop taps within 4.4 ps of
                          their targets at both corners; port budgets -10.8
                          ps to +4.4 ps in the repair; setup +5.4 ps, hold
                          -0.5 ps on placement estimates
Route           32 min    clock nets first (192 clock nets); budgets -92.7
                          ps to -21.7 ps in the repair; 0 markers; setup
                          +16.8 ps, hold +8.2 ps
Routed stage    9 min     extracted +20.0 ps, +8.9 ps; 6 pad buffers added
                          and 16 swapped on the top's branches; 69 cells
                          changed, 110 nets routed again: +17.9 ps, +7.8 ps
Finish          2 min     2,097 input buffers to SLVT: setup +21.9 ps, hold
                          +7.8 ps; 14,695 cells, 2,358.2 um2, 86 hold cells
==============  ========  ==================================================

The picture ``ring_fabric_run80.png`` shows run 80's routed top.

5 Sign-off
==========

=================================  ======================  ======================
Figure                             Stop, run 79            Top, run 80
=================================  ======================  ======================
Command                            ``signoff run           ``signoff run
                                   signoff/ring_stop.toml  signoff/ring_fabric.toml
                                   --record``              --record``
Commit                             726d8de                 fb3959c
Result                             SIGNOFF PASS, 28        SIGNOFF PASS, 30
                                   passed                  passed
Setup at SS                        +0.2 ps                 +22.2 ps
Hold at FF                         +4.2 ps                 +8.4 ps, both modes
Static drop, VDD and VSS           0.410%, 0.388%          1.79%, 1.56%
Port registers from their mean     14.7 ps (SS)            (flat, section 6)
=================================  ======================  ======================

The stop's setup margin is small: its second ECO pass stopped at +0.3 ps in
the flow, and sign-off reads +0.2 ps on ``client_ready`` into
``u_drain/client_data[101]``.

6 Flat and own checks
=====================

Each check ran on runs 79 and 80 as built (``make clock-figures
budget-contexts flat-timing``; the stop's own checks with
``CHECK_STOP_DB=build/ring_stop/7_final.odb``).

=========================================  ===============  ===============  ===============
Figure                                     Runs 67 and 68   Runs 76 and 78   Runs 79 and 80
=========================================  ===============  ===============  ===============
Flat I/O setup at SS                       -19.6 ps         +3.7 ps          +5.9 ps
Flat I/O hold at FF                        -6.6 ps          +9.2 ps          +8.2 ps
Flat port registers, SS                    34.3 ps          29.9 ps          21.5 ps
Flat port registers, FF                    43.6 ps          48.7 ps          32.4 ps
Stop clock pins, SS and FF                 \-               4.5, 10.6 ps     6.6, 9.2 ps
Skew, SS and FF                            \-               93.6, 99.6 ps    91.1, 62.0 ps
Insertion at SS                            \-               557.8 ps         579.8 ps
Budgets met at SS, FF                      54, 44           55, 46           59, 44
Slice inputs at SS (420 ps)                483.4 ps         467.1 ps         457.3 ps
``client_ready`` at SS (510 ps)            517.7 ps         516.8 ps         514.0 ps
South inputs at SS (450 ps)                516.9 ps         455.8 ps         451.8 ps
Status outputs at SS (450 ps)              486.5 ps         490.1 ps         454.1 ps
Scan shift, stop and top                   \-               13, 103 passed   13, 103 passed
SLVT share, stop and top                   \-               0.7%, 0.1%       1.0%, 14.4%
Hold cells, stop and top                   \-               3.35%, 0.49%     2.87%, 0.44%
=========================================  ===============  ===============  ===============

Before the port-buffer swap, run 80's top read ``client_ready`` at 518.7 ps
at SS, 1.0 ps over runs 67 and 68, and 56 of 74 budgets at SS; the swap took
it to 514.0 ps and the count to 59. The flat timing of that first finish was
not run.

7 Open
======

- Budgets in context: 59 of 74 at SS and 44 of 74 at FF. The slice inputs,
  ``client_ready``, the south inputs and the status outputs stay over their
  budgets at SS, and at FF the inputs arrive before the reference. The
  flow's own measure of the input budgets counts the ports' input delay
  from the mean clock arrival over the top's own registers, where the flat
  check counts it over every register, so the flow reads these inputs 20 to
  55 ps better than the flat check; the port-buffer swap's 25 ps margin
  stands for that gap and is not a mend of it.
- The stop's setup at SS is met by 0.2 ps in sign-off.
- The top's SLVT share is 14.4%, 2,097 of its 2,111 SLVT cells being the
  input buffers of section 2.5.
- ``make signoff`` from an empty build folder was not run on this round. The hand-off views were written by ``make handoff`` on runs 79 and 80.
