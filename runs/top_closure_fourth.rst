Top closure, fourth pass: hop slices, crossbar gate, trees, port registers
=========================================================================

The layout of 5e38060 left the top with setup at -18.7 ps at SS over 90
endpoints, the core port registers 43.9 ps from the mean clock arrival (limit
35.45 ps), clock insertion 662.8 ps and skew across levels 133.1 ps (limits 650
and 120 ps), and idle power at 15.2% of full load (limit 15%). This pass read
each cause on that layout, changed the RTL in two places and the flow in five,
and ran the top three times from the stage that changed, at 4 threads. Figures
are at SS unless stated.

Causes read on the layout of 5e38060
------------------------------------

Setup. Five of the 90 misses were inside the hop ``g_hop[2]``, from the read
pointer and the entry flags to the copies of the read pointer that select each
64 bits of the word. The pop was one net from the flags, through the arbiter's
ready, to all three copies, which sat 100 um and more apart. The path took
0.62 ns of logic and wire, and the far copy was clocked 96 ps before the read
pointer. The other classes (the output slices behind ``out0_ready`` and
``out1_ready``, the parsers' slices, the hops into the arbiters' slices, two
link gate enables) missed by 11.3 ps or less. A probe on that layout that
swapped the flops at both ends of every late path to SLVT took the worst slack
from -18.8 to -14.9 ps and the total from -293 to -42 ps (80 flops), which left
only the hop.

Idle power. A walk of every register's clock back to a clock gate or the port
found 13,463 of the top's 19,443 registers on ungated clocks, 5,640 of them in
the crossbar and 4,636 in the link switch. The crossbar's next and head words
(2,216 registers) load every cycle while empty. The LVT region trees of the
third pass also stay on the list: they made the tree builder use 785 buffers
instead of 628.

Port skew. The sign-off ``clocks`` check holds every register that takes data
from a core port or drives one (scan chain ends included) within 35.45 ps of
the mean arrival over all registers. The 11 over were scan chain ends in
``u_status`` and the hops' entries, on early leaves of the region trees.

Changes
-------

* RTL (ac91ac1). Each 64-bit slice of a hop's far entries has its own copy of
  the four entry flags, and pops on its copy of the flags and its copy of the
  read pointer. The copies take the same values as the flags and the pointer
  on every edge. A bounded proof of the hop alone against the hop before the
  change (12 cycles from reset, a 66-bit word) found no difference, and failed
  on a copy with the ready left out of one slice's pop. The crossbar's next and
  head words of each partition have a clock gate, open while a beat is in the
  partition's landing slice or in either register. The testbench passed all 12
  runs, and the workload's windows (sustained rate 99.93%, load and idle
  windows) came out as with the RTL before.
* Region trees back to SLVT (0d0711f).
* The setup rounds of the last stage swap the flops at both ends of a late path
  to SLVT (0d0711f). On the layouts of this pass setup was met before the first
  round, so the step did not run.
* The ingest trunk's two sides each start from a buffer of their own at the
  split (117f85a). One buffer had driven 181 um of wire to both branches, and
  the far branch's input reached 97.3 ps (limit 90 ps).
* A data net over its slew limit whose driver is already the largest is split
  and both halves are held to M6 and M7 (117f85a). On run 1 one such net, from
  a hop's entries in the middle channel across ``u_part2``, ran partly on M4 and
  M5 and reached 139.1 ps (limit 120 ps).
* In the last stage, core port registers more than 30 ps ahead of the mean
  clock arrival, as the flow reads it, get a BUFx2 on their clock pin
  (117f85a). The flow read 51 ps for ``u_status.last_grant[1]`` where sign-off
  read 41 ps on nearly the same layout, hence a bound below sign-off's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - RTL of ac91ac1, SLVT region trees, flop swap step (from synthesis)
     - setup rounds started at +14.0 ps on OpenROAD's extraction. Sign-off
       ``--only slack,clocks,electrical``: slack met at every corner and mode
       (the pending row for setup was then stale); electrical one data pin
       over (``_103612_/B1``, 139.1 ps); clocks port skew 41.2 ps at
       ``u_status.last_grant[1]``, 11 of 1,155 over. Clock targets at SS:
       insertion 623.8 ps, skew across levels 98.5 ps, ``clk_ingest`` slew
       97.3 ps at ``clk_ingest_south_1/A`` (over). Idle power 13.0% (32.672 of
       251.103 mW of cells at TT)
   * - 2
     - ingest trunk split, slow nets held to M6 and M7 (from the clock tree)
     - setup rounds started at +10.7 ps, no data net over its limit. Clock
       targets at SS: insertion 633.8 ps, skew across levels 102.3 ps, clock
       slew 72.9 ps (core) and 64.1 ps (ingest), ingest insertion 485.5 ps
   * - 3
     - early port registers delayed (last stage only)
     - 11 registers delayed; the flow's worst port register then 28.8 ps
       ahead of the mean by its own reading (``u_out1.main_word[38]``). Flow
       gate 0 findings, setup +3.9 ps on the layout tool's extraction and
       +10.7 ps on OpenROAD's
   * - 4
     - the core scan inputs of the top's own chains take 15 ps of hold
       margin in the last stage (3bc7f46; built in a second build folder
       from the database of run 3)
     - the routed repair then repaired hold (the worst had gone to -2.6 ps
       against the margin) and added 400 hold buffers; setup rounds started
       at +10.6 ps. Flat timing passes (below). Sign-off not run on it

