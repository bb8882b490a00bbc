..
   =============================================================================
   ring_stop_second_pass.rst : second back-end pass of ring_stop to GDS
   =============================================================================

================================================
Run record: second back-end pass of ring_stop
================================================

1 Result
========

The stop was built again from synthesis of the current RTL, with the packed
``bypass_beat`` in the injector, into ``build/stop_pass2``. The pass gave the
input stages of each pair of banks a placement region beside their SRAMs,
added port buffers and changed the clock-tree and routing scripts. The routed,
filled database, GDS and views exist, and detailed routing ended with no
violation. The repair on global-route parasitics was stopped before it
finished, so the routed stop carries the timing of an unrepaired global route.

``signoff run`` gave ``SIGNOFF FAIL ring_stop (not signed off): 23 passed;
failed: rtl, clocks; open: slack, electrical, record``. The register
comparison of ``rtl``, the clock slew of ``clocks`` and the port buffers of
``electrical`` now pass. ``rtl`` and ``clocks`` fail only because their
pending rows name misses that are gone. Setup, hold and signal slew are
worse than in the first pass (section 6).

The figures of both passes are compared in the following table. Flow figures
come from the stage reports, sign-off figures from ``report.json``.

==================================  ==================  ==================
Figure                              First pass          Second pass
==================================  ==================  ==================
Setup WNS at SS, sign-off           -76.2 ps            -259.4 ps
Setup endpoints missing, sign-off   326                 1,979
Hold WNS at FF, sign-off            -18.2 ps            -23.4 ps
Hold endpoints missing at FF        1                   96
Clock slew at TT, sign-off          282.7 ps            55.1 ps
Flop skew, sign-off                 100.4 ps            53.7 ps
Flop spread at SS, clock tree       51.7 ps             38.0 ps
Flop spread at SS, routed           108.0 ps            56.3 ps
Clock arrival at SS, sign-off       255.2 ps            282.7 ps
Slew misses at SS, sign-off         276 pins            1,258 pins
Ports without a buffer              270                 0
Standard cells                      42,995              43,301
Cell area                           6,575.9 um2         6,492.0 um2
Utilization                         56.4%               56.3%
Hold cells                          4,600 (7.1%)        4,095 (6.4%)
Global-route overflow               0                   896
Router violations                   0                   0
Wire                                623,103 um          742,013 um
Power                               63.2 mW             64.8 mW
==================================  ==================  ==================

The routed flop spread of the first pass was measured again on its routed
database with the same report as this pass (late arrivals at SS with the
extracted SPEF). The picture ``ring_stop_second_pass.png``, drawn by
``flow/stop_layout_picture.py``, shows the signal wiring on M2 to M6.

2 Flow
======

The stages and their run times on eight threads are listed in the following
table. Placement ran on six, as its make fragment pins.

=========================  ============================  ==============  ====================================
Target                     Script                        Time            Output
=========================  ============================  ==============  ====================================
``stop-synth``             ``flow/synth.tcl``            43 s            ``1_synth.v``
``stop-place``             ``flow/stop_floorplan.tcl``   6 min 36 s      ``2_floorplan.odb`` to ``4_place.odb``
                           to ``flow/stop_place.tcl``
``stop-cts``               ``flow/stop_cts.tcl``         211 s           ``5_cts.odb``
``stop-route``             ``flow/stop_route.tcl``       stopped         ``6_grt_unrepaired.odb``
(detailed route)           last section of the above     3,970 s         ``6_route.odb``
``stop-final``             ``flow/stop_finish.tcl``      126 s           ``7_final.odb``, DEF, netlist, SPEF
``stop-gds``               (KLayout)                     about 15 s      ``final.gds``
``stop-views``             ``flow/stop_views.tcl``       180 s           LEF, Liberty at SS, TT and FF
=========================  ============================  ==============  ====================================

