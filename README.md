# Kabru-ME

Kabru-ME is the HDR motion-estimation engine of a phone camera processor. It
aligns each exposure bracket to the reference frame by a coarse-to-fine block
search over a three-level luma pyramid, with 16x16 blocks and offsets of -8 to
+7 around four times the parent's vector. It is an ASAP7 hard macro at 1.0 GHz
with eight copies of one hardened search tile (`kabru_tile`) beside a central
spine of twenty SRAMs, the rotator, the reduction and the control
(`kabru_me`).

![routed engine, tenth pass, on which Release 1.1 adds 131 port and slew buffers](runs/top_final.png)

Release 1.1 is **signed off** at all three configurations. One
`make signoff SIGNOFF_ARGS=--record NUM_CORES=8` in a fresh clone of commit
1017d1d, with an empty build folder and an empty HOME, built the tile, the
engine (the tenth pass), the port ECO and the ECO's views in 5 h 50 min,
and ended with exit status 0:

- `kabru_tile`: SIGNOFF PASS, 27 checks with its goal
  (runs/excerpts/release11_tile_record.txt).
- `kabru_me`: SIGNOFF PASS, 29 checks with its goals
  (runs/excerpts/release11_me_record.txt).
- `kabru_me_ports`, the port ECO: SIGNOFF PASS, 30 checks with its goals.
  It added 131 cells and routed 259 nets again, and its ports, pins,
  outline, clock tree, logic and placement are those of the engine's final
  database (runs/excerpts/release11_ports_record.txt).
- Every project check that `make checks` runs passed on the same build:
  flat timing in both modes at every corner, the tile views and the
  engine's views against flat timing (both modes, SS, TT and FF), the
  rotator, the figures of both levels, the cell census, the scan flush of
  every chain and the four-state check (runs/excerpts/release11_checks.txt).
- On the same build the release bars then passed at each configuration
  against that record: `kabru_tile` 28 checks, `kabru_me` 30,
  `kabru_me_ports` 31 (runs/excerpts/release11_tile_release.txt,
  release11_me_release.txt, release11_ports_release.txt).

Each record run wrote the figures already committed in runs/signoff.csv.
The tile's, the engine's and the ECO's final databases, and the ECO's six
Liberty views, have the same bytes as those of the earlier runs (runs/release.rst, "Release 1.1").

The tenth pass, which is the engine under the ECO, differs from the ninth in
one design change: the tile's clock port drives a single buffer beside its
pin, so that the tile's view states the pin's load as one buffer input and
no longer puts the tile's clock up to 2.9 ps late at the engine
(runs/tile_views.rst, "Clock pin"). Hold at FF passes by only +0.4 ps (see
"Open items").

The port ECO works on the tenth pass's signed-off engine
(runs/top_ports.rst). Every port whose net inside the engine holds more than
0.75 fF of wire, or reaches more than one pin, now drives one buffer at its
pin (127 ports), so that the engine's Liberty states each port as the chip's
driver sees it. The engine's views are written from flat timing, one for
each sign-off mode and corner. `make top-ports` builds the ECO from the
engine's final database into `build/kabru_me_ports`, and
`signoff/kabru_me_ports.toml` signs it off with the same limits, frozen
against that database. The port view check passes on the ECO's views,
within 1.8 ps at every port, and fails on the tenth pass's own views, its
bad input, by up to 846 ps (runs/excerpts/top_ports_view_check.txt).

**Integration takes the ECO's engine**, `build/kabru_me_ports`, with the
tile, which `make handoff` packs. Its read and GDS checks pass on the
Release 1.1 build (21 items, runs/excerpts/release11_handoff.txt).

RTL is frozen at commit "Top: per-bank select copies, a reference-row
register". Its one later change, the rotator's copy buffers, answers the
rtl check's report on the third pass. Any further change needs a reason
from a report, a review or a failing test, and coverage runs in CI.

