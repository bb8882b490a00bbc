..
   =============================================================================
   ring_stop_first_pass.rst : first back-end pass of ring_stop to GDS
   =============================================================================

================================================
Run record: first back-end pass of ring_stop
================================================

1 Result
========

``make stop-views`` carried the placed stop of run 3 (commit 2f9e4db, 8,168
scan flops, +21.8 ps at SS with ideal clocks) through the clock tree, global
and detailed routing, filler, GDS and the routed views. Global routing ended
with no overflow and detailed routing with no violation. After extraction
the stop misses setup by 76.2 ps at SS on 326 endpoints and hold by 18.2 ps
at FF on one scan link. The sign-off verdict is ``SIGNOFF FAIL``, with
``slack``, ``clocks``, ``electrical``, ``rtl`` and ``record`` failing
(section 7).

The figures of each stage are listed in the following table. Slack before
routing uses placement or global-route estimates, and the last column uses
the extracted SPEF read once for each corner.

=========================  ==========  ==========  ==========  ============
Figure                     Placement   Clock tree  Global      Routed,
                                                   route       extracted
=========================  ==========  ==========  ==========  ============
Setup WNS at SS            +21.8 ps    +9.5 ps     -9.2 ps     -76.2 ps
Setup TNS at SS            0.0 ps      0.0 ps      -12.9 ps    -2,895.6 ps
Hold WNS at FF                         +10.0 ps    -20.2 ps    -18.2 ps
Standard cells             37,636      42,265      42,995      42,995
Cell area                  5,883.6     6,462.8     6,575.9     6,575.9 um2
Utilization                53.3%       55.9%       56.4%       56.4%
Hold cells                 0           4,174       4,600       4,600
SLVT cells                 0           0           5           5
Overflow                                           0           
Router violations                                              0
=========================  ==========  ==========  ==========  ============

Hold cells take 469.2 um2, 7.1% of the cell area, against 7% planned and 10%
allowed. The five SLVT cells are 0.01% of the cells. The picture
``ring_stop_routed.png``, drawn by ``flow/stop_layout_picture.py``, shows
the signal wiring on M2 to M6 without the supply grid. M6 runs across the SRAM row carry the write data of banks 2
and 3 from write stages near bank 1.

2 Flow
======

The stages and their run times on eight threads are listed in the following
table.

===================  ========================  ==========  =====================================
Target               Script                    Time        Output
===================  ========================  ==========  =====================================
``stop-cts``         ``flow/stop_cts.tcl``     168 s       ``5_cts.odb``
``stop-route``       ``flow/stop_route.tcl``   5,697 s     ``6_route.odb``
``stop-final``       ``flow/stop_finish.tcl``  102 s       ``7_final.odb``, DEF, netlist, SPEF
``stop-gds``         (KLayout)                 about 10 s  ``final.gds``
``stop-views``       ``flow/stop_views.tcl``   172 s       LEF, Liberty at SS, TT and FF,
                                                           netlist, SPEF
===================  ========================  ==========  =====================================

Of the routing stage, global routing took 4 min 27 s, the three rounds of
repair on global-route parasitics about 12 min and detailed routing 76 min.
The detailed router's violations fell over nine iterations as follows:
20,224, 4,549, 3,641, 497, 240, 84, 19, 17 and 0. The first two iterations
took 20 min each.

3 Clock tree
============

The tree was built with the SRAM clock pins disconnected, a clustering of 24
sinks within 40 um and BUFx8 to BUFx24 in LVT, with the clock wires estimated
on M5. The builder left the ten gated branches up to 30 ps off the ungated
flops, so each clock gate more than 5 ps off was fed again from another net
of the tree, and each SRAM clock pin got a feed buffer from the tree net
whose arrival came nearest 30 ps ahead of the flops. The script's own lines:

.. code-block:: text

   u_ccw_queue/gen_entry\[0\].u_entry_gate.u_icg  +22.4 ps, fed from clknet_0_fclk_regs through a buffer
   u_reorder/gen_bank\[1\].u_data_gate.u_icg     -30.3 ps, fed from clknet_1_1__leaf_fclk through a buffer
   pass 1: 5500 ungated flops, mean 273.6 ps

The arrivals are listed in the following table, as the midpoint of early and
late at each corner, which is the sign-off's mean. The port side includes the
SDC's driving cell on ``fclk``.

