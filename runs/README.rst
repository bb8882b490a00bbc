..
   =============================================================================
   README.rst : table of flow runs and their records
   =============================================================================

==============================
Skomer-NOC ring fabric: runs
==============================

1 Runs
======

Every flow run that reached a stage is listed in the following table, newest
last. Slack is at SS with ideal clocks until a clock tree exists, and hold at FF. Hold,
overflow and DRC stay empty until the stage that measures them has run.
Area is standard-cell area without taps and macros. Run 11 is run 5's
database signed off again with the pending list and ``--record``: every
failing item is open on the list, and the run fails only because the
list's row for ``record`` had nothing under it once the figures were
written, so that row is gone. Run 12 is run 8 with the wider M8 and M9
mesh, on which only the ``ir`` check has run (2.65% on VDD, 2.70% on VSS).
Run 13 stands for the trials of the third stop pass, each judged at the tree
or at a global route of three congestion iterations (its record, section 6);
its row gives the trial that was taken, before repair. Runs 14 and 15 are
the third stop pass, on the RTL with the duplicated selects and the reset
tree, and run 16 is the top rebuilt on it, signed off as run 17, whose
304 DRC markers are M7 straps of 1 um over the deck's 0.64 um width limit.
Sign-off's TNS (runs 15 and 17) counts only failing endpoints, the flow's
(runs 14 and 16) every endpoint at its worst path. Run 18 is the top
routed again with 0.544 um M7 straps every 5.4 um, on which only the ``ir``
check has run (1.67% on VDD, 1.65% on VSS). Runs 19 and 20 are release
attempts of ``make signoff`` from an empty build folder, on the RTL with the
lap-grant copies and the split clock leaves. Both stopped in the stop's route
stage inside the resizer's incremental global route (``GRT-0229``, an edge
usage of 65533 or 65534 against 2600), run 19 in its third repair round after
the second had read -6.0 ps and -3.3 ps, and run 20 in its first, whose row
gives its global route before repair. Their
placements differ in seven flipped cells, so the stages after placement do
not repeat exactly from run to run. Run 21 is the ECO stage tried on run 14's
database, which the flow does not use. Runs 22 and 23 are the top of run 18
routed again, run 22 with a 25% slew margin on global-route parasitics (a
trial, not committed) and run 23 with repeaters on nets over 80 um, which the
flow keeps. Run 23's sign-off items slack, electrical and clocks were run
alone: electrical passes, setup is met and hold misses 12.7 ps at FF on the
``client_ready`` inputs. Run 24 is the third release attempt, at 608e800,
whose route stage ends each repair round with a fresh global route of the
whole block. Its rounds read -182.3 ps and -105.6 ps at SS, and its
detailed route was stopped in its 41st iteration (5 markers), 2 h 55 min
after the run started, so it has no result. Run 25 repeats run 19's
incremental rounds on run 24's clock tree (the same as run 19's) with a
third round that catches ``GRT-0229`` and routes the block afresh. It
reproduced run 19 exactly (-17.8 and -6.0 ps, then the same error at the same
edge), and the fresh global route read -102.7 ps, so a fresh route after
repair, not the repair, costs about 100 ps there. Its detailed route was
stopped in its 41st iteration at 3 markers, where run 24's had stalled at 5
for over 20 minutes. Run 26 is main's route stage at 983c2c3 on run 24's
clock tree: its rounds read -17.8 ps and -6.0 ps at SS, and its detailed
route was stopped at 2 markers after about 1 h 40 min, so it has no result.
Run 27 is the fourth release attempt, at e566dfe, whose detailed route is
bounded at 40 iterations and followed by two passes that route the nets of
the markers left again in sessions of their own. Its stop reached the tree in
15 min (5_cts 192 s) and its repair rounds read -17.8 ps and -6.0 ps at SS
(hold -6.9 ps and -3.3 ps at FF, no overflow, no ``GRT-0229``), the same as
runs 19 and 26. Its detailed route went from 23,116 violations to 5 by the
25th iteration and held at 2 from the 30th, and ended at the bound with 2
shorts at the east edge (M3 and M2, near x = 174 um, y = 67 um; stage 7,300
s). The first pass of ``flow/route_clean.tcl`` removed the wires of the three
nets named and then stopped with ``DRT-1231`` (a scan-enable pin of the
counter-clockwise slot without access point), which failed the release at
16:38 UTC, so run 27 has no routed stop, no sign-off and no top. The pass is
taken out of the chain since: the route stage now writes its database after
the bounded route, and sign-off's DRC judges the markers left. Run 28 is a trial on run 27's tree with
``repair_timing -skip_buffer_removal`` in both setup calls of each round: the
rounds read -15.1 ps and -0.9 ps at SS, hold -6.9 ps both times; it did not
meet ``GRT-0229`` either, so the error's cause stays unknown, and it was
not routed further. Run 29 is the fifth release attempt, at 366cbec, with its
own record. Its placement was of run 20's kind (-74.5 ps before repair), its
first repair round stopped with ``GRT-0229``, and the fresh global route read
-172.0 ps. The stop then routed to 0 router violations, reached GDS and its
views, and was signed off as FAIL (setup -163.4 ps, hold -27.7 ps, IR 0.527%
against 0.5%, the clock items all met). Run 30 is a trial on run 29's clock
tree with buffer removal skipped in the repair rounds, as the route stage has
done since ebcdec7: no ``GRT-0229``, and its rounds read -82.3 ps and -0.1 ps
at SS, with hold -15.4 ps at FF. Its detailed route reached 0 violations in
33 iterations (3 h 12 min on six threads, a route stage of 4 h 4 min), and
routed and extracted it reads -31.5 ps at SS, mostly on the
counter-clockwise ring outputs and the fan-out of ``stop_id[0]``, and hold
-17.8 ps at FF. Run 31 is a trial of the top on run 29's stop, with its hold
margin raised by the offset at FF between the flow's I/O reference register
and the mean of the top's fclk registers. The offset read only 3.1 ps and 2.4
ps, and the trial was stopped in detailed routing. Run 32 is ``signoff run``
of run 30's stop, as a trial outside the release sequence. Its items that had
ended when this table was written read setup -31.2 ps at SS (the fan-out of
``stop_id[0]`` into the arbiter's writer select) and -20.1 ps on the ring
outputs, hold -17.8 ps at FF on 7 scan links of the counter-clockwise slot,
280 slew misses at SS (worst 657 ps), IR 0.558% at the same clock buffer as
run 29, and every clock item met. It ends ``SIGNOFF FAIL ring_stop (not
signed off): 25 passed; failed: ir, clocks; open: slack, electrical``, where
clocks fails only on the clock-slew pending row that main has since removed,
and DRC and LVS pass.
Runs 33 to 37 repair run 30's routed stop and have their own record
(``ring_stop_eco.rst``). Run 33 repairs slew, setup and hold on its
extracted wires (the row gives the edits) and routes the changed nets again
in a new session, where the router met over a million violations in its
first iteration, with or without the kept nets' guides; it was stopped.
Run 34 tries a minimum input delay of -30 ps on the stop's north and south
inputs: the hold repair took setup to -108.3 ps, and the trial was dropped.
Run 35 swaps LVT cells for their SLVT twins only, and its sign-off found 618
nets open, whose wires the resizer's incremental route had removed. Run 36
applies the same swaps in a session of its own (commit 27973da, the flow's
``6_eco`` stage since) and is signed off: setup -9.8 ps at SS, hold -17.8 ps
at FF, 278 slew misses, IR 0.558%, LVS and DRC pass, ``SIGNOFF FAIL`` only
on ``record``, since it was not run with ``--record``. Run 37 routes run
30's repaired placement again after a fresh global route (7 threads, 0
router violations; -81.9 ps and -32.4 ps with the constraints read on the
extracted wires) to repair it in the routing session; the script stopped
before its repair, and a test on a small block showed that a second route
in the same session routes every net again. Run 38 is the top of commit
84f217f built on run 36's stop, with the budgets' reference read again on
the parasitics and a delay cell in front of each stop input pin that the
resizer left short (123 cells in two rounds on global-route parasitics, hold
-15.4 ps to +5.1 ps at FF with setup kept at +5.0 ps). Routed in 62 min to
one router marker (M2 spacing beside ``u_stop_4``), its flow reads +11.4 ps
at SS and +1.2 ps at FF, and sign-off's slack and electrical items, run
alone, pass: setup +10.7 ps at SS and hold +0.6 ps at FF, no slew or load
miss; the clock items pass too. Its picture is ``ring_fabric_run38.png``.
The own checks on runs 36 and 38 give: floorplan, stop scan (13 passed),
reset, Vt (1.6% and 0.2% SLVT) and hold area (2.65% and 2.05%) pass;
flat timing fails on I/O setup at SS (-52.4 ps) and inside the stops at FF
(-17.8 ps hold), with the top-to-stop links met; clock figures pass
insertion (593.9 ps) and skew (96.3 ps at SS, 98.9 ps at FF) and fail the
port registers' spread (47.9 ps at SS, 55.2 ps at FF, against 45.4 ps) and
the stop pins at FF (10.6 ps against 10 ps); the budgets hold in 52 of 74
contexts at SS and 50 at FF; the top's scan shift passes (103 passed, 0
failed).
Runs 39 to 47 have their own record (``ring_stop_held_route.rst``). Run 39
is the stop with M5 straps every 2.7 um, whose global route overflowed by
287 edges and stopped the route stage. Runs 40 and 42 repair run 36's
routed stop on its extracted wires and route only the changed nets, with
every other wire held as special wires (stage ``stop-fix``); run 40 was
stopped in the router's first iteration (45,958 violations), and run 42's
route ended at its bound of 30 iterations with 678 markers, so the stage
kept its input; its edits had read -11.6 ps at SS and +5.0 ps at FF before
the route. Run 41 runs the same router on run 38's one marker, which moved
to other nets of the same stop edge. Run 43 adds M5 straps where the flow's
own drop is highest, which is not where sign-off's is; it was stopped. Run
44 is the top with M2 strips along the stop edges, whose one marker moved
onto a strip; it was stopped in the detailed route. Run 45 is the stop's
route stage with a 20% slew margin, which read -126.2 ps after its first
round and was stopped by mistake in its second. Runs 46 and 47 are the top
with the first M3 track outside the stops blocked and the stop's route stage
without the margin; their figures are in the record.
Runs 46 (its sign-off) and 48 to 50 have their own record
(``ring_stop_route_split.rst``). Run 46's sign-off passes the routing check
and the other checks whose results are in its record; its row gives the
flow's final slack (setup +8.2 ps at SS, hold +3.5 ps at FF). Run 48 is run 47's
global route routed in detail by the new stage of its own (0 markers), with
the threshold swap, finish and views; its sign-off meets hold and misses
setup by 5.5 ps, with 247 slew misses and a drop of 0.574%. Run 49 is the
tree with the clock cells at the strap pairs, routed globally; run 50 is the
top on run 48's stop, routed to 0 violations, whose build folder was lost
with its machine before it was measured. Run 46's DRC had not finished
either, so that sign-off has no verdict. Runs 51 to 53 start from an empty
build folder on a new machine and have their own record
(``ring_stop_strap_cells.rst``): run 52 repeats run 49 exactly to its global
route, and its detailed route was stopped with its markers in the east
corner; runs 51 and 53 are two fixes for that corner, bank 3's strip cut
and the slot spread higher, which failed at global route and were
reverted. Runs 54 to 59 start from empty build folders as well and have
their own record (``ring_stop_raised_pins.rst``): with the ring pins at the
top of the band the counter-clockwise slot no longer shares rows with bank
3's strip, run 55 routed to 0 violations in 69 minutes and met the stop's
IR limit in sign-off, and run 59 removes the unit regions after placement,
whose legalization had moved the slot's cells by up to 29 um after the
tree. Run 56 and the tree-stage trials of run 58 were not committed. Runs
60 to 66 start from copies of run 59's build folder and repair its routed
stop where it lies; they have their own record
(``ring_stop_routed_repair.rst``). Run 60 is the port-spread swap of
``6_eco``; runs 61 to 64 are forms of the repair stage ``6_reroute``, of
which 62 and 63 routed to 0 markers and were rejected by the stage once
extracted, run 65 is the stage without its slew repair, taken on by hand
through ``6_eco`` to sign-off, and run 66 is the stage as committed.
Run 67 carries run 66's build folder through the second round of the
stage (``6_reroute2``, after ``6_eco``) and the final stages, and is the
first stop signed off: ``signoff run --record`` ended SIGNOFF PASS with 28
checks passed. Run 68 is the top rebuilt by ``make top-gds`` on run 67's
stop (6 threads; 1 h 10 min from synthesis to GDS), with ``make
flat-timing``, ``clock-figures`` and ``budget-contexts`` on both. Its
sign-off (``-j 10 --record``, 92 minutes, most of them in DRC) ended FAIL
with 29 checks passed, slack, electrical, clocks, IR (1.68% and 1.66%),
routing, LVS and DRC among them; ``levels`` found the stop's run PASS and
failed only on its pending row, which covered nothing and is removed, and
``levels`` alone (``--only``) then passed. The row below gives the flow's
figures; sign-off read setup +4.3 ps at SS and hold +8.2 ps at FF.
At commit 54c87a9, with the row gone, both levels were signed off again on
the same build folder, one after the other: ``signoff run
signoff/ring_stop.toml -j 8 --record`` (29 min) ended SIGNOFF PASS with 28
checks passed, and ``signoff run signoff/ring_fabric.toml -j 10 --record``
(106 min, beside other runs) ended SIGNOFF PASS with 30 checks passed, among
them levels, slack (setup +4.3 ps at SS, hold +8.2 ps at FF), clocks, IR
(1.68%), routing, LVS and DRC. Their figures equal those already recorded,
so ``runs/signoff.csv`` did not change.
Run 69 is ``make stop-gds stop-views`` from an empty build folder at
54c87a9, stopped by hand in its placement stage about ten minutes in, after
synthesis, floorplan and power grid, to free the cores for run 70; it has no
figures. Run 70 is the top rebuilt by ``make top-gds`` on run 67's stop with
views whose checks carry the stop's own derates and with delay cells at the
stop pins chosen by trial (now ``VIEW_OCV=1``), in a clone on a copy of run
67's build folder, with its own record (``ring_fabric_view_ocv.rst``). Its
first route stage, with the table method, was stopped after global route read
hold -9.0 ps at FF on 127 pins left for lack of setup slack. The row gives
the second route stage: routed to 0 markers, its flow reads setup -1.2 ps at
SS on ``slice_dest[1]`` and hold +2.3 ps at FF with those views, and ``make
flat-timing`` I/O setup -8.4 ps at SS on 1,131 endpoints and hold -0.4 ps at
FF on one (-19.6 ps on 18 and -6.6 ps on 192 on run 68). It was not signed
off, and the method stays an option that is off by default.
Runs 71 to 74 lay out both levels with eject queues three deep, the second
reset stage of the top's fclk branches and ``scan_en`` free in the shift mode
(record ``layout_round_depth3.rst``). Run 71 is ``make stop-gds stop-views``
from an empty build folder at 1080984, whose second repair round ran at
80e1bc1; its sign-off, not recorded, failed the port-register spread at FF
and the static drop. Run 72 is the top on run 71's stop at 24e282d. Run 73 is
run 71's stop taken again from its ECO stage at 3d49ff9, which judges the
spread at FF as well, and was signed off with ``--record`` at 8cb63a5
(SIGNOFF OPEN, the static drop and the die-area goal on the pending list).
Run 74 is the top rebuilt by ``make top-gds`` on run 73's stop, signed off
with ``--record`` at b9625aa: SIGNOFF FAIL on a hold miss of 1.1 ps at FF,
then, with that miss on the pending list, SIGNOFF OPEN.
Runs 75 to 78 lay out both levels again for the top's hold at FF, the stop's
static drop and the flat I/O timing (record ``layout_round_hold_ir.rst``).
Run 75 is the stop from its tree stage at d6a95d5, with a double-width rule
on the clock nets above the leaves, stopped in its detailed route with 498
markers after 12 iterations (the row gives its global-route stage). Run 76
is the stop from its tree stage at 3793128, whose repair rounds ran again at
479ad13, signed off with ``--record`` at 9739d66: SIGNOFF PASS. Run 77 is a
trial of the top at 4030b4a on a copy of run 73's stop, not signed off (the
row gives its routed stage). Run 78 is the top on run 76's stop at 97c4b32,
signed off with ``--record`` at 01c03e0: SIGNOFF PASS.
Runs 79 and 80 lay out both levels again with the clock nets routed first in
global routing (record ``layout_round_clock_route.rst``). Run 79 is the stop
from its tree stage with the scripts of 2d971ed; after its second repair round had been kept
by the setup guard, its stages up to the first repair round were marked
current with ``make -t`` and it ran again from the ECO stage at 726d8de,
signed off with ``--record`` at 726d8de: SIGNOFF PASS. Run 80 is the top on
run 79's stop at 726d8de, whose finish ran again at fb3959c (the input
buffers of stop inputs near their budgets to SLVT), signed off with
``--record`` at fb3959c: SIGNOFF PASS.

