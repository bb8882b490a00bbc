..
   =============================================================================
   ring_stop_held_route.rst : routed repairs with the kept wires held, runs 39 to 47
   =============================================================================

=====================================================================
Run record: routed repairs with the kept wires held (runs 39 to 47)
=====================================================================

1 Result
========

A detailed route started on a routed block routes every net again (runs 33
and 37). Commit 240626f adds a way to route only listed nets: every other
routed signal net becomes a special net whose wires are special wires, which
the global and detailed routers keep, and the new wiring of the listed nets
is copied back into the edited database (``flow/held_route.py``,
``flow/splice_wires.py``, ``flow/held_passes.tcl``). On the flow platform's
small example it routed 104 nets around 20 new buffers with no marker, and a
marker pass cleared the 4 markers of a first trial.

On the stop, the held wires leave the new nets only the tracks that are
free, and the bank channels have few. The router's violations fall, but
slowly: a repair of run 36's stop that touched 189 cells routed 1,877 nets
again and met 16,915 violations after the first iteration and 678 after the
thirtieth (run 42). The stage ``stop-fix`` that does this is kept outside the
chain to the finish.

The same tool did not clear the top's one marker (run 41): every marker it
met sat on the stop's east edge, where ring input nets leave their M4 pin on
the first M3 track outside the stop and drop to M2 there. A 30 nm strip of
M2 obstruction along every stop edge moved the marker onto the strip (run
44). The top's route now blocks that first M3 track instead (commit
ae6974e, run 46).

Run 39 tried M5 supply straps every 2.7 um in the stop for its IR drop: the
new placement overflowed the global route. Run 43 added strap pairs only
where the flow's own static drop is highest, and found that the flow's power
puts the worst drop elsewhere than sign-off's workload does.

2 Runs
======

The runs are listed in the following table. Slack is at SS, hold at FF.

=====  ===========  ========  ============================================  ====================================
Run    Level        Commit    What                                          Result
=====  ===========  ========  ============================================  ====================================
39     ring_stop    96e1a05   Full flow, M5 straps every 2.7 um, route      ``GRT-0116`` after 50 iterations,
                              stage with slew margin, constraint re-read    287 edges over capacity
                              and hold delay cells
40     ring_stop    (trial)   ``stop-fix`` on run 36: slew repair, setup    45,958 violations after the first
                              sizing and buffering, hold repair             iteration (3,749 nets), stopped
41     ring_fabric  (trial)   Marker passes on run 38's routed top          1, then 2 and 2 markers, stopped
42     ring_stop    (trial)   ``stop-fix`` on run 36: setup sizing and      see section 4
                              hold repair only
43     ring_stop    (trial)   ``stop-straps`` on run 36 with the flow's     straps placed away from sign-off's
                              power at TT                                   hot spot, stopped
44     ring_fabric  240626f   Top on run 36's stop with the M2 strips       1 marker on a strip from the 8th
                                                                            iteration on, stopped about the 45th
45     ring_stop    4a4a586   Route stage on run 30's tree, 12 threads,     -126.2 ps and -25.2 ps after round
                              slew margin 20%                               1, stopped in round 2
46     ring_fabric  ae6974e   Top on run 36's stop, first M3 track          0 router markers, finished to GDS
                              outside the stops' east and west edges
                              blocked
47     ring_stop    6a9946d   Route stage on run 30's tree, no slew         -3.0 ps and +5.7 ps before the
                                                                            detailed route, stopped in it
                              margin, constraints read again, hold cells
=====  ===========  ========  ============================================  ====================================

3 Straps every 2.7 um (run 39)
==============================

The static drop of run 36 (0.558% on VDD against 0.5%) sits at the ring
slot near the east edge, midway between two M5 strap pairs 5.4 um apart. A
pitch of 2.7 um doubles the via stacks to the M2 rails. The global router
read 4.6% fewer M3 tracks and 2.5% fewer M4 tracks than in run 30, and the
new placement asked 11% more of M3. After 50 congestion iterations the route
stage stopped, as the following lines of its log show.

::

    M2              332498        201482           60.60%             5 /  0 / 44
    M3              563780        363150           64.41%             1 /  4 / 25
    M4              445410        282445           63.41%             8 /  0 / 107
    M5              529676        217177           41.00%             1 /  3 / 37
    M6              493145        251255           50.95%             3 /  0 / 74
    Total          2364509       1315509           55.64%            18 /  7 / 287
    [ERROR GRT-0116] Global routing finished with congestion.

The grid went back to 5.4 um in commit 240626f. The route-stage changes of
96e1a05 (slew and capacitance repair with a 20% margin, the constraints read
again on the global routes, a delay cell in front of each hold endpoint that
the resizer leaves) were not reached and run first in run 45.

4 Repair of the routed stop with the wires held (runs 40 and 42)
================================================================

``flow/stop_fix.tcl`` extracts the routed stop, repairs it on the extracted
wires, legalizes the changed cells with every other cell locked, and routes
again every net whose pins changed or that touches a changed cell, with the
other wires held. Nets whose kept M1 or M2 wires lie over a changed cell are
routed again too, since such a wire can cover a new pin's access.

