Port ECO
========

The tenth pass's engine is signed off, and its Liberty is the view that
integration times the chip with. That view states each port's whole net
inside the engine as one capacitance at the pin. Where the net is a long
wire, the chip's driver sees all of it in the view, while flat timing lets
the wire's resistance hide part of it, so the view's slack at that port is
wrong by up to the driver's delay for the wire. On the tenth pass the
scan ports, ``scan_mode``, 30 ``win_tdata`` bits and some ring and vector
ports had such nets, up to 40.3 fF of wire (``scan_out[24]``, 237 um from
its driver). The fix is the one that the tile's clock pin got on the ninth
pass: the port drives one buffer at its pin, and the long wire lies inside
the view's arcs, which are taken from the engine's own parasitics.

We made the fix as an ECO on the signed-off routed database, so that the
tenth pass's RTL, flow scripts and configurations stay as they are and
``make`` still builds the tenth pass. ``make top-ports`` runs
``flow/top/ports_eco.tcl`` on ``build/kabru_me/results/6_final.odb`` and its
SPEF, and the flow's final stage then writes the database, netlist, SPEF and
GDS into ``build/kabru_me_ports``. ``signoff/kabru_me_ports.toml`` signs the
result off with the engine's locked limits and a frozen table whose start
is the tenth pass's final database.

Selection
---------

A port gets a buffer when its net holds more than 0.75 fF of wire, or
reaches more than one pin. The limit is derived in the integration notes
("Views"): 0.75 fF is what costs a BUFx4_ASAP7_75t_L at SS 1 ps, a fifth of
the view check's 5 ps. The script reads each net's wire capacitance from
the extracted SPEF and writes the selection to its reports
(``5_ports_round1`` reports, ``ports_eco_selected.tsv``). Outputs are held
to the same rule. On the tenth pass 127 of the 829 signal ports qualify:

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - count
     - wire inside the engine (fF)
   * - ``scan_in``
     - input
     - 32
     - 1.10 to 31.68
   * - ``win_tdata``
     - input
     - 30
     - 0.79 to 2.47
   * - ``ring_in_data``
     - input
     - 13
     - 0.77 to 4.28
   * - ``scan_mode``
     - input
     - 1
     - 29.94
   * - ``ring_clk``
     - input
     - 1
     - 2.40, and two pins (both roots of its tree)
   * - ``scan_out``
     - output
     - 30
     - 14.32 to 40.31
   * - ``ring_out_data``
     - output
     - 10
     - 0.75 to 1.86
   * - ``vec_data``
     - output
     - 9
     - 0.89 to 11.25
   * - ``ring_in_ready``
     - output
     - 1
     - 1.02

``rst_n``, which the sixth pass's comparison listed with 34.5 fF, has
0.56 fF of wire on the tenth pass and is not selected. ``clk`` drives its
tree's root 3 um from the pin over 0.31 fF. Every data port's buffer is a
BUFx4f_ASAP7_75t_L, and ``ring_clk``'s is the BUFx12f_ASAP7_75t_L of the
tile's clock entry, whose output stays a clock net.

Rounds
------

The first round inserts the buffers on the pins' centres, repairs slew and
capacitance with no margin on the nets that they change (estimated from
placement, every other net keeping its SPEF), legalises with every other
cell locked, destroys the wires of the nets whose pins changed and routes
them again with the rest kept. The second round reads the first's routed
result and its extraction, and repairs what the new wires moved.

- Round 1: the placement estimate put three of the longest output nets over
  the slew limit once their wire ends at a buffer input instead of the
  port's 5 fF (``scan_out[23]``, ``[24]`` and ``[26]``, from 203 to 238 um),
  and ``repair_design`` added a BUFx16f to each. 130 cells were added and
  the 257 nets with changed pins were routed again, in 28 minutes with no
  violation.
- The extracted result had one pin over the limit, at SS, TT and FF:
  ``eco_port_buffer_136211/A`` at 335.1 ps against 320 ps. It is the
  input of the buffer that the flow's own ECO put beside ``scan_out[21]``,
  at the end of a 164 um net that the ECO did not touch. Its wire
  capacitance rose from 27.1 to 33.1 fF, the coupling of new routes beside
  it, and its slew from 258.3 ps.
