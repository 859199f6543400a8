Top cell count and repair margins
=================================

The sixth pass's synthesised top has 29,485 standard cells and 28 macros (20
SRAMs and eight tiles). The routed top has 41,922 standard cells, so the flow
grows it by 12,437 cells (42%). It adds 16,885 cells and removes 4,448 of the
synthesised ones, nearly all of them the buffers that the timing-driven
global placement takes out before it places (RSZ-0026, 4,442 buffers). The
tile, counted the same way, grows from 26,805 to 27,138 cells (1.2%), with
2,675 cells added.

Counting cells
--------------

``checks/cell_census.tcl`` reads one database, named by ``CENSUS_DB``, and
puts every instance in one kind by its master and its name. The repair steps
name their buffers by prefix (``place``, ``wire``, ``hold`` and so on), the
clock steps of the top name theirs ``clock_*``, and synthesis names its cells
``_N_`` or by their hierarchical path. A repeater of the repair steps that sits
on a clock net counts with the clock tree, since only the tree step repairs
clock nets. A cell that fits no kind is counted as other and listed by its
prefix. The census fails when other is more than 1% of the cells that are
not taps, row ends, fill or decap, and also when the database is missing,
unreadable or empty, or when the kinds do not add up to the instance count.

We ran it with::

   CENSUS_DB=<copy>/3_place.odb openroad -threads 2 -no_init -exit checks/cell_census.tcl

To see the census fail, we ran it on a copy of ``3_place.odb``
in which 500 ``place*`` buffers had been renamed ``mystery_*``. It exited
with status 1::

   other: mystery_*                                   500  (BUFx10_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L)
   cell_census: FAIL 500 cells of unknown kind, 1.38% of 36285, over 1%

An unset ``CENSUS_DB``, a missing file and a truncated database also failed
(``cell_census: FAIL cannot read ...: ORD-0054``). Every database below gave
``cell_census: PASS`` with no cell in other.

Census of the sixth pass
------------------------

