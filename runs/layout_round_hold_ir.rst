..
   =============================================================================
   layout_round_hold_ir.rst : runs 75 to 78, hold, static drop and flat timing
   =============================================================================

==========================================================================
Run record: top hold on the routed block, the stop's clock cells, flat I/O
==========================================================================

1 Result
========

Runs 75 to 78 lay out both levels again for the losses of runs 71 to 74,
and both are SIGNOFF PASS with ``--record``: the stop of run 76 at commit
9739d66 (28 checks passed, setup +3.6 ps at SS, hold +4.2 ps at FF, static
drop 0.403% on VDD and 0.388% on VSS) and the top of run 78 on it at commit
01c03e0 (30 checks passed, setup +21.0 ps at SS, hold +3.9 ps at FF in both
modes, static drop 1.80% and 1.57%). Flat timing passes in every class, both
modes, at SS and FF, with I/O setup +3.7 ps at SS and I/O hold +9.2 ps at
FF. The flat clock figures pass at SS; at FF the stops' clock pins lie
within 10.6 ps against 10 ps and the port registers within 48.7 ps of their
mean against 45.4 ps, where the skew (99.6 ps) now passes. 55 of 74 budgets
pass at SS in the eight contexts, 46 at FF; at SS every input class is
nearer its budget than in runs 67 and 68, and the status outputs are 3.6 ps
further over theirs. These misses stand on the pending list.

2 Causes and mends
==================

2.1 Hold at FF at the top
-------------------------

Run 74's top met hold by 0.2 ps at FF in its own final report and missed it
by 1.1 ps in sign-off, on three slice inputs of ``u_stop_2``. Its delay
cells at the stop pins were chosen on global-route parasitics, and no stage
judged hold on the routed block. The new stage ``6_reroute``
(``flow/top_reroute.tcl``) extracts the routed top in a session of its own,
judges setup at SS and hold at FF on the extracted wires with the functional
constraints, and the ``scan_en`` tree in the shift mode, and mends what is
short of a 3 ps hold margin: the delay cell in front of each stop input pin
is chosen again by trial on the pin's extracted slacks (the masters are
swapped in the database, since the resizer's ``replace_cell`` stopped the
next edit with ``EST-0104`` once a SPEF was read), the resizer repairs the
top's own endpoints, and the changed nets are routed again in a session of
their own with every other wire in place. The edited block is kept when the
router leaves no marker and neither hold nor setup falls below the lesser of
the margin or zero and its value before. On run 74's routed block (a trial
outside the run table) the stage took hold from +0.2 ps to +3.0 ps at FF in
12 minutes, with 13 stop pins padded again and no router marker.

The stage extracts as sign-off does and reads the same via resistances, but
on run 74 sign-off still read hold 1.3 ps worse than the flow's final
report, which the 3 ps margin covers.

2.2 The stop's static drop
--------------------------

The tree stage moves each clock buffer and clock gate to the middle of the
nearest M5 strap pair. Rows cut short by an SRAM halo end before some
pairs, whose straps then feed none of the row's rails: run 73's
``clock_feed_buf_19`` was 0.72 um from such a pair, past its row's end, and
4.7 um from the pair inside its row, so its current ran along the M1 and M2
rails. The stage now takes only the pairs whose two straps lie inside the
cell's row segment, keeps the cell inside the segment, and fails if any
clock cell is left more than half a strap pitch (2.7 um) from such a pair;
on run 73's block that check names ``clock_feed_buf_19`` at 4.68 um.

2.3 Flat I/O setup
------------------