===============================  ================  ================
Figure                           SS                FF
===============================  ================  ================
Port side (driving cell)         27 ps             15 ps
Flop mean, clock tree estimate   262 ps            155 ps
Flop mean, extracted             255 ps            162 ps
Flops, 1st to 99th percentile    241 to 291 ps     149 to 201 ps
Flops, full range                224 to 324 ps     144 to 237 ps
SRAM 0 and 1 against the flops   +1 ps             -2 ps
SRAM 2 and 3 against the flops   -18 ps            -18 ps
===============================  ================  ================

The insertion from the clock pin is therefore about 228 ps at SS, against
200 ps planned. Skew over the flops, which the plan holds to 20 ps, is 50 ps
between the percentiles and 100 ps in all (sign-off's ``clock_skew_ns``). The
extreme flops sit on leaf nets whose routed wire is far longer than the
tree's estimate: the write-stage flops of each bank are spread from the
channel between banks 0 and 1 to their own SRAM (bank 3's ``data_q`` lie from
x = 40 um to x = 162 um), so their gated leaves span macros. The SRAM feeds
met the plan's 30 ps advance only in the estimate; after routing banks 0 and 1
are clocked with the flops.

4 Congestion
============

The first global route, with the placement as it came, did not converge.
Stopped after 36 of 50 iterations, the same route with five iterations gave
the following overflow (M2 0.25, platform adjustment on every layer).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              424850        197023           46.37%             4 /  1 / 193
   M3              586430        266356           45.42%             0 /  4 / 345
   M4              453169        260534           57.49%             3 /  1 / 207
   M5              499532        139325           27.89%             0 /  4 / 284
   M6              379776        198611           52.30%             2 /  0 / 212

Of the 1,241 tracks, 866 lay in the counter-clockwise slot's region at the
east edge and 318 in the channel between banks 2 and 3. The placement had
packed the counter-clockwise slot into the lowest 16 um of its 74 um region,
its 4 um bands 86 to 98% full, while its ring pins span 59 to 87 um. About
1,100 wires cross that region's inner edge (ring in and out, eject and
inject data), which the horizontal layers carry in about 24 um of height at
full use. The clockwise slot, at most 63% full in a band and aligned with its
pins, routed clean. The picture ``ring_stop_congestion.png``, drawn by
``flow/stop_congestion_picture.py``, shows the overflowing gcells of that route (yellow one track, orange two, red three or
more), taken on the previous placement of the same floorplan.

The clock-tree script now spreads a slot whose densest band exceeds 75%, in
the cells' vertical order, to 55% over a span centred on its ring pins
(``spread_slot: counterclockwise densest band 98%, spread over 35.3 um from
55.9 um``). With that, the global route converged in 11 extra iterations to
no overflow, at 43.9% usage, with adjustments of 0.40 on M2, 0.25 on M3 and
M4, 0.15 on M5 and 0.10 on M6.

5 Hold
======

Every input port path misses hold by 40 to 60 ps at both corners once the
tree exists. The SDC counts input delays from the register nearest the mean
arrival, and the 5% derates then act on that register's whole latency early
and on the capture flop's whole latency late, with no reconvergence credit
(``0.0 clock reconvergence pessimism`` in every port path). At SS that is
about 26 ps, more than the stop's hold time and uncertainty.

.. code-block:: text

   235.1  235.1   clock network delay (propagated)
     0.0  235.1 v input external delay
     1.1  236.2 v cw_in_flit[225] (in)
   ...
   281.6  281.6   clock network delay (propagated)
     8.0  289.6   clock uncertainty
     0.0  289.6   clock reconvergence pessimism
     4.7  294.3   library hold time
                  -58.1   slack (VIOLATED)

The first repair with the platform's buffers reached its limit of 15% of the
cells (6,113 BUFx2, RSZ-0060) at -15.4 ps. The kit's delay cells, which the
platform bars with the other xp cells, are allowed for hold alone: HB4xp67
gives 29 ps at FF for 1.4 times the area of BUFx2, which gives 11 ps. The
repair then met hold with 10 ps of margin using 4,174 cells, nearly all
HB4xp67, at the stage A inputs, the SRAM write data and the scan links
between gated and ungated groups.

6 Timing after routing
======================

The worst setup paths run from the stop number register through the eject
decision of the counter-clockwise slot into its stage B multiplexer, whose
select nets fan out to 289 cells. Spread over 35 um of height, those nets
have 61 to 64 fF at SS:

