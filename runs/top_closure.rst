Top closure, first pass
=======================

Runs of the top against the routed tile's views, at the slow corner with
placement parasitics, scan flops and clock gates in. Slack is the flow's own
(``report_checks`` in a session of the flow), before any timing repair at
placement and at the start of the repair after the clock tree.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - RTL and floorplan
     - WNS (ps)
     - TNS (ns)
     - worst endpoints
   * - D (trial)
     - ``win_tvalid`` into seven logic levels
     - -299
     - -15.8
     - ``win_tready``, waiting tags
   * - E
     - ready rule formed for each value of ``win_tvalid`` and ``win_tlast``,
       block events registered
     - -106
     - -8.0
     - ``win_tready``, beat counter, slot indices
   * - F
     - E with the writer's registers held west of the bank columns
     - -587
     - -6.6
     - ``win_tready`` (path crosses the die twice), vector queue counter
   * - G
     - writer keeps its own request and vector counts, registered search
       hold-offs
     - -192
     - -3.3
     - write data after the conversion
   * - H
     - G with the conversion over two cycles
     - -218
     - -6.2
     - first conversion stage, ``beat_white`` and ``beat_shift``
   * - I
     - H with a copy of the settings in the writer, and the write data
       register left out of the writer's region
     - -185
     - -2.9
     - bank read registers behind the segment select

Run E placed the writer's state at x = 530 um, next to the in-flight and
vector queues whose counts its ready rule read, so ``win_tvalid`` crossed
530 um of buffered wire (about 350 ps) before its first gate:

::

   400.00  400.00 v input external delay
    12.66  412.66 v win_tvalid (in)
    ...
    77.37  759.39 v place31964/Y (BUFx6f_ASAP7_75t_L)
    84.85  844.24 v _39491_/Y (AND3x1_ASAP7_75t_R)
   ...
  -106.06   slack (VIOLATED)

Holding the writer's registers in a region at the west edge (run F) moved the
problem: the ready logic now sat east with its inputs and sent its result
back, and the vector queue's counter was pulled west. The fix was in the RTL.
Since run G every condition that reaches the writer from the east is a
single register output, and the writer counts outstanding requests and
vectors itself, from registered pulses. The region is kept for global
placement only, since the legaliser keeps every other cell out of a region
(DPL-0036 on 481 port and repair buffers).

Runs G and H still miss by about 200 ps in the writer. The rest is poor
placement and fan-out: ``beat_shift`` drives 372 shifter inputs across the
writer region through six buffer levels (450 ps), and the settings reach
``beat_white`` from the far end of the spine through eight wire buffers.
Run I, in a separate build, copies the settings next to the input register
a cycle after a start and leaves the write data register to the placer. The
settings paths are gone and the conversion's first stage misses by 93 ps.
The worst paths are now the read path's: the registered one-hot segment
select drives 1,472 multiplexer inputs through six buffer levels (590 ps)
before the bank read registers (-185 ps). The select needs a copy per bank,
kept apart in synthesis.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - mean register arrival (ps)
     - WNS at repair start (ps)
     - WNS after repair (ps)
   * - C1
     - stock tree, SRAMs joined after it
     - 768
     - 
     - -448 (stopped)
   * - C2
     - clock wires on M5, levels balanced
     - 622
     - -638
     - -332 (stopped)
   * - C3
     - tiles and SRAMs joined after the tree
     - 573
     - -708
     - -293 (stopped at 840 iterations)
   * - C4
     - C3 with the clock gates moved up the tree
     - 673
     - -843
     - -501 (stopped)

The tree builder puts the clock gates on the macro tree with the tiles and
balances that tree to the tiles' insertion from their view. The gates were
then clocked early and the registers behind them late. In run C3 the
register clock pins of ``clk`` spread from 500 to 838 ps, with the gated
branches 150 to 300 ps after the free ones, and the read-register gates'
enables missed by up to 708 ps. Moving each gate up the tree by its branch's
latency (C4) brought the registers together but made the enables later still,
so C3's tree was kept for the first pass. On run I's placement the builder's
``-no_insertion_delay`` widened the spread of the register clock pins to
107 to 1,017 ps, against 183 to 879 ps without it (both domains), and was not
taken. The spread is the top's main
timing problem. It needs enables that arrive early at the gates, or gates
placed next to their registers with a tree built from the gates down.

First pass
----------

The first pass takes run H's placement (the RTL before the settings copy)
with tree C3 through global and detailed routing, with setup repaired after
the tree only and hold left open, since hold repair ran out of buffers
(RSZ-0060 after 10,684 buffers on 3,186 endpoints).

Global routing with the tree's double-spacing rule left overflow at the
rotator column and then relaxed the rule one clock net per ten rounds, which
would have taken hours. With the rule taken off every clock net, overflow
was 126 after five rounds, and 11 with M2, M4 and M6 at a 15% adjustment,
where the flow's next incremental route stopped on it (GRT-0116). Thirty
rounds reached no overflow.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold endpoints missing
     - overflow
   * - clock tree, after setup repair
     - -275
     - -50.0
     - not repaired
     - 
   * - global route
     - -302
     - -60.2
     - 2,363
     - 0
   * - routed (6_finish report)
     - -214.8
     - -40.1
     - 2,496
     - 

Detailed routing took 74 minutes on eight threads and stopped after 64
iterations with 10 violations (22,077 after the first). The GDS merges the
tile's layout, and the kit's SRAMs, which have no layout, stay empty cells.
No sign-off check has run on the routed top yet.


Second pass
===========

The reset's scan bypass
-----------------------

The gate-enable misses of runs C1 to C4 were not the tree's. Each top
synchroniser gives ``scan_mode ? rst_n : stage[3]`` as its domain's logic
reset, and the flow leaves ``scan_mode`` free. The path from the ``rst_n``
port through that multiplexer into every synchronous reset, every clock
gate's enable (which holds the gate open in reset) and every tile's reset pin
was therefore held to one clk period, counted from the mean clock arrival of
the port budget (about 650 ps) and not from zero. The ``path delay`` group of
run C3 (-708 ps at the read-register gates) and the first pass's -214.8 ps
(``rst_n`` to ``u_tile_3/rst_n``) were that path. Sign-off times it in shift
mode only, at 10 ns, and the flow's constraints now give it the same bound,
keeping one clk period into the synchronisers' first stages.

