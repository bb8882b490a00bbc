..
   =============================================================================
   ring_stop_routed_repair.rst : repair of the routed stop, runs 60 to 67
   =============================================================================

=====================================================================
Run record: repair of the routed stop with the router (runs 60 to 67)
=====================================================================

1 Result
========

Run 59's routed stop (commit 4be97e5) was repaired where it lay, from its
saved detailed route, by two stages that follow the route:

- ``6_reroute`` (``flow/stop_reroute.tcl``, new): slew, capacitance and hold
  repair on the extracted wires, the cells of a short against a supply
  strap moved clear of it, and every changed net and every net that a
  router marker names routed again by the detailed router in a session of
  its own, with every other wire in place.
- ``6_eco`` (``flow/stop_eco.tcl``): before the threshold swap for setup,
  the clock buffers above late port registers take their SLVT twins, which
  keep every wire.

Run 65, a trial of the repair stage without its slew repair, taken by hand
past the stage's own rejection, is the first stop whose sign-off passes
``slack``, ``clocks``, ``routing``, ``lvs``, ``drc`` and ``ir`` together:
setup +6.0 ps at SS, hold +4.5 ps at FF, the port registers within 30.1,
37.2 and 42.0 ps of their mean at SS, TT and FF against 45.45 ps, no router
marker and no short, the drop 0.376% on VDD and 0.425% on VSS. It is not
signed off: 270 pins miss the slew limit at SS (``electrical``), the four
checks whose pending rows now cover nothing fail on those rows, and
``record`` fails as the run was not made with ``--record`` (section 6).
The stage as committed, which repairs the slews too, is run 66 (section 7).
A second round of the stage after ``6_eco`` (``6_reroute2``), which splits
the nets that the resizer leaves over the slew limit, took run 66 to run
67, whose ``signoff run --record`` is SIGNOFF PASS for ``ring_stop``, with
28 checks passed (section 8).

2 Runs
======

Every run starts from a copy of run 59's build folder, whose placement,
tree, global route and detailed route do not change, and runs the new stages
by hand on its routed database. Run 66 carries the stages as committed,
and run 67 carries run 66's build folder on through the second round
(``make stop-gds stop-views`` at commit d06797b).

=====  ============  ========  ==================================================  ==========================================
Run    Level         Commit    What                                                Result
=====  ============  ========  ==================================================  ==========================================
60     ring_stop     trial     ``6_eco`` with the port-spread swap, on run 59's    3 clock buffers to SLVT; the port
                               routed stop                                         registers' worst offset 50.3 to 32.9 ps
                                                                                   (in-session measure); setup +6.4 ps,
                                                                                   hold -0.3 ps
61     ring_stop     trial     ``6_reroute``, first form: repair, then the         2 route attempts stopped by DRT-1231;
                               changed nets and the short's net routed again       the third kept run 59's short to its
                                                                                   18th iteration; stopped
62     ring_stop     trial     61 with the short's flop moved off the strap        0 markers after 8 iterations; rejected:
                                                                                   setup -335.2 ps and 38 slew misses once
                                                                                   extracted, as the resizer had timed its
                                                                                   new nets without wires
63     ring_stop     trial     62 with every net estimated from placement and      0 markers after 3 DRT-1231 retries;
                               the SPEF read again over the estimate               rejected: setup -641.0 ps and 91 slew
                                                                                   misses once extracted
64     ring_stop     trial     63 with a global route of the whole block first     RSZ-0074 in the slew repair with
                                                                                   global-route estimates; with placement
                                                                                   estimates the same guides as run 63;
                                                                                   stopped
65     ring_stop     trial     63's stage without the slew repair (hold and the    0 markers; hold +5.1 ps; 292 slew
                               short only), then ``6_eco``, finish and sign-off    misses, so the stage rejected it; taken
                                                                                   on by hand: sign-off setup +6.0 ps, hold
                                                                                   +4.5 ps, port registers 42.0 ps, routing
                                                                                   and LVS pass, 270 slew misses
