Top closure
===========

Runs of the top against the routed tile's views, from the first placements
to the seventh pass. Flow figures are the flow's own, and sign-off figures
name their run's excerpt.

Placement, runs D to I
----------------------

Slack is the flow's own at the slow corner with placement parasitics, scan
flops and clock gates in, before any timing repair.

=========  ==============================================  ========  ========  ===============================
run        RTL and floorplan                               WNS (ps)  TNS (ns)  worst endpoints
=========  ==============================================  ========  ========  ===============================
D (trial)  ``win_tvalid`` into seven logic levels          -299      -15.8     ``win_tready``, waiting tags
E          ready rule formed for each value of             -106      -8.0      ``win_tready``, beat counter,
           ``win_tvalid`` and ``win_tlast``, block events                      slot indices
           registered
F          E with the writer's registers held west of the  -587      -6.6      ``win_tready`` (path crosses
           bank columns                                                        the die twice), vector queue
                                                                               counter
G          writer keeps its own request and vector         -192      -3.3      write data after the
           counts, registered search hold-offs                                 conversion
H          G with the conversion over two cycles           -218      -6.2      first conversion stage,
                                                                               ``beat_white``, ``beat_shift``
I          H with a copy of the settings in the writer,    -185      -2.9      bank read registers behind
           and the write data register left out of the                         the segment select
           writer's region
=========  ==============================================  ========  ========  ===============================

Run E placed the writer's state at x = 530 um beside the queues whose counts
its ready rule read, so ``win_tvalid`` crossed 530 um of buffered wire
(about 350 ps) before its first gate::

    12.66  412.66 v win_tvalid (in)
    77.37  759.39 v place31964/Y (BUFx6f_ASAP7_75t_L)
    84.85  844.24 v _39491_/Y (AND3x1_ASAP7_75t_R)
  -106.06   slack (VIOLATED)

A placement region (run F) only moved the problem, so from run G on every
condition that reaches the writer from the east is a single register
output. The region is kept for global placement only, because the legaliser
keeps every other cell out of it (DPL-0036 on 481 port and repair buffers).
In G and H ``beat_shift`` still drives 372 shifter inputs through six buffer
levels (450 ps). Run I copies the settings, and its worst paths move to the
read path, where the one-hot segment select drives 1,472 multiplexer inputs
through six buffer levels (590 ps). The select needs a copy per bank.

Clock tree, runs C1 to C4
-------------------------

===  =========================================  =============  =============  ================================
run  tree                                       mean register  WNS at repair  WNS after repair (ps)
                                                arrival (ps)   start (ps)
===  =========================================  =============  =============  ================================
C1   stock tree, SRAMs joined after it          768                           -448 (stopped)
C2   clock wires on M5, levels balanced         622            -638           -332 (stopped)
C3   tiles and SRAMs joined after the tree      573            -708           -293 (stopped at 840 iterations)
C4   C3 with the clock gates moved up the tree  673            -843           -501 (stopped)
===  =========================================  =============  =============  ================================

The builder balances the clock gates with the tiles, so the gates are
clocked early and the registers behind them late. In C3 the ``clk``
register pins spread from 500 to 838 ps and the read-register gates'
enables missed by up to 708 ps. C4 brought the registers together but made
the enables later still, so C3 was kept. ``-no_insertion_delay`` widened the
spread on run I's placement to 107 to 1,017 ps, against 183 to 879 ps, and
was not taken. The enable misses later proved to be the reset's (second
pass).

First pass
----------

Run H's placement went with tree C3 to GDS, with setup repaired after the
tree only. With the tree's double-spacing rule off every clock net,
global-route overflow was 126 after five rounds and 11 with M2, M4 and M6 at
a 15% adjustment, where the next incremental route stopped (GRT-0116).
Thirty rounds reached no overflow.

==============================  ========  ========  ======================  ========
stage                           WNS (ps)  TNS (ns)  hold endpoints missing  overflow
==============================  ========  ========  ======================  ========
clock tree, after setup repair  -275      -50.0     not repaired
global route                    -302      -60.2     2,363                   0
routed (6_finish report)        -214.8    -40.1     2,496
==============================  ========  ========  ======================  ========

Failed or not checked:

- Hold was left open, because hold repair ran out of buffers (RSZ-0060 after
  10,684 buffers on 3,186 endpoints).
- Detailed routing stopped after 64 iterations with 10 violations (22,077
  after the first).
- Sign-off ran on this pass only in part (runs/excerpts/top_first_pass.txt),
  and its figures are in the second pass's table.
- The kit's SRAMs have no layout and stay empty cells in the GDS.

Second pass
-----------

The second pass took the RTL of commit "Top: per-bank select copies, a
reference-row register" with these fixes:

- Reset scan bypass. Each top synchroniser gives ``scan_mode ? rst_n :
  stage[3]`` as its domain's logic reset. With ``scan_mode`` free, the path
  from ``rst_n`` into every synchronous reset, gate enable and tile reset was
  held to one clk period, which gave run C3's -708 ps and the first pass's
  -214.8 ps (``rst_n`` to ``u_tile_3/rst_n``). The flow now times it in
  shift mode only, at 10 ns, as sign-off does.
