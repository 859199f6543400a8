# Hand-off read check cases

`kabru_me_host.v` puts the engine between a launch and a capture flop of each of its clocks, and `kabru_me_host.sdc` clocks them. The read check (`make handoff-check`) links this netlist against the engine's abstract and Liberty and reports a path into and out of the engine in each sign-off mode at each corner, with that mode's Liberty.

`bad_inputs.py` runs the check on a pack that must pass and then on copies of it with one defect each, which the check must refuse with the line named in the script. The copies and the check's logs go into the scratch folder given with `--work`, and nothing is kept here. The check's own logs go to that folder's `build`, so the run never writes into the project's build folder.

    python3 tests/cases/handoff/bad_inputs.py --good build/handoff --work /tmp/handoff_bad

| case | defect | refused by |
| --- | --- | --- |
| `lef_pin_renamed` | `vec_ready` renamed in the engine's LEF | the OpenROAD read, LEF pins against the Liberty |
| `lef_pin_moved` | `clk` moved 2 um along the edge in the LEF | the GDS read, pin labels against LEF shapes |
| `lef_size` | LEF SIZE 600 BY 266.4 | the GDS read, bounding box against SIZE |
| `gds_top_cell` | the GDS's top cell renamed | the GDS read, top cell name |
| `sdc_mode` | `scan_en` held high in the func SDC | the SDC check of the mode's case analysis |
| `spef_missing` | the tile's SPEF removed | the file check |
| `liberty_cut` | the engine's shift-mode TT Liberty cut in half | the OpenROAD read, which stops on the parse error |
| `liberty_mode_missing` | the engine's shift-mode FF Liberty removed | the file check |
| `liberty_by_corner` | a `kabru_me_slow.lib` left beside the engine's Liberty by mode | the file check, which allows no Liberty by corner alone beside it |
