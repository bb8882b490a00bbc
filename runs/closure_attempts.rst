..
   =============================================================================
   closure_attempts.rst : closure attempts against each open miss
   =============================================================================

==========================================
Skomer-NOC ring fabric: closure attempts
==========================================

1 Result
========

The open misses are the rows of the pending list, the stop's clock-tree targets
and the top's IR limit, as they stood after run 18. An attempt is counted only where a run record or a
commit message states the change and the miss it was aimed at. Attempts that
were measured together share their run and their after figure. The count for
each miss is given in the following table.

===========================  ========================================  =========
Miss                         Latest figure                             Attempts
===========================  ========================================  =========
Stop setup at SS             -9.8 ps (run 36), -28.5 ps (run 15)       15
Stop hold at FF              -8.0 ps (run 15), -17.8 ps (run 36)       8
Stop clock slew at TT        met (run 29), 125.1 ps in run 15          3
Stop signal slews            278 pins at SS, worst 657 ps (run 36)     4
Stop IR drop                 0.558% against 0.5% (runs 32 and 36)      0
Stop clock insertion         281.0 ps at SS, routed (run 14)           1
Stop flop spread             88.4 ps at SS, routed (run 14)            4
Stop SRAM clock advance      -45 to +10 ps (run 14)                    4
Top setup on slice inputs    met at SS (run 23), -2.4 ps (run 17)      2
Top hold on client_ready     met, +0.6 ps at FF (run 38)               2
Top slews                    none (run 23), 4 pins in run 17           3
Top DRC on M7 width          none (run 18), 304 markers in run 17      1
Top levels                   stop verdict OPEN (run 15)                0
flat_timing_inside_stop      -17.8 ps hold at FF, setup met (run 38)   0
flat_timing_io               -52.4 ps setup, hold met (run 38)         0
flat_timing_top_to_stop      met (run 38), -3.0 ps hold before         0
clock_figures_ff             port regs 55.2 ps at FF, 47.9 ps at SS    2
budget_contexts              52 of 74 at SS, 50 at FF (run 38)         3
Top IR drop                  1.67% with 0.544 um straps (run 18)       4
===========================  ========================================  =========

Six of the nineteen rows are now met in a run of their own: the top's slews
and setup (run 23), its M7 width (run 18), the stop's clock slew (runs 29
and 32), and the top's hold and the flat top-to-stop links (run 38). Ten rows have fewer than three documented attempts, and five have
none. Runs 29, 30 and 36 routed the stop's newest RTL and clock tree; run 36
is the best routed stop for setup and run 15 for hold.

2 Stop setup at SS
==================

The stop misses setup by 28.5 ps at SS on 12 endpoints in run 15, on the eject
queues' lap-buffer select, and the output ccw_out_flit[3] misses its budget by
12.2 ps. The documented attempts are listed in the following table.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Port buffers on every signal port,  No run number, c9b9e9b. Run     -222 ps at global route     -129 ps at global route before  Dropped
hold padding beside the stage A     record: first back-end pass of  before repair (run 5)       repair, run stopped in the
and SRAM pins, and a 20% slew       ring_stop, section 8                                        first repair round
margin in the global-route repair

Bank regions beside the SRAMs,      Run 10, 078c95f. Run record:    -76.2 ps (run 5)            -259.4 ps with no repair on     Dropped
port buffers and rebalanced gated   second back-end pass of                                     global-route parasitics         (6e2be32)
clocks                              ring_stop, sections 1 and 6

Kept select, valid and destination  b1c7f32, measured by runs 14    -76.2 ps on the             -28.5 ps, the compare no        Kept
copies for each 36-bit slice of     and 15 (1602ec5). Run record:   destination compare         longer among the worst paths
the slot's stage B multiplexer      third back-end pass of          (run 5)
                                    ring_stop, sections 1 and 5

One-hot read pointer copies for     9c2bbd6, measured by runs 14    -259.4 ps on the read       -28.5 ps, the pointer no        Kept
each 33-bit slice of the eject      and 15 (1602ec5). Run record:   pointer (run 10)            longer among the worst paths
queue                               third back-end pass of
                                    ring_stop, sections 1 and 5

Bank regions with the gap between   Run 13, e123708. Run record:    -222 ps at global route     -66.9 ps and TNS -5,158 ps at   Kept
banks 1 and 2 blocked, on the new   third back-end pass of          before repair (run 5)       global route before repair
netlist                             ring_stop, section 6