- Read path. The set and segment select is decoded beside each bank read
  register and the reference register, through one buffer per copy (36
  registers in the synthesised netlist where there were four).
- Window writer. ``reference_beat`` and the input-register selects come from
  registers of their own.
- Supply grid. Sign-off's static drop on the first pass was 2.37% on VDD
  (16.6 mV, limit 2%) in the 12 um gap between two bank macros, so the M5
  straps are now 2.7 um apart instead of 5.4 um.
- Clock tree. The flow takes the stock tree (C8), which spread the register
  clocks least and left the least hold, and repairs setup and hold after it
  and after global route. That repair met hold on every endpoint in six
  minutes (C10).

C5 to C12 build the tree on a copy of run H's placed database, with
propagated clocks. C7 and earlier use the constraints before the bypass
fix.

===  =====================================  ==========  ==========  ==================  ==============
run  tree                                   clk         tile clock  setup WNS / TNS     hold WNS
                                            registers   pins (ps)   before repair       before repair
                                            (ps)
===  =====================================  ==========  ==========  ==================  ==============
C5   C3's tree (tiles and SRAMs hung after  525 to 851  404 to 607  -499 ps / -21.9 ns  -300 ps
     it)
C6   C5 with ``-delay_buffer_derate 0``     as C5       as C5       as C5               as C5
C7   gates off the tree, each gated net a   350 to 872  298 to 716  not comparable      -385 ps
     tree of its own                                                (old constraints)
C8   stock: tiles, SRAMs and gates on the   605 to 780  349 to 415  -401 ps / -12.8 ns  -141 ps
     tree
C9   C8 with ``-no_insertion_delay``        331 to 719  324 to 500  -296 ps /           -229 ps
                                                                    -127.8 ns
C10  C8, then setup and hold repair as in   605 to 780  349 to 415  -125 ps / -0.9 ns   +9.2 ps after
     the flow                                                       after repair        repair
===  =====================================  ==========  ==========  ==================  ==============

Sign-off holds the port registers within 50 ps of the mean clock arrival,
and on the first pass 175 of 516 were outside (worst 194 ps). The stock
tree (C8) left 35 of 510 outside (worst 65 ps). ``flow/top/post_cts.tcl``
was added to move gates, leaf buffers, then single registers at most three
to a buffer, which left none (C11, worst 38 ps, setup -281 ps / -10.0 ns
and hold -142 ps before repair). Moving registers only (C12) left 10 (worst
109 ps), with the window writer's state registers 108 ps late on one
buffer. Moving the tiles too worked on run H's placement but not on the
second pass's (three tiles 110 to 255 ps late, setup -41.6 ps, hold
-65.6 ps), so they keep the builder's place.

Sign-off holds register clock pins to 60 ps of slew at TT, and the first
pass had 190 of 4,233 above it (worst 179 ps), all in the read registers'
gated branches. On the second pass's placement with the port step, clusters
of 16 sinks within 25 um (C13) left 431 clock pins over 60 ps at the slow
corner (worst 236 ps, a tile) and repaired to +0.5 ps setup and -0.6 ps
hold. Moving 91 leaf buffers to the middle of their registers (C14) left 23
(worst 192 ps, an SRAM), without repair in that run.

Placement gave -19.7 ps (one endpoint, ideal clocks), and its global route
left no overflow, with 3,089 nets across the rotator column
(runs/top_congestion.png). The flow's global route ended at +0.06 ps setup
and +6.0 ps hold. Hold repair at a 20 ps margin was twice stopped by hand
after over half an hour, and at 15 ps it took 17 minutes. Sign-off ran as
``signoff run signoff/kabru_me.toml -j 8 --record``
(runs/excerpts/top_second_pass.txt). Every failed check but ``sdc`` failed
only on a pending row older than the run::

   SIGNOFF FAIL kabru_me (not signed off): 14 passed; failed: gatesim, equiv, power, ir, drc, lvs, corners, parasitics, sdc, levels, record; open: rtl, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

==============================  ================================  ====================================
check                           first pass                        second pass
==============================  ================================  ====================================
setup, func SS                  -453 ps (scan ports), -329 ps     -47.3 ps, 41 endpoints, TNS -0.62 ns
hold, FF                        -208 ps, 2,792 endpoints          -8.2 ps, 12 endpoints
clock slew over 60 ps at TT     190 of 4,233 pins, worst 179 ps   14 of 4,299 pins, worst 163 ps
port registers over 50 ps, SS   175 of 516, worst 194 ps          211 of 517, worst 66 ps
data slew over 320 ps, SS       819 pins                          207 pins
static drop, VDD                2.37%                             1.62%
DRC (sampled windows)           M6.W.2 558, V7.M7.EN.1 174        clean
router markers                  10                                1
==============================  ================================  ====================================

The worst setup path runs from a bank read register through the rotator into
a tile, clocked through an ICGx1 whose output had 185 ps of slew. The port
registers were within 36 ps of the mean on estimated wires, but on the
routed ones the window input register's gated branch arrived 66 ps early.
For the third pass each top clock gate becomes an ICGx3 next to its
branch's first buffer, the electrical repairs aim 20% inside the limits, the
vector fields stand apart, and the func-mode scan ports get 5% of the period
outside, because sign-off's constraint check refused a zero budget.

