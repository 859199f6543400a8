# Tile view output load

`output_cap.tcl` times one tile view driving one buffer from `scan_out[0]`
(`output_cap.v`), and prints the net's load and the clock-to-output delay.
It was run on the eighth pass's slow tile view, before and after the view
writer set the outputs' capacitance to zero (the tile views record, "Output
capacitance"):

| view | pin capacitance on the net | clock-to-output at scan_out[0] |
| --- | --- | --- |
| as write_timing_model gave it, 10.35 fF on scan_out[0] | 10.71 to 10.85 fF | 243.51 ps |
| outputs at zero | 0.36 to 0.51 fF | 219.67 ps |

The clock is ideal and the port's slew zero, so the delays are the table's
corner values, not the tile's timing at the engine.

# Port check bad views

`port_views_bad.py` runs the view side of the port check (`checks/port_views.tcl`) on copies of the engine's Liberty with one defect each. Each copy is compared with the flat figures and constraints of an earlier run of the check, one mode and corner, and the check must refuse it with the line named in the script. The copies and the logs go into the scratch folder given with `--work`.

    python3 tests/cases/views/port_views_bad.py --reports build/kabru_me/reports --views build/kabru_me/views --work /tmp/port_views_bad

| case | defect | refused by |
| --- | --- | --- |
| `arcs_dropped` | the timing groups of `req_ready` removed | a quantity that only flat timing has |
| `pin_renamed` | `vec_ready` renamed | a port of the netlist that is no pin of the view |
| `output_slower` | 100 ps added to every clock-to-output value of `vec_valid` | the difference, listed among the largest |