=====  ============  ========  ==========  ========  ========  =========  =========  ===========  =====================
Run    Level         Commit    Stage       WNS ps    TNS ps    Hold ps    Overflow   DRC          Cell area um2
=====  ============  ========  ==========  ========  ========  =========  =========  ===========  =====================
1      ring_stop     a3a570f   place       -2.8      -4.2                                           5,882
2      ring_fabric   0b7c398   place       -34.8     -68.7                                          top cells only
3      ring_stop     2f9e4db   place       +21.8     0.0                                            5,884
4      ring_stop     8aa6854   cts         +9.5      0.0       +10.0                                6,463
5      ring_stop     c9b9e9b   signoff     -76.2     -2895.6   -18.2      0          0            6,606
6      ring_fabric   ab95ef0   route       -8.5      -28.4     +3.4       0          0 (router)   top cells 1,763
7      ring_fabric   ab95ef0   signoff     -12.0     -42.3     -1.9 (SS)  0                       stopped in DRC
8      ring_fabric   f214d8c   route       -3.7      -6.2      +1.6       0          0 (router)   top cells 1,767
9      ring_fabric   f214d8c   signoff     -10.2     -50.3     +7.2       0          0            top cells 1,766
10     ring_stop     078c95f   signoff     -259.4    -77255.8  -23.4      896        0            6,492
11     ring_stop     610e971   signoff     -76.2     -2895.6   -18.2      0          0            6,576
12     ring_fabric   05f3482   route       -8.3      -36.0     +4.6       0          0 (router)   top cells 1,766
13     ring_stop     e123708   cts, grt    -66.9     -5,158.1  -12.1      531                     6,214 (trials)
14     ring_stop     1602ec5   route       -28.5     -855.9    -8.0       0          0 (router)   6,407
15     ring_stop     1602ec5   signoff     -28.5     -177.7    -8.0       0          0            6,407
16     ring_fabric   1602ec5   route       -36.6     -13939.2  +7.3       0          0 (router)   top cells 1,900
17     ring_fabric   1602ec5   signoff     -2.4      -16.4     -8.3       0          304          top cells 1,900
18     ring_fabric   0c20bfe   route, ir   -13.4                +7.1       0                       ir 1.67% alone
19     ring_stop     5fde0ef   grt         -6.0                 -3.3                               stopped, GRT-0229
20     ring_stop     6e981fd   grt         -74.5                -20.5                              stopped, GRT-0229
21     ring_stop     6e981fd   eco         -47.1     -9081.6    -7.4       0          0 (router)   6,507
22     ring_fabric   (trial)   route       -13.5     -1331.8    +7.3       0          0 (router)   top cells 1,902
23     ring_fabric   0eb7b19   route       -13.7     -1246.0    +7.7       0          0 (router)   top cells 2,362
24     ring_stop     608e800   grt         -105.6               -30.0      0                       route unfinished
25     ring_stop     (trial)   grt         -102.7               -12.4      0                       route unfinished
26     ring_stop     983c2c3   grt         -6.0                 -3.3       0                       route unfinished
27     ring_stop     e566dfe   grt, route  -6.0                 -3.3       0          2 (router)   release failed
28     ring_stop     (trial)   grt         -0.9                 -6.9       0                       not routed
29     ring_stop     366cbec   signoff     -163.4    -16814.8  -27.7      0          0            6,333
30     ring_stop     (trial)   route       -31.5     -914.9    -17.8      0          0 (router)   6,331
31     ring_fabric   (trial)   grt         -5.7                 -4.2                               route stopped
32     ring_stop     (trial)   signoff     -31.2     -4287.3   -17.8      0          0            6,331
33     ring_stop     (trial)   eco         +4.8                +6.0                               routing stopped
34     ring_stop     (trial)   eco         -108.3              0.0                                dropped, not routed
35     ring_stop     (trial)   eco         +1.7                -17.8                              618 nets open
36     ring_stop     27973da   signoff     -9.8      -302.0    -17.8      0          0            6,331
37     ring_stop     (trial)   route       -81.9               -32.4      0          0 (router)   repair not reached
38     ring_fabric   84f217f   route, so   +10.7               +0.6       0          1 (router)   top cells 2,341
39     ring_stop     96e1a05   grt                                        287                     stopped (GRT-0116)
40     ring_stop     (trial)   fix         -7.6                +5.0                  45,958       routing stopped
41     ring_fabric   (trial)   markers                                               2 (router)   stopped
42     ring_stop     (trial)   fix         -11.6     -233.1    +5.0                  678          kept the input
43     ring_stop     (trial)   straps                                                             stopped
44     ring_fabric   240626f   route                                      0          1 (router)   stopped
45     ring_stop     4a4a586   grt         -126.2              -25.2      congested               stopped in round 2
46     ring_fabric   ae6974e   route, so   +8.2                +3.5       0          0            top cells 2,350
47     ring_stop     6a9946d   grt         -3.0                +5.7       0                       route stopped
48     ring_stop     66736aa   signoff     -5.5      -38.0     +0.3       0          0            6,349
49     ring_stop     b24fecb   cts, grt    -10.3               +3.0       0                       not yet routed
50     ring_fabric   66736aa   route                                                 0 (router)   build lost
51     ring_stop     14fd468   grt                                        13,676                  stopped (GRT-0116)
52     ring_stop     856e300   grt, route  -10.3               +3.0       0          1,152        route stopped; 6,363 at grt
53     ring_stop     a6ca1e5   grt         -272.2              -40.1      congested               stopped in round 2
54     ring_stop     ddf043d   grt         -154.8              -186.9     0                       stopped in round 1
55     ring_stop     1ba4d6c   sign-off    -34.4     -2,111    -1.6       0          0            6,348
56     ring_stop     trial     grt         -511.6              +6.0       congested               stopped after the mend
57     ring_fabric   ddf043d   route       +26.5               -1.4       0          0 (router)   placed-stop views
58     ring_stop     trial     cts                                                                stopped after its report
59     ring_stop     4be97e5   sign-off    +5.4                -2.9       0          1 (router)   6,435
60     ring_stop     trial     eco         +6.4                -0.3                               port spread swap only
61     ring_stop     trial     reroute                                                1 (router)   stopped
62     ring_stop     trial     reroute     -335.2              -5.2                  0 (router)   rejected by the stage
63     ring_stop     trial     reroute     -641.0              +4.8                  0 (router)   rejected by the stage
64     ring_stop     trial     reroute                                                             stopped
65     ring_stop     trial     sign-off    +6.0      0         +4.5                  0            6,438
66     ring_stop     3be4946   sign-off    +2.8      0         +3.6                  0            6,496
67     ring_stop     d06797b   sign-off    +2.0      0         +3.6                  0            6,499
68     ring_fabric   b598804   route       +12.8     0         +8.2       0          0 (router)   2,322 (14,455 cells)
70     ring_fabric   914b86d   route       -1.2      -1.8      +2.3       0          0 (router)   2,408 (15,376 cells)
71     ring_stop     80e1bc1   sign-off    +8.4      0         +3.1       0          0            6,661
72     ring_fabric   24e282d   route       +16.2     0         +2.2       0          0 (router)   2,428 (15,223 cells)
73     ring_stop     3d49ff9   sign-off    +3.5      0         +4.1       0          0            6,661
74     ring_fabric   8cb63a5   sign-off    +9.2      0         -1.1       0          0            2,432 (15,293 cells)
75     ring_stop     d6a95d5   grt         +1.6      0         +6.2       0          498          6,656; route stopped
76     ring_stop     9739d66   sign-off    +3.6      0         +4.2       0          0            6,670
77     ring_fabric   4030b4a   route       +1.8      0         +0.5       0          0 (router)   2,459 (15,745 cells)
78     ring_fabric   01c03e0   sign-off    +21.0     0         +3.9       0          0            2,410 (15,050 cells)
79     ring_stop     726d8de   sign-off    +0.2      0         +4.2       0          0            6,632
80     ring_fabric   fb3959c   sign-off    +22.2     0         +8.4       0          0            2,358 (14,695 cells)
=====  ============  ========  ==========  ========  ========  =========  =========  ===========  =====================

