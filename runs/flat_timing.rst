Flat timing against sign-off on the fifth pass
==============================================

The flat timing check times the top and the eight tile copies from their
netlists and SPEFs, with the top SDC. On the fifth pass with the flavour swap
it read a hold slack of -13.1 ps at SS from ``win_tdata[10]`` into
``u_window_writer.beat_samples[10]``, a path that lies wholly in the top and
that sign-off passes with +13.5 ps. We ran the check by hand as
``make top-flat-timing`` does (the flow's ``run`` target in ``sta``, one
session per mode and corner, on one thread), on that pass's top and tile
databases, with the top SDC as committed.

Cause
-----

Both reports of the path agree on everything but the time that the input
delay counts from.

.. list-table::
   :header-rows: 1

   * - func SS, ``win_tdata[10]`` to ``beat_samples[10]``
     - flat check
     - sign-off
   * - input delay counts from
     - ``u_tile_0/g_lane[7].u_lane.difference[25]``
     - ``u_read_path.g_bank[1].segment_q[17]``
   * - early clock arrival there (ps)
     - 602.9
     - 629.4
   * - port to D pin (ps)
     - 92.4
     - 92.5
   * - data arrival (ps)
     - 695.3
     - 721.9
   * - capture clock latency (ps)
     - 698.1
     - 698.1
   * - hold slack (ps)
     - -13.1
     - +13.5

The wires, derates, driving cell and port load give the same data path and
capture latency within 0.1 ps, so the whole 26.6 ps comes from the reference
register. The SDC's port budgets count from the register nearest the mean
clock arrival. Sign-off takes that mean over the top's own registers, with
each tile and SRAM as one cell. The flat session took it over every register
it could see, 18,662 on ``clk``, of which 14,512 are tile flops and 20 are
SRAMs. Their mean was 650.4 ps, against 672.5 ps for the 4,130 registers of
the top, and the register nearest it was a tile flop whose early arrival is
26.5 ps earlier than that of sign-off's reference. Sign-off's reference
register reads 629.4 ps in the flat session as well, so the two timers see
the same clock tree.

Fix
---

The flat session now holds the clock pins of the tiles' registers and of the
SRAMs at 0 by case analysis while it reads the SDC, and releases them after.
Those registers get no clock arrival during the read, so the mean is taken
over the top's own registers as in sign-off. A disabled pin was tried first,
but it keeps its arrival, and the tile flop was picked again. The check then
writes the constraints as read and fails if a port delay counts from a
register in a tile or an SRAM, or if no port delay has a reference register.
Each session's log names the reference registers.

At func SS the flat session now counts from
``u_window_writer.beat_samples[108]`` (627.2 to 717.8 ps). Its mean lies
within 0.7 ps of sign-off's reference register, and the 2.2 ps left between
the two slacks comes from which register sits nearest the mean. Leaving the
SRAMs out does not move the mean by 0.1 ps.

::

   port delays count from u_window_writer.beat_samples[108]$_DFF_P_/CLK, clock arrival 627.2 to 717.8 ps
   port delays count from u_ring_node.ring_out_data[11]$_SDFF_PP0_/CLK, clock arrival 150.3 to 175.1 ps
   flat_timing func slow: FAIL negative slack: setup -35.9 ps, hold +11.3 ps

Results
-------

The table gives the worst slacks of the check, and the hold slack of the
path above where the end-point report lists it. The sign-off figures are those of the fifth-pass
sign-off run.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before / after (ps)
     - hold before / after (ps)
     - path hold before / after (ps)
     - sign-off hold, worst / path (ps)
   * - func SS
     - -35.9 / -35.9
     - -13.1 / +11.3
     - -13.1 / +11.3
     - +13.5 / +13.5
   * - func FF
     - +246.4 / +240.7
     - -14.1 / -14.1
     - not listed
     - -12.4 / +8.1
   * - func TT
     - +179.7 / +166.6
     - -0.7 / +1.8
     - -0.7 / +12.6
     - +7.1 / +13.7
   * - shift SS
     - +5120.1 / +5115.6
     - +5.1 / +3.3
     - not timed
     - +13.5 / +13.5
   * - shift FF
     - +5402.1 / +5396.8
     - +0.6 / -4.2
     - not timed
     - -12.4 / +8.1
   * - shift TT
     - +5293.8 / +5290.3
     - +12.0 / +7.1
     - not timed
     - +7.1 / +13.7