Sign-off of run 3
-----------------

The whole sign-off of the top on the layout of run 3 (117f85a), ``signoff run
signoff/oilbird_ctm.toml -j 10 --record``, gave SIGNOFF PASS with 29 checks
(``runs/signoff_oilbird_ctm.txt``). Its DRC read the 376 of 1,880 windows of
the default draw. Before it, the partition's whole sign-off was run again on
the RTL of ac91ac1, which its bench reads, and passed with 28 checks.

::

   slack setup/func/SS | 0.012011 ns (at least 0), u_parser0.packet_dest[1]$_DFFE_PP_/QN to u_parser0.u_slice.main_request[1]$_DFF_P_/D
   slack hold/func/SS | 0.025177 ns (at least 0), u_out1.main_word[74]$_DFFE_PP_/QN to u_out1.main_word[157]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk_core | 0.026527 ns (at most 0.03545), u_out1.main_word[38]$_DFFE_PP_/CLK at 0.5194, mean 0.546; 0 of 1155 port registers over
   ir drop/VDD | 1.9341 % (at most 2), 13.5 mV at u_part3 (324.972, 119.523)
   ir drop/VSS | 1.6239 % (at most 2), 11.4 mV at u_fifo0.u_lo.u_macro (19.246, 373.536)
   mutants all | 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   power total | 537.7 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS oilbird_ctm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Project checks
--------------

On the layout of run 3: clock targets pass at every corner and mode
(insertion 467.9 to 633.8 ps at SS, skew across levels 102.2 ps, clock slew
72.9 ps, ingest insertion 367.4 to 485.5 ps), hold buffers 3.86% of the cell
area, SLVT share 9.58%, idle power 13.0% (32.734 of 250.949 mW of cells at
TT), scan shift passes on all 68 chains, ``make top-equiv`` EQUIVALENT, flow
gate 0 findings. The four-state reset check passes on the RTL of ac91ac1. Flat
timing fails hold at FF by 5.0 ps on two paths, from ``scan_in[52]`` to
``u_link_switch.g_hop[1].u_hop.entry_word[2][152]`` and from ``scan_in[49]``,
while the top alone meets them by 1.0 ps. Flat timing counts the partitions'
registers in the mean clock arrival that the port budgets follow, which moves
the scan inputs' reference earlier. Run 4 gives these inputs 15 ps of hold
margin. Flat timing on run 4 passes at every corner and mode (setup +7.3 ps at
SS, hold +9.7 ps at FF, the partitions' paths -1.4 ps alone as before), but
run 4 was not signed off in this pass, so the signed layout remains run 3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5e38060
     - 117f85a (run 3)
   * - Setup at SS (sign-off)
     - -18.7 ps over 90 endpoints
     - +12.0 ps
   * - Hold (sign-off)
     - met
     - +3.2 ps
   * - Core port registers from the mean
     - 43.9 ps
     - 26.5 ps
   * - Clock insertion at SS
     - 662.8 ps
     - 633.8 ps
   * - Skew across levels at SS
     - 133.1 ps
     - 102.2 ps
   * - Clock slew
     - 77.7 ps
     - 72.9 ps
   * - Idle power
     - 15.21%
     - 13.0%
   * - Hold buffers
     - 2.98%
     - 3.86%
   * - SLVT share
     - 11.2%
     - 9.58%
   * - Flat timing
     - setup -19.0 ps
     - setup +7.3 ps, hold -5.0 ps at FF (run 4: met)
   * - Sign-off
     - 25 passed, slack and clocks open
     - SIGNOFF PASS, 29 checks

Not run in this pass: DRC with another draw, ``make signoff`` from a fresh
checkout, and the sign-off of run 4's layout.