2 Records
=========

The runs that decided something have a record of their own.

=================================  ============================================================
Record                             Decision
=================================  ============================================================
``synthesis_depth.rst``            Injection buffers four deep, ``EJECT_DEPTH`` = 2
``stop_placement.rst``             Registered south inputs and a head-register output FIFO
``top_placement.rst``              Top floorplan kept; scan inputs left for the scan pass
``ring_stop_first_pass.rst``       Stop routed; front-end fixes needed for the misses
``ring_fabric_first_pass.rst``     Top routed twice; clock branches, edge straps and sign-off
                                   entries fixed between the runs
``ring_stop_second_pass.rst``      Bank regions fix the clock slew but overflow routing; the
                                   mainline keeps the first pass's stop flow
``ring_stop_third_pass.rst``       Clock tree without the split buffer, bank registers beside
                                   their SRAMs and repair on global-route parasitics: setup
                                   -28.5 ps and hold -8.0 ps, every miss on the pending list
``ring_fabric_second_pass.rst``    Top rebuilt on the third stop pass: reset registers at the
                                   stops' pins and denser M7 straps
``release_run_29.rst``             Fifth release attempt: the stop reaches GDS and sign-off
                                   after ``GRT-0229`` and a fresh global route (-163.4 ps)
``ring_stop_eco.rst``              Threshold swap on the routed stop kept as stage ``6_eco``;
                                   a routed repair needs the routing session
