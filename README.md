# Kabru-ME

Kabru-ME is the HDR motion-estimation engine of a phone camera processor. It
aligns each exposure bracket to the reference frame by a coarse-to-fine block
search over a three-level luma pyramid, with 16x16 blocks and offsets of -8 to
+7 around four times the parent's vector. It is an ASAP7 hard macro at 1.0 GHz
with eight copies of one hardened search tile (`kabru_tile`) beside a central
spine of twenty SRAMs, the rotator, the reduction and the control
(`kabru_me`).

![routed engine, third pass](runs/top_final.png)

The design is **not signed off**. The tile signs off: a full run of
`signoff` on the routed tile gives SIGNOFF PASS with 27 checks, on the RTL
of commit "Rotator: each tile's select decoder reads the row through copy
buffers of its own" and the bench before it (runs/excerpts/tile_signoff.txt).

The top's latest full sign-off run is on its third pass to GDS, built from
the RTL of commit "Top: per-bank select copies, a reference-row register"
and the flow inputs of commit "Third pass inputs" (run at commit "Checks:
flat timing leaves out drivers with no load", runs/excerpts/top_third_pass.txt).
It passes function, coverage, mutants, structure, equivalence, DRC, LVS, IR
drop, power, parasitics and corners. It leaves setup, hold, clock skew at
the ports, clock-pin and data slew, two routing-rule markers and the RTL
comparison of two tiles' inputs open, each with its figure in
`signoff/pending`. The run's verdict was SIGNOFF FAIL, with `levels` failed
as well, because the rotator's RTL changed while it ran. The tile has signed
off again on that RTL since.

A routed ECO stage (`make top-eco`) brought the third pass to +6.9 ps setup,
+4.3 ps hold and every port register within 30 ps of the mean on its own
estimates, but its detailed route did not converge and no layout came from
it. A fourth pass with the rotator's RTL change has reached the clock tree
(+1.0 ps on placement estimates), and its global route's hold repair was stopped at -113.4 ps. runs/top_closure.rst has the record of
each pass.

The hand-off views of both levels (`make handoff`: GDS, LEF, Liberty at
three corners, netlist, SPEF and SDC) were built from the tile's layout and
the top's second pass. RTL is frozen at commit "Top: per-bank select copies,
a reference-row register". Its one later change, the rotator's copy buffers,
answers the rtl check's report on the third pass. Any further change needs a
reason from a report, a review or a failing test, and coverage runs in CI.

| target | specification | measured | source |
|---|---|---|---|
| block period | 64 cycles | 64 | bench workload run (third-pass sign-off run) |
| vector latency | at most 80, fixed | 78, spread 0 | same run |
| results against the reference model | bit-exact | 12 of 12 bench runs pass, RTL and final netlist | same run (bench, gatesim) |
| RTL coverage | 90% lines and branches | 99.2% lines, 98.7% branches | same run |
| mutants | 85% and 70% | top 28 of 30 and 18 of 20; tile 30 of 30 (its own modules) | same run; tile sign-off run (runs/mutants.rst) |
| tile cells | about 24,000 | 26,805 after synthesis | tile sign-off run |
| top own cells | about 20,000 | 29,280 after synthesis | third-pass sign-off run |
| tile utilization | 58% | 58.9% routed | checks/design_figures.tcl on the routed tile |
| tile setup at SS, hold at FF | 0 ps or better | +5.2 ps, +7.9 ps | tile sign-off run |
| tile IR drop, DRC, LVS, routing | 1%, clean | pass | tile sign-off run |
| tile power, workload bracket | reported | 10.22 mW | tile sign-off run |
| top placed WNS (slow corner, ideal clocks) | about -50 ps or better | -19.7 ps | second pass, 3_detailed_place report |
| top setup at SS | 0 ps or better | -49.1 ps, 23 endpoints, TNS -0.32 ns | third-pass sign-off run |
| top hold at FF and TT | 0 ps or better | -8.7 ps, 8 endpoints; -0.1 ps at TT, 1 endpoint | same run |
| top clocks: port registers within 50 ps of the mean, clock-pin slew 60 ps at TT | sign-off check | 94 of 518 port registers off at SS, 7 at TT, 1 at FF (worst 75.3 ps); 12 of 4,299 pins over (worst 115 ps) | same run |
| top data slew | 320 ps at SS | 20 pins over, worst 395 ps | same run |
| top IR drop | 2% | VDD 1.62%, VSS 0.96% | same run |
| top DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | same run |
| top routing | no marker | 2 markers: M2 spacing at a bank pin, M4 end-of-line by a strap at the vector fields | same run |
| top equivalence to synthesis, RTL comparison | proved | equivalence passes; the RTL comparison leaves tiles 0 and 4's inputs open | same run |
| top power, workload bracket | reported | 201.3 mW (tiles at 10.22 mW each) | same run |
| top outline | from the floorplan | 600.00 x 267.30 um (160,380 um2), 8.6% standard-cell utilization | checks/design_figures.tcl on the third pass |
| top clock insertion (clk, SS) | balanced | 468 to 713 ps | same script |
| SLVT share | at most 25% per level | tile 0.12% (34 of 27,851 cells); top 0.41% (186 of 45,213) | same script |
| flat timing across the hierarchy | 0 ps or better | func: setup -150.1 ps at SS (scan_in into a tile's scan flop), hold -14.6 ps at FF (window port input); shift: hold -1.1 ps at FF | checks/flat_timing.tcl on the third pass |
| rotator | reported | worst setup -22.7 ps, longest bank-to-tile net 429.71 um | checks/rotator.tcl on the third pass |
| scan flush | every chain shifts | tile 4 chains of 452 to 454 flops; top 37 chains of 177 to 1,031 flops (18,811), routed | checks/scan_flush.py on the routed tile and the third pass |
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
| `make top-eco` | the routed ECO of the top, written beside the routed database (its detailed route does not converge yet) |
| `make tile-route-picture`, `make top-route-picture` | a picture of each routed level |
| `make checks` | the project's own checks (flat timing, rotator, figures, scan flush, four-state) |
| `make signoff` | both levels from a clean checkout to GDS, their views, `signoff` at both levels and the checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `signoff run signoff/kabru_me.toml --only lock,design,bench` | the bench on the RTL |

`build/` holds every result and may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Open items

What is not met stands in `signoff/pending`, one row each with its figure.
Besides those rows:

- The routed ECO's detailed route went over the whole design and did not
  converge on the third pass, and the cause is not found.
- The four top mutants that survive are argued in runs/mutants.rst, not
  caught by a test.
- Flat timing's worst func path at SS passes a tile's scan input buffer
  timed at 867 ps for 18.9 fF, which points to a parasitic annotation fault
  in the check rather than the layout. This is not confirmed.