66     ring_stop     3be4946   63 with the whole block routed globally again       0 markers after 3 DRT-1231 retries;
                               after the edits                                     12 slew misses (288 before), hold
                                                                                   +3.6 ps, setup -106.1 ps; +4.2 ps
                                                                                   after ``6_eco``; sign-off: 2 slew
                                                                                   misses at SS, all else met
67     ring_stop     d06797b   ``6_reroute2`` on run 66's ``6_eco`` block: the     8 split buffers, 1 resized cell, 10
                               resizer on the extracted wires, then the split of   buffers; 30 nets routed again, 1
                               each net still over the slew limit                  DRT-1231 retry, 0 markers; sign-off
                                                                                   PASS: setup +2.0 ps, hold +3.6 ps, 0
                                                                                   slew misses
=====  ============  ========  ==================================================  ==========================================

3 Port-register spread (run 60)
===============================

Sign-off's ``clocks`` check holds the registers on port paths within 5% of
the period (45.45 ps) of the mean clock arrival. Run 59 read 46.7 ps at SS,
47.8 ps at TT and 48.1 ps at FF; every register over lies under two clock
leaves in the north-west corner, ``clkbuf_leaf_37_fclk_regs`` and
``clkbuf_leaf_40_fclk_regs``, whose sinks arrive 13 ps (SS) to 25 ps (FF)
after those of any other leaf. At FF the two leaves take their input at
198.8 and 199.2 ps with a slew of 108 ps, where the other seven leaves of
their parent ``clkbuf_4_3_0_fclk_regs`` take it at 167.4 to 171.3 ps with
25 to 34 ps: the parent's net carries 30.2 fF of wire to the corner. The
three misses of hold at FF are slice inputs into registers under leaf 40
(``slice_data[218]`` into ``u_injector/u_cw_buffer.entry[506]``, -2.9 ps),
since a late capture clock asks a later input.

