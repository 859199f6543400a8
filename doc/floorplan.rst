Floorplan and clocking
======================

The macro is a 600 x 267.3 um block, long axis west to east, with the window
port on the west edge, the request and vector ports on the east edge and the
ring, scan, clocks and resets on the south edge. Eight tiles sit in two rows
of four along the north and south edges. The south row is placed R0 and the
north row MX, so that every tile's pins face the central spine. The spine
holds the twenty SRAMs, the read registers, the rotator and the control. The
floorplan script (``flow/top/floorplan.tcl``) finds every macro by its master
and takes set, bank, level and tile numbers from the instance names.

Tile
----

The tile's outline is set from its trial synthesis and the growth measured
through global route (run record "Tile trial synthesis and placement").

- Synthesis gives 3,280 um2 of cells. Scan, placement, the clock tree and
  repair add 7.8%, so the placed tile holds about 3,540 um2.
- At 58% that needs 6,108 um2 of core. A 2:1 die with a 1.08 um margin gives
  202 rows by 2,060 sites (111.24 x 54.54 um of core) in a 113.40 x 56.70 um
  die. An even row count puts VSS on both boundary rails, so a mirrored copy
  matches an upright one.
- The tile measured 58.3% after global route.
- All 358 signal pins are on the north edge, on M5, 0.288 um apart, with the
  window and reference inputs first, then the results and control. ``clk``
  is at the middle of the edge, so that the tile's tree starts at its centre.
- The tile routes on M1 to M6. Its rails are on M1 and M2, and its straps on
  M5 and M6. The M6 straps are the tile's supply pins.

The first outline allowed 30% growth and ended at 47.5%, so we took the
measured growth instead.

Rows and channels
-----------------

A row of four tiles with 12 um channels is 4 x 113.40 + 3 x 12 = 489.6 um
long, centred on the die. The die is 600 um wide so that the window writer
has room west of the first bank column and the sequencer, vector queue and
vector fields east of the last one.

The spine is the core height less two tiles, 265.14 - 2 x 56.70 = 151.74 um.
The two bank rows take 2 x 46.8 = 93.6 um at its middle and stand 1.08 um
apart, which leaves a macro-free channel of 28.53 um along each tile row for
the tile buses. The rows abutted in the first pass, whose router left
spacing markers between a bank's lowest pin and the bank below.

Spine
-----

From west to east the spine holds:

- the window writer, next to the window pins
- two columns of bank pairs (banks 0 to 3)
- the rotator column, 40 um wide at the die's centre, with the two reference
  buffers (16.72 x 84 um) on either side with their pins facing into it
- two more columns of bank pairs (banks 4 to 7)
- the reduction, the sequencer, the vector queue, the two vector-field
  macros (16.72 x 42 um, 24 um from the east edge) and the ring node

A bank pair is bank ``b`` of set 0 (MY) facing bank ``b`` of set 1 (R0)
across a 12 um channel, since every pin of fakeram7_64x256 is on one edge.
Each pair is 2 x 33.25 + 12 = 78.5 um wide, and columns are 10 um apart.

Rotator cut
-----------

The worst cut runs north to south through the bank column next to the
rotator column. A rotation by four sends all 1,472 read-register bits across
the centre. The cut also carries 248 bits of write data, the reference
broadcast (128 bits, or 256 with one trunk per tile row) and about 150 result
and control bits, about 2,000 to 2,130 signals.

- Over a bank only M6 runs west to east, with about 10 usable tracks per um
  after the router's adjustment and the SRAMs' supply vias.
- A macro-free channel gives about 37 tracks per um on M2, M4 and M6.
- Two 28.53 um channels, the 1.08 um gap and 93.6 um of banks give about
  3,090 tracks, so the cut runs at 65 to 69%, against 76 to 81% for 23 um
  channels.

Outline
-------

The cut sets the height, so the outline is 600 x 267.3 um, a ratio of
2.24:1 where the statement of work asks for about 5:2. At 5:2 the die would
be 240 um high. The 27.3 um between the two go to the tile-bus channels and
cost 16,380 um2, 10% of the die.

