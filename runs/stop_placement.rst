..
   =============================================================================
   stop_placement.rst : first placements of ring_stop
   =============================================================================

==========================================
Run record: first placements of ring_stop
==========================================

1 Run 1
=======

``make stop-place`` on the RTL of commit a3a570f placed the stop at 53.6%
utilization with a worst setup slack of -2.8 ps at SS (ideal clocks, scan
flops and clock gates in, 5% derate, 27 ps uncertainty). The three failing
endpoints were client data outputs. The worst path, from the placement
report:

.. code-block:: text

   Startpoint: u_drain/_09906_ (rising edge-triggered flip-flop clocked by fclk)
   Endpoint: client_data[34] (output port clocked by fclk)
     60.0   60.0 ^ u_drain/_09906_/QN (SDFHx1_ASAP7_75t_L)
     36.4  119.7 v u_drain/place4833/Y (BUFx6f_ASAP7_75t_L)
     90.7  210.4 v u_drain/place4832/Y (BUFx3_ASAP7_75t_L)
     67.0  277.4 v u_drain/_07145_/Y (OA211x2_ASAP7_75t_L)
     39.3  316.7 v u_drain/_07146_/Y (AO21x1_ASAP7_75t_L)
                 -480.0  402.0   output external delay

The start is the read pointer of the drain's output FIFO. It fans out to all
264 bits of a 4:1 read multiplexer, so each output pays a buffer tree and two
logic levels before the port's 480 ps budget. The placement report also
showed that the stop used ``rst_n`` and the ``cfg_*`` inputs without
registering them at its edge, so the spine's wires and the reset fan-out
shared one cycle (+24 ps on ``cfg_pause_ccw`` to ``slice_ready``).

2 Fix
=====

The output FIFO now keeps its head in a register that refills from the tail
or straight from a push (``head_register_fifo``), so ``client_data`` leaves a
flop with no logic. The stop registers ``rst_n`` and every ``cfg_*`` input at
its south edge, and gates the three outputs that must drop in reset with the
local reset register so that the port's entry latency is unchanged. The
testbench passed all twelve runs after the change.

3 Result
========

The figures before and after are listed in the following table.

========================  ===========  ===========
Figure                    Run 1        Run 3
========================  ===========  ===========
RTL commit                a3a570f      2f9e4db
WNS at SS                 -2.8 ps      +21.8 ps
TNS at SS                 -4.2 ps      0.0 ps
Utilization               53.6%        53.3%
Worst path                FIFO read    ``slice_dest`` to the CW
                          pointer to   injection buffer's write
                          client_data  enables
========================  ===========  ===========

The SRAM has only a typical view, so the slack of paths through it is an
estimate. Hold, routing and the clock tree were not run.
