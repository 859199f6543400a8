Top closure
===========

Runs of the top against the routed tile's views, from the first placements
to the sixth pass. Flow figures are the flow's own, and sign-off figures
name their run's excerpt.

Placement, runs D to I
----------------------

The runs are at the slow corner with placement parasitics, scan flops and
clock gates in. Slack is the flow's own (``report_checks`` in a session of
the flow), before any timing repair at placement and at the start of the
repair after the clock tree.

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

Run E placed the writer's state at x = 530 um, next to the queues whose
counts its ready rule read, so ``win_tvalid`` crossed 530 um of buffered
wire (about 350 ps) before its first gate::

   400.00  400.00 v input external delay
    12.66  412.66 v win_tvalid (in)
    ...
    77.37  759.39 v place31964/Y (BUFx6f_ASAP7_75t_L)
    84.85  844.24 v _39491_/Y (AND3x1_ASAP7_75t_R)
   ...
  -106.06   slack (VIOLATED)

A placement region for the writer (run F) only moved the problem, so we
fixed it in the RTL. From run G on, every condition that reaches the writer
from the east is a single register output, and the writer counts outstanding
requests and vectors itself. The region is kept for global placement only,
because the legaliser keeps every other cell out of it (DPL-0036 on 481 port
and repair buffers).

Runs G and H still miss by about 200 ps in the writer, where ``beat_shift``
drives 372 shifter inputs through six buffer levels (450 ps). Run I, in a
separate build, copies the settings next to the input register and leaves
the write data register to the placer. The conversion's first stage then
misses by 93 ps, and the worst paths are the read path's, where the one-hot
segment select drives 1,472 multiplexer inputs through six buffer levels
(590 ps). The select needs a copy per bank, kept apart in synthesis.

Clock tree, runs C1 to C4
-------------------------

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
balances that tree to the tiles' insertion, so the gates are clocked early
and the registers behind them late. In run C3 the register clock pins of
``clk`` spread from 500 to 838 ps, with the gated branches 150 to 300 ps
after the free ones, and the read-register gates' enables missed by up to
708 ps. Moving each gate up the tree by its branch's latency (C4) brought
the registers together but made the enables later still, so C3's tree was
kept for the first pass. On run I's placement ``-no_insertion_delay``
widened the spread to 107 to 1,017 ps, against 183 to 879 ps without it
(both domains), and was not taken.

First pass
----------

The first pass takes run H's placement (the RTL before the settings copy)
with tree C3 through global and detailed routing, with setup repaired after
the tree only. With the tree's double-spacing rule taken off every clock
net, global-route overflow was 126 after five rounds and 11 with M2, M4 and
M6 at a 15% adjustment, where the next incremental route stopped (GRT-0116).
Thirty rounds reached no overflow.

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
iterations with 10 violations (22,077 after the first). The kit's SRAMs have
no layout and stay empty cells in the GDS.

Failed or not checked:

- Hold was left open, because hold repair ran out of buffers (RSZ-0060 after
  10,684 buffers on 3,186 endpoints).
- The router left 10 violations.
- No sign-off check has run on the routed top yet.

Second pass
-----------

The reset's scan bypass
~~~~~~~~~~~~~~~~~~~~~~~

The gate-enable misses of runs C1 to C4 were not the tree's. Each top
synchroniser gives ``scan_mode ? rst_n : stage[3]`` as its domain's logic
reset, and the flow left ``scan_mode`` free. The path from ``rst_n`` through
that multiplexer into every synchronous reset, clock-gate enable and tile
reset pin was therefore held to one clk period, counted from the port
budget's mean clock arrival (about 650 ps). It gave run C3's -708 ps and the
first pass's -214.8 ps (``rst_n`` to ``u_tile_3/rst_n``). Sign-off times it
in shift mode only, at 10 ns, and the flow's constraints now do the same,
keeping one clk period into the synchronisers' first stages.

Clock tree, runs C5 to C10
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each run builds the tree on a copy of run H's placed database and reports,
with propagated clocks, the clock arrivals and the slack before any repair.
Runs C7 and earlier use the constraints before the bypass fix.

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

