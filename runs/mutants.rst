Mutant survivors
================

``signoff run ... --only lock,design,bench,mutants`` at both levels, on the
bench of commit "Bench: exclusion and zero-penalty brackets" and the RTL of
"Specification: the two-cycle conversion".

.. list-table::
   :header-rows: 1

   * - level and draw
     - before
     - after
   * - kabru_tile, the tile's own modules
     - 25 of 30
     - 30 of 30
   * - kabru_tile, control
     - 15 of 20
     - 15 of 20
   * - kabru_me, all modules
     - 28 of 30
     - 28 of 30
   * - kabru_me, control
     - 17 of 20
     - 18 of 20

The five tile survivors (penalty bit 6 in the lane-5 select, a carry-save
majority bit and an xor bit, ``row_carry[14]`` and the exclusion flag of
window pixel 17) are caught by the ``exclusions`` and ``penalty0`` brackets of
the workload run. The top's ``vector_room_two`` survivor is caught by the
one-beat windows under back-pressure in ``early_tlast``.

Survivors left
--------------

We could not find a test at the ports for these. Each stays a listed
weakness of the bench, argued here and not proved.

- Top, a bank macro enabled while idle. The read data is captured only on
  ``cut_valid``, one cycle after a real read.
- Top, the read-register clock gates opened in reset or every cycle. The
  registers then take data that the rotator passes on only while valid.
- Top, the slot of the search control's second waiting entry. A block's first
  beat waits until its set's previous search has issued its last read, so a
  block closes only after its predecessor has launched, and the second entry
  is never filled.
- Tile control draw, five survivors: the terms and result gates always open,
  the cost gate not held open in reset, and ``terms_valid`` stuck at 1. The
  cost accumulator restarts on ``in_first``, and ``out_cost`` changes only
  while ``out_valid`` is low.

Second pass RTL
---------------

On the RTL of commit "Top: per-bank select copies, a reference-row
register" the draw changed, and ``--only coverage,mutants`` gave 27 of 30
and 18 of 20 for the top. The new survivor held bit 2 of the writer's copy
of the bracket shift at 0: no bracket in any run had a shift with that bit
set in a way that changed a result. The ``shifts`` case, run in the workload
run after the other extra brackets, has shifts 4 and 6, and its generator
refuses data in which clearing any set shift bit leaves the vector words
unchanged. With it the bench fails on that fault, and the top's mutants are
28 of 30 and 18 of 20 (``--only lock,design,bench,coverage,mutants``, lines
99.2% and branches 98.7%). The four survivors left are the ones argued
above: the idle bank enable, the read-register gate open in reset (two
draws) and the second waiting entry's slot.

Internal checks
---------------

On the RTL of commit "Rotator: each tile's select decoder reads the row
through copy buffers of its own" the draw is unchanged, and ``--only
lock,design,bench,coverage,mutants`` gave 28 of 30 and 18 of 20 again, with
the same four survivors. Three checks inside the design were then tried in
the bench:

- a bank macro's enable is high only in the cycle after a read or write of
  that bank
- every read-register gate is open while the clk domain is in reset, as the
  specification's section on resets requires of every clock gate
- a read register holds its value across an edge where ``cut_valid`` was low

They never fired on the RTL (16 of 16 bench items), and each failed all 12
bench runs on a hand-made copy of the first three survivors' faults. The
design check rejects a bench that reaches inside the design (16 places), so
the checks were taken out again and the three survivors stay argued above.

The fourth survivor cannot be reached. A waiting block launches when the
running search reaches its count of 63, and the next block's first beat is
held until its set's previous search has issued its last read (the
specification's block schedule). A block therefore closes at least one cycle
after its predecessor launched, ``waiting_valid[1]`` is never set, and the
faulty branch never runs.

Internal checks outside the bench
---------------------------------

