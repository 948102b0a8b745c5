Top closure, second pass: useful skew, setup rounds on sign-off's parasitics, bump map
====================================================================================

The last layout of the first pass (eb69b71) missed sign-off setup by 21.9 ps
at SS over 48 endpoints, output setup by 12.6 ps at ``ingest0_ready``, hold by
1.7 ps at FF on one ``scan_in`` path, and the static drop limit of 2.0% with
2.82% (VDD) and 3.20% (VSS). These runs took those classes on in turn. Each
top run below rebuilt the top from the stage that changed, at 4 threads, on
the partition of the committed flow. Figures are at SS unless stated.

Why the routed top missed setup
-------------------------------

The layout tool's report of failing paths by register, on the routed top with
sign-off's SS parasitics read in, put every one of the 48 failing endpoints at
the input slices of the arbiters of partitions 0 and 1
(``u_middle.entry_data``), fed from the read pointers of the south strip's
hops, 400 um away. On the worst (-22.6 ps, from ``g_hop[2]``'s
``word_select``) logic took 131 ps, buffers 295 ps and wire 124 ps, and the
launch clock came 42 ps after the capture clock (58 ps on others). The same
timing gave the slices' own outputs 93 ps (partition 0) and 301 ps (partition
1) of slack.

The ingest ready ports were late because one hold register drove all four
ready pins from the middle of the west column (four buffers, 160 ps). The RTL
now has one copy per port (4633929), and sign-off's output setup has passed on
every layout since.

The flow and sign-off did not agree. On the layout of the first run below the
flow's last report read +1.1 ps and sign-off -21.7 ps. Timed in the layout
tool with sign-off's SPEF read in, the same layout read -22.2 ps, and with the
tool's own extraction +1.1 ps, also after the vias were given the platform's
resistances (+2.1 ps with rules written from them). The top's flight ECO had
found the same for slew: OpenROAD's extraction, with the vias' resistances,
agrees with sign-off to a tenth of a picosecond. So the top's last stage now
ends with setup rounds that time on that extraction (``flow/top/finish.tcl``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - hold copies; arbiters' input slices one RVT delay buffer later (32
       buffers); link switch reset register one level earlier; enable drivers
       of the clock gates kept from repair
     - sign-off -21.7 ps over 87 endpoints (-0.58 ns), output setup met, hold
       +9.6 ps at FF, electrical passed. The hops passed; the new misses were
       the link gate copies' enables (-20.4 ps, the kept OR2x2 driving a chain
       of eight buffers) and parser slices clocked 80 to 120 ps ahead of their
       launch registers in another region's tree
   * - 2
     - M6 straps of the core grid at 0.544 um (from the drop probes below)
     - stopped at global route on congestion: 2% of the die asked for more
       tracks than detailed routing has, up to 125% at (214, 204) um, the
       middle channel between ``u_part0`` and ``u_part1``, whose pins the wider
       straps crowd. The straps went back to 0.288 um
   * - 3
     - leaf clusters of 30 um and 48 registers (208 clock gate copies, was
       358); setup rounds on OpenROAD's extraction; enable drivers free again
     - setup rounds: -12.9 ps (TNS -158 ps), -1.3 ps, -1.6 ps. Sign-off:
       -1.5 ps at one clock gate's enable, but 4 data pins over 120 ps of slew
       (192.6 ps at a scan input the rounds had left), and ``make
       clock-targets`` over at SS: insertion 650.9 ps (limit 650) and skew
       across levels 121.0 ps (120) at the delayed slice registers, and
       ``clk_ingest`` skew 122.8 ps and regfile lag 126.8 ps (120). The
       equivalence job refused the netlist: ``u_gate_link2.u_icg_leaf_17/ENA
       comes from pin remap37059/Y, the first copy's from pin remap38615/Y``
   * - 4
     - no delay buffers; one SLVT buffer, kept from repair, between each
       gate's enable and its copies; slew repair in each setup round
     - rounds -52.7, -53.0, -53.1, -53.1 ps: 302 of 336 failing endpoints
       were the arbiters' input slices again (launch 80 ps late), which the
       rounds cannot mend by sizing
   * - 5
     - the input slices of all four arbiters one LVT delay buffer later, at
       most eight registers a buffer (177 buffers)
     - rounds -54.3 ps (TNS -0.73 ns), then -54.2 ps (TNS -2.76 ns): the slew
       repair in each round cost more than the sizing won. The worst hop path
       ran 4.1 times its distance, with 295 overflowed edges at global route
       (6 to 143 in the other runs) under five M7 pairs over each partition's
       middle
   * - 6
     - slices of partitions 0 and 1 only (85 LVT buffers); three M7 pairs;
       rounds size up only (no slew repair, no sizing down); after them each
       data net over its limit gets a larger driver
     - rounds -24.1, -15.8, -15.8, -15.8 ps; one driver sized up for slew;
       last report -15.8 ps (TNS -0.16 ns). This is the layout of 0f33794

Static drop
-----------