``ring_stop_held_route.rst``       Routed repairs with the kept wires held stay outside the
                                   chain; the top blocks the first M3 track off the stop edges
``ring_stop_route_split.rst``      Detailed route in a stage of its own: run 48 meets hold
                                   and misses setup by 5.5 ps; clock cells at the strap pairs
``ring_stop_strap_cells.rst``      Runs 51 to 53 from an empty build folder: run 49 repeated,
                                   its detailed route stalls in the east corner; two corner
                                   fixes fail at global route
``ring_stop_raised_pins.rst``      Runs 54 to 59: ring pins at the top of the band, the slot
                                   spread at 42%, the stop routed in 69 minutes and within
                                   its IR limit; unit regions removed after placement
``ring_stop_routed_repair.rst``    Runs 60 to 67: the routed stop repaired where it lies; run 65
                                   meets slack, clocks, routing, LVS, DRC and IR in sign-off
                                   with 270 slew misses left, and run 67, a second round that
                                   splits the nets left over the slew limit, is SIGNOFF PASS
``ring_fabric_view_ocv.rst``       Run 70: stop views with the stop's own derates in their
                                   checks and trial-chosen delay cells at the stop pins; flat
                                   I/O hold nearly met, setup -1.2 ps in the flow, so the
                                   method stays an option (``VIEW_OCV=1``)
``layout_round_depth3.rst``        Runs 71 to 74: eject queues three deep, the top's second
                                   reset stage and ``scan_en`` timed in the shift mode; the
                                   stop open on its static drop and die-area goal
``layout_round_hold_ir.rst``       Runs 75 to 78: the top's routed stage, the stop's clock
                                   cells at strap pairs inside their rows and the early-input
                                   margin; both levels SIGNOFF PASS, flat timing met, the flat
                                   clock figures at FF and budgets open
``layout_round_clock_route.rst``   Runs 79 and 80: clock nets routed first, the stops' output
                                   budgets in the top's repairs, stop taps trimmed at both
                                   corners, port buffers to SLVT; both levels SIGNOFF PASS,
                                   every flat clock figure met, budgets open
``closure_attempts.rst``           Every documented attempt on each open miss, with its runs,
                                   figures and whether it was kept
=================================  ============================================================
