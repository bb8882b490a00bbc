..
   =============================================================================
   spec.rst : ring fabric specification, floorplan and clocking
   =============================================================================

==========================================
Skomer-NOC ring fabric: specification
==========================================

1 Design
========

The fabric ``ring_fabric`` returns L2 read data from eight L2 slices to eight
SM-cluster clients. The chip carries four fabrics, one for each quadrant. The
fabric is built in ASAP7 for 1.1 GHz (909 ps at the SS corner, 0.63 V,
100 C). Its ports, registers, flit layout, reset behaviour at the ports and
the outcome of every resource conflict are fixed in the interface document
(Skomer-NOC ring fabric: interface) and are not repeated here.

1.1 Rings and stops
-------------------

Two rings run in opposite directions, clockwise (CW) and counter-clockwise
(CCW), through eight stops. Slice k and client k share stop k. A beat from a
slice is placed on the ring that reaches its destination in fewer hops, leaves
the ring at the destination stop, is written into that stop's reorder buffer
and is delivered to the client in tag order.

Every stop is an instance of the partition ``ring_stop``, which is hardened
once and placed eight times. The two rows of stops are joined at each end by a
turnaround station. The clockwise order is 0, 1, 2, 3, ``u_turn_east``, 4, 5,
6, 7, ``u_turn_west`` and back to 0, and the counter-clockwise ring follows
the same path the other way. A stop delays a passing flit by two cycles and a
turnaround by one, so a full lap takes 8 x 2 + 2 = 18 cycles.

1.2 Top level
-------------

The instances of the top level are listed in the following table.

==============================  ==================  ==============================================
Instance                        Module              Function
==============================  ==================  ==============================================
``u_stop_0`` to ``u_stop_7``    ``ring_stop``       One stop each, numbered as the instance
``u_turn_east``                 ``turnaround``      Joins stop 3 to stop 4, one register per ring
``u_turn_west``                 ``turnaround``      Joins stop 7 to stop 0, one register per ring
``u_timebase``                  ``age_timebase``    Age counter for the flit age stamps
``u_apb_regs``                  ``apb_regs``        APB registers and their clock crossings
``u_inject_pause``              ``inject_pause``    Combines the stops' starve bits into a pause
``u_fclk_reset_sync``           ``sync_2ff``        Synchronizer of ``frst_n``
``u_pclk_reset_sync``           ``sync_2ff``        Synchronizer of ``prst_n``
==============================  ==================  ==============================================

The stops are instantiated with no parameter override, and ``cfg_stop_id`` of
each is tied at the top to its number.

1.3 Size and eject depth
------------------------

The fabric holds 32 SRAM macros, four in each stop. The plan estimated about
24,000 cells for each stop and 11,000 for the top, about 203,000 in all. The
measured sizes at the default ``EJECT_DEPTH`` of 3 with four-entry injection
buffers are listed in the following table, in standard cells without taps,
fillers and SRAMs. Run numbers here and below are those of the run table
(Skomer-NOC ring fabric: runs, section 1).

==========  ===========================  ===========  ===========  ==============
Level       Synthesis                    Placed       Routed       Runs
==========  ===========================  ===========  ===========  ==============
Stop        37,001 (8,848 flops)         39,101       41,764       71, 79
Top         3,266 (1,435 flops)          11,378       14,695       72, 78, 80
Fabric      299,274                      324,186      348,807      Sums
==========  ===========================  ===========  ===========  ==============

The stop's synthesis and placed counts come from run 71 and its routed count
from run 79, and the top's synthesis count from run 72, its placed count
from run 78 and its routed count from run 80.

The stop is about 13,000 cells over the plan, for three reasons. The plan's
two-entry injection buffers cannot reach 0.7 beats per cycle at any eject
depth (section 3.3), and the four-entry buffers add about 1,150 flops and
their multiplexers, 8,300 cells at synthesis (28,213 against 36,530 cells
at depth 2, first synthesis, RTL of run 1). The kit's flops also have an
inverted output only, and the inverters that restore the polarity add about
3,600 cells that the estimate did not count. The default eject depth of 3
gives each eject queue a third entry of 274 flops. The registered south
inputs and the head-register output FIFO of run 3 add about 370 cells more.
Section 13.1 derives the outline from these counts.

The top holds at synthesis only its own logic, the four turnaround registers
(1,156 of its 1,435 flops), the timebase, the APB block, the pause block and
the synchronizers, about 3,300 cells. The plan's 11,000 is close to its placed
count, because placement adds a buffer at every port that switches, the 128
retiming flops of the stop scan chains (section 12), the scan repeaters and
the repair buffers on the long spine and column wires.

The eject queue depth ``EJECT_DEPTH`` moves the size most. It is a parameter
of ``ring_stop`` with a default of 3, and the stop passes it to both eject
queues. A depth from 1 to 4 is allowed when, under uniform returns in request
order and in random order, every run of the Python reference model gives at
least 0.7 beats per cycle at the slowest client and no flit more than two laps
(section 7). With four-entry injection buffers depths 3 and 4 are allowed,
and the default is the allowed depth whose stop comes nearest 24,000 cells,
which is 3. Each step of depth adds about 550 flops and 1,600 cells to a
stop (first synthesis, RTL of run 1), and the table above gives the sizes at
the default. The depth is changed by editing that default only, and no logic
is added or removed to reach a size.

2 Flits
=======

A flit is a 256-bit data beat and a 32-bit header, 288 bits in all, and
travels with a valid bit. The bit layout is given in section 6 of the
interface document. This section gives the rules for the header fields.

2.1 Check bits
--------------

The injector computes the nine check bits of every beat. Bits 0 to 7 are the
even parity of the eight 32-bit data words, and bit 8 is the even parity of
``dest``, ``tag``, ``beat`` and ``age``. The lap count is not covered, because
it changes on the ring.

The eject queue tests the check bits of every flit written into it, in the
FIFO or in the lap buffer. A mismatch sets the stop's ``CHECK_ERROR`` flag
on the edge that writes the flit, and the flit is still delivered. Beats for the local client pass through the
bypass buffer and are never tested.

While ``cfg_error_inject`` of a stop is 1, its injector inverts check bit 8 of
every beat that it places on a ring. Bypass beats are not corrupted. The
error is therefore reported by ``CHECK_ERROR`` at the destination stops of
the corrupted beats, not at the stop that corrupts them.

