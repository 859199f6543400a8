Release 1.0
===========

The release run builds both levels from a fresh clone with an empty build
folder, on eight threads, and signs them off with the release bars, which
fail any open item and compare the figures with the committed record.

The clone was made at commit 6c9d032 and fast-forwarded twice while the run
went on. The first, to 71cac5f, came while the tile's views were written,
before the top began. The second, to e809b28, came during the top's detailed
routing. Between 6c9d032 and e809b28 the flow's stage inputs changed in one
file, ``flow/top/eco_clock.tcl``, which only the routed ECO reads, and the
ECO started after both. The sign-off runs and the project checks read the
files of e809b28, and ``signoff/pending`` is empty.

Build
-----

``make signoff NUM_CORES=8 "SIGNOFF_ARGS=--release --record"`` built both
levels to GDS and their views, then stopped at each level's sign-off run,
since signoff takes the record and the release bars only in separate runs::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project checks that ``make signoff`` runs after the two sign-off steps
went on and passed (below). The record was then written by ``signoff run
--record`` at each level, committed (the tile's at 1c73646, the top's at
1333817), and the release bars run against it.

The build reproduced the earlier builds bit for bit. Its placed, tree,
global-route, routed and final databases of the top, and the tile's final
database, have the same SHA-1 as those of the seventh pass built from the
sixth pass's routing, and the ECO read the same figures at every step::

   ECO after hold repair: slow setup 7.4 ps, hold 10.1 ps, 0 slew and 0 cap violators; fast setup 229.1 ps, hold 5.5 ps, 0 slew and 0 cap violators
   ECO routing: 65 cells added, 146 nets with changed pins lose their wires
   ECO routing: detailed_route took 30 minutes and left 0 violations
   ECO after: slow setup 2.1 ps, hold 10.1 ps, 0 slew and 0 cap violators; fast setup 229.1 ps, hold 5.0 ps, 0 slew and 0 cap violators

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - tile, synthesis to GDS (detailed routing 17.6 min)
     - 31 min
   * - tile views
     - 4 min
   * - top, synthesis to global route (global placement 18.8 min)
     - 45 min
   * - top detailed routing (peak 23.3 GB)
     - 62 min
   * - top extraction, flavour swap, routed ECO
     - 35 min
   * - top final stage and views
     - 11 min
   * - whole build, clone to views
     - 3 h 11 min

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - excerpt
   * - ``signoff run signoff/kabru_tile.toml --record``
     - SIGNOFF PASS, 27 passed, record written
     - runs/excerpts/release_tile_record.txt
   * - ``signoff run signoff/kabru_tile.toml --release``
     - SIGNOFF PASS, 28 passed
     - runs/excerpts/release_tile.txt
   * - ``signoff run signoff/kabru_me.toml --record``
     - SIGNOFF PASS, 29 passed, record written
     - runs/excerpts/release_me_record.txt
   * - ``signoff run signoff/kabru_me.toml --release``
     - SIGNOFF PASS, 30 passed
     - runs/excerpts/release_me.txt

::

   SIGNOFF PASS kabru_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS kabru_me: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst setup path at SS is still ``u_tile_7/scan_out[0]`` to
``scan_out[28]``, now at +22.2 ps, and the worst hold path at FF is at
+5.5 ps (runs/excerpts/release_me_worst_paths.txt).

Project checks
--------------

``make checks`` on the release build (runs/excerpts/release_checks.txt):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state after reset
     - pass
   * - figures, tile (SS)
     - SLVT 0.13% (35 of 27,138 cells), utilization 58.1%, outline 113.40 x 56.70 um
   * - figures, top (SS)
     - SLVT 0.78% (326 of 41,924 cells), utilization 8.1%, outline 600.00 x 267.30 um, ``clk`` insertion 389.6 to 677.6 ps
   * - cell census at placement, after the tree, at the end
     - 11,220, 15,845 and 16,887 cells added by the flow, none of unknown kind
   * - flat timing, func
     - setup +11.8 ps at SS, hold +5.5 ps at FF, +9.8 ps at TT
   * - flat timing, shift
     - setup +5,095.6 ps at SS, hold +5.5 ps at FF
   * - tile views against flat timing
     - within 4.9 ps at SS and 3.0 ps at FF, 80 paths each
   * - rotator
     - setup +48.7 ps at ``u_tile_4/row_window[31]``, longest bank-to-tile net 273.37 um
   * - scan flush
     - tile 4 chains of 452 to 454 flops, top 37 chains of 177 to 1,033 flops (18,819)

Hand-off
--------

After the sign-off runs the clone was fast-forwarded to d2d237b, and
``make handoff`` ran on the release build. Every flow stage, the tile's views
included, reported up to date. The engine's views were written again by
``flow/top/views.tcl``, with arcs per clock and the 320 ps input limit on
612 inputs at each corner, and both levels were packed with one SDC per
sign-off mode. The read check passed::

   handoff_read: PASS, reports in /var/cache/kabru/rel1/build/handoff/check
   handoff_gds: 20 passed, 0 failed

It reads the hold misses that a host flop clocked at the engine's pin would
have, which doc/integration.rst explains (``req_ready`` -228.1 ps and
``ring_out_ready`` -36.2 ps at FF).

Not checked
-----------

- The release build's GDS files differ from the seventh pass's in their
  bytes (the stream carries its write time). Sign-off's DRC and LVS ran on
  the release build's own GDS.
- The engine's views that ``make signoff`` wrote in the release build were
  those of ``flow/common/views.tcl`` alone, as the Makefile of the run's
  first commits named it. ``make handoff`` replaced them (above). No
  sign-off check reads the engine's own views.