Run 74's flat I/O setup miss (-59.1 ps on 3,446 endpoints) ran through
``HB4xp67`` delay cells that the top's hold repair had put in front of 346
stop inputs, each 77 ps at SS. The top had read those pins' checks from
views without the stop's own derates, so it saw setup slack that flat timing
does not; and at FF the top's flops stood 41 ps ahead of the stops' flops
(run 74's tree report: 313.7 ps against 355 ps), since the top's tree is
mostly cells and the stop's partly wire, so every stop input that the top
drives from its ports or flops needed delay at FF that costs twice as much
at SS. Three mends:

* The stop's repair stages meet hold at the inputs that the top drives
  (slice, ``client_ready``, reset, timebase and configuration) for an
  arrival 30 ps ahead of the budgets' reference, so that the delay cells sit
  on the short paths inside the stop, which the long paths do not pass.
  Run 34 had tried the same margin as an edit of a routed block and lost
  108 ps of setup. Set in the tree and global-route stages, run 76 met it
  (hold +6.1 ps after the global-route stage, at setup -46.5 ps, which the
  routed rounds and the ECO stage took to +3.6 ps); in the routed rounds it
  put delay cells on the inputs' fanout nets (section 3), so those rounds
  judge the constraints as written. Run 78's route stage then needed 28
  delay cells at the stop pins, where run 77 on run 73's stop needed 638.
* The stop's views carry its own derates in their setup and hold checks by
  default (``VIEW_OCV=1``), so that the top judges those checks as flat
  timing does.
* The top's tree brings its flops to the stops' mean flop latency, which
  the abstract stage writes beside each view, in place of the middle of the
  view's earliest and latest arrivals (258.6 ps against 244 ps at SS on run
  73's stop).

2.4 Port-register spread and skew
---------------------------------

The top's tree balances its branches on global-route parasitics. On run
74's routed block the four local branches, which clock the scan port
registers, came out 18 to 26 ps earlier than at global route and the edge
bands 6 to 18 ps, where the stops' clock pins moved 9 ps; those port
registers set the flat spread (50.4 ps at SS, 54.3 ps at FF). The routed
stage therefore balances the top's own branches again on the extracted
wires (``flow/top_retrim.tcl``): pad buffers in front of each branch short
of its target by more than 3 ps, their masters chosen by trial, and a setup
repair where the later clock takes slack from the ports' inputs. On run
74's block this brought the branches within 2.9 ps of the target but two
(-12.4 ps and -6.4 ps), and the routed result came within 0.6 ps of the
prediction; flat, on run 73's stop, the port registers came within 27.9 ps
of their mean at SS, and at FF within 47.2 ps, where the farthest is now a
stop register under the branch described next.

At FF the stop's flops spread 83.5 ps on run 73. One level-4 net of the
tree, ``clknet_4_4_0_fclk_regs``, runs 144 um on M5 and M6 to 14 leaf
buffers, 10 of them at the west edge, and gives the far ones about 50 ps of
wire delay at every corner (3.8 kohm, 29.6 fF), while the cells' delays
fall by a third from SS to FF; those leaves stood 25 ps after the flops'
mean at SS and 40 ps at FF. Run 75 gave the clock nets above the leaves a
rule of twice the width and spacing on M5 and M6, which M5 and M6 do not
allow (their widths are 0.024, 0.12 and 0.216 um): its detailed route still
had 498 markers after 12 iterations, 552 of 602 of them "Rect Only" on those
nets, and it was stopped. Run 76 builds the tree as run 73 did.

2.5 Budgets
-----------

No stage of the top judged the stops' input budgets, which the flat budget
check measures from each stop's mean register latency: run 74's top met
setup by 9.2 ps while the timebase's wires to the end stops used 563.8 ps of
a 450 ps budget. The top's setup repairs (tree, global route and the routed
stage) now add a maximum delay at each stop input pin whose budget is
tighter than its view's check, ending at the stop's clock pin without the
derate plus its mean flop latency and the budget, and take it off after the
repair; the finish reports the worst budget slack. On run 74's block with
its branches trimmed that reads -127.8 ps at ``u_stop_0/age[5]``; on run 78
the tree stage's repair took the worst from -28.2 ps to -1.0 ps and the
routed stage's from -18.8 ps to -14.4 ps, and the flat check reads the
south inputs at 455.8 ps where run 74 read 563.8 ps. The stops' output
budgets are not judged by the flow.

3 Stop, runs 75 and 76
======================

Run 75 is ``make stop-views`` from the tree stage at commit d6a95d5 (the
tree stage's strap pairs, the double-width rule on the nets above the leaves
and the early-input margin). It was stopped in its detailed route, as
section 2.4 gives. While it routed, a second ``make`` started for a trial of
the top (run 77) rebuilt the stop's tree stage from the same scripts, over
run 75's database and logs, before it was stopped; its summary matched run
75's.

