..
   =============================================================================
   ring_stop_raised_pins.rst : raised ring pins and legalization, runs 54 to 59
   =============================================================================

=============================================================================
Run record: raised ring pins and legalization without regions (runs 54 to 59)
=============================================================================

1 Result
========

The build folders of runs 51 to 53 did not survive a change of machine, so
every run here starts from an empty folder. With the ring pins at the top
of the logic band, the counter-clockwise slot no longer shares rows with
bank 3's register strip, and run 55's detailed route reached 0 violations
in 20 iterations and 69 minutes on 12 threads (run 48: 28 iterations,
2 h 9 min; run 52 was stopped at 1,152 after 16 iterations). The top on
run 54's placed stop routed to 0 markers in 43 minutes (run 57), so the
raised pins serve the top as well.

Run 55's timing is worse than run 48's: the global route read -136.4 ps
before repair and -54.8 ps after its second round, and the routed,
extracted stop -74.2 ps before the threshold swap and -32.5 ps after it.
Reading the legalizations of the tree stage on run 55's placement showed
why each repair round lost what it had repaired: the legalizer moved 853 of
the counter-clockwise slot's cells by more than 5 um, up to 29 um, to make
room for the 25 clock buffers that the tree put into the slot's region,
although the region's rows were 20 to 60% full. Removing the unit regions
once placement is done (run 59) took that to no cell moved more than 5 um
after the tree, except one clock buffer by 5.7 um. Run 59 is the first stop
to meet setup in sign-off: +5.4 ps at SS, with the drop at 0.376% on VDD and
0.425% on VSS. It is not signed off: the detailed route left one short on
M3 against VDD, which fails routing and LVS, hold reads -2.9 ps at FF on
three slice-data inputs, 266 pins miss the slew limit at SS, and the port
registers spread 48.1 ps against 45.45 ps (section 7).

2 Runs
======

Runs 54 to 56 share commit ddf043d's flow (the ring pins 2 um below the top
of the band, clock tree and global route on four threads); run 55 adds the
slot spread at 42% (commit 1ba4d6c), run 56 starts the counter-clockwise
slot's region at the top of bank 3's strip (a trial, not committed). Run 57
is the top on run 54's placed stop. Run 58 repeated run 55's tree stage with
a report of each legalization's moves, and was stopped once it had shown
them; run 59 is run 55's placement with the regions removed from the tree stage
on (commit 4be97e5), its tree and global route on three threads.

=====  ============  ========  ==================================================  ==========================================
Run    Level         Commit    What                                                Result
=====  ============  ========  ==================================================  ==========================================
54     ring_stop     ddf043d   Raised ring pins, slot spread at 50%                -123.2 ps before repair; round 1 stopped
                                                                                   in legalization (DPL-0036 on 14 wire
                                                                                   buffers of the reorder buffer and drain)
55     ring_stop     1ba4d6c   Raised ring pins, slot spread at 42%                -136.4 ps before repair, -30.4 and
                                                                                   -54.8 ps after the rounds, +5.0 ps at
                                                                                   FF, no overflow; routed to 0 violations
56     ring_stop     trial     Raised ring pins, 50%, counter-clockwise region     -72.7 ps before repair; both rounds'
                               above bank 3's strip                                incremental routes congested; -511.6 ps
                                                                                   after the hold mend
57     ring_fabric   ddf043d   Top on run 54's placed stop                         routed to 0 markers; +26.5 ps at SS,
                                                                                   -1.4 ps at FF on placed-stop views
58     ring_stop     trial     Run 55's tree stage with legalization reports       853 slot cells moved over 5 um after
                                                                                   the tree; stopped
59     ring_stop     4be97e5   Run 55 with the regions removed after placement     -0.7 ps at SS and +6.0 ps at FF after the
                                                                                   global-route stage, no overflow; 1 router
                                                                                   marker; sign-off setup +5.4 ps
=====  ============  ========  ==================================================  ==========================================

3 The ring pins at the top of the band (runs 54 to 56)
======================================================

Centred on the 74.7 um band, the counter-clockwise pins began at 59.8 um,
at the height of bank 3's register strip (50.2 to 63.7 um), and the slot,
spread from 58.1 um, was pushed by legalization into the 25 um of rows
above the strip (run 52). With the pins 2 um below the band's top, the
counter-clockwise pins lie from 67.4 to 95.0 um and the clockwise pins from
95.1 to 122.7 um. The counter-clockwise slot then spread from 65.7 um over
31.0 um at 50% (runs 54 and 56) and from 62.8 um over 36.8 um at 42% (run
55); the clockwise slot, whose densest 4 um band held 51%, was left where
placement put it. Placement read -0.4 ps at SS (run 52: +3.5 ps), and the
tree a mean of 245.3 and 245.6 ps and a spread of 42.5 and 47.3 ps at SS
(runs 54 and 55; run 52: 266.5 and 35.4 ps).

