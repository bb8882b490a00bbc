..
   =============================================================================
   integration.rst : outlines, port budgets, top floorplan and clock
   =============================================================================

==========================================
Skomer-NOC ring fabric: integration notes
==========================================

1 Ring stop outline
===================

1.1 Core size
-------------

The floorplan script sizes the core of ``ring_stop`` from the synthesized
netlist after the flops have been replaced by scan flops. Standard cells, taps
and the four SRAMs fill 52% of the core, and the core is 1.5 times as wide
along the ring as it is high. The tap count depends on the outline, so the
script finds the size by iteration, rounds the height to an even number of
rows and the width to whole sites, and adds a margin of 1.08 um (four rows)
on every side for the die. It prints the computation in its log and in
``build/ring_stop/reports/floorplan.txt`` on every run.

The figures for the netlist of run 71 (8,848 scan flops, 37,001 cells) are
listed in the following table.

=================================  ================
Item                               Area (um2)
=================================  ================
Standard cells, scan netlist       5,803.8
Taps, 2,644 estimated              77.1
SRAMs, 4 x 33.25 x 46.8 um         6,224.4
Total                              12,105.3
Core at 52%                        23,279.4
=================================  ================

The core is 186.894 x 124.740 um and the die 189.054 x 126.900 um. After
placement the repair buffers raise the standard cells to 6,220.6 um2, and
with the 2,639 taps (77.0 um2) utilization reads 53.7% (run 71).

1.2 SRAM row
------------

The SRAMs stand on the south edge of the core in bank order from west to
east. All signal pins of a macro lie on its left edge on M4, so banks 0 and 2
are mirrored (MY) and face banks 1 and 3 across a channel of logic that holds
the two banks' write stages and read multiplexer. The positions are listed in
the following table, as x of the lower left corner in die coordinates on
the placed stop of run 71.

======  ===========  ==========  ==================================
Bank    Orientation  x (um)      Pin edge faces
======  ===========  ==========  ==================================
0       MY           1.080       Channel between banks 0 and 1
1       R0           55.836      Channel between banks 0 and 1
2       MY           99.900      Channel between banks 2 and 3
3       R0           154.656     Channel between banks 2 and 3
======  ===========  ==========  ==================================

Each channel is 21.5 um wide and the gap between banks 1 and 2 is 10.8 um.
Rows within 2.16 um of a macro are cut, which leaves a row 6.5 um wide in the
middle gap. The buffers of the south pins there find a legal place without
moving above the SRAMs. The logic band above the SRAM row is 75.8 um high.

1.3 Ring edges
--------------

Each ring slot is held in a strip 20 um wide at the edge where its ring
enters, the clockwise slot at the west and the counter-clockwise slot at the
east. Stage B therefore drives its output pins across the width of the stop,
and this repeated wire is the data delay of every ring link for hold. The
eject queues are left free to sit between their slot, the arbiter and the
bank channels. Held at the edges with their slots, they stretched the
arbitration path (stop number, slot eject decision, queue offer and arbiter
grant) across the band, and its slack after placement fell from 21 ps to
0.6 ps. The injector, bank arbiter, drain and reorder buffer fill the rest of
the band.

1.4 Pins
--------

The pins are placed as listed in the following table. A flit bit leaves on
the east at the same height at which it enters on the west, so the links
between neighbouring stops run straight in both rows of the fabric, whose
south row is rotated by 180 degrees.

========  =====  =====  =============  ===================================================
Side      Pins   Layer  Pitch (um)     Ports
========  =====  =====  =============  ===================================================
West      578    M4     0.096          ``cw_in_*`` above, ``ccw_out_*`` below
East      578    M4     0.096          ``cw_out_*`` above, ``ccw_in_*`` below
North     543    M3     0.324          ``slice_*`` on the west half, ``client_*`` on the
                                       east half
South     38     M3     0.288          In the channels and the middle gap, ``fclk`` in the
                                       middle gap
========  =====  =====  =============  ===================================================

