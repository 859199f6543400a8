# Kabru-ME

Kabru-ME is the HDR motion-estimation engine of a phone camera processor. It
aligns each exposure bracket to the reference frame by a coarse-to-fine block
search over a three-level luma pyramid, with 16x16 blocks and offsets of -8 to
+7 around four times the parent's vector. It is an ASAP7 hard macro at 1.0 GHz
with eight copies of one hardened search tile (`kabru_tile`) beside a central
spine of twenty SRAMs, the rotator, the reduction and the control
(`kabru_me`).

![routed search tile](runs/tile_final.png)

The design is **not signed off**. The tile is routed and its full sign-off
run is open only on mutants (25 of 30 caught, 26 needed) and on an
unrecorded figure set. The top level is in trial placement against the routed tile's views, and
misses setup there by 299 ps on paths from `win_tvalid` (runs/top_trial.rst). The table gives each target with the best
figure measured so far and the run that made it.

| target | specification | measured | source |
|---|---|---|---|
| block period | 64 cycles | 64 | bench `+test=workload`, signoff `--only bench`, commit "Top RTL timing fixes" |
| vector latency | at most 80, fixed | 78, spread 0 | same run |
| results against the reference model | bit-exact | 12 of 12 bench runs pass | same run |
| RTL coverage | 90% lines and branches | pass | signoff `--only coverage,mutants`, commit "Top-level RTL" |
| mutants, top draw | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | signoff `--only coverage,mutants`, commit "Bench: stronger checks" |
| tile cells | about 24,000 | 26,805 after synthesis | runs/tile_trial.rst |
| tile utilization | 58% | 58.9% routed | tile sign-off run, runs/tile_signoff.rst |
| tile setup at SS, 1.0 ns | 0 ps or better | +5.2 ps | tile sign-off run |
| tile hold at FF | 0 ps or better | +7.9 ps | tile sign-off run |
| tile IR drop | 1% | 0.68% VDD, 0.66% VSS | tile sign-off run |
| tile DRC, LVS, routing | clean | clean (signoff's own LVS trace) | tile sign-off run |
| tile clock slew at TT | 60 ps | 40.6 ps | tile sign-off run |
| top own cells | about 20,000 | about 22,800 (trial synthesis, tiles and SRAMs as black boxes) | trial synthesis |
| SLVT share | at most 25% per level | tile 0.12% after global route (flow report; own script not written) | runs/tile_trial.rst |
| top timing, both modes and corners | met | not run; trial placement misses setup | |
| top IR drop | 2% | not run | |
| top DRC, LVS | clean | not run | |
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
