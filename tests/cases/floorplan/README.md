# Top floorplan check cases

`bad_inputs.py` runs the top's floorplan check (`flow/top/check_floorplan.tcl`) on a database after pin placement that must pass, and then on copies of it with one defect each, which the check must refuse with the line named in the script. The copies are written by OpenROAD into the scratch folder given with `--work`, with the logs, and nothing is kept here.

    python3 tests/cases/floorplan/bad_inputs.py --good build/kabru_me/results/3_2_place_iop.odb --work /tmp/floorplan_bad

| case | defect | refused by |
| --- | --- | --- |
| `tile_turned` | `u_tile_5` of the north row turned from MX to R0 | tile orientation |
| `bank_not_mirrored` | bank 3 of set 0 turned from MY to R0 | bank pairs |
| `macro_in_column` | vector field 2 moved to x = 292 um, inside the rotator column | rotator column |
| `channel_widened` | `u_tile_3` moved 1 um east, so its channel is 12.88 um | tile channels |
| `pin_wrong_edge` | `win_tvalid` moved to the east edge | pin sides |
| `pin_low_layer` | `scan_en` moved to M1 | pin layers |
| `routing_raised` | `MAX_ROUTING_LAYER` set to M8 in a configuration that includes the top's | routing layers |