Failed or not checked:

- Every item of the sign-off table stays open.
- Detailed routing left one marker, vector field 2's lowest pin against
  field 1's edge.
- The RTL comparison reports the 368 data inputs of tiles 0 and 4 as
  differing, while the bench passes on the final netlist in every run. This
  is not resolved.

Third pass
----------

The third pass took the inputs of commit "Third pass inputs" from synthesis
in a build folder of its own. ``signoff run signoff/kabru_me.toml -j 8
--record`` (runs/excerpts/top_third_pass.txt) passed DRC, LVS, IR drop,
power, equivalence, gatesim, bench, coverage, mutants, parasitics and
corners::

   SIGNOFF FAIL kabru_me (not signed off): 23 passed; failed: levels; open: rtl, routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  ===========================  ==================================
stage or check                             second pass                  third pass
=========================================  ===========================  ==================================
placement (ideal clocks)                   -19.7 ps                     -178.3 ps (window writer, shift
                                                                        setting into the conversion)
after the tree and repair                  +0.5 ps setup, -0.6 ps hold  -4.5 ps setup, -4.7 ps hold
port registers over 50 ps (tree estimate)  0 of 511                     29 of 511, worst 73.5 ps
global route, after repair                 +0.06 ps, no overflow        +0.52 ps, no overflow
routed (6_finish report)                   -47.3 ps (sign-off), TNS     -49.1 ps, TNS -0.35 ns
                                           -0.62 ns
sign-off setup, func SS                    -47.3 ps, 41 endpoints, TNS  -49.1 ps, 23 endpoints, TNS -0.32
                                           -0.62 ns                     ns
sign-off hold, func FF                     -8.2 ps, 12 endpoints        -8.7 ps, 8 endpoints (and -0.1 ps
                                                                        at TT)
port registers over 50 ps (SS, TT, FF)     211, -, -                    94, 7, 1 (worst 75.3 ps)
clock-pin slew at TT over 60 ps            14 pins, worst 163 ps        12 pins, worst 115 ps
data slew at SS over 320 ps                207 pins, worst 434 ps       20 pins, worst 395 ps
routing rules                              1 marker                     2 (M2 spacing at a bank pin, M4
                                                                        end-of-line by a supply strap at
                                                                        the vector fields)
=========================================  ===========================  ==================================

The third pass is not better on setup, and the placement's conversion path
came back, so the second pass stayed the reference. The tree step had
aligned the port registers on the late arrival, while sign-off measures
midway between early and late, about 15 ps earlier with the 5% derates, so
most came out early. The tree step now measures as sign-off does.

``levels`` failed because the rotator's RTL changed during the run. The rtl
check still reported tiles 0 and 4, whose select registers synthesis had
merged, since the decoders of tiles t and t + 4 differ only in one inverted
bit. Each tile's decoder now reads the row through copy buffers of its own,
the netlist keeps all 64 select registers, and the tile signed off again on
that RTL (SIGNOFF PASS, 27 checks).

Routed ECO trials
~~~~~~~~~~~~~~~~~

The routed ECO (``flow/top/eco.tcl``, ``make top-eco``) was tried on the
third pass's routed database. The first trial crashed in the detailed
router, because the nets on resized cells kept their old wires, so the net
signature now includes each pin's cell. In the second trial
(runs/excerpts/top_eco_trial.txt) 46 delay buffers and 11 clock-slew buffers
took the port registers over 50 ps from 94 (as sign-off) to 0, and repair
brought setup from -49.1 ps to +6.9 ps and hold from -11.2 ps to +4.3 ps on
wire-load estimates for the changed nets. Its detailed route then went over
the whole design instead of the 1,171 nets that had lost their wires::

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

The fourth pass took the rotator's copy buffers and the tree step's new
measure. Placement read -80.0 ps (TNS -0.40 ns), and the tree and its repair
+1.0 ps setup and +1.0 ps hold on estimates. Global route's hold repair then
stood at -113.4 ps after 1,730 rounds, and we stopped it. The read
registers' clock arrived up to 280 ps late, because the platform let global
routing put clock nets on M4, where the tree step assumes M5 and the buses
across the rotator column made them detour (``net31905``, a 157 um trunk to
the read-path gates, went from 42.8 ps to 139.8 ps). We held the clock to
M5 to M7 (``set_routing_layers -clock M5-M7``) and ran global route again
from the same tree database, with no overflow.

==================================  =================================  ====================================
global route (setup SS, hold FF)    clock from M4 (platform)           clock on M5 to M7
==================================  =================================  ====================================
694 clock nets over their estimate  1,235 ps                           729 ps
``net31905`` over its estimate      +97.0 ps                           +28.0 ps
worst other net                     +56.4 ps (a read-path gated root)  +34.6 ps (a tile's clock pin, 121 um
                                                                       from its buffer)
setup endpoints before repair       423, worst -228.8 ps               21
setup after repair                  -80.0 ps                           +0.06 ps
hold endpoints before repair        2,796                              1,538, worst -54.5 ps
hold after repair                   -113.4 ps after 1,730 rounds,      -9.98 ps, TNS -27.6 ps, 289 buffers
                                    stopped
==================================  =================================  ====================================

