..
   =============================================================================
   ring_fabric_first_pass.rst : first back-end pass of ring_fabric to GDS
   =============================================================================

==================================================
Run record: first back-end pass of ring_fabric
==================================================

1 Result
========

The top was carried twice from its floorplan through placement, its own
clock tree, global and detailed routing, filler and GDS, both times on the
views of the routed stop of run 5 (the stop's first pass). Run 6 used the
scripts of commit ab95ef0 and run 8 those of commit f214d8c, which fix what
run 6 and its sign-off showed (section 3). In both, global routing ended
with no overflow and detailed routing with no violation.

The figures of each stage of run 8 are listed in the following table, with
the routed figures of run 6 beside them. Slack before routing uses
placement or global-route estimates, and the routed columns use the flow's
SPEF read once for each corner. Slack counts the top's own paths and the
stops' views, never the paths inside a stop.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     Placement   Clock tree  Global      Routed      Routed,
                                                   route                   run 6
=========================  ==========  ==========  ==========  ==========  ==========
Setup WNS at SS            +63.4 ps    -20.8 ps    -21.9 ps    -3.7 ps     -8.5 ps
Setup TNS at SS                        -141.6 ps               -6.2 ps     -28.4 ps
Hold WNS at FF                         +10.7 ps    +8.4 ps     +1.6 ps     +3.4 ps
Top standard cells         10,961                              11,164      11,139
Top cell area (um2)        1,725.2                             1,766.5     1,762.9
Hold cells                                                     11          6
SLVT cells                                                     48          48
Overflow                                           0                       0
Router violations                                              0           0
=========================  ==========  ==========  ==========  ==========  ==========

Placement slack uses ideal clocks with the planned arrivals. The stops and
the top's cells fill 82.6% of the core, and the top's own cells and taps
take 5.0% of the area that the stops leave free. Hold cells are 0.06% of the
top's cell area and SLVT cells 0.4% of its cells (``make check-hold-area-top
check-vt-top``). The picture ``ring_fabric_first_pass.png`` shows run 8 with
the stops as blocks, the spine between the two rows and the end columns.

2 Flow
======

The stages and their run times in run 8 on six threads are listed in the
following table.

===================  ==========================  ==========  ===================================
Stage                Script                      Time        Output
===================  ==========================  ==========  ===================================
Floorplan            ``flow/top_floorplan.tcl``  about 5 s   ``2_floorplan.odb``
Power grid           ``flow/top_pdn.tcl``        4 s         ``3_pdn.odb``, bump feed points
Placement            ``flow/top_place.tcl``      40 s        ``4_place.odb``
Clock tree           ``flow/top_cts.tcl``        200 s       ``5_cts.odb``
Routing              ``flow/top_route.tcl``      1,529 s     ``6_route.odb``
Finish               ``flow/top_finish.tcl``     104 s       ``7_final.odb``, DEF, netlist, SPEF
GDS                  (KLayout)                   26 s        ``final.gds``
===================  ==========================  ==========  ===================================

Global routing on M2 to M7 uses under 20% of any layer, M3 being the
fullest at 18.4%. Detailed routing took its violations from 6,833 after the
first iteration to 0 in eight.

3 Fixes
=======

Run 6 and the runs before it showed the following faults, each fixed in the
commit named.