The ring pins take 55.5 um of the 75.8 um band, from 2 um below its top
(68.4 to 123.8 um above the stop's lower edge). The supply pins ``VDD`` and
``VSS`` are the stop's horizontal M6 straps, 23 of ``VDD`` and 24 of
``VSS``, 0.288 um wide every 5.4 um across the core.

Each side takes the lowest layer of the direction in which its wires leave
it that carries no supply strap. The west and east wires leave horizontally,
on M2, M4 or M6, and the north and south wires vertically, on M3 or M5.
M1 and M2 carry the cell rails and M5 and M6 the stop's supply straps, so the
ring pins take M4 and the north and south pins M3 (specification, section
13.2). The top routes the links across each channel on M4 at the height of
the pins, and places each slice and client pin on the die edge on the M3
track of the stop pin that it feeds. The placed stop of run 71 carries
every pin on the layer of this table.

2 Partition port budgets
========================

2.1 Reference
-------------

Every port delay of ``ring_stop`` counts from the mean clock arrival at the
stop's own registers (``at_mean_arrival fclk``), as the top's I/O budgets do.
Before the clock tree is built the clock is ideal and the delays count from
the clock edge. The setup uncertainty of 27 ps is taken once on each side of
a boundary, so a path that crosses it keeps 909 - 27 - budget ps inside the
stop. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF. Minimum delays are 0 on every port.

The budgets in the functional mode are listed in the following table, with
the time that each leaves inside the stop and the worst slack after the
first placement at SS (run 1). The north ports' budgets were raised by 30 ps
after run 9 (section 2.3), and the slack column keeps run 1's figures for
the budgets of that run.

==========================================  =====  ========  ========  =============
Ports                                       Kind   Budget    Inside    Placed slack
==========================================  =====  ========  ========  =============
``cw_in_*``, ``ccw_in_*``                   In     500 ps    382 ps    310 ps
``cw_out_*``, ``ccw_out_*``                 Out    400 ps    482 ps    158 ps
``slice_valid``, ``slice_dest``,            In     420 ps    462 ps    22 ps
``slice_tag``, ``slice_beat``,
``slice_data``
``client_ready``                            In     510 ps    372 ps    70 ps
``slice_ready``, ``client_valid``,          Out    510 ps    372 ps    -2.8 ps
``client_tag``, ``client_beat``,
``client_data``
``client_credit_valid``,                    Out    470 ps    412 ps    263 ps
``client_credit_tag``
``rst_n``, ``age``, ``cfg_*``,              In     450 ps    432 ps    24 ps
``scan_en``, ``scan_in``
``status_*``, ``scan_out``                  Out    450 ps    432 ps    163 ps
==========================================  =====  ========  ========  =============

The client data misses by 2.8 ps because ``client_data`` leaves the output
FIFO through a 4:1 multiplexer on its read pointer, which fans out to 256
bits, and the south inputs keep only 24 ps because ``cfg_pause_ccw`` and
``rst_n`` reach the injection logic without the register at the stop edge.
Both were fixed in the RTL with the budgets unchanged. The client outputs now
leave a head register, the south inputs are registered at the stop edge, and
the placed stop meets every budget with at least 21.8 ps (run 3).

In the shift mode every port has 2 ns each way, and ``scan_en`` is left
free (section 2.4).

2.2 Ring links
--------------

A ring link runs from stage B of the upstream stop, across that stop to its
output pin, through a channel of at most 12 um, and into stage A of this stop
with no logic in front. The link is split at the pins so that the two
budgets add up to less than the period, as listed in the following table.

=========================================  ==========  ================================
Part                                       Budget      Content
=========================================  ==========  ================================
Input delay of ``cw_in_*``, ``ccw_in_*``   500 ps      Stage B clock to output, the
                                                       crossing wire of the upstream
                                                       stop (about 170 um) and the
                                                       channel
Output delay of ``cw_out_*``,              400 ps      The channel, the hold cells at
``ccw_out_*``                                          stage A and its setup time
Sum                                        900 ps      909 ps period
=========================================  ==========  ================================

After placement the upstream part uses 324 ps (stage B clock to output and
the buffered crossing) and the downstream part 72 ps, so each side keeps more
than 150 ps for the hold cells and the clock tree.

The minimum input delay of 0 covers the earliest upstream data. The stage B
clock to output (27 ps or more at FF, from the library) and the crossing wire
(about 45 ps at FF) outweigh the 60 ps of arrival mismatch, skew and derate
between two stops that section 13.5 of the specification counts, so each
stop pads its stage A inputs for its own hold time and uncertainty only. The
minimum output delay of 0 asks nothing of the downstream stop beyond that.

2.3 North ports
---------------

The slice, client and credit ports face the die edge, where each top port
drives or receives the stop pin through the top's port buffer and a few
micrometres of wire. That buffer and wire are taken as 30 ps at SS. Each
level's budgets count from the mean clock arrival at the stop's registers,
and neither counts the 5% early and late derates on the clock's own path,
about 600 ps from the fabric's clock port to the stop's flops at SS. The
derates move the capture edge 30 ps against the top's path in the worst
case, which left ``client_ready`` 10.2 ps short at the top in run 9. Both
30 ps terms are added to the top's I/O budget of each port, as listed in the
following table, so the stop keeps its paths 30 ps shorter than before.

=========================================================  =====  ==========  ===========
Ports                                                      Kind   Top budget  Stop budget
=========================================================  =====  ==========  ===========
``slice_valid``, ``slice_dest``, ``slice_tag``,            In     360 ps      420 ps
``slice_beat``, ``slice_data``
``client_ready``                                           In     450 ps      510 ps
``slice_ready``, ``client_valid``, ``client_tag``,         Out    450 ps      510 ps
``client_beat``, ``client_data``
``client_credit_valid``, ``client_credit_tag``             Out    410 ps      470 ps
=========================================================  =====  ==========  ===========

The stop's registers are the fabric's port registers for these ports, so the
mean arrival at them is the reference of both budgets.

2.4 South ports
---------------

The south ports connect to registers of the top in the spine, or to the
synchronized reset, and every stop registers its south inputs at its edge and
drives its status outputs from registers. The top path is the register's
clock to output (about 60 ps at SS) and up to 400 um of buffered spine wire
to the farthest stop (about 250 ps), about 310 ps in all. A budget of 450 ps
each way covers it with 140 ps to spare and leaves the stop 432 ps, of which
a register at its edge uses about 50 ps.

``scan_en`` is held at 0 by case analysis in the functional mode. In the
shift mode, where both clocks run at 10 ns, it is left free, so its paths to
the SE pin of every scan flop, to the test enable of every clock gate and to
each stop's ``scan_en`` pin are timed for setup at SS and hold at FF, against
``fclk`` and, for the top's pclk flops, against ``pclk``. The flow buffers
the tree for slew and load with the constant lifted. Each endpoint whose
hold at FF is short of the margin gets a delay cell of its own, at the top
after the clock tree and after the global route, and in the stop in the
second repair round of the routed block. ``cfg_stop_id`` is tied at the top
and takes the same budget as the other south inputs.

2.5 Budgets in context
----------------------

The budget-contexts check (``make budget-contexts``) times every stop's
ports in its eight places in the flat design. At SS it compares the time
used outside the stop with the budgets above, and at FF it compares the
earliest input arrivals and the output hold needs with the minimum delays of
0 ps. The results on the routed stop of run 36 inside the routed top of
run 38 are listed in the following table, as the worst of the eight stops
and the number of stops that miss. At FF the table gives the worst margin
against 0 ps, so a negative figure is a miss. Of the 74 checks at each corner
(nine port groups at each of the eight stops, and two on the stop's
constraints and budget table), 52 pass at SS and 50 at FF.

==========================================  ========  ==========  ==========  ============  ===========
Ports                                       Budget    Used at SS  Stops over  Margin at FF  Stops below
==========================================  ========  ==========  ==========  ============  ===========
``cw_in_*``, ``ccw_in_*``                   500 ps    499.8 ps    0           64.7 ps       0
``cw_out_*``, ``ccw_out_*``                 400 ps    374.9 ps    0           6.8 ps        0
``slice_*`` inputs                          420 ps    509.6 ps    8           -19.2 ps      8
``client_ready``                            510 ps    535.6 ps    8           -11.2 ps      8
``slice_ready``                             510 ps    460.8 ps    0           39.1 ps       0
``client_*`` outputs                        510 ps    470.5 ps    0           39.6 ps       0
``client_credit_*``                         470 ps    423.7 ps    0           39.1 ps       0
``rst_n``, ``age``, ``cfg_*``, scan inputs  450 ps    528.2 ps    4           -29.5 ps      8
``status_*``, ``scan_out``                  450 ps    511.9 ps    2           12.7 ps       0
==========================================  ========  ==========  ==========  ============  ===========

The slice inputs and ``client_ready`` miss at every stop at both corners.
They use 501.4 to 509.6 ps and 513.7 to 535.6 ps outside the stop at SS
against 420 and 510 ps, and arrive up to 19.2 and 11.2 ps before 0 ps at FF.
The south inputs use up to 528.2 ps at stops 0, 3, 4 and 7 at SS (on
``age[7]`` and ``cfg_pause_ccw``) and arrive up to 29.5 ps early on
``scan_in`` at every stop at FF. The status outputs miss at stops 3 and 7
at SS, where ``status_starve_cw`` uses 511.9 and 503.3 ps, and the ring links
and the other outputs pass at both corners.

2.6 Clock latency
-----------------

The stop's clock targets count from its ``fclk`` pin: about 200 ps to the
flops at SS (at most 220 ps), the flops within 30 ps, and each SRAM clock
pin 20 to 40 ps ahead of the flop mean. The routed stop of run 36 inside the
routed top of run 38 gives the figures in the following table. The rows
marked late come from the clock-figures check (``make clock-figures``) on
the flat design, which reads late arrivals at both corners. The other rows
come from the top's final clock report of run 38, with late arrivals at SS
and early ones at FF. Ranges run over the eight stops.

================================================  ======================  ======================
Figure                                            SS                      FF
================================================  ======================  ======================
Stop pin to flops, mean (spread), late            295.1 to 297.1 ps       197.2 to 198.1 ps
                                                  (58.8 ps)               (51.4 ps)
Stop pin to SRAM clock pins, four banks, late     244.2 to 270.6 ps       170.6 to 186.8 ps
Stop pin to SRAM clock pins, each bank            not read                not read
Stop pin to port registers, mean                  not read                not read
Port registers, farthest from the mean            -47.9 ps (516.5 ps)     -55.2 ps (351.3 ps)
Top clock port to stop pins, late                 254.3 to 260.8 ps       172.7 to 183.3 ps
Top clock port to stop pins, stops 0 to 7         257.2, 258.2, 254.0,    159.0, 155.2, 151.9,
                                                  259.9, 260.6, 254.6,    160.4, 161.0, 152.5,
                                                  258.9, 258.0 ps         155.8, 159.8 ps
Top clock port to the top's flops, mean (spread)  520.8 ps (58.1 ps)      307.7 ps (48.2 ps)
Top clock port to the column bands' flops         537.7, 512.2, 521.6,    324.3, 304.5, 310.0,
                                                  517.9 ps                307.3 ps
Largest insertion, late                           593.9 ps                413.2 ps
Skew over register and SRAM clock pins, late      96.3 ps                 98.9 ps
I/O reference register                            not read                not read
================================================  ======================  ======================

The port-register row gives the port register farthest from the mean
midway latency of every ``fclk`` register, with that mean in parentheses.
The column bands are listed west north, west south, east north and east
south. Neither the stop's 200 ps nor its 30 ps spread is met by the stop of
run 36 in the top of run 38, and the SRAM clock pins lead the flop mean of
their stop by 26.5 to 50.9 ps at SS. The flat check meets its limits on the
largest insertion (595 ps), the skew (100 ps) and the stop pins at SS
(10 ps). It misses the stop pins at FF by 0.6 ps and the port registers at
both corners against 45.4 ps (5% of the period), with ``scan_in_port_31``
the farthest. At FF its late arrivals at the stop pins lie 20.8 to 22.4 ps
after the top's early ones.

3 Top floorplan and clock
=========================

3.1 Outline
-----------

The top level places the eight stops as hardened blocks in two rows of four
around a horizontal spine. Stops 0 to 3 form the north row from west to east
at R0, and stops 4 to 7 form the south row from east to west at R180, so
stop 4 lies under stop 3 and stop 7 under stop 0. Every stop has its slice
and client ports on the die edge and its south side on the spine. Because a
flit bit leaves a stop at the height at which it enters, the links between
neighbours cross the channels straight in both rows. The rings pass between
the rows in the end columns, which hold the turnaround stations.

Each stop is an instance of the module ``ring_stop`` with no parameter
override, and its ``cfg_stop_id`` is tied at the top to its number. The
hardened stop enters the top as its abstract and Liberty views, and the
floorplan script reads the outline from the abstract and derives the other
sizes from it on every run. The sizes read by the floorplan of run 72 are
listed in the following table.

=============  ===================  ===============================================
Item           Size (um)            Derivation
=============  ===================  ===============================================
Stop           189.054 x 126.900    Abstract of the routed ``ring_stop``
Channel        11.988               222 sites, the most within 12 um
End column     25.002               463 sites, section 3.2
Spine          20.250               75 rows, 20 um rounded up to whole rows
Edge rows      2.160                8 rows between each row of stops and the core
                                    edge, for the port buffers
Margin         0.540                2 rows between the core and the die edge, north
                                    and south
Die width      842.184              2 x 25.002 + 4 x 189.054 + 3 x 11.988
Die height     279.450              2 x 0.540 + 2 x 2.160 + 2 x 126.900 + 20.250
=============  ===================  ===============================================

The rows use the ``asap7sc7p5t`` site (0.054 x 0.270 um). Rows within 1.0 um
of a stop on its sides and within 0.5 um above and below it are cut, and the
remaining row segments get a tap every 25 um and a tap cell at each end. The
margin outside the core lets the outermost rails take their vias to the M5
straps inside the die.

The stops are placed as listed in the following table, with the lower left
corner of each outline in die coordinates, at a pitch of 201.042 um along
each row. They are fixed before placement, and the supply grid and every
top pin are drawn around them.

==========  ===========  ==========  ==========
Instance    Orientation  x (um)      y (um)
==========  ===========  ==========  ==========
u_stop_0    R0           25.002      149.850
u_stop_1    R0           226.044     149.850
u_stop_2    R0           427.086     149.850
u_stop_3    R0           628.128     149.850
u_stop_4    R180         628.128     2.700
u_stop_5    R180         427.086     2.700
u_stop_6    R180         226.044     2.700
u_stop_7    R180         25.002      2.700
==========  ===========  ==========  ==========

The rotation of the south row turns each stop's west side to face east, so
the clockwise ring enters each stop of that row from the east and runs
westward along it. Both rings keep their direction inside every stop, and
the one set of views serves both rows.

3.2 Channels, columns and spine
-------------------------------

The channels between stops carry the links between neighbours, 578 wires
that cross on M4 at the height of the stops' ring pins. The channel between
stops 1 and 2 also carries the clock, reset, APB and scan nets from the north
edge down to the spine.

Each end column holds the turnaround registers of both rings and the
repeaters of the links that turn there. Its width is set by those links,
because all 578 of them run along the column. At 25 um the column has 694
tracks on M3, 520 on M5 and about 350 on M7 between the supply straps, so the
links take under 40% of its vertical tracks.

The register of each ring is placed in a band at the upstream end of its
column, beside the stop that feeds it, as listed in the following table. The
band spans the column's rows and is as high as the register needs at 30%
density (13.5 um for 289 flops and their inverters). The register's outputs
then run 190 to 260 um along the column to the next stop, and that wire is
the data delay of the turnaround link for hold.

=================  ====================  =========  ===========
Register           Band                  Fed by     Drives
=================  ====================  =========  ===========
East, clockwise    East column, north    u_stop_3   u_stop_4
East, counter      East column, south    u_stop_4   u_stop_3
West, clockwise    West column, south    u_stop_7   u_stop_0
West, counter      West column, north    u_stop_0   u_stop_7
=================  ====================  =========  ===========

The spine holds the timebase, the APB block with its synchronizers, the
pause block and the reset synchronizers, which a second region keeps there.
The regions bind the global placement only. The detailed placer would treat
them as fences that exclude the repair buffers, so they are removed once the
global placement is done.

The spine is not sized by area. Its logic and repeaters take 238 um2, under
2% of its rows. Its 20 um hold the clock trunk, the repeaters of the scan
nets and the hold cells that the links and the south ports will need, on the
direct path between the stops' south pins.

3.3 Pins and port buffers
-------------------------

The top pins are placed as listed in the following table.

========================================  =====  =====  ==========================================
Ports                                     Pins   Layer  Place
========================================  =====  =====  ==========================================
``slice_*``, ``client_*`` of stop k       4,344  M3     Die edge over (north row) or under (south
                                                        row) the stop's own pin, on the nearest
                                                        track, in the stop's order
``apb_*``, ``prst_n``, ``pclk``           83     M5     North edge, west half of the channel
                                                        between stops 1 and 2
``fclk``, ``frst_n``, ``scan_en``,        71     M5     North edge, east half of the same channel
``scan_in``, ``scan_out``
========================================  =====  =====  ==========================================

The channel pins stand on every M5 track from 417.132 to 424.476 um, with
``pclk`` and ``fclk`` at the centre of the channel.

Every port that switches drives or is driven by its own buffer in the edge
rows under its pin, inserted as ``BUFx2_ASAP7_75t_L`` and resized where timing
needs it. The 543 buffers of one stop take 147 um of
row, and the six rows outside the stop's halo give 1,130 um above each stop,
so each buffer can stand under its own pin.

The scan nets of the stops run from the channel pins down the channel and
along the spine to each stop's south edge. The placement puts their
repeaters on that path about 100 um apart. Left to the repair, the repeaters
follow straight lines over the stops and are then pushed to the stop edges,
which leaves long unbuffered ends.

3.4 Power grid
--------------

Each stop's supply pins are its M6 straps (section 1.4). The top's M7
straps run north and south over the whole die, across the stops, and meet
those pins through via arrays, so each stop draws its current from the M7
straps above it. The M7 straps are fed from the M8 and M9 mesh, which the
bumps feed. The top's own rows in the channels, the spine, the end
columns and the edge bands take their supply from their M5 and M6 straps,
which stop 1.0 um short of a stop's west and east sides and 0.2 um short of
its north and south sides. The top's ports ``VDD`` and ``VSS`` are the ends
of the M8 straps at the west and east die edges.

The grid consists of the straps listed in the following table. VDD and VSS
alternate on M7, M8 and M9 at half the pitch.

======  ==========  ===========  ==========  ==========================================
Layer   Direction   Width (um)   Pitch (um)  Serves
======  ==========  ===========  ==========  ==========================================
M1, M2  Horizontal  0.018        0.54        Rails of the top's rows
M5      Vertical    0.120        5.4         The top's rows
M6      Horizontal  0.288        5.4         The top's rows
M7      Vertical    0.544        5.4         Whole die, joins the stops' M6 supply pins
M8      Horizontal  2.000        6.0         Mesh
M9      Vertical    2.000        6.0         Mesh, fed at the bumps
======  ==========  ===========  ==========  ==========================================

The vias between M6 and M7 have a cut pitch of 0.078 um and those between M8
and M9 of 0.114 um, because the kit's deck wants wider cut spacing than the
arrays that pdngen draws by default. Each M7 strap that crosses a stop meets
the stop's M6 supply pins of its net through via arrays.

The grid is fed at 204 bump areas of 16 x 16 um. They stand in six rows
50 um apart, 34 to a row on a 25 um pitch. VDD and VSS alternate along a row
and swap between rows, so the bumps of one rail are 50 um apart along a row.
Each bump is centred on an M9 strap of its net, and every point of its net's
M9 straps under the bump, at 4 um steps, is a feed point. The pdn script
writes the 3,045 points to ``build/ring_fabric/reports/power_sources.toml`` in
the form of the ``[power]`` sources of the sign-off configuration, and lists
the bumps beside it. The sign-off configuration includes a committed copy,
which its ``rebuilt`` check compares with the one just built.

The mesh straps are 2 um wide, the widest that the kit allows on M8 and M9.
The M7 straps carry each stop's whole current down to its M6 pins, so they
take the stop's own 5.4 um strap pitch, at 0.544 um within the deck's
0.64 um limit on M7.

3.5 Clock trunk
---------------

``fclk`` enters on M5 at the centre of the channel between stops 1 and 2 and
runs down that channel to the centre of the spine, from where the trunk runs
east and west along the spine. Each stop's clock pin lies on its south edge.
Because the south row is rotated, the pins of stop k and stop 7 - k face each
other across the spine, 20.5 um apart and offset by 0.6 um. The trunk
therefore has four taps, each serving one pair of stops, and the outer taps
also serve the end columns. The pins are listed in the following table,
from the stop's ``fclk`` pin 94.221 um from its west edge and the stop
placements of section 3.1.

=====  ===============  ===============  ===============================
Tap    Stops            Pin x (um)       Distance from the trunk (um)
=====  ===============  ===============  ===============================
1      0 and 7          119.2, 119.8     302
2      1 and 6          320.3, 320.9     101
3      2 and 5          521.3, 521.9     101
4      3 and 4          722.3, 723.0     302
=====  ===============  ===============  ===============================

Ring neighbours share the trunk as far as the topology allows. Stops 0 and 7
and stops 3 and 4, which the turnarounds join, share an outer tap with their
turnaround registers. Stops 1 and 2 part at the foot of the trunk, and the
other neighbours share the trunk up to the inner one of their taps. The tree is
built to the targets of the clock plan: 220 ps from the port to every stop's
clock pin, matched within 10 ps, and the top's own registers matched to the
stops' flops at about 420 ps. ``pclk`` enters beside ``fclk`` and clocks only
the APB block and its synchronizers in the spine centre.

Until the tree is built, the placement times the clocks as ideal with these
planned arrivals: 420 ps at the top's registers and, as long as the stop views
are written from the untreed stop, 420 ps at the stop clock pins as well.

4 Power and IR drop
===================

4.1 Feed and loads
------------------

Sign-off analyses the static IR drop of each level at TT (0.7 V) with the
power of the testbench's workload run, and the feed that each analysis
assumes is listed in the following table.

==========  =====================================================  ==============================
Level       Ideal supply at                                        Load
==========  =====================================================  ==============================
Stop        Its M6 supply straps, 23 of VDD and 24 of VSS          Its own cells and four SRAMs,
                                                                   63.2 mW (run 5)
Top         The 3,045 M9 feed points under the 204 bumps, the      The top's cells, and each stop
            ``[power]`` sources of the sign-off configuration      as a block of 63.2 mW drawn
                                                                   through its M6 pins
==========  =====================================================  ==============================

The bumps are modelled as 16 um pads with no resistance of their own. A
chip that feeds the fabric through its own mesh, or through fewer or
smaller bumps, must repeat the top's analysis with its feed, because the
fabric's drop depends on it. The stop's load counts each SRAM at the 5 mW
that the requirement assumes, plus the internal power of its Liberty view.

4.2 Split between the levels
----------------------------

The static drop may reach 3% of the supply on each rail, in total. The
drops of the two levels add at the stops' supply pins, so the limit is split
between them, 0.5% for the stop and 2.5% for the top (specification, section
11). Sign-off's ir check judges each level against its share, and the
measured drops are given in the project's targets table (Skomer-NOC ring
fabric, Targets and results).