2.2 Ages
--------

The age of a flit is the value of the stop's registered ``age`` input in the
cycle in which its beat is accepted from the slice. Ages are 10 bits and are
compared modulo 1024. Age a is older than age b when (b - a) mod 1024 lies in
1 to 511, and equal ages are a tie.

The comparison is correct only while every beat is written into its bank
within 511 cycles of its acceptance. Normal traffic stays far inside this
window, and the injection pause of section 5.1 bounds the one wait that could
otherwise grow without limit.

2.3 Lap count
-------------

The lap count is 0 when a beat is placed on a ring. It is incremented,
saturating at 3, each time the flit passes its destination stop without being
ejected. The flit keeps its age while it laps, so it competes as an older
beat once it is ejected.

3 Stop units
============

3.1 Units
---------

The units of a stop are listed in the following table. Each unit is one
module in its own file.

=================================  ==================  ==========================================================
Instance                           Module              Function
=================================  ==================  ==========================================================
``u_slot_cw``, ``u_slot_ccw``      ``ring_slot``       Two ring stages, ejection, injection and lap count
``u_injector``                     ``stop_injector``   Slice port, ring choice, three buffers, check bits, age
                                                       stamp and starve detection
``u_eject_cw``, ``u_eject_ccw``    ``eject_queue``     FIFO of ``EJECT_DEPTH`` entries and a one-entry lap buffer
``u_arbiter``                      ``bank_arbiter``    Assigns each bank's access one cycle ahead
``u_rob``                          ``reorder_buffer``  Four bank stages and SRAMs, 256 arrival bits
``u_drain``                        ``stop_drain``      Reads in tag order, output FIFO, credit return
=================================  ==================  ==========================================================

The SRAMs and clock gates are used only through the wrappers ``sram_64x256``
(around ``fakeram7_64x256``) and ``clock_gate`` (around
``ICGx1_ASAP7_75t_L``).

3.2 Ring slot
-------------

Each ring slot is a pipeline of two registers. Stage A captures the valid bit
and the flit from the ring input port with no logic in front of it. Stage B
drives the ring output port directly. Between the two stages the slot may
eject the flit in stage A and may place a waiting beat. A flit that is not
ejected moves from stage A to stage B, so a passing flit leaves exactly two
cycles after it enters.

A flit in stage A whose ``dest`` equals the stop number is handled by the
first of these rules that applies:

1. It is written into the eject queue if the queue has room. Room counts an
   entry that leaves the queue in the same cycle.
2. It is written into the lap buffer if its lap count is above 0 and the lap
   buffer is empty.
3. It stays on the ring, and its lap count is incremented, saturating at 3.

When a flit for this stop stays on the ring, the stop sets the sticky flag
``LAP1``, ``LAP2`` or ``LAP3`` that matches its lap count after the increment.
A flit that was already at 3 sets ``LAP3`` again.

The slot is free when stage A is empty or its flit is ejected in the same
cycle. A free slot takes the beat at the head of the ring's injection buffer,
if one is waiting and the injection pause does not hold it back (section
5.1). A passing flit always keeps its slot, and the waiting beat waits.

Ejection and injection in the same cycle are the normal case under load. If a
slot could do only one of them in a cycle, a stop would find free only the
1 - r slots that a link load r leaves empty, against about r/2 that it must
fill on the busier ring, which limits r to 0.67.

3.3 Injector
------------

The injector takes at most one beat per cycle from the slice. It computes the
hop count d = (``dest`` - stop number) mod 8 and places the beat in one of
three buffers, as listed in the following table.

=========  ====================================  ==============================================
d          Buffer                                Path
=========  ====================================  ==============================================
0          Bypass                                Straight to the bank arbiter
1 to 3     CW injection                          1 to 3 stops clockwise
4          CW for beat 0, CCW for beat 1         4 stops and one turnaround on either ring
5 to 7     CCW injection                         3 to 1 stops counter-clockwise
=========  ====================================  ==============================================

A beat never takes the longer ring. At d = 4 both rings are equally long, and
the split by beat index loads both eject queues of every stop equally under
uniform traffic (section 6.2).

Each injection buffer holds ``INJECT_DEPTH`` beats (4) and the bypass buffer
two, with their header fields and age stamp. ``INJECT_DEPTH`` is a parameter
of ``ring_stop`` like ``EJECT_DEPTH``. The plan's two entries per ring gave at
most 0.66 beats per cycle in the reference model at any eject depth (section
7), because a beat that waits for a slot stops the slice port for all three
buffers. The head
of each injection buffer waits for a free slot on its ring, and the head of
the bypass buffer is the third writer at the bank arbiter.

``slice_ready`` is driven from registers only, and is 1 while the stop is
out of reset and its register is 1. Its register is loaded with the
registered ``cfg_inject_en`` and the room of each of the three buffers for
the next cycle, so ``slice_ready`` follows ``cfg_inject_en`` on the second
edge after the stop's port. The room is computed from this cycle's pushes
and pops, so the slice can transfer a beat in every cycle while the buffers
drain. All three buffers must have room, because the ring choice of the next
beat is known only when it arrives.

3.4 Eject queue
---------------

Each eject queue is a flop FIFO of ``EJECT_DEPTH`` entries and a one-entry lap
buffer. The lap buffer takes only flits that have lapped at least once, so a
flit laps a second time only when both the FIFO and the lap buffer are full.
No entry is ever held back for a lapped flit. The register of every entry is
clock-gated through a ``clock_gate`` whose enable is the write of that entry.

The queue offers the bank arbiter the older of its FIFO head and the lap
buffer. On equal ages either may go first. An entry leaves when the arbiter
grants it, and the room rule of section 3.2 counts a FIFO entry granted in the
same cycle, so a full FIFO whose head is granted still takes an arriving
flit.

The queue's output multiplexer, 262 bits of address and data towards the bank
stages, is cut into eight slices. Each slice takes its FIFO select from its
own one-hot copy of the read pointer, and its lap-buffer select from its own
register copy of the arbiter's lap grant, loaded one cycle ahead. A copy of
the lap grant differs from the grant itself only when the drain read takes
the grant back, and the bank stages then take no data from the queue, so the
copies change no cycle at the ports. They cut the select nets' fan-out from
262 bits to about 33.

3.5 Bank arbiter
----------------

