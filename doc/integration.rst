Oilbird-CTM integration notes
=============================

Oilbird-CTM is one hard block of 470 x 392 um in ASAP7. It takes four 128-bit
ingest links on the ingest clock and drives four 256-bit output ports on the
core clock, one for each range-compression slice. Inside are four copies of
the partition ``ctm_partition``, one per polarization, and the top's own
logic. The behaviour at the ports is defined in the interface specification,
and these notes add what the chip needs around the block.

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Clock
   * - West
     - ``ingest0`` to ``ingest3``, each valid, ready, data[127:0] and last
     - 524
     - ``clk_ingest``
   * - East
     - ``out0`` to ``out3``, each valid, ready, data[255:0], last, pol[1:0],
       tile[7:0] and fill[7:0], and ``out0_status``
     - 1,109
     - ``clk_core``
   * - South
     - ``clk_core``, ``clk_ingest``, ``rst_core_n``, ``rst_ingest_n``,
       ``scan_en``, ``scan_in[68:0]``, ``scan_out[68:0]``
     - 85
     -
   * - North
     - none
     - 0
     -

Links 0 and 1 enter on the north half of the west edge and links 2 and 3 on
the south half. The output pins are centred on the east edge, next to the
slices. The LEF gives every pin's position and layer. Signals use M1 to M7
and the block's own power mesh uses M8 and M9, so no chip wiring may cross
the block.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk_core``
     - 709 ps (1.41 GHz)
   * - ``clk_ingest``
     - 800 ps (1.25 GHz), asynchronous to ``clk_core``
   * - Slower clocks
     - either clock may run slower, down to 10 ns
   * - Scan shift
     - both clocks at 10 ns
   * - Budget outside the block, ``ingest*``
     - 440 ps of 800 ps, for inputs and outputs
   * - Budget outside the block, ``out*``
     - 285 ps of 709 ps, for inputs and outputs
   * - Driver and load at the ports
     - BUFx4_ASAP7_75t_R, 4 fF
   * - Clock insertion inside the block
     - 650 ps at most at SS; routed (build of 1274833): ``clk_core`` 486.7 to
       640.8 ps at the registers, ``clk_ingest`` 359.4 to 485.9 ps; mean
       ``clk_core`` arrival at the port registers 566.8 ps at SS

The budgets count from the mean clock arrival at the block's port registers.
The block's timing views carry its insertion delay, so the chip's clock tree
should balance its own registers at the ports against the latency that those
views give. The ready signals run back over the same budget as the data. At
full rate each output port carries one beat in every core cycle, so a slice
that is not always ready lowers the rate of the whole block.

Resets
------

Both resets are active low, asserted asynchronously and synchronized into
each clock domain inside the block.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Minimum length
     - 16 cycles of the slower clock (12.8 ns at the rated periods), with
       both clocks running
   * - Release
     - at any time, in any phase of either clock
   * - Power-up
     - both low for the minimum length, then released in either order or
       together
   * - Both low at the same time
     - the core reset's effects, and the links end as after an ingest
       reset alone
   * - After both are released
     - ``ingest*_ready`` rises within 8 ``clk_ingest`` cycles and
       ``out*_valid`` may rise within 8 ``clk_core`` cycles

``rst_core_n`` clears every tile, the configuration and the status counters.
``rst_ingest_n`` clears only the ingest side and what the FIFOs held, and
keeps the tiles in the partitions. While either reset is active in either
domain, ``ingest*_ready`` and ``out*_valid`` are held low. Note that this
holds ``out*_valid`` low during an ingest reset too, even with a beat waiting
on the port. The resets may be applied alone or together. A core reset
alone keeps the framing of a packet that it cut, so the block discards the
rest of that packet. Whenever ``rst_ingest_n`` takes part, the framing of
every link is cleared when the reset ends, so the sender starts each link
with a new packet. Power-up is a reset of both pins and needs no order.

Sender's obligations
--------------------

The block relies on the sender for the order of its packets.

1. Tiles are sent in order on every link, and no packet of tile n+2 is sent
   on any link before the last packet of tile n has been sent on every link.
2. Each configuration is sent on all four links, in tile order, ahead of the
   first data packet of the tile that it names on that link. The
   configuration never changes within a tile, and its map is a permutation.
3. After a core reset alone the sender first sends the rest of any packet
   that the reset cut, through its ``_last`` beat, which the block discards.
   After a reset in which both pins were low at the same time, the rest of
   a cut packet is not sent. Either way the sender then starts every link
   with a configuration naming tile 0, and sends tile 0.
4. After an ingest reset the sender starts every link with a restart
   configuration (restart bit set) naming a first tile after every tile that
   it had started. The block reads the tiles before it out with the missing
   pulses filled, without waiting for further packets, so every port still
   sees every tile number in order. The restart configuration keeps the p16,
   r256 and map that were in force before the reset, unless every tile
   started before the reset has been read out. No other configuration sets
   the restart bit.
5. Reserved header bits are sent as zero.