Figures are from the Release 1.1 build: one `make signoff` in a fresh clone
of commit 1017d1d (runs/release.rst, "Release 1.1"). Its tile and engine are
the tenth pass byte for byte (the flow of commit cfc689c;
runs/top_closure.rst, "Tenth pass"), and "same run" in a row means that
build's record runs and checks. The port ECO's rows are from its record run
and checks in that build (runs/top_ports.rst).

The SRAMs have a typical view only, which the SDC derates by 10% at every
corner. The SRAMs' power and the timing of every SRAM path are therefore
estimates. The engine's worst setup path at SS and worst hold path at FF
are not SRAM paths (runs/excerpts/top_ports_worst_paths.txt).

| target | specification | measured | source |
|---|---|---|---|
| block period | 64 cycles | 64 | bench workload run (tenth pass, top record run) |
| vector latency | at most 80, fixed | 78, spread 0 | same run |
| results against the reference model | bit-exact | 12 of 12 bench runs pass, RTL and final netlist | same run (bench, gatesim) |
| RTL coverage | 90% lines and branches | 100% lines, 99.1% branches | same run |
| mutants | 85% and 70% | top 28 of 30 and 18 of 20 (survivors 3, 16, 100, 106); tile 30 of 30 and 15 of 20 (survivors 93, 96, 102, 106, 108, each caught by the internal checks) | same run; tenth pass, tile record run (runs/mutants.rst) |
| tile cells | about 24,000 | 26,805 after synthesis, 27,129 placed | tenth pass, tile record run; checks/design_figures.tcl |
| top own cells | about 20,000 | 29,485 after synthesis, 41,365 placed | tenth pass, top record run; checks/design_figures.tcl |
| tile utilization | 58% | 58.1% routed | checks/design_figures.tcl on the tenth pass |
| tile setup at SS, hold at FF | 0 ps or better | +20.1 ps, +15.2 ps | tenth pass, tile record run |
| tile IR drop, DRC, LVS, routing | 1%, clean | pass | same run |
| tile power, workload bracket | reported | 10.12 mW | same run |
| top setup at SS | 0 ps or better | +20.5 ps (SRAM paths estimated) | tenth pass, top record run |
| top hold at FF and TT | 0 ps or better | +0.4 ps at FF, +8.2 ps at TT, +11.2 ps at SS (SRAM paths estimated) | same run |
| top clocks: port registers within 50 ps of the mean, clock-pin slew 60 ps at TT | sign-off check | 42.1 ps at SS, 45.8 ps | same run |
| top data slew | 320 ps at SS | met at every corner | same run |
| top IR drop | 2% | 1.60% | same run |
| top DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | same run |
| top routing | no marker | none | same run |
| top equivalence to synthesis, RTL comparison | proved | both pass | same run |
| top power, workload bracket | reported | 198.1 mW, an estimate, of which the SRAMs' 92.5 mW rests on their typical view (tiles at 10.12 mW each) | same run |
| top outline | from the floorplan | 600.00 x 267.30 um (160,380 um2), 8.0% standard-cell utilization | checks/design_figures.tcl on the tenth pass |
| top clock insertion (clk, SS) | balanced | 405.5 to 654.6 ps | same script |
| SLVT share | at most 25% per level | tile 0.13% (35 of 27,129 cells); top 0.81% (334 of 41,365) | same script |
| flat timing across the hierarchy | 0 ps or better | pass at every mode and corner: func setup +20.1 ps at SS, hold +0.4 ps at FF (SRAM paths estimated) | checks/flat_timing.tcl on the tenth pass |
| tile views against flat timing | within 5 ps | 2.4 ps at SS, 1.5 ps at TT, 0.9 ps at FF, in both modes, 80 paths each | checks/view_correlation.tcl on the tenth pass |
| rotator | reported | worst setup +46.8 ps (flat, into u_tile_7), longest bank-to-tile net 301.61 um | checks/rotator.tcl on the tenth pass |
| scan flush | every chain shifts | tile 4 chains of 452 to 454 flops; top 37 chains of 177 to 1,033 flops (18,819), routed | checks/scan_flush.py on the tenth pass |
| four-state check after reset | no unknown control output | pass | checks/four_state.py on the tenth pass |
| port ECO: cells added, nets routed again | the selected ports and their repair | 131 (127 port buffers, 4 slew buffers), 259 | port ECO record run, Release 1.1 build, sign-off goals |
| port ECO: setup at SS, hold at FF, TT, SS | 0 ps or better | +20.5 ps, +0.4 ps, +8.2 ps, +11.2 ps (SRAM paths estimated); release bars pass (31 checks) | port ECO record run and release run, Release 1.1 build |
| engine views against flat timing at every port | within 5 ps, both modes, SS, TT and FF | port ECO's views: within 1.8 ps; tenth pass's own views: up to 846 ps (the check's bad input) | checks/port_views.tcl, Release 1.1 build; the bad input at 29c5e4e |

## Earlier signed-off builds

The tenth pass alone, the engine without the port ECO, was signed off from
a fresh clone of commit cfc689c, with the record (tile 27 checks, engine 29)
and the release bars (tile 28, engine 30) and every project check of its
time (runs/excerpts/top_tenth_pass.txt and the excerpts beside it). Its
databases are those that the Release 1.1 build made again byte for byte.

Release 1.0 is the design at commit e809b28, signed off from a fresh clone
(runs/release.rst), with its record of figures committed at 1333817. It
passed the release bars at both levels (28 checks at the tile, 30 at the
top), and its project checks passed, the tile views against flat timing at
4.9 ps. Its top had setup +22.2 ps at SS, hold +5.5 ps at FF, a port skew of
37.3 ps and 41,924 placed cells.

The ninth pass (the flow of commit 049d962, record 3025815) passed the
release bars at both levels from a fresh clone, with setup +7.0 ps at SS,
hold +3.4 ps at FF and a port skew of 32.5 ps, but failed the tile views
against flat timing at SS by 0.003 ps, and was built by separate makes with
the view fix pulled in mid-build (runs/top_closure.rst, "Ninth pass"). The
tenth pass's record replaced both in runs/signoff.csv. The flow at the
head builds neither: release 1.0 had another slew margin and the earlier
tile views, and the ninth pass's tile had no clock entry buffer.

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
| `make top-ports` | the port ECO on the engine's final database, in two rounds, then the flow's final stage, into `build/kabru_me_ports` |
| `make top-ports-views` | the port ECO's abstract and its Liberty for each sign-off mode and corner, from flat timing, six sessions side by side on `VIEW_CORES` threads each (2) |
| `make top-ports-signoff` | `signoff` on the port ECO (`signoff/kabru_me_ports.toml`) |
| `make tile-route-picture`, `make top-route-picture` | a picture of each routed level |
| `make checks` | the project's own checks (flat timing, the tile views against flat timing, the engine's views against flat timing at every port, rotator, figures, cell census, scan flush, four-state); the engine's checks read the port ECO's result, or the engine's own with `ENGINE=kabru_me` |
| `make internal-checks` | the bench with checks bound inside the design; `make internal-checks-mutants` adds the top's mutant survivors |
| `make signoff` | both levels from a clean checkout to GDS, the port ECO, their views, `signoff` on the tile, the engine and the ECO, and the checks; each sign-off runs on `SIDE_CORES` threads (4) beside the flow (the tile's beside the engine's flow, the engine's beside the port ECO, the ECO's beside the views), with its log in `build/signoff`, and the checks follow three at a time; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `signoff run signoff/kabru_me.toml --release` | the release bars, against the committed record (the tile first, since the top reads its report) |
| `make handoff` | the views of the tile and the port ECO, then `make handoff-pack` |
| `make handoff-pack` | GDS, LEF, Liberty at SS, TT and FF (the engine's for each sign-off mode), netlist, SPEF and one SDC per sign-off mode of the tile and the port ECO's engine in `build/handoff`, then `make handoff-check` |
| `make handoff-check` | the views read as integration reads them, in OpenROAD and KLayout (doc/integration.rst) |
| `make top-cell-census` | the top's cells by kind at placement, after the tree and at the end |
| `signoff run signoff/kabru_me.toml --only lock,design,bench` | the bench on the RTL |

`build/` holds every result and may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

CI (`bash .ci/run`, 12 steps with both floorplan checks) passed in 1,139 s
on a fresh clone of commit 0db8a25 with an empty HOME, with sign-off and view
runs beside it, against its aim of 20 minutes (946 s on 8ed823a with less
beside it).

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
- Hold at FF on the tenth pass is +0.4 ps at sign-off, on a scan path
  between two window-writer registers
  (`u_window_writer.g_lane[12].u_convert.value[9]` into the scan input of
  `u_window_writer.beat_samples[6]`), and flat timing gives the same. The
  routed ECO's first round took FF hold to +5.5 ps before routing, and the
  new routes of its changed nets took it back to +0.4 ps; the second round
  acts only on a miss, so it kept the result. The design passes, with no
  room at that corner.
- The tile views against flat timing are compared on the 20 worst paths of
  each group, in both modes at SS, TT and FF (within 2.4 ps on the tenth
  pass). No scan path through a tile is among them, and the tile's view
  states its outputs' transitions at their whole load, its own net included,
  so the tiles' scan outputs reach the engine's next buffer about 40 ps
  faster in slew than flat timing gives (runs/top_ports.rst, "View check").
  Sign-off, which times the engine with the tile's views, reads those paths
  up to 20 ps kind; flat timing passes on them. The fix, transitions taken
  at the pin in `flow/common/view_arcs.tcl`, changes the tile's views and so
  rebuilds the engine, and is left to the next pass. The port ECO's views
  are written from flat timing and do not carry it.
- The tenth pass's own engine Liberty fails the port view check in every
  mode and corner (long input nets up to 23.6 ps, the tiles' scan outputs
  up to 20.9 ps, and `rst_n` up to 846 ps in func, where a view for both
  modes holds the scan-mode reset bypass). It stays in the build as the
  check's bad input, and integration takes the port ECO's views.
- `flow/top/ports_eco.tcl` repeats procedures of `flow/top/eco.tcl` (the
  violator list, the net signature, the locked legalisation and the
  router's settings), since `eco.tcl` stays as the tenth pass built it.
- `flow/top/eco.tcl` loads the database without the flow's don't-use
  list, and its hold repair put three HB4xp67 cells into the tenth pass
  (`hold36215` to `hold36217`), which that list bars. No sign-off check
  reads the list. The port ECO sets it.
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
  at FF and its routing +3.4 ps. On the tenth pass the first round's
  routing left +0.4 ps at FF and the second round found nothing to repair;
  the first round did not stop on DRT-1231.
- The routed ECO brings early port registers back to the mean, but on the
  ninth and tenth passes none was early by more than its 40 ps aim, so the
  port skew limit rests on the tree stage's balance (32.5 ps on the ninth
  pass, 42.1 ps on the tenth, against 50 ps). A late port register is not
  moved: on the tenth pass `u_reduction.pair_cost_q[10]` was 42.2 ps late
  by the ECO's measure, with no tree buffer above it that could be skipped.
  The early-register step was seen to act only on the eighth pass's
  database (runs/top_closure.rst, ninth pass).
- The ninth pass had 258 hold buffers more than the eighth, which had the
  same margins and the old tile views. They lay on the window port's paths
  (`win_tdata`, 289 more, 244 of them from global route's repair), in
  longer chains, not on the tile outputs; why that port's hold got worse
  at global route was not traced. The tenth pass has 1,257 there, near the
  eighth pass's 1,230 (runs/top_cells.rst, "Ninth pass" and "Tenth pass").
- Global route's hold repair on the tenth pass stopped short of its 15 ps
  margin (+7.5 ps at FF, worst on scan inputs in bank 2's chain), and its
  log reports 5 hold buffers where the database gained 505.
- The top's global route gave a different database at 6 threads than at 8
  from the same tree, so the stamps count the thread count, and a build
  made at another `NUM_CORES` than the default 8 is not the tenth pass's.
  Builds stamped before commit 3cd4111 are out of date under the present
  stamps and are built again from synthesis.