Hold repair stood at -9.98 ps for several hundred rounds before it ended
with RSZ-0064, unbounded by the hook's ``-max_iterations 800``. Detailed
routing ended with no violation. The pass was signed off in full
(runs/excerpts/top_fourth_pass.txt), and the rtl and routing checks failed
only on their stale pending rows, which are removed::

   SIGNOFF FAIL kabru_me (not signed off): 24 passed; failed: rtl, routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==========================  ======================================
sign-off figure                         third pass                  fourth pass
======================================  ==========================  ======================================
setup, func SS                          -49.1 ps, 23 endpoints      -373.3 ps, 124 endpoints, TNS -3.34 ns
hold, func FF                           -8.7 ps, 8 endpoints        -42.5 ps, 335 endpoints
port registers over 50 ps (SS, TT, FF)  94, 7, 1 (worst 75.3 ps)    20, 5, 5 (worst 104.7 ps)
clock pins over 60 ps at TT             12 (worst 115 ps)           7 (worst 92.6 ps)
data pins over 320 ps at SS             20 (worst 395 ps)           16 (worst 367 ps)
routing markers                         2                           0
RTL comparison                          tiles 0 and 4 open          pass
power, IR drop (VDD, VSS)               201.3 mW, 1.62%, 0.96%      200.5 mW, 1.62%, 0.96%
======================================  ==========================  ======================================

The worst setup paths run from scan inputs into tile pins::

   0.7375 ^ scan_in[30] (in)
   1.7515 ^ u_tile_7/scan_in[2] (kabru_tile)       slew 2.91 ns, wire 968 ps
   -0.3733   slack (VIOLATED)

A probe found such a path real, 525 um from the port to u_tile_3 with 264 um
on M2. The tile's Liberty gives its inputs no slew limit, so neither the
flow's repair nor sign-off's slew check looks at these pins. The fifth pass
sets the kit's 320 ps on the whole design before repair at global route.

Routed ECO on the fourth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO ran in the chain for the first time, timing the extracted
wires before its edits and the wire-load estimate of its new nets after.
It added 1,700 slew buffers and read +5.0 ps of setup before its detailed
route, which now covered every net and ended with no violation. Extracted,
the result was far worse than its input, with 832 pins over 320 ps::

   ECO before: setup -75.1 ps, TNS -2501.9 ps, hold -42.2 ps; port registers over 50 ps: 17 slow, 2 fast, worst 63.3 ps
   ECO after: setup -402.7 ps, TNS -47781.5 ps, hold -39.0 ps; port registers over 50 ps: 0 slow, 0 fast, worst 32.4 ps
   wire39694/A                           320.00 1108.14 -788.14 (VIOLATED)

The resizer warned ``EST-0027 no estimated parasitics. Using wire load
models.`` for the nets that it created, so its repair rested on wires it
could not see. The ECO was taken out of the chain again.

Failed or not checked:

- Setup, hold, the port registers, clock-pin slew and data slew stay open.
- Hold stays at -46 ps on set 1's bank 3, whose clock pin is 100 um from its
  leaf buffer behind the 157 um trunk. On the routed pass 22 of 694 clock
  nets have more than 30 ps of wire delay, the worst 98.7 ps.
- Which of the ECO's wire-load repair, the slew limit on the tile pins or
  the rerouting of every net on the incremental guides cost the 330 ps is
  not yet separated.

Fifth pass
----------

The tree step now gives clock nets a repeater every 60 um
(``repair_clock_nets -max_wire_length 60``) before it aligns the port
registers. On the fourth pass's placement it inserted 99 buffers in 56
nets, and the port registers over 50 ps went from 41 to 1 of 511
(estimate). At global route the worst clock net over its estimate went from
+34.6 ps to +19.5 ps (``net31905`` 70.8 ps to 16.7 ps).

Global route and repair gave setup +0.46 ps and hold -5.3 ps. With the slew
limit on every pin the stage ran again, and electrical repair found 1,039
slew violations (270 before) and inserted 1,700 buffers in 986 nets. Setup
ended again at +0.46 ps, and hold repair reached +6.48 ps on every endpoint,
short of its 15 ps margin (RSZ-0064). Detailed routing ended with 1
violation. Sign-off ran on the routed database without the ECO at commit
c7af715 (runs/excerpts/top_fifth_pass.txt). The slew limit took the
scan-input nets off the worst paths::

   SIGNOFF FAIL kabru_me (not signed off): 25 passed; failed: routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ======================================  ==============================
sign-off item                           fourth pass                             fifth pass
======================================  ======================================  ==============================
setup, func SS                          -373.3 ps, 124 endpoints, TNS -3.34 ns  -59.9 ps, 27 endpoints,
                                                                                TNS -0.52 ns
hold, func FF                           -42.5 ps, 335 endpoints                 -26.1 ps, 15 endpoints
hold, func TT and SS                    -14.9 ps (15) and met                   -16.8 ps (2) and -10.8 ps (2)
port registers over 50 ps (SS, TT, FF)  20, 5, 5 (worst 104.7 ps)               13, 2, 2 (worst 89.3 ps)
clock pins over 60 ps at TT             7 (worst 92.6 ps)                       15 (worst 81.4 ps)
data pins over 320 ps (SS, TT, FF)      16, 2, 1 (worst 367 ps)                 7, 2, 13 (worst 383 ps)
routing markers                         0                                       1 (M2 spacing)
power, IR drop (VDD, VSS)               200.5 mW, 1.62%, 0.96%                  201.7 mW, 1.62%, 0.98%
======================================  ======================================  ==============================

