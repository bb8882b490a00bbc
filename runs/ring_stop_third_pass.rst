..
   =============================================================================
   ring_stop_third_pass.rst : third back-end pass of ring_stop to GDS
   =============================================================================

================================================
Run record: third back-end pass of ring_stop
================================================

1 Result
========

The stop was built again from synthesis of the RTL with the three changes
that the reports of runs 5, 8 and 10 asked for: a duplicated destination
compare in each ring slot, one-hot read pointer copies in each eject queue
and the registered reset tree at the top. It was routed with no overflow and
no router violation (run 14, commit 1602ec5). Routed and extracted, it misses
setup by 28.5 ps at SS (TNS -855.9 ps) and hold by 8.0 ps at FF, against
-76.2 ps and -18.2 ps in the first pass. The clock tree reaches the flops at a
mean of 281.0 ps at SS, and the flops spread over 88.4 ps (68.0 ps between
the 1st and 99th percentile), so neither the plan's 200 ps nor the 30 ps
spread is met. The sign-off verdict is given in section 7.

The figures of the three passes are compared in the following table. Flow
figures come from the stage reports and from the flow's own timing of the
routed database with its SPEF, which equals the sign-off's timing (the first
pass's database gives -76.2 ps in both).

==================================  ===============  ===============  ===============
Figure                              First pass       Second pass      Third pass
                                    (run 5)          (run 10)         (run 14)
==================================  ===============  ===============  ===============
Setup WNS at SS, routed             -76.2 ps         -259.4 ps        -28.5 ps
Setup TNS at SS, routed             -2,895.6 ps      -77,255.8 ps     -855.9 ps
Hold WNS at FF, routed              -18.2 ps         -23.4 ps         -8.0 ps
Flop mean arrival at SS, tree       275.5 ps         261.1 ps         243.7 ps
Flop mean arrival at SS, routed     255.2 ps         304.0 ps         281.0 ps
Flop spread at SS, tree             51.7 ps          38.0 ps          54.8 ps
Flop spread at SS, routed           108.0 ps         56.3 ps          88.4 ps
SRAMs against the flop mean, SS     -19 to -22 ps    -22 to +30 ps    -45 to +10 ps
Standard cells                      42,995           43,301           40,764
Cell area                           6,575.9 um2      6,492.0 um2      6,407.2 um2
Utilization, routed                 56.4%            56.3%            55.6%
Hold cells, share of cell area      7.1%             6.4%             3.1%
SLVT cells                          0.01%            about 0%         1.5%
Ports without a buffer              270              0                0
Global-route overflow               0                896              0
Router violations                   0                0                0
Wire                                623,103 um       742,013 um       741,939 um
==================================  ===============  ===============  ===============

The die is 186.894 x 125.820 um (23,515 um2), computed from the scan netlist
at 52% as before, under the 23,750 um2 goal. The picture
``ring_stop_third_pass.png``, drawn by ``flow/stop_picture.py`` from the
routed DEF, shows the placed cells by unit: the clockwise slot (red) and
counter-clockwise slot (dark blue) at their edges, the injector (green), the
eject queues (pink and light blue), the arbiter (olive), the reorder buffer
(purple) with each bank's registers above its SRAM and the drain (orange),
with the four SRAMs in grey.

2 Flow
======

The stages and their run times are listed in the following table. Placement
ran on six threads and the later stages on eight.

=========================  ============================  ==============  ====================================
Target                     Script                        Time            Output
=========================  ============================  ==============  ====================================
``stop-place``             ``flow/stop_floorplan.tcl``   about 5 min     ``1_synth.v`` to ``4_place.odb``
                           to ``flow/stop_place.tcl``
``stop-cts``               ``flow/stop_cts.tcl``         232 s           ``5_cts.odb``
``stop-route``             ``flow/stop_route.tcl``       4,906 s         ``6_grt.odb``, ``6_route.odb``
``stop-final``             ``flow/stop_finish.tcl``      74 s            ``7_final.odb``, DEF, netlist, SPEF
``stop-gds``               (KLayout)                     about 15 s      ``final.gds``
=========================  ============================  ==============  ====================================

The route stage ran twice. The first run's global route needed 32 congestion
iterations to reach no overflow, and its first repair round stopped the stage
with ``GRT-0116``, because the incremental route of the new cells left a few
tracks over and that was an error. The second run (commit 1602ec5) left
those tracks to the detailed router. Its three repair rounds ended as
follows, on global-route parasitics:

.. code-block:: text

   repair round 1: setup -103.4 ps at SS, hold -15.1 ps at FF
   repair round 2: setup -11.9 ps at SS, hold -0.1 ps at FF
   repair round 3: setup -0.5 ps at SS, hold 5.0 ps at FF