The stock tree spread the register clocks least and left the least hold, and
the repair after it met hold on every endpoint in six minutes. Its tiles sit
40 to 107 ps ahead of the mean arrival less the tile's insertion (456 ps),
which costs setup on the top-to-tile paths and hold on the tile-to-top
paths, which the repair fixes. The flow now takes the stock tree and repairs
setup and hold after it and after global route. The miss left in C10 (-125
ps at ``beat_shift``) is the window writer's input-register selects, which
the RTL now takes from a register of their own.

RTL and supply grid
~~~~~~~~~~~~~~~~~~~

- The read path decodes a one-hot set and segment select beside each of the
  eight bank read registers and the reference register, through one buffer
  per copy so that synthesis keeps the nine copies apart (36 registers in
  the synthesised netlist where there were four).
- The window writer keeps ``reference_beat`` (the next beat is a reference
  row) in a register of its own.
- Sign-off's static drop on the first pass was 2.37% on VDD (16.6 mV, limit
  2%), at the east end of a row in the 12 um gap between two bank macros,
  2.6 um of M1 and M2 rail from the nearest VDD strap on M5. The M5 straps
  are now 2.7 um apart instead of 5.4 um.

Port registers, runs C11 and C12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds the registers on port paths to 5% of the period (50 ps)
around the mean clock arrival that the port budgets count from. On the first
pass 175 of 516 missed, by up to 194 ps. The mean counts the tiles'
registers through their views, so the tiles' place on the tree moves it.
``flow/top/post_cts.tcl`` now runs between the tree and the repair. It moves
each tile on the free tree to where its registers meet the top registers'
mean, then brings the port registers to the mean:

- a gated branch whose port registers are off together moves its clock gate
- a leaf buffer whose port registers are off together moves within its
  branch
- a register still off by more than 20 ps joins a buffer of its own branch,
  at most three to a buffer

Runs C11 and C12 are on run H's placement, C12 without the buffer limit and
the leaf moves.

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

In C12 the window writer's state registers, all on one leaf and 63 ps late,
moved together to one earlier buffer and loaded it until they were 108 ps
late. Moving the tiles worked on run H's placement (their clock pins at 407
to 486 ps against 456 ps) but not on the second pass's, where three tiles
landed 110 to 255 ps late and the CTS stage ended with setup at -41.6 ps and
hold at -65.6 ps. The tiles now keep the builder's place.

Clock slew, runs C13 and C14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds register clock pins to 60 ps of slew at TT. The first pass
had 190 of 4,233 above it, up to 179 ps, all in the read registers' gated
branches. On the second pass's placement the builder put the leaf buffers of
those branches in a column by the bank macros, up to 100 um from their
registers, which gave 131 ps at the far register (slow corner, placement
parasitics). Both runs are on the second pass's placement with the port
step.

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

Layout
~~~~~~

Placement gave -19.7 ps (one endpoint, flow timing at the slow corner with
ideal clocks). Its global route (``make top-report``) left no overflow, with
3,089 nets across the rotator column (2,496 wires on M2, 1,346 on M4, 478 on
M6), 2,274 and 2,467 at the reference buffers beside it and 933 to 2,184 at
the bank columns (runs/top_congestion.png).

The second pass took the RTL of commit "Top: per-bank select copies, a
reference-row register" from synthesis, with the new grid, the bank rows
apart and the tree above. Global route reached no overflow, and its repair
ended at +0.06 ps setup and +6.0 ps hold. Hold repair at a 20 ps margin
(1,905 endpoints) ran for over half an hour and was twice stopped by hand,
and at 15 ps (802 endpoints) it took 17 minutes. Detailed routing took 49
minutes on 14 threads and left one marker after 64 rounds, vector field 2's
lowest pin against field 1's edge.

Second-pass sign-off
~~~~~~~~~~~~~~~~~~~~