The worst setup path runs from a bank read register into the farthest tile,
whose clock pin leads the register's clock by 454 ps because the read-path
gates sit at the end of the tree::

   0.8102 ^ u_read_path.g_bank[0].segment_q[73]$_DFF_P_/CLK
   1.4861 v u_tile_7/in_window[73] (kabru_tile)
   1.3561 ^ u_tile_7/clk (kabru_tile)
  -0.0599   slack (VIOLATED)

The hold misses are scan inputs in the reduction. The routing marker is M2
spacing between ``g_set[1].g_bank[3].u_bank.ram_data[200]`` and its macro.
From global route to the routed database setup lost 60 ps and hold 32 ps,
and 53 pins rose over 320 ps, most of them tile inputs that sign-off's slew
check does not see.

Routed ECO and flavour swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth pass's ECO repaired on wire loads, because after ``read_spef``
the resizer has no parasitics source (EST-0027). With
``est::set_parasitics_src placement`` it keeps the extracted values and
estimates only the nets that an edit touches. Incremental global routing stopped ``repair_timing`` on
GRT-0703, so this ECO routed the whole design again. Its repair reached
+14.6 ps setup and +5.6 ps hold before routing, but the new routes read
-54.7 ps (TNS -331 ps) and -20.4 ps, with 91 pins over 320 ps against 53
before. The ECO is not used.

``make top-vt`` (``flow/top/vt_swap.tcl``) swaps cells between flavours of
one layout, so the extracted parasitics stay valid. Its first runs read
-1,851 ps of setup, because timing was not brought up to date around each
swap. It now is, and the script refuses to write the database if either
worst slack fell. On the extracted routed pass, 211 cells one flavour faster
took setup from -59.9 ps (TNS -570 ps) to +0.8 ps (TNS 0), and 21 cells one
flavour slower took hold from -25.6 ps (TNS -92.5 ps) to -12.0 ps (TNS
-27.0 ps). The SLVT share rose from 0.68% to 1.00% (446 of 44,715 cells).
Sign-off on the swapped database at commit 0f4fb69
(runs/excerpts/top_fifth_pass_vt.txt) read setup +0.8 ps, met at every
corner, and hold at FF -12.4 ps on 11 endpoints (TNS -29 ps), with hold at
TT and SS met and the other figures unchanged::

   SIGNOFF OPEN kabru_me (not signed off): 25 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Two probes outside the flow routed the marker's net again with every other
net's guides kept. The first stopped on DRT-1231 at the scan-enable pins of
two untouched registers. The second also rerouted those two nets and ended
with the same M2 marker between the bank macro and its read-data net at
(228.01, 148.99), so the marker comes from the access to that macro pin.

Failed or not checked:

- After the swap, hold at FF (-12.4 ps, 11 endpoints), the port registers,
  clock-pin slew, data slew and the routing marker stay open. The eight
  hold endpoints left in the flow are scan inputs of reduction and read
  registers and two search-control registers, with no cell left to slow
  down within the setup margin.
- Flat timing (checks/flat_timing.tcl) misses setup at SS (-35.9 ps, into
  u_tile_4's row window, 36 ps worse than sign-off) and hold at FF
  (-14.1 ps) and SS (-13.1 ps). Shift passes at every corner. The rotator
  check reads the same -35.9 ps, with a longest bank-to-tile net of
  247.73 um.
- The probes' databases were not used.

Sixth pass
----------

The sixth pass takes the top again from synthesis, with four causes of the
fifth pass's misses fixed before placement.

- Tile views. The views read up to 44.4 ps kinder than flat timing on the
  rotator (run record "Tile views against flat timing"). They now give setup
  and hold against slew, early and late clock-to-output, and the kit's
  320 ps on every input, which both SDCs also set on the design.
- Tile input budget. Inputs that may change at the tile's mean clock arrival
  put 1,779 hold buffers in the tile, 130 ps of them on the fifth pass's
  worst rotator path. Its inputs now change no earlier than 30 ps after that
  arrival. The rebuilt tile has 1,088 hold buffers and signs off (SIGNOFF
  PASS, 28 checks, setup +11.8 ps at SS, hold +15.5 ps at FF).
- Routing marker. The bank macro's west edge stood 30 nm east of an M1/M3
  track, so a via's M2 enclosure came 16 nm from the macro. Every macro's
  west edge now sits 3 nm east of a track, and the tiles step on the 144 nm
  grid, so the tile channels are 11.88 um (12.024 um in the fifth pass).
- Clock tree. The tree is drawn from the floorplan (Floorplan and clocking,
  section Clock tree), so that the read registers and the tiles' flops see
  the edge together at SS. The fifth pass clocked the read registers 191 ps
  after the tiles' flops on the worst rotator path.

At the tree stage every port register was within 24.1 ps of the mean, and
after the tree's repair the flow read +0.66 ps of setup and +2.3 ps of hold.
Global route finished with no overflow in 14 minutes (46 in the fifth pass)
and +0.07 ps of setup. Detailed routing ended with no violation, so the
bank-edge marker is gone.

Routed ECO in the chain, trial on the fifth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed ECO now runs between the flavour swap and the final stage, on
the swap's extracted wires (``flow/top/eco.tcl`` gives its order, margins
and handling of DRT-1231). On a copy of the fifth pass's swapped database
it added 193 cells and routed 382 changed nets and the two blocked
scan-enable nets again in 49 minutes on 6 threads::

   ECO before: slow setup 0.8 ps, hold 20.4 ps, 53 slew and 0 cap violators; fast setup 222.3 ps, hold -12.4 ps, 24 slew and 0 cap violators
   ECO after: slow setup 5.5 ps, hold 27.3 ps, 0 slew and 0 cap violators; fast setup 222.4 ps, hold 4.8 ps, 0 slew and 0 cap violators

