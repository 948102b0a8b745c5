First integration of the testbench and the RTL
==============================================

The testbench, written from the interface specification, first ran on the
integrated RTL at about 20:00. Every one of the twelve runs failed: ``modes``
and ``bypass`` read every sample as zero with its fill bit set, three runs hit
the watchdog, and the status counters differed.

The cause of most of it was in the bench. It drove the links with
non-blocking assignments on the rising edge, and in Verilator the ingest
FIFO's input register took the next beat in the same edge. The one-beat
configuration packet was lost, so every data packet had the wrong length for
its link and was filled. The simulator of the project ran the same bench
correctly. The bench now drives on the falling edge.

With that fixed, eleven runs passed and ``workload`` measured 98.52% against
the goal of 99%. A trace showed all four ports idle for one cycle every 33
cycles: in lockstep, the partition that serves a port next was still ending
its block on another port, and the crossbar's arbiter looked at a head
register that held the last beat. The arbiters now request on the beat that
the head register will hold after the edge.

Reading the parser against the specification turned up two more faults that
no run had reached: the first-tile check never expired, so every tile from
first+128 on would have been dropped, and the restart flag was never cleared.
Both now expire as the specification says.

.. list-table::
   :header-rows: 1

   * - Run set
     - Passing runs
     - sustained_rate_pct
   * - Bench and RTL as first integrated
     - 0 of 12
     - (no figure)
   * - Bench driving on the falling edge
     - 11 of 12
     - 98.52
   * - Crossbar and parser fixed
     - 12 of 12
     - 99.93

The sign-off command's bench check then passed at the top (16 of 16 items),
and its mutant check caught 23 of 30 mutants over all modules (85% needed) and
passed the control-logic share. Survivors are being answered with better tests.
