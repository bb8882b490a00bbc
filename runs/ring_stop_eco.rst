..
   =============================================================================
   ring_stop_eco.rst : repair of the routed stop, runs 33 to 37
   =============================================================================

==========================================================
Run record: repair of the routed stop (runs 33 to 37)
==========================================================

1 Result
========

Runs 33 to 37 start from run 30's routed stop (the route stage of ebcdec7 on
run 29's clock tree: setup -31.5 ps at SS and hold -17.8 ps at FF in the
flow, -31.2 ps and -17.8 ps in sign-off as run 32, 280 slew misses). They
test three ways of repairing it on its extracted wires, and a tighter input
budget that would let the stop absorb the top's hold misses.

- A repair that adds cells cannot be routed again in a new session: the
  router meets over a million violations in its first iteration (run 33).
- A threshold swap keeps every wire. It took sign-off setup from -31.2 ps to
  -9.8 ps, with LVS, DRC and hold unchanged (run 36). The flow chains it as
  the stage ``6_eco`` since commit 27973da.
- A second detailed route in the routing session routes the whole block
  again as well (run 37 and a test on the platform's small example), so a
  routed repair needs another way (section 7).
- A stop minimum input delay of -30 ps for the north and south inputs cannot
  be padded inside the stop: those inputs have only 5 to 25 ps of setup slack
  at SS (run 34).

2 A routed repair in a new session (run 33)
===========================================

``flow/stop_eco.tcl`` as it stood after run 21 was rewritten to clear the
wires of the changed nets only. It read the routed database, extracted it,
and repaired slew, setup and hold on the extracted wires, in that order,
inside an incremental global route. The edits read as listed in the
following table.

==================================  ===============  ============
Step                                Setup at SS      Hold at FF
==================================  ===============  ============
Routed and extracted                -31.5 ps         -17.8 ps
Slew repair, 228 buffers            -31.5 ps         -17.8 ps
Threshold swap, 195 cells           -0.3 ps          -17.8 ps
Sizing, 4 cells                     +4.8 ps          -17.8 ps
Hold repair, 127 cells              +4.8 ps          +6.0 ps
==================================  ===============  ============

377 cells were new or resized, and the wires of 401 nets were removed. The
router was started in the same script with every other wire kept. It read
572,439 guides, one set for every net, and reported 1,158,073 violations
at 30% of its first iteration. The same happened with the guides of every
kept net cleared (41,402 nets): 1,158,773 violations at 30% and 3,020,083
at the end of the iteration, with messages ``Error2: bp.y() >= ep.y()`` on
zero-length segments of the kept wires. Both trials were stopped. A first
trial also let the resizer swap pins, which would have joined wires to the
other net's pin; every later script skips pin swaps.

3 A tighter minimum input budget (run 34)
=========================================

The top's hold misses sit on stop input pins (run 29: -11.6 ps at FF on
``slice_data[229]``, whose path inside the stop is short). The trial set the
stop's minimum input delay to -30 ps on the slice, ``client_ready`` and
south inputs, for the 5% early and late derates on both clock trees, so that
the stop would pad those inputs itself. Hold then read -37.6 ps on 1,145
endpoints, and the hold repair took setup to -108.3 ps at SS (TNS
-73,047 ps). The stop's input paths have little setup slack against their
420 ps budget: 14.4 ps for ``slice_data``, 5.7 ps for ``slice_tag``, 25.1 ps
for ``slice_valid``, and -10.4 ps and -17.0 ps for ``slice_dest`` and
``client_ready`` before the threshold swap. The constraints and the budget
table were restored, and the top pads these pins instead (commit 84f217f,
run 38).

4 Threshold swap alone (runs 35 and 36)
=======================================

An SLVT cell of the kit has the LVT cell's outline and pins: the two LEFs
differ only in the threshold implant layers. The stage swaps LVT cells on
failing setup paths for their SLVT twins and runs no router. Run 35 met
three faults of the tools, each fixed in the script:

- ``swapMaster`` with no global route loaded stopped the session with signal
  11 in ``GlobalRouter::addDirtyNet``. The stage opens the incremental
  global route first.
- The swap move sized one SLVT cell up (``BUFx6f`` to ``BUFx12f``), which
  would need the router. Such a cell takes its old master back, and a check
  stops the stage on any change that is not a threshold twin.
- The resizer's incremental updates removed the detailed wires of the
  swapped cells' nets: sign-off found 618 nets open, and hold TNS read
  -1,203 ps on the broken wires. The stage now only picks the swaps, and a
  session of its own applies them to the routed database as read.