No bank regions, gap blocked        Run 13, e123708. Run record:    -222 ps at global route     -62.8 ps and TNS -59,595 ps at  Dropped for
                                    third back-end pass of          before repair (run 5)       global route before repair      its TNS
                                    ring_stop, section 6

ECO stage on the routed first       Run 13, e123708. Run record:    -76.2 ps (run 5)            Not measured, the router        Dropped
pass, with repair on extracted      third back-end pass of                                      reached 1,421,107 violations
parasitics and an incremental       ring_stop, sections 6 and 8
route

Overflow left by the repair's new   Runs 14 and 15, 1602ec5. Run    -306.0 ps at global route   -0.5 ps at global route after   Kept
cells handed to the detailed        record: third back-end pass of  before repair, stage        round 3, -28.5 ps routed
router, three repair rounds on      ring_stop, section 2            stopped by GRT-0116
global-route parasitics

A registered copy of the lap grant  Runs 19 and 25, 5fde0ef and     -103.4 and -11.9 ps after   -17.8 and -6.0 ps after the     Kept
for each eject-queue output slice   its clock tree                  repair rounds 1 and 2 at    same rounds; routed only in
                                                                    global route (run 14)       run 29, after GRT-0229 and a
                                                                                                fresh global route: -163.4 ps

ECO stage on run 14's database:     Run 21, script of 6e981fd       -28.5 ps (run 15)           -3.4 ps after the edits, -47.1  Dropped
repair on extracted parasitics,     before scan_en was freed.                                   ps once routed again (0 router  (608e800)
then every wire removed and the     Skomer-NOC ring fabric: runs,                               markers, 71 min)
block routed again along its        section 1
guides

Repair rounds that each end with a  Run 24, 608e800                 -6.0 ps after round 2 (run  -182.3 and -105.6 ps after      Dropped
fresh global route of the whole                                     19)                         rounds 1 and 2; detailed route
block, in place of the incremental                                                              unfinished
route that stopped runs 19 and 20
with GRT-0229

Incremental rounds that catch       Run 25, a trial on run 24's     -6.0 ps after round 2 (run  Run 19 reproduced, then -102.7  Kept, two
GRT-0229 and then route the block   tree; the flow's route stage    19)                         ps after the caught third       rounds
afresh                              since                                                       round; detailed route
                                                                                                unfinished

repair_timing -skip_buffer_removal  Run 28, a trial on run 27's     -6.0 ps after round 2 (run  -15.1 and -0.9 ps after         Kept in
in both setup calls of each round   tree (e566dfe), and run 30, a   27, same tree), and         rounds 1 and 2, hold -6.9 ps    the route
                                    trial on run 29's tree          GRT-0229 in round 1 (run    at FF (run 28); -82.3 and -0.1  stage
                                    (366cbec)                       29, same tree), then        ps, hold -15.4 ps (run 30); no
                                                                    -172.0 ps after the fresh   GRT-0229 in either. Run 30
                                                                    global route, -175.1 ps     routed to 0 violations: -31.5
                                                                    routed                      ps at SS, hold -17.8 ps at FF

Repair of the routed stop on its    Run 33, a trial on run 30.      -31.5 ps (run 30)           +4.8 ps after the edits; not    Dropped
extracted wires, changed nets       Run record: repair of the                                   routed: over a million router
routed again in a new session       routed stop, section 2                                      violations in the first
                                                                                                iteration

Threshold swap on the routed        Run 36, 27973da. Run record:    -31.2 ps in sign-off (run   -9.8 ps in sign-off, +1.7 ps    Kept
stop, applied in a session of       repair of the routed stop,      32)                         in the flow; the budgets'
its own (stage 6_eco)               section 4                                                   reference register differs by
                                                                                                11.4 ps

Repair on the extracted wires in    Run 37, a trial on run 30's     -81.9 ps, routed afresh     Not measured: the script        Dropped
the session of the detailed         repaired placement. Run                                     stopped; a second route in a
route, routed again there           record: repair of the routed                                session routes every net again
                                    stop, section 6
==================================  ==============================  ==========================  ==============================  ============

No attempt has been made on the output budget of ccw_out_flit[3].

3 Stop hold at FF
=================

