..
   =============================================================================
   synthesis_depth.rst : first synthesis and the choice of buffer depths
   =============================================================================

==================================================
Run record: first synthesis and buffer depths
==================================================

1 Result
========

The stop is built with ``INJECT_DEPTH`` = 4 and ``EJECT_DEPTH`` = 2. The
plan's two-entry injection buffers meet the throughput target at no eject
depth, and with four entries the smallest eject depth that the reference
model allows is 2.

2 Reference model
=================

The Python reference model (``model/ring_model.py``, uniform returns from all
slices, 20,000 cycles, seed 1, bypass buffer of two) gave the figures in the
following table. The target is at least 0.7 beats per cycle at the slowest
client and at most two laps. Each run is
``python3 model/ring_model.py --depth D --inject-depth I --cycles 20000 --seed 1``.

=============  ==================  ==================  ==================
Eject depth    Injection depth 2   Injection depth 3   Injection depth 4
=============  ==================  ==================  ==================
1              0.558, 2 laps       0.599, 2 laps       0.623, 2 laps
2              0.624, 2 laps       0.685, 2 laps       0.714, 2 laps
3              0.649, 1 lap        0.717, 1 lap        0.760, 1 lap
4              0.661, 1 lap        0.730, 1 lap        0.773, 1 lap
=============  ==================  ==================  ==================

Seeds 2 and 3 give 0.720 and 0.718 at eject depth 2 and injection depth 4.
The margin there is about 2%.

The cause is the slice port. ``slice_ready`` is a register and cannot depend
on the destination of the next beat, so it is 1 only while all three buffers
have room. With two entries per ring, a ring that finds no free slot for a few
cycles fills its buffer and stops the slice for beats to the other ring and
the bypass as well. Four entries per ring absorb those waits. The cost is
about 1,150 flops per stop.

3 Synthesis
===========

Each eject depth was synthesized with ``flow/synth.tcl`` (Yosys, ASAP7 LVT at
SS, flops of the scan-ready kind) on the RTL of commit a3a570f, with
``INJECT_DEPTH`` = 4. The counts are listed in the following table. The cell
count includes about 3,600 inverters that come from the inverted outputs of
the kit's flops.

=============  ======  ======  ============  ==================
Eject depth    Cells   Flops   Clock gates   Area incl. SRAMs
=============  ======  ======  ============  ==================
1              34,831  7,605   8             10,743 um2
2              36,530  8,159   10            10,972 um2
3              37,987  8,711   12            11,295 um2
4              39,623  9,261   14            11,524 um2
=============  ======  ======  ============  ==================

Before the injection depth was raised, the same script gave 27,064, 28,213,
29,598 and 31,947 cells for eject depths 1 to 4.

The plan sets ``EJECT_DEPTH`` to the allowed depth whose stop comes nearest
24,000 cells. Depths 2, 3 and 4 are allowed with four-entry injection buffers,
and depth 2 is the nearest at 36,530 cells. Every stop is larger than the
plan's 24,000 cells, so the stop estimate in the specification is replaced by
these counts. The limits' planned size of 48,000 cells for the stop still
holds.

4 Not checked
=============

The model figures are for one traffic pattern and a few seeds. The testbench's
workload run on the RTL gave 0.787 beats per cycle and one lap at these depths
(signoff bench run on commit a3a570f).