Each stop has four reorder banks. The CW queue, the CCW queue and the bypass
buffer write to them, and the drain reads from them. The beat that a writer
offers targets bank ``tag[1:0]``.

In every cycle the arbiter assigns each bank's access for the next cycle.
A drain read for the bank wins it. Otherwise the oldest writer that targets
the bank is granted and popped, and on equal ages the order is the CW queue,
the CCW queue and then the bypass buffer. Writers that target different banks
are granted in the same cycle.

A grant loads the bank's input stage at the next edge, and a loaded stage
always performs its access at the edge after that. A granted write is
therefore never displaced by a drain read.

3.6 Reorder buffer
------------------

The reorder buffer holds 128 tags of two beats each. Beat b of tag t is stored
in bank ``t[1:0]`` at address ``{t[6:2], b}``. Each bank is one
``sram_64x256`` behind a registered input stage of address, chip enable,
write enable and write data. The write data register is clock-gated by its
write load.

The arrival bit of tag t and beat b, one of 256 flops, is set at the SRAM
write edge of that beat, the same edge at which the SRAM stores it. A read
that is granted because the bit is set therefore reaches the SRAM after the
write.

The SRAM presents read data after the read edge and keeps it only until the
bank's next access. A write also changes the output, since it returns the old
word. The read data must therefore be captured in the cycle right after the
read edge.

Every beat has a fixed place in the reorder buffer, so a write is never
refused. The eject queues always drain, and the rings cannot deadlock.

3.7 Drain
---------

The drain keeps the next tag in order, which is 0 after reset and wraps from
127 to 0. It never skips a tag. When both arrival bits of that tag are set,
it reads beat 0 and then beat 1 from the tag's bank and clears both bits.

A read takes four cycles from its grant to the output FIFO: the grant, the
bank stage, the SRAM edge and the capture. The FIFO has four entries, and the
drain starts a read only while the FIFO occupancy plus the reads in flight is
below four. ``client_valid`` and the beat are driven from the FIFO head
register.

The drain can issue the read of beat 0 in the cycle right after the SRAM
write edge of the tag's later beat, and a beat that the client takes in the
cycle of an issue counts as gone from the FIFO. The issue is registered
before it reaches the arbiter, so the read is granted its bank in the next
cycle, and a writer of that bank waits in that cycle. When the drain is
waiting for the tag, beat 0 is therefore on ``client_valid`` 4 cycles after
the later write edge.

With ``client_ready`` held at 1, a FIFO entry is reused four cycles after the
grant of the read that filled it, so four entries cover the loop and the
drain sustains one beat per cycle. Two entries would give 0.5 beats per
cycle. The drain read always wins its bank, so writers never slow it. The two
reads of a tag go to one bank in consecutive cycles, and the next tag is in
the next bank.

After the handshake of beat 1 of tag t, ``client_credit_valid`` is 1 for one
cycle, in the next cycle, with ``client_credit_tag`` = t from a register.

3.8 Sticky flags
----------------

The stop holds four sticky flags in registers, ``status_flags[3:0]`` =
{``LAP3``, ``LAP2``, ``LAP1``, ``CHECK_ERROR``}. ``cfg_clear[i]`` clears flag i
for one cycle. A set in the same cycle wins over the clear. Reset clears all
four.

3.9 Stop edges
--------------

Every stop registers ``age`` and each ``cfg_*`` input once at its south edge
and drives each ``status_*`` output from a register. The top registers every
signal that it sends to the stops. Each path between the spine and a stop
thus has a register at both ends and a full cycle for its wire, and every
stop sees the same age in the same cycle.

4 Top-level units
=================

4.1 Turnarounds
---------------

Each turnaround station holds one 289-bit register (valid bit and flit) for
each ring and passes flits unchanged in one cycle. Only the valid bits are
reset. The register of each ring sits at the upstream end of its column
(section 9.1).

4.2 Timebase
------------

The timebase is a 10-bit counter that increments in every ``fclk`` cycle and
is reset to 0. The counter's own register drives the stops' ``age`` inputs,
so the stops' registered age is 0 in the first cycle after the ``fclk``
domain leaves reset.

4.3 APB block
-------------

``u_apb_regs`` holds the registers of section 3 of the interface document. It
runs on ``pclk`` and has an ``fclk`` side for the crossings. ``CTRL``, the
read path and the pclk half of each clear handshake are in ``pclk``. The
crossings are listed in the following table. Every synchronized bit has its
own ``sync_2ff``.

===========================================  ===============  ======  ====================================
Signal                                       Direction        Bits    Scheme
===========================================  ===============  ======  ====================================
``CTRL.INJECT_EN`` to ``cfg_inject_en``      pclk to fclk     1       Level through ``sync_2ff``
``CTRL.ERR_INJECT`` to ``cfg_error_inject``  pclk to fclk     8       Level through ``sync_2ff``
Clear request                                pclk to fclk     8       Level through ``sync_2ff``
Clear mask                                   pclk to fclk     8 x 4   Held data, qualified by the
                                                                      synchronized request
``status_flags``                             fclk to pclk     32      Level through ``sync_2ff``
Clear acknowledge                            fclk to pclk     8       Level through ``sync_2ff``
``frst_n``                                   input to fclk    1       ``u_fclk_reset_sync``
``prst_n``                                   input to pclk    1       ``u_pclk_reset_sync``
===========================================  ===============  ======  ====================================

Each flag is synchronized alone. Flags only rise between clears, so a sample
may lag the stop but never shows a lap that did not occur. The synchronized
levels reach the stops through top registers.

4.4 Clear handshake
-------------------

A write of 1s to bits 3:0 of ``STATUSk`` clears those flags in stop k by a
four-phase handshake:

1. The pclk side loads the mask and then raises the request. The mask stays
   stable until the handshake ends.
2. The fclk side synchronizes the request. On its rising edge it drives
   ``cfg_clear`` of stop k with the mask for exactly one cycle.
3. The synchronized request returns to pclk, through ``sync_2ff``, as the
   acknowledge. The pclk side drops the request when the acknowledge is 1.
4. The handshake ends when the acknowledge has fallen.

The mask needs no synchronizer, because the fclk side samples it only on the
synchronized request's rising edge, at least two ``fclk`` cycles after it
became stable. ``CLEAR_BUSY`` is 1 while the request, the synchronized
acknowledge or a pending mask is set. A write while ``CLEAR_BUSY`` is 1 ORs
its mask into the pending mask. When the request and the acknowledge are both
low, a pending mask is loaded and starts a new handshake. A new request
therefore never rises while an acknowledge is still high.