Release 1.1
===========

Release 1.1 is the tenth pass with the port ECO on its engine
(runs/top_ports.rst). The tenth pass's RTL, flow scripts and configurations
are unchanged, and ``make`` builds its databases as before. The ECO is a
scripted stage on the engine's final database, ``make top-ports``, with its
own sign-off configuration, ``signoff/kabru_me_ports.toml``.

Build
-----

``make signoff SIGNOFF_ARGS=--record NUM_CORES=8`` ran in a fresh clone of
commit 1017d1d, with an empty build folder under /var/cache and an empty
HOME, from 20:17 to 02:08 (5 h 50 min) and ended with exit status 0. It built the tile to GDS and its
views, the engine (the tenth pass), the port ECO and the ECO's six views,
signed off all three configurations with the record, and ran every project
check:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - excerpt
   * - ``kabru_tile`` record run, beside the engine's flow
     - SIGNOFF PASS, 27 passed with its goal
     - runs/excerpts/release11_tile_record.txt
   * - ``kabru_me`` record run, beside the port ECO
     - SIGNOFF PASS, 29 passed with its goals
     - runs/excerpts/release11_me_record.txt
   * - ``kabru_me_ports`` record run, beside the ECO's views
     - SIGNOFF PASS, 30 passed with its goals (frozen: 8 of 8)
     - runs/excerpts/release11_ports_record.txt
   * - project checks, three at a time
     - all passed: flat timing in both modes at SS, TT and FF (setup +20.1 ps at SS, hold +0.4 ps at FF); tile views within 2.4 ps; engine views within 1.8 ps at every port; rotator +46.8 ps, 301.61 um; figures; cell census; scan flush of 4 and 37 chains; four-state
     - runs/excerpts/release11_checks.txt

Every record run wrote the figures already committed in runs/signoff.csv,
so the file did not change. The build repeated the earlier ones bit for
bit: the tile's, the engine's and the ECO's final databases and the ECO's
six Liberty views have the same bytes as those of the runs below, and the ECO selected the same 127 ports and added
the same 131 cells::

   ports ECO: 127 ports selected, listed in ports_eco_selected.tsv
   ports ECO round 1: 130 cells added, 257 nets with changed pins lose their wires
   ports ECO round 2: 1 pins over the slew limit get a buffer halfway along their nets
   ports ECO round 2: 1 cells added, 2 nets with changed pins lose their wires

The release bars ran on the same build, each in its own output folder so
that the record runs' reports stayed in place. The tile's ran beside the
engine's flow, and the engine's and the ECO's beside the checks, on six
threads each:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - excerpt
   * - ``signoff run signoff/kabru_tile.toml --release``
     - SIGNOFF PASS, 28 passed
     - runs/excerpts/release11_tile_release.txt
   * - ``signoff run signoff/kabru_me.toml --release``
     - SIGNOFF PASS, 30 passed
     - runs/excerpts/release11_me_release.txt
   * - ``signoff run signoff/kabru_me_ports.toml --release``
     - SIGNOFF PASS, 31 passed
     - runs/excerpts/release11_ports_release.txt

``make handoff`` then ran on the same build (4 min), with the built stages
marked old (make -o), as ``make signoff`` does. It packed the tile and the
ECO's engine with its six Liberty files, and its read and GDS checks passed,
21 items, with the same slacks as on the earlier pack (runs/excerpts/release11_handoff.txt).

Earlier runs
------------

The runs below were made in a clone that holds the tenth pass's build,
moved forward to each commit named, and not from a fresh clone. The
stamps of every tile and engine stage matched at each commit, so no stage
of the tenth pass ran again.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - verdict
     - excerpt
   * - ``make top-ports-signoff SIGNOFF_ARGS=--record``
     - cb5f08c
     - SIGNOFF PASS, 30 passed with the goals, record written
     - runs/excerpts/top_ports_signoff.txt
   * - ``signoff run signoff/kabru_me_ports.toml --release``
     - 2dfa574
     - SIGNOFF PASS, 31 passed
     - runs/excerpts/top_ports_release.txt
   * - the engine's checks on the ECO: flat timing, rotator, figures, scan flush
     - cb5f08c
     - all pass
     - runs/excerpts/top_ports_checks.txt
   * - the tile views against flat timing on the ECO, both modes, SS, TT and FF
     - f37ed37
     - pass, within 2.4 ps
     - runs/excerpts/top_ports_tile_views.txt
   * - the port view check on the ECO's views, both modes, SS, TT and FF
     - 96445f6
     - pass, within 1.8 ps (the tenth pass's views fail, the check's bad input)
     - runs/excerpts/top_ports_view_check.txt
   * - ``signoff run signoff/kabru_me.toml --release``, the engine's own configuration with its shared part in ``signoff/kabru_me_common.toml``
     - 2dfa574
     - SIGNOFF PASS, 30 passed
     - runs/excerpts/top_tenth_pass_release_common.txt
   * - ``make top-ports-views``, the six views side by side
     - e9b800f
     - written in 34 minutes, equal byte for byte to the views above
     - runs/top_ports.rst, "View check"
   * - ``make handoff-pack``
     - 96445f6
     - read check and GDS check pass (21 items)
     - runs/excerpts/top_ports_handoff.txt

::

   SIGNOFF PASS kabru_me_ports: 31 passed; not applicable: antenna, rebuilt, faults

Not done
--------

- CI was run by hand last on a fresh clone of 0db8a25 (12 of 12 steps in
  1,139 s, with sign-off and view runs beside it), not on 1017d1d.
- The layout picture in the README is of the tenth pass's engine. No
  picture of the ECO was drawn; it differs by 131 cells.