Sign-off ran as ``signoff run signoff/kabru_me.toml -j 8 --record``
(runs/excerpts/top_second_pass.txt). Every failed check but ``sdc`` failed
only on a pending row older than the run.

::

   SIGNOFF FAIL kabru_me (not signed off): 14 passed; failed: gatesim, equiv, power, ir, drc, lvs, corners, parasitics, sdc, levels, record; open: rtl, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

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

The worst setup path runs from a bank read register through the rotator into
a tile's window input. The register's clock came through an ICGx1 whose
output wire had 185 ps of slew, and the register's own output carried 21 fF.
The port registers were within 36 ps of the mean on the tree's estimated
wires, but on the routed ones the window input register's gated branch
arrived 66 ps early. For the third pass each top clock gate becomes an ICGx3
next to its branch's first buffer, the electrical repairs aim 20% inside the
limits, the vector fields stand apart, and the func-mode scan ports get 5%
of the period outside, because sign-off's constraint check refused a zero
budget.

The die is 600.00 um by 267.30 um (160,380 um2), with the core 1.08 um
inside each edge (158,510 um2), as sign-off recorded it in runs/signoff.csv.
These are the figures for the outline to join the limits.

Every item of the table stays open. The RTL comparison also reports the 368
data inputs of tiles 0 and 4 as differing, while the bench passes on the
final netlist in every run. This is not resolved.

Third pass
----------

Flow
~~~~

The third pass took the inputs of commit "Third pass inputs" from synthesis,
in a build folder of its own. No sign-off check has run on it. Flow figures
at the slow corner:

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

The third pass is not better on setup, and the placement's conversion path
came back, so the second pass stays the reference in the README.

Third-pass sign-off
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/kabru_me.toml -j 8 --record``
(runs/excerpts/top_third_pass.txt) passed DRC, LVS, IR drop, power,
equivalence, gatesim, bench, coverage, mutants, parasitics and corners.

::

   SIGNOFF FAIL kabru_me (not signed off): 23 passed; failed: levels; open: rtl, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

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

The worst setup path runs from the window writer's write-data register to a
bank's write data, through five hold buffers (the bank's clock arrives 67 ps
before the register's) and six placement buffers. The port registers were
aligned on the late arrival, while sign-off measures each midway between
early and late. With the 5% derates the late arrival is about 15 ps later,
so most came out early. The tree step now measures as sign-off does.

``levels`` failed because the rotator's RTL changed during the run. The rtl
check still reported tiles 0 and 4, whose select registers synthesis had
merged, since the decoders of tiles t and t + 4 differ only in one inverted
bit. Each tile's decoder now reads the row through copy buffers of its own,
the synthesised netlist keeps all 64 select registers, and the tile signed
off again on that RTL (SIGNOFF PASS, 27 checks).

Routed ECO trials
~~~~~~~~~~~~~~~~~

The routed ECO (``flow/top/eco.tcl``, ``make top-eco``) runs between
detailed routing and the final report on the extracted wires. It buffers
each port register early by more than 25 ps at the slow corner and moves
late ones, buffers clock pins over 50 ps of slew, repairs design at 20%
margins and timing at 5 ps, and routes again only the nets whose pins
changed.

The first trial on the third pass's routed database stopped in the detailed
router with connectivity errors and then a crash, because the nets on
resized cells kept their old wires. The net signature now includes each
pin's cell. The second trial gave these figures in its log (5_4_eco.log,
runs/excerpts/top_eco_trial.txt), the last two on wire-load estimates for
the nets that it changed.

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

The count before any edit equals sign-off's (94 at SS). Its detailed route
went over the whole design instead of the 1,171 nets that had lost their
wires::

   ECO routing: 1171 nets to route again
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 395594 violations.

Failed or not checked:

- The ECO's route had 395,594 violations at 20% of its first round, against
  1,525 at the same point of the routing stage. It was stopped there, and
  the cause is not found.
- The stage stays outside the chain to the final stage, and no layout from
  it exists.

Fourth pass
-----------

To the tree
~~~~~~~~~~~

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

