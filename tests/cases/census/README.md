# Hold buffers by source

`hold_sources.tcl` reads one engine database and counts its hold buffers
(`hold*`) by what drives the first buffer of each chain: a top port by name,
a register, an SRAM, a tile output or other logic. Buffers on a branch,
where one hold buffer drives two, count under the chain they branch from.
The script prints `TOTAL` and one `COUNT` line for the chains and the buffers
of each source, and ends on a PASS or FAIL line.

    DB=<build>/kabru_me/results/6_final.odb openroad -exit -no_init tests/cases/census/hold_sources.tcl

It fails, with exit status 1, when `DB` is unset or names no readable
database, when the database has no hold buffers, when a hold buffer has no
`A` or `Y` pin or leaves one open, when its output drives nothing, when a
chain's first net has no driver (or two), when a buffer is reached twice,
and when some hold buffers are on no chain from a source, as in a loop. It was run on the eighth and ninth
passes' databases after the tree, after global route and at the end (the
engine cell census record, "Ninth pass").

## Runs on the tenth pass

Every run below reads a database of the tenth pass's build or a copy of its
`6_final.odb` with one defect. The copies were written by OpenROAD
(`disconnect` and `connect` on the pin named, then `write_db`) and stay
outside the repository. Each run took about 3 s.

| input | printed | exit |
| --- | --- | --- |
| `6_final.odb` | `TOTAL 3673`, `win_tdata` 1,257 buffers in 372 chains, registers 1,488 in 1,102, other logic 872 in 417, `PASS 3673 hold buffers in 1939 chains` | 0 |
| `5_1_grt.odb` | `TOTAL 3670`, `PASS 3670 hold buffers in 1939 chains` | 0 |
| `4_cts.odb` | `TOTAL 3165`, `PASS 3165 hold buffers in 1597 chains` | 0 |
| `DB` unset | `FAIL DB is not set` | 1 |
| `DB` naming no file | `FAIL missing .../missing.odb` | 1 |
| `3_place.odb`, before hold repair | `FAIL no hold buffers (hold*) in .../3_place.odb` | 1 |
| undriven: the output of `u_read_path.g_bank[4].segment_q[125]` taken off the net in front of `hold32808` | `FAIL _02353_ before hold32808 has no driver` | 1 |
| dangling: `Y` of `hold32846` left open | `FAIL hold32846 has its Y pin unconnected` | 1 |
| unloaded: the input of `place28870` taken off the output of `hold32808` | `FAIL hold32808 drives nothing on net32802` | 1 |
| two drivers: the `QN` of `u_read_path.g_bank[4].segment_q[124]` moved onto the net in front of `hold32808` | `FAIL _02353_ before hold32808 has 2 drivers` | 1 |
| loop: `A` of `hold32579` moved onto its own output net | `FAIL 1 of 3673 hold buffers are on no chain from a source` | 1 |
| branch: `A` of `hold32579` moved onto the output of `hold32846`, which also drives `hold36129` | `TOTAL 3673`, registers 1,489 buffers in 1,102 chains, other logic 871 in 416, `PASS 3673 hold buffers in 1938 chains` | 0 |

The three passing runs on the build print the same counts as the script did
before these checks were added. The earlier script passed, with exit status
0, on six of the bad inputs:

| input | what the earlier script printed | exit |
| --- | --- | --- |
| `3_place.odb` | `TOTAL 0` and nothing else | 0 |
| undriven | the chain counted as `none`, 1 chain of 1 buffer | 0 |
| unloaded | the same counts as on `6_final.odb` | 0 |
| two drivers | the same counts as on `6_final.odb` | 0 |
| loop | `TOTAL 3673` with 3,672 buffers in the counts | 0 |
| branch | `TOTAL 3673` with 3,672 buffers in the counts, the moved buffer under no source | 0 |

It stopped on the dangling copy with a Tcl error (`invalid command name
"NULL"`, exit status 1) and on the missing or unset `DB` with OpenROAD's
own error. A branch is a structure that hold repair can build, so the
script now counts it instead of failing.
