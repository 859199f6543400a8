# Kabru-ME

Kabru-ME is the HDR motion-estimation engine of a phone camera processor. It
aligns each exposure bracket to the reference frame by a coarse-to-fine block
search over a three-level luma pyramid, with 16x16 blocks and offsets of -8 to
+7 around four times the parent's vector. It is an ASAP7 hard macro at 1.0 GHz
with eight copies of one hardened search tile (`kabru_tile`) beside a central
spine of twenty SRAMs, the rotator, the reduction and the control
(`kabru_me`).

![placed search tile](runs/tile_placed.png)

The design is **not signed off**. The tile has reached global route and the
top level is in trial placement. The table gives each target with the best
figure measured so far and the run that made it.

| target | specification | measured | source |
|---|---|---|---|
| block period | 64 cycles | 64 | bench `+test=workload`, signoff `--only bench`, commit "Top RTL timing fixes" |
| vector latency | at most 80, fixed | 78, spread 0 | same run |
| results against the reference model | bit-exact | 12 of 12 bench runs pass | same run |
| RTL coverage | 90% lines and branches | pass | signoff `--only coverage,mutants`, commit "Top-level RTL" |
| mutants | 26 of 30, 14 of 20 control | pass (6 survivors listed in signoff/pending) | same run |
| tile cells | about 24,000 | 26,805 after synthesis | runs/tile_trial.rst |
| tile utilization | 58% | 58.3% after global route | runs/tile_trial.rst |
| tile setup at SS, 1.0 ns | 0 ps or better | +0.98 ps after global route (flow timing) | runs/tile_trial.rst |
| top own cells | about 20,000 | about 22,800 (trial synthesis, tiles and SRAMs as black boxes) | trial synthesis |
| SLVT share | at most 25% per level | tile 0.12% | runs/tile_trial.rst |
| timing sign-off, both modes and corners | met | not run | |
| IR drop | top 2%, tile 1% | not run | |
| DRC, LVS | clean | not run | |
| rotator worst setup slack and longest net | reported | not yet measured | |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the three SRAM macros |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model in Python |
| `tests/` | generated cases (`tests/cases/`) with their generator and check |
| `flow/` | constraints and OpenROAD-flow-scripts hooks for each level |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table and records |

## Tools

The project needs the `signoff` command, which is the project's sign-off
(only SIGNOFF PASS is signed off), and OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator and
Python 3.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, which is the project's test command |
| `python3 tests/check_cases.py` | regenerates the cases and compares them with the committed ones |
| `make tile-place`, `make tile-grt`, `make tile-route` | the tile's flow up to that stage |
| `make top-synth`, `make top-place` | the top's flow up to that stage |
| `signoff run signoff/kabru_me.toml --only lock,design,bench` | the bench on the RTL |

`build/` holds every result and may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Open items

What is not met stands in `signoff/pending`, one row each with its figure.