The stop misses hold by 8.0 ps at FF on 21 endpoints in run 15, from the bank
data registers into their SRAMs' write data pins. The documented attempts are
listed in the following table.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Hold repair with the platform's     No run number, before run 4.    -58.1 ps on the port paths  -15.4 ps at the 15% cell limit  Dropped
buffers                             Run record: first back-end      at the tree                 (6,113 BUFx2)
                                    pass of ring_stop, section 5

HB4xp67 delay cells allowed for     Runs 4 and 5, 8aa6854 and       -15.4 ps with buffers       +10.0 ps at the tree (run 4),   Kept
hold alone                          c9b9e9b. Run record: first                                  -18.2 ps routed (run 5)
                                    back-end pass of ring_stop,
                                    section 5

Hold padding placed beside each     No run number, c9b9e9b. Run     +10.0 ps at the tree        +9.7 ps at the tree, 24 scan    Dropped
stage A and SRAM input pin, plain   record: first back-end pass of  (run 4)                     links 26 ps short after the
buffers for the rest                ring_stop, section 8                                        first repair round, run
                                                                                                stopped

Third pass, with bank registers     Runs 14 and 15, e123708 and     -18.2 ps (run 5)            +5.0 ps at global route after   Kept
beside their SRAMs and three        1602ec5. Run record: third                                  round 3, -8.0 ps routed
repair rounds on global-route       back-end pass of ring_stop,
parasitics                          sections 1 and 2

ECO stage on the routed first pass  Run 13, e123708. Run record:    -18.2 ps (run 5)            Not measured, the router        Dropped
                                    third back-end pass of                                      reached 1,421,107 violations
                                    ring_stop, sections 6 and 8

ECO stage on run 14's database,     Run 21, as above                -8.0 ps (run 15)            +10.0 ps after the edits, -7.4  Dropped
hold margin 10 ps at FF, 567 delay                                                              ps once routed again            (608e800)
cells

Minimum input delay of -30 ps on    Run 34, a trial on run 30.      -17.8 ps (run 30)           0.0 ps after the edits, setup   Dropped
the north and south inputs, so      Run record: repair of the                                   -108.3 ps; not routed
that the stop pads them             routed stop, section 3

Hold repair of the routed stop      Run 33, as above                -17.8 ps (run 30)           +6.0 ps after the edits; not    Dropped
with delay cells, changed nets                                                                  routed
routed again in a new session
==================================  ==============================  ==========================  ==============================  ============

The second pass read -23.4 ps at FF (run 10) but made no change aimed at hold,
so it is not counted.

4 Stop clock slew at TT
=======================

The stop's clock slew is 125.1 ps at TT against 60 ps on 35 pins in run 15, on
south-edge input registers hung on branch nets that end 80 um away. The
documented attempts are listed in the following table.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Bank regions that shrink each       Run 10, 078c95f. Run record:    282.7 ps on bank 3's        55.1 ps                         Dropped with
gated tree                          second back-end pass of         leaves (run 5)                                              the regions
                                    ring_stop, section 3.2                                                                      (6e2be32)

Third pass tree, with each bank's   Runs 14 and 15, e123708 and     282.7 ps (run 5)            125.1 ps, now on the south-     Kept
registers and gate beside its SRAM  1602ec5. Run record: third                                  edge input registers
                                    back-end pass of ring_stop,
                                    sections 3, 4 and 7

Leaves spanning over 55 um split,   5fde0ef, measured by run 29     125.1 ps (run 15)           Met: sign-off's clock items     Kept
flops over 40 um from a branch      (366cbec). Run record: fifth                                all pass. Five leaves split
buffer given a buffer halfway       release attempt, section 3                                  and the reset input register
                                                                                                buffered
==================================  ==============================  ==========================  ==============================  ============

5 Stop signal slews
===================

The stop has 359 slew misses at SS in run 15, worst 432 ps on the lap-buffer
select nets, and 152 at FF, worst 433 ps on the scan enable of bank 2's data
registers. Only two attempts are documented, as the following table shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
20% slew margin in the global-      No run number, c9b9e9b. Run     276 pins at SS, worst 421   Not measured, run stopped       Dropped
route repair, with port buffers     record: first back-end pass of  ps (run 5)
and hold padding beside the pins    ring_stop, section 8

Select copies in the slot's stage   b1c7f32, measured by run 15     276 pins at SS, worst 421   359 pins at SS, worst 432 ps    Kept
B multiplexer, whose select nets    (1602ec5). Run record: first    ps (run 5)                  on the lap-buffer select
held run 5's worst slews            back-end pass of ring_stop,
                                    section 6, and Run record:
                                    third back-end pass of
                                    ring_stop, section 7