The route stage was started four times. The first, with the first pass's layer
adjustments and 50 congestion iterations, was stopped after eight of them. A
test route had still left 429 tracks over after ten, and a route that ends
congested fails the stage. The second, with 30 iterations, was stopped after
17, because each incremental route of its repair would have run the default 50
again. The third, with 15, finished global routing (386 tracks over, -362.6 ps
of setup) and was ended from outside 12 minutes into its repair, with
``repair_design`` still in its first pass. The fourth stopped global routing
after eight iterations and wrote ``6_grt_unrepaired.odb``. It was stopped 6
minutes into its repair, to start detailed routing on time. Detailed routing
of that database ran as a separate openroad run of the route script's last
section, with ``-droute_end_iter 20``. Its violations fell over 17 iterations
as follows: 24,023, 6,494, 6,107, 1,074, 513, 335, 283, 232, 171, 127, 64, 35,
35, 5, 1, 1 and 0. ``stop-final`` and the later targets were run with ``make
-o`` on the earlier stage databases. The route script of commit 078c95f
differs from the one that ran in its comments and in one loop written out
as straight lines, with the same commands.

3 Clock tree
============

3.1 Why the routed spread grew
------------------------------

The first pass's routed database was timed twice, with placement estimates
and with its SPEF. Within most leaf nets the flops stayed within a few
picoseconds of each other. The growth sat above the leaves: arrivals at the
inputs of the register leaf buffers spread over 20 ps in the estimate and
41 ps routed. The latest leaves were the counter-clockwise slot's at the east
edge, whose input slew rose from about 45 ps to about 110 ps, and those of
the banks' gated branches. Bank 3's leaf inputs went from 68 to 88 ps of slew
to 163 to 192 ps, and one of bank 2's leaves spanned 80 um across the SRAM
row. Hold cells and repair buffers are not on clock nets, and the leaf nets
carried no spacing rule. The growth came from routed trunk and branch wires
that are longer and slower than the tree's estimate (M5 resistance on
Steiner length), most of all on the long branches to the die edges and
across the macros.

This pass's global route shows the same growth before any detailed wire
exists. Against the placement estimate, the leaf buffer inputs arrive 29 ps
later on average and 12 to 54 ps later in all. The inputs of the tree's
level 0, 1, 3 and 5 buffers arrive 14, 16, 27 and 31 ps later, so every level
adds to it. Leaves within 40 um of the west and east edges gain 39 and 38 ps,
those in between 29 to 35 ps.

3.2 Changes
-----------

Each pair of banks keeps its input stage (data registers, address and
enable registers and the clock gate) in a region over its own channel and
16 um of rows above it. The gated trees of the banks shrank from an average
sink wire of 94 um to 18 to 22 um, and the worst flop clock slew is 55 ps at
TT. The tree builder no longer puts its spacing rule on the 26 root nets. A
congested global route dropped that rule one net at a time, each after a
full round of congestion iterations.

The script that feeds the clock gates and SRAMs from other tree nets read each
arrival after the moves before it in the same pass, when the moved nets had no
parasitics yet, so its readings of the same gate jumped by tens of picoseconds
from pass to pass. It now reads every offset first, moves a gate or SRAM only
for a gain of 5 ps or more, and ends with a pass that only measures:

.. code-block:: text

   pass 4: 5500 ungated flops, mean 259.2 ps
     u_cw_queue/gen_entry\[1\].u_entry_gate.u_icg   +9.8 ps, kept
     u_reorder/gen_bank\[3\].u_data_gate.u_icg      -2.4 ps, kept
     u_reorder/gen_bank\[0\].u_bank.u_ram          +56.1 ps, kept

Feeding the SRAMs from taps up to 60 um away with the buffer at the tap was
tried at the clock tree and brought banks 0, 1 and 3 to 24 to 45 ps ahead of
the flops, but bank 2 to 14 ps behind and the flop spread at FF to 36 ps. It
was not kept. A tighter clustering (20 sinks within 25 um, levels balanced)
gave 45 ps of spread at SS against 36 ps and was not kept either.

3.3 Figures
-----------