5 Scan
======

5.1 Chains
----------

Every flop of both levels is a scan flop, and every clock gate has its test
enable on ``scan_en``. The fabric presents 34 chains at its ports, as listed
in the following table.

==========  ======  ===========  ============================================================
Chains      Clock   Flops each   Content
==========  ======  ===========  ============================================================
0 to 31     fclk    2,216        Chain i of stop s as fabric chain 4s + i (2,212 flops), with
                                 four retiming flops of the top
32          fclk    1,258        Every fclk flop of the top
33          pclk    177          Every pclk flop of the top, with the pattern inverted at
                                 ``scan_out[33]``
==========  ======  ===========  ============================================================

Each stop's own four chains run from ``scan_in[i]`` to ``scan_out[i]`` of the
stop, in strips of equal count from west to east. At the top, chain
4s + i of the fabric enters through ``scan_in_port_`` and ``scan_in_stop_``
and leaves through ``scan_out_stop_`` and ``scan_out_port_`` of that chain
number, one flop of each pair at the foot of the channel between stops 1
and 2 and the other in the spine beside the stop's pin. The first stage of
every synchronizer is followed on its chain by its own second stage. The
chains hold all 72,347 flops of the fabric.

5.2 Shift
---------

In the ``shift`` mode both clocks run at 10 ns and ``scan_en`` is left free
(section 2.4). Every port other than the APB port has 2 ns of input and
output delay, and the APB port keeps its 4 ns. The longest chain takes 2,216
shift cycles, 22.2 us. The scan shift simulation (``make check-scan`` and
``make check-scan-top``) shifts a pattern through every chain and back after
a capture. Its results, and those of the flat timing in the shift mode, are
given in the project's own-checks table (Skomer-NOC ring fabric, Own
checks).