The clear lasts one cycle so that a flag set during the handshake is kept. A
clear that held its request until the flag read 0 would either lose a new
error that arrived while the request was high, or never finish when a set met
the clear's edge.

5 Special cases
===============

5.1 Starvation and the injection pause
--------------------------------------

Through traffic can keep stage A of one stop full in every cycle with flits
for stops further on, while a beat at that stop waits for the same ring.
Left alone, the beat could wait forever, and after 512 cycles its age would
also compare as younger than new traffic.

Each stop counts, for each ring, the cycles for which the head of that ring's
injection buffer has waited without being placed while the stop was allowed
to inject. The count holds while the stop itself is paused, so a pause never
makes a stop starve. When the count exceeds 32,
the stop sets ``status_starve_cw`` (or ``status_starve_ccw``) from a register.
``u_inject_pause`` ORs the eight stops' starve bits for each ring into a
register that drives ``cfg_pause_cw`` (or ``cfg_pause_ccw``) of every stop.
The pause passes through two registers, the pause register at the top and
the stop's south edge register, before it takes effect, and it lifts the
same two cycles after the last starve bit falls. A stop that is itself starving ignores the
pause, so two starving stops never hold each other off.

A stop that sees the pause on a ring and is not starving on it places no new
beat on that ring. Its ejection, lapping and bypass continue. A starving stop
places its beat in the first free slot, which clears its counter and drops
its starve bit.

While the pause holds, beats enter the ring only at starving stops. The flits
on the ring reach their destinations, whose eject queues drain into the
reorder buffer without refusal, so slots become free and reach every starving
stop. The wait of any beat stays well below the 512 cycles of the age window.

5.2 Reset of the fclk domain alone
----------------------------------

``frst_n`` is synchronized by ``u_fclk_reset_sync``. Its output feeds a
register for the ``rst_n`` port of each stop (``stop_rst_n[k]``), which is
meant to be placed at the stop's pin. Each stop registers ``rst_n`` once more
in a local reset flop and uses that flop's output synchronously.
``slice_ready``, ``client_valid`` and ``client_credit_valid`` are ANDed with
it. The turnarounds (``turn_east_rst_n`` and ``turn_west_rst_n``) and the rest
of the top's fclk logic (``spine_rst_n``) take two register stages to match,
so every fclk register of the fabric is reset and released on the same edge.
There is no asynchronous reset anywhere.

The following table gives the rising edge of ``fclk`` by which each stage
follows ``frst_n``, counted from the change of ``frst_n``. The same counts
hold for a fall and a rise, whatever the low time of ``frst_n``.

=======================================================  ======
Stage                                                    Edge
=======================================================  ======
``u_fclk_reset_sync`` output                             2
Stop ``rst_n`` ports, first stage of the top's branches  3
Stop local reset flops, the three outputs held at 0      4
Second stage of the top's branches                       4
Stop and top fclk registers reset or released            5
=======================================================  ======

The fclk domain is therefore in reset from the fourth edge after ``frst_n``
falls and leaves it on the fifth edge after ``frst_n`` rises. A low pulse
that a single edge samples resets every fclk register on the fifth edge and
releases them all on the sixth, so no beat accepted before it is written
into a reorder buffer after it. The testbench checks that the three outputs
are 0 from the fourth edge after the fall up to the third edge after the
rise.

Only control registers are reset. In the stops these are the valid bits of
both ring stages, the buffer and queue counts, the lap buffer's valid bit, the
wait counters and starve bits, the bank stages' enables, the arrival bits,
the drain's tag counter, FIFO count and reads in flight, the credit pulse and
the sticky flags. At the top they are the turnaround valid bits, the timebase,
the pause register and the fclk side of the clear handshakes. Flit data,
buffer and queue data, bank stage addresses and data, FIFO data and SRAM
contents are not reset, and no valid bit can expose them.

The fclk synchronizers of the APB block have no reset, so a clear handshake
in progress completes, and the APB registers keep their values. The port
behaviour, including the dropped returns and the client restarting at tag 0,
is given in section 4.1 of the interface document.

5.3 Reset of the pclk domain alone
----------------------------------

``prst_n`` is synchronized by ``u_pclk_reset_sync`` and resets the pclk
registers of the APB block. ``CTRL`` returns to 0x00000001, and the request,
pending mask and busy state of every clear are dropped. Traffic continues,
and the sticky flags are kept because they live in the stops.

An acknowledge of an abandoned handshake may still be high when the reset
ends. ``CLEAR_BUSY`` includes the synchronized acknowledge, so a clear written
in the first cycles after the reset is held as pending until that
acknowledge falls. The port behaviour is given in section 4.2 of the
interface document.

6 Performance
=============

6.1 Latency
-----------

The farthest destination is four stops and one turnaround away (d = 4). The
cycles from the acceptance of a beat at the slice port to its bank write at
that stop, without contention, are counted in the following table.

======  ==========================================================
Edge    Event
======  ==========================================================
0       Beat accepted into the injection buffer
1       Flit in stage B of the source stop
2 to 8  Three stops of two cycles and one turnaround of one cycle
9       Flit in stage A of the destination stop
10      Flit in the eject queue
11      Write granted, bank stage loaded
12      SRAM write edge, arrival bit set
======  ==========================================================

The path uses 12 of the 13 cycles allowed, and the spare cycle is kept for
timing. The latency at the client port is given in section 2.5 of the
interface document.

6.2 Throughput
--------------

Under uniform returns every client keeps its 128 tags in use with
``client_ready`` at 1, each tag goes to a slice chosen with equal weight, and
each slice returns its ready beats in request order or in random order, one
in every cycle that ``slice_ready`` allows. The rate and lap figures are
measured over 20,000 cycles after 2,000 cycles of warm-up.

Each slice then sends 1/8 of its beats to each client. On one ring a beat
makes on average (1 + 2 + 3)/8 + 4/16 = 1 hop, so every ring link carries
the per-slice rate r. The loads at the required r = 0.7 beats per cycle are
listed in the following table.

