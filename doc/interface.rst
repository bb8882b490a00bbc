==========================================
Skomer-NOC ring fabric: interface
==========================================

1 Overview
==========

The fabric ``ring_fabric`` returns L2 read data from eight slices to eight
SM-cluster clients. Slice k and client k share stop k. Every port except the
APB port and the scan ports is synchronous to the rising edge of ``fclk``.
The APB port is synchronous to ``pclk``, which is asynchronous to ``fclk``.

A return is one 256-bit beat of one tag. Every tag carries exactly two beats
(beat 0 and beat 1). A slice presents a beat with its destination client, tag
and beat index. The fabric delivers every beat to its destination client in
tag order, beat 0 before beat 1, and returns one credit per tag after its
beat 1 has been taken.

2 Top-level ports
=================

2.1 Port list
-------------

The top-level ports are listed in the following table. In the widened
ports, stop k takes bits ``[k*W +: W]``, where W is the width of the
per-stop field.

================================  =====  ===========  ==========================================
Port                              Dir    Width        Description
================================  =====  ===========  ==========================================
``fclk``                          in     1            Ring clock, 1.1 GHz
``frst_n``                        in     1            fclk-domain reset, active low, asynchronous
``pclk``                          in     1            APB clock, 100 MHz
``prst_n``                        in     1            pclk-domain reset, active low, asynchronous
``slice_valid``                   in     8            Beat valid, one bit per stop
``slice_dest``                    in     8 x 3        Destination client (stop number)
``slice_tag``                     in     8 x 7        Client tag, 0 to 127
``slice_beat``                    in     8            Beat index within the tag
``slice_data``                    in     8 x 256      Beat data
``slice_ready``                   out    8            Beat accepted when valid and ready
``client_valid``                  out    8            Beat valid, one bit per client
``client_tag``                    out    8 x 7        Tag of the beat
``client_beat``                   out    8            Beat index
``client_data``                   out    8 x 256      Beat data
``client_ready``                  in     8            Client takes the beat
``client_credit_valid``           out    8            One-cycle credit pulse
``client_credit_tag``             out    8 x 7        Tag whose credit is returned
``apb_psel``                      in     1            APB select
``apb_penable``                   in     1            APB enable
``apb_pwrite``                    in     1            APB write
``apb_paddr``                     in     12           APB byte address
``apb_pwdata``                    in     32           APB write data
``apb_prdata``                    out    32           APB read data
``apb_pready``                    out    1            APB ready
``apb_pslverr``                   out    1            APB error
``scan_en``                       in     1            Scan shift enable, 0 in functional mode
``scan_in``                       in     34           Scan chain inputs
``scan_out``                      out    34           Scan chain outputs
================================  =====  ===========  ==========================================

The scan ports are driven only by the test flow. In functional mode
``scan_en`` is 0 and ``scan_in`` is ignored. Bits ``[4k+3:4k]`` of
``scan_in`` and ``scan_out`` belong to the four chains of stop k, bit 32 to
the top's fclk chain and bit 33 to its pclk chain.

2.2 Slice port
--------------

A beat is transferred on a rising edge of ``fclk`` at which ``slice_valid[k]``
and ``slice_ready[k]`` are both 1. Until then the slice must hold
``slice_valid`` and the payload stable. ``slice_ready[k]`` is driven from
registers and never depends on ``slice_valid[k]`` or the payload in the same
cycle. Stop k accepts at most one beat per cycle.

The slices must keep the following rules, which the fabric does not check:

* A beat for client c, tag t and beat b is returned only while tag t of
  client c is outstanding, and each of its two beats is returned exactly once.
* The two beats of a tag may come from different slices and in either order.
* A client reuses tag t only after it has received the credit for tag t.

``slice_ready[k]`` is 0 while ``CTRL.INJECT_EN`` is 0 and while the fclk
domain is in reset.

2.3 Client port
---------------

A beat is delivered on a rising edge of ``fclk`` at which ``client_valid[k]``
and ``client_ready[k]`` are both 1. ``client_valid[k]`` is driven from
registers and does not depend on ``client_ready[k]`` in the same cycle. Once
raised, ``client_valid`` and the payload stay stable until the beat is taken.

Client k receives its beats in tag order. After reset the first tag is 0,
and after tag 127 the order wraps to tag 0. Each tag gives beat 0 and then
beat 1. The fabric waits for a missing tag and never skips one, so a client
must issue its tags in order from 0 after each fclk reset.

With ``client_ready`` held at 1 and the beats present, a client receives one
beat per cycle.

2.4 Credit port
---------------

``client_credit_valid[k]`` is 1 for exactly one cycle for every tag
delivered to client k, with the tag on ``client_credit_tag``. The credit for
tag t appears in the cycle after the transfer of beat 1 of tag t, so credits
also come in tag order. There is no ready signal on the credit port.

2.5 Latency
-----------