6 Resets
========

6.1 fclk reset alone
--------------------

``frst_n`` is an asynchronous input. It enters the synchronizer
``u_fclk_reset_sync`` in the spine, and the synchronized reset reaches the
top's fclk logic and the ``rst_n`` pin of every stop. The path from the
synchronizer to the stops and the number of ``fclk`` edges between
``frst_n`` and the ports' response, on entry and on release, are given in
section 5.2 of the specification. The wire from the port to the
synchronizer is bounded to two ``fclk`` periods.

A reset of the fclk domain alone empties the rings, the injection buffers,
the eject queues, the arrival bits and the drain, and clears the sticky
flags and the fclk side of every clear. The beats held in the fabric are
lost. While the domain is in reset, ``slice_ready``, ``client_valid`` and
``client_credit_valid`` are 0. The APB registers keep their values and the
APB port keeps working. The slices and the clients must share this reset. A
slice drops the beat that it was presenting, a client starts again from
tag 0. A beat may be presented in the first cycle after the reset ends, and
it is accepted as soon as ``slice_ready`` rises.

6.2 pclk reset alone
--------------------

``prst_n`` is an asynchronous input that enters ``u_pclk_reset_sync`` and
resets the pclk registers of the APB block, with its wire bounded to one
``pclk`` period. A reset of the pclk domain alone returns ``CTRL`` to
0x00000001 and abandons any clear in progress. Traffic continues, and the
sticky flags are kept because they live in the stops. While the domain is in
reset, ``apb_pready`` is 0, and an APB access may start in the first cycle
after the reset ends. The cycle counts are given in section 4.2 of the
interface document.

