..
   =============================================================================
   ring_stop_strap_cells.rst : clock cells at the strap pairs, runs 51 to 53
   =============================================================================

=============================================================================
Run record: clock cells at the strap pairs and the east corner (runs 51 to 53)
=============================================================================

1 Result
========

The build folders of runs 46 to 50 did not survive a change of machine, so
the stop was built again from an empty folder. Run 52 repeats run 49 (the
clock buffers and gates at the M5 strap pairs) exactly up to its saved
global route: the same tree (mean 266.5 ps, spread 35.4 ps at SS), the same
figures before repair (-111.9 ps) and after the two rounds (-43.8 ps,
-10.3 ps) and the same hold mend (+3.0 ps at FF), on 12 threads. Its
detailed route did not converge in the time this pass had: the router's
violations fell from 25,117 to 1,152 after 16 iterations in 2 h 27 min,
against 0 after 28 in run 48, and from the 10th iteration on almost every
marker lay in the east corner, on the counter-clockwise slot's nets. The drop at the clock buffers
is therefore still not measured, and no stop was signed off in this pass.

Two fixes for that corner were judged at global route and both were
reverted. Cutting bank 3's register strip at the slot region (run 51)
overflowed the global route (13,676 after 50 extra iterations). Spreading
the counter-clockwise slot at 42% from the top of bank 3's strip (run 53)
read -272.2 ps after the first repair round, whose incremental global route
ended congested, and its second round stopped in legalization. The corner
stays the stop's routing problem: the counter-clockwise slot's 308.6 um2
of cells lie in 25 um of rows of the 20 um wide region (62% of that area),
where the clockwise slot's 309.6 um2 spread over 37 um (42%).

2 Runs
======

Each run starts from an empty build folder, with the back end on 12 threads.
Run 52 is commit 856e300, whose flow files are those of b24fecb, run 49's
commit; runs 51 and 53 are the same flow with one change each (commits
14fd468 and a6ca1e5), both reverted (commits 0442e0b and bc9f8fd).

=====  ============  ========  ============================================  ======================================
Run    Level         Commit    What                                          Result
=====  ============  ========  ============================================  ======================================
51     ring_stop     14fd468   Bank 3's register strip stopped at the        placement +8.4 ps; global route
                               counter-clockwise slot's region; synthesis    ended with 13,676 overflow after 50
                               to global route                               extra iterations; stage failed
52     ring_stop     856e300   Run 49's flow from an empty build folder:     global route as run 49 (-10.3 ps,
                               clock cells at the strap pairs, global        +3.0 ps at FF); detailed route
                               route and detailed route                      stopped at 1,152 markers after
                                                                             16 iterations (2 h 27 min)
53     ring_stop     a6ca1e5   Counter-clockwise slot spread at 42% from     -131.5 ps before repair, -272.2 ps
                               the top of bank 3's strip; synthesis to       after round 1; round 2 stopped in
                               global route                                  legalization (DPL-0036)
=====  ============  ========  ============================================  ======================================

3 Bank 3's strip cut at the slot region (run 51)
================================================

From the 10th router iteration on, every marker of runs 30 and 48 lay in the
east corner, x 160 to 187 um and y 60 to 90 um: the counter-clockwise slot's
region (x 165.9 to 185.9 um over the whole logic band) overlaps the strip
above bank 3 that holds bank 3's data registers and clock gate (x 142.3 to
185.7 um, y 50.2 to 64.0 um). The counter-clockwise ring's pins lie in the
lower half of the band (y 60.4 to 88.1 um), at the strip's height, so that
the slot sits low in the corner on top of the strip, while the clockwise
pins lie above bank 0's strip. Commit 14fd468 ended bank 3's strip at the
slot region's inner edge and left bank 0's strip as it was.

The placement read +8.4 ps at SS (run 52: +3.5 ps), and the slot was spread
over 30.9 um from 58.1 um as before. The tree's estimate read a mean of
268.8 ps and a spread of 41.8 ps at SS (run 52: 266.5 ps and 35.4 ps). The
global route then needed all 50 of its extra congestion iterations (run 52:
21) and stopped with ``GRT-0116``:

::

    Layer   Resource   Demand    Usage (%)   Total overflow
    M2      332763     221668    66.61%      1016
    M3      591215     402194    68.03%      2777
    M4      456770     305951    66.98%      2623
    M5      570672     232598    40.76%      5287
    M6      493145     247933    50.28%      1973
    Total   2444565    1410344   57.69%      13676    (run 52: 1267881, 51.87%, 0)