The first global route needed 11 extra congestion iterations in runs 54 and
55 (run 52: 21) and 17 in run 56, and ended without overflow in each:
50.13%, 50.28% and 50.91% of the resources used, against 51.87% in run 52.
Only run 55 finished both repair rounds:

======  =====================  ======================  =====================  ==========================
Run     Before repair          Round 1                 Round 2                End of stage
======  =====================  ======================  =====================  ==========================
54      -123.2 ps              stopped, DPL-0036       -                      stopped during the fresh
                                                                              global route
55      -136.4 ps              -30.4 ps, +4.9 ps FF    -54.8 ps, +4.9 ps FF   -54.8 ps, +5.0 ps FF
56      -72.7 ps               -169.5 ps, congested    -83.4 ps               -511.6 ps after the hold
                                                                              mend, congested
======  =====================  ======================  =====================  ==========================

Run 56's congestion report names only the counter-clockwise slot's corner
(x 172 to 177 um, y 65 to 80 um: the slot's own nets, ``ccw_eject_data`` and
``ccw_inject_flit``), so starting that region above bank 3's strip did not
help, and the trial was not committed. The 42% spread was kept (commit
1ba4d6c) because run 55 was the only placement of the three whose repair
rounds finished without congesting the global route.

The worst path of run 55 before repair runs from the arbiter's writer grant
through the clockwise eject queue and slot to the counter-clockwise queue's
lap select (-136.4 ps); after the rounds it is the slice input
``slice_dest[2]`` through the injector's write-enable decode into
``u_injector/u_cw_buffer.entry[151]`` (-54.8 ps), the path class that binds
run 48 as well. In round 2 the repair itself reached +0.4 ps; the round's
legalization and incremental global route then read -54.8 ps.

4 Detailed route and finish of run 55
=====================================

The detailed route started at 22:37 UTC on 12 threads from run 55's saved
global route. Its violations per iteration were::

    20,952  5,139  4,885  811  496  372  340  289  233  170
    84      43     16     12   12   12   2    2    2    0

It ended at 0 violations after 20 iterations in 4,131 s, and the antenna
check found none. The threshold swap (``6_eco``) then read -74.2 ps at SS
on the routed, extracted stop before the swap and -32.5 ps after it (509
cells swapped, SLVT 1.6% of cells), hold -1.6 ps at FF; the worst path is
again ``slice_dest[0]`` into ``u_injector/u_cw_buffer.entry[151]``, where a
BUFx5 drives 26 loads in 137.9 ps.

5 Legalization without regions (runs 58 and 59)
================================================

The tree stage legalizes after the tree builder, after the SRAM taps, after
the clock cells move to the strap pairs and after each repair. Run 58
reported each legalization's moves on run 55's placement (the same figures
repeat in a session of its own on two threads): the first, right after the
tree builder, moved 872 cells by more than 5 um, 853 of them members of the
counter-clockwise slot's region, the furthest 28.9 um, from y 88 to 97 um up
to 115 to 124 um. The tree had put 25 BUFx16f clock buffers into that
region, which joined it. On the placed database alone the legalizer moves
no cell, and the region's rows there are 20 to 60% full, so the moves are
the legalizer's way of placing a region's cells, not a lack of room. With
every unchanged cell locked, the region's new clock buffers themselves
moved up to 35 um; with the cells within 4 um of a changed cell left free,
321 cells still moved more than 5 um, the furthest 33.8 um (trials on the
same placement, not kept).

Run 59 removes the unit regions at the start of the tree stage
(``drop_regions`` in ``flow/stop_repair.tcl``): they hold the slots and
bank stages during global placement, and the cells stay where placement put
them. Its legalizations after the tree moved no cell more than 5 um, except
one clock buffer by 5.7 um. The tree read a mean of 242.7 ps and a spread
of 45.6 ps at SS, setup -0.1 ps, and the first global route needed 11 extra
iterations and read -99.8 ps before repair (run 55: -136.4 ps).

The repair rounds then kept what they repaired: round 1 read -39.2 ps at
SS and -13.6 ps at FF after its legalization (73 cells moved more than
5 um) and incremental global route, round 2 -0.7 ps and -3.5 ps (17 cells
moved more than 5 um), and the hold mend left -0.7 ps at SS and +6.0 ps at
FF, with no overflow and no congested incremental route. That is the best
global-route stage of any stop (run 52: -10.3 ps and +3.0 ps; run 47:
-3.0 ps), and it took 27 minutes on three threads (run 52: 65 minutes on
twelve).

