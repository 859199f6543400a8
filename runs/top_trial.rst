Top trial placement
===================

We placed ``kabru_me`` at full size with ``make top-place NUM_CORES=4`` and
``make top-report NUM_CORES=4``. Synthesis gave 35,490 standard cells (3,854
flops, 41 clock gates) plus eight tiles and twenty SRAMs. The slack figures
are the flow's own, at the slow corner, without a clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - tile views
     - tile-bus channels (um)
     - WNS / TNS (ps)
     - overflow
     - wires across the inner bank column
   * - A
     - provisional, 125.3 x 62.6 um
     - 23.1
     - -667 / not kept
     - 0
     - 
   * - B
     - routed tile, 113.4 x 56.7 um
     - 29.1
     - -308 / -18,529
     - 0
     - 2,057 nets
   * - C
     - routed tile
     - 23.0 (die 255.15 um high)
     - -236 / -14,695
     - 0
     - 2,251 wires
   * - D
     - routed tile
     - 29.1
     - -299 / -15,803
     - 0
     - 2,182 wires

Run A was timed against provisional tile views whose outputs had a
clock-to-output of about -2.5 ns, so its slack says nothing of the design.

Congestion
----------

Global route found no overflow in any run. With 23 um channels (run C) about
2,250 wires crossed the bank column next to the rotator, 85% of the tracks
estimated in Floorplan and clocking (section Rotator cut), and the congestion
map was near full in
the rotator column and at the mouths of the tile-bus channels. With 29.1 um
channels (run D) the cut carried about 2,180 wires, 71% of its tracks. The
hotspot inside the rotator column did not move, since it comes from the
column's own cell density. We kept 29.1 um channels and a 600 x 267.3 um
die. Total global-route usage in run D was 16.5%, and 23.5% on M6.

The congestion pictures are in the build folder only, since at full
resolution each is 1.5 MB. ``top_floorplan.png`` shows the macros and pins.

Timing
------

Every failing path of run D starts at ``win_tvalid`` and ends at
``u_window_writer.win_tready`` (-299 ps) or ``u_search_control.waiting_tag``
(-258 ps). After the 400 ps input budget, about 270 ps of buffered wire from
the west edge and seven levels of logic do not fit in the period. The cause is
in the RTL: ``win_tvalid`` feeds control logic before any register, and must
be registered at the west edge first. Run C also showed paths into the
in-flight queue head and the vector queue.

Failed or not run
-----------------

- The shared flop swap stopped at the SRAMs, which odb reports as sequential,
  and the shared stitcher numbers chains from 0. The top has its own versions
  that skip macros, fill chains 32 to 36 and keep synchroniser first stages
  off a chain's end.
- Detailed placement failed (DPL-0036) with 40% partial blockages over the
  bank-pair channels, which it treated as hard. The blockages were removed,
  and the room for hold buffers now rests on the 0.50 placement density.
- pdngen warns 122 times each of PDN-0110 and PDN-0195 where an M5 strap runs
  along an SRAM edge.

The clock tree, hold repair, routing, IR drop and DRC were not run.