Global route's hold repair found 2,796 endpoints with hold violations. After
1,730 rounds the worst was still -113.4 ps (a read register's scan input)
and TNS -10.3 ns, down from -51.6 ns, and we stopped the run. The third pass
ended the same step at +0.52 ps, so we looked for the cause at the tree.

Clock wires at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cause lay in the clock wires. Routed globally, the 694 clock nets of the
fourth pass's tree were 1,235 ps slower in total than the placement estimate
(driver to latest input, slow corner). One trunk net to the read-path gates
(``net31905``, 157 um) went from 42.8 ps to 139.8 ps, and the roots of three
read-path gated branches from about 16 ps to over 70 ps. The read registers'
clock arrived up to 280 ps later than estimated. That gave the -113 ps hold
at their scan inputs and -229 ps setup from them into the tiles. The tree
step estimates clock wires with M5's resistance, but the platform lets
global routing put clock nets on M4, where the buses across the rotator
column made them detour. We held them to M5 to M7 (``set_routing_layers
-clock M5-M7`` before global routing).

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

Global route and the routed ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route was run again from the same tree database with the clock on M5
to M7. It had no overflow (15.7% of the resources used). Repair at global
route, from the stage log (slow corner for setup, fast for hold):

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

Hold repair stood at -9.98 ps for several hundred rounds before it ended
with RSZ-0064, unbounded by the hook's ``-max_iterations 800``. Detailed
routing took 58 minutes on 14 threads and ended with no violation.

The routed ECO then ran on that database for the first time in the chain, on
the extracted wires before and on the wire-load estimate of its new nets
after.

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

Hold stays at -46 ps on the write data of set 1's bank 3. That bank's clock
pin is 100 um from its leaf buffer (62.5 ps of wire, 142 ps slew at FF),
behind the 157 um trunk ``net31905`` (104.6 ps), so the bank captures 174 ps
after the window writer launches. On the routed pass 22 of 694 clock nets
have more than 30 ps of wire delay, the worst 98.7 ps over 157 um, all with
sinks 70 to 157 um from their driver.

The ECO's detailed route, now on every net, converged with 28,191 violations
after its first round, none after its last, and no antenna violation (52
minutes on 14 threads). Its result, extracted, was far worse than its
input::

   ECO before: setup -75.1 ps, TNS -2501.9 ps, hold -42.2 ps; port registers over 50 ps: 17 slow, 2 fast, worst 63.3 ps
   ECO after: setup -402.7 ps, TNS -47781.5 ps, hold -39.0 ps; port registers over 50 ps: 0 slow, 0 fast, worst 32.4 ps

Its slew report listed 832 pins over the 320 ps limit::

   wire39694/A                           320.00 1108.14 -788.14 (VIOLATED)
   u_tile_1/in_reference[78]             320.00 1024.58 -704.58 (VIOLATED)
   u_tile_1/in_window[62]                320.00 1002.85 -682.85 (VIOLATED)

The resizer warned ``EST-0027 no estimated parasitics. Using wire load
models.`` for the nets that it created, so its 1,700 slew buffers and its
+5.0 ps rested on wires it could not see. The ECO was taken out of the chain
again until its repair works on parasitics that cover its own nets.

Fourth-pass sign-off
~~~~~~~~~~~~~~~~~~~~

The fourth pass was finished from its routing stage's own database (ORFS
``do-finish do-gds``) and signed off in full
(runs/excerpts/top_fourth_pass.txt). The rtl and routing checks failed only
on their stale pending rows, which are removed.

::

   SIGNOFF FAIL kabru_me (not signed off): 24 passed; failed: rtl, routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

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
probe found that path real, 525 um from the port to u_tile_3 with 264 um on
M2 (12.9 kOhm, 92 fF). The tile's Liberty gives its inputs no slew limit, so
neither the flow's repair nor sign-off's slew check looks at these pins. The
fifth pass sets the kit's 320 ps on the whole design before repair at global
route.