Latency is not fixed at the ports, because it depends on the traffic. Without
contention, a beat accepted from slice k for a client four stops away is
written into the destination's reorder buffer no later than 12 cycles after
its acceptance edge. Once both beats of the next tag in order have been
written, beat 0 is presented on ``client_valid`` within 5 cycles.

3 Registers
===========

3.1 Access
----------

The APB port follows APB3. ``apb_pready`` is 1 in every access phase, so every
access completes without wait states, and it is 0 while the pclk domain is in
reset. Addresses are byte addresses of 32-bit registers, and ``apb_paddr[1:0]``
is ignored. An access to an address not listed in the map completes with
``apb_pslverr`` at 1, reads 0 and changes nothing. Writes to read-only fields
are ignored without an error.

3.2 Register map
----------------

The registers are listed in the following table.

=============  ==============  =====  ===========  =========================================
Address        Name            Type   Reset        Description
=============  ==============  =====  ===========  =========================================
0x000          ``ID``          RO     0x534B5246   Identification
0x004          ``CTRL``        RW     0x00000001   Injection enable and error injection
0x020 + 4k     ``STATUS0-7``   mixed  0x00000000   Sticky flags of stop k, k = 0 to 7
=============  ==============  =====  ===========  =========================================

The fields of ``CTRL`` are listed in the following table.

======  ===============  ======  =================================================
Bits    Field            Reset   Description
======  ===============  ======  =================================================
0       ``INJECT_EN``    1       Slices may inject. At 0, every ``slice_ready`` is 0
15:8    ``ERR_INJECT``   0       Bit k set: stop k corrupts the header check bit of
                                 every beat that it places on a ring
others  reserved         0       Read as 0
======  ===============  ======  =================================================

A write to ``CTRL`` takes effect by the fifth rising edge of ``fclk`` after
the ``pclk`` edge that completes it. From that edge on, ``slice_ready``
follows ``INJECT_EN``, and every beat that a stop places follows
``ERR_INJECT``.

The fields of ``STATUSk`` are listed in the following table. The sticky
flags are held in stop k on fclk and read through synchronizers, so a read
shows a flag up to four pclk cycles after it changes.

======  ===============  ======  ======================================================
Bits    Field            Type    Description
======  ===============  ======  ======================================================
0       ``CHECK_ERROR``  W1C     A flit with wrong check bits left the ring at stop k
1       ``LAP1``         W1C     A flit for stop k passed it once without ejecting
2       ``LAP2``         W1C     A flit for stop k passed it a second time
3       ``LAP3``         W1C     A flit for stop k passed it a third time
8       ``CLEAR_BUSY``   RO      A clear of this register is in progress
others  reserved         RO      Read as 0
======  ===============  ======  ======================================================

The highest lap flag set gives the most laps made by any flit for that stop
since the flags were last cleared.

3.3 Write 1 to clear
--------------------

A write to ``STATUSk`` with any of bits 3:0 at 1 starts a clear of those
flags. The clear crosses into fclk by a four-phase handshake. The pclk side
raises a request and holds the write's mask stable. The fclk side clears the
masked flags in stop k for one cycle on the rising edge of the synchronized
request, and returns the request to pclk as an acknowledge. The pclk side
drops the request on the acknowledge, and the handshake ends when the
acknowledge has fallen. ``CLEAR_BUSY`` is 1 from the write until then.

A flag that is set in the same fclk cycle as its clear stays 1. A flag that is
set in any later cycle stays 1 as well, because the clear lasts one cycle.
A write to ``STATUSk`` while ``CLEAR_BUSY`` is 1 adds its mask to a pending
clear, which starts when the current handshake ends.

4 Resets
========

Both resets are asynchronous inputs. Each is synchronized by two flip-flops
in its own clock domain, and every register uses the result synchronously.

4.1 fclk reset alone
--------------------

The fclk domain enters reset by the fourth rising edge of ``fclk`` after
``frst_n`` falls and leaves it on the fifth rising edge after ``frst_n``
rises. Any low pulse of ``frst_n`` that a rising edge of ``fclk`` samples
gives the whole reset, and a shorter one may be ignored. While the domain is
in reset, ``slice_ready``, ``client_valid`` and ``client_credit_valid`` are
at 0. The reset empties the rings, the injection buffers, the eject queues,
the arrival bits and the drain, and clears the sticky flags and any pending
clear in the stops. The beats held in the fabric are lost. The APB registers
keep their values, and the APB port keeps working.

The slices and the clients share this reset. A slice drops any beat that it
was presenting, and a client starts again from tag 0. A beat may be presented
in the first cycle after the reset ends, and it is accepted as soon as
``slice_ready`` rises.

4.2 pclk reset alone
--------------------