Clock tree runs on run H's placement
------------------------------------

Each run builds the tree with the flow's CTS step on a copy of run H's placed
database, reads the constraints again with propagated clocks and reports the
clock arrival at the top's own register clock pins and the slack before any
repair. Runs C7 and earlier used the constraints before the bypass fix; the
others use the fixed ones.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clk register pins (ps)
     - tile clock pins (ps)
     - setup WNS / TNS before repair
     - hold WNS before repair
   * - C5
     - C3's tree (tiles and SRAMs off the tree, hung after it)
     - 525 to 851
     - 404 to 607
     - -499 ps / -21.9 ns
     - -300 ps
   * - C6
     - C5 with ``-delay_buffer_derate 0``
     - as C5
     - as C5
     - as C5
     - as C5
   * - C7
     - clock gates off the tree, each gated net built as a tree of its own,
       the gates hung after it where their branch's latency suits
     - 350 to 872
     - 298 to 716
     - not comparable (old constraints)
     - -385 ps
   * - C8
     - stock: tiles, SRAMs and gates on the tree
     - 605 to 780
     - 349 to 415
     - -401 ps / -12.8 ns
     - -141 ps
   * - C9
     - C8 with ``-no_insertion_delay``
     - 331 to 719
     - 324 to 500
     - -296 ps / -127.8 ns
     - -229 ps
   * - C10
     - C8, then setup and hold repair as in the flow
     - 605 to 780
     - 349 to 415
     - -125 ps / -0.9 ns after repair
     - +9.2 ps after repair

The stock tree spread the register clocks least and left the least hold to
repair, and the repair after it met hold on every endpoint in six minutes,
where C3's tree had run out of buffers. Its tiles sit 40 to 107 ps ahead of
the mean arrival less the tile's insertion (456 ps), which costs setup on
the top-to-tile paths and hold on the tile-to-top paths that the repair
fixes. The flow now takes the stock tree and repairs setup and hold after it
and after global route. The miss left in C10 is the window writer's
input-register selects, fanned out from the beat counter (-125 ps at
``beat_shift``), which the RTL now takes from a register of its own.

RTL for the second pass
-----------------------

- The read path decodes a one-hot set and segment select beside each of the
  eight bank read registers and the reference register, from two registers
  of the search control, through one buffer per copy so that synthesis keeps
  the nine copies apart (36 registers in the synthesised netlist where there
  were four).
- The window writer keeps ``reference_beat`` (the next beat is a reference
  row) in a register of its own, formed like the beat count with
  ``win_tvalid`` and ``win_tlast`` as late selects.

Supply grid
-----------

Sign-off's static drop on the first pass was 2.37% on VDD (16.6 mV, limit
2%), at a wire buffer and a read-register clock buffer at the east end of a
row in the 12 um gap between two bank macros, 2.6 um of M1 and M2 rail from
the nearest VDD strap on M5. The M5 straps are now 2.7 um apart instead of
5.4 um.

Tiles and port registers after the tree
---------------------------------------

Sign-off's clock check holds the registers on port paths to 5% of the period
(50 ps) around the mean clock arrival, the mean that the port budgets count
from. On the first pass 175 of 516 missed, up to 194 ps. The mean counts the
tiles' registers through their views, so the tiles' place on the tree moves
it. The tree builder's tiles sat 40 to 107 ps early (run C8).

``flow/top/post_cts.tcl`` now runs between the tree and the repair. Each
tile joins the free tree where its registers meet the top registers' mean
(two rounds, since a tile's clock pin loads its buffer). Then the port
registers are brought to the mean: a gated branch whose port registers are
off together moves its clock gate, a leaf buffer whose port registers are off
together moves within its branch, and a register still off by more than
20 ps joins a buffer of its own branch, at most three to a buffer. On run H's
placement (runs C11 and C12, the second without the buffer limit and leaf
moves):

.. list-table::
   :header-rows: 1

   * - run
     - port registers off by more than 50 ps
     - worst (ps)
     - setup WNS / TNS before repair
     - hold WNS before repair
   * - C8, stock tree
     - 35 of 510
     - 65
     - -401 ps / -12.8 ns
     - -141 ps
   * - C12, registers moved one by one
     - 10 of 510
     - 109
     - 
     - 
   * - C11, gates, leaves, then registers (three rounds)
     - 0 of 510
     - 38
     - -281 ps / -10.0 ns
     - -142 ps

In C12 the window writer's state registers, all on one leaf at the west
edge and 63 ps late, moved together to one earlier buffer and loaded it
until they were 108 ps late. Moving the leaf buffer itself fixed them.

Moving the tiles worked on run H's placement (their clock pins at 407 to
486 ps against 456 ps) but not on the second pass's, where three tiles landed
110 to 255 ps late, and the CTS stage of that build ended with setup at
-41.6 ps and hold at -65.6 ps after repair. The tiles now keep the builder's
place.

Clock slew
----------

Sign-off also holds register clock pins to 60 ps of slew at the typical
corner, and the first pass had 190 of 4,233 above it, up to 179 ps, all in
the read registers' gated branches. On the second pass's placement the
builder put the leaf buffers of those branches in a column by the bank
macros, up to 100 um from their registers, which gave 131 ps at the far
register (slow corner, placement parasitics). Runs on the second pass's
placement, all with the port step:

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clock pins over 60 ps, slow corner (macros included)
     - setup / hold after repair
   * - C13
     - clusters of 16 sinks within 25 um
     - 431, worst 236 ps (a tile)
     - +0.5 ps / -0.6 ps
   * - C14
     - C13, then each leaf buffer more than 15 um from the middle of its
       registers moved there (91 buffers)
     - 23, worst 192 ps (an SRAM)
     - not repaired in this run