The router left two violations, the routing marker and a short between the
same via and a temporary M2 obstruction that was to keep vias off the bank
macro's last M3 track, so the ECO refused to write the database. The
obstruction is no longer in the script, and the sixth pass's floorplan moves
the macro edges off that track instead. On this database the first session
always stops on DRT-1231 after about 25 minutes, so ``make top-eco`` takes
about 75 minutes on 6 threads.

Failed or not checked:

- The first run ran out of memory at 24 GB on the shared machine.
- The second retried ``detailed_route`` in the same session after DRT-1231.
  The second route kept the first one's 3,553 markers, never cleared them in
  64 rounds, and took 72 minutes. The retry now runs in a new session.
- Without the setup step, the routed result read -1.0 ps at SS (one
  endpoint) against +0.8 ps before, which the ECO refuses.
- Without the obstruction, the script ran again as far as ``detailed_route``
  with the same figures, and no further.
- Sign-off, the final stage and the typical corner were not run on the
  result, because no database was written.
- The ECO's extraction, like extract.tcl's, gives the vias no resistance,
  which sign-off's does.

Flavour swap, routed ECO and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flavour swap first read setup -61.8 ps and hold -43.4 ps, because the
tree's buffers and their output nets shared names and the timer dropped 391
clock nets' SPEF wires. ``flow/top/extract.tcl`` now gives those nets a
suffix. The swap then took setup from -15.0 ps to +14.9 ps and hold from
-15.2 ps to -5.3 ps on one scan input. Sign-off before the ECO, in a second
checkout of commit 076a7d1 (runs/excerpts/top_sixth_pass_vt.txt), failed on
``record`` and on the routing check's pending row, since the routing check
itself passes::

   FAIL  record       19 of 21 items passed, 0 s
           fail cell_area_um2: 5816.3, recorded as 6272.4 (within 125)
           fail wire_length_um: 1.3269e+06, recorded as 1.2923e+06 (within 2.58e+04)
   SIGNOFF FAIL kabru_me (not signed off): 25 passed; failed: routing, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The routed ECO then added 63 cells and routed the 138 nets whose pins
changed again. Its first run met hold at FF (+4.9 ps) but refused its
database because setup went from +14.9 ps to +13.9 ps, so the rule now
refuses only a result that misses setup, or misses it by more than its input
did. The second run wrote its database in 28 minutes and read setup
+13.9 ps at SS, hold +4.9 ps at FF and no slew or capacitance pin on its own
extraction. Sign-off on it (runs/excerpts/top_sixth_pass_eco_patches.txt)
failed routing, DRC and LVS, because the ECO wrote its database after
``extract_parasitics``, which drops the router's patch shapes::

   SIGNOFF FAIL kabru_me (not signed off): 23 passed; failed: routing, drc, lvs, electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off read about 9,200 spacing markers, 975 M2 and 3,709 M3