ECO stage on run 14's database,     Run 21, as above                402 lines in the flow's     104 lines, all on the scan      Dropped
slew margin 15%                                                     slew report (run 14)        enable of bank 2's data         (608e800)
                                                                                                registers (439 ps), which the
                                                                                                trial held at 0

Slew repair of the routed stop,     Run 33, as above                280 pins at SS (run 32)     Not routed                      Dropped
228 buffers, changed nets
routed again in a new session
==================================  ==============================  ==========================  ==============================  ============

Commit 5fde0ef duplicates the lap grant behind the present worst nets, but its
message names the setup paths only and no run has measured it, so it is counted
in section 2 alone. No attempt has been made on the scan enable of bank 2.

6 Stop clock insertion
======================

The target is about 200 ps and at most 220 ps. The flops' mean arrival is 243.7
ps at SS at the tree and 281.0 ps routed in run 14. Only one attempt is
documented, as the following table shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Split buffer and the gates' own     Runs 13 and 14, e123708. Run    275.5 ps at the tree,       243.7 ps at the tree, 281.0 ps  Kept
tree removed, BUFx24 at the clock   record: third back-end pass of  255.2 ps routed (run 5)     routed
pin, clusters of 30 flops, trunks   ring_stop, sections 3.1 and
on M5 and M6                        3.2
==================================  ==============================  ==========================  ==============================  ============

A width and spacing rule on the trunk nets was tried in run 13 and dropped,
because global routing took it off one net per round. The record names no tree
figure or target for it, so it is not counted here or in section 7.

7 Stop flop spread
==================

The target is 30 ps. The flops spread over 54.8 ps at SS at the tree and 88.4
ps routed in run 14. The documented attempts are listed in the following table.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Second pass tree, with bank         Run 10, 078c95f. Run record:    51.7 ps at the tree, 108.0  38.0 ps at the tree, 56.3 ps    Dropped with
regions and the feed script         second back-end pass of         ps routed (run 5)           routed                          the regions,
reading every offset before it      ring_stop, sections 3.2 and                                                                 feed script
moves a gate                        3.3                                                                                         kept
                                                                                                                                (6e2be32)

Tighter clustering, 20 sinks        Trial of run 10, 078c95f. Run   36 ps at SS at the tree     45 ps at SS at the tree         Dropped
within 25 um with levels balanced   record: second back-end pass
                                    of ring_stop, section 3.2

Third pass tree of section 6 with   Runs 13 and 14, e123708. Run    51.7 ps at the tree, 108.0  54.8 ps at the tree, 88.4 ps    Kept
bank registers beside their SRAMs   record: third back-end pass of  ps routed (run 5)           routed
                                    ring_stop, sections 1 and 3.2

Gates and SRAMs fed again on        Run 13, e123708. Run record:    Flop mean 252.7 ps, hold    Flop mean drifted to 276.8 ps,  Dropped
global-route parasitics, three      third back-end pass of          -12.1 ps                    hold -55.7 ps
passes                              ring_stop, section 6
==================================  ==============================  ==========================  ==============================  ============

Commit 5fde0ef, made for the clock slew of section 4, reads a flop spread of
34.7 ps at SS and 20.0 ps at FF at the tree estimate (runs 19, 24 and 25). No
routed figure exists for it and it is not counted here.

8 Stop SRAM clock advance
=========================

The SRAM clock pins must lead the flops by 20 to 40 ps. In run 14 banks 0 to 3
lie at -9, -28, +10 and -45 ps against the flop mean at SS, so only bank 1 is
in range. The documented attempts are listed in the following table.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Feed script that reads every        Run 10, 078c95f. Run record:    +1, +1, -18 and -18 ps      +29, -22, +30 and +19 ps        Kept
offset first and moves a gate or    second back-end pass of         routed (run 5)              routed                          (6e2be32)
SRAM only for a gain of 5 ps        ring_stop, sections 3.2 and
                                    3.3

SRAMs fed from taps up to 60 um     Trial of run 10, 078c95f. Run   +26, -22, +17 and +12 ps    Banks 0, 1 and 3 24 to 45 ps    Dropped
away with the buffer at the tap     record: second back-end pass    at the tree                 ahead, bank 2 14 ps behind, FF
                                    of ring_stop, section 3.2                                   spread 36 ps

