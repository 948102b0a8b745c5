Top DRC with a second draw of windows
=====================================

Sign-off's DRC of the top runs its deck on 376 of the die's 1,880 windows,
drawn by a seed, and the default draw passed in every whole run. To read more
of the top, ``drc`` was run once more with another draw on the closed top.

What was run
------------

``signoff run signoff/oilbird_ctm.toml --only drc --seed 2 -j 4 --out
build/signoff/drc_seed2`` in the working tree on 2026-12-27 (13:00 to 15:29
UTC, at low priority beside ``make signoff``), on the top's GDS of the current
flow (SHA-256 19c2c1fd..., the same file that the fresh ``make signoff`` of
27e23b6 built).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8938 s
           note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
           note: the deck ran on 376 of the die's 1880 windows; --seed draws others
           note: 506766 markers lie in 16 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL oilbird_ctm (not signed off): 1 passed; not run: lock, design, ...

Both checks of the GDS against the database pass (no wire, via, pin or cell
missing or different), and the 258 judged rules give no marker.

Which windows were read
-----------------------

``runs/drc_windows.py`` reads each window's file (the die outline with the
shapes clipped to the window) and places it on the 47 x 40 grid by its M1
shapes. It compared the second draw with the default draw of the top's whole
run in the fresh ``make signoff`` of 27e23b6, whose window files were read
while that run was going. The draws favour the strips, the east column and
the channels, where the top's own cells are, and few windows fall on the
partitions, whose own DRC covers them.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Without M1
     - Grid cells
   * - default
     - 376
     - 9
     - 367
   * - ``--seed 2``
     - 376
     - 7
     - 369
   * - both draws
     - -
     - -
     - 209 in both, 527 of 1,880 in either

.. code-block:: text

   map, north up: 1 first draw, 2 second draw, B both
   1......2.1..12....1............................
   B.B2.2...B.1BBBB.........2.........1B.B1.B.....
   ..BB.2.2..BBB1.B2BB21B21..112....12B2B1.1.BB2..
   ..B21B1B12BB2B2BB21122BB.B1BBB...1.B21B1B2B2.2.
   B2.121BB..B.11.BBBB1BB1.B1B12B1..BB1211.B.BB1.B
   12...................12...................2BB.1
   2B.........2..1......21....................221.
   22..........2.........2........2........2.B21B2
   2.1......2...........BB....2...............B22B
   1............2........1..................1B1BB2
   2.................1..21..............1......1B2
   2B............2......B1.1.................2BBB2
   B.......................1.................2BB2B
   2....................B....................2B1B1
   1B............2.......B....................1.BB
   BB....................2.......2............1BBB
   BB................2...1....................B.21
   B....................1B....................BBB2
   .2................................2.......B2.11
   .2.1...1...B1....B.21.B1BB.........2..B1...21BB
   .2.B..1..12B2........12B............11..1.22BB1
   .1..2...1............B.....................BB1B
   .2......1............B....................BBBB.
   ....2................12....................BBBB
   .1........................................21BBB
   1....................1.....................B.BB
   12...................21....................B1BB
   B2...................2....................2.21.
   11..1................1...1................2BB..
   .1.2.................11....................1B2.
   ........1.............21..................2B212
   B1....1..............12.....................21B
   BB....................2.........2.........211BB
   BB...................2B..1..2.............B1BB1
   211................1.21..2.................1.BB
   .B2.2B1B1B1B.2.221B2BB222BB.11B....221.1B2B2B12
   BBB.2B2B1.1211B2..B12BBBB2B111...BBB1B221B2121.
   2.122B.1.22.2112B.22BB22.BB.2B....BB1..1B2.B...
   B21.2B.1.12B2B2B2BBB.112..2....................
   2.21.1.2.1.B.21...1..211B......................

Not read
--------

The other 1,353 cells of the grid were read by neither draw, most of them
over the partitions. The windows without M1 shapes (9 and 7) could not be
placed on the map and are counted but not drawn.