================================  ========  ==================================================
Resource                          Load      Basis
================================  ========  ==================================================
Ring link                         0.70      One hop per accepted beat on each ring
Eject queue, each ring            0.31      7/16 of the client's beats
Bypass buffer                     0.09      1/8 of the client's beats
Reorder bank                      0.35      0.7 writes and 0.7 reads over four banks
Drain                             0.70      One beat per cycle available (section 3.7)
================================  ========  ==================================================

Laps add load to every link. Each ring takes 8 x 0.7 x 7/16 = 2.45 flits per
cycle, and a lap adds eight hops, one on each link. At L laps per flit every
link carries 0.7 + 2.45 L, which reaches 1 at about 0.12 laps per flit. Past
that point the links saturate, injection stalls and the rate falls, so the
eject depth is chosen from the model's lap figures and not from size alone. A
lap takes 18 cycles, so a flit that laps twice stays 36 cycles longer on the
ring, well inside the age window.

The testbench's workload run measures the same two figures on the RTL
(``slowest_client_rate`` and ``most_laps``, the latter from the lap flags).

7 Reference model figures
=========================

The Python reference model gives the figures in the following table for each
eject depth under uniform returns (section 6.2) in request order and in
random order, with four-entry injection buffers and a two-entry bypass
buffer. Each beat is ready at its slice 0 to 20 cycles after its tag is
issued, with equal weight. Each entry is the range over seeds 1 to 8, and
second laps are counted per run in the measured window. The figures come from
``make -C model figures`` at commit 67d6cf0.

=======  =======  ==============  ==============  =====  ============  =======
Depth    Order    Slowest client  Mean rate       Most   Second laps   Allowed
                  rate                            laps   per run
=======  =======  ==============  ==============  =====  ============  =======
1        request  0.617 to 0.624  0.623 to 0.632  2      17 to 34      no
1        random   0.556 to 0.594  0.590 to 0.611  3      46 to 62
2        request  0.715 to 0.725  0.720 to 0.730  2      2 to 5        no
2        random   0.677 to 0.709  0.709 to 0.724  2      5 to 10
3        request  0.757 to 0.764  0.764 to 0.771  2      0 to 2        yes
3        random   0.721 to 0.746  0.753 to 0.767  2      0 to 5
4        request  0.766 to 0.783  0.775 to 0.786  1      0             yes
4        random   0.732 to 0.751  0.771 to 0.779  2      0 to 1
=======  =======  ==============  ==============  =====  ============  =======

Over seeds 1 to 100 (``make -C model laps`` at the same commit) the slowest
client in random order drains 0.656 to 0.713 beats per cycle at depth 2,
below 0.7 in 83 runs, and in one run a flit laps a third time. At depth 3 it
drains 0.705 to 0.754 and at depth 4 0.716 to 0.768, and at both depths no
flit laps more than twice in either order. Depths 3 and 4 are therefore
allowed, and depth 3 holds the rate by 0.7% in its worst run.

With every beat ready when its tag is issued and returned in request order,
over 20,000 cycles with the rates counted from cycle 1000 and seed 1, the
same target gives the figures in the following table.

=======  ======================  ==========
Depth    Slowest client rate     Most laps
=======  ======================  ==========
1        0.621                   2
2        0.720                   2
3        0.765                   2
4        0.767                   1
=======  ======================  ==========

Under that traffic the plan's two-entry injection buffers allow no depth, the
best being 0.653 at depths 3 and 4.

8 Murphi models
===============

Two small Murphi models check the ordering rules of the fabric. ``make model``
runs them outside CI.

The message model ``model/ring_messages.m`` follows flits on a ring through
injection, ejection with the room rule, the lap buffer and lapping, at the
smallest size at which flits collide. A message that a state does not expect
is an error. It checks that no flit is lost or duplicated, that no flit is
refused while its queue has room, that every flit reaches its own stop, and
that the ring cannot deadlock.

The pipeline model ``model/rob_pipeline.m`` follows the bank arbiter, the bank
stages, the arrival bits and the drain cycle by cycle, with all their tables
and only the stalls and bypasses stated in section 3. It checks that no read
returns a beat before its write, that each client sees its tags in order with
beat 0 before beat 1 and one credit for each tag, and that no state deadlocks.

Each counterexample becomes a run of the testbench, and one run is reserved
for them. The sizes of the models and what each leaves out are described with
the models in the model directory.

9 Floorplan
===========

9.1 Top
-------

The top is a rectangle with two rows of four stops around a horizontal spine.
Stops 0 to 3 form the north row, west to east, at R0. Stops 4 to 7 form the
south row, east to west, at R180. Every stop thus has its slice and client
ports on the die edge and its south side on the spine, and stop 4 sits under
stop 3. Plain channels between stops are 12 um at most.

The spine, about 20 um high, holds the timebase, the APB block, the pause
register, the synchronizers, the clock trunk and the scan routing. The
turnaround stations sit in end columns of about 25 um beyond each row end,
where the ring links turn between the rows. Each turnaround register sits at
the upstream end of its column, so the east CW register is beside stop 3, the
east CCW register beside stop 4, the west CW register beside stop 7 and the
west CCW register beside stop 0. The output of each register runs the height
of the column to the next stop.

The slice, client and credit pins sit on the die edge over the stop pins that
they feed. The clock, reset, APB and scan pins enter on the north edge over
the channel between stops 1 and 2 and run down it to the spine. The stops
route on M1 to M6 and the top on M1 to M7, with M1 for pin access only, and
the top's clock keeps to M6 and M7. M8 and M9 carry the top's power grid.
The die is 842.184 x 279.450 um (section 13.3).

9.2 Stop
--------

The stop's die is 189.054 x 126.900 um, with a core of 186.894 x 124.740 um,
1.5:1 along the ring, sized for 52% utilization (section 13.1). Utilization
is the area of standard cells, taps and macros over the core area, measured
after placement of the scan netlist and before clock tree synthesis. It
reads 53.7% there and 55.6% after routing (run 71).

The four SRAMs form one row along the south edge, banks 0 to 3 from west to
east. All signal pins of a macro lie on one 46.8 um edge on M4, and each macro
is placed at R0 or MY so that this edge faces a channel of logic holding that
bank's write stage and read multiplexer. The logic band above the SRAM row,
75.8 um high, holds the CW slot in a 20 um strip at the west edge and the CCW
slot in one at the east edge, each placed against its ring pins. Each bank's
data registers and clock gate are held in the half of its channel that the
bank's pins face and in a strip of rows 14 um high above its own SRAM, the
bank strip. The eject queues, the injector, the arbiter and the drain are
placed freely in the rest of the band, because eject queues held beside
their slots stretched the arbitration path across the band (integration
notes, section 1.3).

