Partition placement at full size
================================

We took ``ctm_partition`` at LANES = 8 from synthesis through placement at
709 ps with scan flops, the root clock gate, 5% derates and 21 ps of setup
uncertainty, clocks ideal. The first runs (RTL of 19:00 to 19:10) placed and
met timing, and the floorplan check found one miss: 8,405 flops did not fit
the eight scan chains of at most 1,000 flops that the first interface gave the
partition.

.. code-block:: text

   chain 0: 1051 flops, scan_in[0] to scan_out[0]
   ...
   MISS chain 0 has 1051 flops, more than 1000

The partition now has twelve scan ports (the interface specification, section
Test mode), and the chains came out at 701 flops. The flow gate then found the
1,184 buffers that the placement script puts in front of the macro inputs with
their supply pins on no net, because they are made after the last
``global_connect``. A ``global_connect`` after them mended it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 19:10, 8 chains
     - 20:30, 12 chains
   * - Cells after synthesis
     - 37,504
     - 39,507
   * - Registers
     - 8,405
     - 8,405
   * - Die
     - 197.7 x 142.6 um
     - 197.7 x 142.6 um
   * - Utilization, placed
     - 69.4%
     - 69%
   * - WNS / TNS at SS
     - +10.9 ps / 0
     - +0.3 ps / 0
   * - Data nets over 85 ps / 90 ps
     - 0 / 0
     - 1 / 1 (91.9 ps)
   * - Longest chain
     - 1,051
     - 701
   * - Floorplan check
     - 1 miss
     - all targets met

The synthesized count is 39,507 cells against the plan's 62,000. LANES = 4
would give about 32,000 by the partition's own trial synthesis, so LANES
stays at 8, which is nearest the plan. The worst path runs from the
``out_ready`` pin into the enables of the output queue (400 ps outside, 11
cell levels inside). The one data net over 90 ps is left for the repair after
the clock tree.

Not run: clock tree, routing, hold repair, and sign-off beyond ``--early``.
The early run (lock, placement taps, exceptions, constrained, sdc) passed all
but ``sdc``, which wanted the partition's port budget in the shift mode too;
the configuration now gives it in both modes.