.. list-table::
   :header-rows: 1

   * - die height
     - channels
     - tracks across the cut
     - load at 2,000 to 2,130 signals
     - measured at global route
   * - 240 um (5:2)
     - 14.9 um
     - about 2,080
     - 96 to 103%
     - not run
   * - 255.15 um (2.35:1)
     - 23.0 um
     - about 2,640
     - 76 to 81%
     - run C: about 2,250 wires across the bank column next to the
       rotator (85%), the congestion map near full in the rotator column
       and at the channel mouths
   * - 267.3 um (2.24:1)
     - 29.1 um, 28.53 um from the second pass
     - about 3,090
     - 65 to 69%
     - run D: about 2,180 wires (71%); second pass: 3,089 nets across
       the rotator column

Runs C and D are in the run record "Top trial placement" (Congestion), and
the second pass in "Top closure". Global route found no overflow in any of
them. The hotspot inside the rotator column comes from the column's own
cells and did not move with the channels. No die of 5:2 was placed, since
its cut would need about as many tracks as it has.

Floorplan check
---------------

``make top-check`` runs the top's floorplan and the first two steps of
placement, which place the pins, and then ``flow/top/check_floorplan.tcl``
on ``3_2_place_iop.odb``. CI runs it after the top's synthesis. The script
finds the macros by master and name, tells the tile rows apart by the die's
middle and takes the spine as the space between them. The routing layers
come from the top's configuration. It holds the database to these rules:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - tiles
     - four R0 in the south row and four MX in the north, each with its
       pins on the edge toward the spine
   * - tile channels
     - wider than 0 and at most 12 um
   * - rotator column
     - x 280 to 320 um over the spine's height is free of macros
   * - reference buffers
     - set 0 MY west of the column and set 1 R0 east of it, pins facing in
   * - bank pairs
     - set 0 MY and set 1 R0 level with it to the east, pins facing each
       other across a channel free of macros
   * - pin sides
     - ``win_`` west, ``req_`` and ``vec_`` east, ``ring_``, ``scan_``,
       ``clk`` and ``rst_n`` south, and no other signal port
   * - pin layers
     - signal pins within the routing layers, on a horizontal layer at the
       west and east edges and a vertical one at the south edge, supply
       pins on M9
   * - routing layers
     - M7 at the top, M1 or M2 at the bottom, every macro signal pin within
       them

The column is centred on the die. Macros are snapped to the M3 tracks, so
a reference buffer's inner edge may stand up to one track pitch (36 nm)
inside it, and set 1's buffer stands 20 nm inside at 319.980 um.

We ran the check on a fresh build in a clone of the repository at
4 threads (``make tile-place``, ``top-synth``, ``top-floorplan``, then
``make top-check``). The two placement steps took 42 s and 10 s, the check
2 s, and all 11 items passed:

.. code-block:: text

   PASS tile channels: 11.880 11.880 11.880 11.880 11.880 11.880 um, wanted above 0 and at most 12.0 um
   PASS rotator column: x 280.000 to 320.000 um, y 57.780 to 209.520 um, wanted free of macros
   PASS bank pairs: 8 pairs across 12.002 um, wanted set 0 MY facing set 1 R0
   PASS pin sides: 1 clk south, 66 req_* east, 104 ring_* south, 1 rst_n south, 76 scan_* south, 66 vec_* east, 515 win_* west
   PASS pin layers: signal pins on M4 M5 M6, wanted M2 to M7 and across their edge, supply pins wanted on M9
   11 passed, 0 failed

``tests/cases/floorplan/bad_inputs.py`` writes copies of that database with
one defect each, and the check refused every one with the expected line.
Each copy failed that item alone, except the turned tile, which also
failed its pins:

.. code-block:: text

   $ python3 tests/cases/floorplan/bad_inputs.py --good build/kabru_me/results/3_2_place_iop.odb --work /tmp/floorplan_bad
   good database: pass
   tile_turned: refused as expected: FAIL tile orientation: ...; 1 off: u_tile_5 R0 in the north row
   bank_not_mirrored: refused as expected: FAIL bank pairs: ...; 1 off: bank 3: orientations R0, R0, pins west and west
   macro_in_column: refused as expected: FAIL rotator column: ...; 1 off: u_field_2.u_ram at 292.000 to 308.720 um
   channel_widened: refused as expected: FAIL tile channels: 11.880 11.880 12.880 11.880 11.880 11.880 um, ...
   pin_wrong_edge: refused as expected: FAIL pin sides: ...; 1 off: win_tvalid on east
   pin_low_layer: refused as expected: FAIL pin layers: ...; 1 off: scan_en on M1 at the south edge
   routing_raised: refused as expected: FAIL routing layers: M2 to M8, wanted M7 at the top and M1 or M2 at the bottom; ...
   8 passed, 0 failed