Ring ports sit on the west and east sides, slice, client and credit ports on
the north side, and clock, reset, age, configuration, status and scan ports on
the south side, as listed in section 6 of the interface document. Stage B
sits beside stage A, so each ring crosses the stop between stage B and its
output port. That wire is repeated in every stop and gives every ring link
its data delay for hold.

10 Clocking and timing
======================

10.1 Modes and corners
----------------------

The modes are ``func``, in which ``scan_en`` is held at 0, and ``shift``, in
which both clocks run at 10 ns and ``scan_en`` is left free. The shift mode
therefore times the shift paths, the functional paths and the ``scan_en``
tree to every scan flop and clock gate at 10 ns. Setup is timed at SS
(0.63 V, 100 C) and hold at FF, with 5% on-chip variation on cells and nets.
Power and IR drop use TT.

10.2 Clock tree
---------------

``fclk`` is the only clock inside the stops. The top tree runs from the clock
pin down the channel between stops 1 and 2 to the centre of the spine, and
branches along the spine to the south-edge clock pin of every stop and to the
end columns. Ring neighbours share as much of the tree as the topology
allows, so on-chip variation acts on less of their paths. ``pclk`` clocks the
APB block in the spine only.

As built, the trunk runs on M6 and M7 and has four taps along the spine,
each serving the stop pair whose clock pins face each other across it (stops
k and 7 - k), and the outer taps also serve the end columns. Every tap feeds
its stops through a buffer of its own, which the balancing pads to the
latest stop.

The insertion budget at SS is listed in the following table. Section 13.4
derives the totals.

===========================================  ==============================
Segment                                      Budget
===========================================  ==============================
Top clock pin to each stop's clock pin       220 ps, matched within 10 ps
Stop clock pin to its flops                  200 ps, within 20 ps
Stop clock pin to its SRAM clock pins        30 ps earlier than its flops
Top clock pin to top flops                   Matched to the stops' mean
Insertion, any flop or macro clock pin       About 420 ps (595 ps allowed)
Skew over all stops and the top              About 70 ps (100 ps allowed)
===========================================  ==============================

The flat clock check (``make clock-figures``) measures the late arrivals on
the routed stop inside the routed top, on extracted parasitics at SS and FF.
Its figures are given in the project's targets table (Skomer-NOC ring
fabric, Targets and results), and each miss stands on the sign-off pending
list.

The hand-off gives each stop's clock-latency target from its clock pin, the
top tree's measured arrival at every stop's clock pin, and the mean arrival at
the port registers for each corner (section 10.6).

10.3 SRAM clock
---------------

The SRAM clock pins are clocked 30 ps before the stop's flops. This gives the
read path 30 ps and meets part of the macros' 50 ps hold time. At FF the
advance shrinks to about 17 ps, so each SRAM input still needs about two hold
cells, sized with FF delays. The macros have only a typical timing view, so
these figures are estimates, and their setup paths carry 10% derate.

The clock-tree script feeds each SRAM clock pin from the tree net whose
arrival comes nearest 30 ps ahead of the flops on the tree's estimate. The
flat clock check measures the routed advance (section 10.2), and the hold
repair covers any difference at the SRAM inputs.

10.4 Hold on ring links
-----------------------

A ring link runs from stage B of one stop to stage A of the next with no
logic, so it is hold-critical at FF. Its data delay comes from the crossing
wire inside the upstream stop. The remainder of the hold budget (section
13.5) is padded at the stage A inputs, which feed nothing but stage A, so hold
padding never lengthens the slot logic between stage A and stage B.

The turnaround links get their delay from the column run and any padding at
the top. The stop's input budget is set by the stop-to-stop link, and no stop
pays for the turnarounds.

The padding at the stage A inputs is set by the stop's own constraints
rather than by the link (section 13.5). The flat timing check
(``make flat-timing``) times every link at FF, and its results are given in
the project's targets table (Skomer-NOC ring fabric, Targets and results).

10.5 Setup
----------

Setup at SS counts 27 ps of uncertainty, the derates of sections 10.1 and
10.3, scan flops and clock gates. Hold counts 8 ps of uncertainty. The RTL is
pipelined for 909 ps at SS, about 20 to 25 gate levels per cycle. The paths
expected to bind were the bank write path (three 288-bit writers into four
macros), the SRAM read path through the read multiplexer, and the
gated-clock enables of the eject queues.

Sign-off judges setup and hold at each level, and the flat timing check the
paths between the levels. Their figures are given in the project's targets
table (Skomer-NOC ring fabric, Targets and results).

10.6 Top I/O budgets
--------------------

The I/O budgets of the top are listed in the following table. Minimum delays
are 0.

=====================================================  ==========  ===========  =========
Ports                                                  Kind        ``func``     ``shift``
=====================================================  ==========  ===========  =========
``slice_valid``, ``slice_dest``, ``slice_tag``,        Input       360 ps       2 ns
``slice_beat``, ``slice_data``
``slice_ready``                                        Output      450 ps       2 ns
``client_valid``, ``client_tag``, ``client_beat``,     Output      450 ps       2 ns
``client_data``
``client_ready``                                       Input       450 ps       2 ns
``client_credit_valid``, ``client_credit_tag``         Output      410 ps       2 ns
``apb_*``                                              Both        4 ns         4 ns
Every other port                                       Both        450 ps       2 ns
=====================================================  ==========  ===========  =========

These delays count from the mean clock arrival at the fabric's own port
registers, the registers that capture an input port or drive an output port.
The external flops are taken to be clocked at that same latency. The hand-off
gives this mean arrival for each clock and corner, and integration must clock
the external flops to match it.

With the clock pin as reference instead, the 420 ps of insertion would count
against every path. A client output would keep 909 - 27 - 450 - 420 = 12 ps,
and the slice inputs would need about 32,000 hold cells at FF.

10.7 Partition budgets
----------------------