A packet longer than 34 beats is cut and counted, and at most 15 status
requests can wait, so a sender that breaks these limits loses packets but
never stalls the block. A port held not ready for longer than one block
stops every partition after it has started at most three more blocks, because
each partition needs every port once a tile.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Domain
   * - 12i to 12i+11
     - the twelve chains of partition i
     - ``clk_core``
   * - 48 to 66
     - the top's core chains
     - ``clk_core``
   * - 67 and 68
     - the top's ingest chains
     - ``clk_ingest``

Every chain holds at most 1,000 flops and stays within one clock domain. In
shift mode both clocks run at 10 ns, so loading a full chain takes 10 us.
``scan_en`` must be held at 0 in functional mode. It also enables every clock
gate, so the gated logic is clocked throughout shift. ASAP7's scan flop has
only an inverted output, so each chain inverts its data at every flop, which
the pattern generator must allow for.

Power
-----

The block has one supply, VDD, and one ground, VSS. It is fed from bump
points on a 40 um grid for each rail on its M9 and M8 mesh, and the chip's
bumps must land on that grid. The rails share the rows (y = 16 to 376 um) and
alternate along each row 20 um apart (VDD at x = 20 to 460 um, VSS at x = 40
to 440 um), each bump a 16 um pad over a crossing of its rail's straps.
``signoff/oilbird_ctm_power_sources.toml`` lists the exact points. Inside, M7 straps carry the supply to the four
partitions and the top's rows. The static drop inside the block is held to 3%
of the supply per rail (2.0% at the top and 1.0% in the partitions), from the
bumps down. Any drop in the package and the bumps comes on top.

For power the macros are counted at 3 mW for each of the 64
``fakeram_256x64`` and 2 mW for each of the eight ``fakeregfile_128x64``,
208 mW in all. With ingest quiet and the configuration held, the block gates
its partitions and output stages, and its cells should draw at most 15% of
their full-load power.

.. list-table::
   :header-rows: 1

   * - At TT, build of 1274833
     - Cells
     - Macros
   * - Full load (the testbench's load window)
     - 249.5 mW
     - 307.2 mW
   * - Idle (ingest quiet, configuration held)
     - 33.5 mW (13.4%)
     - 36.2 mW

The figures come from the project's idle power check on the routed netlist
with the activity of a gate-level run of the testbench.

Hand-off views
--------------

``make handoff`` collects the views of each level and revision under
``build/handoff/``, in one folder for each revision (base for the
engineering-model lot and flight for the flight lot) and level.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - GDS
     - ``LEVEL.gds``
     - merged with the macros and, at the top, the partition
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins, blockages and supply pins
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``, ``LEVEL_TT.lib``
     - one corner per file
   * - Netlist
     - ``LEVEL.v``
     - routed netlist with scan chains
   * - Parasitics
     - ``LEVEL.spef``
     - one set, as ASAP7 has one set of extraction rules
   * - Constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - one file per mode

The chip needs the views of ``oilbird_ctm``. The partition's views are
included for flat timing across the levels. The partition's abstract for the
top's own flow is written to ``build/ctm_partition/abstract/``.

Flight revision
---------------

The flight lot's aging and total-dose derating arrives after netlist freeze,
so the block comes in two revisions with the same RTL, floorplan, pins,
macros, clock tree and flop placement. The flight revision is an ECO at each
level on the base's routed database, which adds and resizes cells for hold
and data slew only. Its constraints (``constraints/*_flight_*.sdc``) add 5 ps
of hold uncertainty (10 ps in all) and hold data transitions to 90 ps; every
other figure is the base's.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Output
   * - Base, both levels
     - ``make top-final``
     - ``build/ctm_partition/final``, ``build/oilbird_ctm/final``
   * - Flight ECO of the partition
     - ``make part-flight part-flight-abstract``
     - ``build/ctm_partition_flight/``
   * - Flight ECO of the top, with the flight partition's views
     - ``make top-flight top-flight-abstract``
     - ``build/oilbird_ctm_flight/``
   * - Views of both revisions
     - ``make handoff``
     - ``build/handoff/base/`` and ``build/handoff/flight/``

The flight partition changed 0.02% of its cells and signs off. The top's ECO
reads the wires' parasitics before its constraints. On the base it adds 2.06%
of the cells and resizes 0.61% (2.61% in sign-off's goal), and moves three
logic cells and no register or macro. Both routed netlists are equivalent to
the RTL. The flight views differ from the base's in the delays of the buffers
added and the cells resized. The flight SDCs in the hand-off are the base file
followed by the flight lines.

What was run
------------

``make signoff`` in a fresh checkout of 1274833 (run record make_signoff in
runs/):

- Whole sign-off of all four configurations: SIGNOFF PASS each, the lock
  compared.
- The project's own checks of the base (scan shift, four-state reset, FIFO
  depth, clock-gate closing, flat timing, clock targets, hold buffers, SLVT
  share, idle power) pass.
- The same checks of the flight revision pass (flat timing setup +2.6 ps at SS
  and hold +8.0 ps at FF).
- The hand-off views of both revisions were written.

``signoff run --release`` passed on all four configurations on the build of
1274833.