Run 36 is the stage as committed in 27973da, on run 30's routed database,
followed by the finish, GDS, views and ``signoff run``. Its figures are
listed in the following table.

==============================  ==============  ==============
Figure                          Run 32          Run 36
==============================  ==============  ==============
Cells swapped to SLVT                           274
SLVT share of cells             0.9%            1.6%
Flow setup at SS                -31.5 ps        +1.7 ps
Sign-off setup at SS            -31.2 ps        -9.8 ps (193 of
                                                17,626 endpoints)
Sign-off output setup           -20.1 ps        met
Sign-off hold at FF             -17.8 ps        -17.8 ps (7 endpoints)
Sign-off slew misses at SS      280             278
Static IR drop                  0.558%          0.558%
LVS, DRC                        pass            pass
Verdict                         FAIL            FAIL
==============================  ==============  ==============

Run 36 ends ``SIGNOFF FAIL``: 25 checks pass, ir, slack and electrical are
open, and ``record`` fails only because the setup figure moved from the
recorded -163.35 ps of run 29 by more than its tolerance (the run was not
made with ``--record``).

The 11.5 ps between the flow's +1.7 ps and sign-off's -9.8 ps is the
reference of the port budgets. The worst path runs from ``slice_dest[2]``,
and its input delay counts from the mean clock arrival at the registers. The
flow read its constraints before the SPEF, and its reference register
clocked at 289.1 ps at SS; sign-off's clocked at 300.5 ps. Every cell of
that path is SLVT after the swap, so the swap cannot reach it. The flow
now reads its constraints again once the extracted or estimated wires are
loaded, in the ECO stage and the finish of the stop and in the tree, route
and finish stages of the top. The stop's part of that change has not run.

5 What the swap leaves
======================

- Setup: the ``slice_dest[2]`` fan-out through a 46-load ``BUFx24`` into
  the injector's write enables needs sizing or buffering, which need the
  router.
- Hold: the scan link ``u_ccw_slot/out_flit[192]`` to ``out_flit[188]``
  (-17.8 ps at FF) and six other endpoints (7 in all at FF) need delay
  cells.
- Slews: 278 pins at SS, worst 657 ps on ``place4520/A``, need buffers.
- IR: the drop of 0.558% sits at ``clkbuf_4_10_0_fclk_regs`` (a
  ``BUFx16f`` drawing 34.5 uW) midway between the M5 straps at 174.4 and
  179.8 um. Only 17 of 367,699 supply nodes read more than 0.5%. The M5
  straps stand 5.4 um apart, and M5 is 37% used at global route (run 30),
  so a pitch of 2.7 um is within reach; it changes the grid and needs a new
  placement, so it has not been tried.

6 Repair in the session of the detailed route (run 37)
=======================================================

The stock flow repairs antennas after the detailed route and routes again in
the same session, so the router might route again only what the repair
changed. A script run after the detailed route wrote the block as first
routed, extracted it in a session of its own (extraction in the routing
session drops the router's patches), read the constraints again on the
extracted wires, and was to repair slew, setup and hold, legalize the new
cells and route again. It was not committed.

Run 37 tried it on run 30's repaired placement (``6_grt.odb``), routed
globally afresh and then in detail with 7 threads: 0 router violations after
the detailed route, which then read -81.9 ps at SS and -32.4 ps at FF on
the extracted wires with the constraints read again (run 30 read -31.5 ps
and -17.8 ps with the constraints read before the wires). The script then
stopped on an undefined variable before its first repair, and the session
ended, so the repair was not measured.

The same sequence was then tried on the flow platform's ``gcd`` example
(441 nets): a first detailed route of 73 s, 20 buffers inserted, the block
legalized and routed globally again, which removed the wires of 229 nets,
and a second detailed route in the same session of 83 s, which read every
net's guides again (3,153 against 2,933) and assigned tracks for every
wire. The second route ended with no violation and no net unrouted, but it
routes the whole block again. On the stop that is the three hours of the
first route, so the repair in the routing session was given up.

7 What follows
==============

A routed repair of the stop needs a router that leaves the kept wires
alone. The way that remains is to route the changed nets in a scratch
session where every kept net is a special net with its wires as special
wires, and to splice the new wiring into the routed block. It has not been
written. Until then the stop's slew, hold and the last setup paths have to
be met before the detailed route, on global-route parasitics with margins
that cover the drift measured here.
