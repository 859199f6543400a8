# Kabru-ME

Kabru-ME is the HDR motion-estimation engine of a phone camera processor. It
aligns each exposure bracket to the reference frame by a coarse-to-fine block
search over a three-level luma pyramid, with 16x16 blocks and offsets of -8 to
+7 around four times the parent's vector. It is an ASAP7 hard macro at 1.0 GHz
with eight copies of one hardened search tile (`kabru_tile`) beside a central
spine of twenty SRAMs, the rotator, the reduction and the control
(`kabru_me`).

![routed engine, fourth pass](runs/top_final.png)

The design is **not signed off**. The tile signs off: a full run of
`signoff` on the routed tile gives SIGNOFF PASS with 27 checks, on the RTL
of commit "Rotator: each tile's select decoder reads the row through copy
buffers of its own" and the bench before it (runs/excerpts/tile_signoff.txt).

The top's latest full sign-off run is on its fourth pass to GDS, built from
that same RTL and the flow inputs of commit "Top: clock nets route on M5 to
M7 at global route, the routed ECO reroutes every wire and joins the chain
to final", finished from its routing stage without the ECO (run at commit
"Routed ECO out of the chain again", runs/excerpts/top_fourth_pass.txt). It
passes function, coverage, mutants, structure, equivalence, DRC, LVS,
routing, the RTL comparison, levels, IR drop, power, parasitics and
corners. Setup, hold, clock skew at the ports, clock-pin slew and data slew
stay open, each with its figure in `signoff/pending`. The verdict was
SIGNOFF FAIL, and `rtl` and `routing` failed only because their pending
rows from the third pass had become stale, since both now pass. Those rows
are removed.

Against the third pass, routing and the RTL comparison now pass, data slew
improved, and fewer port registers are off at SS (20 against 94), though
the worst is further off. Setup is worse (-373.3 ps against -49.1 ps),
because three scan inputs reach their tiles over long nets with up to
2.9 ns of slew, which the tile's Liberty leaves without a limit. Hold is
worse too (-42.5 ps at FF on 335 endpoints, all scan inputs). On the
extracted wires, the worst hold at a bank's write data came from clock wires
of up to 157 um whose routed delay was more than twice the tree step's
estimate; the scan-input endpoints were not traced one by one. The
fifth pass, now in the flow, takes both causes on: a clock repeater every
60 um at the tree step, and the kit's 320 ps slew set on every pin before
repair at global route. The routed ECO (`make top-eco`) made the fourth pass
worse (-402.7 ps) and is outside the chain to the final stage.
runs/top_closure.rst has the record of each pass.

The hand-off views of both levels (`make handoff`: GDS, LEF, Liberty at
three corners, netlist, SPEF and SDC) were built from the tile's layout and
the top's second pass. RTL is frozen at commit "Top: per-bank select copies,
a reference-row register". Its one later change, the rotator's copy buffers,
answers the rtl check's report on the third pass, and the rtl check passes
on the fourth. Any further change needs a reason from a report, a review or
a failing test, and coverage runs in CI.

