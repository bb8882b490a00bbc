..
   =============================================================================
   ring_fabric_view_ocv.rst : run 70, stop views with the stop's own derates
   =============================================================================

=============================================================
Run record: ring_fabric on views with the stop's own derates
=============================================================

1 Result
========

Run 70 is the top rebuilt by ``make top-gds`` on run 67's signed-off stop,
with stop views whose setup and hold checks carry the stop's own 5% derates,
and with the top's delay cells at the stop pins chosen by trial on each pin's
slacks. It routed with no router violation. In the top's own flow, with the
extracted SPEF and those views, it misses setup by 1.2 ps at SS (TNS -1.8 ps,
on ``slice_dest[1]`` of ``u_stop_0``) and meets hold with 2.3 ps at FF. Flat
I/O hold improves from -6.6 ps on 192 endpoints (run 68) to -0.4 ps on one,
and flat I/O setup from -19.6 ps on 18 endpoints to -8.4 ps on 1,131, on
slice inputs into the injector's buffers (``slice_dest[1]`` and
``slice_data[223]`` of ``u_stop_0`` the worst); the one hold miss is
``client_ready[3]`` into ``u_stop_3``'s output FIFO. Since the top would miss setup in
sign-off, run 70 was not signed off, and the flow keeps run 68's method by
default; the new one stays as an option, ``VIEW_OCV=1``. Runs 67 and 68 stay
the signed-off pair. The picture ``ring_fabric_run70.png`` shows the routed
top of run 70 with the stops as blocks.

The build ran in a clone of the repository at the commit that introduced the
method, on a copy of run 67's stop build folder, with the flow's thread counts
(six for the top), beside the sign-off runs of runs 67 and 68.

2 Cause
=======

Run 68's top passes sign-off (setup +4.3 ps at SS, hold +8.2 ps at FF) while
flat timing of the same layouts misses I/O setup by 19.6 ps and hold by 6.6
ps, on the same slice pins. ``write_timing_model`` writes the stop's views
without derates, and the top derates the views' delay arcs but not their
setup and hold checks. The check of a stop input therefore leaves out the 5%
derates on the stop's clock tree and on the data path inside the stop, which
flat timing counts. Read by the top's constraints with the derates added to
the checks (section 3), run 68's own database gives the results in the
following table, from one openroad session for each corner.

=======================  ===================  ===================  ==================
Slice pin                Default views        Views with derates   Flat timing
=======================  ===================  ===================  ==================
``u_stop_7`` bit 101,    +4.3 ps (worst)      -22.9 ps             -19.6 ps
setup at SS
``u_stop_3`` bit 127,    +8.2 ps (worst)      -3.8 ps              -6.6 ps
hold at FF
=======================  ===================  ===================  ==================

A flat session of run 68 that read each slice input's setup slack at SS and
hold slack at FF showed that every pin has a window: with a delay cell
about twice as slow at SS as at FF, setup slack plus twice the hold slack
is at least 7.6 ps on every one of the 2,152 pins, and below 12 ps on 13 of
them. The
resizer's hold repair had put a 61 ps delay cell (``HB4xp67``) on the two
pins that missed setup, and the pins that missed hold had 17 to 35 ps of
setup slack.

3 Views
=======

``flow/view_ocv.tcl`` runs in the session that wrote the view, once
``write_timing_model`` has written it. It sets every input's delay to 0
against ``fclk``, reads each input's setup and hold slack for rising and
falling data, sets the fabric's derates (5% on cells and nets, 10% on the
SRAMs), reads them again, and raises each check value of the view by the
loss. The views for the top (``stop_abstract.tcl``) and for the hand-off
(``stop_views.tcl``) get the same raise, so that the hand-off's comparison
of the two still holds. On run 67's stop the raises are listed in the
following table.

=============================  ====================  ====================
Pins                           Setup raise at SS     Hold raise at FF
=============================  ====================  ====================
Slice inputs                   25.3 to 32.1 ps       11.2 to 17.0 ps
Ring inputs                    18.3 to 25.1 ps       11.8 to 15.8 ps
``client_ready``               25.7 ps               12.3 ps
South inputs, ``scan_in``      15.1 to 22.7 ps       9.9 to 14.3 ps
``scan_en``                    75.0 ps               9.6 ps
=============================  ====================  ====================

4 Delay cells at the stop pins
==============================