7 Flat checks
=============

7.1 Checks
----------

Sign-off judges each level on its own, with the stops as abstracts at the
top. Three checks of the project time the flat design, with the routed
netlist of the stop linked at each of the eight instances and the extracted
parasitics of both levels, and a chip integrator must repeat them on the
fabric as placed in the chip. The make fragment ``scripts/flat.mk`` runs
them, and ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_STOP_NETLIST`` and
``FLAT_STOP_SPEF`` point them at other netlists. They are listed in the
following table.

==========================  =================================  =============================================================
Target                      Script                             What it checks
==========================  =================================  =============================================================
``make flat-timing``        ``scripts/flat_timing.tcl``        Setup at SS and hold at FF in both modes, with 5% derates
                                                               (10% on the SRAMs), by path class: inside a stop, stop to
                                                               stop, through a turnaround, top to stop, stop to top, top
                                                               alone and I/O. Every failing endpoint must fall in a class.
``make clock-figures``      ``scripts/clock_figures.tcl``      The late fclk arrival from the port at every register and
                                                               SRAM at SS and FF, against 595 ps of insertion, 100 ps of
                                                               skew, 10 ps between the stops' clock pins, and the port
                                                               registers within 5% of the period, or 30 ps if that is
                                                               more, of their mean
``make budget-contexts``    ``scripts/budget_contexts.tcl``    The time used outside each stop at every port group in its
                                                               eight places, against the stop's budgets (section 2), at SS
                                                               for the maximum and at FF for the minimum
