Tile views against flat timing
==============================

The top is signed off with each tile copy as a Liberty cell, written by
``flow/common/views.tcl``. On the fifth pass, after the flavour swap,
sign-off met setup at SS by +0.8 ps, while flat timing of both netlists gave
-35.9 ps on the rotator path into ``u_tile_4/row_window[9]``. Hold at FF
showed the same gap on the tile's outputs. Flat timing gave -14.1 ps on
``u_reduction.pair_cost_q[26]``, and the top timed with the view -1.4 ps at
worst on those paths.

Parasitics are not the cause. The flow's ``6_final.spef`` of the top and
sign-off's own SS extraction are the same file apart from the date line, and
the top timed in sta with the pass-5 view gave the same worst slack with
either (+0.84 ps, rotator +1.85 ps at ``u_tile_7/in_window[107]``).

Cause
-----

We compared the two timings path by path, cutting each path at the tile's
boundary. The view had four faults.

- The setup and hold checks were scalars, taken with no slew at the tile's
  pins. The rotator's inputs arrive with 170 ps (``u_tile_7/in_window[107]``
  at SS), and the tile's first buffer then takes about 22 ps more than the
  view allows for.
- The written checks were about 15 ps optimistic on both setup and hold
  against the tile timed alone with its own SDC and derates. For
  ``in_window[107]`` (fall) the view has setup -83.0 ps and hold 122.1 ps,
  where the tile's own capture clock and data give -67.9 ps and 137.5 ps.
  We did not find why write_timing_model differs here.
- Clock-to-output was one table, the late one with the tile's 5% already in
  it, which the top then derated again. Hold at the top therefore used
  about the late delay where flat timing uses the early one. The tile's
  early and late delays also differ by about 14 ps at derates of 1, most of
  it in the result clock gate (``out_cost[3]``: 24.4 ps late, 21.3 ps
  early), and a single table cannot hold both.
- Every input pin's capacitance included the tile SDC's ``set_load 5``,
  which write_timing_model adds to the pin. ``in_window[157]`` had 6.3 fF
  for 1.3 fF, and ``clk`` 16.4 fF for 11.4 fF. The top's weak drivers were
  slowed by it, by 24 ps on the OR4x1 in front of ``u_tile_1/in_window[157]``.

The block below splits one path at SS with the pass-5 view (slacks and
arrivals in ps). Top is the arrival at the last top pin before the tile, tile
is the time from there to the endpoint, and tile clock is the capture clock
from the last top clock pin.

::

                       hier     flat
  slack                +1.85   -30.47
  top               1368.70  1368.60
  tile                56.12   182.08
  clock at the top  1345.22  1344.27
  tile clock          10.87   208.49
  library setup      +82.96   -20.18
  CRPR               +17.62   +17.62

The view's arc stands for the tile's data, clock and setup together. Flat
timing puts that at -51.5 ps from the pin, the view at -82.96 ps.

Fix
---

``views.tcl`` still writes the view with write_timing_model, one corner a
session, and then ``flow/common/view_arcs.tcl`` rewrites its arcs from the
same session.

- Setup and hold are tables over the input's slew (5 to 500 ps) and the
  clock pin's slew (5 to 150 ps), taken as the clock period less the port's
  slack, with the SDC's derates and no uncertainty. The tile's own
  exceptions on its inputs are removed first, since the top sets its own on
  the tile's pins.
- Clock-to-output is taken with derates of 1, early and late, over load and
  clock slew, and the top applies its own derates. The two tables are written
  as two arcs with the conditions ``clk`` and ``!clk``, because the timer
  keeps only one arc of a kind between two pins unless their conditions
  differ. With both, it takes the early arc for hold and the late one for
  setup.
- The SDC's input loads are set to 0 before the view is written. A port
  load set after the SPEF is timed wrongly until the SPEF is read again, so
  the SPEF is now read after the constraints, and again after each output
  load in the tables.
- Every input pin, the clock too, gets ``max_transition : 320``, the kit's
  default_max_transition (the view is in ps).

