# Kabru-ME

Kabru-ME is the HDR motion-estimation engine of a phone camera processor. It
aligns each exposure bracket to the reference frame by a coarse-to-fine block
search over a three-level luma pyramid, with 16x16 blocks and offsets of -8 to
+7 around four times the parent's vector. It is an ASAP7 hard macro at 1.0 GHz
with eight copies of one hardened search tile (`kabru_tile`) beside a central
spine of twenty SRAMs, the rotator, the reduction and the control
(`kabru_me`).

![routed engine, fifth pass](runs/top_final.png)

The design is **not signed off**. The tile signs off: a full run of
`signoff` on the routed tile gives SIGNOFF PASS with 27 checks, on the RTL
of commit "Rotator: each tile's select decoder reads the row through copy
buffers of its own" and the bench before it (runs/excerpts/tile_signoff.txt).

The top's latest full sign-off run is on its fifth pass to GDS with the
flavour swap, built from that same RTL and the flow inputs of commit
"Flavour swap on the routed top, ahead of the final stage", and run at
commit "Fifth pass signed off from its routing stage"
(runs/excerpts/top_fifth_pass_vt.txt). The verdict is SIGNOFF OPEN: 25
checks pass, among them function, coverage, mutants, structure,
equivalence, DRC, LVS, the RTL comparison, levels, IR drop, power,
parasitics and corners, and setup is met at every corner (+0.8 ps at SS).
Hold at FF (-12.4 ps on 11 endpoints), clock skew at the ports, clock-pin
slew, data slew and one routing marker stay open, each with its figure in
`signoff/pending`.

