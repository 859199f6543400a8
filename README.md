# Kabru-ME

Kabru-ME is the HDR motion-estimation engine of a phone camera processor. It
aligns each exposure bracket to the reference frame by a coarse-to-fine block
search over a three-level luma pyramid, with 16x16 blocks and offsets of -8 to
+7 around four times the parent's vector. It is an ASAP7 hard macro at 1.0 GHz
with eight copies of one hardened search tile (`kabru_tile`) beside a central
spine of twenty SRAMs, the rotator, the reduction and the control
(`kabru_me`).

![routed engine, sixth pass](runs/top_final.png)

The design is **not signed off**. The tile signs off: a full run of
`signoff` on the rebuilt tile gives SIGNOFF PASS with 28 checks, with the
flow inputs of commit "Floorplan and budgets: macro edges beside the track
grid, slew limit on the design, tile inputs' minimum delay"
(runs/excerpts/tile_signoff.txt).

The top's latest full sign-off run is on its sixth pass, through the routed
ECO, with the flow inputs of commit "ECO writes its database before
extraction" (runs/excerpts/top_sixth_pass.txt). The verdict is SIGNOFF
OPEN: 27 checks pass, among them routing with no marker, DRC, LVS, IR
drop, power, the bench, coverage, mutants, equivalence and data slew, and
hold is met at every corner. Two items stay open under pending rows: setup
-10.5 ps at SS on one output port path (u_tile_7's scan output to
scan_out[28]), while every register-to-register path meets setup, and the
clocks, with one port register 66.1 ps from the mean at SS and three clock
pins over 60 ps at TT (worst 130.2 ps). The project's own checks pass on
the same pass: flat timing at every mode and corner (func setup +11.8 ps at
SS, hold +5.5 ps at FF), the tile views against flat timing (within
4.9 ps), the rotator (+48.7 ps), the scan flush of every chain and the
figures. They ran on the ECO's first database. The second run added the
same 63 cells and read the same slacks in its own session, but routed its
138 nets again, and the checks were not repeated on it.

A seventh pass is under way. Its routed ECO times the scan outputs as
sign-off's func mode does, gives far clock sinks a buffer of their own and
feeds a late port register's repeater chain one tree stage earlier
(flow/top/eco_clock.tcl). The two pending rows above are taken out of
`signoff/pending` for the release run, which decides them; until its
figures stand here, both items are open as the sixth pass left them.

The sixth pass fixed four causes found in the fifth: the tile's views read up
to 44.4 ps kinder than flat timing (runs/tile_views.rst), the tile hold
buffered every input because its inputs were budgeted to change at its own
clock edge, the top's clock tree clocked the read registers 191 ps after the
tiles' flops, and the bank macros' west edges stood where the router could
place a via too close to them. Detailed routing ended with no violation,
and the routed ECO, now in the chain to the final stage, repaired the last
hold endpoint and 16 slew pins and routed only its 138 changed nets again.
runs/top_closure.rst has the record of each pass.

The hand-off views in `build/handoff` are still those of the fifth pass;
`make handoff` was not run on the sixth.
RTL is frozen at commit "Top: per-bank select copies, a reference-row
register". Its one later change, the rotator's copy buffers, answers the
rtl check's report on the third pass. Any further change needs a reason
from a report, a review or a failing test, and coverage runs in CI.

