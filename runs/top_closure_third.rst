Top closure, third pass: trunk, regfile clocks, M7 grid, idle trees, hold buffers
===================================================================================

The layout of 0f33794 left six classes open at the top: setup (-15.7 ps at SS
over 59 endpoints), the VSS drop (2.38%), the core port registers' skew
(43.6 ps), the clock-tree slew at ``clk_trunk_up_2/A`` (97.3 ps), the insertion
delay at ``u_fifo1.u_lo``'s read clock (669.4 ps) and the idle power (15.04%).
This pass read the cause of each on that layout, tried the fixes on copies
where a copy could answer, and put the ones that held into the flow. Every top
run rebuilt from the stage that changed, at 4 threads, on the partition of the
committed flow. Figures are at SS unless stated.

Causes read on the layout of 0f33794
------------------------------------

Trunk slew. The trunk's two segments up the middle channel are 98 um each.
The router wrote every trunk wire at the least width (its log: wide rules on
M2 to M7 keep the least width, and 0.064 um is not in M6's and M7's width
table), so the non-default rule had no effect, and the second segment, with
29 fF against the first one's 22 fF, reached 97 ps.

Regfile read clock. ``u_fifo1.u_lo``'s read clock is gated by a link clock
gate. Since the leaf clusters grew to 48 registers, the gate copy that took the
regfile drove a two-level tree of its own, and the read clock arrived 669 ps
after the port, 116 ps after the mean.

VSS drop. The worst nodes were the four regfiles at each west corner
(16.7 mV at ``u_fifo0.u_lo`` and ``u_fifo2.u_lo``). No VSS M7 strap crossed
them: the straps stood 1 um outside each macro, so their current ran sideways
through the three 0.288 um M6 straps over them.

Port skew. Tracing each port through buffers on the routed netlist put the
worst core port registers at the scan chains' ends:
``u_parser0.u_slice.main_word[131]`` drives ``scan_out[61]``, and the next
three (``u_status.stale_q[24]`` at ``scan_in[59]``,
``u_parser0.u_slice.main_word[136]`` at ``scan_out[60]`` and
``u_parser1.packet_dest[0]`` at ``scan_out[64]``) are chain ends too. They are
clocked like the rest of the top, about 45 ps ahead of the out-port registers,
which make most of the 1,155 and sit one gate copy deeper.

Idle power. The power run on a copy of the netlist with cells swapped, on the
same SPEF and activity, read 14.93% with the region trees' buffers (clock tree
buffers, region roots and regfile clock buffers) in LVT, 14.90% with the trunk
too, and 14.98% with the leaf buffers alone, against 15.04%.

Drop probes
-----------

Sign-off's own drop script (the VSS and VDD scripts of its last run) was run on
copies of that run's layout with the grid taken out and drawn again with
other settings. These are probes, not sign-off figures; the first row
reproduces sign-off's 2.38% to a hundredth.

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS drop
     - VDD drop
   * - as built (M6 0.288 um and M7 0.544 um, both every 10.8 um)
     - 2.39%
     - 1.94% (sign-off)
   * - M6 0.416 um
     - 2.02%
     -
   * - M6 0.544 um
     - 1.78%
     -
   * - M6 0.160 um every 5.4 um
     - 2.01%
     -
   * - M6 every 7.2 um
     - 1.90%
     - 1.94%
   * - M6 every 5.4 um
     - 1.42%
     - 1.94%
   * - M7 every 5.4 um
     - 1.62%
     - 1.93%
   * - M6 and M7 straps in the regfiles' own grid
     - no result: the drop script found the regfiles' VSS pins unconnected
     -

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 10
     - trunk root 15 um up the channel (two 90 um segments); a gate copy of its
       own for each gated regfile clock pin; M6 every 5.4 um; parsers' output
       slices one LVT delay buffer later; chain ends more than 20 ps early at
       the clock tree stage delayed
     - clock slew 75.4 ps and regfile lag 90.1 ps, both met; insertion
       668.8 ps and skew across levels 130.9 ps at the delayed parser slices;
       no chain end was 20 ps early at the clock tree stage, so none was
       delayed. Sign-off setup -35.2 ps over about 700 endpoints: five hold
       buffers on ``out2_ready`` (150 ps) whose hold slack was then 56 ps at
       FF, the hops 30 ps slower than before, the parser slices -24 ps.
       The slice delay and the chain-end step were taken out
   * - grid trials to global route
     - the flow of run 10 without the slice delay, with M6 every 7.2 um, or
       M7 every 5.4 um and M6 as before
     - M6 every 7.2 um: 7 overflowed edges, worst slack -34.1 ps (TNS
       -0.72 ns); M7 every 5.4 um: 8 edges, -12.2 ps (TNS -0.02 ns). Denser
       M6 takes tracks from the hops, so the grid has M7 every 5.4 um
   * - 11
     - M7 every 5.4 um; region trees in LVT; the setup rounds take out hold
       buffers on late paths whose hold slack stays 30 ps or more without
       them
     - global route 14 edges, -34.7 ps; setup rounds -25.7, -14.6, -14.6,
       -14.6 ps (4 hold buffers taken out). Clock targets: insertion 653.0 ps
       at ``u_link_switch.g_part[0].u_middle`` (limit 650), clock slew
       84.6 ps, skew across levels 105.7 ps, regfile lag 92.0 ps. Sign-off
       setup -14.3 ps over 83 endpoints (0.37 ns in all), hold -2.5 ps at FF
       at ``scan_in[66]``, one data net at 142 ps (limit 120) whose driver
       was already a BUFx24
   * - 12
     - the ingest clock's scan inputs take the ingest inputs' 15 ps hold
       margin in the last stage; a data net over its slew limit whose driver
       is the largest gets a buffer halfway to its loads (last stage only)
     - setup rounds -25.7, -14.6, -14.6, -16.9 ps. The halfway buffers of the
       two nets that cross partition 2 from the south strip to the middle
       channel were legalized back to the strip, and the nets stayed at 130
       and 131 ps. The flight ECO on run 11 added 6.2% of the cells and
       resized 0.5% (limit 4%): worst hold before it -16.1 ps at
       ``out2_data[18]``, and 3,424 of its 6,353 buffers in chains before
       output pins
   * - 13
     - hold margin 11 ps everywhere (from the clock tree stage), for the
       flight's 5 ps of extra uncertainty
     - global route -58.4 ps; setup rounds -35.7, -35.6, -35.6, -35.6 ps with
       no hold buffer to take out. Stopped in the last stage
   * - 14
     - hold margin 6 ps, and 5 ps more on the output ports only
     - global route 9 edges, -58.6 ps; setup rounds -26.1, -18.8, -18.8 ps; no
       data net over its limit in the flow's reading (worst 96.3 ps). This is
       the layout of 5e38060; its figures follow