The engine's own view has two clocks and keeps write_timing_model's arcs.
Its input loads and input slew limits change as the tile's.

Correlation
-----------

``make top-view-correlation`` times the top flat and with the views, at SS
and FF, in sta with the flow's SPEFs. The flat session picks the 20 worst
endpoints of each group and the hierarchical one times the same start, tile
pin and end, prints the table and fails if any slack differs by more than
5 ps. Groups are setup and hold from the bank read and reference registers
through the tile inputs, and setup and hold from the tile outputs into the
top's registers. The table gives the worst slacks and the largest
difference, in ps, on the pass-5 databases.

.. list-table::
   :header-rows: 1

   * - corner, group
     - flat
     - pass-5 view
     - new view
     - largest difference before
     - after
   * - SS, rotator setup
     - -35.9
     - +1.8
     - -32.2
     - +44.4
     - +3.7
   * - SS, rotator hold
     - +175.3
     - +208.2
     - +176.8
     - +32.9
     - +2.0
   * - SS, output setup
     - +40.1
     - +31.3
     - +39.7
     - -8.8
     - -0.5
   * - SS, output hold
     - +19.2
     - +41.6
     - +20.9
     - +23.5
     - +3.2
   * - FF, rotator setup
     - +360.9
     - +375.4
     - +362.4
     - +27.5
     - +2.3
   * - FF, rotator hold
     - +64.0
     - +81.5
     - +64.8
     - +17.8
     - +1.0
   * - FF, output setup
     - +454.6
     - +449.7
     - +454.6
     - -4.9
     - +0.0
   * - FF, output hold
     - -14.1
     - -1.4
     - -13.0
     - +12.9
     - +1.6

These lines come from the check at SS with the new view (slacks and
differences in ps, hier less flat for each part)::

  path           crossing                end                                 hier     flat     difference top   tile    after clock_top clock_tile check crpr
  rotator_setup  u_tile_4/in_window[9]   u_tile_4/row_window[9]$_DFF_P_/D    -32.219  -35.934  +3.7       +0.0  -184.6  +0.0  +0.0      -216.7     +35.8 +0.0
  output_hold    u_tile_6/out_cost[6]    u_reduction.pair_cost_q[54]$_DFF_P_/D 36.926 33.681   +3.2       +0.5  +2.7    +0.0  +0.0      +0.0       +0.0  +0.0
  view_correlation hier slow: PASS largest difference +3.7 ps (rotator_setup through u_tile_4/in_window[9] to u_tile_4/row_window[9]$_DFF_P_/D), 80 paths

For a rotator path the view's check arc stands for the tile's data, clock
and setup together, so those three parts differ by a lot each and cancel.

With the pass-5 view the check failed at both corners (SS +44.4 ps at
``u_tile_7/in_window[30]``, FF +27.5 ps at ``u_tile_7/in_window[114]``). With
the new views, written from the pass-5 tile, it passed, 80 paths a corner.
It also failed on a missing view, on a missing flat table, and on a table
naming a tile pin that does not exist (``no pin u_tile_7/in_window[999]``).
Timed with the new views, the top has setup -32.2 ps at SS and hold
-13.0 ps at FF (worst of the whole top, func mode), close to flat timing's
-35.9 ps and -14.1 ps, so sign-off should now show both misses.

Tile input slew
---------------

With the committed top SDC, which sets no slew limit of its own, the pass-5
view left every tile input unchecked. We ran ``report_check_types
-max_slew -violators`` in sta at SS on the pass-5 top with its SPEF.

.. list-table::
   :header-rows: 1

   * - view and top SDC
     - pins over 320 ps
     - tile pins
     - worst tile pin
   * - pass-5, committed
     - 7
     - 0
     - none
   * - pass-5, with ``set_max_transition 320`` on the design
     - 53
     - 42
     - ``u_tile_3/scan_in[2]``, 466.1 ps
   * - new, committed
     - 12
     - 6
     - ``u_tile_3/scan_in[2]``, 388.6 ps
   * - new, with ``set_max_transition 320`` on the design
     - 16
     - 6
     - ``u_tile_3/scan_in[2]``, 388.6 ps