Setup, hold, the port registers, clock-pin slew and data slew stay open.
Which of the ECO's wire-load repair, the slew limit on the tile pins or the
rerouting of every net on the incremental guides cost the 330 ps is not yet
separated.

Fifth pass
----------

Long clock wires
~~~~~~~~~~~~~~~~

The tree step now gives clock nets a repeater every 60 um
(``repair_clock_nets -max_wire_length 60``) before it aligns the port
registers. The resizer warns that spacing under 151 um adds delay, which
holds for M5 alone but not for the routed wires above. On the fourth pass's
placement the tree step inserted 99 buffers in 56 nets, and the comparison
against a global route (clock on M5 to M7) gave:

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
estimates.

Global route and detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route and repair gave setup +0.46 ps and hold -5.3 ps (TNS -5.3 ps,
1,151 hold buffers), against +0.06 ps and -9.98 ps (TNS -27.6 ps) on the
fourth pass, with no overflow. With the slew limit on every pin in the
global-route hook, the stage ran again. Electrical repair found 1,039 slew
violations (270 before) and inserted 1,700 buffers in 986 nets, and setup
ended again at +0.46 ps. Hold repair stood at -5.27 ps for about 1,500
rounds, then reached +6.48 ps on every endpoint (short of its 15 ps margin,
RSZ-0064). Detailed routing came down from 26,932 violations after its first
round and ended with 1 (56 minutes on 14 threads).

Fifth-pass sign-off
~~~~~~~~~~~~~~~~~~~

The final stage ran on the routed database without the ECO, and ``signoff
run signoff/kabru_me.toml --record -j 8`` ran on it at commit c7af715
(runs/excerpts/top_fifth_pass.txt). The slew limit took the scan-input nets
off the worst paths.

::

   SIGNOFF FAIL kabru_me (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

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

The worst setup path runs from a bank read register into the farthest tile.
The read register's clock arrives 454 ps after the tile's clock pin, because
the read-path gates sit at the end of the tree::

   0.8102 ^ u_read_path.g_bank[0].segment_q[73]$_DFF_P_/CLK
   1.4467 v place24394/Y (BUFx3_ASAP7_75t_L)
   1.4861 v u_tile_7/in_window[73] (kabru_tile)
   1.3561 ^ u_tile_7/clk (kabru_tile)
  -0.0599   slack (VIOLATED)

The hold misses are scan inputs (``SI`` pins in the reduction). The routing
marker is M2 spacing between ``g_set[1].g_bank[3].u_bank.ram_data[200]`` and
its macro. The flow's final report agreed on setup (-59.9 ps, 27 endpoints)
and hold (-25.6 ps). From global route to the routed database, setup lost 60
ps and hold 32 ps, and 53 pins rose over 320 ps, most of them tile inputs of
the rotator's long nets that sign-off's slew check does not see.

Routed ECO with a full reroute
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``read_spef`` the resizer had no parasitics source and fell back to
wire-load models for every net (EST-0027), which is why the fourth pass's
ECO found 1,148 slew violations. With ``est::set_parasitics_src placement``
it keeps the extracted values and estimates only the nets that an edit
touches, and repair then saw the 53 slew misses that the extracted wires
have. With the global router in incremental mode, ``repair_timing`` stopped
on GRT-0703, so the ECO now destroys every signal wire and routes the design
again from a full global route.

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

The reroute gave every net a new route, and the repair made on the old wires
did not carry over. 91 pins rose above 320 ps, 65 of them inputs of logic
cells, against 53 before. The ECO is not used.

Flavour swap
~~~~~~~~~~~~

The kit's flavours of a cell (``_R``, ``_L``, ``_SL``) share one layout
apart from the implant layers, so a swap needs no new wire and keeps the
extracted parasitics valid. ``make top-vt`` extracts in one session and
swaps in another. Cells of failing setup paths go one flavour faster and
cells of failing hold paths one slower, and a swap that lowers the worst
slack or leaves too little on the other side is undone. Its result stands as
5_route.odb for the final stage.

The first runs read -1,851 ps of setup after the swaps. Single swaps by hand
gave the expected figures (-59.9 ps to -47.7 ps for one buffer), and so did
the loop once timing was updated before and after each swap. The script now
does that, and refuses to write the database if either worst slack fell.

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

The eight hold endpoints left are scan inputs of reduction and read
registers and two search-control registers, with no cell left to slow down
within the setup margin. The top's SLVT share rose from 0.68% to 1.00% (446
of 44,715 cells). The final stage and ``signoff run signoff/kabru_me.toml
--record -j 8`` then ran on the swapped database at commit 0f4fb69
(runs/excerpts/top_fifth_pass_vt.txt), with every miss under a pending row.

