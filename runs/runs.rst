Runs
====

Each row is one run of the flow on the full design, named by its record.
Slack figures are the flow's own, at the slow corner for setup and the fast
corner for hold, unless the row says sign-off. Areas are standard-cell area
without taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile_trial, outline A
     - kabru_tile
     - global route
     - not kept
     - 
     - 
     - 0
     - not run
     - 3,511 (47.5% of 7,352)
   * - tile_trial, outline B
     - kabru_tile
     - placement
     - +81.2
     - 0
     - +4.7
     - 
     - 
     - 3,348
   * - tile_trial, outline B
     - kabru_tile
     - clock tree
     - +2.1
     - 0
     - +9.6
     - 
     - 
     - 3,508
   * - tile_trial, outline B
     - kabru_tile
     - global route
     - +0.98
     - 0
     - +10.0
     - 0
     - not run
     - 3,512
   * - tile_signoff, run 1
     - kabru_tile
     - sign-off
     - +15.3
     - 0
     - -2.1
     - 0
     - 0
     - 3,512
   * - tile_signoff, run 3
     - kabru_tile
     - sign-off
     - +5.2
     - 0
     - +7.9
     - 0
     - 0
     - 3,553
   * - top_trial, run B
     - kabru_me
     - placement and global route
     - -308
     - -18,529
     - not run
     - 0
     - not run
     - 
   * - top_trial, run C
     - kabru_me
     - placement and global route
     - -236
     - -14,695
     - not run
     - 0
     - not run
     - 
   * - top_trial, run D
     - kabru_me
     - placement and global route
     - -299
     - -15,803
     - not run
     - 0
     - not run
     - 
   * - top_closure, run E
     - kabru_me
     - placement
     - -106
     - -8,046
     - not run
     - not run
     - not run
     - 
   * - top_closure, run F
     - kabru_me
     - placement
     - -587
     - -6,638
     - not run
     - not run
     - not run
     - 
   * - top_closure, run G
     - kabru_me
     - placement
     - -192
     - -3,338
     - not run
     - not run
     - not run
     - 
   * - top_closure, run H
     - kabru_me
     - placement
     - -218
     - -6,193
     - not run
     - not run
     - not run
     - 
   * - top_closure, run I
     - kabru_me
     - placement
     - -185
     - -2,926
     - not run
     - not run
     - not run
     - 
   * - top_closure, run C3
     - kabru_me
     - clock tree, setup repair only
     - -275
     - -49,954
     - -306
     - 
     - 
     - 
   * - top_closure, first pass
     - kabru_me
     - global route
     - -302
     - -60,231
     - 2,363 endpoints
     - 0
     - not run
     - 
   * - top_closure, first pass
     - kabru_me
     - detailed route and GDS
     - -214.8
     - -40,097
     - 2,496 endpoints
     - 0
     - 10 (router)
     - 

   * - top_closure, second pass
     - kabru_me
     - placement (ideal clocks)
     - -19.7
     - -20
     - 
     - 
     - 
     - 
   * - top_closure, second pass
     - kabru_me
     - clock tree, setup and hold repair
     - +0.5
     - 0
     - -0.6
     - 
     - 
     - 
   * - top_closure, second pass
     - kabru_me
     - global route, setup and hold repair
     - +0.06
     - 0
     - +6.0
     - 0
     - 
     - 
   * - top_closure, second pass
     - kabru_me
     - detailed route and GDS (sign-off)
     - -47.3
     - -620
     - -8.2
     - 0
     - deck clean; 1 router marker
     - 6,108
   * - top_closure, third pass
     - kabru_me
     - detailed route and GDS (flow timing, no sign-off)
     - -49.1
     - -348
     - 
     - 0
     - 1 (router)
     - 
   * - top_closure, third pass
     - kabru_me
     - sign-off run (runs/excerpts/top_third_pass.txt)
     - -49.1 (sign-off)
     - -322
     - -8.7 (sign-off)
     - 0
     - deck clean; 2 routing-rule markers
     - 
   * - top_closure, routed ECO on the third pass
     - kabru_me
     - ECO edits and repair; its detailed route stopped
     - +6.9 (estimate)
     - 0
     - +4.3 (estimate)
     - 
     - not run
     - 
   * - top_closure, fourth pass
     - kabru_me
     - clock tree; global route's hold repair stopped at -113.4 ps
     - +1.0
     - 0
     - +1.0
     - 
     - 
     - 
   * - top_closure, fourth pass, clock on M5 to M7
     - kabru_me
     - global route and repair
     - +0.06
     - 0
     - -9.98
     - 0
     - 
     - 
   * - top_closure, fourth pass
     - kabru_me
     - detailed route (no violation) and GDS
     - 
     - 
     - 
     - 0
     - 0 (router)
     - 
   * - top_closure, fourth pass
     - kabru_me
     - sign-off run (runs/excerpts/top_fourth_pass.txt)
     - -373.3 (sign-off)
     - -3,338
     - -42.5 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,890
   * - top_closure, routed ECO on the fourth pass
     - kabru_me
     - ECO with full reroute, extracted
     - -402.7
     - -47,782
     - -39.0
     - 
     - 0 (router)
     - 
   * - top_closure, fifth pass
     - kabru_me
     - global route and repair, before the slew limit on tile pins
     - +0.46
     - 0
     - -5.3
     - 0
     - 
     - 
   * - top_closure, fifth pass, slew limit on every pin
     - kabru_me
     - global route and repair
     - +0.46
     - 0
     - +6.48
     - 0
     - 
     - 
   * - top_closure, fifth pass
     - kabru_me
     - detailed route (1 violation) and GDS, flow's final report
     - -59.9
     - -524
     - -25.6
     - 0
     - 1 (router)
     - 
   * - top_closure, fifth pass
     - kabru_me
     - sign-off run (runs/excerpts/top_fifth_pass.txt)
     - -59.9 (sign-off)
     - -525
     - -26.1 (sign-off)
     - 0
     - deck clean; 1 routing marker (M2 spacing)
     - 6,272
   * - top_closure, routed ECO on the fifth pass
     - kabru_me
     - ECO repair on extracted wires, then a full reroute, extracted
     - -54.7
     - -331
     - -20.4
     - 
     - 0 (router)
     - 
   * - top_closure, flavour swap on the fifth pass
     - kabru_me
     - flavour swap on the routed database, extracted
     - +0.8
     - 0
     - -12.0
     - 
     - 
     - 
   * - top_closure, flavour swap on the fifth pass
     - kabru_me
     - sign-off run (runs/excerpts/top_fifth_pass_vt.txt)
     - +0.8 (sign-off)
     - 0
     - -12.4 (sign-off)
     - 0
     - deck clean; 1 routing marker (M2 spacing)
     - 6,272
   * - tile_views, tile rebuilt on the new input budget
     - kabru_tile
     - sign-off run (runs/excerpts/tile_signoff.txt)
     - +11.8 (sign-off)
     - 0
     - +15.5 (sign-off)
     - 0
     - deck clean
     - 3,503
   * - top_closure, sixth pass
     - kabru_me
     - global route
     - +0.1
     - 0
     - +15.0 (margin)
     - 0
     - 
     - 
   * - top_closure, sixth pass
     - kabru_me
     - flavour swap on the routed database, extracted
     - +14.9
     - 0
     - -5.3
     - 0
     - 0 (router)
     - 
   * - top_closure, sixth pass
     - kabru_me
     - sign-off run after the swap, before the ECO (runs/excerpts/top_sixth_pass_vt.txt)
     - -9.6 (sign-off)
     - -9.6
     - -1.8 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,816
   * - top_closure, sixth pass
     - kabru_me
     - routed ECO, extracted
     - +13.9
     - 0
     - +4.9
     - 0
     - 0 (router)
     - 
   * - top_closure, sixth pass
     - kabru_me
     - sign-off run through the ECO (runs/excerpts/top_sixth_pass_eco_patches.txt)
     - -10.5 (sign-off, port path)
     - -10.5
     - +5.5 (sign-off)
     - 0
     - fails: the ECO's dropped patches (about 9,200 routing markers)
     - 5,827
   * - top_closure, sixth pass
     - kabru_me
     - sign-off run through the ECO, database written before extraction (runs/excerpts/top_sixth_pass.txt)
     - -10.5 (sign-off, port path)
     - -10.5
     - +5.5 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,827
   * - top_closure, seventh pass
     - kabru_me
     - routed ECO with the clock edits, extracted (runs/excerpts/top_seventh_pass_eco.txt)
     - +2.1
     - 0
     - +5.0
     - 0
     - 0 (router)
     - 
   * - top_closure, seventh pass
     - kabru_me
     - sign-off run through the ECO, no pending row (runs/excerpts/top_seventh_pass.txt)
     - +22.2 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,827
   * - release
     - kabru_tile
     - fresh clone to GDS, sign-off with the release bars (runs/excerpts/release_tile.txt)
     - +11.8 (sign-off)
     - 0
     - +15.5 (sign-off)
     - 0
     - deck clean; no routing marker
     - 3,503
   * - release
     - kabru_me
     - fresh clone to GDS through the routed ECO, sign-off record run (runs/excerpts/release_me_record.txt)
     - +22.2 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,827
   * - top_closure, eighth pass
     - kabru_me
     - fresh clone to GDS with 10% slew margin at placement and the two-round ECO, sign-off record run, port skew missed (runs/excerpts/top_eighth_pass.txt)
     - +5.3 (sign-off)
     - 0
     - +1.5 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,769
   * - top_closure, ninth pass
     - kabru_tile
     - fresh clone to GDS (the release build's databases), sign-off with the release bars (runs/excerpts/top_ninth_pass_tile_release.txt)
     - +11.8 (sign-off)
     - 0
     - +15.5 (sign-off)
     - 0
     - deck clean; no routing marker
     - 3,503
   * - top_closure, ninth pass
     - kabru_me
     - fresh clone to GDS with 10% slew margin at placement, fixed tile views and the two-round ECO, sign-off record run (runs/excerpts/top_ninth_pass.txt)
     - +7.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,803
   * - top_closure, tenth pass
     - kabru_tile
     - one make signoff from a fresh clone at cfc689c, with the clock entry buffer; sign-off record run, then the release bars (runs/excerpts/top_tenth_pass_tile.txt, top_tenth_pass_tile_release.txt)
     - +20.1 (sign-off)
     - 0
     - +15.2 (sign-off)
     - 0
     - deck clean; no routing marker
     - 3,503
   * - top_closure, tenth pass
     - kabru_me
     - the same make signoff: GDS, sign-off record run and every project check passed, then the release bars (runs/excerpts/top_tenth_pass.txt, top_tenth_pass_checks.txt, top_tenth_pass_release.txt)
     - +20.5 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,762
   * - top_ports, round 1
     - kabru_me
     - port ECO on the tenth pass's final database: 127 port buffers and 3 slew buffers, 257 nets routed again; one pin over the slew limit after extraction
     - +20.5
     - 0
     - +0.4
     - 0
     - 0 router violations
     - 
   * - top_ports, round 2
     - kabru_me
     - one buffer halfway along the net over the slew limit, 2 nets routed again, then the flow's final stage and GDS; sign-off record run (runs/excerpts/top_ports_signoff.txt)
     - +20.5 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,778
   * - release 1.1
     - kabru_tile
     - one make signoff from a fresh clone at 1017d1d: GDS and views, sign-off record run, then the release bars (runs/excerpts/release11_tile_record.txt, release11_tile_release.txt)
     - +20.1 (sign-off)
     - 0
     - +15.2 (sign-off)
     - 0
     - deck clean; no routing marker
     - 3,503
   * - release 1.1
     - kabru_me
     - the same make signoff: the tenth pass's engine again, byte for byte, sign-off record run, then the release bars (runs/excerpts/release11_me_record.txt, release11_me_release.txt)
     - +20.5 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,762
   * - release 1.1, port ECO
     - kabru_me
     - the same make signoff: the port ECO and its six views, byte for byte as before, sign-off record run with its goals, every project check, then the release bars (runs/excerpts/release11_ports_record.txt, release11_checks.txt, release11_ports_release.txt)
     - +20.5 (sign-off)
     - 0
     - +0.4 (sign-off)
     - 0
     - deck clean; no routing marker
     - 5,778