Second pass to GDS
------------------

Placement of the second pass gave -19.7 ps (one endpoint, flow timing at
the slow corner with ideal clocks). Global route of that placement
(``make top-report``) left no overflow. Its cuts through the spine count
the nets whose west-east guides cross each column: 3,089 at the rotator
column (2,496 wires on M2, 1,346 on M4, 478 on M6), 2,274 and 2,467 at the
reference buffers beside it, and 933 to 2,184 at the bank columns. The
routing usage is in runs/top_congestion.png; the rotator column and the
channels above and below the bank rows are the busiest.

The second pass took the RTL of commit "Top: per-bank select copies, a
reference-row register" from synthesis, with the new grid, the bank rows
apart and the tree above. Global route reached no overflow, and its repair
ended at +0.06 ps setup and +6.0 ps hold (flow timing). Its hold repair
works through the endpoints one at a time, each with a legalisation: with a
20 ps margin on 1,905 endpoints it ran for over half an hour, twice stopped
by hand in the belief that it had stalled, and with 15 ps (802 endpoints) it
took 17 minutes. Detailed routing on 14 threads took 49 minutes and left one
marker after 64 rounds: vector field 2's lowest pin against field 1's edge,
the same fault as the banks', which the fields' placement now avoids.

.. list-table:: Sign-off on the second pass (``--record``)
   :header-rows: 1

   * - check
     - first pass
     - second pass
   * - setup, func SS
     - -453 ps (scan ports), -329 ps
     - -47.3 ps, 41 endpoints, TNS -0.62 ns
   * - hold, FF
     - -208 ps, 2,792 endpoints
     - -8.2 ps, 12 endpoints
   * - clock slew over 60 ps at TT
     - 190 of 4,233 pins, worst 179 ps
     - 14 of 4,299 pins, worst 163 ps
   * - port registers more than 50 ps from the mean, SS
     - 175 of 516, worst 194 ps
     - 211 of 517, worst 66 ps
   * - data slew over 320 ps, SS
     - 819 pins
     - 207 pins
   * - static drop, VDD
     - 2.37%
     - 1.62%
   * - DRC (sampled windows)
     - M6.W.2 558, V7.M7.EN.1 174
     - clean
   * - router markers
     - 10
     - 1

The worst setup path runs from a bank read register through the rotator's
AND-OR into a tile's window input. The register's clock came through an
ICGx1 whose output wire to its branch's first buffer had 185 ps of slew,
and the register's own output carried 21 fF. The port registers were within
36 ps of the mean on the tree's estimated wires but not on the routed ones,
where the window input register's gated branch arrived 66 ps early. The
RTL comparison reports the 368 data inputs of tiles 0 and 4 as differing,
while the bench passes on the final netlist in every run; this is not
resolved.

The third pass's inputs answer the setup path's gate and the slew: each top
clock gate becomes an ICGx3 next to its branch's first buffer, and the
electrical repairs aim 20% inside the limits. The vector fields stand apart,
and the func-mode scan ports get 5% of the period outside, since sign-off's
constraint check refused a zero budget.

Measured outline
----------------

The second pass's die is 600.00 um by 267.30 um (160,380 um2), with the core
1.08 um inside each edge (158,510 um2), as sign-off recorded it in
runs/signoff.csv. These are the figures for the outline to join the limits.

Third pass, flow figures only
-----------------------------

The third pass took the inputs of commit "Third pass inputs" (fields apart,
top gates as ICGx3 beside their branches, 20% electrical margins, scan
budget 5%) from synthesis, in a build folder of its own. No sign-off check
has run on it. Flow figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - second pass
     - third pass
   * - placement (ideal clocks)
     - -19.7 ps
     - -178.3 ps (window writer, shift setting into the conversion)
   * - after the tree and repair
     - +0.5 ps setup, -0.6 ps hold
     - -4.5 ps setup, -4.7 ps hold
   * - port registers more than 50 ps off after the tree (estimate)
     - 0 of 511
     - 29 of 511, worst 73.5 ps
   * - global route, after repair
     - +0.06 ps, no overflow
     - +0.52 ps, no overflow
   * - routed (6_finish report)
     - -47.3 ps (sign-off), TNS -0.62 ns
     - -49.1 ps, TNS -0.35 ns
   * - router markers
     - 1 (vector fields)
     - 1 (M2 spacing at bank 3 of set 1's pin ram_data[123])

The fields' marker is gone and a bank pin marker took its place. The third
pass is not better on setup, and the placement's conversion path came back;
the second pass stays the reference in the README.

Third pass, sign-off
--------------------

``signoff run signoff/kabru_me.toml -j 8 --record`` on the third pass
(runs/excerpts/top_third_pass.txt) passed DRC, LVS, IR drop, power,
equivalence, gatesim, bench, coverage, mutants, parasitics and corners.
Against the second pass it left fewer misses open:

.. list-table::
   :header-rows: 1

   * - item
     - second pass
     - third pass
   * - setup, func SS
     - -47.3 ps, 41 endpoints, TNS -0.62 ns
     - -49.1 ps, 23 endpoints, TNS -0.32 ns
   * - hold, func FF
     - -8.2 ps, 12 endpoints
     - -8.7 ps, 8 endpoints (and -0.1 ps at TT)
   * - port registers over 50 ps (SS, TT, FF)
     - 211, -, -
     - 94, 7, 1 (worst 75.3 ps)
   * - clock-pin slew at TT over 60 ps
     - 14 pins, worst 163 ps
     - 12 pins, worst 115 ps
   * - data slew at SS over 320 ps
     - 207 pins, worst 434 ps
     - 20 pins, worst 395 ps
   * - routing rules
     - 1 marker
     - 2 (M2 spacing at a bank pin, M4 end-of-line by a supply strap at the vector fields)

The worst setup path now runs from the window writer's write-data register
to a bank's write data. It carries five hold buffers, because the bank's
clock arrives 67 ps before the register's, and then a chain of six placement
buffers across the spine. The port registers were aligned on the late
arrival at the slow corner, while sign-off measures each register midway
between its early and late arrival. With the 5% derates the late arrival is
about 15 ps later, so most port registers came out early. The tree step now
measures as sign-off does.

The run's verdict also failed ``levels``, because the rotator's RTL changed
while it ran. The rtl check still reported tiles 0 and 4. Their select
registers had been merged by synthesis, since the decoders of tiles t and
t + 4 differ only in one inverted bit. Each tile's decoder now reads the row
through copy buffers of its own, and the synthesised netlist keeps all 64
select registers. The tile signed off again on that RTL (SIGNOFF PASS, 27
checks).

Routed ECO
----------

The routed ECO (flow/top/eco.tcl, make target ``top-eco``) runs between
detailed routing and the final report. It extracts the routed wires, then
works in this order:

- a port register early by more than 25 ps at the slow corner gets a buffer
  ahead of its leaf net's early group (BUFx2, BUFx4f or BUFx8 by the group's
  size), repeated while the group stays early; a late one moves to the buffer
  of its branch that reaches it nearest the mean