The wire length rose from 840,908 um (run 52) to 970,715 um. Of the
overflow, 6,577 lies in the logic band east of x 160 um (the corner, on the
slot's nets, ``ccw_eject_data`` and ``ccw_inject_flit``), 2,897 over bank 2,
2,408 over bank 3 and 1,649 in the channel between them; the rest of the
block has almost none. With 20 um of its strip taken, bank 3's data
registers filled the channel's east half: the placement picture shows their
column at x 142 um reaching down to y 21 um, where run 48's stopped at about
y 46 um, and the corner's wires then crossed the two SRAMs beside it. The cut was reverted (commit 0442e0b). A fix for the corner has to give bank
3's registers their room elsewhere, for instance a strip that extends west
by the width it loses, which has not been tried. The picture
``ring_stop_run51_place.png`` (``flow/stop_picture.py``, placed stop) shows
the cells by unit and the four SRAMs.

4 Clock cells at the strap pairs, routed (run 52)
=================================================

The global-route stage of run 52 repeated run 49's figures to the tenth of
a picosecond (section 1); 21 extra congestion iterations removed the
initial overflow, and the final global route used 51.87% of the resources
with no overflow (M4 the fullest at 62.96%). The detailed route started at
18:11 UTC on 12 threads. Its violations per iteration were::

    25,117  8,691  7,961  3,664  3,140  2,798  2,531  2,437
    2,311   2,265  1,843  1,669  1,348  1,337  1,199  1,152

Run 48's route, on run 47's global route, read 23,245, 6,623, 6,407,
1,953 and 270 at the 10th iteration, and 0 at the 28th. Of run 52's 1,843
markers after the 10th iteration, 1,807 lay in x 160 to 180 um and y 60 to
80 um and 36 just above it (the router's report at that iteration), and the
counter-clockwise slot's own nets are named 1,688 times among their nets,
besides ``ccw_inject_flit`` and ``ccw_eject_data`` nets, a few buffer nets
and one leaf clock net. From the 12th iteration on, one iteration took 14 to 18
minutes with its CPU time close to its elapsed time: the few workers left
in the corner ran nearly one at a time. The route was stopped at 20:38 UTC, after
16 iterations, when it could no longer have finished with its sign-off in
the time left.

On the placed database (``4_place.odb``) the counter-clockwise slot's cells
lie from y 64.0 to 93.2 um (5th to 95th percentile rows 64.8 to 89.9 um,
308.6 um2 of cells), while the clockwise slot's lie from 70.7 to 122.6 um
(79.9 to 117.2 um, 309.6 um2). The cell density of the box x 165.9 to
185.9 um, y 58 to 89 um is 46%, that of the whole clockwise region 22%. No
bank 3 cell lies east of x 154.5 um, so the strip does not share the
corner's cells; it takes its rows. The spread put the slot at 50% over 30.9
um from 58.1 um, and no slot cell lies below 64.0 um in the placed
database: the cells put below the strip's top (63.7 um) were moved up into
the slot's own rows, which left it in 25 um.

5 The slot spread above bank 3's strip (run 53)
===============================================

Commit a6ca1e5 started the spread above any other region that shares the
slot's rows and spread at 42%, the clockwise slot's own span. The placed
slot then lay from 64.0 to 103.7 um (5th to 95th percentile 65.9 to
100.4 um) and the corner box's density fell from 46% to 34%. Placement read
+3.5 ps at SS as run 52 did, and the tree read a mean of 268.2 ps and a
spread of 37.5 ps at SS (setup -22.1 ps after the tree, run 52: -19.5 ps).
The global route needed 23 extra iterations and ended with no overflow
(52.07% used), but read -131.5 ps before repair, on a path from the reorder
buffer's return select to the drain's client data, against -111.9 ps. The
first round's repair reached -0.4 ps, and before its legalization 401 cells
were moved into their unit regions (run 52: 156), the incremental global route
ended congested (``GRT-0115``), and the round read -272.2 ps at SS and
-40.1 ps at FF. The second round's legalization failed on one wire buffer
of the reorder buffer (``DPL-0036``), which stopped the stage. The change
was reverted (commit bc9f8fd). The picture ``ring_stop_run53_place.png``
shows the slot spread up the east edge.

6 What is open
==============

- The east corner: a fix has to widen the counter-clockwise slot's rows
  without taking bank 3's room (run 51) and without loading the global
  route around the reorder buffer (run 53). Not yet tried: a region for the
  slot that starts above bank 3's strip with the strip's width given back
  to the west, or ring pins of the counter-clockwise ring higher in the
  band, which changes the stop's pin plan and the top's links.
- The drop at the clock buffers with the cells at the strap pairs, which
  needs a routed stop.
- Every miss of run 48's sign-off (setup -5.5 ps, 247 slews, drop 0.574%).