An SLVT twin has the LVT cell's outline and pins, so the swap needs no
routing. In a session with sign-off's FF parasitics, leaf 40, leaf 37 and
then their parent to SLVT took ``entry[506]``'s offset from the mean of all
register clock pins from 52.1 to 48.5, 48.7 and 45.5 ps (the in-session
figures include the derates and lie about 8% above sign-off's), and at SS
from 50.2 to 32.3 ps; the slice inputs into the moved registers kept
+1.8 ps of setup at SS. ``6_eco`` now makes these swaps itself: a leaf
above a port register later than 80% of the window takes its twin, and a
leaf that is SLVT already hands the move to its driver when the registers
under that driver lie after the mean on the whole. On run 59's routed
database (run 60) it swapped leaves 40 and 37 in its first round and
``clkbuf_4_3_0_fclk_regs`` in its second, which left the worst port
register 32.9 ps early of the mean on its measure; the threshold swap then
read setup +6.4 ps at SS (197 cells) and hold -0.3 ps at FF, at
``u_reorder/gen_bank[3].u_bank.u_ram/wd_in[233]``.

4 Routing the changed nets (runs 61 and 62)
===========================================

``flow/stop_fix.tcl`` held every unchanged wire and routed the changed nets
around them in a separate block (runs 40 and 42: 45,958 and 678 markers).
``6_reroute`` leaves the wires in the database instead and lets the
detailed router start from them, in a session of its own, after the
wires of the changed nets are removed and the global router's incremental
mode has given those nets new guides. In run 61 the router stopped twice in
its first iteration with ``DRT-1231``, a pin without an access point:
``u_cw_slot/out_flit[48]$_DFF_P_/SE`` (as in run 59's marker pass and run
27) and then ``u_reorder/gen_bank[1].data_q[167]$_DFF_P_/SE``, both on
scan-enable nets that the edits had not touched. With each named pin's net
routed again too, the third attempt went from 7,551 violations after the
first iteration to 1 after the fifth, and that one was run 59's short:
the net ``u_ccw_slot/_0161_`` routed anew made the same short on M3 at
(168.93, 95.31) um. It was stopped at its 18th iteration.

The short is one of place. ``u_ccw_slot/out_flit[277]$_DFF_P_``'s D pin is
an M2 shape from x 168.872 to 169.024 um, wholly under the M5 VDD strap
from 168.912 to 169.032 um, whose via stack has an M3 pad from 168.927 um
at every row edge; the wire down from the pin clips the pad at the row edge
below by 3 nm. ``6_reroute`` now moves each cell of a net that a
signal-to-supply short names, with a pin within 0.15 um in x and 1.5 um in
y of the marker, along its row to the nearest free place clear of that band
(here 4.5 um east, to x 173.124 um). Run 62 then routed to 0 markers in
8 iterations after the same two ``DRT-1231`` retries.

Run 62's result was rejected by the stage itself: once extracted it read
setup -335.2 ps at SS, hold -5.2 ps at FF and 38 slew misses, where the
edited database had read -28.2 ps, +5.1 ps and 12. The log's ``EST-0027``
told why: with only a SPEF read, the resizer times each net it makes with
no wire. Its hold repair had put ``HB4xp67`` delay cells on the long wire
from ``slice_data[221]``'s port buffer, which then drove 22.8 and 23.5 fF
with a slew of 460 ps. Run 63 estimates every net from placement first and
reads the SPEF again over the estimate (the summary after the second read
equals the extracted one: -48.3 ps, -2.5 ps, 288 slew misses), so the
resizer estimates each net it changes, and its slew margin rises from 10 to
15%.

5 Guides of the changed nets (runs 63 and 64)
=============================================

With the estimate, the slew repair inserted 265 buffers in 221 nets and
resized 26 cells, and the hold repair 50 delay cells; the edited block read
setup -36.9 ps at SS, hold +5.1 ps at FF and 10 slew misses. After the same
two ``DRT-1231`` retries and a third, mid-route, on
``u_reorder/gen_bank[3].data_q[99]$_DFF_P_/D``, the route reached 0 markers
in 8 iterations (12,344 violations after the first). Extracted, it read
setup -641.0 ps, hold +4.8 ps and 91 slew misses, up to 1,776 ps at the
loads of ``u_injector/wire11879``, a BUFx12 that drove 91 fF to six loads
within 65 um of it. Its guides, as the global router's incremental mode had
written them when it closed (with ``GRT-0115``, congestion), spanned x 47.9
to 186.9 um and y 0 to 115.1 um, the whole block: the incremental mode
routes the changed nets alone and, allowed congestion, sends them round.

Run 64 routed the whole block globally before the edits, with the route
stage's layer adjustments (no overflow), so that the incremental mode
would start from every net. Estimated from that route, the slew repair
stopped with ``RSZ-0074`` (the route of ``net2785`` reached 2 of its 6
pins); estimated from placement, the incremental mode again closed
congested, and the route repeated run 63's violation counts, so it was
stopped. The committed stage routes the whole block globally again after
the edits instead of closing the incremental mode, with the route stage's
50 congestion iterations; the unchanged nets keep their detailed wires
(run 66, section 7).

6 Sign-off of run 65
====================

Run 65 is run 63's stage with the slew repair left out: the hold repair's
31 delay cells and the moved flop, 67 nets routed again, 0 markers after
the three ``DRT-1231`` retries. Extracted: setup -48.2 ps at SS, hold
+5.1 ps at FF and 292 slew misses against 288 before, so the stage kept its
input. Its routed database was taken on by hand through ``6_eco``, which
swapped the same three clock buffers for the port spread and 203 cells for
setup (+6.4 ps at SS, hold +5.1 ps, SLVT 0.8% of cells), and through the
finish, GDS and views.

``signoff run signoff/ring_stop.toml -j 8`` (27 minutes, with a route of run
66 beside it) ended FAIL, not signed off, with 22 checks passed: DRC, IR
(0.376% on VDD, 0.425% on VSS), power, equivalence, the bench, gate-level
simulation, mutants, coverage and the rest. Its items:

- ``slack``: met in both modes at every corner, setup +6.0 ps at SS
  (``slice_dest[0]`` into ``u_injector/u_ccw_buffer.entry[394]``), hold +4.5 ps
  at FF (``cw_in_flit[231]``
  into ``u_cw_slot/eject_data[231]``); shift setup +7.51 ns.
- ``clocks``: the port registers lie within 30.1 ps of their mean at SS,
  37.2 ps at TT and 42.0 ps at FF (``u_injector/u_cw_buffer.entry[219]``,
  0 of 5,240 over); clock slew 46.9 ps at TT.
- ``routing`` and ``lvs``: no open, no short.
- ``electrical``: 270 slew misses at SS, worst 526 ps on ``wire471/A``, 5 at
  TT and 34 at FF, no capacitance miss (open on the pending list).
- ``slack``, ``clocks``, ``routing`` and ``lvs`` fail only on their pending
  rows, which now cover nothing: the rows are removed.
- ``record``: the run was not made with ``--record``.

The project's checks on run 65's routed stop: hold cells 4.48% of cell area
(2,831 cells, limit 10%), SLVT 0.8% of cells (326, limit 28%), and the scan
shift 13 passed, 0 failed on the four chains. The picture ``ring_stop_run65_routed.png``
(``flow/stop_picture.py`` on the routed DEF) shows the cells by unit and the
four SRAMs; it differs from run 59's only where the repairs added cells.

The slews are the one class left. ``wire471`` (BUFx16f, x 24 um) takes its
input from ``place4990`` (BUFx3, x 124 um) over a 100 um wire of 38.8 fF to
an output port's buffer; the rest are loads of the injector's write-enable
and data fan-out nets (``u_injector/_20322_/A`` 388 ps), which the global
route's repair had buffered on estimated wires.

7 The stage as committed (run 66)
=================================

Run 66 is commit 3be4946's ``6_reroute`` on run 59's routed stop, with 8
threads beside run 65's stage and sign-off. Its edits were run 63's: 265
buffers in 221 nets and 26 cells resized by the slew repair, 50 delay cells
by the hold repair, and the flop moved off the short. The global route of
the whole block after the edits wrote no congestion report (no overflow);
the estimates after it read setup -157.5 ps and hold -15.0 ps, as the
timer then took the changed nets from incomplete global routes
(``EST-0350``), which the result below replaces. The route stopped with
``DRT-1231`` on the same three pins as runs 63 and 65 and reached 0
violations in its fourth attempt (9,652 after the first iteration, 1
after the eighth and ninth, 0 after the tenth). The stage took 84 minutes.

Extracted, the repaired stop read 12 slew misses at SS against 288, setup
-106.1 ps at SS and hold +3.6 ps at FF, so the stage kept it. The misses
left are ``u_reorder/wire11667/A`` (366 ps), ``u_reorder/_4554_/Y`` (325 ps)
and the scan-enable pins of ten of ``u_ccw_slot/eject_data``'s registers
(up to 338 ps). The worst setup path runs from
``u_reorder/return_select[1]`` through the reorder buffer's return
multiplexer and a new BUFx10 of the repair (``wire11652``, 32.9 fF) into
``u_drain/client_data[63]``. ``6_eco`` then swapped the same three clock
buffers for the port spread (the worst port register from 46.4 ps late to
32.9 ps early on its measure) and 199 cells for setup: +4.2 ps at SS, hold
+3.6 ps at FF, SLVT 0.8% of cells.

``signoff run signoff/ring_stop.toml -j 8`` on run 66 (27 minutes, beside a
CI run) ended FAIL, not signed off, with 22 checks passed. ``slack`` is met
in both modes (setup +2.8 ps at SS, hold +3.6 ps at FF), ``clocks`` too (the
port registers within 29.7, 34.2 and 39.1 ps of their mean; clock slew
47.0 ps at TT), and routing, LVS, DRC and IR (0.370% on VDD, 0.421% on
VSS) pass. ``electrical`` is the one class left: 2 pins over the slew limit
at SS (``u_reorder/wire11667/A`` 366 ps, ``u_reorder/_4554_/Y`` 325 ps), 3 at
TT and 10 at FF, the scan-enable pins of ``u_ccw_slot/eject_data`` registers
(up to 338 ps at FF), against 266 at SS in run 59. The four checks whose
pending rows run 66's checkout still held fail on those rows, and
``record`` fails as the run was not made with ``--record``. The project's
checks on run 66: hold cells 4.46% of cell area (2,850 cells), SLVT 0.8%
of cells (322), scan shift 13 passed, 0 failed.

8 The second round and the sign-off (run 67)
============================================

Run 66's misses lay in two nets. The input of ``u_reorder/wire11667`` is
a wire of 23.8 fF from 33 um away on an INVx1 (``u_reorder/_4554_``), made by the
first round, whose estimate from the placement had no miss. The ten
scan-enable pins hang on ``net7197``: 57 loads of ``u_ccw_slot``'s
``eject_data`` and ``out_flit`` registers in 14 x 18 um, on one BUFx24
(``load_slew7209``) whose output slew is 32 ps; through 17.6 fF of routed
wire they see up to 337 ps at FF. The resizer in the first round had left
that net as it was, since its estimate of a net that size shows no miss
and its driver was already the largest.

``6_reroute2`` (commit 2cf60ae, names fixed in d06797b) runs the same
script on the ECO's block, with no hold margin of its own and a guard that
keeps its input if setup or hold would fall below zero, since no setup
repair follows it. After the resizer's repair on the extracted wires (10
buffers and one resized cell: 10 misses left, all on ``net7197``), each
net that still has a pin over the limit is split: its loads are halved by
location along the longer side until each group has at most 12, and each
group gets a BUFx6f at its centre (8 for ``net7197``). The flow's count
then read 0 misses, setup +4.8 ps at SS and hold +3.6 ps at FF. The 30
changed nets routed to 0 markers after one ``DRT-1231`` retry
(``u_reorder/gen_bank[1].data_q[254]``'s scan enable, the same net as in
run 66), and the stage took 32 minutes on 8 threads (34 in the second
pass below). Extracted: 0 slew and
capacitance misses, setup +2.0 ps at SS, hold +3.6 ps at FF.

