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
