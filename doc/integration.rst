Integration notes
=================

Kabru-ME is delivered as one hard macro, ``kabru_me``, with its GDS, LEF
abstract, Liberty views for each sign-off mode at the SS, TT and FF
corners, netlist, SPEF and one SDC for each sign-off mode. It sits between
the fetch engine, which reads frames from memory, and the warp and merge
partitions, which take its vectors. These notes state what the chip must do
for the macro to behave as the specification says.

The figures below are those of the port ECO on the tenth pass
(runs/top_ports.rst), taken from its final database, the views written from
it and its sign-off record run (runs/excerpts/top_ports_signoff.txt). The
ECO has not yet been rebuilt from a clean checkout. We print them with
``checks/handoff_figures.py``, which reads each mode's views where the
folder has them::

    python3 checks/handoff_figures.py build --folder kabru_me_ports --signoff build/signoff/kabru_me_ports

Fetch engine
------------

- Requests leave on ``req_*`` in the order in which windows must come back.
  Windows carry no tag, so the fetch engine must return exactly one window
  per accepted request, in request order.
- Each window is 47 beats, 16 reference rows then 31 window rows, with
  ``win_tlast`` on the last. The layout of a beat is in Kabru-ME interface,
  Window beat.
- Window pixels outside the level's image are the fetch engine's to fill.
  The reference model and the testbench take the nearest edge pixel, and a
  different rule changes only the vectors of edge blocks.
- While ``rst_n`` is low, the fetch engine must discard every accepted request
  and every partly delivered window. After the release it starts afresh with
  the requests that the engine then issues. An old window must never answer a
  new request, since nothing in the window would show it.
- At full rate the fetch engine must deliver 47 beats in every 64 cycles. It
  may deliver them with gaps. The engine holds ``win_tready`` low where the
  block schedule requires.

Vector latency
--------------

The fetch engine may schedule the next level's windows on the fixed vector
latency. A well-formed block's vector is valid on ``vec_*`` exactly 78
``clk`` cycles after the handshake of its last window beat, provided the
vector queue is empty and ``vec_ready`` is high. The latency is the same for
every block. It grows only for a malformed block, which is flagged in its
vector word, or while the sink holds ``vec_ready`` low.

Register ring
-------------

The node answers to node number 6'h01 on the ring. Every access that it
serves returns exactly one reply packet, with the error bit set when the
access failed, unless ``ring_rst_n`` discards it. A ring master that is
reset with the node may therefore count replies. A start while a bracket
runs is refused and flagged in ``STATUS``, and software should poll
``STATUS`` for busy before starting the next bracket. The ring runs at
100 MHz, and its ports have 4 ns of the period outside the engine.

Resets
------

Both clocks must run while either reset is low. ``rst_n`` must be held low for
at least 32 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles. Either may be asserted alone. Each enters a four-flop synchroniser,
so it may change at any time, and its wire to the first stage is timed
within one ``clk`` period. ``scan_en`` and ``scan_mode`` must be
held low in functional mode.

Clocks
------

In functional mode ``clk`` may run at any period from 1.0 ns to 13 ns
(Kabru-ME specification, Clocks), and ``ring_clk`` runs at 10 ns. Neither
clock may stop in functional mode.

``clk`` enters on M5 at x = 294.060 um of the south edge, between the second
and third tiles of the south row, and ``ring_clk`` on M5 at x = 554.412 um,
beside the ring ports. The chip drives each like any other input. Sign-off
assumes a BUFx4_ASAP7_75t_L in front of every port, and the input slew must
stay within the kit's 320 ps, which the engine's Liberty states on every
input as ``max_transition``.