The check does not cover the top's scan chains, which are stitched in the
first placement step. They are checked on the final netlist by
``make top-scan-flush``.

Clocking
--------

``clk`` enters at the middle of the south edge, in the channel between the
second and third tiles of the south row, and ``ring_clk`` beside it. The
tiles are timed by their Liberty views, which state their clock insertion
(211.7 ps midway at the slow corner and 140.5 ps at the fast one, below).
The top's tree must reach the read registers and the tiles' clock pins with
a skew small against the rotator's hold margin, so that the 1,600 rotator
and reference inputs of the tiles meet hold without a buffer each. The tile
is built on the budget that its inputs change no earlier than 30 ps after
its own mean clock arrival. With 0 ps the fifth pass put 1,779 hold buffers
in the tile, 130 ps of them on the worst rotator path at SS. Hold across the
boundary is then the top's to meet, against the tile's views. The SRAMs'
clock pins get their own branch against their 50 ps hold time.

The tree is drawn from the floorplan rather than left to the tree builder
(Clock tree, below). Earlier passes gave the builder the registers and clock
gates alone and hung the tiles and SRAMs after it, which left the gated
branches up to 300 ps behind the free registers and the read registers
249 ps behind the tile clock pins at SS.

The window writer's registers, the write data register aside, are held in a
region west of the first bank column during global placement only. The
legaliser keeps every other cell out of a region, and the window port's
buffers must sit there too, so the region is removed before legalisation.

Power
-----

M8 and M9 carry the top's grid over the whole die and reach the tiles' M6
straps and the SRAMs' M4 pins through via stacks. The static IR drop limit
is shared as 1% inside a tile and 2% at the top, taking 2 mW per window bank
and 1 mW per other SRAM. The tile's own drop is taken with feed points on its
M6 straps 32.4 um apart, close to the 30 um pitch at which the chip's grid
feeds the macro's M9 straps.

Clock tree
----------

The top's clock tree is laid out by ``flow/top/clock_tree.tcl`` before the
tree builder runs. It finds every sink of ``clk`` by query (the tiles' and
SRAMs' clock pins, the clock gates and the free registers), takes them off the
port's net and builds the trunk from the floorplan: the tile rows, the bank
columns and the clock pin.

- A BUFx16f at the clock pin drives the trunk up the middle channel to a hub
  in the south tile-bus channel, through the rotator column to a hub at the
  die's centre and on to a hub in the north channel. The channel hubs stand
  one repeater from the centre, and each branches west and east to a hub
  between two tiles.
- Each tile's clock pin has a chain of its own from its channel's hub, so
  that the tiles, which need the edge earliest, pass no register hub.
- The window writer west of the first bank column, and the south and north
  halves of the queues east of the last one, each get a hub, reached along
  the channels from the hub of the H that gives the shortest path from the
  clock pin.
- Trunk repeaters are BUFx16f in SLVT, at most 50 um apart, so that the
  long-wire repair after the tree (60 um) leaves the trunk alone even after
  legalisation has moved them. In the run below it added one buffer, on the
  window writer's arm.

Every other sink hangs from its nearest hub. The free registers of a hub get a
BUFx12f tap at their centroid, each clock gate (an ICGx3, placed at the
centroid of its registers) hangs on directly, and each SRAM gets a BUFx4f
beside its clock pin. A hub of the H keeps these on a local buffer, so that
the trunk itself drives little. The tree builder is then given the tap nets,
the gated nets, and ``ring_clk`` with its gated nets (``-clk_nets``), and
builds each of them on its own, from the gate down for a gated net.

After the tree, ``flow/top/post_cts.tcl`` measures each branch at the slow
corner as the delay from its root (tap, gate, SRAM feed or tile pin) to the
mean arrival at its sinks. Each branch is then padded with BUFx2 ahead of
its root until it arrives at its target. Branches on one net first share a
chain for the delay that all of them need. The targets are:

.. list-table::
   :header-rows: 1

   * - sinks
     - target arrival
   * - registers, free or gated
     - the latest branch's arrival
   * - SRAM clock pins
     - 50 ps earlier, for their input hold
   * - tile clock pins
     - earlier by the tile's own insertion

A port register still more than 20 ps from the mean then joins a buffer of
its own branch within 20 um, at most three to a buffer, before the
constraints are read again and setup and hold are repaired.

Tile clock pins
~~~~~~~~~~~~~~~

The rotator launches at a read register, with the clock at ``A_r``, and
captures one cycle later at a tile's input flop. The flop sees the edge at
``A_t + L``, where ``A_t`` is the arrival at the tile's clock pin and ``L``
the tile's own insertion. The tile's views state ``L`` as its earliest and
latest flop:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest flop (ps)
     - latest flop (ps)
     - L, midway (ps)
   * - SS
     - 189.8
     - 233.6
     - 211.7
   * - TT
     - 145.5
     - 186.4
     - 166.0
   * - FF
     - 120.5
     - 160.4
     - 140.5

The skew ``s = A_t + L - A_r`` adds to the rotator's setup and takes from its
hold. The tiles' outputs launch at ``A_t + L`` and are captured in the
reduction at the top registers' arrival, so the same skew takes from their
setup and adds to their hold. The read registers sit at the top registers'
arrival, so one skew serves both.

The present tree left the read registers 248.8 ps behind the tile clock pins
on average at SS (``s`` = -37 ps), with pairs from 173 to 339 ps. After its
repair the rotator had +4.7 ps of setup and the tile outputs +13.4 ps, both
at SS, and at FF the rotator had +89 ps of hold and the tile outputs
+14.1 ps. The rotator's setup was the worst path after routing (-59.9 ps in
the fifth pass). A later tile clock would help it further, but the tile
outputs' setup into the reduction has no more room to give, and at FF the
tile outputs' hold would gain while the rotator's hold, with 89 ps, would
lose. We therefore set ``s = 0`` at SS, so each tile's clock pin arrives
``L`` (211.7 ps) before the registers' target. The script reads ``L`` from
the tile's slow view.