Run 40 repaired every slew miss and setup with buffering. The router met
more violations than in the stop's full route, and the trial was stopped
after the first iteration. Run 42 kept to setup sizing and hold repair, as
the committed stage does. Its route ended at the bound of 30 iterations with
678 markers, 388 of them on M2 (349 shorts and 210 end-of-line keep-outs in
all). The first marker pass then freed 3,783 nets, every net within 0.5 um
of a marker, and the trial was stopped, so the repair was not extracted or
signed off. Its figures are listed in the following table.

==============================  ==========================  ==========================
Figure                          Run 40                      Run 42
==============================  ==========================  ==========================
Before, extracted               -10.6 ps, -17.8 ps, 334     -10.6 ps, -17.8 ps, 334
                                slews                       slews
After the edits                 -7.6 ps, +5.0 ps, 72 slews  -11.6 ps (TNS -233.3 ps),
                                                            +5.0 ps, 334 slews
Cells changed                   531                         189
Nets routed again               3,749 (2,209 over changed   1,877 (795 over changed
                                cells)                      cells)
Violations, first iteration     45,958 (18 min, 6 threads)  16,915 (12 min)
Violations, later               stopped                     790 after the twelfth, 678
                                                            after the thirtieth (75 min)
==============================  ==========================  ==========================

5 Marker passes on the top (run 41)
===================================

Run 38's one marker is an M2 spacing marker between net5253 and
``u_stop_4``. The net leaves its M4 pin through a via on the first M3 track
outside the stop's east edge (x = 808.776 um), runs 8 um north on that track
and drops to M2, whose via pad lies 13 nm from the stop's M2 obstruction.
The marker passes routed that net and the 34 nets near it again and met 2
such markers, then 2 again on other ring input nets of the same edge. The
stop's abstract covers M2 up to its edge, so the router's only legal drop is
one track further out. The top's route stage now places a strip of M2
obstruction 30 nm wide along every edge of each stop before the global route.

6 Top with blocked edge tracks (runs 44 and 46)
===============================================

Run 44 placed the 30 nm M2 strips. Its detailed route fell from 6,272
violations after the first iteration to 1 by the eighth and kept that one
until it was stopped, at about the 45th. The marker had moved onto a strip, as
the router's report at the 40th iteration shows.

::

    violation type: Metal Spacing
        srcs: obstruction:  net:net8806
        bbox = (808.7700, 165.4200) - (808.7710, 165.4380) on Layer M2

The via pad stood on the first M3 track again, now 1 nm from the strip.
Commit ae6974e blocks that track on M3 instead, from each stop's east and
west edge up to the spacing of the second track, so that the via lands on
the second track, 49 nm from the stop's M2 obstruction. Run 46 is the top
with that change on run 36's stop. Its detailed route went from 5,900
violations after the first iteration to 0 after the seventh (route stage
3,765 s), and the finish and GDS followed. Sign-off's routing check has not
been run on it.

7 Route stage with and without a slew margin (runs 45 and 47)
=============================================================

Run 45 is the route stage of 4a4a586 on run 30's tree, with slew and
capacitance repaired at a 20% margin. Its first round inserted 543 buffers
in 330 nets, against 261 in 139 nets in run 30, and its incremental global
route ended congested (``GRT-0115``). It read -126.2 ps at SS and -25.2 ps
at FF after the round, against -82.3 ps and -15.4 ps in run 30. The run was
stopped by mistake in its second round, so it has no routed result. Commit
6a9946d takes the margin out again. The hold repair left the scan link into
``u_ccw_slot/out_flit[188]`` at -15.4 ps, as in run 30 (``RSZ-0064``).

Run 47 is the route stage of 6a9946d on the same tree, with the constraints
read again on the global routes and a delay cell in front of each hold
endpoint that the rounds leave. Its rounds read -49.1 ps and -3.0 ps at SS
(run 30: -82.3 ps and -0.1 ps), and the hold endpoints that they left got
26 delay cells, which took hold at FF from -15.4 ps to +5.7 ps before the
detailed route, with setup kept at -3.0 ps. The detailed route on 12 threads
went from 23,245 violations after the first iteration to 84 after the
thirteenth, and had not finished when the run was stopped, so the run has
no routed result.

8 Straps where the flow's drop is highest (run 43)
==================================================

``flow/stop_straps.tcl`` computes the static drop with the flow's power at
TT on the extracted wires and adds a strap pair midway between two pairs
wherever a node drops more than 0.45%. On run 36's stop the flow read 0.542%
on VDD and 0.44% on VSS, with the worst nodes in the reorder buffer near
x = 36 um. Sign-off's workload reads its 0.558% near x = 178 um, where the
flow reads 0.22%. The six straps that the stage placed would not have met
sign-off's hot spot, and the trial was stopped during its route. The stage
is kept outside the chain until the flow's power follows a workload.