| target | specification | measured | source |
|---|---|---|---|
| block period | 64 cycles | 64 | bench workload run (sign-off run on the sixth pass) |
| vector latency | at most 80, fixed | 78, spread 0 | same run |
| results against the reference model | bit-exact | 12 of 12 bench runs pass, RTL and final netlist | same run (bench, gatesim) |
| RTL coverage | 90% lines and branches | 99.2% lines, 98.7% branches | same run |
| mutants | 85% and 70% | top 28 of 30 and 18 of 20 (survivors 3, 16, 100, 106); tile 30 of 30 (its own modules) | sign-off run on the sixth pass; tile sign-off run (runs/mutants.rst) |
| tile cells | about 24,000 | 26,805 after synthesis, 27,138 placed | tile sign-off run |
| top own cells | about 20,000 | 29,485 after synthesis, 41,859 placed | sign-off run on the sixth pass |
| tile utilization | 58% | 58.1% routed | checks/design_figures.tcl on the rebuilt tile |
| tile setup at SS, hold at FF | 0 ps or better | +11.8 ps, +15.5 ps | tile sign-off run |
| tile IR drop, DRC, LVS, routing | 1%, clean | pass | tile sign-off run |
| tile power, workload bracket | reported | 10.11 mW | tile sign-off run |
| top placed WNS (slow corner, ideal clocks) | about -50 ps or better | -19.7 ps | second pass, 3_detailed_place report |
| top setup at SS | 0 ps or better | -10.5 ps on one output port path (u_tile_7 scan output to scan_out[28]); register paths and TT, FF met | sign-off run on the sixth pass |
| top hold at FF and TT | 0 ps or better | met at every corner | same run |
| top clocks: port registers within 50 ps of the mean, clock-pin slew 60 ps at TT | sign-off check | 1 of 518 port registers off at SS (66.1 ps, u_reduction.pair_cost_q[10]); 3 of 4,307 pins over (worst 130.2 ps) | same run |
| top data slew | 320 ps at SS | met at every corner | same run |
| top IR drop | 2% | 1.60% | same run |
| top DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | same run |
| top routing | no marker | none | same run |
| top equivalence to synthesis, RTL comparison | proved | both pass | same run |
| top power, workload bracket | reported | 198.3 mW (tiles at 10.11 mW each) | same run |
| top outline | from the floorplan | 600.00 x 267.30 um (160,380 um2), 8.1% standard-cell utilization | checks/design_figures.tcl on the sixth pass |
| top clock insertion (clk, SS) | balanced | 389.6 to 678.1 ps | same script |
| SLVT share | at most 25% per level | tile 0.13% (35 of 27,138 cells); top 0.78% (325 of 41,922) | same script |
| flat timing across the hierarchy | 0 ps or better | pass at every mode and corner: func setup +11.8 ps at SS, hold +5.5 ps at FF | checks/flat_timing.tcl on the sixth pass |
| tile views against flat timing | within 5 ps | 4.9 ps at SS, 3.0 ps at FF, 80 paths each | checks/view_correlation.tcl on the sixth pass |
| rotator | reported | worst setup +48.7 ps (flat, into u_tile_4), longest bank-to-tile net 273.29 um | checks/rotator.tcl on the sixth pass |
| scan flush | every chain shifts | tile 4 chains of 452 to 454 flops; top 37 chains of 177 to 1,033 flops (18,819), routed | checks/scan_flush.py on the rebuilt tile and the sixth pass |
| four-state check after reset | no unknown control output | pass | checks/four_state.py |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model in Python |
| `tests/` | generated cases (`tests/cases/`) with their generator and check |
| `checks/` | the project's own checks, beside sign-off |
| `flow/` | constraints and OpenROAD-flow-scripts hooks for each level |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command, which is the project's sign-off
(only SIGNOFF PASS is signed off), and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD and its `sta`,
Verilator, Icarus Verilog and Python 3.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, which is the project's test command |
| `python3 tests/check_cases.py` | regenerates the cases and compares them with the committed ones |
| `make tile-place`, `make tile-grt`, `make tile-route` | the tile's flow up to that stage |
| `make top-synth`, `make top-place`, `make top-final` | the top's flow up to that stage |
| `make top-vt` | the flavour swap on the routed top, after the extraction that names its nets apart from its cells |
| `make top-eco` | the routed ECO on the swapped top: hold, slew and capacitance repaired on extracted wires, only its changed nets routed again; its result is the routed database for the final stage |
| `make tile-route-picture`, `make top-route-picture` | a picture of each routed level |
| `make checks` | the project's own checks (flat timing, the tile views against flat timing, rotator, figures, scan flush, four-state) |
| `make internal-checks` | the bench with checks bound inside the design; `make internal-checks-mutants` adds the top's mutant survivors |
| `make signoff` | both levels from a clean checkout to GDS, their views, `signoff` at both levels and the checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `signoff run signoff/kabru_me.toml --only lock,design,bench` | the bench on the RTL |

`build/` holds every result and may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Open items

What is not met stands in `signoff/pending`, one row each with its figure.
Besides those rows:

- Top mutant 106 (the search control's second waiting entry) survives, and
  `make internal-checks-mutants` fails on it, a listed miss. The twelve
  bench runs never fill that entry, which the specification's block
  schedule rules out; this is shown by simulation, not proved. The other
  three survivors are caught by the checks bound inside the design
  (runs/mutants.rst).
- The internal checks cover the read-path gates and the macro enables. The
  clock gates of the window writer, the queues, the reduction, the tiles
  and the ring node are not checked in reset.
- The routed ECO stops at any router violation it leaves and at any
  setup miss that it made worse. When the router stops on a pin without
  access (DRT-1231), the stage runs once more in a new session with that
  pin's net added, which costs about 25 minutes.
- The tile's inputs are budgeted to change no earlier than 30 ps after its
  own mean clock arrival. The top's tree meets that at SS and clocks the
  read registers 14 ps and 25 ps earlier than zero skew at TT and FF, so the
  rotator's hold there rests on the clock-to-output time and wires, which
  sign-off times against the tile's views.
- The tile views are compared with flat timing on the 20 worst paths of
  each group at SS and FF, in func mode only (runs/tile_views.rst).
- The clock tree's buffers and their output nets are created under one
  name. The extraction step renames the nets, since the timer otherwise
  drops their wires from the SPEF; the tree step itself still makes them so.
