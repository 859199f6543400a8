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
