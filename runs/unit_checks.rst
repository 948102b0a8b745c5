Own checks of the FIFO depth and of clock-gate closing
======================================================

Four mutants survived sign-off's testbench because their effect never reaches
the ports in its runs: a bit of the ingest side's decoded count of consumed
packets stuck at 0 (top), a busy term of the bank scheduler or of the tile
control stuck at 1 (top and partition), the ICG's test enable inverted
(partition), and partition 3's gate fed the inverted clock (top). The
interface specification now states when ``ingestK_ready`` falls, and the plan
bounds a gate's closing at 16 core cycles of idle. Two short simulations check
those rules on the RTL, and each has a fault target that applies the mutant
as a patch to a copy of ``rtl/`` and passes only if the check fails there.

What was run
------------

``make ci-unit`` in the working tree on 2026-12-27 (RTL of f32ae49, checks of
9c3dd07), then ``make gate-close gate-close-fault`` again with the phase check
of 27e23b6. Four threads each.

.. code-block:: text

   fill 0 short: ready fell at 63 beats and 30 packets waiting, ... 1 packets read so far (odd)
   fill 1 long: ready fell at 124 beats and 6 packets waiting, ... 30 packets read so far (even)
   3430 beats and 360 packets taken (beat pointer wrapped 13 times, packet count 5 times), 0 errors
   FIFO DEPTH PASS
   16 clock gates found
   reset: idle from 20.337 ns, last gated edge 6 cycles after
   tile: idle from 372.709 ns, last gated edge 0 cycles after
   stalled tile and configuration: idle from 838.523 ns, last gated edge 9 cycles after
   dropped packet: idle from 981.032 ns, last gated edge 10 cycles after
   GATE CLOSE PASS: 16 gates stopped within 16 cycles in 4 idle stretches

.. list-table::
   :header-rows: 1

   * - Check and fault
     - Result
     - Time
   * - ``fifo-depth``, RTL
     - PASS, 14 fills, every short fill stops at 30 packets and every long
       one at 124 beats
     - 8 s
   * - ``fifo-depth-fault``, count bit 0 stuck at 0
     - caught: ``ready low with 60 beats and 29 packets waiting``, 42 errors
     - 10 s
   * - ``gate-close``, RTL
     - PASS, last gated edge 6, 0, 9 and 10 cycles after idle (bound 16)
     - 41 s
   * - ``gate-close-fault``, scheduler busy of partition 0
     - caught: ``u_part0.u_clock_gate still clocked 199 cycles after the
       block went idle``
     - 33 s
   * - tile-control busy
     - caught: all four partition gates still clocked
     - 37 s
   * - test enable inverted at the ICG
     - caught: all 16 gates still clocked (the patch opens every gate, where
       the mutant opened only the partition's own)
     - 37 s
   * - partition 3's gate fed the inverted clock
     - caught: ``u_part3.u_clock_gate rose 722 times off the rising edge of
       clk_core``
     - 37 s

What is not covered
-------------------

Sign-off's testbench is unchanged, so these mutants still survive its
mutants check; the own checks are what catches them. The FIFO check counts a
read at the register file's read enable inside its unit, and a renamed
instance makes it fail to build (reported as not run). The synchronizers
settle at a fixed edge in simulation, so the rule's allowance of one more
edge is never exercised. Which parity of the packets read a short fill starts
from is steered only roughly, and the check fails if any mix of short or
long and odd or even read count is missing. The gate check runs on the RTL
only, not on the netlists, whose gates are copied per leaf cluster, and not
with ``scan_en`` high.
