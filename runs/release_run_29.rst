..
   =============================================================================
   release_run_29.rst : fifth release attempt from an empty build folder
   =============================================================================

=====================================================
Run record: fifth release attempt (run 29, 366cbec)
=====================================================

1 Result
========

``make signoff`` was started at commit 366cbec in a new clone with an empty
build folder at 17:50 UTC. The stop was the first one of any release attempt
to reach GDS, its views and its sign-off, and its detailed route ended with no
router violation. The stop's timing is far worse than in run 15, because the
first repair round stopped with ``GRT-0229`` and the block was then routed
globally afresh, which the route stage does in that case. Its sign-off says
FAIL. The top level was built on this stop and routed with no router
violation, and the hand-off views were written. The release sequence ran no
own check, because their list had been lost from the Makefile in 5fde0ef
(restored in 3afbf65), so they were started by hand on the same databases.
The top's sign-off had not finished when this record was written (section 5).

2 Stages
========

The wall time of each stage is listed in the following table, from the
release log and the stage timer of the flow.

==============================  ===========  =============================================
Stage                           Wall time    Outcome
==============================  ===========  =============================================
Synthesis to placement          11 min       The placement of run 20's kind (see below)
Clock tree (``5_cts``)          443 s
Route stage (``6_route``)       10,913 s     0 router violations after 21 iterations
Finish (``7_final``)            157 s
GDS, picture and views          about 4 min  Stop flow ended at 21:17 UTC
``signoff run`` of the stop     34 min       FAIL (section 3)
Top flow                        72 min       Started at 21:17 UTC beside the stop's sign-off;
                                             route stage 3,536 s, 0 router violations
``make handoff``                9 min        14 views and the manifest written
``signoff run`` of the top      running      Started at 22:29 UTC
==============================  ===========  =============================================

The global route before repair needed 25 extra congestion iterations (27.5
min) and read -74.5 ps at SS and -20.5 ps at FF, the same figures as run 20.
Run 27 at the same commit read -17.8 ps after its first round and needed no
such iterations, so the placement again differed from one run to the next.
The first round then stopped inside the resizer's incremental global route::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (217, 148) usage=65534 limit=2600
    repair round 1 stopped: GRT-0229
    repair round 1: setup -172.0 ps at SS, hold -29.6 ps at FF

The fresh global route had no overflow (51.85% of the resources used, M4 the
fullest at 62.65%), and the detailed route took 1 h 46 min to 0 violations.

3 Sign-off of the stop
======================

The stop's ``signoff run`` ends ``SIGNOFF FAIL ring_stop (not signed off): 24
passed; failed: ir, clocks; open: slack, electrical``. The items that do not
pass are listed in the following table.

============  ==========================================================================
Item          Result
============  ==========================================================================
slack         Open. Setup -163.4 ps at SS on ``ccw_out_flit[9]`` (7 of 862 outputs
              and 1,536 of 17,626 registers miss), hold -27.7 ps at FF on 15 endpoints,
              from the eject queue's ``lap_data`` registers into the scan inputs of
              ``entry_read``
electrical    Open. 446 slew misses at SS, worst 675 ps in the reorder buffer, and 15
              capacitance misses, worst 37.9 fF on an eject queue net
clocks        Fail only because nothing fails under the pending row of the stop's clock
              slew: the tree's slew, insertion and skew items all pass
ir            Fail. 0.527% on VDD and 0.523% on VSS against 0.5%, worst at the clock
              buffer ``clkbuf_4_10_0_fclk_regs`` near the east edge (177.8, 73.2 um)
============  ==========================================================================

DRC passes with no marker beyond the classes that stock blocks break, and so
do LVS, routing, bench, equivalence, coverage, mutants, gate simulation and
power. The worst setup path runs from a counter-clockwise slot register at
the east edge to its output port, 254 ps of it in one wire and its repeater.
The repair had sized that path on the parasitics of the first global route,
and the fresh one routed it again. The other figures are listed in the following table.

==============================  ============  ============
Figure                          Run 15        Run 29
==============================  ============  ============
Setup WNS at SS                 -28.5 ps      -163.4 ps
Hold WNS at FF                  -8.0 ps       -27.7 ps
Standard cells                  40,764        40,313
Cell area                       6,407.2 um2   6,333.2 um2
Hold cells, share of area       3.1%          2.6%
SLVT cells                      1.5%          0.6%
Static IR drop, VDD             0.47%         0.527%
Clock check                     slew open     pass
Router violations               0             0
==============================  ============  ============

The picture ``ring_stop_run29.png`` shows the routed stop's cells by unit,
drawn by ``flow/stop_picture.py`` from the final DEF, with the four SRAMs in
grey.

4 Top level
===========

The top was built on this stop's views. Its flow reads the figures in the
following table, on its own extraction of the routed top with the stops'
timing views.

==================================  ==========================================
Figure                              Run 29's top
==================================  ==========================================
Setup WNS at SS                     +8.7 ps
Hold WNS at FF                      -11.6 ps (TNS -260.3 ps), ``slice_data``
                                    inputs into the stops
Shift mode hold at FF               -11.1 ps
Stop clock pins, SS                 254.9 to 261.5 ps (6.6 ps apart)
Stop clock pins, FF                 152.5 to 161.8 ps (9.3 ps apart)
Top fclk flops, SS                  496.3 to 552.5 ps, mean 524.6 ps
Top cell area                       2,311.7 um2, hold cells 1.0% of it
Router violations                   0 after 7 iterations
==================================  ==========================================

The stop's view of this run asks 140.9 ps of hold at its ``slice_data``
inputs at FF. The top's hold repair left those paths 7.1 ps short after the
tree and 8.0 ps short after the route rounds, and 11.6 ps once routed. Why
the repair stopped short of them was not read from its log.

5 Own checks and what was not run
=================================

The own checks were run by hand on this run's databases after the hand-off.
Their results are listed in the following table.

===============================  ==========================================================
Check                            Result
===============================  ==========================================================
``check-floorplan``              Pass
``check-scan``                   13 passed, 0 failed
``check-scan-top``               103 passed, 0 failed
``check-xstate``                 11 passed, 0 failed
``check-vt``, ``-top``           Pass, 0.6% SLVT at the stop and 0.1% at the top
``check-hold-area``, ``-top``    Pass, 2.60% at the stop and 1.01% at the top
``flat-timing``                  Failed to run: its report folder did not exist (made by
                                 ``scripts/flat.mk`` since), started again by hand
``clock-figures``                Failed to run for the same reason
``budget-contexts``              Failed to run for the same reason
===============================  ==========================================================

The top's sign-off and the three flat checks started again had not finished
when this record was written, so none of their verdicts is given here. The IR
miss of the stop was not analysed beyond the location that sign-off names.

6 What followed
===============

The route stage now skips buffer removal in its repair rounds (ebcdec7).
Run 30 repeated the route stage on this run's clock tree with that change: no
``GRT-0229``, and its rounds read -82.3 ps and then -0.1 ps at SS, with hold
-15.4 ps at FF. It routed to 0 violations and reads -31.5 ps at SS and -17.8
ps at FF once extracted, against -175.1 ps and -27.7 ps here.