The port budgets of ``ring_stop`` are derived from the placed stop. One set
must hold in all eight placed contexts, including both turnarounds and the
rotated row. The budgets and their derivation are given in section 2 of the
integration notes, and the budget-contexts check (``make budget-contexts``)
times them in the eight contexts of the flat design. Its results are given
in the project's targets table (Skomer-NOC ring fabric, Targets and
results), and each miss stands on the sign-off pending list.

11 Power and IR drop
====================

The static IR drop may reach 3% of the 0.7 V TT supply on each rail. The
drops of the two levels add, so the limit is split between them, 0.5% for
the stop and 2.5% for the top. They add because the top's analysis takes
each stop as a block that draws its power through its M6 supply pins and
measures the drop at those pins, while the stop's own analysis takes its
pins as ideal supplies. The top carries every stop's current across the
die from the bumps, so it takes most of the limit, and it is fed at
pad-sized bump areas rather than single points.

Each reorder macro is taken at 5 mW, as the requirement assumes. On the
testbench's workload at TT a stop draws 63.2 mW (run 5), 32.5 mW of it in
its four SRAMs, which add the internal power of their Liberty view to the
5 mW. The SRAM row of a stop (about 189 x 50 um) then reaches about
3.4 W/mm2, and the eight rows lie beside the spine. The fabric draws 525 mW,
505.7 mW of it in the stops, so each rail carries about 750 mA (run 9).

The stop grid uses the M1 and M2 rails with M5 and M6 straps, crosses the
SRAMs' M4 power pins on M5, and has the M6 straps as its pins. The top joins
them through M7 straps from an M8 and M9 mesh fed at 204 modelled bump sites.
The grid and the feed points are described in section 3.4 of the
integration notes.

The shares are listed in the following table, with the drop that each allows
on the 0.7 V supply.

==========  =======  ==========
Level       Share    Allowed
==========  =======  ==========
Stop        0.5%     3.5 mV
Top         2.5%     17.5 mV
Total       3.0%     21 mV
==========  =======  ==========

Sign-off's ir check judges each level against its share on each rail, and
the measured drops are given in the project's targets table (Skomer-NOC ring
fabric, Targets and results).

12 Scan and threshold voltage
=============================

Scan is full. Every flop is replaced after synthesis by the scan flop
(``SDFH``) of the same drive and Vt, with its scan enable on ``scan_en``, and
every clock gate has its test enable on ``scan_en``. The RTL has the scan
ports and ties ``scan_out`` to 0. The chains are stitched after global
placement in placement order, and shift runs at 100 MHz.

Each stop has four chains of 2,212 flops. The flops are cut into four strips
of equal count from west to east, and each chain starts at its ``scan_in`` pin
on the south edge and runs north through bands of twenty rows, each band in
the other direction from the one before. At the top, each stop chain passes
through two retiming flops at each end, one at the foot of the channel between
stops 1 and 2 and one in the spine beside the stop's pin, so no scan path runs
from a port to a far stop in one cycle. The top's own flops form one chain for
each clock. The 34 chains at the fabric's ports are listed in the following
table.

==========  ============================  ======  ==============================================
Chains      Ports                         Flops   Content
==========  ============================  ======  ==============================================
0 to 31     ``scan_in[4s + i]``,          2,216   Chain i of stop s and its four retiming
            ``scan_out[4s + i]``                  flops
32          ``scan_in[32]``,              1,258   Every ``fclk`` flop of the top
            ``scan_out[32]``
33          ``scan_in[33]``,              177     Every ``pclk`` flop of the top
            ``scan_out[33]``
==========  ============================  ======  ==============================================

The first stage of every synchronizer shifts straight into its own second
stage, so no first stage feeds another flop or ends a chain. The longest
chain takes 2,216 shift cycles, 22.2 us at 100 MHz. The scan shift
simulation shifts through every chain of the routed stop and of the routed
top with that stop, where the chains hold all 72,347 flops of the fabric.
Its results are given in the project's own-checks table (Skomer-NOC ring
fabric, Own checks).

Flip-flops and clock buffers are LVT. The repair may use SLVT only for the
endpoints that LVT leaves failing, and SLVT is kept to at most 28% of cells.
On the routed stop, a clock buffer above port registers that lie late
against the mean clock arrival may take its SLVT twin as well, which keeps
its outline and wires. The SLVT shares of both levels are given in the
project's own-checks table.

13 Derivation of sizes and margins
==================================

13.1 Stop area and outline
--------------------------

The first estimate of the stop area is listed in the following table. Scan
flops are ``SDFHx1`` at 0.3645 um2, other cells average 0.087 um2, and each
macro is 33.25 x 46.8 um.

=====================  ========  ===========
Item                   Count     Area (um2)
=====================  ========  ===========
Scan flops             6,500     2,370
Other cells            17,500    1,520
Taps                             110
SRAM macros            4         6,220
Total                            10,220
Core at 52%                      19,700
=====================  ========  ===========

At 1.5:1 along the ring, 19,700 um2 gives a core of about 172 x 115 um.

The flops of the synthesized stop at ``EJECT_DEPTH`` = 3 (run 71) are
counted unit by unit in the following table, to check the estimate. Each
eject queue holds ``EJECT_DEPTH`` entries and one lap-buffer entry.

=========================  ======  ============================================
Unit                       Flops   Basis
=========================  ======  ============================================
Ring slots                 1,220   2 rings x (2 stages x 289 + 8 select
                                   copies x 4)
Injector                   2,881   (2 x 4 + 2) beats x 286, and control
Eject queues               2,270   2 queues x (3 + 1) entries x 274, and
                                   control
Reorder buffer             1,334   4 bank stages x (256 + 6 + 2), 128 tags x 2
                                   arrival bits, and control
Bank arbiter               26      Grants and selects
Drain                      1,101   4 entries x 264, tag counter and reads
Edge and flag registers    16      South inputs, local reset, sticky flags
Total                      8,848
=========================  ======  ============================================

The netlist has 8,848 flops in 37,001 cells. The estimate's 6,500 flops were
short by the deeper injection buffers and eject queues, and the other cells
are about 28,150 against 17,500 (section 1.3). The outline is therefore set
from the synthesized netlist and not from this estimate.

The floorplan script computes the outline from the scan netlist on every run.
Its figures for the netlist of run 71 are listed in the following table.

=================================  ===========
Item                               Area (um2)
=================================  ===========
Standard cells, scan netlist       5,803.8
Taps, 2,644 estimated              77.1
SRAM macros, 4                     6,224.4
Total                              12,105.3
Core at 52%                        23,279.4
=================================  ===========