The other tile pins over the limit are ``u_tile_3/in_window[64]`` (353.8 ps)
and ``[57]`` (350.2 ps), and ``u_tile_4/in_reference[30]`` (340.9 ps) and
``[29]`` (336.3 ps). The drop from 42 to 6 comes from the 5 fF that the
pass-5 view added to every input pin.

Output capacitance
------------------

The tile's slow view of the eighth pass gave its outputs a capacitance:
10.35 fF on ``scan_out[0]``, 8.00 fF on ``scan_out[1]``, 2.96 fF on
``scan_out[3]`` and 0.1 to 0.6 fF on the others. write_timing_model takes it
from the tile's own net behind the pin. The clock-to-output tables that
``flow/common/view_arcs.tcl`` writes are taken at each load outside with that
net's extracted wires in them: at 1.44 fF, times the SDC's 1.05 late derate,
the slow table's worst edge is within 1.5 ps of the tile timed alone with its
SPEF (``tests/cases/views/tile_alone.tcl`` on the ninth pass's tile, which
has the same databases as the eighth pass's):

.. list-table::
   :header-rows: 1

   * - output
     - view table at 1.44 fF, clock slew 5 ps, times 1.05
     - tile alone at 1.44 fF
   * - ``scan_out[0]``
     - 479.0 ps (fall)
     - 477.51 ps
   * - ``out_valid``
     - 396.3 ps (rise)
     - 394.76 ps

The level above adds a driver pin's capacitance to its net, so each output
net was counted twice. In a netlist of one view driving one buffer
(``tests/cases/views/output_cap.tcl``), the net carried 10.71 to 10.85 fF
with the old view and 0.36 to 0.51 fF with outputs at zero, and the
clock-to-output delay at ``scan_out[0]`` was 243.51 ps against 219.67 ps.
Extra delay on a tile output makes hold at the engine look better than it
is, on the scan paths from the tiles' chain ends most. Flat timing does not
use the views, and it passed hold in both modes at every corner on the
release build; sign-off's figures for those paths were the ones off.

The view writer now sets every output's capacitance to zero, and stops if
it does not find one line for each output (commit 049d962). On the eighth
pass's tile, the new slow view differs from the old in the 24 output
capacitance lines only. The ninth pass is the first build of the engine
against it. The engine's own views already gave its outputs zero.

Clock pin
---------

On the ninth pass the check failed at SS by 3 fs: the largest difference
was +5.003 ps, on the rotator path into ``u_tile_0/in_window[6]``, with the
view reading setup better than flat timing (81.217 ps against 76.214 ps).
The check splits the difference by part; 2.9 ps of it was the arrival at
the tile's clock pin, later with the view than in flat timing on tiles 0,
3, 5 and 6, and 1.2 to 1.3 ps later on tiles 4 and 7. The rest, 2.1 ps,
lies in the view's check arc. At FF the check passed with 3.2 ps.

In the ninth pass's tile the clock port drove two cells across the tile:
the tree's root ``clkbuf_0_clk`` at (79, 18) um and ``delaybuf_4_clk`` at
(56, 50) um, from the pin at (56.6, 56.7) um. At SS the net had 7.06 fF of
wire and 3.35 to 4.53 fF of pins, and the slow view gave the clock pin
11.59 fF (``report_net clk`` in OpenROAD on the tile's 6_final database
with its SPEF). A Liberty pin has one lumped capacitance, so the top's
clock buffer in front of each tile sees all 11.59 fF in the hierarchical
timing, where flat timing sees the tile's wire with its resistance. The
delay of that buffer is larger with the view, and the clock reaches the
tile's pin later. The two other parts of a clock pin's timing, the wire to
the pin and the tile's insertion, come out the same both ways, since the
wire's total capacitance is the same and the view's arcs are tabled over
the pin's slew. We did not time the buffers' delays with each model on
their own to confirm this split.

Fix
~~~

The tile's flow now puts one buffer beside the clock pin after the tree is
built (``flow/tile/post_cts.tcl``): a BUFx12f in the row under the pin
drives the tree's root and the delay buffer, so the port's load is one
buffer input (2.26 fF at SS) and a wire of about 1.4 um. The long wire
lies behind the buffer, inside the tile's arcs, which the view takes from
the tile's own SPEF. The script stops if the port does not drive exactly
the new buffer afterwards, or the buffer does not drive every former load.
On the ninth pass's tile after its tree, without wire parasitics, the
buffer added 11.5 ps to every flop's insertion at SS, the same on each,
and the legaliser moved no cell by more than 0.5 um.

The engine's tree script reads the tile's insertion from its slow view and
drives the tile clock pins that much earlier, so the later insertion needs
no change at the top.

Result on the tile
~~~~~~~~~~~~~~~~~~

The tenth pass's tile, built from a fresh clone at cfc689c, has the buffer
``clock_entry2969`` at (56.070, 55.350) um. Its slow view gives the clock
pin 2.40 fF, where the ninth pass's gave 11.59 fF, and an insertion of
204.8 ps (rise) and 220.9 ps (fall), 20.4 and 21.6 ps more than the ninth
pass's. The tile's own setup at SS in the flow's final report is +20.1 ps,
against +11.8 ps on the ninth pass (its placement and routes differ from
the tree onwards).

We ran the check with this tile (its netlist, SPEF and views) against the
ninth pass's engine database, whose tree was built for the old view, so its
slacks are not those of a pass; the differences are what it tests.

.. list-table::
   :header-rows: 1

   * - corner, group
     - largest difference, ninth pass's tile
     - with the entry buffer
     - clock pin part, before
     - after
   * - SS, rotator setup
     - 5.0
     - 2.4
     - 0.0 to +2.9
     - 0.0 to +0.5
   * - SS, rotator hold
     - 2.8
     - 0.6
     - 0.0 to +2.5
     - 0.0 to +0.1
   * - SS, output setup
     - 2.1
     - 1.0
     - 0.0
     - 0.0
   * - SS, output hold
     - 3.6
     - 0.7
     - 0.0
     - 0.0
   * - FF, rotator setup
     - 3.2
     - 1.1
     - 0.0 to +2.2
     - 0.0 to +0.2
   * - FF, rotator hold
     - 2.4
     - 0.3
     - 0.0 to +2.2
     - 0.0 to +0.1
   * - FF, output setup
     - 1.9
     - 0.6
     - 0.0
     - 0.0
   * - FF, output hold
     - 2.3
     - 0.3
     - 0.0
     - 0.0

Differences are in ps, absolute, over the 20 paths of each group. Both
corners pass (runs/excerpts/tile_clock_entry_correlation.txt). For an
output path the clock pin part is the capture clock at the top's register,
zero both times; the launch clock's arrival at the tile's clock pin falls
in the check's top part, which at SS went from +2.9 ps to +0.5 ps on the
output hold paths of tile 5.

On the tenth pass
~~~~~~~~~~~~~~~~~

The tenth pass built the engine against the tile with the entry buffer, in
one ``make signoff`` (runs/top_closure.rst, tenth pass). The check passed
at both corners there: the largest difference was 2.4 ps at SS, on the
output setup path from ``u_tile_3/out_cost[2]`` into
``u_reduction.pair_cost_q[25]``, and 0.9 ps at FF, on the rotator path into
``u_tile_7/in_window[28]`` (runs/excerpts/top_tenth_pass_checks.txt).

Not checked
-----------

- Typical corner, shift mode and the ring clock.
- Paths the view times but flat timing does not rank among its worst 20 a
  group, such as a tile input whose worst flop is not the worst endpoint.
  Tile-to-tile paths through the top and paths to the top's output ports
  are left out, since the ports' budgets count from a register that
  at_mean_arrival picks among the tile's flops in flat timing only.
- Sign-off itself was not rerun with the new views, and the top was not
  rebuilt against them. The provisional views, written from the placed tile
  without a SPEF, were not regenerated.
- The engine's views were not regenerated or compared.