The first pass named its buffers ``6_reroute2_split_*``; the netlist
writer leaves such a name unescaped, and sign-off's netlist reader stopped
on it. With the names beginning with a letter (d06797b) the stage was run
again from the same ``6_eco`` block and gave the same result, line for
line.

``signoff run signoff/ring_stop.toml -j 8 --record`` (26 minutes) ended
**SIGNOFF PASS ring_stop**, 28 checks passed, with frozen, antenna, rebuilt,
levels, faults and record not applicable:

- ``slack``: setup +2.0 ps at SS (``u_reorder/return_select[1]`` to
  ``u_drain/client_data[63]``), hold +3.6 ps at FF
  (``u_reorder/gen_bank[0].data_q[153]`` to its SRAM's ``wd_in[153]``), in
  both modes.
- ``electrical``: 0 pins over the slew or capacitance limit at SS, TT and FF;
  worst slew 311.7 ps at SS on ``wire541/A``, 310.8 ps at FF.
- ``clocks``: the port registers within 29.7, 34.2 and 39.1 ps of their
  mean at SS, TT and FF (limit 45.45 ps); clock slew 47.0 ps at TT.
- ``ir``: 0.370% on VDD, 0.421% on VSS (limit 0.5%).
- ``routing``, ``lvs``, ``drc``: 0 opens, 0 shorts, 0 violations.
- Power 64.04 mW at TT on the workload; cell area 6,499.0 um2.

The project's checks on run 67: hold cells 4.46% of cell area (2,850 cells,
limit 10%), SLVT 0.8% of cells (322, limit 28%), scan shift 13 passed, 0
failed. The picture ``ring_stop_run67_routed.png`` (``flow/stop_picture.py``
on the routed DEF) shows the cells by unit and the four SRAMs.
