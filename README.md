# Kabru-ME

Kabru-ME is the HDR motion-estimation engine of a phone camera processor. It
aligns each exposure bracket to the reference frame by a coarse-to-fine block
search over a three-level luma pyramid, with 16x16 blocks and offsets of -8 to
+7 around four times the parent's vector. It is an ASAP7 hard macro at 1.0 GHz
with eight copies of one hardened search tile (`kabru_tile`) beside a central
spine of twenty SRAMs, the rotator, the reduction and the control
(`kabru_me`).

![routed search tile](runs/tile_final.png)

The top level after its first routing pass is in runs/top_final.png.

The design is **not signed off**. The tile signs off: a full run of
`signoff` on the routed tile gives SIGNOFF PASS (commit "Tile signs off",
runs/excerpts/tile_signoff.txt). The top level has had its first pass
to GDS: routed with 10 detailed-routing violations left, setup and hold
open, and through part of sign-off (runs/excerpts/top_first_pass.txt). The pass was built from the RTL of
commit "Writer conditions from east registers" and the flow of commit "Top
global route without clock double spacing". It misses setup by 302 ps at
global route, and its clock tree leaves the registers behind clock gates up
to 300 ps after the others, so hold is not repaired in this pass. The latest
RTL (commit "Writer keeps a copy of the bracket's settings") places at
-185 ps in a separate build (runs/top_closure.rst). The table gives each
target with the best figure measured so far and the run that made it.

| target | specification | measured | source |
|---|---|---|---|
| block period | 64 cycles | 64 | bench workload run, tile sign-off run of commit "Tile signs off" |
| vector latency | at most 80, fixed | 78, spread 0 | same run |
| results against the reference model | bit-exact | 12 of 12 bench runs pass | same run |
| RTL coverage | 90% lines and branches | pass | same run |
| mutants | 85% | tile 30 of 30 (its own modules); top 28 of 30 and 18 of 20 | same run; top `--only mutants` (runs/mutants.rst) |
| tile cells | about 24,000 | 26,805 after synthesis | same run |
| tile utilization | 58% | 58.9% routed | checks/design_figures.tcl on the routed tile |
| tile setup at SS, 1.0 ns | 0 ps or better | +5.2 ps | tile sign-off run |
| tile hold at FF | 0 ps or better | +7.9 ps | tile sign-off run |
| tile IR drop | 1% | pass | tile sign-off run |
| tile DRC, LVS, routing, antennas | clean | pass | tile sign-off run |
| tile power at TT, workload bracket | reported | 10.22 mW | tile sign-off run |
| SLVT share | at most 25% per level | tile 0.12% (34 of 27,851 cells); top 1.90% (711 of 37,325) | checks/design_figures.tcl |
| top own cells | about 20,000 | 29,091 after synthesis (29,119 cells less 8 tiles and 20 SRAMs) | top synthesis of commit "Writer conditions from east registers" |
| top setup at SS | 0 ps or better | -214.8 ps, TNS -40.1 ns routed (flow timing, 6_finish report), setup repair after the tree only | runs/top_closure.rst, first pass |
| top hold | 0 ps or better | 2,496 endpoints miss routed, hold not repaired | same run |
| top clock insertion (clk, SS) | balanced | 440 to 814 ps | checks/design_figures.tcl on the first pass |
| top global-route overflow | 0 | 0 (M2, M4, M6 at 15% adjustment, no clock double spacing) | same run |
| top size, structure, crossings, placement, macros, grid, antennas, constraints | sign-off checks | pass on the first-pass routed top | runs/excerpts/top_first_pass.txt |
| top IR drop, DRC, LVS | 2%, clean, clean | not run | |
| rotator worst setup slack and longest net | reported | not measured (needs the routed top) | |
| scan flush | every chain shifts | tile 4 chains; top 37 chains of 177 to 1,014 flops after the tree and global route | checks/scan_flush.py on the first pass |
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
| `make checks` | the project's own checks (flat timing, rotator, figures, scan flush, four-state) |
| `make signoff` | both levels from a clean checkout to GDS, their views, `signoff` at both levels and the checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `signoff run signoff/kabru_me.toml --only lock,design,bench` | the bench on the RTL |

`build/` holds every result and may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Open items

What is not met stands in `signoff/pending`, one row each with its figure.