Results on the fifth pass's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree step was run on a copy of the fifth pass's placed database, once
with the stock tree and its repairs and once with this tree, and each result
was timed at SS, TT and FF in a session of its own with placement
parasitics. Both runs used the tile's views of the fifth pass. The stock
run read the constraints as committed, and this tree's run also had the
design-wide 320 ps slew limit that they now set. Offsets are from the mean
arrival at the top registers, midway between early and late, as sign-off
counts them. Clock buffers are those reached from ``clk``.

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree
     - this tree
   * - clock insertion at SS, min to max (mean)
     - 557 to 729 ps (657)
     - 424 to 557 ps (506)
   * - port registers over 50 ps at SS, TT, FF (worst)
     - 1, 1, 0 (69.7 ps)
     - 0, 0, 0 (34.4 ps)
   * - gated branches' mean offset at SS
     - -34.8 to +52.7 ps
     - -14.8 to +21.5 ps
   * - read registers behind the tile clock pins at SS, mean (range)
     - 248.8 ps (173 to 339)
     - 213.3 ps (155 to 253)
   * - the same at TT and FF
     - 185.1 and 149.1 ps
     - 152.2 and 115.4 ps
   * - SRAM clock pins at SS
     - 599 to 702 ps
     - 446 to 465 ps
   * - register clock pins over 60 ps of slew at TT (worst)
     - 23 (75.5 ps)
     - 4 (64.9 ps)
   * - clock buffers (of which delay pads)
     - 800
     - 1,061 (352)
   * - rotator setup at SS, hold at FF
     - +4.7 ps, +89.0 ps
     - +88.3 ps, +100.3 ps
   * - tile outputs' setup at SS, hold at FF
     - +13.4 ps, +14.1 ps
     - +5.3 ps, +38.5 ps
   * - setup and hold after repair (flow, slow and fast)
     - -0.00 ps, +0.63 ps
     - +2.02 ps, +9.95 ps
   * - hold buffers
     - 3,254
     - 1,853
   * - worst setup at SS, worst hold at SS, TT, FF (one corner a session)
     - -0.0 ps; +27.7, +17.1, +0.6 ps
     - +2.0 ps; +15.2, +11.2, +8.7 ps
   * - tree step's run time (3 threads)
     - 6 min 54 s
     - 5 min 37 s

At TT and FF the read registers stand 14 and 25 ps earlier against the
tiles than zero skew would put them, because the tiles' own trees scale less
between corners than the top's tree from the tile pins to the read
registers. The rotator keeps 100 ps of hold at FF.

The four registers still over 60 ps at TT are read registers of bank 7, at
the far end of a leaf buffer's wire, and are not mended yet. The delay pads
are BUFx2, so the tree has a third more buffers than the stock one, but a
quarter fewer of the large BUFx24. Routing, and the clock wires' delay after
it, were not checked.