The pclk domain enters reset by the third rising edge of ``pclk`` after
``prst_n`` falls and leaves it by the third rising edge after ``prst_n``
rises. Any low pulse of ``prst_n`` that a rising edge of ``pclk`` samples
gives the whole reset, and a shorter one may be ignored. While the domain is
in reset, ``apb_pready`` is 0. The reset returns ``CTRL`` to its default and
abandons any clear in progress, and leaves the traffic running. Because
``INJECT_EN`` resets to 1, a pclk reset never stops injection that was
enabled. The sticky flags are kept, because they live in the fclk domain. An
APB access may start in the first cycle after the reset ends and completes
normally.

5 Shared resources
==================

The following table gives the outcome wherever requests meet on one
resource. None of these orders is visible at the ports except through
latency.

=============================================  ==========================================================
Requests                                       Outcome
=============================================  ==========================================================
Two or three writers on one reorder bank       The oldest beat first, by age modulo 1024. On equal ages
                                               the clockwise queue, then the counter-clockwise queue,
                                               then the local bypass
Drain read and a writer on one bank            The drain read wins. A write already granted is never
                                               displaced
Eject and inject on one ring slot              Both in the same cycle: the ejected flit leaves and the
                                               waiting beat takes the slot
Passing flit and a waiting beat                The passing flit keeps the slot, and the beat waits
Flit for a full eject queue                    The flit stays on the ring and laps, keeping its age
Beat waiting over 32 cycles for a slot         While any stop has such a beat, every stop without one
                                               pauses injection on that ring. A waiting stop takes the
                                               next free slot, and then pauses like the others
Sticky flag set and cleared in one cycle       The flag stays 1
Beats for one client from several slices       Accepted independently. The client sees tag order
APB access in the first pclk cycle after       Completes normally, with ``CTRL`` at its default
the pclk reset
APB access in the first cycle after the        Completes normally. ``STATUS`` shows the cleared flags
fclk reset                                     within four pclk cycles
=============================================  ==========================================================

6 Partition ports
=================

Each stop is an instance of ``ring_stop``. Its ports are listed in the
following table with the side of the partition that they leave by, in the
partition's own orientation. Every port is synchronous to ``fclk``.

=========================  =====  =====  =====================================================
Port                       Dir    Side   Description
=========================  =====  =====  =====================================================
``cw_in_valid``            in     west   Clockwise flit valid from the upstream neighbour
``cw_in_flit[287:0]``      in     west   Clockwise flit
``cw_out_valid``           out    east   Clockwise flit valid to the downstream neighbour
``cw_out_flit[287:0]``     out    east   Clockwise flit
``ccw_in_valid``           in     east   Counter-clockwise flit valid
``ccw_in_flit[287:0]``     in     east   Counter-clockwise flit
``ccw_out_valid``          out    west   Counter-clockwise flit valid
``ccw_out_flit[287:0]``    out    west   Counter-clockwise flit
``slice_*``                       north  Slice port of section 2.2, one stop wide
``client_*``                      north  Client and credit ports of sections 2.3 and 2.4
``fclk``                   in     south  Ring clock
``rst_n``                  in     south  Synchronized fclk reset, active low
``age[9:0]``               in     south  Timebase value
``cfg_stop_id[2:0]``       in     south  Stop number, tied at the top
``cfg_inject_en``          in     south  Synchronized ``CTRL.INJECT_EN``
``cfg_error_inject``       in     south  Synchronized ``CTRL.ERR_INJECT`` bit of this stop
``cfg_clear[3:0]``         in     south  One-cycle clear of the sticky flags, as ``STATUS[3:0]``
``cfg_pause_cw``           in     south  Pause clockwise injection
``cfg_pause_ccw``          in     south  Pause counter-clockwise injection
``status_flags[3:0]``      out    south  Sticky flags, as ``STATUS[3:0]``
``status_starve_cw``       out    south  A beat has waited over 32 cycles for a clockwise slot
``status_starve_ccw``      out    south  The same for the counter-clockwise ring
``scan_en``                in     south  Scan shift enable
``scan_in[3:0]``           in     south  Scan chain inputs
``scan_out[3:0]``          out    south  Scan chain outputs
=========================  =====  =====  =====================================================

A flit is 288 bits, the data beat in bits 255:0 and the header in bits
287:256. The header fields are listed in the following table, with bit
positions in the header.

==========  ======  ===============================================================
Field       Bits    Meaning
==========  ======  ===============================================================
``dest``    2:0     Destination stop
``tag``     9:3     Client tag
``beat``    10      Beat index
``lap``     12:11   Times the flit has passed its destination, saturating at 3
``age``     22:13   Timebase value when the slice beat was accepted
``check``   31:23   Bit i (i = 0 to 7): even parity of data bits [32i+31:32i].
                    Bit 8: even parity of ``dest``, ``tag``, ``beat`` and ``age``
==========  ======  ===============================================================

Even parity means that the check bit equals the XOR of the bits that it
covers. The lap count is not covered, because it changes on the ring.