A relay buffer at each SRAM's tap   Runs 13 and 14, e123708. Run    +1, +1, -18 and -18 ps      -9, -28, +10 and -45 ps routed  Kept
driving a buffer beside its clock   record: third back-end pass of  routed (run 5)
pin                                 ring_stop, sections 3.1 and
                                    3.2

Gates and SRAMs fed again on        Run 13, e123708. Run record:    Flop mean 252.7 ps, hold    Flop mean drifted to 276.8 ps,  Dropped
global-route parasitics, three      third back-end pass of          -12.1 ps                    hold -55.7 ps
passes                              ring_stop, section 6
==================================  ==============================  ==========================  ==============================  ============

The run 5 figures are those of the first pass's own record (banks 0 and 1 at +1
ps, banks 2 and 3 at -18 ps). The third pass's comparison table gives -19 to
-22 ps for the same run.

9 Top setup on the slice inputs
===============================

The top misses setup by 2.4 ps at SS in run 17 on 16 slice inputs of stop 5,
whose hold padding adds delay cells of up to 77 ps. No attempt has been made on
these paths. The two earlier attempts on the top's setup, on other endpoints,
are listed in the following table.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
The top's own logic held in a 40    No run number, ca60164. Run     age[9] -88 ps at stop 0     Spine-to-stop paths +209 ps at  Kept
um band at the centre of the spine  record: first back-end pass of  after global routing        placement, no age path misses
                                    ring_fabric, section 3                                      after the tree

Stop budgets on the north ports 30  3361c38, measured by runs 16    client_ready -10.2 ps       client_ready passes, slice      Kept
ps higher, counting the derates on  and 17 (1602ec5). Run record:   (run 9)                     inputs -2.4 ps
the clock's path                    ring_fabric on the third stop
                                    pass, sections 1 and 5
==================================  ==============================  ==========================  ==============================  ============

The wire bound of the reset ports (0f9b332, then 813e4d4) is not counted,
because it is not a setup path of the stops' inputs.

Run 23, routed again with repeaters on long nets (section 11), meets setup at
SS with 12.5 ps by sign-off's slack check, with no change aimed at these paths,
so it is not counted as an attempt.

10 Top hold on client_ready
===========================

The top misses hold by 8.3 ps at FF in run 17 on the 9 client_ready inputs.
One attempt is documented, as the following table shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
None documented                     Run 17, 1602ec5. Run record:    -8.3 ps at FF
                                    ring_fabric on the third stop
                                    pass, section 5

Hold margin raised by the offset    Run 31, a trial on run 29's     -12.7 ps at FF (run 23)     The offset read 3.1 ps after    Dropped, not
at FF between the flow's I/O        stop, not committed                                         the tree and 2.4 ps in the      committed
reference register and the mean                                                                 route rounds, too little for
of the top's fclk registers                                                                     12.7 ps. Flow hold -4.2 ps
                                                                                                after the rounds (run 29's
                                                                                                top: -8.0 ps); stopped in
                                                                                                detailed routing, not signed
                                                                                                off

A delay cell in front of each       84f217f, tried on run 29's      -4.8 ps at FF (run 29,      +2.0 ps with 48 cells, setup    Kept
stop input pin that the             routed top with placement       same estimates)             unchanged at -2.0 ps; run 38
resizer leaves short, where         estimates; run 38                                           in section 10
setup at SS allows; budgets'
reference read on the wires
==================================  ==============================  ==========================  ==============================  ============

The scan_in[19] hold miss of run 7 (-1.9 ps at SS) passed in run 9 with no
change recorded against it.

Run 23 misses by 12.7 ps on 26 endpoints. The flow and sign-off pick
different I/O reference registers: the top's flops lie in column bands up to
38 ps apart at SS after routing (run 18: 492.0 to 530.6 ps, balanced within
6 ps on global-route parasitics), so the register nearest the mean differs
between the flow, which loads both corners at once, and sign-off, which loads
one corner a run. The flow read +9.4 ps on ``client_ready[4]`` at FF on run 18
with its reference register at 323.8 ps, and sign-off read -8.3 ps on the
same paths of run 17, which an earlier reference would explain; sign-off's
reference at FF was not read. The band drift comes partly from the
west-north column net, which the router took 56 um onto M4.