==========================  =================================  =============================================================

Each check has a ``-bad`` target that must fail on a damaged input.

7.2 Results
-----------

The results of the three checks on the current routed stop and top are given
in the project's targets and own-checks tables (Skomer-NOC ring fabric,
Targets and results, and Own checks), and every miss stands on the sign-off
pending list with its figure.

8 Hand-off views
================

8.1 Views
---------

Both levels go to chip integration as one folder of views, which ``make
handoff`` writes from the final databases into ``build/handoff``, or into the
folder named by ``HANDOFF_DIR``. The views are listed in the following table.

============  ========  ============================================  ===========  ==========================================
Level         Kind      File                                          Corner       Written by
============  ========  ============================================  ===========  ==========================================
ring_stop     GDS       ``ring_stop.gds``                                          ``stop-gds``, KLayout from the final DEF
ring_stop     LEF       ``ring_stop.lef``                                          ``stop-views``, ``write_abstract_lef``
ring_stop     Liberty   ``ring_stop_SS.lib``,                         SS, TT, FF   ``stop-views``, one openroad run per corner
                        ``ring_stop_TT.lib``, ``ring_stop_FF.lib``
ring_stop     Netlist   ``ring_stop.v``                                            ``stop-views``
ring_stop     SPEF      ``ring_stop.spef``                            Nominal      ``stop-final``, OpenRCX
ring_stop     SDC       ``ring_stop_func.sdc``,                       func, shift  ``scripts/handoff_sdc.tcl``
                        ``ring_stop_shift.sdc``