Before any repair the global route read -306.0 ps of setup, most of it on
long, weakly driven read data wires that ``repair_design`` buffers first.
Detailed routing took 20 iterations, with 21,483, 4,798, 4,495, 594, 338,
218, 217, 168, 143, 111, 107, 80, 70, 70, 11, 10, 10, 10, 10 and 0
violations. The stages after routing ran with ``make -o`` on the routed
databases, because the make fragment of the back end changed after the route
started.

3 Clock tree
============

3.1 Changes
-----------

The tree builder took the ten clock gates for macros, gave them a tree of
their own, and put a split buffer ahead of the register tree's root, so every
flop saw one buffer more than it needed. The gates are now taken off that
tree, its buffers are removed, and the register tree hangs on the clock
port. The clock pin lies on the south edge, 80 um below the root, and the
port's driver took that run with over 100 ps of slew. A BUFx24 at the pin
now drives it. Clusters of 30 flops within 45 um end the register tree one
level earlier than clusters of 24 within 40 um (187 leaves against 234).
Each SRAM is fed through a buffer beside its clock pin and a relay buffer at
its tap, so the run between them has a strong driver and no other load, and
the taps may lie anywhere in the stop. The gates and SRAMs are then moved in
up to five passes until they sit within 5 ps of their targets, as in the
second pass. Trunk nets route on M5 and M6, and the estimate takes the mean
of the two layers.

3.2 Figures
-----------

The arrivals at each stage are listed in the following table, as the late
mean at SS and the early mean at FF with the spread between the first and
last flop. The global-route row comes from a trial on an earlier placement of
the same netlist and flow (section 6), since the stage route does not report
it. SRAM figures are banks 0 to 3 against the flop mean.

================================  =====================  =====================
Figure                            SS                     FF
================================  =====================  =====================
Flops, clock tree                 243.7 ps, 54.8         131.6 ps, 41.4
Flops, global route (trial)       255.8 ps, 62.4         140.1 ps, 29.8
Flops, routed and extracted       281.0 ps, 88.4 (68.0)  158.9 ps, 62.0 (55.7)
SRAMs, clock tree                 -23, -31, -56, -51     not read
SRAMs, routed                     -9, -28, +10, -45      +5, -9, +25, -16
================================  =====================  =====================

The tree still grows by about 37 ps from its estimate to the routed stop,
and the spread by 34 ps. The worst setup path (section 5) captures at a bank
register 211 ps after the clock pin through its gate's branch, while its
launching arbiter flop sees 279 ps, so the gated bank trees now run early
rather than late.

4 Placement and congestion
==========================

Each bank's registers and clock gate are held in the half of the channel that
its pins face and a strip of 14 um of rows above its own SRAM. Left free, the
placer had drawn part of bank 3's data registers into the west channel,
100 um from their SRAM. A soft blockage keeps the placer out of the gap
between banks 1 and 2 above the south pins' buffers, because the read
multiplexer placed there took its inputs across the SRAMs on M6. The slot
regions are 20 um wide, and a slot that the placement packs above 75% is
spread before timing repair and the tree, so the tree sees it where it
stays. ``buffer_ports`` gives every port but the clock a buffer:

.. code-block:: text

   [INFO RSZ-0027] Inserted 872 BUFx2_ASAP7_75t_L input buffers.
   [INFO RSZ-0028] Inserted 862 BUFx2_ASAP7_75t_L output buffers.

Placement ended at 37,837 cells, 53.7% utilization and +4.8 ps at SS with
ideal clocks. The global route used 51.6% of the tracks and 836 mm of wire,
and the congestion that took 32 iterations to clear sat at the inner edges
of the two slot regions, where about 1,100 wires cross, and at the tops of
the channels.

5 Timing after routing
======================

The worst setup path runs from the arbiter's grant through the clockwise
eject queue's lap-buffer select, which fans out to the 262 bits of the
queue's output through three buffers, into a bank 2 data register:

.. code-block:: text

   278.7 ^ u_arbiter/writer_grant[1]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
   486.8 ^ u_cw_queue/place4073/Y (BUFx3_ASAP7_75t_L)       46 loads, 50.2 fF
   597.6 ^ u_cw_queue/place4069/Y (BUFx3_ASAP7_75t_L)       27 loads, 26.0 fF
   698.4 ^ u_cw_queue/place4065/Y (BUFx5_ASAP7_75t_L)       87 loads, 77.9 fF
   866.9 ^ u_cw_queue/_2434_/Y (OA21x2_ASAP7_75t_L)
   992.1 ^ u_reorder/_5858_/Y (AO222x2_ASAP7_75t_L)
  1071.7 ^ u_reorder/gen_bank[2].data_q[107]$_DFF_P_/D
  1120.2 ^ u_reorder/gen_bank[2].data_q[107]$_DFF_P_/CLK  (capture)
          -28.5   slack (VIOLATED)