The synthesis, floorplan, placement and tree columns come from copies of
``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` of the
sixth pass (build/kabru_me/results, written on 25 December between 05:41 and
06:06). The final column comes from a copy of the sixth pass's routed
``6_final.odb`` after the routed ECO (MD5 3cb812117330973bbbd84e356660fd63).
The tile's figures above come from copies of its ``1_synth.odb`` and
``6_final.odb`` (build/kabru_tile/results, written at 04:16 and 05:00).

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - floorplan
     - placement
     - tree
     - final
   * - synthesised logic
     - 29,485
     - 29,484
     - 25,037
     - 25,037
     - 25,037
   * - macros (SRAMs, tiles)
     - 28
     - 28
     - 28
     - 28
     - 28
   * - ties (``repair_tie_fanout``)
     -
     - 266
     - 261
     - 261
     - 261
   * - port buffers (``input*``, ``output*``)
     -
     -
     - 569
     - 569
     - 569
   * - placer's repair (``place*``)
     -
     -
     - 9,613
     - 9,612
     - 9,612
   * - repair_design repeaters (``wire*``, ``max_length*``, ``load_slew*``)
     -
     -
     - 777
     - 777
     - 1,146
   * - clock trunk, hubs, taps and feeds (``clock_*``)
     -
     -
     -
     - 99
     - 99
   * - clock delay pads (``clock_pad_*``)
     -
     -
     -
     - 292
     - 292
   * - tree builder's buffers (``clkbuf_*``, ``delaybuf_*``)
     -
     -
     -
     - 493
     - 493
   * - tree builder's dummy loads (``clkload*``)
     -
     -
     -
     - 232
     - 232
   * - repeaters on clock nets
     -
     -
     -
     - 63
     - 63
   * - hold buffers (``hold*``)
     -
     -
     -
     - 3,444
     - 4,113
   * - setup repair (``rebuffer*``)
     -
     -
     -
     - 3
     - 3
   * - ECO's own cells (``eco_*``)
     -
     -
     -
     -
     - 2
   * - other
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cells added by the flow
     - 0
     - 266
     - 11,220
     - 15,845
     - 16,885
   * - all but taps, row ends, fill and decap
     - 29,513
     - 29,778
     - 36,285
     - 40,910
     - 41,950
   * - taps, row ends
     -
     - 4,281, 11,796
     - 4,281, 11,796
     - 4,281, 11,796
     - 4,281, 11,796
   * - fill, decap
     -
     -
     -
     -
     - 33,214, 225,145

Fill and decap both come from the filler step, whose cell list includes the
kit's DECAP cells. The ECO's other cells carry the resizer's usual names and
count with the repeaters and hold buffers. From the tree to the final
database 369 repeaters and 669 hold buffers were added, against 311 and 666
in the global-route log. No cell was removed after the tree step, and no
``split*`` or ``clone*`` cell was found in any database.

Most of the growth is the placer's repair. With ``GPL_TIMING_DRIVEN`` on, as
the platform sets it, global placement removes the synthesised buffers and
runs its own ``repair_design`` in two rounds. The first found 3,122 slew
violations, 304 capacitance violations and 1,626 long wires and inserted
9,488 buffers, and the placer's rebuffering left 9,613 ``place*`` buffers
(3_3_place_gp.log). Net of the 4,442 buffers removed, that is 5,171 cells.
Hold repair is the second kind, 3,444 buffers at the tree step and 669 at
global route and in the ECO. The clock tree adds 1,179 cells and the
``repair_design`` steps 1,146.

The tree step's log reports ``Inserted 2523 hold buffers`` (RSZ-0032), while
the database holds 3,444 ``hold*`` cells. The repair table's buffer count
restarts twice during that run (812 and 106 buffers before the restarts), and
RSZ-0032 counts only the last part. Hold buffer counts in the records should
therefore come from the database.

Repair margins at placement
---------------------------

``SLEW_MARGIN`` and ``CAP_MARGIN`` are 20 in flow/top/config.mk, and the
flow passes them to ``repair_design`` at placement (3_4_place_resized) and
at global route. They do not reach the placer's own repair. Global placement
(``do-3_3_place_gp``, NUM_CORES=2) with both margins at 0 gave the flow's
``3_3_place_gp.odb`` bit for bit (SHA-1
52b4a89f4d4168633dec6beb5e576d9a0da3c8e6). We judged them at placement on
copies of the sixth pass's ``3_3_place_gp.odb`` and ``2_floorplan.sdc``, the
database before ``repair_design``, by running the flow's two steps in a
folder of their own::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/top/config.mk WORK_HOME=<run> RESULTS_DIR=<run>/results \
     LOG_DIR=<run>/logs REPORTS_DIR=<run>/reports OBJECTS_DIR=<run>/objects NUM_CORES=2 \
     'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*' SLEW_MARGIN=0 CAP_MARGIN=0 \
     do-3_4_place_resized do-3_5_place_dp

At 20 the result was the flow's ``3_place.odb`` bit for bit (SHA-1
07f0a82667c495befc15c9b85d733e3df4d9c9fb). Each result was then timed in a
session that loads it as the flow does, with ``estimate_parasitics
-placement``, ``report_worst_slack -max``, ``report_worst_slack -min``,
``report_tns`` and ``report_check_types -max_slew -max_capacitance
-violators``. Clocks are ideal at this stage.

.. list-table::
   :header-rows: 1

   * - placement, both margins at
     - 0
     - 10
     - 20 (flow)
   * - slew violations found (RSZ-0034)
     - 211
     - 288
     - 446
   * - buffers inserted (RSZ-0038)
     - 324 in 211 nets
     - 459 in 288 nets
     - 700 in 426 nets
   * - cells resized (RSZ-0039)
     - 12
     - 31
     - 73
   * - cells other than taps (census)
     - 35,909
     - 36,044
     - 36,285
   * - design area
     - 86,060 um2
     - 86,092 um2
     - 86,147 um2
   * - setup WNS, TNS
     - -98.85 ps, -2,225 ps
     - -96.51 ps, -1,265 ps
     - -117.87 ps, -985 ps
   * - slew violators after legalisation
     - 5 output ports, ``place30667/A`` at 329.85 ps
     - 5 output ports
     - 5 output ports
   * - capacitance violators
     - 0
     - 0
     - 0

The capacitance margin has no effect here. ``repair_design`` found no
capacitance violation at any margin, and runs with the slew margin at 20 and
the capacitance margin at 0, and the other way round, gave the same databases
as 20 and 20 and as 0 and 0. The five output ports (``scan_out[24]`` at 584 ps
the worst) are the long nets into ports that ``repair_design`` leaves alone at
every margin. The routed ECO buffers them.

At 20 the repair touches 213 nets that it leaves alone at 0, with 324
buffers, and puts 52 more buffers on 92 of the 206 nets that both repair. We
read each of the 213 nets in the database repaired at 0, where it is
unbuffered. A net has a timing reason when its driver's setup slack is under
100 ps, and a slew reason when its worst slew is within 5% of the 320 ps
limit, since legalisation moved one net 10 ps over after a repair to the
limit.

.. list-table::
   :header-rows: 1

   * - nets repaired only at 20
     - nets
     - buffers at 20
     - also repaired at 10
   * - timing reason (slack under 100 ps at 0)
     - 10
     - 18
     - 4
   * - slew reason (304 ps or more at 0)
     - 17
     - 27
     - 16
   * - neither (under 304 ps, 100 ps of slack or more)
     - 186
     - 279
     - 37

The nets with a timing reason are on the worst setup paths at placement,
and the margin's buffers speed them up::

   driver                 slack at 0   at 10    at 20    slew at 0  loads
   place27672/Y              -69.6     -63.5    -29.6     264.8      38
   _38411_/Y                 -79.8     -56.4    -36.5     265.2       1
   _38240_/Y                 -76.2     -53.1     -5.4     283.3       1
   u_window_writer.beat_white\[2\]$_DFF_P_/QN
                               8.8      96.8     74.6     289.1       9

The tree step's setup repair meets setup without them (below), so they are
a head start and not a need. The one slew reason that matters at placement is
``place30668/Y``, which the repair at 0 brought to the limit and legalisation
then took to 329.85 ps at ``place30667/A``. Of the 186 nets with neither
reason, most have more than 200 ps of slack, and 118 of all 213 are driven by
the placer's own ``place*`` buffers.

The margin also upsized 44 registers from SDFHx1 to SDFHx2 for their output
slew. That is where the worst setup path at placement lost 19 ps. Its capture
register (``u_window_writer.g_lane[14].u_convert.excluded``) became
SDFHx2_ASAP7_75t_R, whose setup time is 58.7 ps against 42.5 ps, while the
data arrival stayed within 3 ps.

Through the tree step
---------------------

We also ran the tree step (``do-4_1_cts``, NUM_CORES=2) on the placements at
0 and at 20. At 20 it gave the flow's ``4_1_cts.odb`` bit for bit.

.. list-table::
   :header-rows: 1

   * - tree step
     - margins 0
     - margins 20 (flow)
   * - setup endpoints failing before repair (RSZ-0094)
     - 98
     - 90
   * - cells resized by setup repair
     - 110
     - 87
   * - hold buffers in the database
     - 3,282
     - 3,444
   * - setup, hold at the end of the step
     - +0.49 ps, +8.52 ps
     - +0.66 ps, +2.32 ps
   * - cells other than taps (census)
     - 40,374
     - 40,910
   * - slew violators
     - 5 output ports, ``place30667/A`` at 331.0 ps, one clock gate's ENA at 324.9 ps
     - 5 output ports, the same ENA at 327.6 ps

Without the margin the tree step ends with 536 fewer cells and meets setup
and hold. Read again in a new session, the design at 0 times at -5.50 ps on
the input path from ``win_tvalid`` to ``u_window_writer.beat[4]``, whose
input delay follows the tree's arrival when the constraints are read, and
the design at 20 at +0.66 ps as in the step. No cell of the margin lies on
that path. The trees themselves differ (worst branch 14.2 ps late against
13.9 ps early), so one run each does not separate the margin's effect on
hold from the tree's.

Estimate against routing
------------------------

The margin is there because the routed wires come out slower than the
estimate. On the sixth pass, 38,437 of the 40,433 nets of ``3_place.odb``
keep the same driver cell and loads in ``6_final.odb``. For the 31,069 of
them with more than 20 ps of slew, the routed worst slew (SPEF of the final
stage) over the placement estimate has a median of 1.06, a 90th percentile
of 1.29 and a 99th of 1.68. None of them is over 320 ps routed, but nets that
grew over the limit were repaired at global route or in the ECO and are not
in this set. Global route repairs again with the same margin (248 slew
violations, 311 buffers in 237 nets on this pass), closer to the routed
wires, and the ECO repairs the extracted wires at 10%.

What was not checked
--------------------

- The margins were not judged at global route, where the same settings
  apply, and no run went past the tree step.
- The split of the 213 nets by reason uses slack at the driver pin and the
  worst slew of the net, both at placement with ideal clocks.
- The tree step ran once at 0 and once at 20, and not at 10.
- The tile was counted at synthesis and in its final database only.

Margins of the eighth pass
--------------------------

The eighth pass repaired 10% inside the slew limit at placement and kept
20% at global route. It was built from a fresh clone at commit 7953a51,
with its routed ECO at 375ecaf, on eight threads. Global placement gave the sixth pass's
``3_3_place_gp.odb`` bit for bit, and the placement repair matched the
run at 10% above::

   repair_design -verbose -cap_margin 20 -slew_margin 10
   [INFO RSZ-0034] Found 288 slew violations.
   [INFO RSZ-0038] Inserted 459 buffers in 288 nets.

Global route then repaired more, since placement had left more nets near
the limit, and the routed ECO found 59 slew violators at SS where the
release build had 16. Both repaired all of them.

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.0 (20% at placement)
     - eighth pass (10% at placement)
   * - placement repair
     - 700 buffers in 426 nets, 73 resized
     - 459 buffers in 288 nets, 31 resized
   * - global-route repair
     - 311 buffers in 237 nets, 666 hold buffers
     - 436 buffers in 309 nets, 493 hold buffers
   * - cells at global route, overflow
     - 41,859, 0
     - 41,282, 0
   * - slew violators at SS before the routed ECO
     - 16
     - 59

The census (``make top-cell-census``, in the checks of each build) counts
by kind. Only the kinds that differ are listed.

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0, placement
     - eighth pass, placement
     - release 1.0, final
     - eighth pass, final
   * - repair_design repeaters
     - 777
     - 536
     - 1,146
     - 1,057
   * - tree builder's buffers and dummy loads
     -
     -
     - 725
     - 714
   * - repeaters on clock nets
     -
     -
     - 63
     - 68
   * - hold buffers
     -
     -
     - 4,113
     - 3,657
   * - setup repair and ECO cells
     -
     -
     - 7
     - 17
   * - cells other than taps, row ends, fill and decap
     - 36,285
     - 36,044
     - 41,952
     - 41,411

The routed top has 541 cells fewer (1.3%). Most of the saving is in hold
buffers, 286 fewer after the tree and 456 fewer at the end. We did not
trace which of them the margin's buffers had made necessary.

Sign-off failed the port skew limit on that build, by 2.1 ps on seven west
port registers (runs/top_closure.rst, eighth pass), so the flow went back to
20% at placement. The margin's buffers without a timing or slew reason stay
in the design until the routed ECO brings early port registers back to the
mean.

Ninth pass
----------

The ninth pass repaired 10% inside the slew limit at placement, like the
eighth, with the routed ECO's step for early port registers and the tile
views whose outputs no longer carry their own net's capacitance
(runs/top_closure.rst, ninth pass). Its global placement differs from the
eighth pass's, since the timing-driven placement reads the tile's views.
The routed top's census (``make top-cell-census`` in the build's checks):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.0
     - eighth pass
     - ninth pass
   * - port buffers
     - 569
     - 569
     - 571
   * - placer's repair
     - 9,612
     - 9,612
     - 9,657
   * - repair_design repeaters
     - 1,146
     - 1,057
     - 1,104
   * - clock trunk, hubs, taps and feeds
     - 99
     - 99
     - 101
   * - clock delay pads
     - 292
     - 292
     - 315
   * - tree builder's buffers and dummy loads
     - 725
     - 714
     - 725
   * - repeaters on clock nets
     - 63
     - 68
     - 59
   * - hold buffers
     - 4,113
     - 3,657
     - 3,915
   * - setup repair and ECO cells
     - 7
     - 17
     - 8
   * - cells other than taps, row ends, fill and decap
     - 41,952
     - 41,411
     - 41,781

Against release 1.0, the 10% margin takes out 42 repeaters and 198 hold
buffers, and the routed top has 171 cells fewer (0.4%). Against the eighth
pass it has 258 hold buffers more; global route alone added 668 against
493. The two builds differ in the tile views and from global placement on.

We counted the hold buffers of both builds by what drives the first buffer
of each chain (``tests/cases/census/hold_sources.tcl``, run in OpenROAD on
each build's databases after the tree, after global route and at the end):

.. list-table::
   :header-rows: 1

   * - source of the chain
     - eighth pass: chains, buffers after the tree, after global route, at the end
     - ninth pass: the same
   * - ``win_tdata`` ports
     - 371; 1,206, 1,230, 1,230
     - 372; 1,275, 1,519, 1,519
   * - registers
     - 1,144; 1,022, 1,449, 1,453
     - 1,131; 1,083, 1,523, 1,524
   * - other logic
     - 432; 897, 919, 919
     - 425; 780, 794, 798
   * - other ports and SRAMs
     - 51; 33, 53, 55
     - 55; 37, 65, 74

(The chain counts are those at the end.) The extra buffers lie on the
window port's paths into the window writer: 289 more at the end, 244 of
them from global route's repair, where the eighth pass added 24 there, in
the same 371 or 372 chains, so each chain is longer (3.3 buffers against
4.1 on average). No chain in either build starts at a tile output, so the
views' change to the tile outputs, which we had taken for the likely
place, is not where they went. Why the window port's hold got worse at
global route on the ninth pass was not traced.

The flow keeps 10% at placement: the ninth pass signed off with it
(runs/top_closure.rst), so the buffers that only the 20% margin added,
without a timing or slew reason, are out of the design.

Tenth pass
----------

The tenth pass (runs/top_closure.rst, tenth pass) has the same margins as
the ninth and the tile with its clock entry buffer. The routed top's census
from the checks of its ``make signoff``:

.. list-table::
   :header-rows: 1

   * - kind
     - ninth pass
     - tenth pass
   * - port buffers
     - 571
     - 569
   * - placer's repair
     - 9,657
     - 9,569
   * - repair_design repeaters
     - 1,104
     - 1,032
   * - clock trunk, hubs, taps and feeds
     - 101
     - 99
   * - clock delay pads
     - 315
     - 327
   * - tree builder's buffers and dummy loads
     - 725
     - 723
   * - repeaters on clock nets
     - 59
     - 61
   * - hold buffers
     - 3,915
     - 3,673
   * - setup repair and ECO cells
     - 8
     - 14
   * - cells other than taps, row ends, fill and decap
     - 41,781
     - 41,393

By the source of each chain (``tests/cases/census/hold_sources.tcl`` on the
final database), the window port's paths hold 1,257 hold buffers in 372
chains, against 1,519 on the ninth pass and 1,230 on the eighth; registers
start 1,488 buffers in 1,102 chains, other logic 872 in 417. The routed top
has 388 cells fewer than the ninth pass's and 559 fewer than release 1.0's.
