Pipelining of the top's long hops
=================================

The routed top of commit 225f5b5 missed setup at SS by up to 316 ps on 2,008
endpoints in sign-off (``timing/func/SS/sta.tsv`` of the top's run). Grouped
by start and end, the worst groups were these:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Worst slack
     - Endpoints
   * - ``u_parser2.u_slice``
     - ``u_link_switch.g_part[*].u_middle``
     - -316 ps
     - 263
   * - ``u_link_switch.g_part`` (select, busy)
     - ``u_link_switch.g_part.u_middle``
     - -242 ps
     - 102
   * - ``u_parser3.u_slice``
     - ``u_link_switch.g_part.u_middle``
     - -228 ps
     - 414
   * - ``u_parser1.u_slice``
     - ``u_link_switch.g_part.u_middle``
     - -214 ps
     - 423
   * - ``u_parser1.u_slice``
     - ``u_gate_link1.u_icg/ENA``
     - -199 ps
     - 1
   * - ``u_out0.u_skid``
     - ``u_crossbar.g_port.grant``
     - -187 ps
     - 7
   * - ``u_parser0.u_slice``
     - ``u_parser0.u_slice.entry_word``
     - -147 ps
     - 256
   * - ``u_crossbar.g_part``
     - ``u_crossbar.g_port.grant``
     - -133 ps
     - 7
   * - ``u_link_switch.g_part``
     - ``u_parser3.u_slice.select`` (readies coming back)
     - -113 ps
     - 3
   * - ``u_crossbar.g_part``
     - ``u_crossbar.g_part.head_word_q``
     - -101 ps
     - 41
   * - ``u_out3.u_skid``
     - ``out3_data`` (output port)
     - -48 ps
     - 59

About 150 ps of most of these is skew, because the parsers and output stages
hang behind the top's clock gates, and the clock tree is being rebuilt on its
own for that. The rest is logic at both ends of a long wire. The worst path
leaves ``u_parser2.u_slice.select[0]`` in the south strip, fans out to the
slice's 2:1 output select, crosses to the north strip and passes the
arbiter's and-or of four link words before it reaches the ``u_middle``
entries:

.. code-block:: text

   69.6  974.7 ^ u_parser2.u_slice.select[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   ...   (six buffers of fanout, then the 2:1 select)
   85.3 1488.6 v _087137_/Y (OA331x2_ASAP7_75t_L)
   ...   (six buffers of wire)
   22.4 1709.1 ^ _098352_/Y (OAI22x1_ASAP7_75t_L)
       1709.2   data arrival time
       -273.6   slack (VIOLATED)        (flow's own extraction, -316 ps in sign-off)

The arbiters of ``u_part3`` ended up on the channels' clock tree, between
the strips, because two of their four links came from each strip. In the
crossbar, ``u_part1``'s landing slice sat on the north strip's tree, about
190 ps of wire from the port arbiters, and the request logic after that wire
was nine cells deep (-125 ps to ``g_port[1].grant[2]``). In the parser slice
the entry valid reached the entries' data through the slice's ready, which
also zeroed the data of a fill transfer.

Fix
---

We changed the RTL after the freeze (``rtl/ctm_link_slice.v``,
``rtl/ctm_link_hop.v``, ``rtl/ctm_link_switch.v``, ``rtl/ctm_parser.v``,
``rtl/ctm_crossbar.v``, ``rtl/ctm_out_stage.v``, ``rtl/oilbird_ctm.v``). The
plan describes the result under Pipelining at the top. In short:

* The parser's slice is an output register with a skid register, so its word
  and its ready are flops, and the fill word is formed from the parser's state
  instead of from the slice's ready.
* Each link reaches the other strip through a hop of four entries with a
  credit for each. Word, requests and valid bits go from flops at the sender to
  flops beside the far arbiters, and credits come back from flop to flop, so
  every arbiter picks among local flops.
* A link offers a packet in its own strip only when all its far words have
  been taken, so the packets of one link still enter their partitions in link
  order. The arbiters' round-robin, the packet granularity and the tile window
  are unchanged.
* The crossbar has a next register in front of each head register, and the
  eligibility of both beats for each port is registered with them. The ports'
  tile and sent polarizations reach those terms through registers.
* The output stages are an output register with a skid register, so every
  ``out*`` pin comes from a flop. ``out*_valid`` is a flop that takes the core
  hold a cycle early, so it falls on the same edge as before.
* ``scan_in`` and ``scan_out`` grow to 68 bits: 48 to 65 for 18 core chains
  and 66 and 67 for the ingest chains.

The clock-gate enables are the same functions as before. The slice's valid is
now a flop, so the path to ``u_gate_link1.u_icg/ENA`` loses the read
pointer's select.

.. list-table:: Hops after the change
   :header-rows: 1

   * - Hop
     - Start flop
     - End flop
   * - Link word to the far arbiters
     - ``u_parserK.u_slice.main_word``
     - ``u_link_switch.g_hop[K].u_hop.entry_word``
   * - Link requests to the far arbiters
     - ``u_parserK.u_slice.main_request``
     - ``u_link_switch.g_hop[K].u_hop.entry_request``
   * - Link valid to the far arbiters
     - ``u_link_switch.g_hop[K].u_hop.send_valid``
     - ``u_link_switch.g_hop[K].u_hop.entry_valid``
   * - Credit back to the link
     - ``u_link_switch.g_hop[K].u_hop.credit_return``
     - ``u_link_switch.g_hop[K].u_hop.credit_land``
   * - Parser into its slice
     - ``u_parserK`` state and packet registers
     - ``u_parserK.u_slice.main_word``, ``skid_word``
   * - Crossbar terms to the port arbiters
     - ``u_crossbar.g_part[P].head_request_q``, ``next_request_q``
     - ``u_crossbar.g_port[B].grant``
   * - Port state to the crossbar terms
     - ``u_crossbar.g_port[B].tile_wanted``, ``sent_wanted``
     - ``u_crossbar.g_part[P].head_request_q``, ``next_request_q``
   * - Crossbar into the head register
     - ``u_crossbar.g_part[P].next_word``
     - ``u_crossbar.g_part[P].head_word_q``
   * - Output stage to the pins
     - ``u_outB.main_word``, ``u_outB.out_valid``
     - ``outB_*``

What was run
------------

The testbench was run on the changed RTL twice: with a copy of the committed
testbench whose scan ports were widened to 68 bits, and with ``tb/run_bench.sh``
as it stands in the working tree, which takes the width from the RTL. Both
passed all 12 runs. The sustained rate stayed at 99.93%, and the workload's
tiles were read out one cycle later than with the frozen RTL (tile 5 by cycle
2,136 against 2,135), which is the crossbar's next register. A probe on link 0
gave the same latency to ``u_part0`` as before (2 to 7 cycles) and 7 cycles
instead of 5 for the first packet to ``u_part3`` in the ``modes`` run, whose
map sends every link to the other strip.

Two faults were put into copies of the RTL to see that the testbench reaches
the new logic. A hop with one credit too many failed ``modes`` (a sample of
tile 0 read out as filled) and ``config_change`` (watchdog). Port requests
that ignore the head's load, so that a port waits a cycle at every block
boundary, failed ``workload`` with a sustained rate of 98.52%.

Synthesis of the top alone, in its own folder (``make top-synth
TOP_BUILD=build/rtl_pipe``, with the partition abstract held as it was), and
of the frozen RTL the same way for comparison:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Pipelined RTL
   * - Cells
     - 60,493
     - 67,129
   * - Registers
     - 15,636
     - 19,440
   * - Core-domain flops on the chains
     - 13,840
     - 17,644
   * - Core chains, flops each at most
     - 14, 989
     - 18, 981 (planned)
   * - Worst slack at synthesis (ideal clocks)
     - -148.3 ps
     - -98.0 ps

The README's 59,463 cells come from an earlier synthesis. Synthesis gave the
same three kinds of warning as for the frozen RTL.

Sign-off's function checks on the changed RTL, with the working tree's
testbench, passed:

.. code-block:: text

   signoff run signoff/oilbird_ctm.toml -j 4 --only lock,design,bench --out build/signoff/rtl_pipe_check
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  bench        16 of 16 items passed, 98 s
   figures: bench_sustained_rate_pct=99.93 ...

The four-state reset check (``make reset-xcheck``, released at 12.8 ns) and
the 12 runs in the four-state simulator (``make bench-sim``) passed as well,
each with its output in ``build/rtl_pipe``.

What was not run
----------------

The top was not laid out again, so no figure of timing after placement or
routing exists for the new RTL, and the groups above are not yet shown to
close. The layout flow still names 14 core chains and ports 62 and 63 for
the ingest chains (``flow/top.mk``, ``flow/top/floorplan.tcl``, the scan
constraints and the scan shift check), and the integration notes still give
64 scan bits. Those belong to the layout and verification owners. The message
model was not rerun, because no rule of the arbiters, the tile window or the
order on a link changed. Equivalence of a routed netlist against this RTL,
coverage and mutants were not run.
