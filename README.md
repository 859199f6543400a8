# Kabru-ME

Kabru-ME is the HDR motion-estimation engine of a phone camera processor. It
aligns each exposure bracket to the reference frame by a coarse-to-fine block
search over a three-level luma pyramid, with 16x16 blocks and offsets of -8 to
+7 around four times the parent's vector. It is an ASAP7 hard macro at 1.0 GHz
with eight copies of one hardened search tile (`kabru_tile`) beside a central
spine of twenty SRAMs, the rotator, the reduction and the control
(`kabru_me`).

![routed engine, ninth pass](runs/top_final.png)

The design is **signed off** at both levels on the ninth pass. A fresh
clone with an empty build folder, made at commit 21baa1d ("Routed ECO: early
port registers get a clock buffer of their own") with the tile view fix of
049d962 taken in before the tile's view stage, rebuilt both levels to GDS,
and `signoff` passes on that build:

- `kabru_tile`: SIGNOFF PASS with the release bars, 28 checks
  (runs/excerpts/top_ninth_pass_tile_release.txt).
- `kabru_me`: SIGNOFF PASS, 29 checks, in the run that wrote the record
  committed at 3025815 (runs/excerpts/top_ninth_pass.txt), and
  SIGNOFF PASS with the release bars against that record, 30 checks
  (runs/excerpts/top_ninth_pass_release.txt).
- The project's own checks on the same build pass, with one exception:
  flat timing in both modes at every corner, the rotator, the figures, the
  cell census, the scan flush of every chain and the four-state check pass;
  the tile views against flat timing fail at SS, by 0.003 ps over the
  check's 5 ps on one rotator path (runs/excerpts/top_ninth_pass_checks.txt,
  runs/top_closure.rst, ninth pass).

The ninth pass repairs 10% inside the slew limit at placement, where
release 1.0 repaired 20%, and its tile views no longer count each output's
own net twice at the engine (runs/tile_views.rst, "Output capacitance").
Its routed top has 171 cells fewer than release 1.0's (runs/top_cells.rst,
"Ninth pass"). Release 1.0 (commit e809b28, runs/release.rst) stays the
earlier signed-off design; the flow at the head of the repository no longer
builds it, since both changes above move the engine's placement.

RTL is frozen at commit "Top: per-bank select copies, a reference-row
register". Its one later change, the rotator's copy buffers, answers the
rtl check's report on the third pass. Any further change needs a reason
from a report, a review or a failing test, and coverage runs in CI.

Figures are from the ninth pass (the flow of commit 049d962, its record at
3025815).