At 1.5:1 along the ring, with the height rounded to an even number of rows
and the width to whole sites, the core is 186.894 x 124.740 um. A margin of
1.08 um on every side gives a die of 189.054 x 126.900 um (23,991.0 um2),
against the sign-off goal of 24,230 um2, which leaves 1% for site and row
rounding. After placement the repair buffers
raise the standard cells to 6,220.6 um2, and utilization reads 53.7%
(run 71).

13.2 Stop pins
--------------

The pins of the stop are counted against its edges in the following table,
as the floorplan script places them. The placed stop of run 71 has the
same counts, layers and pitches.

========  ======  =====  ==========  ============================================
Side      Pins    Layer  Pitch (um)  Edge used
========  ======  =====  ==========  ============================================
West      578     M4     0.096       55.5 um, from 2 um below the top of the 75.8 um logic band
East      578     M4     0.096       55.5 um, from 2 um below the top of the 75.8 um logic band
North     543     M3     0.324       175.6 um of the 186.9 um core width
South     38      M3     0.288       The two bank channels and the middle gap
Supply    2       M6     5.4         23 VDD and 24 VSS straps across the core
========  ======  =====  ==========  ============================================

A pin on the west or east side is reached by a horizontal wire, and one on
the north or south side by a vertical wire, so each side takes a layer of
that preferred direction. In ASAP7, M2, M4 and M6 run horizontally and M3,
M5 and M7 vertically. M1 and M2 carry the cell rails and pin access. M5 and M6
carry the stop's supply straps every 5.4 um, and the M6 straps are also its
supply pins, which the top's M7 straps join through via arrays. The ring
pins therefore take M4 and the north and south pins M3, the lowest free
layer of each direction. The plan's M6 for ring pins and M5 for north pins
would have put signal pins among the straps.

The ring pins stand on every second M4 track, and a flit bit leaves on the
east at the height at which it enters on the west. They stand at the top of
the logic band rather than centred on it. Centred, the counter-clockwise
pins began at the height of bank 3's register strip, the rows above bank
3's SRAM that hold its data registers and clock gate (section 9.2), and
the counter-clockwise slot, which is placed against its pins, was then
packed into the rows above the strip, where the detailed route of run 52
stalled. Raised, both rings' pins lie above the bank strips: the
counter-clockwise pins from 68.4 to 96.1 um and the clockwise pins from
96.2 to 123.8 um above the die's lower edge. The top's links then cross
each 12 um channel on M4 in a straight line in both rows, and the
slice and client pins of the top stand on the M3 track of the stop pin that
they feed. The top's clock runs on M6 and M7 and its mesh on M8 and M9,
above the layers of the stops' signal pins. The north pitch of nine M3
tracks spreads the 543 north pins over the core width, which leaves room
for the port buffers under each pin at the top (integration notes, section
3.3).

13.3 Die size
-------------

The die is built up from the stop outline in the following table. The
floorplan script reads the stop's abstract and derives these sizes on every
run, snapped to the site (0.054 um) and the row (0.270 um).

===============================  =============================  ===========
Direction                        Parts                          Length (um)
===============================  =============================  ===========
Along the rows                   4 stops x 189.054              756.216
                                 3 channels x 11.988            35.964
                                 2 end columns x 25.002         50.004
                                 Total                          842.184
Across the rows                  2 stops x 126.900              253.800
                                 Spine                          20.250
                                 2 edge bands x 2.160           4.320
                                 2 margins x 0.540              1.080
                                 Total                          279.450
===============================  =============================  ===========

The channel is the widest whole number of sites within 12 um, and the end
column and the spine are 25 um and 20 um rounded up to whole sites and rows.
Each edge band of eight rows holds the port buffers between a row of stops
and the die edge, and the margin of two rows outside the core lets the
outermost rails reach the M5 straps. The die of 235,348.3 um2 (run 72)
stands against the sign-off goal of 237,700 um2, which leaves 1% for site and
row rounding. The plan's 800 x 270 um grew with the stop outline.

13.4 Clock budget
-----------------

The insertion is 220 ps to a stop's clock pin plus 200 ps inside the stop,
about 420 ps, which leaves 175 ps of the 595 ps allowed. The skew adds up as
listed in the following table.

============================================  ========
Contribution                                  Budget
============================================  ========
Mismatch between stop clock pins              10 ps
Spread of the flops inside a stop             20 ps
SRAM clock pins ahead of the flops            30 ps
Top flops matched to the stops' flops         10 ps
Total                                         70 ps
============================================  ========

The budget leaves 30 ps of the 100 ps allowed. As built the contributions
overlap and do not add, so the flat clock check measures insertion and skew
as a whole (section 10.2).

13.5 Hold budget of a ring link
-------------------------------

The hold budget of a link between two stops at FF is listed in the following
table. The flops' own clock-to-output delay and hold time are taken from the
FF library when the padding is sized.

============================================  ========
Item                                          Delay
============================================  ========
Arrival mismatch between the two stops        10 ps
Skew inside a stop                            20 ps
Derate on the uncommon part of the tree       30 ps
Hold uncertainty                              8 ps
Needed                                        68 ps
Crossing wire inside the upstream stop        45 ps
Padding at the stage A inputs                 23 ps
============================================  ========

A hold cell (``HB1xp67``) adds about 10 to 14 ps at FF, so each ring input
takes about two cells.

As built, the stop's constraints count every input delay from the mean clock
arrival at its registers, and the 5% derates act on the whole latency of the
launching and capturing registers with no common path. Once the clock tree
was built, every input path of the stop therefore missed hold by 40 to 60 ps
before repair (run 4). The repair pads them with the kit's delay cells, of
which ``HB4xp67`` gives about 29 ps at FF. The flat timing check times every
link at FF (section 10.4).

13.6 Hold cells
---------------

Each stop has 578 ring inputs and 4 x 264 SRAM inputs, each taking about two
hold cells. These 3,270 cells at 0.058 um2 come to about 190 um2, about 5% of
the stop's cell area. Hold cells are planned at about 7% of cell area, against
the 10% allowed, which leaves room for the top's own links.

As built the stop pads its inputs for the reason given in section 13.5.
The hold-buffer area check (``make check-hold-area``) measures the share of
both levels, and its results are given in the project's own-checks table.
