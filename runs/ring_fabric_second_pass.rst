..
   =============================================================================
   ring_fabric_second_pass.rst : top rebuilt on the third stop pass
   =============================================================================

==================================================
Run record: ring_fabric on the third stop pass
==================================================

1 Result
========

The top was built again from synthesis of the RTL with the registered reset
tree, on the views of the third stop pass (run 14), at commit 1602ec5
(run 16). It routed with no overflow and no router violation and has a GDS
with the stops' layout merged. By the flow's own timing with the extracted
SPEF and the stops' Liberty views, it misses setup by 36.6 ps at SS (TNS
-13,939.2 ps) and meets hold with 7.3 ps at FF. Shift mode meets setup and
hold. The sign-off verdict is given in section 5.

The changes of this pass are listed in the following table.

==================================  ==============================================================
Change                              Reason
==================================  ==============================================================
A register for each stop's          ``rst_n`` reached the outer stops 158 ps after their 450 ps
``rst_n`` in a region beside the    budget from the centre of the spine (runs 5 and 8). The
stop's pin (``flow/top_floorplan    registers and their inverters now stand within 2 um of the pins
.tcl``)
M7 straps of 1 um every 5.4 um      Run 12 dropped 2.70% at the stops' supply pins, most of it in
(``flow/top_pdn.tcl``)              M7 and its vias to the stops' M6 pins. The stops got four
                                    times the V6 cuts and 3.7 times the M7 width (section 5)
Stop budgets on the north ports     ``client_ready`` missed by 10.2 ps (run 9), the derates on the
30 ps higher                        clock's own path being counted by neither level
==================================  ==============================================================

The picture ``ring_fabric_routed.png`` shows the routed top of run 16 with
the stops as blocks.

2 Flow
======

The top's stages ran on six threads: clock tree 152 s, route 823 s and
finish 69 s. Placement met every path class with 109.6 ps or more at SS with
the clock ideal.

3 Clock
=======

The stops' clock pins arrive within 6.0 ps of each other at SS (262.9 to
268.9 ps) and within 8.8 ps at FF. The top's own flops arrive at a mean of
519.2 ps at SS with a spread of 68.2 ps, against about 515 ps for the stops'
flops through their views. Two of the four end-column bands are late, as the
following table shows.

==========================  ==========  ==========  =======
Branch                      SS late     FF early    Flops
==========================  ==========  ==========  =======
``clock_band_west_north``   556.6 ps    343.3 ps    289
``clock_band_east_south``   529.6 ps    320.7 ps    289
``clock_band_west_south``   502.3 ps    301.0 ps    289
``clock_band_east_north``   500.9 ps    299.1 ps    289
``clock_local_1`` to ``4``  500.4 to    282.7 to    227
                            507.7 ps    290.0 ps
==========================  ==========  ==========  =======

4 Timing
========

The worst failing setup paths are inputs of the stops, whose top-level
delay counts from the I/O reference. The reference register that the
constraints pick is a turnaround register on the west-north band, about
40 ps after the stops' flops:

.. code-block:: text

   558.7 ^ u_turn_west.ccw_out_flit[0]$_DFF_P_/CLK   (I/O reference)
   918.7 v input external delay, 360 ps
  1024.1 v u_stop_5/slice_tag[1] (ring_stop)
  1141.1 ^ u_stop_5/fclk (ring_stop)              (capture)
  -126.6   library setup time of the stop's view
          -36.6   slack (VIOLATED)

The same reference moves every port budget of the top by 40 ps, so the
west-north band's late arrival, first seen in run 8 as 47 ps, is the cause
to remove next, together with the east-south band's 15 ps.

5 Sign-off
==========

``signoff run signoff/ring_fabric.toml -j 6 --record`` (run 17) ended
``SIGNOFF FAIL ring_fabric (not signed off): 25 passed; failed: ir, drc;
open: slack, electrical, levels``, after 76 minutes, 75 of them in DRC. The failing items are listed in the following table.

==========================  ===================================================  ==========================================
Item                        Figure                                               Cause
==========================  ===================================================  ==========================================
slack setup/func/SS         -2.4 ps on 16 endpoints, ``slice_tag[36]`` into      Delay cells of up to 77 ps that pad the
                            ``u_stop_5``                                         slice inputs for hold at FF
slack hold, func and shift  -8.3 ps at FF on 9 endpoints, ``client_ready``       The direct path from the port is shorter
                            inputs                                               than the stops' views need at FF
electrical slew, SS and TT  4 pins at SS, worst 368 ps at the scan input         A long routed wire from its port
                            register of chain 15
ir pending row              Nothing fails under ``ring_fabric:ir:*``             The row predates this run and is removed
drc rule/M7.W.2             304 markers in the 471 windows checked               M7 straps of 1 um, over the deck's
                                                                                 0.64 um limit
levels                      The stop's run 15 says OPEN                          The stop's own misses
==========================  ===================================================  ==========================================

``clocks`` now passes, with the stops' clock pins and the port registers
within their limits. ``ir`` reads 1.45% on both rails against 2.5%, down from
2.70% in run 12, so the stop and the top together drop 1.92% of the 3%. That
figure rests on the 1 um M7 straps that break the deck's width rule. The
flow now draws straps of 0.544 um, the width of runs 9 and 12, every 5.4 um,
which doubles the M7 width and V6 cuts of run 12 over each stop. The top has
not been signed off with them.
The flow's -36.6 ps (section 4) and the sign-off's -2.4 ps differ in their
I/O reference: the sign-off's is a register on the east-south band at
524.5 ps, the flow's one on the west-north band at 558.7 ps, and the same
slice input path follows either.

6 Open problems
===============

- The west-north and east-south column bands arrive 56 and 28 ps after the
  other bands, and the I/O reference sits on the west-north one.
- The stop's own misses (run 15) remain in every stop.
- DRC: the 1 um M7 straps of run 16 break the deck's 0.64 um width rule.
  The flow's straps are now 0.544 um every 5.4 um, and their IR drop and DRC
  have not been through sign-off.
- Slack at sign-off: -2.4 ps setup on slice inputs, -8.3 ps hold on
  ``client_ready``, and four slews on a scan input wire.