| target | specification | measured | source |
|---|---|---|---|
| block period | 64 cycles | 64 | bench workload run (fourth-pass sign-off run) |
| vector latency | at most 80, fixed | 78, spread 0 | same run |
| results against the reference model | bit-exact | 12 of 12 bench runs pass, RTL and final netlist | same run (bench, gatesim) |
| RTL coverage | 90% lines and branches | 99.2% lines, 98.7% branches | same run |
| mutants | 85% and 70% | top 28 of 30 and 18 of 20; tile 30 of 30 (its own modules) | same run; tile sign-off run (runs/mutants.rst) |
| tile cells | about 24,000 | 26,805 after synthesis | tile sign-off run |
| top own cells | about 20,000 | 29,485 after synthesis | fourth-pass sign-off run |
| tile utilization | 58% | 58.9% routed | checks/design_figures.tcl on the routed tile |
| tile setup at SS, hold at FF | 0 ps or better | +5.2 ps, +7.9 ps | tile sign-off run |
| tile IR drop, DRC, LVS, routing | 1%, clean | pass | tile sign-off run |
| tile power, workload bracket | reported | 10.22 mW | tile sign-off run |
| top placed WNS (slow corner, ideal clocks) | about -50 ps or better | -19.7 ps | second pass, 3_detailed_place report |
| top setup at SS | 0 ps or better | -373.3 ps, 124 endpoints, TNS -3.34 ns (scan inputs into tiles 7 and 3; the rotator at -75 ps) | fourth-pass sign-off run |
| top hold at FF and TT | 0 ps or better | -42.5 ps, 335 endpoints (scan inputs); -14.9 ps at TT, 15 endpoints | same run |
| top clocks: port registers within 50 ps of the mean, clock-pin slew 60 ps at TT | sign-off check | 20 of 518 port registers off at SS, 5 at TT, 5 at FF (worst 104.7 ps); 7 of 4,307 pins over (worst 92.6 ps) | same run |
| top data slew | 320 ps at SS | 16 pins over, worst 367 ps | same run |
| top IR drop | 2% | VDD 1.62%, VSS 0.96% | same run |
| top DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | same run |
| top routing | no marker | pass, no marker | same run |
| top equivalence to synthesis, RTL comparison | proved | both pass | same run |
| top power, workload bracket | reported | 200.5 mW (tiles at 10.22 mW each) | same run |
| top outline | from the floorplan | 600.00 x 267.30 um (160,380 um2), 8.2% standard-cell utilization | checks/design_figures.tcl on the fourth pass |
| top clock insertion (clk, SS) | balanced | 316 to 845 ps | same script |
| SLVT share | at most 25% per level | tile 0.12% (34 of 27,851 cells); top 0.47% (207 of 43,711) | same script |
| flat timing across the hierarchy | 0 ps or better | func: setup -594.3 ps at SS (scan_in[30] into u_tile_7), hold -51.4 ps at FF (a tile's best cost into the reduction); shift: hold -23.4 ps at FF, setup passes | checks/flat_timing.tcl on the fourth pass |
| rotator | reported | worst setup -99.7 ps, longest bank-to-tile net 417.80 um | checks/rotator.tcl on the fourth pass |
| scan flush | every chain shifts | tile 4 chains of 452 to 454 flops; top 37 chains of 177 to 1,033 flops (18,819), routed | checks/scan_flush.py on the routed tile and the fourth pass |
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
| `make top-eco` | the routed ECO of the top, written beside the routed database as 5_4_eco.odb (outside the chain to final, since it made the fourth pass worse) |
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

- The routed ECO now reroutes every net and its detailed route converges,
  but on the fourth pass it left setup at -402.7 ps and 832 pins over 320 ps
  of slew. Its repair worked on wire-load estimates for the nets it created
  (EST-0027), and which cause cost the most is not separated.
- The fourth pass's global-route hook passes `-max_iterations 800` to the
  repair, with a comment saying that it bounds the hold rounds. It does not,
  and the hold repair ended by itself. The hook no longer has it.
- The four top mutants that survive are argued in runs/mutants.rst, not
  caught by a test.
- Flat timing's worst func path is a real wire, not a fault of the check.
  On the third pass the scan input net into u_tile_3 was 525 um long,
  264 um of it on M2, and took 600 ps with 1.8 ns of slew at the tile pin,
  which made the tile's input buffer slow. Sign-off's slew check cannot see
  it, because the tile's Liberty gives its inputs no slew limit, and the
  tile's views still don't.
- The fifth pass (60 um clock repeaters, the slew limit on every pin at
  global route) is in the flow. Its global route meets setup (+0.46 ps)
  and hold (+6.48 ps) on estimates with no overflow, and its detailed
  route ended with 1 violation. It has not been through the final stage or
  sign-off.