The Liberty states each clock's insertion from its pin to the earliest and
the latest register, as ``min_clock_tree_path`` and ``max_clock_tree_path``.
The port budgets count from the mean arrival at the engine's registers,
which sign-off measures with the driving buffer in front of the pin (about
25 ps more).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` insertion (ps)
     - ``clk`` mean arrival (ps)
     - ``ring_clk`` insertion (ps)
     - ``ring_clk`` mean arrival (ps)
   * - SS
     - 409.1 to 655.0
     - 510.3
     - 144.9 to 186.8
     - 175.8
   * - TT
     - 316.6 to 487.3
     - 390.1
     - 108.7 to 136.9
     - 132.2
   * - FF
     - 266.0 to 398.1
     - 324.0
     - 88.5 to 111.6
     - 107.4

The insertion is that of the func views. The shift views differ by at most
0.2 ps, and the mean arrival is the same in both modes.

The chip's flops that face the engine must therefore see the edge about the
mean arrival later than the engine's clock pin. A flop clocked at the pin
itself misses hold into the engine. In the read check of the ECO's pack
below, the host's flop misses it on ``req_ready`` by 338.2 ps at SS and
250.1 ps at FF, and on ``ring_out_ready`` by 15.6 ps and 32.1 ps, in both
modes.

Port timing
-----------

Each port has a share of its clock's period outside the engine, counted from
the mean arrival above, as the engine's SDC sets the budgets and the
sign-off limits lock them. An input may change from that arrival on and must be
stable by the budget after it. An output holds until that arrival and is
valid by the budget before the next one. The engine's own side is in the
Liberty. The port ECO's sign-off run meets every budget in both modes,
with the func mode's slack below for the worst pin of each group. Hold is
the same in shift.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - outside (ns)
     - setup slack, SS (ps)
     - hold slack, FF (ps)
   * - ``win_tdata``, ``win_tvalid``, ``win_tlast``
     - in
     - 0.4
     - 51.6
     - 18.4
   * - ``win_tready``
     - out
     - 0.4
     - 359.3
     - 91.6
   * - ``req_ready``
     - in
     - 0.5
     - 48.9
     - 13.5
   * - ``req_valid``, ``req_data``
     - out
     - 0.5
     - 248.8
     - 42.9
   * - ``vec_ready``
     - in
     - 0.45
     - 41.0
     - 23.4
   * - ``vec_valid``, ``vec_data``
     - out
     - 0.45
     - 304.1
     - 66.2
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_addr``,
       ``ring_in_data``, ``ring_out_ready``
     - in
     - 4.0
     - 5,404.4
     - 13.8
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_write``,
       ``ring_out_addr``, ``ring_out_data``
     - out
     - 4.0
     - 5,795.8
     - 35.6
   * - ``scan_in``
     - in
     - 0.05
     - 108.9
     - 16.7
   * - ``scan_out``
     - out
     - 0.05
     - 60.8
     - 137.6
   * - ``rst_n``, ``ring_rst_n``
     - in
     - one ``clk`` period to the first synchroniser stage
     - 223.3
     - not timed

Sign-off lists no setup path from ``ring_out_ready``, so the ring inputs'
setup slack is that of the other four. Every port is loaded with 5 fF in
sign-off. The scan ports carry nothing in functional mode, and the func SDC
gives them 5% of the period only to keep them constrained. In shift the
scan ports have 4 ns outside and meet it with 5,110.8 ps at SS.

Scan
----

The engine has 37 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 31 are the tiles' (chain ``4 t + c`` is chain ``c`` of tile
``t``), chains 32 to 35 hold the top's ``clk`` flip-flops and chain 36 its
``ring_clk`` flip-flops. No chain mixes clock domains. The port ECO's
chains hold 177 to 1,033 flip-flops, 18,819 in all, and every chain shifts in
the scan flush check (runs/excerpts/top_ports_checks.txt).

- ``scan_en`` high makes every scan flip-flop shift and enables every clock
  gate.
- ``scan_mode`` high bypasses the reset synchronisers, so that ``rst_n`` and
  ``ring_rst_n`` reach the registers' resets directly.
- Shift runs at 100 MHz on both clocks, chains 0 to 35 on ``clk`` and chain
  36 on ``ring_clk``.
- In functional mode both are held low, as the func SDC holds them.

Outline and placement
---------------------

The macro is 600 x 267.3 um (160,380 um2), a block with its origin at the
lower left corner and no SYMMETRY statement. Its pins lie on the kit's
routing tracks in the orientations and on the origin grids below, taking the
chip's tracks at the kit's offsets from the chip's own origin.

.. list-table::
   :header-rows: 1

   * - orientation
     - origin x
     - origin y
   * - R0
     - a multiple of 0.048 um
     - a multiple of 0.192 um
   * - MY
     - 0.024 um past a multiple of 0.048 um
     - a multiple of 0.192 um
   * - MX
     - a multiple of 0.048 um
     - none puts both the M4 and the M6 pins on tracks
   * - R180
     - 0.024 um past a multiple of 0.048 um
     - none puts both the M4 and the M6 pins on tracks

MY puts the window port on the east edge and the request and vector ports
on the west. The abstract's obstruction covers M1 to M9 and the threshold
implant layers from (0, 0) to (600, 266.243). The strip between y =
266.243 um and the north edge holds nothing of the engine but its die area
marker and is not obstructed, but it lies inside the outline and must stay
free as well. The chip's standard-cell rows should stop 1.08 um from the
outline, the halo that the engine keeps around its own tiles and SRAMs.

Pins
----

All 829 signal pins lie on the west, east and south edges and are reached
from outside the outline on their own layer. The north edge has none.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
     - span (um)
   * - west
     - M4
     - 515
     - ``win_tdata``, ``win_tvalid``, ``win_tlast``, ``win_tready``, every
       0.48 um, the handshake in the middle
     - y 10.284 to 257.004
   * - east
     - M4
     - 80
     - 45 of ``req_data``, 35 of ``vec_data``
     - y 66.540 to 202.572
   * - east
     - M6
     - 52
     - 19 of ``req_data``, 29 of ``vec_data``, ``req_valid``,
       ``req_ready``, ``vec_valid``, ``vec_ready``
     - y 61.968 to 197.520
   * - south
     - M5
     - 76
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - x 47.916 to 55.116
   * - south
     - M5
     - 2
     - ``clk``, ``rst_n``
     - x 293.964 to 294.060
   * - south
     - M5
     - 104
     - ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - x 544.524 to 554.412

The split of the east pins between M4 and M6 is the pin placer's and may
change from one run to the next. The pins of a south group are 0.096 um
apart.

Power
-----

The macro's supply pins are its M9 straps, which run from y = 1.071 um to
266.229 um, the two nets alternating. The engine's own M8 straps, 1.6 um
wide every 10.8 um from y = 4.28 um, tie them to its grid and are not pins.

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - straps
     - width (um)
     - pitch (um)
     - first strap, left edge (um)
   * - ``VDD``
     - M9
     - 40
     - 1.6
     - 15
     - 10.78
   * - ``VSS``
     - M9
     - 40
     - 1.6
     - 15
     - 3.28

The chip's grid is expected to feed the M9 straps from above at a pitch of
30 um or less. The static IR drop budget is 3% of the supply, shared as 2%
for the engine's top grid and 1% inside each tile, and both shares are
computed with feed points at that pitch. The port ECO's sign-off run reads
1.60% (11.2 mV) at the top, and the tile's own sign-off run on the tenth pass,
whose tile the ECO keeps, 0.75% (5.2 mV). A coarser feed adds its own drop to
the chip's budget.

Only the chip's power may run over the engine, and only on M8 and M9. A chip
M9 strap must lie on an M9 pin of its own net. A chip M8 strap must stay in
the 9.2 um gaps between the engine's M8 straps and make vias only to M9 pins
of its own net. No signal crosses the outline.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``, a
folder for each. ``make handoff-pack`` packs results that are already built,
from the build folder that ``BUILD=`` names, and both end with the read check
below.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``kabru_me.gds``
     - layout, top cell ``kabru_me``, with the tiles' layout in it. The kit's
       SRAMs have no layout and stay empty cells.
   * - ``kabru_me.lef``
     - abstract
   * - ``kabru_me_func_slow.lib``, ``kabru_me_func_typical.lib``,
       ``kabru_me_func_fast.lib``, ``kabru_me_shift_slow.lib``,
       ``kabru_me_shift_typical.lib``, ``kabru_me_shift_fast.lib``
     - timing model of each sign-off mode at SS, TT and FF, taken from flat
       timing of the engine's and the tile's netlists with their SPEF and
       the SRAMs' typical view. A view for one mode must not be used in the
       other, because in shift the reset synchronisers' scan bypass carries
       ``rst_n`` and ``ring_rst_n`` straight to the registers' resets.
   * - ``kabru_me.v``
     - netlist
   * - ``kabru_me.spef``
     - parasitics. The ASAP7 kit has one extraction rule set, so one SPEF
       serves every corner.
   * - ``kabru_me_func.sdc``, ``kabru_me_shift.sdc``
     - constraints of each sign-off mode

The tile's folder holds the same set for ``kabru_tile``, for timing the
engine flat.

The engine's Liberty times each data port against its own clock, the clock
of the port's budget in the SDC. The ``ring_*`` ports, ``scan_in[36]`` and
``scan_out[36]`` belong to ``ring_clk``, and every other port to ``clk``.

- Setup and hold are tables over the input's slew (5 to 500 ps) and the
  clock pin's slew (5 to 150 ps), taken with the engine's derates and no
  clock uncertainty.
- Each output has a late and an early clock-to-output arc over its load
  (1.44 to 92.16 fF) and the clock pin's slew, taken at derates of 1, so
  that the chip's own derates apply. The arcs carry the conditions ``clk``
  and ``!clk`` (``ring_clk`` and ``!ring_clk``), which make the timer keep
  both and take the early one for hold. Their output transitions are those
  at the pin.
- The outputs state no capacitance, since the arcs already hold the
  engine's own wire to each output pin.
- The engine's own exceptions on its ports (the scan ports' shift period,
  the resets' bounds and their exemption from hold) are not in the arcs,
  and the chip sets its own.
- Paths that cross between the clocks at a port have no arc. These are the
  paths from ``rst_n``, ``scan_en`` and ``scan_mode`` into ``ring_clk``
  registers and from ``ring_rst_n`` into ``clk`` registers.
- The 140 bits of ``win_tdata`` that the engine leaves unconnected have no
  arc.

Each port of the engine drives, or is driven by, a buffer at its pin where
its net inside the engine would otherwise hold a long wire. A Liberty view
cuts every path at the pin: the chip's driver sees the pin's capacitance,
and the view's arc starts from the slew at the pin. Behind a pin that drives
a long wire neither holds, since the driver and the wire load each other.
On the tenth pass that put 17 ``scan_in`` bits and ``scan_mode`` (up to
31.7 fF of wire) up to 23.6 ps off flat timing, pessimistic for setup and
optimistic for hold. The port ECO (runs/top_ports.rst) gives a port a
buffer at its pin when its net holds more than 0.75 fF of wire, or reaches
more than one pin. The limit bounds what the chip's BUFx4_ASAP7_75t_L can
lose on the wire's capacitance, 1.32 ps per fF at SS (its table between
11.5 and 23 fF at 20 ps of input slew), to 1 ps, a fifth of the check's
5 ps. Outputs are held to the same rule, so that the buffer, and not the
long wire, meets the chip's load. 127 ports qualify, and each pin then
carries the buffer's input or output and a stub of a few um.

The views are written from flat timing, the engine's and the tile's
netlists with their SPEF, one session for each mode and corner
(``flow/top/flat_views.tcl``), for two reasons that the check below found
on the tenth pass. The tile's own view gives its outputs the transition of
their whole load, its own net included, so an engine view built on it read
the tiles' scan chains up to 20.9 ps early. A view for both modes carried
the reset synchronisers' scan-mode bypass into func mode, 575 ps of setup on
``rst_n`` where func mode has 31 ps.

``make top-port-views`` (``checks/port_views.tcl``) compares each mode's
view with flat timing at every port, in that mode at SS, TT and FF. Both
sides have both clocks propagated, every data port at zero delay against its
own clock, derates of 0.95 and 1.05 (the SRAMs' 0.9 and 1.1 inside the
engine), no uncertainty and the crossings between the clocks cut, and each
port has the driver and load of the specification's limits (a
BUFx4_ASAP7_75t_L in front of every input, the clocks too, and 5 fF on
every output). The view side links the Liberty in a netlist that wires each
of its pins to a port. A port passes when its setup and hold slack, or its
late and early clock-to-output, rise and fall, agree within 5 ps. Ports
without an arc by design are left out by query: the 140 unconnected
``win_tdata`` bits, the 41 outputs that are constant, and ``scan_en`` and
``scan_mode`` where the mode holds them.

The port ECO's views pass in every mode and corner, and the tenth pass's own
views, written for both modes from the engine's database with the tile's
view inside, fail in all of them (runs/excerpts/top_ports_view_check.txt).
The table gives the largest difference, view less flat, over the 644 ports
compared.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - tenth pass's views
     - port ECO's views
   * - func SS
     - -846.3 ps (``rst_n`` setup), 40 ports over 5 ps
     - +1.8 ps (``rst_n`` hold)
   * - func TT
     - -676.1 ps (``rst_n`` setup), 37 ports
     - +1.2 ps
   * - func FF
     - -584.7 ps (``rst_n`` setup), 36 ports
     - +0.9 ps
   * - shift SS
     - -23.6 ps (``scan_in[33]`` setup), 38 ports
     - +1.8 ps
   * - shift TT
     - -20.9 ps (``scan_out[8]`` late), 35 ports
     - +1.2 ps
   * - shift FF
     - -20.2 ps (``scan_out[8]`` late), 34 ports
     - +0.9 ps

The ECO's views and the check's flat side read the same flat design, so the
agreement measures what the Liberty format keeps of it: its tables, the
pins' capacitance and the chip's drivers and loads.

Each SDC is the engine's committed SDC read with the mode's variables from
the sign-off configuration (``SIGNOFF_SCAN`` 0 in func, 1 in shift) in an
OpenROAD session on the final database with its SPEF and all three corners,
and written out by ``write_sdc`` (``checks/handoff_sdc.tcl``). Its first line
sets the units to ps and fF, the kit's. It is the SDC that sign-off times,
with one difference. Sign-off picks the register that the port budgets count
from at each corner, while the written file names one for all three. In
the port ECO's pack that register is within 1.0 ps of the mean arrival at
every corner in both modes. The port delays name the register's clock pin,
so the file serves
the engine's netlist and not the abstract. The flow's own ``6_final.sdc`` is
not handed off, because it leaves ``scan_en`` free and bounds the scan
ports, which no sign-off mode does.

Reading the views
-----------------

``make handoff-check`` reads the views as the chip will. An OpenROAD session
(``checks/handoff_read.tcl``) reads the kit's LEF and Liberty with the
engine's and the tile's, compares each abstract's pins with each corner's
Liberty, links a small netlist that puts the engine between two flops of
each clock (``tests/cases/handoff/kabru_me_host.v``) and reports a path into
and out of the engine for each clock at each corner. A KLayout session
(``checks/handoff_gds.py``) checks that every file of the pack is there, that
each netlist's ports and each SDC's clocks and case analysis are as they
should be, and reads each GDS against its LEF. The GDS must have one top
cell of the macro's name and a bounding box equal to the LEF's SIZE, hold
the LEF's layers and label every pin inside its LEF shape. The OpenROAD
commands are these:

.. code-block:: tcl

   define_corners func_SS func_TT func_FF shift_SS shift_TT shift_FF
   foreach lib $kit_ss_libraries {
     read_liberty -corner func_SS $lib
   }
   read_liberty -corner func_SS kabru_me/kabru_me_func_slow.lib
   # each other scene alike, with its corner's kit files and its mode's
   # kabru_me_<mode>_<corner>.lib
   read_lef asap7_tech_1x_201209.lef
   read_lef asap7sc7p5t_28_L_1x_220121a.lef
   read_lef kabru_me/kabru_me.lef
   read_verilog kabru_me_host.v
   link_design kabru_me_host
   read_sdc kabru_me_host.sdc
   report_checks -through [get_pins u_engine/vec_valid] -scenes func_SS -format full_clock_expanded

and the GDS is read like this:

.. code-block:: python

   layout = klayout.db.Layout()
   layout.read("kabru_me/kabru_me.gds")
   top = layout.top_cells()[0]   # kabru_me
   box = top.dbbox()             # (0,0;600,267.3)

The check passes on the port ECO's pack (``make handoff-pack``), where the
831 pins of the abstract match each of the six Liberty files and the 21
items of the file and layout part pass. It refused the fifth pass's
abstract against the sixth pass's GDS, where 235 pin labels lie outside
their LEF shapes.
``tests/cases/handoff/bad_inputs.py`` runs it on a good pack and on copies
with one defect each, all of which it must refuse:

- a pin renamed in the LEF, or moved
- a LEF SIZE that differs from the GDS
- a GDS with another top cell
- a func SDC with ``scan_en`` high
- a missing SPEF
- a Liberty cut short, one mode's Liberty missing, or a Liberty of one
  corner left beside those of each mode

Estimated or unchecked
----------------------

- The SRAMs have a typical view only, which the SDC derates by 10% early
  and late at every corner. The timing of every SRAM path, the SRAMs' power
  (92.5 mW of the 198.1 mW, the macros' 173.5 mW less the tiles' 81.0 mW)
  and the IR drop, which takes 2 mW per window bank and 1 mW per other SRAM,
  are therefore estimates.
- The views are compared with flat timing for the driver and load of the
  specification's limits, a BUFx4_ASAP7_75t_L and 5 fF. Other drivers and
  loads have not been tried.
- The chip cannot time the paths between the clocks at the engine's pins
  through the Liberty, which has no arc for them. The engine's SDC bounds
  them by one ``clk`` period.
- Each of the engine's views holds its mode's case analysis, so neither has
  an arc on ``scan_en`` or ``scan_mode``. The chip holds them at the mode's
  values, as the mode's SDC does.
- The tile's views were compared with flat timing on the 20 worst paths of
  each group in both modes at SS, TT and FF, within 2.4 ps on the tenth
  pass. No scan path through a tile is among them, and the tile's view
  gives its outputs the transition of their whole load, so the engine's
  sign-off, which times the tiles by their views, reads the tiles' scan
  outputs up to 20 ps early. The engine's views do not carry it, since they
  are written from flat timing, and flat timing passes.
- The kit has no antenna rules, so antennas are not checked.
- The bench runs ``clk`` at 1.0 ns only. The longer periods up to 13 ns rest
  on the crossings' design and the minimum reset lengths, and have not been
  simulated.
