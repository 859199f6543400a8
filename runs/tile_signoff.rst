Tile sign-off, first full runs
==============================

We ran ``signoff run signoff/kabru_tile.toml -j 8 --out
build/signoff/kabru_tile`` on the routed tile (``make tile-final``) three
times. The second run was stopped by hand because its bench build had not
finished in 60 minutes while the bench was being edited, and is not counted.

The first run failed on slack, sdc, mutants and record. The slack and sdc
failures were these.

- ``hold/func/FF: -0.002063 ns, in_window[22] to row_window[22]$_DFF_P_/D;
  3 of 3633 endpoints miss``. The input flops hang on a branch about 25 ps
  later than the mean arrival, so with a 0 ps minimum input delay only about
  35 ps of data path is left. Global route had repaired hold with 10 ps to
  spare and detailed routing took about 12 ps of it. The global-route repair
  now keeps 20 ps (``flow/tile/global_route.tcl``), at the cost of 606 hold
  buffers and 1.2% of cell area.
- ``input_delay/shift ... no [[timing.port]] gives input_ns``. The shift
  mode had no port entry in the configuration. It now has the functional
  shares of its 10 ns period, as its SDC already set.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 3
   * - setup slack at SS (ps)
     - +15.3
     - +5.2
   * - hold slack at FF (ps)
     - -2.1
     - +7.9
   * - cell area (um2)
     - 3,511.5
     - 3,552.7
   * - utilization
     - 
     - 58.9%
   * - IR drop, VDD and VSS
     - 
     - 0.68%, 0.66%
   * - power at TT on the workload (mW)
     - 9.14
     - 9.21
   * - clock slew at TT (ps)
     - 
     - 40.6
   * - port register skew at FF (ps)
     - 
     - 16.5

Run 3 passes every check but two. Mutants caught 25 of 30 on the tile's own
draw (26 needed), with survivors in the carry-save tree, the penalty select,
one exclusion flag and the clock-gate enables. Record fails because no run
has been recorded yet. Both stand in signoff/pending.

The views written from this database state a clock insertion of 190 to
256 ps at the slow corner, 146 to 197 ps at the typical one and 121 to 169 ps
at the fast one. The top's tree must be balanced to it.

The IR run is fed at 36 points a net on the nine M6 strap pairs, every third
landing of the top's M7 straps (32.4 um apart). That pitch is an assumption
until the top grid is final.