- a clock pin over 50 ps of slew at the slow corner gets a BUFx12f at the
  middle of its cluster of far pins
- repair_design at 20% margins, repair_timing for setup and hold at 5 ps
- only added and resized cells are legalised, and only nets whose pins
  changed lose their wires before global and detailed routing

Two trials ran on the third pass's routed database. The first stopped in the
detailed router with connectivity errors and then a crash. A resized cell's
pins have other shapes, and the nets on them still had their old wires, so
the net signature now includes each pin's cell. The second trial gave these
figures in its own log (5_4_eco.log), the last two on wire-load estimates
for the nets that it changed:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold
     - port registers over 50 ps (slow, fast)
   * - extracted, before any edit
     - -49.1 ps, TNS -318 ps
     - -11.2 ps
     - 94, 0 (worst 75.3 ps)
   * - after 46 delay buffers and 11 clock-slew buffers
     - -49.4 ps
     - -28.4 ps
     - 0, 0 (worst 29.6 ps)
   * - after repair (240 buffers and 78 resized cells for slew, 23 resized for setup, 206 hold buffers)
     - +6.9 ps
     - +4.3 ps
     - 0, 0

The count before any edit equals sign-off's (94 at SS), so the stage now
measures the ports as sign-off does. Its detailed route, though, went over
the whole design in its first round instead of the 1,171 nets that had lost
their wires, and it had 395,594 violations at 20% of that round, against
1,525 at the same point of the routing stage. It was stopped there, and the
cause is not found. The stage stays outside the chain to the final stage
(``make top-eco``), and no layout from it exists.

Fourth pass, to the tree
------------------------

The fourth pass takes the rotator's copy buffers and the tree step's new
measure from synthesis. Flow figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - fourth pass
   * - placement (ideal clocks)
     - -178.3 ps
     - -80.0 ps, TNS -0.40 ns
   * - after the tree and repair (placement estimates)
     - -4.5 ps setup, -4.7 ps hold
     - +1.0 ps setup, +1.0 ps hold
   * - port registers more than 50 ps off after the tree (estimate, now midway between early and late)
     - 29 of 511, on the late arrival
     - 41 of 511, worst 72.9 ps

Its global route's hold repair found 2,796 endpoints with hold violations.
After 1,730 rounds its worst endpoint was still -113.4 ps (a read register's
scan input) and TNS -10.3 ns, down from -51.6 ns, and the run was stopped.
The third pass ended the same step at +0.52 ps, so the cause is looked for
at the tree before the fourth pass goes on.

Fourth pass, clock wires at global route
----------------------------------------

The cause lay in the clock wires. A session that routed the fourth pass's
tree database globally and compared each clock net's wire delay (driver
output to its latest input, slow corner) with the placement estimate found
694 clock nets 1,235 ps slower in total. One trunk net to the read-path
gates (``net31905``, 157 um from its driver to its far sink) went from
42.8 ps to 139.8 ps, and the roots of three read-path gated branches from
about 16 ps to over 70 ps. The read registers' clock then arrived up to
280 ps later than estimated, which gave the -113 ps hold at their scan
inputs and -229 ps setup from them into the tiles' window inputs.

The tree step estimates clock wires with M5's resistance, but the platform
lets global routing put clock nets on M4, where the buses that cross the
rotator column made them detour. With the clock nets held to M5 to M7
(``set_routing_layers -clock M5-M7`` before global routing), the same
comparison gave:

