Top outline
===========

The floorplan sets the top's outline. We measured it on the routed
database with ``checks/design_figures.tcl`` (``make top-figures``) for the
limits to take up at RTL freeze, and the third and fourth passes measured the
same.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - width
     - 600.00 um
   * - height
     - 267.30 um
   * - die area
     - 160,380 um2
   * - core area (sign-off run)
     - 158,510 um2
   * - standard-cell utilization, fourth pass
     - 8.2%
