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
through global route (runs/tile_trial.rst).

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

The first outline had 30% growth allowed, as the plan suggested, and ended at
47.5%. We took the measured growth instead.

Rows and channels
-----------------

A row of four tiles with 12 um channels is 4 x 113.40 + 3 x 12 = 489.6 um
long, centred on the die. The die is 600 um wide so that the window writer
has room west of the first bank column and the sequencer, vector queue and
vector fields east of the last one.

The spine is the core height less two tiles, 265.14 - 2 x 56.70 = 151.74 um.
The two bank rows abut at its middle and take 2 x 46.8 = 93.6 um, which
leaves a macro-free channel of 29.1 um along each tile row for the tile
buses.

Spine
-----

From west to east the spine holds:

- the window writer, next to the window pins;
- two columns of bank pairs (banks 0 to 3);
- the rotator column, 40 um wide at the die's centre, with the two reference
  buffers (16.72 x 84 um) on either side with their pins facing into it;
- two more columns of bank pairs (banks 4 to 7);
- the reduction, the sequencer, the vector queue, the two vector-field
  macros (16.72 x 42 um, 24 um from the east edge) and the ring node.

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
- Two 29.1 um channels and 93.6 um of banks give about 3,090 tracks, so the
  cut runs at 65 to 69%, against 76 to 81% for the plan's 23 um channels.

Global-route congestion at this cut decides the final height, and is
recorded with each top-level run.

Clocking
--------

``clk`` enters at the middle of the south edge, in the channel between the
second and third tiles of the south row, and ``ring_clk`` beside it. The
tiles are timed by their Liberty views, which state their clock insertion
(about 265 ps at the slow corner and 160 ps at the fast one). The top's tree
must reach the read registers and the tiles' clock pins with a skew small
against the rotator's hold margin, so that the 1,600 rotator and reference
inputs of the tiles meet hold without a buffer each. The SRAMs' clock pins
get their own branch against their 50 ps hold time.

The tree builder is given the registers and clock gates alone. The tiles' and
SRAMs' clock pins are taken off the clock net before it runs and joined to
the register tree afterwards, each at the tree buffer nearest to it whose
arrival meets its target. A tile's target is the mean arrival at the top's
ungated registers less the mean of the earliest and latest register arrival
that its slow view states (about 212 ps), so that its registers see the edge
with the top's. An SRAM's target is 50 ps ahead of that mean, which covers
its 55 ps input hold with few buffers and lets its read data leave sooner.

The builder still puts the clock gates on a macro tree of their own and
delays them to the registers' arrival, so the registers behind a gate come
the gate's branch latency later than the free ones, up to 300 ps in the
first pass. We expect to fix this by building the gated branches from the
gates down, with the gates placed next to their registers and their enables
registered close to them.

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
