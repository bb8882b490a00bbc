..
   =============================================================================
   top_placement.rst : first placement of ring_fabric
   =============================================================================

============================================
Run record: first placement of ring_fabric
============================================

1 Run
=====

``make top-place`` on commit 0b7c398 placed the top's own 11,068 cells around
eight copies of the placed stop's abstract (views from the stop's placed
database, before its clock tree). The die is 832.7 x 276.2 um with a 20.25 um
spine, 12 um channels and 25 um end columns (integration notes, section 3).
Clocks are ideal and take the plan's 420 ps arrival at the top's registers
and at the stop clock pins.

The worst slack of each path class at SS, from the placement report, is
listed in the following table.

===========================  ============
Path class                   Slack (ps)
===========================  ============
Slice inputs                 +51.3
``client_ready``             +128.8
Client and credit outputs    +653.1
Scan inputs                  -34.8
Scan outputs                 +311.8
Ring links                   +569.6
Spine to stops               +19.2
APB                          +5545.7
===========================  ============

2 Diagnosis
===========

The only failures are ``scan_in[0]`` to ``u_stop_0`` (-34.8 ps) and
``scan_in[16]`` to ``u_stop_4`` (-33.9 ps) in the functional mode, where
every port other than the APB port keeps 450 ps of external delay. The scan
inputs enter over the channel between stops 1 and 2 and must reach the far
stops' south pins, about 330 ps of buffered wire, while the stop's view asks
for setup at its scan input as if it came from a spine register.

3 Decision
==========

The floorplan is kept. The scan inputs are left for the scan pass, which can
either retime each stop's chain input through a spine register or place the
first flop of each chain at the stop's pin. The miss is within the -45 ps
allowed at this stage. The stop views used here come from the stop before its
clock tree and must be written again from the routed stop.