.. list-table::
   :header-rows: 1

   * - clock routing layers
     - total wire delay over the estimate (694 nets)
     - ``net31905``
     - worst other net
   * - M4 to M7 (platform)
     - 1,235 ps
     - +97.0 ps
     - +56.4 ps (a read-path gated root)
   * - M5 to M7
     - 729 ps
     - +28.0 ps
     - +34.6 ps (a tile's clock pin, 121 um from its buffer)

The fourth pass's global route was run again with that change, from the
same tree database.

Fourth pass, global route to the ECO
------------------------------------

With the clock on M5 to M7, global routing had no overflow (15.7% of the
resources used). Repair at global route (the stage log,
slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - step
     - clock from M4 (stopped)
     - clock from M5
   * - setup endpoints before repair
     - 423, worst -228.8 ps
     - 21
   * - setup after repair
     - -80.0 ps
     - +0.06 ps
   * - hold endpoints before repair
     - 2,796
     - 1,538, worst -54.5 ps
   * - hold after repair
     - -113.4 ps after 1,730 rounds, stopped
     - -9.98 ps, TNS -27.6 ps, 289 buffers

The hold repair stood at -9.98 ps (a bank's write data) for several hundred
rounds before it ended by itself with RSZ-0064. The ``-max_iterations 800``
that the hook passes to it did not bound those rounds. Detailed routing
took 58 minutes on 14 threads and ended with no violation.

The routed ECO then ran on that database for the first time in the chain.
Its own figures, on the extracted wires before and on the wire-load
estimate of its new nets after:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS
     - hold
     - port registers over 50 ps (slow, fast)
   * - extracted, before any edit
     - -75.1 ps, TNS -2.50 ns
     - -42.2 ps
     - 17, 2 (worst 63.3 ps)
   * - 11 delay buffers, 43 registers moved up their branch, 5 clock-slew buffers
     - -74.8 ps
     - -47.1 ps
     - 0, 0 (worst 25.7 ps)
   * - repair (1,700 buffers and 245 resized cells for slew with the 320 ps limit on every pin, 100 resized for setup, 12 hold buffers)
     - +5.0 ps
     - -46.2 ps
     - 0, 0

Hold stays at -46 ps on the write data of set 1's bank 3. The path report
on the extracted wires shows why: that bank's clock pin is 100 um from its
leaf buffer (62.5 ps of wire, 142 ps slew at the fast corner), behind a
157 um trunk (``net31905``, 104.6 ps), so the bank captures 174 ps after the
window writer launches. A scan of every clock net on the routed pass found
22 of 694 with more than 30 ps of wire delay, the worst 98.7 ps over 157 um,
all with sinks 70 to 157 um from their driver. The tree builder's estimate
put ``net31905`` at 42.8 ps. These long clock nets are the next fix, at the
tree step, before the next pass.

Long clock wires, checked at global route
-----------------------------------------

The tree step now gives clock nets a repeater every 60 um
(``repair_clock_nets -max_wire_length 60``) after its gate and leaf moves and
before it aligns the port registers. The resizer warns that spacing under
151 um adds delay, which holds for M5 alone but not for the routed wires
above. On the fourth pass's placement, in a scratch folder, the tree step
then inserted 99 buffers in 56 nets, and the same comparison against a
global route (clock on M5 to M7) gave:

.. list-table::
   :header-rows: 1

   * - tree step
     - mean clk insertion (estimate)
     - port registers over 50 ps (estimate)
     - worst clock net over its estimate at global route
     - ``net31905`` at global route
   * - fourth pass
     - 619.8 ps
     - 41 of 511
     - +34.6 ps
     - 70.8 ps
   * - with 60 um repeaters
     - 656.3 ps
     - 1 of 511
     - +19.5 ps
     - 16.7 ps

Setup and hold after the tree's repair were -0.00 ps and +0.63 ps on
estimates. This change is not yet through a layout. It starts the fifth
pass.

Fourth pass, the routed ECO in the chain
----------------------------------------

The ECO's detailed route, now on every net, converged as a fresh route
does: 28,191 violations after its first round, none after its last, and no
antenna violation (52 minutes on 14 threads). Its result, extracted, was
far worse than its input::

   ECO before: setup -75.1 ps, TNS -2501.9 ps, hold -42.2 ps; port registers over 50 ps: 17 slow, 2 fast, worst 63.3 ps
   ECO after: setup -402.7 ps, TNS -47781.5 ps, hold -39.0 ps; port registers over 50 ps: 0 slow, 0 fast, worst 32.4 ps

and its slew report listed 832 pins over the 320 ps limit, the worst at the
ECO's own long-wire buffers and the tiles' rotator inputs::

   wire39694/A                           320.00 1108.14 -788.14 (VIOLATED)
   u_tile_1/in_reference[78]             320.00 1024.58 -704.58 (VIOLATED)
   u_tile_1/in_window[62]                320.00 1002.85 -682.85 (VIOLATED)

The repair had run after reading the extracted SPEF, and the resizer
warned ``EST-0027 no estimated parasitics. Using wire load models.`` for
the nets that it created, so its 1,700 slew buffers and its setup figure
(+5.0 ps) rested on wires it could not see. The slew limit on the tile pins
also put the rotator's nets, the most crowded in the design, among the
nets it rebuilt. Which of these, or the rerouting of every net on the
incremental guides, cost the 330 ps is not yet separated. The ECO is taken
out of the chain again, the fourth pass is finished from its routing
stage's own database, and the ECO stays a separate stage (``make
top-eco``) until its repair works on parasitics that cover its own nets.

Fourth pass, signed off from its routing stage
----------------------------------------------

The fourth pass was finished from its own routed database (the ORFS
``do-finish do-gds`` targets on it, since the tree step's inputs had moved
on to the fifth pass by then) and signed off in full
(runs/excerpts/top_fourth_pass.txt):

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - third pass
     - fourth pass
   * - setup, func SS
     - -49.1 ps, 23 endpoints
     - -373.3 ps, 124 endpoints, TNS -3.34 ns
   * - hold, func FF
     - -8.7 ps, 8 endpoints
     - -42.5 ps, 335 endpoints
   * - port registers over 50 ps (SS, TT, FF)
     - 94, 7, 1 (worst 75.3 ps)
     - 20, 5, 5 (worst 104.7 ps)
   * - clock pins over 60 ps at TT
     - 12 (worst 115 ps)
     - 7 (worst 92.6 ps)
   * - data pins over 320 ps at SS
     - 20 (worst 395 ps)
     - 16 (worst 367 ps)
   * - routing markers
     - 2
     - 0
   * - RTL comparison
     - tiles 0 and 4 open
     - pass
   * - power, IR drop (VDD, VSS)
     - 201.3 mW, 1.62%, 0.96%
     - 200.5 mW, 1.62%, 0.96%

The worst setup paths run from scan inputs into tile pins::

   0.7375 ^ scan_in[30] (in)
   0.7840 ^ wire11156/Y (BUFx16f_ASAP7_75t_R)      100.0 fF
   1.7515 ^ u_tile_7/scan_in[2] (kabru_tile)       slew 2.91 ns, wire 968 ps
   -0.3733   slack (VIOLATED)

The same kind of net gave flat timing its -150.1 ps on the third pass. A
probe of that path, run apart from the RTL and flow, found it real: 525 um
from the port to u_tile_3, 264 um of it on M2, 12.9 kOhm and 92 fF in the
top's SPEF, joined correctly to the tile's net at the boundary. The tile's
Liberty gives its inputs no slew limit, so neither the flow's repair nor
sign-off's slew check looks at these pins. The fifth pass sets the kit's
320 ps on the whole design before repair at global route, so that these
nets get repeaters. The rtl and routing checks failed only on their stale
pending rows, which are removed.

Fifth pass, to global route
---------------------------

With the 60 um clock repeaters, global route and repair gave setup
+0.46 ps and hold -5.3 ps (TNS -5.3 ps, 1,151 hold buffers), against
+0.06 ps and -9.98 ps (TNS -27.6 ps) on the fourth pass, with no overflow.
The slew limit on every pin then came into the global-route hook, and the
stage was run again: its electrical repair found 1,039 slew violations
(270 before) and inserted 1,700 buffers in 986 nets, and setup repair again
ended at +0.46 ps. Hold repair stood at -5.27 ps on one read register's
scan input for about 1,500 rounds, then reached +6.48 ps on every endpoint
(short of its 15 ps margin, RSZ-0064). Global route is thus met on its own
estimates at both corners. The fifth pass's detailed route came down from
26,932 violations after its first round and ended with 1 (56 minutes on 14
threads).

Fifth pass, signed off
----------------------

The final stage ran on the routed database without the ECO, and
``signoff run signoff/kabru_me.toml --record -j 8`` ran on it at commit
c7af715 (runs/excerpts/top_fifth_pass.txt). The verdict is SIGNOFF FAIL
with 25 checks passing. The slew limit on every pin took the scan-input
nets off the worst paths, and setup improved from -373.3 ps to -59.9 ps.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - fourth pass
     - fifth pass
   * - setup, func SS
     - -373.3 ps, 124 endpoints, TNS -3.34 ns
     - -59.9 ps, 27 endpoints, TNS -0.52 ns
   * - hold, func FF
     - -42.5 ps, 335 endpoints
     - -26.1 ps, 15 endpoints
   * - hold, func TT and SS
     - -14.9 ps (15) and met
     - -16.8 ps (2) and -10.8 ps (2)
   * - port registers over 50 ps (SS, TT, FF)
     - 20, 5, 5 (worst 104.7 ps)
     - 13, 2, 2 (worst 89.3 ps)
   * - clock pins over 60 ps at TT
     - 7 (worst 92.6 ps)
     - 15 (worst 81.4 ps)
   * - data pins over 320 ps (SS, TT, FF)
     - 16, 2, 1 (worst 367 ps)
     - 7, 2, 13 (worst 383 ps)
   * - routing markers
     - 0
     - 1 (M2 spacing)
   * - power, IR drop (VDD, VSS)
     - 200.5 mW, 1.62%, 0.96%
     - 201.7 mW, 1.62%, 0.98%

The worst setup path now runs from a bank read register into the farthest
tile. The read register's clock arrives 454 ps after the tile's clock pin,
because the read-path gates sit at the end of the tree, and the data then
crosses the rotator column::

   0.8102 ^ u_read_path.g_bank[0].segment_q[73]$_DFF_P_/CLK
   1.4467 v place24394/Y (BUFx3_ASAP7_75t_L)
   1.4861 v u_tile_7/in_window[73] (kabru_tile)
   1.3561 ^ u_tile_7/clk (kabru_tile)
  -0.0599   slack (VIOLATED)

The hold misses are scan inputs of top registers (``SI`` pins in the
reduction), and the one routing marker is the M2 spacing between a bank's
read-data net (``g_set[1].g_bank[3].u_bank.ram_data[200]``) and its macro,
the violation that the detailed router left. The flow's own final report
agreed on setup (-59.9 ps, 27 endpoints) and hold (-25.6 ps). From global
route to the routed database, setup lost 60 ps and hold 32 ps, and 53 pins
rose over 320 ps, most of them tile inputs of the rotator's long nets that
sign-off's slew check does not see.

Routed ECO on the fifth pass
----------------------------

After ``read_spef`` the resizer had no parasitics source and fell back to
wire-load models for every net (EST-0027), which is why the fourth pass's
ECO found 1,148 slew violations and inserted 1,700 buffers. With
``est::set_parasitics_src placement`` it keeps the extracted values and
estimates only the nets that an edit touches. Repair then saw the 53 slew
misses that the extracted wires have. With the global router held in
incremental mode during repair, ``repair_timing`` stopped on GRT-0703, so
the ECO now destroys every signal wire and routes the design again from a
full global route with the stage's own settings.

.. list-table::
   :header-rows: 1

   * - ECO step (flow's figures, extracted)
     - setup
     - hold
     - port registers over 50 ps
   * - routed fifth pass
     - -59.9 ps, TNS -570 ps
     - -25.6 ps
     - 8 at SS, 1 at FF
   * - after the clock edits and repair, before routing
     - +14.6 ps
     - +5.6 ps
     - 0
   * - routed again (0 violations, 91 minutes on 8 threads)
     - -54.7 ps, TNS -331 ps
     - -20.4 ps
     - 0

The reroute gave every net a new route, and the repair made on the old
wires did not carry over. 91 pins rose above 320 ps, 65 of them inputs of
logic cells, against 53 before. The ECO is not
used, and ``make top-eco`` stays outside the chain to the final stage.

Flavour swap on the fifth pass
------------------------------

The kit's three flavours of a cell (``_R``, ``_L``, ``_SL``) share one
layout apart from the implant layers, so a swap between them needs no new
wire and leaves the extracted parasitics valid. ``make top-vt`` extracts the
routed database in one session and swaps in another: cells of failing
setup paths go one flavour faster, cells of failing hold paths one slower,
and a swap that lowers the design's worst slack or leaves too little on the
other side is undone. Its result stands as 5_route.odb for the final stage.

The first runs read -1,851 ps of setup after the swaps. One swap at a time
by hand gave the expected figures (-59.9 ps to -47.7 ps for one buffer), and
the loop gave them too once timing was updated before and after each swap.
The script now does that, and refuses to write the database if either
worst slack fell.

.. list-table::
   :header-rows: 1

   * - step (flow's figures, extracted)
     - setup
     - hold
   * - routed fifth pass
     - -59.9 ps, TNS -570 ps
     - -25.6 ps, TNS -92.5 ps
   * - 211 cells one flavour faster
     - +0.8 ps, TNS 0
     - -25.6 ps
   * - 21 cells one flavour slower
     - +0.8 ps
     - -12.0 ps, TNS -27.0 ps

The hold misses left are scan inputs of reduction and read registers and
two search-control registers, eight endpoints in the flow's report, on
paths with no cell left to slow down within the setup margin. The top's
SLVT share rose from 0.68% to 1.00% (446 of 44,715 cells).

The final stage and ``signoff run signoff/kabru_me.toml --record -j 8`` then
ran on the swapped database, at commit 0f4fb69
(runs/excerpts/top_fifth_pass_vt.txt). The verdict is SIGNOFF OPEN, with 25
checks passing and every miss under a pending row.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - fifth pass
     - with the flavour swap
   * - setup, func SS
     - -59.9 ps, 27 endpoints
     - +0.8 ps, met at every corner
   * - hold, func FF
     - -26.1 ps, 15 endpoints
     - -12.4 ps, 11 endpoints, TNS -29 ps
   * - hold, func TT and SS
     - -16.8 ps (2) and -10.8 ps (2)
     - met
   * - port registers, clock-pin slew, data slew, routing marker
     - as in the table above
     - unchanged
   * - power
     - 201.7 mW
     - 201.7 mW

Flat timing (checks/flat_timing.tcl) reads setup 36 ps worse than sign-off
at SS (-35.9 ps, a bank read register into u_tile_4's row window, where the
tile's own netlist and wires replace its Liberty), hold -14.1 ps at FF and
-13.1 ps at SS, and shift passes at every corner. The rotator check reads
the same -35.9 ps, with a longest bank-to-tile net of 247.73 um.

Probe: routing one net again
----------------------------

To see whether the routing marker can be mended without routing every net
again, one session read the swapped database, destroyed the wire of the
marked net (``g_set[1].g_bank[3].u_bank.ram_data[200]``), removed the
fillers and ran ``detailed_route`` on 6 threads, with every net's global
guides still in the database (49,342 nets). The router's first round kept
the other nets' wires: it stood at 3 violations at 90%, against 26,925 at
the end of a full route's first round. After 18 minutes it stopped on
DRT-1231, scan-enable pins of two untouched registers without an access
point (``u_rotator.g_tile[3].tile_select[5]`` and
``u_read_path.g_bank[4].segment_q[150]``). A second probe also destroyed the
wires of the two scan-enable nets on those pins (25 and 39 pins), as the
sign-off tool's closing notes describe for DRT-1231. The router then went
73, 5 and 1 violations in its first three rounds and ended after 25 minutes
on 12 threads with the same one marker: M2 spacing between the bank macro
``g_set[1].g_bank[3].u_bank.u_ram`` and its own read-data net at
(228.01, 148.99). Rerouting the net does not clear it, so the marker comes
from the access to that macro pin. Both probes ran outside the flow, and
their databases were not used.


Sixth pass
----------

The sixth pass takes the top again from synthesis, with four causes of the
fifth pass's misses fixed before placement rather than after routing.

- Tile views. The views read up to 44.4 ps kinder than flat timing on the
  rotator (runs/tile_views.rst). They now give setup and hold against input
  and clock slew, early and late clock-to-output without the derate, no
  port load, and the kit's 320 ps on every input, which both SDCs also set
  on the design.
- Tile input budget. The tile was built on inputs that may change at its
  mean clock arrival, which put 1,779 hold buffers in it, 130 ps of them on
  the fifth pass's worst rotator path at SS. Its inputs now change no
  earlier than 30 ps after that arrival, and hold across the boundary is
  the top's, against the new views. The rebuilt tile has 1,088 hold
  buffers and signs off (SIGNOFF PASS, 28 checks, setup +11.8 ps at SS,
  hold +15.5 ps at FF, 27,138 placed cells).
- Routing marker. The bank macro's west edge stood 30 nm east of an M1/M3
  track, close enough for the router to use it and for its via's M2
  enclosure to come 16 nm from the macro. Every macro's west edge now sits
  3 nm east of a track (``flow/top/floorplan.tcl``), and the tiles step on
  the 144 nm grid that their M5 pins and those tracks share, so the tile
  channels are 11.88 um (12.024 um in the fifth pass).
- Clock tree. The tree is drawn from the floorplan (doc/floorplan.rst,
  Clock tree), so that the read registers and the tiles' flops see the edge
  together at SS, where the fifth pass clocked the read registers 191 ps
  after the tiles' flops on the worst rotator path.

At the tree stage the target arrival was 500.9 ps at SS, with the tiles
208.6 ps and the SRAMs 50 ps ahead, 292 delay buffers ahead of 74
branches, and every port register within 24.1 ps of the mean. After the
tree's repair the flow read +0.66 ps of setup and +2.3 ps of hold. Global
route finished with no overflow in 14 minutes (46 in the fifth pass), with
666 hold buffers and the setup repair ending at +0.07 ps.

Routed ECO in the chain
-----------------------

The routed ECO now runs between the flavour swap and the final stage. The
swap writes 5_4_vt.odb, and the ECO reads it with the SPEF that
flow/top/extract.tcl writes in a session of its own (the swap changes no
wire), once for each timing corner with ``read_spef -corner``. It writes
5_route.odb. Each stage reads only the file of the stage before, so any of
them can run again.

With the global router in incremental mode, the ECO repairs in this order:

- ``repair_design`` at a 10% margin on the kit's 320 ps, which the SDC now
  sets on every pin, tile inputs and ports included
- a buffer beside each output port still over the limit, since
  ``repair_design`` leaves a long net into a port alone (``scan_out[31]``
  at 616 ps), then ``repair_design`` again
- setup to a 5 ps margin, with no buffer removed
- hold at both corners to a 5 ps margin, shift paths included, where setup
  keeps 10 ps

Only the ECO's own cells are legalised, and only the nets whose pins changed
lose their wires. Every other net keeps its wires and guides. When
``detailed_route`` stops on DRT-1231, the ECO names the nets of those pins in
5_4_eco_blocked.txt and stops, and ``make top-eco`` runs it once more in a new
session that destroys their wires up front. The ECO refuses to write the
database if the router leaves a violation, if a net is open, or if worst
setup ends below where it started.

We ran it on a copy of the fifth pass's swapped database, on 6 threads. It
added 193 cells (144 slew buffers, 4 port buffers and 45 hold buffers), gave
6 cells a faster flavour for setup, and routed 382 changed nets and the two
blocked scan-enable nets again. The run took 49 minutes, 45 of
them in ``detailed_route``, whose violations went 4,658, 237, 132, 3 and 2::

   ECO before: slow setup 0.8 ps, hold 20.4 ps, 53 slew and 0 cap violators; fast setup 222.3 ps, hold -12.4 ps, 24 slew and 0 cap violators
   ECO after: slow setup 5.5 ps, hold 27.3 ps, 0 slew and 0 cap violators; fast setup 222.4 ps, hold 4.8 ps, 0 slew and 0 cap violators

.. list-table::
   :header-rows: 1

   * - step (ECO log, fifth pass's swapped database)
     - setup SS
     - hold SS
     - hold FF
     - slew over 320 ps (SS, FF)
     - capacitance
   * - swapped database, extracted
     - +0.8 ps
     - +20.4 ps
     - -12.4 ps
     - 53, 24
     - 0
   * - after ``repair_design`` and the port buffers
     - +0.8 ps
     - +20.4 ps
     - -12.4 ps
     - 0, 0
     - 0
   * - after setup and hold repair
     - +5.7 ps
     - +27.3 ps
     - +5.1 ps
     - 0, 0
     - 0
   * - routed again and extracted
     - +5.5 ps
     - +27.3 ps
     - +4.8 ps
     - 0, 0
     - 0

The two violations left are the routing marker and a short at the same via.
For this run a temporary M2 obstruction along the bank macro's west edge, as
wide as the marker, was to keep vias off the last M3 track. The router put
the via at the same place (228.01, 148.99) and shorted the obstruction, so
the ECO refused to write the database. The obstruction is no longer in the script.
The sixth pass's floorplan moves the macro edges off that track instead.

Three earlier runs failed:

- The first ran out of memory at 24 GB on the shared machine.
- The second retried ``detailed_route`` in the same session after DRT-1231,
  on the same two scan-enable pins as the probe. The second route kept the
  first one's 3,553 markers, never cleared them in 64 rounds, and took
  72 minutes. The retry now runs in a new session.
- Without the setup step, the routed result read -1.0 ps at SS (one
  endpoint) against +0.8 ps before, which the ECO refuses.

On this database the first session always stops on DRT-1231 after about
25 minutes, so ``make top-eco`` takes about 75 minutes on 6 threads. Without the
obstruction, the script ran again as far as ``detailed_route`` with the same
figures, and no further. Sign-off, the final stage and the typical corner were not run on
the result, because no database was written. The ECO's extraction, like
extract.tcl's, gives the vias no resistance, which sign-off's does.

Detailed routing took 58 minutes on 9 threads and ended with no violation
(27,424, 8,840, 7,355, 635, 50, 8, 7, 7 and 0 over its rounds), so the
bank-edge marker of the fifth pass is gone with the macros on the track
grid.

The flavour swap first read setup -61.8 ps and hold -43.4 ps, with the
timer warning that SPEF nodes such as ``clock_pad_32:16`` were pins it could
not find. The tree's buffers and their output nets had been created under
one name, so the timer read each such node as a pin of the buffer and
dropped 391 clock nets' wires. The extraction step now gives those nets a
suffix (``flow/top/extract.tcl``) and writes the database that the later
stages read. With every net annotated, the swap read:

.. list-table::
   :header-rows: 1

   * - routed, extracted
     - setup (slow)
     - hold (slow and fast session)
   * - before the swap
     - -15.0 ps
     - -15.2 ps, TNS -27.0 ps
   * - after 16 cells faster, 14 slower
     - +14.9 ps
     - -5.3 ps on one endpoint (``u_reduction.g_candidate[0].pick[2]``, SI)

Sixteen pins were over 320 ps at SS, the worst the output port
``scan_out[24]`` at 433.5 ps. The routed ECO then read hold +5.5 ps at SS and
-1.8 ps at FF in sessions of one corner each. It added 56 slew buffers and
2 buffers beside output ports, repaired hold to +5.5 ps at FF (63 cells
added in all), and routed the 138 nets whose pins changed again.

The first ECO run met hold at FF (+4.9 ps) and cleared every slew pin, but
refused to write its database because setup went from +14.9 ps to +13.9 ps,
under its rule that setup may not fall at all. The rule now refuses only a
result that misses setup, or misses it by more than its input did.

Sign-off on the swapped database, before the ECO, ran in a second checkout
of commit 076a7d1 (runs/excerpts/top_sixth_pass_vt.txt). Its routing check
passes, and failed only because its pending row was still listed.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - fifth pass with the swap
     - sixth pass with the swap
   * - setup, func SS
     - +0.8 ps
     - -9.6 ps, one output port path (u_tile_7 scan output to scan_out[28])
   * - hold, func FF
     - -12.4 ps, 11 endpoints
     - -1.8 ps, 1 endpoint
   * - port registers off the mean at SS
     - 13 of 518 (worst 89.3 ps)
     - 1 of 518 (65.2 ps, the same register)
   * - clock pins over 60 ps at TT
     - 15 (worst 81.4 ps)
     - 3 (worst 129.7 ps)
   * - data pins over 320 ps at SS
     - 7 (worst 383 ps)
     - 16 (worst 433.5 ps at scan_out[24])
   * - routing markers
     - 1
     - 0
   * - placed cells, cell area
     - 44,715, 6,272 um2
     - 41,859, 5,816 um2
   * - power, IR drop
     - 201.7 mW, 1.62%
     - 198.3 mW, 1.60%