- Round 2: ``repair_design`` judges that net by its placement estimate and
  left it alone, so the script puts a buffer halfway along any net whose
  load pin is still over the limit. One BUFx4f_ASAP7_75t_L was added, two
  nets were routed again in 27 minutes with no violation, and the
  extraction shows no pin over the limit.

.. list-table::
   :header-rows: 1

   * - figure (flow's timing, extracted)
     - tenth pass
     - after round 1
     - after round 2
   * - setup at SS
     - +20.5 ps
     - +20.5 ps
     - +20.5 ps
   * - hold at SS, TT, FF
     - +11.2, +8.2, +0.4 ps
     - the same
     - the same
   * - pins over the slew limit
     - 0
     - 1
     - 0
   * - cells added, nets routed again
     -
     - 130, 257
     - 131, 259 in all

No worst path moved, since the port paths have slack to spare. The
routed detail takes most of each round's 31 minutes, because the router's
first pass walks the whole die however few nets it routes.

The frozen check of the sign-off configuration compares the result with the
tenth pass's final database:

::

   PASS  frozen       8 of 8 items passed, 109 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: clock_tree: frozen.except allows 3 changes
   figures: cells_added=131 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=259

The three clock-tree changes are ``ring_clk``'s new buffer and the two roots
that now hang from it, listed under ``except`` with that reason.

Sign-off of the result (runs/excerpts/top_ports_signoff.txt) gives SIGNOFF
PASS with 30 checks and the goals, and the release bars pass with 31
(runs/excerpts/top_ports_release.txt). Its worst paths are the tenth pass's:
setup +20.5 ps at SS from ``u_reduction.pair_cost_q[0]`` into the clock gate
of the running best, and hold +0.4 ps at FF from
``u_window_writer.g_lane[12].u_convert.value[9]`` into the scan input of
``beat_samples[6]`` (runs/excerpts/top_ports_worst_paths.txt). The cell
area rose from 5,762 to 5,778 um2.

View check
----------

``make top-port-views`` (``checks/port_views.tcl``) compares the engine's
Liberty with flat timing at every port, in func and shift at SS, TT and FF.
Both sides get both clocks propagated, every data port at zero delay
against its own clock, no uncertainty, derates of 0.95 and 1.05, the
crossings cut, and the driver and load of the locked limits (a
BUFx4_ASAP7_75t_L on every input, 5 fF on every output). The flat side
reads both netlists with the tile's SPEF under each copy. A port passes
when every setup, hold and clock-to-output figure agrees within 5 ps. Of
the 829 ports, 185 have no arc by design and are left out by query: 140
``win_tdata`` bits with nothing on their net, 41 outputs that are constant
in the netlist, ``scan_en`` and ``scan_mode`` where the mode holds them, and
the two supply pins.

On the tenth pass's views the check fails in every mode and corner, and
found three causes, of which the port buffers remove one:

.. list-table::
   :header-rows: 1

   * - cause
     - worst on the tenth pass (view less flat)
     - ports over 5 ps
     - fix
   * - long nets behind input pins
     - -23.6 ps setup (``scan_in[33]``, SS), +23.0 ps hold (``scan_in[28]``, SS)
     - 17 at SS, one more (``scan_in[12]``, +5.5 ps) under 10 fF
     - the port ECO; on its result every input agrees within 2.9 ps at
       SS, 2.0 ps at TT and 1.5 ps at FF
   * - the tile's scan outputs
     - -20.9 ps late clock-to-output (``scan_out[8]``, TT)
     - 20 at SS, all scan chains of the tiles
     - the ECO's views are written from flat timing
   * - the resets in func mode
     - -846 ps setup (``rst_n``, SS), -448 ps (``ring_rst_n``)
     - 2
     - the ECO's views are written for each mode

The second cause lies in the tile's view. Its outputs state no capacitance,
since the view's arcs hold the tile's own wire, but their transition tables
are indexed by the whole load of the output, the tile's own net included,
as write_timing_model gave them. At the engine the transition is looked up
at the outside load alone, so a tile's ``scan_out`` reaches the engine's
next buffer about 40 ps faster in slew than flat timing gives, and that
buffer is 50 ps faster. The engine's netlist timed with the tile's views
agrees with the engine's Liberty within 1.5 ps on these paths, and flat
timing differs from both by up to 20 ps. The tile view check
(``top-view-correlation``) does not see it, because it compares the worst
paths of each group, and no scan path through a tile is among them.

The third is the view's own. Written with ``scan_mode`` free, the engine's
Liberty holds the reset synchronisers' scan-mode bypass, which puts 575 ps
of setup on ``rst_n`` where func mode, with ``scan_mode`` at 0, has 31 ps.
In shift the two agree within 3.3 ps.

The ECO's views are therefore written by ``flow/top/flat_views.tcl`` from
the flat design that the check reads (``checks/flat_design.tcl``), one for
each sign-off mode and corner, and the hand-off packs six engine Liberty
files. A port that the mode holds by case analysis (``scan_en`` and
``scan_mode``) has no arc in that mode's view. Each view took about 45
minutes on two threads, most of it in the arc tables, which time the flat
design 70 times and read every SPEF again after each of the seven loads.
A trial that read only the engine's SPEF again ran in 22 minutes on four
threads, but lost the tile's part of the nets that cross the tile's edge and
put the scan outputs' clock-to-output up to 138 ps off, so it was not kept.
``make top-ports-views`` runs the six sessions side by side. At e9b800f it
wrote all six again in 34 minutes, with the supply pins, byte for byte equal
to the views that the check and the hand-off read; its log names lacked the
mode, which 96bbee3 mends.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - tenth pass's views: largest difference, ports over 5 ps
     - port ECO's views: largest difference, ports over 5 ps
   * - func SS
     - -846.3 ps (``rst_n`` setup), 40
     - +1.8 ps (``rst_n`` hold), 0
   * - func TT
     - -676.1 ps (``rst_n`` setup), 37
     - +1.2 ps (``rst_n`` hold), 0
   * - func FF
     - -584.7 ps (``rst_n`` setup), 36
     - +0.9 ps (``rst_n`` hold), 0
   * - shift SS
     - -23.6 ps (``scan_in[33]`` setup), 38
     - +1.8 ps (``rst_n`` hold), 0
   * - shift TT
     - -20.9 ps (``scan_out[8]`` late), 35
     - +1.2 ps (``rst_n`` hold), 0
   * - shift FF
     - -20.2 ps (``scan_out[8]`` late), 34
     - +0.9 ps (``rst_n`` hold), 0

The check passes on the ECO in every mode and corner
(runs/excerpts/top_ports_view_check.txt). Its flat side and the views now
read the same flat design, so the agreement measures what the Liberty
format keeps of it (tables, the pins' capacitance, the chip's drivers and
loads), and no longer the tile's view inside. The tenth pass's views stay
its bad input. The tile's view stays as it is, so the engine's and the ECO's
sign-off, which time the engine with the tile's views, still read the tile's
scan outputs up to 20 ps early. Flat timing of the same database passes in
both modes at every corner (runs/excerpts/top_ports_checks.txt), so the
budgets hold with the tile's true transitions. Sign-off's worst output setup,
+60.8 ps at SS in func on ``scan_out[28]``, is kind by up to that much.

What was run
------------

The rounds ran in a clone at commit cfc689c with the tenth pass's build,
while the script was written. The first round ran an earlier form of the
script, which made the same edits and stopped on the slew miss after
writing its routed database. That database is the first round's result
here, and the second round ran the committed script on it. The flow's final
stage and GDS ran by hand with the Makefile's command, the stage's stamp was
then written, and ``make top-ports`` of commit cb5f08c found it current.
The sign-off record run and the project checks ran on that result at
cb5f08c, and the release bars at 2dfa574. The six views ran through the
flow's run target with the Makefile's command for each mode and corner, side
by side, at the form of f37ed37, and the port view check at 29c5e4e.

One ``make signoff`` from a fresh clone of 1017d1d then ran both rounds in
its chain, from the engine's final database that it had built itself. The
rounds made the same edits, their final database has the same bytes as the
one above, and the record run, the port view check and the release bars
passed on it (runs/release.rst, "Release 1.1").