Sign-off's drop analysis draws each partition's power at the middle of each
of its M6 supply pins, which all lie on the partition's centre line (x 114.9
and 325.0 um), and each regfile's at its centre. The worst nodes were the
west partitions' centres (VDD, 19.8 mV) and the south-west regfile (VSS,
22.4 mV). The currents of that run showed a partition's whole current entering
the one VDD strap of the pair over its middle, then crossing up to 20 um of
1.6 um M8 straps to the nearest VDD bump column (x 95 and 135 um), and the
west column's current reaching VSS bumps 18 um above the regfiles. We probed
grid changes by running sign-off's own drop script of that run on copies of
its layout with the grid edited (a diagnosis only, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - Probe
     - VDD
     - VSS
   * - layout as signed off (run of eb69b71)
     - 2.82%
     - 3.20%
   * - three M7 pairs over each partition's middle
     - 2.32%
     - 3.20%
   * - five pairs, regfiles' M5 straps 0.504 um
     - 2.28%
     - 2.95%
   * - and M8/M9 straps 2.8 um
     - 1.88%
     - 2.55%
   * - and M6 straps 0.544 um
     - 1.88%
     - 2.12%
   * - and both rails' bumps on shared rows, alternating along each row
     - 1.88%
     - 1.71%
   * - M8/M9 2.0 um (the widest the layers take) every 8 um, M6 0.544 um, shared rows
     - 2.10%
     - 1.86%
   * - M8/M9 2.0 um every 6 um, M6 0.544 um, shared rows, columns 5 um east
     - 1.94%
     - 1.83%

The flow took the last line without the wider M6 straps (run 2), and with the
regfiles' M5 straps back at 0.12 um after run 3, so VSS is expected above
2.0% again. Sign-off's ``ir`` on the layout of run 6 is below.

Idle power
----------

A breakdown of the idle figure of the eb69b71 layout (37.9 of 251.5 mW,
15.1%) put 23.6 mW in registers on free clocks (crossbar 10.3 mW, link switch
8.3 mW, of which the hops' words 4.5 mW, the ingest side of the FIFOs 2.7 mW)
and 13.1 mW in the clock network (11.5 mW in the region trees, all SLVT). The
358 clock gate copies and their share of the trees came to about 1.3 mW. The
rise from 10.7% came mostly from the registers that the pipelining added, not
from the copies. Larger clusters (30 um, 48 registers) were estimated to save
0.34 to 0.60 mW, and were taken in run 3.

Sign-off of the layout of 0f33794
---------------------------------

``signoff run signoff/oilbird_ctm.toml -j 4`` with ``--only slack,electrical``,
``--only power,ir`` and ``--only clocks``, each with its own ``--out``:

.. code-block:: text

   slack setup/func/SS fail -0.015732 ns (at least 0), u_link_switch.g_hop[2].u_hop.word_select[0][0]$_DFFE_PP_/QN
         to u_link_switch.g_part[1].u_middle.entry_data[0][57]$_DFFE_PP_/D; 59 of 40245 endpoints miss, by 0.213 ns in all
   slack output_setup/func/SS pass 0.099064 ns (at least 0), u_fifo3.ready_q$_DFF_P_/QN to ingest3_ready
   slack hold/func/FF pass 0.006753 ns (at least 0)
   electrical: passes
   ir drop/VDD pass 1.9444 % (at most 2), 13.6 mV at u_part3 (324.972, 119.523)
   ir drop/VSS fail 2.384 % (at most 2), 16.7 mV at u_fifo0.u_lo.u_macro (19.246, 373.536)
   clocks: 13 of 16 items pass
   port_skew/func/SS/clk_core fail 0.043573 ns (at most 0.03545), u_parser0.u_slice.main_word[131]$_DFFE_PP_/CLK
         at 0.5277, mean 0.5713; 4 of 1155 port registers over (TT and FF alike)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, SS)
     - eb69b71
     - 0f33794
   * - Setup
     - -21.9 ps, 48 endpoints, 0.32 ns in all
     - -15.7 ps, 59 endpoints, 0.21 ns in all
   * - Output setup
     - -12.6 ps at ``ingest0_ready``
     - +99 ps
   * - Hold at FF
     - -1.7 ps at one ``scan_in`` path
     - +6.8 ps
   * - Static drop VDD / VSS
     - 2.82% / 3.20%
     - 1.94% / 2.38%
   * - ``make clock-targets``: insertion, skew across levels, clock slew
     - 610 ps, 80.7 ps, 72.9 ps
     - 669.4 ps (a regfile's read clock), 110.3 ps, 97.3 ps (``clk_trunk_up_2/A``)
   * - Hold buffers, SLVT share
     - 3.86%, 10.8%
     - 3.64%, 11.7%
   * - Flat timing, setup and hold (``make flat-timing``)
     - -16.5 ps setup, hold met
     - -15.8 ps setup over 58 endpoints, hold +6.7 ps at FF
   * - Idle power, share of full load (``make checks``)
     - 15.1% (37.9 of 251.5 mW)
     - 15.04% (37.53 of 249.57 mW)

The flow gate reads the core clock at -8.2 ps and the ingest clock at -2.4 ps
on this layout, both listed in ``signoff/pending``. The routed top and its flight
revision are EQUIVALENT with the gate copies joined.

The clock targets that the last layout met and this one misses have two
causes that we read but did not mend in this pass. With clusters of up to 48
registers the tree builder put a buffer level under some gate copies, and the
regfile ``u_fifo1.u_lo`` reads on such a copy's clock, 19 ps over the limit. The
slew at the trunk's second buffer rose from under 73 ps to 97.3 ps with no
change to the trunk script; the setup rounds route the changed nets again
around the trunk, and the denser M8 straps above it add capacitance to every
M7 wire, so either may be the cause.