=================================================  ==========================================  ========
Fault                                              Fix                                         Commit
=================================================  ==========================================  ========
``frst_n`` missed its one-period bound by 187 ps.  The bound spans two periods, which leaves    813e4d4
The bound counted the 450 ps input delay and the   the wire under one. The locked budgets
clock arrival at the reference register.           keep the 450 ps input delay.
The placer put the age timebase at the east end    The top's logic stays in a 40 um band at    ca60164
of the spine, and ``age[9]`` missed stop 0's       the centre of the spine. Spine-to-stop
budget by 88 ps through 680 um of wire.            paths keep 209 ps at placement.
The finish stopped on SLVT cells with no filler    SLVT fillers are offered too.               ab95ef0
of their flavour (DPL-0050).
Trunk buffers and their nets had one name, so the  The finish renames such nets (22 in run 6,  ab95ef0
SPEF's nodes on those nets read as pins and were   24 in run 8).
dropped (STA-1652).
Only the inner stops had a clock branch that the   Every tap feeds its stops through a         f214d8c
balancing could pad. The inner stops came out      buffer of its own.
13 to 20 ps after the outer ones at SS.
Leaf clock nets up to 100 um long reached the      Flops over 25 um from their leaf buffer     f214d8c
scan retiming flops on the spine with 102 ps of    get a repeater halfway.
slew at TT (signoff clocks, 16 pins).
The edge bands' two rows nearest each stop lay in  The halo is 0.2 um on the stops' north and  f214d8c
the stops' 1 um grid halo, out of the M5 straps'   south sides.
reach, and dropped 30.5% (signoff ir).
=================================================  ==========================================  ========

A trial of the inner stops' branch turned back 16 um from the tap, in place
of a quarter of the way to the outer tap, matched the stops at SS only and
left them 14 ps apart at FF. It was reverted (commit e86dd7e).

4 Clock tree
============

The arrivals of run 8 after routing, read from the flow's SPEF, are listed
in the following table (ps). The stop flops add the insertion of the stop's
view.

=========================  ========  ========  ========  ========
Sink                       SS late   SS flops  FF early  FF flops
=========================  ========  ========  ========  ========
``u_stop_0``               263.2     513.6     160.4     342.0
``u_stop_1``               261.8     512.1     153.5     335.1
``u_stop_2``               264.0     514.3     156.0     337.6
``u_stop_3``               265.2     515.5     162.0     343.7
``u_stop_4``               267.4     517.7     163.9     345.5
``u_stop_5``               266.5     516.9     158.2     339.8
``u_stop_6``               264.4     514.8     155.7     337.3
``u_stop_7``               266.4     516.7     163.0     344.6
Top flops, mean                      513.3               303.5
Top flops, spread                    60.0                61.4
=========================  ========  ========  ========  ========

The stop pins lie within 5.6 ps at SS and 10.4 ps at FF (run 6: 19.9 and
6.8 ps). The top's flops spread over 60 ps. The west-north column band,
which clocks the turnaround register of the west counter-clockwise link,
arrives 47 ps after the other bands once routed, although it matched them
within 1 ps on global-route estimates. Its route has not been examined yet.

5 Worst paths
=============

Setup at SS fails only on ``client_ready`` of stops 1, 6, 0 and 2 in run 8
(stops 4 and 3 in run 6). The path runs from the port with 450 ps of input
delay after the mean top register, through its port buffer, into the stop's
pin, whose view asks for 138.5 ps before the stop's clock. From run 6:

.. code-block:: text

                      450.0  933.8 ^ input external delay
     1    1.3   12.9    2.3  936.1 ^ client_ready[4] (in)
     1    5.4   14.3   18.1  954.3 ^ input29/Y (BUFx6f_ASAP7_75t_SL)
                14.4    0.8  955.0 ^ u_stop_4/client_ready (ring_stop)
     ...
                38.2    5.0 1112.0 ^ u_stop_4/fclk (ring_stop)
                      -27.0 1085.0   clock uncertainty
                     -138.5  946.5   library setup time
                              -8.5   slack (VIOLATED)

The stop's budget for ``client_ready`` is 480 ps after the mean arrival at
its own registers, and the top's is 450 ps after the mean arrival at the
top's registers. The 30 ps between them was meant for the top's buffer and
wire (20 ps here), but the stop's registers are clocked a few picoseconds
before the top's mean, and the derates take the early capture 5% off the
stop's whole insertion. The cure lies in the stop: a shorter
``client_ready`` path or a budget that allows for the derate.

Hold at FF is closest on the scan paths through the top's retiming flops
(+1.6 ps in run 8, +3.4 ps in run 6).

6 Sign-off
==========

Run 7 is the sign-off of run 6. It was stopped during its DRC, after run 6
had been superseded, and wrote no report. Its check lines up to then: lock,
rebuilt, size, design, bench, coverage, gatesim, grid, parasitics, corners,
placement, macros, power, lvs, exceptions, constrained, sdc, mutants and
routing passed. The following failed:

=================  ===========================================================  ===========================
Check              Line                                                         Fixed by
=================  ===========================================================  ===========================
structure          11 constant outputs and 22 unread inputs not listed          ``[[allow]]`` entries for
                                                                                the reserved APB bits
equiv, rtl         1,421 registers differ, scan ports and the stops' scan       ``[[inserted]]`` entry
                   inputs differ: scan insertion was not declared
crossings          91 crossings with no entry                                   ``[[crossing]]`` entries
electrical         4 slew misses at SS, worst 361 ps on a status synchronizer   open
slack              setup -12.0 ps on ``client_ready``; hold -1.9 ps at SS on    open
                   ``scan_in[19]``
clocks             slew 102.1 ps at TT on 16 scan retiming flops                run 8 (section 3)
ir                 30.5% on VDD and 26.9% on VSS in the edge bands              run 8 (section 3)
=================  ===========================================================  ===========================

Run 9 is the full ``signoff run signoff/ring_fabric.toml -j 6 --record``
on run 8. It took 90 minutes, 60 of them in DRC, and ended as follows:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 1310 s
            fail drop/VDD: 4.2409 % (at most 2.5), 29.7 mV at u_stop_3 (715.095, 210.129)
            fail drop/VSS: 4.314 % (at most 2.5), 30.2 mV at u_stop_7 (118.431, 67.527)
    FAIL  slack        29 of 30 items passed, 771 s
            fail setup/func/SS: -0.01021 ns (at least 0), client_ready[1] to u_stop_1/client_ready; 8 of 10058 endpoints miss
    FAIL  electrical   11 of 13 items passed, 771 s
            fail slew/func/SS: 4 pins over; worst output4445/A 0.3576 ns (at most 0.32)
    PASS  drc          3 of 3 items passed, 5389 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL ring_fabric (not signed off): 26 passed; failed: ir, slack, electrical, levels

Structure, equivalence, rtl and crossings pass with the entries added after
run 7, and so do clocks (slew 35.5 ps at TT, port skew 29.9 ps) and hold
(+7.2 ps). The edge bands no longer bind the drop: the worst points now lie
inside stops 3 and 7, whose current comes down through the M7 straps. The
stops take 505.7 mW of the 525 mW. An ECO trial of slew repair on the routed
top, with incremental routing of the 23 touched nets, was stopped when the
first detailed-routing iteration reported 394,535 violations, and is not part
of the flow.

7 Run 12: a wider supply mesh
=============================

In run 9 the stops' supply pins sat 29.7 mV below the supply, while no top
cell dropped more than 10.6 mV. The solver's segment currents put the
largest currents in the M8 and M9 mesh, up to 12.3 mA and 10.4 mA a
segment, on straps of 1.6 um every 12 um that sign-off takes at 0.4 ohm a
square on M9. Run 12 (commit 05f3482) repeats run 8 with the mesh at the
kit's widest strap, 2 um, every 6 um, so that each 16 um bump also feeds
three straps of its net in place of one. Placement and the clock tree came
out as in run 8. Routing differs a little where M7 meets the new M8 vias:
setup -8.3 ps at SS and hold +4.6 ps at FF on the flow's own extraction.

Only ``signoff run --only ir`` has run on it:

.. code-block:: text

    OPEN  ir           0 of 2 items passed, 1187 s
            fail drop/VDD: 2.6461 % (at most 2.5), 18.5 mV at u_stop_3 (715.095, 210.129)
            fail drop/VSS: 2.6963 % (at most 2.5), 18.9 mV at u_stop_5 (516.195, 67.527)

The drop fell from 4.3% to 2.7%, still over the 2.5% limit. What is left
lies in the M7 straps over the stops and their vias down to the stops' M6
pins. DRC, LVS and the other checks have not run on run 12, and the full
sign-off of the top (run 9) stands for run 8.

8 Not done
==========

- The west-north column band's 47 ps after routing (section 4).
- The top was built on the stop's first pass. The stop's second pass
  changes its views, and the top has not been rebuilt on them.