ring_fabric   GDS       ``ring_fabric.gds``                                        ``top-gds``, with the stop's GDS merged
ring_fabric   Netlist   ``ring_fabric.v``                                          ``top-final``
ring_fabric   SPEF      ``ring_fabric.spef``                          Nominal      ``top-final``, OpenRCX
ring_fabric   SDC       ``ring_fabric_func.sdc``,                     func, shift  ``scripts/handoff_sdc.tcl``
                        ``ring_fabric_shift.sdc``
============  ========  ============================================  ===========  ==========================================

The folder also holds ``MANIFEST.csv``, with one row for each view: its
level, kind, corner or mode, file, size in bytes and SHA-256, the commit and
whether the work tree was dirty, and the database and log of the run that
wrote it, with their dates. The target fails and names the view when a view
is missing, empty or older than its database, when the stop's LEF or Liberty
differs from the one the top was built with, or when the top's GDS lacks the
stop's layout.

Each Liberty view of the stop is written by ``write_timing_model`` in an
openroad run of its own corner, from a session without a driving cell on
``fclk``. The timing model is written without derates, and a top that reads
it derates the view's delay arcs (clock to output) but not its setup and
hold checks. The check of an input pin therefore leaves out the 5% derates
on the stop's own clock tree and on the data path inside the stop, which
flat timing counts: 25.3 to 32.1 ps of setup at SS and 11.2 to 17.0 ps of
hold at FF on the slice inputs of the stop of run 67, and 18.3 to 25.1 ps
and 11.8 to 15.8 ps on the ring inputs. The flow therefore raises each check
value of the views by the loss of its pin's slack under the derates of the
fabric's constraints (5% on cells and nets, 10% on the SRAMs), with the
pin's input delay at 0 against the clock edge, rising and falling data apart
(``flow/view_ocv.tcl``, ``VIEW_OCV=1``, the default). Read with such views,
run 68's top gives setup -22.9 ps at SS and hold -3.8 ps at FF on the same
slice pins on which flat timing gives -19.6 ps and -6.6 ps, against +4.3 ps
and +8.2 ps with views that leave the derates out (``VIEW_OCV=0``). An
integrator who times the stop by views written without the raise must leave
that margin at the stop's inputs, or repeat the flat checks of section 7.