Against the fourth pass, the kit's 320 ps slew limit on every pin at global
route took the long scan-input nets off the worst paths, and setup went from
-373.3 ps to -59.9 ps on the routed fifth pass (run at commit "Fifth pass
routed", runs/excerpts/top_fifth_pass.txt). The flavour swap on the routed
database (`make top-vt`) then moved 211 cells on failing setup paths one
flavour faster and 21 on failing hold paths one slower, within their
footprints, so no wire changed. With the 60 um clock repeaters, port
registers off at SS fell from 20 to 13, while clock pins over 60 ps at TT
rose from 7 to 15. Detailed routing left one M2 spacing violation at a bank
macro, which sign-off's routing check reports. The routed ECO
(`make top-eco`), now repairing on the extracted wires, reached +14.6 ps
and +5.6 ps before routing, but rerouting every net took it back to
-54.7 ps and -20.4 ps, so it stays outside the chain to the final stage.
runs/top_closure.rst has the record of each pass.

The hand-off views of both levels (`make handoff`: GDS, LEF, Liberty at
three corners, netlist, SPEF and SDC) were built from the tile's layout and
the top's fifth pass with the flavour swap. RTL is frozen at commit "Top:
per-bank select copies, a reference-row register". Its one later change,
the rotator's copy buffers, answers the rtl check's report on the third
pass, and the rtl check passes on the fourth. Any further change needs a
reason from a report, a review or a failing test, and coverage runs in CI.

| target | specification | measured | source |
|---|---|---|---|
| block period | 64 cycles | 64 | bench workload run (sign-off run on the fifth pass with the flavour swap) |
| vector latency | at most 80, fixed | 78, spread 0 | same run |
| results against the reference model | bit-exact | 12 of 12 bench runs pass, RTL and final netlist | same run (bench, gatesim) |
| RTL coverage | 90% lines and branches | 99.2% lines, 98.7% branches | same run |
| mutants | 85% and 70% | top 28 of 30 and 18 of 20; tile 30 of 30 (its own modules) | same run; tile sign-off run (runs/mutants.rst) |
| tile cells | about 24,000 | 26,805 after synthesis | tile sign-off run |
| top own cells | about 20,000 | 29,485 after synthesis | sign-off run on the fifth pass with the flavour swap |
| tile utilization | 58% | 58.9% routed | checks/design_figures.tcl on the routed tile |
| tile setup at SS, hold at FF | 0 ps or better | +5.2 ps, +7.9 ps | tile sign-off run |
| tile IR drop, DRC, LVS, routing | 1%, clean | pass | tile sign-off run |
| tile power, workload bracket | reported | 10.22 mW | tile sign-off run |
| top placed WNS (slow corner, ideal clocks) | about -50 ps or better | -19.7 ps | second pass, 3_detailed_place report |
| top setup at SS | 0 ps or better | +0.8 ps (met at every corner) | sign-off run on the fifth pass with the flavour swap |
| top hold at FF and TT | 0 ps or better | -12.4 ps at FF, 11 endpoints (scan inputs of reduction registers); met at TT and SS | same run |
| top clocks: port registers within 50 ps of the mean, clock-pin slew 60 ps at TT | sign-off check | 13 of 518 port registers off at SS, 2 at TT, 2 at FF (worst 89.3 ps); 15 of 4,307 pins over (worst 81.4 ps) | same run |
| top data slew | 320 ps at SS | 7 pins over, worst 383 ps (13 at FF) | same run |
| top IR drop | 2% | VDD 1.62%, VSS 0.98% | same run |
| top DRC, LVS, antennas | clean | DRC and LVS pass; the kit has no antenna rules | same run |
| top routing | no marker | 1 marker (M2 spacing at a bank macro) | same run |
| top equivalence to synthesis, RTL comparison | proved | both pass | same run |
| top power, workload bracket | reported | 201.7 mW (tiles at 10.22 mW each) | same run |
| top outline | from the floorplan | 600.00 x 267.30 um (160,380 um2), 8.6% standard-cell utilization | checks/design_figures.tcl on the fifth pass with the flavour swap |
| top clock insertion (clk, SS) | balanced | 527 to 846 ps | same script |
| SLVT share | at most 25% per level | tile 0.12% (34 of 27,851 cells); top 1.00% (446 of 44,715) | same script |
| flat timing across the hierarchy | 0 ps or better | func: setup -35.9 ps at SS (a bank read register into u_tile_4's row window), hold -14.1 ps at FF (u_tile_2's best cost into the reduction) and -13.1 ps at SS; shift: passes at every corner | checks/flat_timing.tcl on the fifth pass with the flavour swap |
| rotator | reported | worst setup -35.9 ps, longest bank-to-tile net 247.73 um | checks/rotator.tcl on the fifth pass with the flavour swap |
| scan flush | every chain shifts | tile 4 chains of 452 to 454 flops; top 37 chains of 177 to 1,033 flops (18,819), routed | checks/scan_flush.py on the routed tile and the fifth pass with the flavour swap |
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
| `make top-vt` | the flavour swap on the routed top, which stands as its routed database for the final stage |
| `make top-eco` | the routed ECO of the top, written beside the routed database as 5_4_eco.odb (outside the chain to final, since its reroute lost what its repair gained) |
| `make tile-route-picture`, `make top-route-picture` | a picture of each routed level |
| `make checks` | the project's own checks (flat timing, rotator, figures, scan flush, four-state) |
| `make internal-checks` | the bench with checks bound inside the design; `make internal-checks-mutants` adds the top's mutant survivors |
| `make signoff` | both levels from a clean checkout to GDS, their views, `signoff` at both levels and the checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `signoff run signoff/kabru_me.toml --only lock,design,bench` | the bench on the RTL |

`build/` holds every result and may be a link to a cache folder. Stages are
redone when the content of their inputs changes.

## Open items

What is not met stands in `signoff/pending`, one row each with its figure.
Besides those rows:

- The routed ECO repairs on the extracted wires and then routes every net
  again. On the fifth pass the reroute took its +14.6 ps of setup and
  +5.6 ps of hold back to -54.7 ps and -20.4 ps, with 91 pins over 320 ps.
  Routing only the changed nets again left the router with over a million
  violations on the third pass, and that has not been tried since.
- Top mutant 106 (the search control's second waiting entry) survives, and
  `make internal-checks-mutants` fails on it, a listed miss. The twelve
  bench runs never fill that entry, which the specification's block
  schedule rules out; this is shown by simulation, not proved. The other
  three survivors are caught by the checks bound inside the design
  (runs/mutants.rst).
- The internal checks cover the read-path gates and the macro enables. The
  clock gates of the window writer, the queues, the reduction, the tiles
  and the ring node are not checked in reset.
- The tile's Liberty gives its inputs no slew limit, so sign-off's slew
  check cannot see the tile pins. The flow sets the kit's 320 ps on every
  pin at global route; after routing, the flow's own report still had 42
  tile input pins over it on the fifth pass (worst 466 ps at
  u_tile_3/scan_in[2]).
- The flavour swap brackets every swap with a full timing update. Without
  it the timer read -1,851 ps of setup after the swaps and kept that when
  they were undone, and the cause inside the timer was not found. A
  separate session that listed the remaining hold paths' points on the
  swapped database crashed in the timer (signal 11 in `Path::vertex`), so
  the eleven hold endpoints were not traced one by one.
- Routing only a few nets again works on the routed top: with the marked
  net and two scan-enable nets destroyed, the router kept every other wire
  and converged in 25 minutes (runs/top_closure.rst). It left the same one
  marker, which comes from the access to that bank macro's pin, so the
  marker is not fixed. A partial reroute for hold buffers is not yet in the
  flow.
