..
   =============================================================================
   design_review.rst : faults found in the plan and their fixes
   =============================================================================

==========================================
Skomer-NOC ring fabric: design review
==========================================

The following table lists every fault found in the architecture plan before
design work, from its first review (R1 to R12), from a second review of the
amended plan (S1 to S3) and from the reference model's first figures (S4),
with the fix now in the specification (Skomer-NOC ring fabric:
specification) and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1 Drain output buffer too shallow
     - A read takes four cycles from its grant to the output buffer, and an
       entry frees one cycle after the handshake. Two entries carry two beats
       in four cycles (0.5, or 0.67 with ``client_ready`` used
       combinationally), below the 0.7 required.
     - Serious
     - A four-entry output FIFO. A read starts only while the occupancy plus
       the reads in flight is below four.
     - Bench ``+test=ready_high`` (one beat per cycle per client with
       ``client_ready`` at 1) and ``+test=workload``
       (``slowest_client_rate``).
   * - R2 Sticky lap reservation
     - An entry reserved until a lapped flit returns 18 cycles later turns
       fresh flits away while it is free (at depth 1, every flit for that
       queue for a whole lap). Any lapped flit can also take it ahead of one on a
       higher lap, so laps are not bounded.
     - Serious
     - No reservation. Room counts an entry leaving in the same cycle, and a
       one-entry lap buffer takes only flits that have lapped.
     - ``model/ring_messages.m`` (no flit refused with room, none lost), the
       lap figures of ``model/ring_model.py``, and ``most_laps`` in bench
       ``+test=workload`` and ``+test=hotspot``.
   * - R3 Eject depth chosen by size alone
     - The depth nearest 24,000 cells could be 1, estimated above the 0.12
       laps per flit at which the links saturate. The four-hop tie broken by
       source parity loads one queue of each stop to 0.35 and the other to
       0.26.
     - Serious
     - The depth nearest the size is chosen only among depths that meet 0.7
       beats per cycle and two laps in the Python model. The four-hop tie is
       split by beat index, about 0.31 on each queue.
     - ``model/ring_model.py`` at depths 1 to 4, recorded in section 7 of
       the specification, and the first synthesis run.
   * - R4 Injection into a slot freed by ejection
     - With ejection and injection exclusive, each stop finds only 1 - r
       empty slots while the busier ring needs r/2, so r is at most 0.67.
     - Serious
     - A slot is free when stage A is empty or its flit is ejected in the
       same cycle.
     - Bench ``+test=eject_inject`` (eject and inject on one ring in one
       cycle) and ``+test=workload``.
   * - R5 Drain read displacing a granted write
     - With the arrival bit set at the grant and the drain winning the bank
       afterwards, the drain reads beat 1 of tag t before its write and clears
       its bit. The client receives stale data and the beat is lost.
     - Serious
     - Bank access is assigned one cycle ahead, a loaded stage always
       performs its access, and the arrival bit is set on the SRAM write
       edge.
     - ``model/rob_pipeline.m`` and bench ``+test=drain_race`` (beat 1 of the
       tag being drained arrives while the drain waits on its bank).
   * - R6 fclk reset alone with returns pending at a slice
     - A slice holding a beat presents it again after the reset, its arrival
       bits are set, and the restarted client later receives old data for a
       reused tag.
     - Serious
     - Slices and clients share the fclk reset. Pending returns are dropped,
       and the client starts again at tag 0.
     - Bench ``+test=freset`` (reset in mid-traffic, an access in the first
       cycle after it).
   * - R7 Check-error flags across the clock crossing
     - A one-cycle fclk error pulse reaches a pclk flag only about one time in
       eleven, and a flag held as a level in fclk cannot be cleared from
       pclk.
     - Serious
     - The sticky flags live in the stops on fclk, are read through
       synchronizers and are cleared by a synchronized request. A set wins
       over a clear in the same cycle. The clear itself is the handshake of
       S3.
     - Bench ``+test=errors`` (inject, read, clear, inject again, with an
       error in the cycle of the clear).
   * - R8 Gray-coded lap monitor on reset
     - An fclk reset moves the code from 11 to 00 in one edge, and a pclk
       sample can read 10, a false third lap.
     - Minor
     - Three sticky bits per stop (at least one, two and three laps), each
       synchronized alone.
     - Bench ``+test=freset`` (lap flags read in the first pclk cycles after
       the reset).
   * - R9 Shift-mode budget on APB ports
     - A flat 2 ns in shift mode would loosen the APB ports' 4 ns.
     - Minor
     - APB keeps 4 ns in every mode.
     - ``signoff`` sdc check on the routed top (run 17), which passes in both
       modes with the APB ports at 4 ns.
   * - R10 Stop logic area underestimated
     - 18,000 non-flop cells cannot fit in 1,000 um2, so the outline was
       about 5% small and utilization would read 55.6%.
     - Minor
     - The outline is computed from library areas (about 172 x 115 um) and
       set again after the first synthesis.
     - The first placement run and the utilization script.
   * - R11 Hold-buffer estimate
     - The early SRAM clock shrinks from 30 ps at SS to about 17 ps at FF,
       which leaves two hold cells per SRAM input. Turnaround links with no
       upstream crossing wire would make every stop pad its ring inputs.
     - Minor
     - Turnaround registers sit at the upstream end of their column, the top
       pads its own links, and hold cells are planned at about 7% of cell
       area.
     - The hold-buffer area check after routing (``make check-hold-area``),
       which counts the cells of every hold-repair step of the flow, against
       10% of cell area: 2.87% at the stop and 0.44% at the top on runs 79
       and 80.
   * - R12 IR-drop split
     - The SRAM rows beside the spine reach about 2 W/mm2, so the top, not
       the stop, needs most of the 3%.
     - Minor
     - 0.5% for the stop and 2.5% for the top, with the top fed at pad-sized
       bump areas.
     - ``signoff`` ir at both levels (runs 67 and 68, signed off): the stop
       fed at its pins, with every clock buffer and clock gate at an M5 strap
       pair, and the top fed at its bumps, with 0.544 um M7 straps every
       5.4 um over the stops. The drops are given in the project's targets
       table (Skomer-NOC ring fabric, Targets and results).
   * - S1 Through traffic blocks an injector
     - Stage A at a stop can be full in every cycle with flits for further
       stops while a beat there waits for the same ring, so the beat can wait
       forever. After 512 cycles its age would also compare as younger.
     - Serious
     - The anti-starvation pause (specification, section 5.1).
     - Bench ``+test=starve``.
   * - S2 I/O delays without a clock reference
     - With the clock port as reference, a client output has 12 ps left and
       the slice inputs need about 32,000 hold cells at FF.
     - Serious
     - The delays count from the mean clock arrival at the port registers,
       stated in the specification (section 10.6) and handed over for each
       corner.
     - ``signoff`` slack and clocks at both levels (runs 67 and 68, signed
       off), with the flow choosing the reference register on the
       parasitics as sign-off does and padding the stops' input pins, and
       ``make flat-timing``, whose I/O paths miss because the stop's timing
       views leave its own derates out of their checks (sign-off pending
       list). The figures are given in the project's targets table
       (Skomer-NOC ring fabric, Targets and results).
   * - S3 Write-1-to-clear handshake loses or sticks
     - A clear held for as long as the request level is high loses a new
       error that arrives in that time. A clear on the request's rising edge
       that waits for the flag to read 0 leaves the flag stuck when a set
       meets that edge.
     - Serious
     - A one-cycle clear on the synchronized request's rising edge. The
       request returns as the acknowledge and is dropped on it
       (specification, section 4.4).
     - Bench ``+test=errors`` (an error during a clear and in its cycle) and
       ``+test=apb`` (writes while ``CLEAR_BUSY`` is 1).
   * - S4 Two-entry injection buffers
     - The reference model gives at most 0.66 beats per cycle at the slowest
       client at any eject depth, because a beat waiting for a slot fills its
       buffer and ``slice_ready`` stops the slice for every ring.
     - Serious
     - Four-entry injection buffers (``INJECT_DEPTH``), which with eject
       queues three deep give 0.705 to 0.754 in the model under uniform
       returns in random order (specification, section 7).
     - ``model/ring_model.py`` figures (runs/synthesis_depth.rst) and bench
       ``+test=workload``.