::

   SIGNOFF OPEN kabru_me (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One session destroyed the wire of
``g_set[1].g_bank[3].u_bank.ram_data[200]`` in the swapped database and ran
``detailed_route`` on 6 threads with every net's guides kept (49,342 nets).
It stood at 3 violations at 90% of its first round, against 26,925 for a
full route, and after 18 minutes stopped on DRT-1231 at the scan-enable pins
of two untouched registers (``u_rotator.g_tile[3].tile_select[5]`` and
``u_read_path.g_bank[4].segment_q[150]``). A second probe also destroyed
those two scan-enable nets (25 and 39 pins). It went 73, 5 and 1 violations
and ended after 25 minutes on 12 threads with the same M2 marker between the
bank macro ``g_set[1].g_bank[3].u_bank.u_ram`` and its read-data net at
(228.01, 148.99), so the marker comes from the access to that macro pin.
Both probes ran outside the flow, and their databases were not used.

After the swap, hold at FF (-12.4 ps, 11 endpoints), the port registers,
clock-pin slew, data slew and the routing marker stay open, and flat timing
misses setup at SS and hold at FF and SS.

Sixth pass
----------

Inputs
~~~~~~

The sixth pass takes the top again from synthesis, with four causes of the
fifth pass's misses fixed before placement.

- Tile views. The views read up to 44.4 ps kinder than flat timing on the
  rotator (run record "Tile views against flat timing"). They now give setup
  and hold against input and clock slew, early and late clock-to-output, no
  port load, and the kit's 320 ps on every input, which both SDCs also set
  on the design.
- Tile input budget. Inputs that may change at the tile's mean clock arrival
  put 1,779 hold buffers in the tile, 130 ps of them on the fifth pass's
  worst rotator path at SS. Its inputs now change no earlier than 30 ps
  after that arrival, and hold across the boundary is the top's. The rebuilt
  tile has 1,088 hold buffers and signs off (SIGNOFF PASS, 28 checks, setup
  +11.8 ps at SS, hold +15.5 ps at FF, 27,138 placed cells).
- Routing marker. The bank macro's west edge stood 30 nm east of an M1/M3
  track, so a via's M2 enclosure came 16 nm from the macro. Every macro's
  west edge now sits 3 nm east of a track (``flow/top/floorplan.tcl``), and
  the tiles step on the 144 nm grid, so the tile channels are 11.88 um
  (12.024 um in the fifth pass).
- Clock tree. The tree is drawn from the floorplan (Floorplan and clocking,
  section Clock tree), so that the read registers and the tiles' flops see
  the edge together at SS. The fifth pass clocked the read registers 191 ps
  after the tiles' flops on the worst rotator path.

At the tree stage the target arrival was 500.9 ps at SS, with the tiles
208.6 ps and the SRAMs 50 ps ahead, 292 delay buffers ahead of 74 branches,
and every port register within 24.1 ps of the mean. After the tree's repair
the flow read +0.66 ps of setup and +2.3 ps of hold. Global route finished
with no overflow in 14 minutes (46 in the fifth pass), with 666 hold buffers
and the setup repair ending at +0.07 ps.

Routed ECO in the chain, trial on the fifth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO now runs between the flavour swap and the final stage. It
reads the swap's 5_4_vt.odb with the SPEF that ``flow/top/extract.tcl``
writes (the swap changes no wire), once for each corner with ``read_spef
-corner``, and writes 5_route.odb. With the global router in incremental
mode it repairs in this order:

- ``repair_design`` at a 10% margin on the kit's 320 ps, which the SDC now
  sets on every pin, tile inputs and ports included
- a buffer beside each output port still over the limit, since
  ``repair_design`` leaves a long net into a port alone (``scan_out[31]`` at
  616 ps), then ``repair_design`` again
- setup to a 5 ps margin, with no buffer removed
- hold at both corners to a 5 ps margin, shift paths included, where setup
  keeps 10 ps

Only the ECO's own cells are legalised, and only the nets whose pins changed
lose their wires. When ``detailed_route`` stops on DRT-1231, the ECO names
those pins' nets in 5_4_eco_blocked.txt and stops, and ``make top-eco`` runs
it once more in a new session that destroys their wires first. The ECO
refuses to write the database if the router leaves a violation, if a net is
open, or if worst setup ends below where it started.

We ran it on a copy of the fifth pass's swapped database, on 6 threads. It
added 193 cells (144 slew buffers, 4 port buffers and 45 hold buffers), gave
6 cells a faster flavour, and routed 382 changed nets and the two blocked
scan-enable nets again in 49 minutes, 45 of them in ``detailed_route``,
whose violations went 4,658, 237, 132, 3 and 2::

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
A temporary M2 obstruction along the bank macro's west edge was to keep vias
off the last M3 track, but the router put the via at the same place (228.01,
148.99) and shorted the obstruction, so the ECO refused to write the
database. The obstruction is no longer in the script, and the sixth pass's
floorplan moves the macro edges off that track instead. On this database the
first session always stops on DRT-1231 after about 25 minutes, so ``make
top-eco`` takes about 75 minutes on 6 threads. Without the obstruction, the
script ran again as far as ``detailed_route`` with the same figures, and no
further.

Failed or not checked:

- The first run ran out of memory at 24 GB on the shared machine.
- The second retried ``detailed_route`` in the same session after DRT-1231,
  on the same two scan-enable pins as the probe. The second route kept the
  first one's 3,553 markers, never cleared them in 64 rounds, and took 72
  minutes. The retry now runs in a new session.
- Without the setup step, the routed result read -1.0 ps at SS (one
  endpoint) against +0.8 ps before, which the ECO refuses.
- Sign-off, the final stage and the typical corner were not run on the
  result, because no database was written.
- The ECO's extraction, like extract.tcl's, gives the vias no resistance,
  which sign-off's does.

Detailed routing and the flavour swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing took 58 minutes on 9 threads and ended with no violation
(27,424, 8,840, 7,355, 635, 50, 8, 7, 7 and 0 over its rounds), so the
bank-edge marker is gone with the macros on the track grid.

The flavour swap first read setup -61.8 ps and hold -43.4 ps, with the timer
warning that SPEF nodes such as ``clock_pad_32:16`` were pins it could not
find. The tree's buffers and their output nets had been created under one
name, so the timer dropped 391 clock nets' wires. The extraction step now
gives those nets a suffix (``flow/top/extract.tcl``) and writes the database
that the later stages read. With every net annotated, the swap read:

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
``scan_out[24]`` at 433.5 ps.

Sign-off after the swap
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off on the swapped database, before the ECO, ran in a second checkout
of commit 076a7d1 (runs/excerpts/top_sixth_pass_vt.txt). Its routing check
passes, and failed only because its pending row was still listed.

::

   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 5816.3, recorded as 6272.4 (within 125)
           fail wire_length_um: 1.3269e+06, recorded as 1.2923e+06 (within 2.58e+04)
   SIGNOFF FAIL kabru_me (not signed off): 25 passed; failed: routing, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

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

Routed ECO
~~~~~~~~~~

The routed ECO read hold +5.5 ps at SS and -1.8 ps at FF in sessions of one
corner each. It added 56 slew buffers and 2 buffers beside output ports,
repaired hold to +5.5 ps at FF (63 cells added in all), and routed the 138
nets whose pins changed again.

Its first run met hold at FF (+4.9 ps) and cleared every slew pin, but
refused to write its database because setup went from +14.9 ps to +13.9 ps.
The rule now refuses only a result that misses setup, or misses it by more
than its input did. The second run wrote its database in 28 minutes, 26 of
them in ``detailed_route``, which ended with no violation. It read setup
+13.9 ps at SS, hold +4.9 ps at FF and no slew or capacitance pin on its own
extraction.

Sign-off through the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The final stage and ``signoff run signoff/kabru_me.toml --record -j 7`` then
ran on the ECO's database (runs/excerpts/top_sixth_pass_eco_patches.txt).

::

   SIGNOFF FAIL kabru_me (not signed off): 23 passed; failed: routing, drc, lvs, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Routing, DRC and LVS failed on shapes the ECO had lost, because it wrote its
database after ``extract_parasitics``, which drops the router's patch
shapes. Sign-off read about 9,200 spacing markers, 975 M2 and 3,709 M3
corner-to-corner errors in the deck, and three wires of the database missing
from the GDS. The swapped database before the ECO had none of these.
Electrical failed only on its pending row. The ECO now writes its database
before extraction and keeps it only if the extracted figures hold (commit
fba9658). That run had not reached sign-off when this record was written.
The other figures below do not depend on the patches.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - after the swap
     - after the routed ECO
   * - setup, func SS
     - -9.6 ps (port path)
     - -10.5 ps, the same port path; register paths met
   * - hold, every corner
     - -1.8 ps at FF, 1 endpoint
     - met
   * - data pins over 320 ps, SS
     - 16
     - 0
   * - port registers off the mean at SS
     - 1 (65.2 ps)
     - 1 (66.1 ps)
   * - clock pins over 60 ps at TT
     - 3 (129.7 ps)
     - 3 (130.2 ps)

The port path leaves u_tile_7's scan output and ends at the port
scan_out[28]. The ECO's session read setup +13.9 ps, so its repair did not
see this path as sign-off times it. The slow clock pins belong to bank 6's
read registers, whose BUFx24 leaf stands 57 um from the farthest of its 10
sinks, which span 64 um, so the tree builder's 25 um clusters did not hold
there. The late port register, u_reduction.pair_cost_q[10], hangs behind a
long-wire repeater of the reduction's branch.

The project's checks ran on this database:

.. list-table::
   :header-rows: 1

   * - check
     - fifth pass with the swap
     - sixth pass
   * - flat timing, func SS setup
     - -35.9 ps
     - +11.8 ps
   * - flat timing, func hold (worst, FF)
     - -14.1 ps
     - +5.5 ps
   * - flat timing, shift
     - passes (untimed gated registers)
     - passes with every register clocked
   * - tile views against flat timing
     - up to 44.4 ps apart
     - within 4.9 ps (SS) and 3.0 ps (FF)
   * - rotator setup, longest bank-to-tile net
     - -35.9 ps, 247.73 um
     - +48.7 ps, 273.29 um
   * - SLVT share of the top
     - 1.00%
     - 0.78%
   * - clock insertion at SS
     - 527 to 846 ps
     - 389.6 to 678.1 ps

With the database written before extraction, the ECO ran again (39 minutes)
to the same figures, and the final stage and ``signoff run
signoff/kabru_me.toml --record -j 12`` followed at commit fba9658
(runs/excerpts/top_sixth_pass.txt). Routing, DRC and LVS pass, with no
routing marker.

::

   SIGNOFF OPEN kabru_me (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Failed or not checked:

- Setup at SS is -10.5 ps on the output port path, which was not traced
  further.
- One port register (66.1 ps) and three clock pins (130.2 ps) stay open
  under their pending rows. The ECO leaves clock nets alone.
- The project's checks were not run again on the final database. It has the
  same 63 ECO cells and the same slacks in the ECO's own session as the
  first run, whose database the checks above timed, but its 138 nets were
  routed again.