Run 38 (commit 84f217f on run 36's stop) settles it. The flow reads its
constraints again once parasitics exist, so that it picks the reference
register on them as sign-off does, and it puts a delay cell in front of each
stop input pin that the resizer leaves short, where setup at SS allows: 123
cells in two rounds on global-route parasitics took hold from -15.4 ps to
+5.1 ps with setup kept at +5.0 ps. Sign-off's slack item, run alone on the
routed top, passes at every corner and in both modes: hold +0.6 ps at FF and
setup +10.7 ps at SS, and the pending row is removed.

Run 31 read the flow's side of that difference on run 29's stop. The flow's
reference register clocked 3.1 ps after the mean of the top's fclk registers
at FF after the tree, and 2.4 ps after it in the route rounds, on the flow's
parasitics. The flow's pick alone therefore does not explain a 12.7 ps miss,
and sign-off's reference at FF on extracted parasitics is still unread.

11 Top scan-input slews
=======================

The top has 4 slew misses at SS in run 17, worst 368 ps at the scan input
register of chain 15. Three attempts are documented, as the following table
shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Slew repair on the routed top,      On run 8 after run 9, f214d8c.  4 pins at SS, worst 357.6   Not measured, the first         Dropped
incremental route of the 23         Run record: first back-end      ps (run 9)                  detailed-routing iteration
touched nets                        pass of ring_fabric, section 6                              reported 394,535 violations

25% slew margin on global-route     Run 22, a trial on run 18's     4 pins, worst 368 ps (run   The scan-input nets pass; 5     Dropped
parasitics, before and in the       clocked top, not committed      17)                         pins on another north input
repair rounds                                                                                   net at 390 ps

Repeaters on every net over 80 um   Run 23, 0eb7b19, on run 18's    4 pins, worst 368 ps (run   No slew miss; sign-off's        Kept
(repair_design -max_wire_length     clocked top                     17)                         electrical check passes
80), before and in the repair                                                                   (slack, electrical and clocks
rounds                                                                                          run alone); 2,813 buffers, top
                                                                                                cell area 1,902 to 2,362 um2

==================================  ==============================  ==========================  ==============================  ============

The first trial was made on run 9's slews, which lay on other pins. The long
north input-port nets, 133 um from their port buffers to the spine logic,
route far slower than their global routes, so run 23 bounds their length
rather than their estimated slew.

12 Top DRC on M7 width
======================

Run 17 has 304 M7.W.2 markers on the 1 um M7 straps over the stops. One
attempt removed them, as the following table shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
M7 straps of 0.544 um every 5.4 um  Run 18, 0c20bfe. Skomer-NOC     304 markers (run 17)        No marker in sign-off's drc     Kept
                                    ring fabric: runs, section 1                                check on run 18's GDS (471 of
                                                                                                2,352 windows, as the deck
                                                                                                samples them)
==================================  ==============================  ==========================  ==============================  ============

13 Top levels
=============

The top's levels check fails because the stop's run 15 says OPEN. No attempt of
its own is documented, as the following table shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
None documented                     Run 17, 1602ec5. Run record:    Stop verdict OPEN
                                    ring_fabric on the third stop
                                    pass, section 5
==================================  ==============================  ==========================  ==============================  ============

The check follows the stop's own misses of sections 2 to 5.

14 Flat timing inside the stop
==============================

Flat setup misses by 28.5 ps at SS and hold by 8.0 ps at FF inside the stops
(runs 14 and 16). These are the stop's own misses, and no attempt of its own is
documented, as the following table shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
None documented                     Runs 14 and 16, 1602ec5         -28.5 ps setup, -8.0 ps
                                                                    hold
==================================  ==============================  ==========================  ==============================  ============

The attempts of sections 2 and 3 apply.

15 Flat timing at the I/O
=========================

Flat setup misses by 49.6 ps at SS on 7,457 endpoints and hold by 8.3 ps at FF
on 18 (runs 14 and 16), on top inputs into the stops. No attempt is documented,
as the following table shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
None documented                     Runs 14 and 16, 1602ec5         -49.6 ps setup, -8.3 ps
                                                                    hold
==================================  ==============================  ==========================  ==============================  ============

Run record: ring_fabric on the third stop pass, sections 4 and 6, names the
late west-north column band, which holds the I/O reference, as the next cause
to remove. It has not been worked on.

16 Flat timing from the top into the stop
=========================================

