Tile trial synthesis and placement
==================================

These are the first runs of ``kabru_tile`` at full size, at 1.0 ns with
scan flops and the RTL's clock gates in. They went through global route with
``make tile-grt NUM_CORES=8`` on the commit that added the tile flow.

Lane count
----------

Trial synthesis of the tile alone, before the flow, gave these counts.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells (plain Yosys and ABC)
     - cells (ORFS-style mapping)
   * - 8
     - 18,329
     - 25,274
   * - 4
     - 9,309
     - 13,055

The ORFS-style figure at eight lanes is nearest the 24,000-cell estimate,
so LANES stays at 8 and the block period at 64 cycles. The flow's own
synthesis later gave 26,805 cells (3,280 um2, 1,814 flops).

Outline
-------

The first outline (A) was sized with 30% growth over the synthesised area,
which gave a 123.1 x 60.5 um core. Growth was only 7.7%, so the tile ended
at 47.5% after global route, well under the 58% target.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - area (um2)
     - change
   * - synthesis
     - 26,805
     - 3,280.2
     - 
   * - scan swap
     - 26,808
     - 3,412.6
     - +4.0%
   * - placement (812 taps aside)
     - 25,852
     - 3,348.3
     - -1.9%
   * - clock tree and hold repair
     - 27,245
     - 3,508.4
     - +4.8%
   * - global route
     - 27,285
     - 3,511.5
     - +0.1%

The synthesis buffers (2,337) are removed at placement, so the net growth
is 7.8%. The second outline (B) is sized from it: 3,280 x 1.08 / 0.58 gives
a core of 6,108 um2, which at 2:1 with a 1.08 um margin is 202 rows by
2,060 sites (111.24 x 54.54 um) in a 113.40 x 56.70 um die. An even row count
puts VSS on both boundary rails, so the mirrored copies match the upright
ones. Outline B placed at 55.6% and reached 58.3% after global route.

Timing
------

Setup is met at every stage with the flow's timing, and the margin left
after global route is small (+0.98 ps).

- After placement the worst path is ``row_reference[112]`` into a lane's
  absolute difference, partly an SDFHx1 output driving ten loads at 259 ps
  of slew.
- After global route it is ``reference_excluded[2]`` through the penalty
  select into the carry-save tree (``g_lane[1].u_lane.row_carry[6]``).
- The clock tree has about 265 ps of insertion at the slow corner and 160 ps
  at the fast one. The clock gates are clocked about 180 ps before the flops.
- The reset into the five clock-gate enables has +5.0 ps after global route,
  because the gates are clocked early.

Global route found no overflow (M2 56.6%, M3 47.4%, M4 22.1%). SLVT is 0 at
placement and 34 cells (0.12%) after global route.

Failed or not run
-----------------

- The first synthesis put 35% of the cells in SLVT, because ABC takes it
  wherever it is no larger. Synthesis now maps without SLVT, and repair may
  still use it.
- ``swapMaster`` refuses DFFHQN to SDFH (ODB-0045, a different pin count),
  so the swap script rebuilds each flop under its own name.
- ``scan_en`` missed by up to 35 ps at 1 ns in the flow, where it has no
  case analysis. The flow SDC gives paths from it ten cycles, which sign-off
  does not see, since its modes set ``scan_en`` by case analysis.

Detailed route, sign-off and IR drop were not run.

The routed tile is in runs/tile_final.png.