The arrivals at each stage are listed in the following table, as the flops'
late mean at SS and early mean at FF, with the spread between the first and
last flop and, in parentheses, between the 1st and 99th percentile. The port
side with its driving cell is included. The SRAM figures are banks 0 to 3
against the flop mean, in ps.

================================  ======================  ======================
Figure                            SS                      FF
================================  ======================  ======================
Flops, clock tree                 261.1 ps, 38.0 (32.9)   139.7 ps, 24.7 (18.8)
Flops, global route               292.7 ps, 55.5 (45.3)   162.4 ps, 48.3 (40.6)
Flops, routed and extracted       304.0 ps, 56.3 (50.4)   170.0 ps, 47.0 (42.9)
SRAMs against flops, clock tree   +26, -22, +17, +12      +19, -10, +16, +10
SRAMs against flops, routed       +29, -22, +30, +19      +22, -10, +25, +16
================================  ======================  ======================

The flops now stay within 56 ps at SS after routing, against 108 ps in the
first pass, but not within the plan's 20 ps. Three of the four SRAMs are
clocked after the flops instead of 30 ps before them, because only late
leaf nets lie within 30 um of their clock pins. The sign-off's mean arrival
at SS grew by 27 ps over the first pass, which already exceeded the plan's
200 ps of insertion.

4 Placement and congestion
==========================

``buffer_ports`` now follows timing-driven placement and gives every port but
the clock a BUFx2 of its own:

.. code-block:: text

   [INFO RSZ-0027] Inserted 872 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 862 BUFx2_ASAP7_75t_L output buffers.

Placement ended at 38,768 cells, 53.8% utilization and +21.1 ps at SS with
ideal clocks. After the clock tree, the bank regions held each pair's 512 data
registers and their gates in the rows above the channel (66 and 69% full),
while the channels between the SRAMs stayed at 7 and 9%. The write
multiplexers carry no bank name and stayed outside the regions near their
sources, so each bank's 256 write data nets now run from there to its channel,
and the read data of all four banks still crosses the SRAM row to the read
multiplexer. Global routing wire grew from 710 mm in the first pass to 834 mm,
and usage from 43.9% to 51.8%. Port buffers alone had given 743 mm on the
first pass's placement. A global route on the clock-tree database with the
first pass's adjustments still had 429 tracks over capacity after ten
congestion iterations, and the stage route with 0.35 on M2 and 0.20 on M3 and
M4 stopped after eight with 896:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              356035        173915           48.85%             4 /  0 / 72
   M3              601087        333164           55.43%             0 /  7 / 47
   M4              458051        294290           64.25%             6 /  1 / 305
   M5              566778        209389           36.94%             0 /  6 / 88
   M6              491096        268943           54.76%             5 /  0 / 384
   Total          2473047       1279701           51.75%            15 / 14 / 896