corner-to-corner errors in the deck, and three wires of the database missing
from the GDS. Electrical failed only on its pending row. The ECO now writes
its database before extraction (commit fba9658). It ran again to the same
figures, and sign-off at that commit passed routing, DRC and LVS with no
routing marker (runs/excerpts/top_sixth_pass.txt)::

   SIGNOFF OPEN kabru_me (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The figures after the ECO below come from the first ECO database and do not
depend on the patches.

=============================  ====================  ========================  ==========================
sign-off item                  fifth pass, swapped   sixth pass, swapped       sixth pass, routed ECO
=============================  ====================  ========================  ==========================
setup, func SS                 +0.8 ps               -9.6 ps, one output port  -10.5 ps, the same port
                                                     path                      path; register paths met
hold                           -12.4 ps at FF, 11    -1.8 ps at FF, 1          met at every corner
                               endpoints             endpoint
port registers over 50 ps, SS  13 of 518 (worst      1 of 518 (65.2 ps, the    1 (66.1 ps)
                               89.3 ps)              same register)
clock pins over 60 ps at TT    15 (worst 81.4 ps)    3 (worst 129.7 ps)        3 (130.2 ps)
data pins over 320 ps at SS    7 (worst 383 ps)      16 (worst 433.5 ps at     0
                                                     scan_out[24])
routing markers                1                     0
placed cells, cell area        44,715, 6,272 um2     41,859, 5,816 um2
power, IR drop                 201.7 mW, 1.62%       198.3 mW, 1.60%
=============================  ====================  ========================  ==========================

The port path leaves u_tile_7's scan output and ends at the port
scan_out[28], and the ECO's session did not see it as sign-off times it.
The slow clock pins belong to bank 6's read registers, whose BUFx24 leaf
stands 57 um from the farthest of its 10 sinks. The late port register,
u_reduction.pair_cost_q[10], hangs behind a long-wire repeater of the
reduction's branch. The project's checks ran on the first ECO database:

=======================================  ================================  ==================================
check                                    fifth pass, swapped               sixth pass
=======================================  ================================  ==================================
flat timing, func SS setup               -35.9 ps                          +11.8 ps
flat timing, func hold (worst, FF)       -14.1 ps                          +5.5 ps
flat timing, shift                       passes (untimed gated registers)  passes with every register clocked
tile views against flat timing           up to 44.4 ps apart               within 4.9 ps (SS) and 3.0 ps (FF)
rotator setup, longest bank-to-tile net  -35.9 ps, 247.73 um               +48.7 ps, 273.29 um
SLVT share of the top                    1.00%                             0.78%
clock insertion at SS                    527 to 846 ps                     389.6 to 678.1 ps
=======================================  ================================  ==================================

Failed or not checked:

- Setup at SS is -10.5 ps on the output port path, which was not traced
  further.
- One port register (66.1 ps) and three clock pins (130.2 ps) stay open
  under their pending rows. The ECO leaves clock nets alone.
- The project's checks were not run again on the final database. It has the
  same 63 ECO cells and the same slacks in the ECO's own session as the
  first run, but its 138 nets were routed again.

Seventh pass, clock and port ECO on the sixth pass's routing
------------------------------------------------------------

The sixth pass left three items, and each had one cause.

- The flow's SDC bounds the paths to ``scan_out`` by the shift period,
  because the flow leaves ``scan_en`` free, so the ECO never saw
  ``u_tile_7/scan_out[0]`` to ``scan_out[28]`` (-10.5 ps). The ECO now takes
  that bound off with ``unset_path_exceptions`` and reads -30.2 ps before
  its repair, 20 ps more pessimistic than sign-off.
- ``repair_design`` strung three repeaters from the reduction's leaf
  ``clkbuf_3_0__f`` to six ``pair_cost_q`` registers 110 um away. Sizing
  them up moved the arrival by less than 6 ps, so
  ``flow/top/eco_clock.tcl`` feeds the chain from the leaf's own input net.
- Bank 6's gated leaf drives ``segment_q[151]`` and ``segment_q[158]``
  57 um away over a resistive route (43.7 ps of wire). Register clock pins
  over 50 ps at SS now get a BUFx4f beside them, unless they are the net's
  only sinks (the SRAM feeds).

The ECO ran on the sixth pass's flavour-swapped database at commit 71cac5f
(runs/excerpts/top_seventh_pass_eco.txt)::

   ECO clock: 2 far sinks of clknet_4_7_0_u_read_path.g_bank\[6\].read_clk get eco_clock_far_0 at (317.4, 97.1) um
   ECO clock: port register u_reduction.pair_cost_q[10]$_DFF_P_ is late; wire32324/A now takes the clock ahead of clkbuf_3_0__f_u_reduction.pair_clk
   ECO after setup repair: slow setup 7.4 ps, hold 5.5 ps, 0 slew and 0 cap violators; fast setup 229.1 ps, hold -1.8 ps, 0 slew and 0 cap violators
   ECO routing: 65 cells added, 146 nets with changed pins lose their wires
   ECO routing: detailed_route took 37 minutes and left 0 violations
   ECO after: slow setup 2.1 ps, hold 10.1 ps, 0 slew and 0 cap violators; fast setup 229.1 ps, hold 5.0 ps, 0 slew and 0 cap violators

``signoff run signoff/kabru_me.toml -j 6`` on the result, with the bench of
commit 6ee5079 and no pending row, passed every check but ``record``, which
fails because setup moved by more than 20 ps from the sixth pass's recorded
-10.5 ps (runs/excerpts/top_seventh_pass.txt)::

   PASS  slack        36 of 36 items passed, 675 s
   PASS  clocks       16 of 16 items passed, 1061 s
   FAIL  record       20 of 21 items passed, 0 s
   SIGNOFF FAIL kabru_me (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

==========================================  ===============  ===============
figure (sign-off)                           sixth pass       seventh pass
==========================================  ===============  ===============
setup at SS                                 -10.5 ps         +22.2 ps
hold at FF                                  +5.5 ps          +5.5 ps
port register farthest from the mean (SS)   66.1 ps          37.3 ps
worst clock-pin slew at TT                  130.2 ps         38.5 ps
placed cells                                41,922           41,924
power, IR drop                              198.3 mW, 1.60%  198.3 mW, 1.60%
==========================================  ===============  ===============

Failed or not checked:

- ``remove_buffers`` on the leaf stopped incremental global routing
  (GRT-0703), so the chain is reconnected with ``connect_pin``.
- The first ECO run crashed in its next slack query, because the latency
  loop had reused eco.tcl's variable ``corners``. It cost one run of the
  stage.
- This run started from the sixth pass's routing. The release run rebuilds
  both levels from a clean checkout with these scripts.
- The flow's SDC still bounds the scan outputs by the shift period before
  the ECO. The ECO repairs what that hides, and the tree builder still
  places gated branches' buffers at the gate.

Eighth pass, repair margin at placement and a second ECO round
--------------------------------------------------------------

The eighth pass repairs 10% inside the slew limit at placement, where the
earlier passes kept 20%, and 20% at global route as before. The cell census
found that the placement margin added buffers on nets with neither a timing
nor a slew reason (runs/top_cells.rst). The pass was built from a fresh
clone at commit 7953a51 on eight threads. The tile and everything of the
top up to the tree stage came out as the release build's, except for the
placement repair and what followed from it.

The routed top before the ECO read better than the release build's, and
the flavour swap left it with less setup to spare:

=====================================  ==================  ==================
figure (flow, SS unless named)         release 1.0         eighth pass
=====================================  ==================  ==================
cells at global route                  41,859              41,282
setup, routed                          -15.0 ps            -4.4 ps
hold, routed                           -15.2 ps            -9.9 ps
setup after the flavour swap           +14.9 ps            +2.3 ps
slew violators before the ECO          16                  59
=====================================  ==================  ==================

The first ECO round met hold on its estimates, but once routed a far-sink
clock buffer that it had put in front of bank 7's read register
``segment_q[95]`` came out slower than estimated, and the register's hold
from the SRAM fell from +20.7 ps before the ECO to -5.3 ps (clock arrival
672.9 ps with 51.5 ps of slew before, 704.8 ps after)::

   ECO round 1 after hold repair: slow setup 8.3 ps, hold 5.4 ps, 0 slew and 0 cap violators; fast setup 199.8 ps, hold 5.9 ps, 0 slew and 0 cap violators
   ECO routing: detailed_route took 30 minutes and left 0 violations
   ECO round 1 after: slow setup 5.3 ps, hold -5.3 ps, 0 slew and 0 cap violators; fast setup 201.1 ps, hold 1.5 ps, 0 slew and 0 cap violators

The ECO checked setup after routing but not hold, so it kept that result.
It now runs in two rounds (commit 375ecaf). The second reads the first
round's extraction, repairs what misses and routes again only what it
changed, and it must meet hold at both corners. On this pass it added four
hold buffers and routed eight nets again::

   ECO round 2 after hold repair: slow setup 5.3 ps, hold 9.0 ps, 0 slew and 0 cap violators; fast setup 201.1 ps, hold 5.5 ps, 0 slew and 0 cap violators
   ECO routing: detailed_route took 26 minutes and left 0 violations
   ECO round 2 after: slow setup 5.3 ps, hold 9.0 ps, 0 slew and 0 cap violators; fast setup 201.1 ps, hold 1.5 ps, 0 slew and 0 cap violators

Hold at FF went back to +1.5 ps after the second round's routing, where the
repair had left +5.5 ps. We did not trace which path that is.

Sign-off with ``--record`` passed every check at the tile and every check
but one at the top (runs/excerpts/top_eighth_pass.txt)::

   FAIL  clocks       15 of 16 items passed, 482 s
           fail port_skew/func/SS/clk: 0.052089 ns (at most 0.05), u_window_writer.beat_samples[250]$_DFF_P_/CLK at 0.4429, mean 0.495; 7 of 518 port registers over

The window writer's input registers on the west edge are clocked early.
The tree stage brings the port registers to the mean with its placement's
estimates, and the routed ECO moves only late ones, so that seven registers
ended 50 to 52.1 ps ahead of the mean, where the release build's worst was
37.3 ps. The project checks passed on the same build:

==========================================  ===============  ===============
figure                                      release 1.0      eighth pass
==========================================  ===============  ===============
cells (census, without taps and fill)       41,952           41,411
flat setup at SS, func                      +11.8 ps         +5.3 ps
flat hold at FF, func                       +5.5 ps          +1.5 ps
rotator setup (flat)                        +48.7 ps         +23.3 ps
longest bank-to-tile net                    273.37 um        226.12 um
port register farthest from the mean (SS)   37.3 ps          52.1 ps
==========================================  ===============  ===============

The flow went back to 20% at placement (commit 9ca7029), since the margin
change gained 1.3% of the cells and lost the port skew limit, and the
design stays release 1.0's. The two-round ECO stays. Its second round, run
on the release build's ECO result, found nothing to repair and kept the
database unchanged (same bytes as the release's ``5_route.odb``)::

   ECO round 2 before: slow setup 2.1 ps, hold 10.1 ps, 0 slew and 0 cap violators; fast setup 229.1 ps, hold 5.0 ps, 0 slew and 0 cap violators
   ECO round 2: nothing to repair, the first round's result is kept as it is

Failed or not checked:

- Port skew at SS, 52.1 ps against 50 ps on seven west port registers. The
  routed ECO does not yet bring early port registers back to the mean.
- The first ECO round's result was refused by no check of its own, because
  the ECO then checked setup only after routing. It cost one run of the
  stage (33 minutes).
- The release bars were run on the tile only (SIGNOFF PASS, 28 checks).
- The eighth pass's record run wrote its figures in the clone, and they are
  not committed, since the design stays release 1.0's.
