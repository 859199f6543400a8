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
