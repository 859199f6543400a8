Design review
=============

The first design of Kabru-ME was reviewed against the requirements alone,
by working concrete cases through it (ordinary operation, limits and errors,
and the budgets). Every fix below is now in the specification, and the last
column names the test or run that must show it. A second reading added rows
R-1 to R-3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``vec_valid`` shows word A and the sink holds ``vec_ready`` high. If
       the output register's next state comes from a registered ready, A is
       shown again and taken twice, or lost when ready falls. On ``req_`` a
       duplicate or lost request pairs every later window with the wrong
       request.
     - high
     - Valid, data and ready outputs come from flops. Each ready input drives
       only its output register's load enable and the pop of the queue behind
       it, in the same cycle.
     - bench run with random ``req_ready`` and ``vec_ready`` every cycle,
       counting every word exactly once
   * - DR-2
     - ``rst_n`` falls just after an edge. A synchronous-reset ``win_tready``
       stays high one more cycle and the source retires a beat that the
       writer's reset then drops. The queues can likewise complete a transfer
       that they forget.
     - high
     - Each reset is synchronised for assertion and release. Port handshake
       flops take the second stage on assertion and the fourth on release, so
       a port closes before its logic enters reset and opens after it leaves.
       Clock gates are held open during reset.
     - bench runs that assert each reset alone at many offsets of a transfer
       and make an access in the first cycle after the port reopens
   * - DR-3
     - A 46-beat window at a counted block boundary shifts every later block by
       one beat and the level never completes. A 48-beat window shifts the
       other way.
     - medium
     - A block closes at ``win_tlast`` or at its 47th beat. Other lengths are
       flagged, and after a long block beats are dropped up to the next
       ``win_tlast``.
     - bench run with 46-beat, 48-beat and tlast-less windows in mid-level
   * - DR-4
     - The ring had no flow control, so an access in the first cycle after
       ``ring_rst_n`` rises, or any packet during a ring reset, could be
       neither held off nor served.
     - medium
     - ``ring_in_ready`` and ``ring_out_ready`` were added. The node holds
       ``ring_in_ready`` low during reset and its release.
     - bench run with a ring reset in mid-traffic and an access in the first
       cycle after ``ring_in_ready`` rises
   * - DR-5
     - With the reference buffers at the west end, the reference data crosses
       the worst cut twice, and over a bank only M6 runs west to east at about
       10 usable tracks per um. With 18 um channels the cut ran at 86 to 99%.
     - medium
     - The reference buffers sit beside the rotator column. Tile-bus channels
       of about 23 um, a spine of about 140 um and a die of about 600 x 250 um
       bring the cut to 76 to 81%.
     - global-route congestion of the top's trial placement, with the overflow
       and the map around the rotator column in the run record "Top trial
       placement"
   * - DR-6
     - 24,000 cells at 0.11 um2 in a 102 x 51 um tile sit at 61 to 71% once
       scan and the growth to routing are counted, not 58%.
     - medium
     - The tile is sized with 30% growth and its outline set from the trial
       synthesis count, so that it places at 58%.
     - tile trial synthesis and placement, with counts and utilization in
       the run record "Tile trial synthesis and placement"
   * - R-1
     - After ``rst_n`` alone, windows requested before the reset arrive after
       it and are taken as answers to the new bracket's requests, because
       windows carry no tag. The vectors are wrong and unflagged.
     - high
     - The interface requires the fetch engine to discard every accepted
       request and partial window while ``rst_n`` is low. The integration
       notes repeat it for the fetch side (section Fetch engine).
     - bench run with ``rst_n`` in mid-window and with requests outstanding,
       whose fetch model discards them, followed by a bracket checked word by
       word
   * - R-2
     - At full rate a short window's ``win_tlast`` arrives while the previous
       block is still being searched. ``win_tready`` comes from a flop and
       cannot refuse it, so two searches would share the tiles and the
       correct block's vector would be lost or wrong.
     - high
     - A search starts at ``S(n) = max(L(n) + 4, S(n-1) + 64)``, so searches
       never overlap. Only the short block's latency grows, and it is flagged.
     - bench run with a short block right behind a well-formed one at full
       rate
   * - R-3
     - A ``STATUS`` read crossing to the ``clk`` domain when ``rst_n`` is
       asserted alone could be dropped with its handshake, and the ring
       master would wait forever for its reply.
     - medium
     - Every served ring access returns exactly one reply. A read whose
       ``clk`` domain is in reset, or enters reset before answering, gets a
       reply with the error bit set and data 0.
     - bench run with ``rst_n`` swept over the cycles of a status crossing,
       and a read accepted while ``rst_n`` is low

Smaller points were also taken into the specification:

- each bank set keeps its own slot index
- a start while busy is refused and flagged
- settings cross as held data from ring-side shadows
- ``D`` is one more than the writer's write latency
- the top's clock tree is balanced to the tile's Liberty insertion
- the tile's IR run is fed where the top's straps land on its M6

RTL review
----------

A reading of the RTL against the specification's block schedule found one
piece of dead logic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - finding
     - severity
     - action
     - covered by
   * - RTL-1
     - The search control keeps two entries for closed blocks that wait for
       the search, and its comment expects a short block to close while its
       predecessor still waits. The block schedule rules this out. A block
       waits only behind the running search of the block before it. If block
       n - 1 waits behind the search of block n - 2, it launches at
       ``S(n-2) + 62`` for its first read at ``S(n-2) + 64``. Block n fills
       the same set as block n - 2, so its first beat is taken at
       ``S(n-2) + 63`` at the earliest, and its close reaches the search
       control a cycle after its last beat, when block n - 1 has already
       launched. ``waiting_valid[1]`` is never set, and the second entry's
       tag, set, slot and error registers and the branch that moves them to
       the first entry are dead logic.
     - low
     - Remove the second entry and correct the comment at the next RTL
       change. Until then the entry stays, and mutant 106 in its slot stays a
       listed miss of the bench, since no input reaches it.
     - the internal check ``one_waiting_block`` in every bench run, and the
       proof of the same name for every input sequence with resets of the
       specified length, in the run record "Mutant survivors" (section Clock
       gates in reset and the second waiting entry)