The destination compare of the slots and the eject queues' read pointer,
the two nets that led the first and second passes, no longer appear among
the worst paths. The lap-buffer select (``pop_lap``) is the remaining select
of the same kind, and has no duplicate yet.

6 Trials
========

Each idea was judged at the tree or at a global route of three congestion
iterations, on its own build folder, before the stage route. The trials are
listed in the following table.

=====================================  ===========================================  ================================
Trial                                  Measured                                     Outcome
=====================================  ===========================================  ================================
Twice the width and spacing on the     Global routing took the rule off one net     Dropped
trunk nets (M5, M6)                    after each round of 30 iterations, and had
                                       not finished after 30 minutes
Bank regions, first netlist            Tree 265.8 ps, spread 39.9 ps; 3,143 tracks  Read multiplexer moved out of
                                       over after three iterations, in the gap      the gap
                                       between banks 1 and 2 and at the
                                       counter-clockwise slot
Bank regions with the gap blocked,     Tree 243.0 ps, spread 43.5 ps; 531 over;     Taken
new netlist                            setup -66.9 ps, TNS -5,158 ps before repair
No bank regions, gap blocked           Tree 239.8 ps, spread 44.6 ps; 113 over;     Dropped for its TNS
                                       setup -62.8 ps, TNS -59,595 ps
Gates and SRAMs fed again on           The flop mean drifted from 252.7 to 276.8    Dropped
global-route parasitics (three         ps over the passes and hold fell from -12.1
passes)                                to -55.7 ps: each pass's feeds loaded the
                                       tree nets they hung on
ECO stage on the routed first pass     323 cells resized or added; the detailed     Dropped
(repair on extracted parasitics,       router had 1,421,107 violations at 70% of
incremental route of the changed       its first iteration
nets)
=====================================  ===========================================  ================================

7 Sign-off
==========

``signoff run signoff/ring_stop.toml -j 6 --record`` (run 15, on run 14's
database) took 17 minutes and ended ``SIGNOFF OPEN ring_stop (not signed off):
25 passed; open: slack, clocks, electrical``. Every failing item is on the
pending list. ``rtl``, ``equiv``, ``gatesim``, ``drc``, ``lvs``, ``ir`` and
the port buffers of ``electrical`` pass, and the die area meets its goal. The
failing items are listed in the following table.

==========================  ===================================================  ==========================================
Item                        Figure                                               Cause
==========================  ===================================================  ==========================================
slack setup/func/SS         -28.5 ps, 12 of 17,594 endpoints, 177.7 ps in all    Lap-buffer select of the eject queues
                                                                                 (section 5)
slack output_setup/func/SS  -12.2 ps on ``ccw_out_flit[3]``                      The slot's output register and its port
                                                                                 buffer, 400 ps budget
slack hold, func and shift  -8.0 ps at FF on 21 endpoints                        Bank data registers into the SRAMs'
                                                                                 write data pins
clocks slew, TT             125.1 ps against 60 ps on 35 pins                    South-edge input registers, such as
                                                                                 ``local_rst_n``, hung on branch nets that
                                                                                 end 80 um away
electrical slew             359 pins at SS (worst 432 ps), 112 at TT, 152 at     Lap-buffer select nets; the scan enable
                            FF (worst 433 ps)                                    of bank 2's registers, 65 pins on one net
==========================  ===================================================  ==========================================

Port skew is 29.7 ps at SS against 45.5 ps, and the sign-off's mean arrival
at the port registers is 260.0 ps at SS, 203.8 ps at TT and 172.2 ps at FF.
The stop drops 0.47% on VDD and 0.45% on VSS against 0.5%.

8 Open problems
===============

- Setup -28.5 ps at SS, on the lap-buffer select of the eject queues
  (section 5), which needs the same duplication as the read pointer, and on
  paths that the early gated branches make shorter.
- The routed tree runs 281 ps to the flops and spreads over 88 ps, against
  200 ps and 30 ps. The estimate still falls about 37 ps short of the routed
  tree, and no rebalance on global-route parasitics that converges exists
  yet.
- Hold misses by 8.0 ps at FF.
- The last violations were to be fixed by an ECO stage on the routed
  database. The trial of section 6 did not route, so the stage is not in the
  flow.