Flat hold misses by 3.0 ps at FF on 2 scan links from the top's retiming flops
into stop 5's ring slot (runs 14 and 16). No attempt is documented, as the
following table shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
None documented                     Runs 14 and 16, 1602ec5         -3.0 ps hold
==================================  ==============================  ==========================  ==============================  ============

17 Clock figures at FF
======================

At FF the stops' clock pins lie within 10.3 ps against 10 ps, and the fclk port
registers within 49.2 ps of their mean against 45.4 ps (runs 14 and 16). Only
two attempts are documented, both on the stops' pins, as the following table
shows.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Inner stops' clock branch turned    No run number, 409b23a,         Within 6 ps at SS and FF    Matched at SS only, 14 ps       Dropped
back 16 um from the tap, in place   reverted by e94cc01. Run                                    apart at FF (157 against 170
of a quarter of the way             record: first back-end pass of                              ps)
                                    ring_fabric, section 3

A clock branch of its own for       Run 8 against run 6, f214d8c.   19.9 ps at SS, 6.8 ps at    5.6 ps at SS, 10.4 ps at FF     Kept
every stop pair                     Run record: first back-end      FF (run 6)                  (run 8)
                                    pass of ring_fabric, sections
                                    3 and 4
==================================  ==============================  ==========================  ==============================  ============

The record names the revert as e86dd7e, which is not in the history. The commit
that turns the branch back is e94cc01. No attempt has been made on the port
registers' spread.

18 Budgets in context
=====================

48 of 74 budgets pass at SS and 49 of 74 at FF (runs 14 and 16). The documented
attempts are listed in the following table.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Each stop's rst_n and the top's     df1ab72, measured by runs 14    rst_n at the far stops 608  rst_n not among the misses of   Kept
fclk logic fed from one register    and 16 (1602ec5)                ps against 450 ps (runs 5   runs 14 and 16
stage after the reset synchronizer                                  and 8)

A reset register in a region        d65641a, measured by runs 14    158 ps over from the        rst_n not among the misses of   Kept
beside each stop's rst_n pin        and 16 (1602ec5). Run record:   centre of the spine (runs   runs 14 and 16
                                    ring_fabric on the third stop   5 and 8)
                                    pass, section 1

Stop budgets on the north ports 30  3361c38, measured by runs 14    North ports 30 to 160 ps    client_ready up to 521 ps       Kept
ps higher                           and 16 (1602ec5). Run record:   over at SS (runs 5 and 8,   against 510 ps
                                    ring_fabric on the third stop   6b0d8a3)
                                    pass, section 1
==================================  ==============================  ==========================  ==============================  ============

No attempt has been made on the slice inputs (511 ps against 420 ps), the ring
inputs or the outer stops' age inputs and status outputs.

19 Top IR drop
==============

The top may drop 2.5%. Run 17 drops 1.45% with 1 um M7 straps that break the
width rule, and run 18 drops 1.67% with the straps now drawn. The documented
attempts are listed in the following table.

==================================  ==============================  ==========================  ==============================  ============
Attempt                             Runs and commit                 Before                      After                           Kept
==================================  ==============================  ==========================  ==============================  ============
Grid halo of 0.2 um on the stops'   Run 9 against run 7, f214d8c.   30.5% on VDD, 26.9% on VSS  4.24% on VDD, 4.31% on VSS      Kept
north and south sides, so that the  Run record: first back-end      (run 7)                     (run 9)
M5 straps reach the edge rows       pass of ring_fabric, sections
                                    3 and 6

M8 and M9 mesh of 2 um every 6 um   Run 12, 05f3482. Run record:    4.31% (run 9)               2.65% on VDD, 2.70% on VSS      Kept
                                    first back-end pass of
                                    ring_fabric, section 7

M7 straps of 1 um every 5.4 um      Run 17, d65641a, built at       2.70% (run 12)              1.45% on both rails, 304        Dropped
over the stops                      1602ec5. Run record:                                        M7.W.2 markers                  (0c20bfe)
                                    ring_fabric on the third stop
                                    pass, section 5

M7 straps of 0.544 um every 5.4 um  Run 18, 0c20bfe. Skomer-NOC     2.70% (run 12)              1.67% on VDD, 1.65% on VSS, ir  Kept
                                    ring fabric: runs, section 1                                alone
==================================  ==============================  ==========================  ==============================  ============