The first route stage of run 70 kept the flow's table method: a cell is
chosen from its tabulated FF delay and skipped where the pin's setup slack
is below its tabulated SS delay and the margin. It inserted 511 cells and
left 127 pins for lack of setup slack, and global route then read hold -9.0
ps at FF; the stage was stopped before detailed routing.

The trial method (``pad_stop_inputs_trial`` in ``flow/top_common.tcl``)
inserts a ``BUFx2`` in front of each pin that misses the hold margin, tries
``BUFx2`` and ``HB1xp67`` to ``HB4xp67`` on it with ``replace_cell``, and
keeps the first that meets a hold margin of 8 ps at FF and a setup margin of
6 ps at SS, or else the one whose worse margin is largest; a cell that leaves
the pin worse than none is taken out with ``remove_buffers``. Trials on run
70's tree showed two limits. Changing a cell on a net that already has
global-route parasitics stopped the next ``insert_buffer`` with ``EST-0104``,
so a later round leaves existing cells as they are. Legalizing the cells took
about 4 ps of both margins (setup +2.0 to -2.7 ps, hold +5.0 to +1.0 ps with
margins of 2 and 5 ps), hence the margins of 6 and 8 ps.

The second route stage inserted 743 cells (597 ``BUFx2``, 126 ``HB1xp67``
and 20 ``HB2xp67``), took 20 out again, and left 196 pins short of a margin;
global route then read setup -2.3 ps at SS and hold +1.0 ps at FF. The stage
took 4,179 s, of which the detailed route reached 0 violations in its fourth
optimization iteration.

5 Figures
=========

The figures of run 70 against run 68 are listed in the following table. The
flow's figures are read with run 70's views, those of run 68 with the
default views; the flat figures are ``make flat-timing`` with every stop's
SPEF.

===================================  =====================  =====================
Figure                               Run 68                 Run 70
===================================  =====================  =====================
Flow setup, SS, extracted            +12.8 ps               -1.2 ps (TNS -1.8 ps)
Flow hold, FF, extracted             +8.2 ps                +2.3 ps
Standard cells, cell area            14,455, 2,321.5 um2    15,376, 2,407.5 um2
Delay cells at the stop pins         13 ``BUFx2``           743
Flat I/O setup, SS, functional       -19.6 ps, 18           -8.4 ps, 1,131
                                     endpoints              endpoints
Flat I/O hold, FF, functional        -6.6 ps, 192           -0.4 ps, 1
                                     endpoints              endpoint
Flat timing, other classes           pass                   pass
===================================  =====================  =====================

The worst setup paths of the top's flow at SS, on run 70's views, are
listed in the following table.

=====================  ==========  ========
Input port             Stop        Slack
=====================  ==========  ========
``slice_dest[1]``      u_stop_0    -1.2 ps
``slice_dest[22]``     u_stop_7    -0.4 ps
``client_ready[0]``    u_stop_0    -0.3 ps
``slice_dest[4]``      u_stop_1    +0.2 ps
``client_ready[7]``    u_stop_7    +0.4 ps
=====================  ==========  ========

The worst flat path at SS runs from ``slice_dest[1]`` through the top's port
buffer and a ``BUFx2`` delay cell (26.3 ps) into ``u_stop_0``, and inside the
stop through the injector's destination decode, an ``OR5``, two buffer
stages and a ``BUFx24`` fan-out into the enables of
``u_ccw_buffer.entry[279]``: 344 ps from the stop pin, against a capture
clock 95 ps before the I/O reference with the derates. The same pin needs
the delay cell for hold at FF.

6 Diagnosis and what is left
============================

The views with derates make the top's sign-off count what flat timing
counts, and the trial method fits a delay cell into every pin's window
where the window is wide enough. The pins of ``slice_dest``, ``client_ready``
and some ``slice_data`` bits have too narrow a window: their paths inside the
stop run from a short path to the buffer entries (hold) to the destination
decode or the check-bit tree and its fan-out into the entry enables (setup),
about 300 ps longer. Flat timing, which is 7 ps harsher than the views on
``slice_dest[1]`` (-8.4 against -1.2 ps), shows the miss on 1,131
endpoints. The top cannot widen that
window. It needs a stop pass that shortens the decode and check-bit fan-out behind
these pins and pads the short paths inside the stop
for the I/O reference, so that the top needs no delay cell on these pins.
Until then the default views and the table method, with which both levels
are signed off (runs 67 and 68), stay the flow's default, and the flat I/O
miss stays on the pending list.