The kit has one set of extraction rules, so each level has one SPEF at
nominal RC, which every timing corner reads. The SRAMs
(``fakeram7_64x256``) have no layout in the kit and stay empty cells in both
GDS files.

8.2 Constraints
---------------

The flow's constraints set the clocks propagated only once the tree is built,
and count the port delays from the mean clock arrival, which the sign-off
tool's SDC procedure measures while the design is loaded. The hand-off copies stand alone.
``scripts/handoff_sdc.tcl`` reads the routed database with its SPEF at the
SS, TT and FF corners and sources the flow's constraints as the flow does
after the tree. It then writes a copy in which every clock is propagated and
every port delay refers to the register clock pin that this procedure chose, for
example ``u_turn_west.cw_out_flit[65]$_DFF_P_/CLK`` for ``fclk`` at the top.
The copy is then read alone in a second openroad run, and must give the same worst
and total negative slack for setup and hold at every corner as the flow's
constraints gave in the first. Note that these pins belong to flops named by
synthesis, so a timer other than OpenSTA may need their names escaped.

8.3 Builds
----------

Only missing inputs are built, each through its normal target. A final
database that exists is taken as it is, even where make rates an earlier
stage as newer, because the hand-off must describe the signed-off run. On a
clean checkout the stop is built first and the top in a later make, so that
the top's abstract and GDS are made from the routed stop. On existing
databases the target takes about five minutes, most of it in the eight
constraint runs, which go two at a time with one thread each.
``make handoff-bad`` runs the manifest step once with an empty stop LEF and
once with the top's netlist missing, and passes only when both runs fail.