Run 76 is ``make stop-views`` from the tree stage at commit 3793128, which
takes the double-width rule out again. Its first pass through the repair
rounds used the early-input margin in the routed rounds too: the first round
added 66 delay cells on the slice inputs' fanout nets, whose legalization
left one ``HB4xp67`` driving 25 fF (setup -259.0 ps and 74 slew misses once
routed again), and the second ended at -8.5 ps with 61 slew misses; both
kept their input, so the block still had 114 slew misses. At commit 479ad13
the margin applies to the tree and global-route stages only. Those stages'
content stamps were written again and their databases marked current with
``make -t``, since they run the same commands to the same effect, and run 76
repeated its repair rounds from the routed database. ``make stop-gds`` then
wrote the GDS. The stages ran as listed in the following table, with the
results that each stage reports.

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Tree            6 min     339 clock cells moved to a strap pair of their row
                          segment, the farthest 1.21 um from one after
                          legalization; setup +0.4 ps, hold +10.0 ps with
                          the early-input margin, 1,832 hold cells
Global route    21 min    -122.1 ps and -34.7 ps before repair; -46.5 ps and
                          +3.4 ps after two rounds, +6.1 ps after 30
                          ``mend_hold`` cells
Detailed route  28 min    0 markers after 6 optimization iterations
First repair    17 min    extracted -51.2 ps, +0.2 ps, 120 slew misses;
round                     routed again -50.0 ps, +4.7 ps, 71 slew misses,
                          229 cells changed, 432 nets routed again
ECO             3 min     215 cells to SLVT: +8.0 ps, +3.7 ps; port
                          registers 42.4 ps from the mean after 12 clock
                          buffer swaps
Second repair   14 min    3 nets split, one scan-enable delay cell (shift
round                     hold -20.2 ps to +8.9 ps): routed again +3.6 ps,
                          +4.2 ps, no slew miss
Finish          2 min     42,118 cells, 6,669.7 um2, 2,198 hold cells
==============  ========  ==================================================

The picture ``ring_stop_run76_routed.png`` shows run 76's routed stop.

4 Top, runs 77 and 78
=====================

Run 77 is a trial: ``make top-gds`` at commit 4030b4a on a copy of run 73's
stop, in a build folder of its own on 4 threads, while the stop was rebuilt.
It has the routed stage, the stop's derates in the views' checks and the
mean-latency target, but not the budgets in the setup repair, and its stop
has no early-input margin. Its stop pins needed 638 delay cells at global
route (setup -5.0 ps at SS, hold -0.7 ps at FF there), the window that runs
70 and 74 met. The routed stage added 5 pad buffers and swapped 12, and
padded 33 stop pins again: +1.8 ps and +0.5 ps once routed again, short of
its 3 ps hold margin. Flat, on run 73's stop, I/O setup read -26.3 ps on
6,501 endpoints and I/O hold was met; the port registers lay within 30.9 ps
of their mean at SS and 49.9 ps at FF, where the farthest was a stop
register under the late branch of section 2.4; 53 of 74 budgets passed at
SS, with the timebase's input of ``u_stop_0`` at 582.7 ps.

Run 78 is ``make top-gds`` at commit 97c4b32 on run 76's stop (synthesis
before, at the same commit, while the stop routed). The stages ran as listed
in the following table, 48 minutes from the abstracts to the GDS.

==============  ========  ==================================================
Stage           Time      Result
==============  ========  ==================================================
Abstracts to    3 min     the stop's mean flop latency 255.2 ps at SS and
placement                 169.6 ps at FF
Tree            3 min     setup -2.4 ps and hold -8.0 ps before repair; the
                          budgets' worst slack -28.2 ps before the repair,
                          -1.0 ps after; setup +10.6 ps, hold -8.0 ps left
                          at the stop pins, 84 hold cells
Global route    32 min    budgets -95.4 ps before the repair, -53.1 ps
and detailed              after; two repair rounds: +8.9 ps, -9.4 ps; 28
route                     delay cells at the stop pins: +8.9 ps, +5.6 ps;
                          detailed route 0 markers
Routed stage    9 min     extracted +31.9 ps, +5.2 ps; branches 2.1 to 26.9
                          ps early, within 3.1 ps after 6 pad buffers and 13
                          swaps; budgets -18.8 ps, -14.4 ps after the
                          repair; no stop pin padded; routed again +21.3 ps,
                          +4.2 ps, 69 cells changed, 113 nets, no marker