.. code-block:: text

   301.8 ^ stop_id[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    37.7  413.3 v _35_/Y (INVx2_ASAP7_75t_L)
   107.8  521.1 v u_ccw_slot/place5445/Y (BUFx3_ASAP7_75t_L)
    85.1  790.7 ^ u_ccw_slot/place3382/Y (BUFx5_ASAP7_75t_L)       71 loads, 61.4 fF
   141.8  932.5 ^ u_ccw_slot/place3381/Y (BUFx5_ASAP7_75t_L)       69 loads, 63.9 fF
   211.0 1143.5 ^ u_ccw_slot/_2007_/Y (AO21x1_ASAP7_75t_L)
                -76.2   slack (VIOLATED)

The same nets hold the worst slews (421 ps at ``u_ccw_slot/_2061_/B``). At
global route the repair had brought this group to -9.2 ps. The one hold
miss is a scan link inside the slot whose capturing leaf buffer sits behind
62 ps of routed clock wire, against 20 ps for the launching one.

7 Sign-off
==========

``signoff run signoff/ring_stop.toml -j 8`` took 21 min and gave ``SIGNOFF
FAIL ring_stop (not signed off): 23 passed; failed: rtl, slack, clocks,
electrical, record``. The failing items are listed in the following table.

==========================  ====================================================  ==========================================
Item                        Figure                                                Cause
==========================  ====================================================  ==========================================
slack setup/func/SS         -76.2 ps, 326 of 17,402 endpoints, 4.1 ns in all      Section 6
slack hold/func and         -18.2 ps at FF, -4.5 ps at TT, one endpoint           Section 6
shift, FF and TT
clocks slew/func and        282.7 ps at TT (at most 60), 22 of 8,168 clock pins   Bank 3's gated leaves across the SRAM row
shift/TT                    (``u_reorder/gen_bank[3].data_q[32]``)
electrical slew, both       276 pins over 320 ps at SS, 78 at TT, 100 at FF,      Slot select nets, section 6
modes                       worst 421 ps
electrical port_buffers     270 ports meet logic with no buffer (slice inputs,    No port buffers in the placed database
                            ``client_credit_valid``)
rtl registers               6 of 8,182 registers' next states differ from the     The synthesized netlist against the RTL;
                            RTL: ``u_injector.bypass_beat[0..1]``,                ``equiv`` (layout against synthesis)
                            ``u_reorder.gen_bank[0..3].address_q[0]``             passes
record                      ``runs/signoff.csv`` has no row for ring_stop         No recorded run yet
==========================  ====================================================  ==========================================

The passing checks include ``routing`` (no violation, 623,103 um of wire,
532,009 vias), ``drc`` (no marker beyond the 24,233 that stock blocks also
give), ``lvs``, ``grid``, ``ir`` (0.47% against 0.5%), ``power`` (63.2 mW),
``equiv``, ``gatesim``, ``crossings``, ``sdc`` and the function checks.
Port skew is 36 ps.

8 Second attempt
================

A second run of the clock-tree and global-route stages, outside the make
targets, tried three changes aimed at the failing items: port buffers on all
1,734 signal ports, hold padding placed beside each stage A and SRAM input
pin (1,837 delay cells, chosen one at a time from their FF delays, so that
no delay cell drives a long run), and plain buffers for the rest of the hold
repair, with a 20% slew margin in the global-route repair. After the tree it
met setup by 0.7 ps and hold by 9.7 ps, and before repair at global route it
read -129 ps of setup against -222 ps in the first pass. The first repair
round then left 24 scan links in the counter-clockwise slot 26 ps short of
hold and moved cells up to 38 um in legalization, and its incremental global
route had not finished after 15 min, so the run was stopped. The changes need
more room in the bank channels and the slot before they pay.

9 Open problems
===============

- The write stages of the four banks are placed together near banks 0 and 1
  instead of beside their own SRAMs, which stretches bank 2 and 3 write data
  and their gated clock leaves across the SRAM row. Placement regions for
  each bank's input stage are needed in the placement stage.
- The counter-clockwise slot is packed at the bottom of its region. The
  back-end spreading makes it routable, but its select nets grow with the
  span and hold the worst setup paths and slews after routing. The placement
  stage should spread it, or align it with its pins as the clockwise slot
  is.
- Port buffers are missing at 270 ports.
- The hold padding at port paths follows from the SDC's reference register
  and derates, not only from the stop's hold time and uncertainty as the
  integration notes assume.
- Clock insertion is 228 ps against 200 ps, and flop skew 50 ps between the
  percentiles against 20 ps.