In func mode the port paths now agree with sign-off. The setup of -35.9 ps
at SS (a bank read register into ``u_tile_4``'s row window) and the hold of
-14.1 ps at FF (``u_tile_2``'s best cost into the reduction) are paths
between registers, so the reference does not touch them, and func SS and FF
still fail.

Shift mode
----------

With ``scan_en`` held at 1 in shift mode, ``report_disabled_edges`` listed
each clock gate's arc from CLK to GCLK as disabled by the constant on SE, and
GCLK got a fall arrival only. The kit's clock-gate Liberty gives that pin
pair two fall arcs with a condition and one rise arc without. The first fall
arc's condition, ``(ENA) + (!ENA * SE)``, is always true when SE is 1, and sta
disables an arc without a condition whenever a conditional arc between the
same pins is known to be enabled. The registers behind a clock gate therefore
had no rising clock arrival, and the paths into them were not timed. In the
shift sessions 796 of the top's 4,307 register clock pins and 2,688 of the
tiles' 14,512 had one. The mean clock arrival for the port budgets was taken
over those 796, so the shift sessions counted from other registers than the
func sessions, and shift FF failed at -4.2 ps from ``win_tlast`` into
``u_window_writer.block_error``, which sign-off passes with +11.2 ps.

Sign-off reads its own copies of the sequential Liberty files without that
condition, and the flat session now does the same. Each library file of the
corner that holds clock gates (the sequential file of each threshold voltage)
is copied into ``liberty/`` under the reports folder with the ``when`` line of
that fall arc removed, and the copy is read in place of the kit's file. The
session fails unless exactly one such line is removed for each clock gate in
the file, and fails if the corner's libraries hold no clock gate. In func mode
SE is 0, the condition is not constant, and the rise arc was enabled before as
well.

The check now also fails unless every clock pin in the flat design has an
early and a late rising arrival of ``clk`` or ``ring_clk``. It counts four
groups: the top's registers, the tiles' registers, the SRAMs and the clock
gates. The SRAMs are in because they launch their read data and capture
address and write data on the rising edge, as a register does. The clock
gates are in because their enable check counts from the rising edge at CLK.
Their CLK pins lie ahead of the gating, so they had a rising arrival in shift
mode before the fix too. With the kit's Liberty the check fails in shift mode
at all three corners with the same counts::

   clock pins with a rising clk or ring_clk arrival: top 796 of 4307, tiles 2688 of 14512, SRAMs 20 of 20, clock gates 82 of 82
   flat_timing shift slow: FAIL 15335 clock pins without a rising clk or ring_clk arrival, first u_inflight_queue.g_entry[0].tag[0]$_DFF_P_/CLK

In func mode at SS the kit's Liberty already gave every clock pin a rising
arrival. With the copies every session counts all 18,921 clock pins::

   clock pins with a rising clk or ring_clk arrival: top 4307 of 4307, tiles 14512 of 14512, SRAMs 20 of 20, clock gates 82 of 82
   flat_timing shift slow: PASS setup +5042.0 ps, hold +11.3 ps

The table gives the worst slacks before and after the Liberty copies. Before
is the check with the port reference fix alone (the results above). The
sign-off figures are the worst of the fifth-pass sign-off run in each mode and
corner.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clock pins with a rising arrival, before / after
     - setup before / after (ps)
     - hold before / after (ps)
     - sign-off setup / hold (ps)
   * - func SS
     - 18,921 / 18,921
     - -35.9 / -35.9
     - +11.3 / +11.3
     - +0.8 / +13.5
   * - func FF
     - not counted / 18,921
     - +240.7 / +240.7
     - -14.1 / -14.1
     - +240.2 / -12.4
   * - func TT
     - not counted / 18,921
     - +166.6 / +166.6
     - +1.8 / +1.8
     - +172.7 / +7.1
   * - shift SS
     - 3,586 / 18,921
     - +5115.6 / +5042.0
     - +3.3 / +11.3
     - +5084.6 / +13.5
   * - shift FF
     - 3,586 / 18,921
     - +5396.8 / +5334.2
     - -4.2 / -14.1
     - +5356.8 / -12.4
   * - shift TT
     - 3,586 / 18,921
     - +5290.3 / +5216.6
     - +7.1 / +1.8
     - +5249.5 / +7.1

The func results do not move. The shift sessions now count from the same
registers as the func sessions at each corner, and on ``ring_clk`` from
``u_ring_node.ring_out_data[11]``, as sign-off does in both modes. Their worst
hold is that of the func sessions at every corner, so shift FF still fails,
now at -14.1 ps from ``u_tile_2``'s best cost into the reduction. The port
paths agree with sign-off within 2.2 ps:

.. list-table::
   :header-rows: 1

   * - shift hold (ps)
     - flat SS
     - flat FF
     - flat TT
     - sign-off SS / FF / TT
   * - ``win_tdata[10]`` to ``beat_samples[10]``
     - +11.3
     - +7.9
     - +12.6
     - +13.5 / +8.1 / +13.7
   * - ``win_tlast`` to ``block_error``
     - not run
     - +11.1
     - +27.8
     - +53.8 / +11.2 / +28.9

The worst shift setup is from ``scan_in[29]`` into the scan chain of
``u_tile_7`` in both the check and sign-off. The check times it to the tile's
flop, and sign-off to the tile's pin against its view.

Failures seen
-------------

The check fails on a port delay counted from a tile flop (the SDC that the
case generator writes with ``--flat-tile-reference``, read in place of the
top SDC)::

   flat_timing func slow: FAIL port delays count from u_tile_0/costs_done$_SDFF_PN0_/CLK, inside a tile or an SRAM (.../flat_func_slow.sdc)

A first version of the fix disabled the pins instead of holding them, and
the new test failed it on the top SDC itself, with the tile flop that the
mean had picked before::

   flat_timing func slow: FAIL port delays count from u_tile_0/g_lane[7].u_lane.difference[25]$_DFF_P_/CLK, inside a tile or an SRAM (.../flat_func_slow.sdc)

The annotation filter, which leaves out drivers whose net has no load, had
not been seen to fail. We removed the parasitics of one loaded net
(``net11115``, from ``wire11121/Y`` to ``place31552/A``) from a copy of the
top SPEF with the case generator's ``--spef-without-net``, and ran the
check on it. The annotation report then listed 1,337 unannotated drivers
instead of 1,336::

   flat_timing func slow: FAIL 1 loaded drivers without full parasitics, first wire11121/Y (.../flat_func_slow.annotation.rpt)

The Liberty copy fails on a sequential file whose condition has already been
removed, and on a corner list without clock gates (both read in place of the
slow list)::

   flat_timing shift slow: FAIL 0 conditional fall arcs for the 10 clock gates in .../mended_SEQ_RVT_SS.lib
   flat_timing shift slow: FAIL no clock gate in the slow libraries

Not run
-------

- ``make top-flat-timing`` itself, because it first brings the top and tile
  builds up to date. The sessions ran its commands with the fifth pass's
  databases in their place.
- The rotator check and the other project checks.
- The clock pin counts with the kit's Liberty in func mode at FF and TT, and
  the path from ``win_tlast`` into ``block_error`` in shift mode at SS.