Finish, GDS     3 min     15,050 cells, 2,410.3 um2, 122 hold cells; worst
                          budget slack -14.7 ps
==============  ========  ==================================================

The picture ``ring_fabric_run78.png`` shows run 78's routed top with the
stops as blocks.

5 Sign-off
==========

Both runs ran ``signoff run ... --record`` on the committed sources, the
stop on 8 jobs (15 min) and the top on 12 (41 min), and their figures are in
``runs/signoff.csv``. The stop's first run at commit 97c4b32 (not recorded)
found the GDS of run 73, since ``make stop-views`` does not build the GDS,
and was stopped; ``make stop-gds`` wrote it. The second, at the same commit,
failed only on its pending row for the static drop, under which nothing
failed any more (0.403%); the row was removed (9739d66) and the third run is
the record. The top's pending row for hold at FF was removed before its run
(01c03e0), on the routed stage's +4.2 ps.

=================================  ======================  ======================
Figure                             Stop, run 76            Top, run 78
=================================  ======================  ======================
Verdict                            SIGNOFF PASS, 28        SIGNOFF PASS, 30
Setup at SS                        +3.6 ps                 +21.0 ps
Hold at FF, both modes             +4.2 ps                 +3.9 ps
Static drop, VDD and VSS           0.403%, 0.388%          1.80%, 1.57%
Port registers from their mean     43.2 ps                 43.8 ps
Clock skew                         68.7 ps                 55.0 ps
Power                              65.4 mW                 545.3 mW
Die                                23,991.0 um2            235,348.3 um2
=================================  ======================  ======================

The top's worst hold is at ``u_stop_7/slice_data[129]``, one of the pins
that its routed stage left as they stood; its own final report read
+4.2 ps.

6 Flat and own checks
=====================

The flat checks and the own checks ran on runs 76 and 78 as built. The
figures that this round set out to mend are listed in the following table
against runs 67 and 68 and runs 73 and 74.

=========================================  ===============  ===============  ===============
Figure                                     Runs 67 and 68   Runs 73 and 74   Runs 76 and 78
=========================================  ===============  ===============  ===============
Flat I/O setup at SS                       -19.6 ps on 18   -59.1 ps on      +3.7 ps, met
                                           endpoints        3,446
Flat I/O hold at FF                        -6.6 ps          +2.9 ps          +9.2 ps
Flat port registers, SS and FF             34.3, 43.6 ps    50.4, 54.3 ps    29.9, 48.7 ps
Flat skew, SS and FF                       132.9, 123.5 ps  92.6, 115.9 ps   93.6, 99.6 ps
Flat stop pins, SS and FF                  6.7, 10.8 ps     4.5, 8.9 ps      4.5, 10.6 ps
Budgets met at SS                          54 of 74         53 of 74         55 of 74
Slice inputs at SS (budget 420 ps)         483.4 ps         509.7 ps         467.1 ps
``client_ready`` at SS (budget 510 ps)     517.7 ps         536.9 ps         516.8 ps
South inputs at SS (budget 450 ps)         516.9 ps         563.8 ps         455.8 ps
Status outputs at SS (budget 450 ps)       486.5 ps         505.5 ps         490.1 ps
Budgets met at FF                          44 of 74         50 of 74         46 of 74
=========================================  ===============  ===============  ===============

The own checks gave: scan shift 13 passed on the routed stop and 103 passed
through the top, SLVT 0.7% and 0.1%, hold cells 3.35% (2,198) and 0.49%
(122), flat timing 8 passed in each of its four runs.

7 Open
======

* Flat clock figures at FF: the stops' clock pins (10.6 ps against 10 ps)
  and the port registers (48.7 ps against 45.4 ps). The top balances its
  stop pins at SS with buffers on the inner taps, which speed up more than
  the outer taps' trunk wire at FF; inside the stop, the branch of section
  2.4 stands 40 ps after the flops' mean at FF. The stop's tree needs
  shorter branch nets at legal widths, and the top's stop pins a balance at
  both corners.
* Budgets: the status outputs (490.1 ps against 450 ps at SS, 3.6 ps over
  runs 67 and 68), which the top's repair does not judge, and the classes
  listed on the pending list at SS and FF.
* The hand-off views were not written on this round, and ``make signoff``
  from an empty build folder was not run.