| target | specification | measured | source |
|---|---|---|---|
| block period | 64 cycles | 64 | bench workload run (ninth pass, top record run) |
| vector latency | at most 80, fixed | 78, spread 0 | same run |
| results against the reference model | bit-exact | 12 of 12 bench runs pass, RTL and final netlist | same run (bench, gatesim) |
| RTL coverage | 90% lines and branches | 100% lines, 99.1% branches | same run |
| mutants | 85% and 70% | top 28 of 30 and 18 of 20 (survivors 3, 16, 100, 106); tile 30 of 30 and 15 of 20 (survivors 93, 96, 102, 106, 108, each caught by the internal checks) | same run; ninth pass, tile release run (runs/mutants.rst) |
| tile cells | about 24,000 | 26,805 after synthesis, 27,138 placed | ninth pass, tile release run (the release 1.0 tile, same database) |
| top own cells | about 20,000 | 29,485 after synthesis, 41,753 placed | ninth pass, top record run |
| tile utilization | 58% | 58.1% routed | checks/design_figures.tcl on the ninth pass |
| tile setup at SS, hold at FF | 0 ps or better | +11.8 ps, +15.5 ps | ninth pass, tile release run |
| tile IR drop, DRC, LVS, routing | 1%, clean | pass | same run |
| tile power, workload bracket | reported | 10.11 mW | same run |
| top setup at SS | 0 ps or better | +7.0 ps | ninth pass, top record run |
| top hold at FF and TT | 0 ps or better | +3.4 ps at FF, +9.5 ps at TT | same run |
| top clocks: port registers within 50 ps of the mean, clock-pin slew 60 ps at TT | sign-off check | 32.5 ps, 42.5 ps | same run |
| top data slew | 320 ps at SS | met at every corner | same run |
| top IR drop | 2% | 1.60% | same run |
| top DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | same run |
| top routing | no marker | none | same run |
| top equivalence to synthesis, RTL comparison | proved | both pass | same run |
| top power, workload bracket | reported | 198.4 mW (tiles at 10.11 mW each) | same run |
| top outline | from the floorplan | 600.00 x 267.30 um (160,380 um2), 8.0% standard-cell utilization | checks/design_figures.tcl on the ninth pass |
| top clock insertion (clk, SS) | balanced | 401.6 to 666.2 ps | same script |
| SLVT share | at most 25% per level | tile 0.13% (35 of 27,138 cells); top 0.82% (344 of 41,753) | same script |
| flat timing across the hierarchy | 0 ps or better | pass at every mode and corner: func setup +7.9 ps at SS, hold +3.4 ps at FF | checks/flat_timing.tcl on the ninth pass |
| tile views against flat timing | within 5 ps | **5.003 ps at SS (fails)**, 3.2 ps at FF, 80 paths each | checks/view_correlation.tcl on the ninth pass |
| rotator | reported | worst setup +12.1 ps (flat, into u_tile_4), longest bank-to-tile net 260.62 um | checks/rotator.tcl on the ninth pass |
| scan flush | every chain shifts | tile 4 chains of 452 to 454 flops; top 37 chains of 177 to 1,033 flops (18,819), routed | checks/scan_flush.py on the ninth pass |
| four-state check after reset | no unknown control output | pass | checks/four_state.py on the ninth pass |

## Release 1.0

Release 1.0 is the design at commit e809b28, signed off from a fresh clone
(runs/release.rst), with its record of figures committed at 1333817. It
passed the release bars at both levels (28 checks at the tile, 30 at the
top), and its project checks passed, the tile views against flat timing at
4.9 ps. Its top had setup +22.2 ps at SS, hold +5.5 ps at FF, a port skew of
37.3 ps and 41,924 placed cells. The ninth pass's record replaced its figures
in runs/signoff.csv.

`signoff/pending` is empty. The items in "Open items" below are the
project's own, and none of them is a sign-off check.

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
| `make tile-check`, `make top-check` | the floorplan check of each level, the top's after its floorplan and pin placement (doc/floorplan.rst) |
| `make top-synth`, `make top-place`, `make top-final` | the top's flow up to that stage |
| `make top-vt` | the flavour swap on the routed top, after the extraction that names its nets apart from its cells |
| `make top-eco` | the routed ECO on the swapped top, in two rounds: hold, slew and capacitance repaired on extracted wires, only the changed nets routed again; the second round's result is the routed database for the final stage |
| `make tile-route-picture`, `make top-route-picture` | a picture of each routed level |
| `make checks` | the project's own checks (flat timing, the tile views against flat timing, rotator, figures, cell census, scan flush, four-state) |
| `make internal-checks` | the bench with checks bound inside the design; `make internal-checks-mutants` adds the top's mutant survivors |
| `make signoff` | both levels from a clean checkout to GDS, their views, `signoff` at both levels and the checks; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `signoff run signoff/kabru_me.toml --release` | the release bars, against the committed record (the tile first, since the top reads its report) |
| `make handoff` | the views of both levels, then `make handoff-pack` |
| `make handoff-pack` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and one SDC per sign-off mode of both levels in `build/handoff`, then `make handoff-check` |
| `make handoff-check` | the views read as integration reads them, in OpenROAD and KLayout (doc/integration.rst) |
| `make top-cell-census` | the top's cells by kind at placement, after the tree and at the end |
| `signoff run signoff/kabru_me.toml --only lock,design,bench` | the bench on the RTL |