Of the 896, 819 lay in the SRAM row, on the banks' read data, write data
and data register nets. The detailed router cleared them in 17 iterations.
Moving the write multiplexers into the regions as well (the single cell that
feeds each data register's D pin) was started and stopped during placement,
since it brings all three source buses to the channels, 768 nets a bank
instead of 256.

5 Timing after routing
======================

Before any repair, the global route read -186.8 ps of setup at SS and
-13.5 ps of hold at FF. By the flow's own count at SS, the routed stop misses
setup at the injector's buffers (1,953 endpoints with its bypass entries),
the banks' data registers (459) and the drain's output queue (238). The
worst path ends at a bank 3 data register, after a write data net from the
multiplexer outside its region:

.. code-block:: text

   297.3 ^ u_cw_queue/read_pointer$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
   520.9 ^ u_cw_queue/place4798/Y (BUFx5_ASAP7_75t_L)      60 loads, 56.2 fF
   690.6 ^ u_cw_queue/place4797/Y (BUFx5_ASAP7_75t_L)      66 loads, 59.6 fF
   825.3 ^ u_cw_queue/place4796/Y (BUFx3_ASAP7_75t_L)      47 loads, 42.3 fF
   988.4 v u_cw_queue/_2991_/Y (AO21x1_ASAP7_75t_L)         4 loads, 32.0 fF
  1259.4 v u_reorder/_5575_/Y (AO222x2_ASAP7_75t_L)         1 load,  30.7 fF
  1346.7 v u_reorder/gen_bank[3].data_q[52]$_DFF_P_/D
  1151.9 ^ u_reorder/gen_bank[3].data_q[52]$_DFF_P_/CLK     (capture)
         -259.3   slack (VIOLATED)

The stop number register no longer leads the list. Its worst path, into the
arbiter's ``writer_select_cw[3]``, misses by 69.3 ps, and the
counter-clockwise slot's flit registers, the end of the first pass's worst
path, hold 131 of the failing endpoints. No duplication of the destination
compare was made. The worst hold miss is a scan link from a gated eject queue
entry, fed early from the gate tree, to an injector flop on a late leaf:

.. code-block:: text

   152.8 ^ u_ccw_queue/entry_data[426]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   220.4 v hold8622/Y (HB4xp67_ASAP7_75t_L)
   228.9 ^ u_injector/u_ccw_buffer.entry[459]$_DFFE_PP_/CLK
          -23.4   slack (VIOLATED)

6 Sign-off
==========

``signoff run build/stop_pass2/ring_stop.toml -j 8`` took 24 min. Its copy of
the configuration differs from ``signoff/ring_stop.toml`` only in the three
file paths. The failing items are listed in the following table.

==========================  ===================================================  ==========================================
Item                        Figure                                               Cause
==========================  ===================================================  ==========================================
slack setup/func/SS         -259.4 ps, 1,979 of 17,402 endpoints, 57.1 ns in     No repair on global-route parasitics,
                            all                                                  long write data nets (section 5)
slack output_setup/func/SS  -62.5 ps, 8 of 862 (``ccw_out_flit[167]``)           Same
slack hold, func and        -23.4 ps at FF on 96 endpoints, -8.1 ps at TT on     Gated entry clocks early against east
shift, FF and TT            15                                                   edge leaves, no hold repair after the
                                                                                 global route
electrical slew, both       1,258 pins over 320 ps at SS, 630 at TT, 545 at      Same as setup, worst 669 ps at
modes                       FF                                                   ``u_drain/place3544/A``
electrical capacitance      46.13 fF against 46.08 at ``u_reorder/_3715_/Y``     Same
rtl pending/registers       No register differs any more                         Pending row to be removed
clocks pending/*            Clock slew 55.1 ps at TT, within 60 ps               Pending row to be removed
record                      ``runs/signoff.csv`` has no row for ring_stop        No recorded run yet
==========================  ===================================================  ==========================================

The passing checks include ``routing``, ``drc``, ``lvs``, ``equiv``,
``gatesim``, ``grid``, ``ir`` (0.46%), ``power`` (64.8 mW) and the port
buffer item of ``electrical``. Port skew is 30.4 ps.

7 Open problems
===============

- The routed stop has no repair on global-route parasitics. The third
  route's ``repair_design`` passed 12 minutes without finishing its first
  pass, and the fourth was stopped after 6 minutes of it.
- The bank regions keep the gated clocks within their slew limit but cost
  about 90 mm of global-route wire and the congestion of section 4. The write
  multiplexer of each bank pair needs to sit with its data registers, fed
  by one buffered copy of each source bus for the pair, or the regions need
  to go and the gated trees need another fix.
- Flop spread is 56 ps after routing against 20 ps planned, and the clock
  tree's wire estimate still falls 30 ps short of the global route. A
  rebalance of the gates and SRAM feeds on global-route parasitics is not
  done.
- Three SRAMs are clocked after the flops instead of 30 ps before them.
- The destination compare of the stop number was not duplicated.
- Placement took 6 min 36 s on a loaded machine, against about 5 min before,
  and was not timed again on an idle one. The early sign-off of the placed
  stop gave ``SIGNOFF PARTIAL`` with its five checks passed.