Signoff's bench may not look inside the design, so the checks tried above now
live in ``tests/internal/`` and run beside it. ``kabru_internal_checks.sv``
binds them into the design's modules, so they cover every instance: the 16
window banks, both reference buffers, the nine read-path gates (eight bank
read registers and the reference register) and the search control.
``run.py`` builds the bench of design.json with its design files, the checks
and ``kit_cells.sv`` (behavioural models of the kit's clock gate and buffer)
with Verilator ``--binary --timing``, and runs each plusargs entry from the
repository root with ``+period_ns=1`` last. A run passes when its last bench
line is BENCH PASS and no check fired. Each run also prints how many times
each check judged, and a check that judged none, a build error, a time-out or
an unread log fails the run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - source
   * - ``macro_enable``
     - a bank's or reference buffer's chip enable is high exactly in the cycle
       after a read or write of that macro
     - the statement of work's implementation section (clock gating throughout)
   * - ``gate_open_in_reset``
     - each read-path gate's ``ENA`` is high while the clk domain is in reset
     - the specification's section on resets
   * - ``gate_closed_when_idle``
     - each read-path gate's ``ENA`` is low out of reset while ``cut_valid`` is
       low
     - the statement of work's implementation section, the specification's
       section on storage
   * - ``gate_open_on_cut``
     - each read-path gate's ``ENA`` is high while ``cut_valid`` is high
     - the specification's section on storage
   * - ``register_hold``
     - every bank read register and the reference register keep their value
       across an edge where ``cut_valid`` was low
     - as ``gate_closed_when_idle``
   * - ``one_waiting_block``
     - ``waiting_valid[1]`` of the search control is never set
     - the specification's block schedule

The command was::

    python3 tests/internal/run.py --build /var/cache/kabru/h_int/final3 --mutants

It builds the RTL and then each survivor in a copy of ``rtl/`` outside the
checkout, five builds of about 2 minutes each with 4 threads, and took 762 s
in all while other jobs loaded the machine. Mutants 3, 16 and 100 are
narrowed to their own instance (a parameter that only ``g_set[0].g_bank[0]``
sets, and the generate index ``b``). For mutant 106 the drawn netlist turns
a constant 0 into 1, so that ``waiting_slot[0]`` takes ``block_slot`` instead
of ``waiting_slot[1]`` under ``launch && waiting_valid[1]``, and the copy
makes that assignment.

.. list-table::
   :header-rows: 1

   * - survivor
     - result
     - checks that fired
   * - RTL as it stands
     - 12 of 12 runs pass, no check fired
     - none
   * - 3, bank enable stuck at 1 in ``g_set[0].g_bank[0]``
     - caught in 12 of 12 runs
     - ``macro_enable``, at that bank only
   * - 16, ``!rst_n`` inverted in ``g_bank[5]``'s read gate
     - caught in 12 of 12 runs
     - ``gate_open_in_reset``, ``gate_closed_when_idle`` and
       ``register_hold``, at bank 5 only
   * - 100, ``!rst_n`` stuck at 1 in ``g_bank[1]``'s read gate
     - caught in 12 of 12 runs
     - ``gate_closed_when_idle`` and ``register_hold``, at bank 1 only
   * - 106, the second waiting entry's slot
     - not caught, all 12 runs pass
     - none

The script therefore ends with FAIL on ``--mutants``. Mutant 106 changes the
design only in a cycle with ``waiting_valid[1]`` set, and ``one_waiting_block``
held in every run of the RTL and of the mutant (355,092 cycles judged in each
set of 12 runs). The check itself was seen to fire on a copy in which the
search control releases a set to the writer at a count of 56 instead of 62
(``run.py --build DIR --only release``): ``early_tlast`` set
``waiting_valid[1]`` and the check fired there, ahead of the bench's own
failure, while the other 11 runs passed.

With these files in the tree, ``signoff run signoff/kabru_me.toml --only
lock,design,bench --out /var/cache/kabru/h_int/so -j 4`` passed lock, design
(14 of 14, with 0 places where the bench reaches inside the design) and
bench (16 of 16).

Open items:

- Mutant 106 stays a survivor. The twelve runs show that the second waiting
  entry is never filled, which is a simulation of these runs and not a proof.
  The RTL keeps that entry, with a comment that a short block can close while
  its predecessor waits, which the specification's block schedule rules out.
  RTL is frozen, and the entry stays as it is.
- Signoff's coverage and mutants checks run the project's bench alone, so
  these checks do not enter their figures. The fifth pass's sign-off run gave
  28 of 30 and 18 of 20 for the top again, with the same four survivors.
- ``make internal-checks`` runs the RTL part in CI. ``make
  internal-checks-mutants`` adds the survivors and fails on mutant 106, a
  listed miss.
- The checks cover the read-path gates only. The clock gates of the window
  writer, the queues, the reduction, the tiles and the ring node are not
  checked in reset.
- The macro enable rule rests on the statement of work's call for clock
  gating throughout. No document states in so many words that an idle macro
  is disabled.

Clock gates in reset and the second waiting entry
-------------------------------------------------

The internal checks now judge every clock gate of the engine in reset, as the
specification's section on resets and the fix of DR-2 in the design review
require, and the second waiting entry is proved never to fill. This closes
the first and the fourth open item above.

At every edge where a module's reset is low, each of its gates must have
``ENA`` high. The tile also gets a rule out of reset, because four of its
five control survivors hold a gate open, which no reset check can see. Its
expected enables are counted from the tile's own ``in_valid`` and
``in_last``, not from its valid flags.

.. list-table::
   :header-rows: 1

   * - check
     - gates
     - rule
   * - ``writer_gates_in_reset``
     - the window writer's input, stage and write gates
     - ``ENA`` high while ``rst_n`` is low
   * - ``inflight_gates_in_reset``
     - the in-flight queue's 16 entry gates and its request gate
     - as above
   * - ``vector_gates_in_reset``
     - the vector queue's 4 entry gates and its port gate
     - as above
   * - ``reduction_gates_in_reset``
     - the reduction's pair and best gates
     - as above
   * - ``tile_gates_in_reset``
     - the five gates of each of the eight tiles
     - as above
   * - ``tile_gate_enable``
     - the same gates out of reset
     - terms, sums and costs open exactly one, two and three cycles after a
       row is on the tile's inputs, finalists and result four and five
       cycles after a pass's last row
   * - ``ring_gates_in_reset``
     - the ring node's six gates
     - ``ENA`` high while the ring logic reset is low, judged on ``ring_clk``

The second waiting entry of the search control cannot be filled, and the
specification's block schedule is the reason. A block waits only behind the
running search of the block before it, since an idle search control launches
it at once. If block n - 1 waits behind the search of block n - 2, it launches
at ``S(n-2) + 62`` for its first read at ``S(n-2) + 64``. Block n fills the
same set as block n - 2, so its first beat is taken at ``S(n-2) + 63`` at the
earliest, and its close reaches the search control a cycle after its last
beat, when block n - 1 has already launched. No case folder can therefore
fill the entry. It is taken to the design review as dead logic (RTL-1), and
the RTL stays as it is.

This is now proved as well as simulated. ``kabru_schedule_proof.sv`` holds
the window writer, the search control and the clk reset synchroniser with
window beats, requests, vector pops, resets, ``scan_mode`` and starts left
free, and ``one_waiting_block.sby`` proves with PDR that ``waiting_valid[1]``
stays low after the first reset. One thing is assumed: a start comes only
while no block is open, waiting or being searched, which holds because a
start is accepted only while busy is low. Without it a start in mid-window
sends the next block to a busy set, and the proof fails. A cover task
reaches a block waiting behind a running search, so the assumption does not
hide the case. The script ties the harness's undriven wires to the modules'
own registers after flattening, so the RTL is read unchanged. ``run.py``
runs the proof on the RTL and on two copies.

Runs
~~~~

The commands were::

    make internal-checks
    python3 tests/internal/run.py --build DIR --threads 2 --only 3 16 100 106 tile93 tile96 tile102 tile106 tile108 release writer_reset inflight_reset vector_reset reduction_reset ring_reset
    python3 tests/internal/run.py --build DIR --threads 2 --runs ...

All ran on the RTL of commit "Hand-off: one SDC per sign-off mode, a read
check as integration reads the views, input slew limit in the engine's
Liberty, integration notes" and the bench of commit "Bench: resets at their
minimum lengths from random registers, every cycle of both ring handshakes,
accesses in the first cycle after each reset". ``make internal-checks``
passed (12 of 12 runs, proof and cover PASS, 197 s with a fresh build). Each
copy in the second command is a build of about 2.5 minutes with 2 threads,
and the command took 2758 s. The proof column comes from the harness as it
stands, run on the RTL and on the two copies after that command.

.. list-table::
   :header-rows: 1

   * - copy
     - bench runs
     - checks that fired
     - proof
   * - RTL as it stands
     - 12 of 12 pass
     - none
     - PASS, cover reached
   * - 3, 16, 100 (top survivors)
     - caught in 12 of 12 each
     - as before
     -
   * - 106, the second entry's slot
     - not caught, all 12 pass
     - none
     - PASS
   * - tile 93, cost gate closed in reset
     - caught in 12 of 12
     - ``tile_gates_in_reset``
     -
   * - tile 96, ``terms_valid`` stuck at 1
     - caught in 12 of 12
     - ``tile_gate_enable`` (sums and costs gates)
     -
   * - tile 102 and tile 106, terms gate always open
     - caught in 12 of 12 each
     - ``tile_gate_enable``
     -
   * - tile 108, result gate always open
     - caught in 12 of 12
     - ``tile_gate_enable``
     -
   * - no reset term in the writer's stage gate
     - caught in 12 of 12
     - ``writer_gates_in_reset`` alone
     -
   * - no reset term in the in-flight queue's request gate
     - caught in 12 of 12
     - ``inflight_gates_in_reset`` alone
     -
   * - no reset term in the vector queue's entry gates
     - caught in 12 of 12
     - ``vector_gates_in_reset`` alone
     -
   * - no reset term in the reduction's best gate
     - caught in 12 of 12
     - ``reduction_gates_in_reset`` alone
     -
   * - no reset term in the ring node's penalty gate
     - caught in 12 of 12 (the bench alone fails 5)
     - ``ring_gates_in_reset`` alone
     -
   * - a set released at a count of 56
     - caught in 1 of 12 (``early_tlast``)
     - ``one_waiting_block``
     - FAIL, counterexample at step 114

The bench alone passed on every reset-term copy but the ring node's, so these
faults are seen only inside the design. On the RTL, ``one_waiting_block``
judged 705,151 cycles in the 12 runs. It also held in 60 further runs with
``--runs`` (seeds 2 to 9 of ``random_ready`` and ``stalls``, 3 to 8 of
``clk_reset``, 2 to 4 of ``both_resets``, ``ring_reset``, ``ring`` and
``small``, ``early_tlast``, ``framing`` and ``workload`` on the four 8 x 8
cases, ``random_ready`` and ``stalls`` on five more cases, and four runs
from random registers), with 2,798,711 cycles judged and all 60 runs
passing. No check fired in any run of the RTL.

Survivors that remain
~~~~~~~~~~~~~~~~~~~~~

- Top, mutant 106. No input sequence reaches the faulty branch, as the proof
  shows, so no test can kill it. It stays a listed miss of the bench, and
  ``make internal-checks-mutants`` ends with FAIL on it.
- Signoff's mutants check runs the project's bench alone, so its figures are
  unchanged: 28 of 30 and 18 of 20 for the top, 30 of 30 and 15 of 20 for
  the tile. Mutants 3, 16 and 100 of the top and the tile's five control
  survivors are caught only by the internal checks.