6 Sign-off of run 55
====================

``signoff run signoff/ring_stop.toml -j 8`` on run 55 (23 minutes) ended
FAIL, not signed off. It passes LVS, DRC, routing, equivalence, the bench,
gate-level simulation, mutants, coverage and 16 other checks. Its misses:

- ``ir``: the drop is within the limit for the first time, 0.473% on VDD
  and 0.492% on VSS (run 48: 0.525% and 0.574%), both at the
  counter-clockwise slot's cells at x 166.0 um, y 123 um, where the
  legalization after the tree had piled them; the check fails only because
  the pending row ``ring_stop:ir`` now covers nothing.
- ``slack``: setup -34.4 ps at SS on 98 endpoints (TNS -2,111 ps),
  ``slice_dest[0]`` into ``u_injector/u_cw_buffer.entry[151]``; hold -1.6 ps
  at FF on 3 scan links from the drain's output FIFO into the injector.
- ``electrical``: 314 slew misses at SS, worst 436 ps on
  ``u_injector/_21736_/A1``, 99 at TT and 140 at FF, and one capacitance
  miss at TT and FF (23.4 fF against 23.04 fF on ``u_ccw_queue/_1943_/Y``).
- ``clocks``: the port registers' spread at SS reads 45.8 ps against
  45.45 ps (``u_reorder/gen_bank[2].data_q[1]``, one of 5,240), and 29
  clock pins in the counter-clockwise slot have a slew of up to 68.0 ps at
  TT against 60 ps (``u_ccw_slot/eject_check[8]``), where the slot's cells
  were moved up to 29 um from their leaf buffers. Run 48 passed both.
- ``record``: the run was not made with ``--record``.

The picture ``ring_stop_run55_routed.png`` (``flow/stop_picture.py`` on the
routed DEF) shows the cells by unit and the four SRAMs. The
counter-clockwise slot (blue, east edge) lies in three parts: a dense pack
from 64 to 80 um, a band near 97 um and a pile at the region's top, where
the tree stage's legalization put them.

7 Detailed route and sign-off of run 59
=======================================

The detailed route started at 00:23 UTC on 12 threads from run 59's saved
global route. Its violations per iteration were::

    20,542  4,945  4,036  489  180  141  125  125  124  122
    45      33     1      (1 in each later iteration)

It stopped at the bound of 40 iterations at 01:32 UTC (69 minutes) with one
short on M3 between ``u_ccw_slot/_0161_`` and VDD at (168.93, 95.31) um.
``make stop-route-clean`` removed that net's wires and routed again; its
route stopped with ``DRT-1231`` on ``u_cw_slot/out_flit[48]$_DFF_P_/SE``, a
pin whose net it had not touched, as in run 27, so the routed database kept
its marker. The threshold swap read -48.3 ps at SS before the swap and
+6.4 ps after it (182 cells, SLVT 0.7% of cells), hold -2.5 ps at FF.

``signoff run signoff/ring_stop.toml -j 8`` (22 minutes) ended FAIL, not
signed off, with 21 checks passed, among them DRC (the deck finds no
marker), equivalence, the bench, gate-level simulation and mutants. Its
items:

- ``slack``: setup +5.4 ps at SS, met for the first time in a stop's
  sign-off (worst ``slice_dest[0]`` into ``u_injector/u_ccw_buffer.entry[394]``;
  run 48: -5.5 ps); hold -2.9 ps at FF on 3 endpoints, ``slice_data[218]``
  into ``u_injector/u_cw_buffer.entry[506]``.
- ``ir``: 0.376% on VDD at ``clkbuf_4_10_0_fclk_regs`` and 0.425% on VSS at
  ``u_cw_slot/place2808``, within 0.5%; the check fails only on the pending
  row, which is now removed.
- ``clocks``: the clock slew limit at TT now holds (46.9 ps against 60 ps;
  run 55: 68.0 ps), but the port registers spread 46.7, 47.8 and 48.1 ps
  at SS, TT and FF against 45.45 ps (11, 24 and 27 of 5,240 registers; the
  tree's estimate spread 45.6 ps at SS).
- ``electrical``: 266 slew misses at SS, worst 525 ps on ``wire471/A``, 5 at
  TT and 34 at FF, no capacitance miss.
- ``routing`` and ``lvs``: the one short.
- ``record``: the run was not made with ``--record``.

The picture ``ring_stop_run59_routed.png`` (same script, routed DEF) shows
the counter-clockwise slot within its spread span (64 to 98 um), where run
55's lay in three parts. Without the bank regions, some of the reorder
buffer's cells lie in the rows just above the SRAMs outside the bank
strips.