`build/` holds every result and may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

CI (`bash .ci/run`, 12 steps with both floorplan checks) passed in 846 s on
a fresh clone of commit 84a78a4 with an empty HOME, against its aim of 20
minutes.

## Open items

What is not met stands in `signoff/pending`, one row each with its figure.
The file is empty for the release run. Besides it:

- Top mutant 106 (the search control's second waiting entry) survives, a
  listed miss of the bench, and `make internal-checks-mutants` fails on it.
  A proof (tests/internal/one_waiting_block.sby) shows that the block
  schedule never fills that entry, and the RTL review lists it as dead
  logic (RTL-1). The other three top survivors and the tile's five are
  caught only by the checks bound inside the design (runs/mutants.rst).
- The flow's SDC bounds the paths to the scan outputs by the shift period,
  since the flow leaves `scan_en` free. The routed ECO takes that bound off
  and repairs what it hid. The tree builder still puts a gated branch's
  buffers at its gate, which leaves long leaf wires that the ECO mends.
- The clock tree's buffers and their output nets are created under one
  name. The extraction step renames the nets, since the timer otherwise
  drops their wires from the SPEF.
- The tile's inputs are budgeted to change no earlier than 30 ps after its
  own mean clock arrival. The top's tree meets that at SS and clocks the
  read registers 14 ps and 25 ps earlier than zero skew at TT and FF, so the
  rotator's hold there rests on the clock-to-output time and wires, which
  sign-off times against the tile's views.
- The tile views against flat timing miss the check's 5 ps at SS on the
  ninth pass: 5.003 ps on the rotator path through
  `u_tile_0/in_window[6]`, where the view reads setup better than flat
  timing. 2.9 ps of it is the tile's clock pin, reached later with the view
  on four of the eight copies; the likely cause, the clock input net lumped
  as one capacitance in the view, was not tested (runs/top_closure.rst,
  ninth pass). Flat timing passes that path by +76.2 ps. The comparison
  covers the 20 worst paths of each group at SS and FF, in func mode only
  (runs/tile_views.rst).
- The engine's Liberty agrees with flat timing within 4.4 ps on every port
  but 19 inputs with long nets inside the engine (up to 25.7 ps, optimistic
  for hold), compared at SS and FF on the sixth pass (doc/integration.rst).
- The routed ECO runs in two rounds, and each stops at any router
  violation it leaves and at any setup miss that it made worse. The second
  also stops at a hold miss. When the router stops on a pin without access
  (DRT-1231), the round runs once more in a new session with that pin's net
  added (once on the ninth pass, 8 minutes). On the eighth pass the second
  round's repair left +5.5 ps of hold at FF and its routing +1.5 ps. That
  path runs from `u_field_1.enable_q` into the scan input of
  `u_read_path.g_bank[7].segment_q[152]`, whose capture clock comes 62 ps
  later through bank 7's gated branch (sign-off's func-mode FF hold report
  of that build). On the ninth pass the second round's repair left +5.2 ps
  at FF and its routing +3.4 ps.
- The routed ECO brings early port registers back to the mean, but on the
  ninth pass none was early by more than its 40 ps aim, so the port skew
  limit (32.5 ps) rests on the tree stage's balance, as before. The step
  was seen to act only on the eighth pass's database (runs/top_closure.rst,
  ninth pass).
- The ninth pass has 258 hold buffers more than the eighth, which had the
  same margins and the old tile views. They lie on the window port's paths
  (`win_tdata`, 289 more, 244 of them from global route's repair), in
  longer chains, not on the tile outputs; why that port's hold got worse
  at global route was not traced (runs/top_cells.rst, "Ninth pass").
- The top's global route gave a different database at 6 threads than at 8
  from the same tree, so the stamps count the thread count, and a build
  made at another `NUM_CORES` than the default 8 is not the ninth pass's.
  Builds stamped before commit 3cd4111 are out of date under the present
  stamps and are built again from synthesis.