On the hold buffers: in a session on run 10's routed layout, taking out the
26 hold buffers that qualified moved the four ``out*_ready`` ports' setup
slack from -34.7 to -40.2 ps to +5.0 to +9.8 ps, with their hold slack at
+25 to +47 ps.

The layout of 5e38060
---------------------

The top's whole sign-off on this layout (``signoff run
signoff/oilbird_ctm.toml -j 10 --record``, output in
``signoff_oilbird_ctm.txt``):

::

    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.018673 ns (at least 0), u_link_switch.g_hop[2].u_hop.read_select[2]$_DFFE_PP_/QN
          to u_link_switch.g_hop[2].u_hop.word_select[1][0]$_DFFE_PP_/D; 90 of 40259 endpoints miss, by 0.4298 ns in all
    PASS  electrical   13 of 13 items passed
    OPEN  clocks       13 of 16 items passed
          fail port_skew/func/SS/clk_core: 0.043923 ns (at most 0.03545), u_parser0.u_slice.main_word[132]$_DFFE_PP_/CLK
    FAIL  ir           2 of 3 items passed
          fail pending/*: nothing fails under the pending row oilbird_ctm:ir: remove the row

The drop itself passed (VDD 1.93%, VSS 1.61%, as the probe foretold); the
check failed on the pending row of the layout before, which this pass then
removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 0f33794
     - Layout of 5e38060
   * - Setup at SS (sign-off)
     - -15.7 ps, 59 endpoints, 0.21 ns
     - -18.7 ps, 90 endpoints, 0.43 ns
   * - Hold at FF (sign-off)
     - +6.8 ps
     - met
   * - Data slew (sign-off electrical)
     - passes
     - passes (flow's worst 96.3 ps)
   * - Static drop VDD / VSS
     - 1.94% / 2.38%
     - 1.93% / 1.61%
   * - Core port registers' skew
     - 43.6 ps
     - 43.9 ps
   * - Insertion at SS
     - 488 to 669.4 ps (regfile read clock)
     - 465 to 662.8 ps (arbiters' input slices)
   * - Skew across levels
     - 110.3 ps
     - 133.1 ps
   * - Clock slew
     - 97.3 ps
     - 77.7 ps
   * - Hold buffers
     - 3.64%
     - 2.98%
   * - SLVT share
     - 11.7%
     - 11.2%
   * - Idle power
     - 15.04%
     - 15.21%
   * - Flight ECO
     - 1.19% added, 0.20% resized
     - 1.78% added, 0.28% resized, 0.003% moved

The idle power rose where the probe said it would fall. The probe swapped the
cells of an existing tree, while the clock tree builder, given LVT buffers,
built a new one with 785 buffers (629 leaves) instead of 628 (482), and the
clock cells' idle power went from 12.9 to 13.5 mW. The region trees should go
back to SLVT, with the leaf clusters or the gating as the lever.

The flight ECO on this layout found the worst hold at 10 ps of uncertainty
+2.9 ps before its repair (-16.1 ps on run 11), added 1,826 cells and resized
291 of 102,735, moved 3 and no register or macro (``make top-flight-places``:
19,660 registers and 12 macros, none moved). ``make top-flight-equiv``:
EQUIVALENT. Its sign-off run of the frozen, goals, slack and electrical
checks: goals 2.01% added or resized and 0.003% moved (the third goal needs
the bench, which that run left out), setup -18.7 ps over 109 endpoints as in
the base, hold +5.8 ps, electrical passed.

Project checks of the flight revision (``make own-checks-flight``): the first
run of flat timing and clock targets timed the base's netlist with the flight
constraints, because the base's netlist paths reached the inner make through
the environment (cf01eae names them). Run again on the flight netlists: clock
targets insertion 662.1 ps and skew across levels 133.2 ps at SS (as the base,
since the tree is frozen), flat setup -18.9 ps at SS over the top's own paths,
hold met flat (+5.7 ps at FF with 10 ps of uncertainty), hold buffers 4.19%,
SLVT share and utilization pass, idle power 15.2% (38.14 mW of cells at
idle, as the base). The flight revision's scan shift was not run.

The partition's whole sign-off was run again on the current RTL, which its
bench reads through the top (SIGNOFF PASS, 28 checks), and the top's levels
check then passed; the top's drop check, run alone after its stale pending
row was dropped, passed (VDD 1.93%, VSS 1.61%).
