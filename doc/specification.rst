Kabru-ME specification
======================

Kabru-ME aligns each exposure bracket of an HDR burst to the reference frame.
For every 16x16 block it searches a 31x31 window of the bracket and returns the
offset of lowest cost, over a three-level luma pyramid. A level's search is
centred on four times the vector that the coarser level found for the parent
block, with offsets of -8 to +7 on each axis. The engine is an ASAP7 hard
macro at 1.0 GHz (SS, 0.63 V, 100 C) built from eight copies of one hardened
search tile (``kabru_tile``) and a top level (``kabru_me``) that holds twenty
SRAMs, the rotator, the reduction and the control.

Ports, word layouts and registers are given in the Kabru-ME interface
document. The reference model in ``model/`` is bit-exact with this text, and
where the two differ this text wins.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES`` (h)
     - 8
     - horizontal offsets per tile per cycle
   * - block period
     - 64 cycles
     - 2 vertical groups x 16/h horizontal groups x 16 reference rows
   * - ``SEARCH_DELAY`` (D)
     - 4 cycles
     - from the last beat's handshake to the first search read
   * - ``VECTOR_LATENCY``
     - 78 cycles
     - from the last beat's handshake to ``vec_valid``
   * - largest frame
     - 64 x 64 blocks
     - at level 0, with 16 x 16 at level 1 and 4 x 4 at level 2

Pixel conversion
----------------

The window writer converts each 12-bit sample ``p`` to an 8-bit code. The
reference rows use ``REF_CONV`` and the window rows ``BRACKET_CONV``, each a
white level ``white`` and a shift ``s`` (0 to 15).

- If ``p >= white`` the code is 255, which marks the pixel as excluded.
- Otherwise ``v = min(p << s, 4095)``, and the code is
  ``min((v + 8) >> 4, 254)``.

A white level of 0 excludes every pixel. A white level of 4095 excludes only
the sample 4095.

Search
------

The candidate at offset (``dx``, ``dy``), each -8 to 7, compares reference
pixel (``x``, ``y``) with window pixel (``x + dx + 8``, ``y + dy + 8``), for
``x`` and ``y`` of 0 to 15. Each pair costs the absolute difference of the two
codes, or the 12-bit ``PENALTY`` if either code is 255. A tile sums the 16
terms of a row and accumulates rows with saturation, so a candidate's cost is
``min(total, 65535)`` where the total is summed in row order with the
saturation applied after every row. The saturated sum equals
``min(sum of all 256 terms, 65535)``.

The winning candidate has the lowest cost. Ties go to the lowest raster index
``(dy + 8) * 16 + (dx + 8)``, which is the first candidate in raster order.

Storage
-------

The engine has two bank sets, each of eight window banks
(``fakeram7_64x256``) and one reference buffer (``fakeram_256x128``). Block
``n`` of a bracket fills set ``n mod 2``. Each set keeps its own slot index
``x`` (0 to 15), which advances by one with each block that fills the set and
wraps. The slot indices are cleared only by ``rst_n`` and carry over from one
bracket to the next, while the first block of every bracket goes to set 0.

- Window row ``w`` (0 to 30) is written to bank ``w mod 8`` at word
  ``4 x + (w >> 3)``, with pixel ``i`` in bits ``8 i + 7 : 8 i``. Bits 255:248
  are written as 0.
- Reference row ``r`` (0 to 15) is written to the reference buffer at word
  ``16 x + r``, with pixel ``i`` in bits ``8 i + 7 : 8 i``.

The search of a block reads for 64 cycles in the order vertical group ``g``
(0, 1), horizontal group ``k`` (0 to 16/h - 1) and reference row ``r``
(0 to 15). In each cycle tile ``t`` needs window row ``r + 8 g + t``, held in
bank ``(r + t) mod 8``. Each bank reads its own address, and its data is cut to
the ``h + 15`` pixels that start at pixel ``k h``. The eight cut rows go to the
bank read registers, and the reference row to the reference register. In the
next cycle the rotator sends read register ``(r + t) mod 8`` to tile ``t`` and
the reference register to every tile, into the tiles' input flops.

Tile
----

A tile handles vertical offset ``dy = 8 g + t - 8`` and, in pass ``k``, the
horizontal offsets ``dx = k h + j - 8`` for lanes ``j`` of 0 to h - 1. Lane
``j`` compares reference pixel ``i`` with segment pixel ``i + j``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and a synchronous active-low reset from the top's synchroniser
   * - ``in_valid``
     - in
     - 1
     - a row is on the inputs
   * - ``in_first``
     - in
     - 1
     - first row of a pass, on which the accumulators restart
   * - ``in_last``
     - in
     - 1
     - last row of a pass, after which the pass result follows
   * - ``in_window``
     - in
     - 8 (h + 15)
     - window segment, pixel ``i`` in bits ``8 i + 7 : 8 i``
   * - ``in_reference``
     - in
     - 128
     - reference row
   * - ``penalty``
     - in
     - 12
     - cost of an excluded pair, static during a bracket
   * - ``out_valid``
     - out
     - 1
     - a pass result
   * - ``out_cost``
     - out
     - 16
     - lowest saturated cost of the pass
   * - ``out_lane``
     - out
     - log2 h
     - its lane, the lower lane on a tie
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 
     - 1, 4, 4
     - scan, four chains

Every input goes straight to a flip-flop, and every output comes from one.
``out_valid`` is high for one cycle, exactly 6 cycles after the cycle in which
``in_valid`` and ``in_last`` were on the tile's inputs. A pass is 16 rows
with ``in_first`` on the first and ``in_last`` on the last.

Reduction
---------

The reduction takes the eight tile results of a pass in the same cycle. Tile
``t``'s result in pass (``g``, ``k``) with lane ``j`` stands for raster index
``(8 g + t) * 16 + k h + j``. The reduction keeps a running best over the
block's passes and compares on (cost, raster index), lower first, so the
result does not depend on the pass order.

Levels and sequencing
---------------------

A start takes the settings and runs levels 2, 1 and 0 in that order. With a
level-0 frame of ``W`` x ``H`` blocks, level 1 has ``ceil(W / 4)`` x
``ceil(H / 4)`` and level 2 ``ceil(W / 16)`` x ``ceil(H / 16)`` blocks.

- Within a level, requests are issued in raster order, block y then block x.
- The parent of block (``bx``, ``by``) is block (``bx >> 2``, ``by >> 2``) of
  the next coarser level. Level 2 has parent vector (0, 0).
- The vectors of levels 2 and 1 are written to that level's vector-field
  macro (``fakeram_256x64``) at word ``by * W_level + bx``, vector x in bits
  8:0 and vector y in bits 24:16.
- A level's first request is issued only once the coarser level's last vector
  has been written to its field.
- Every vector leaves on ``vec_*`` in block order, the three levels in turn.

The in-flight queue holds up to 16 requests that have been issued but whose
window has not yet closed. Windows answer requests in the order issued. A
window beat is accepted only while at least one issued request has no window.
The bracket ends, and busy falls, when the last level-0 vector has left on
``vec_*``.

Framing
-------

A block is the run of beats that starts after the previous block closed. It
closes at a beat with ``win_tlast`` or at its 47th beat, whichever comes
first. A block of 47 beats with ``win_tlast`` on the last is well formed.

- A block that closes with ``win_tlast`` before beat 47 is short. It is
  searched with whatever its banks held, and its vector has the framing error
  flag set.
- A block that closes at beat 47 without ``win_tlast`` is long. It is searched
  and flagged, and the following beats are accepted, while an issued request
  has no window, and dropped up to and including the next ``win_tlast``.
- Any malformed block sets the sticky ``framing_error`` flag.

A short or long window therefore costs one flagged block. A window that loses
``win_tlast`` altogether swallows the next one, and the framing error then
calls for a reset of the ``clk`` domain.

Block schedule
--------------

Let ``L(n)`` be the cycle in which block ``n``'s last beat is accepted and
``S(n)`` the cycle of its first search read. The engine keeps

``S(n) = max(L(n) + 4, S(n-1) + 64)``

so the searches of two blocks never overlap, even after a short block. A
beat accepted in cycle ``L`` is converted over cycles ``L + 1`` and ``L + 2``
and written into its bank at the end of cycle ``L + 3``. The first search read
takes its bank at the end of cycle ``L + 4``, so with ``D = 4`` the last row
is written one cycle before it can be read, and no bank sees a write and a
read in the same cycle.

The window writer holds ``win_tready`` low:

- for a block's 47th beat, until the cycle ``S(n-1) + 60``, so that a
  well-formed block always has ``S(n) = L(n) + 4``
- for a block's first beat, until its set's previous search has issued its
  last read, ``S(n-2) + 63``
- for a block's first beat, while four blocks whose first beat has been
  accepted have no vector in the ``vec_*`` output register yet. A vector that
  enters the register frees its place from the third edge after.
- while no request taken on ``req_*`` at least three cycles before is waiting
  for its window
- while the ``clk`` domain is in reset, and during its release

A well-formed block's vector is valid on ``vec_*`` exactly 78 cycles after
the cycle of its last beat's handshake, when the vector queue is empty and
``vec_ready`` is high. The count is:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last beat to first search read (D)
     - 4
   * - 64 read cycles, the last at ``S + 63``
     - 63
   * - macro read and read register
     - 1
   * - rotator into the tile's inputs (tile input cycle ``S + 65``)
     - 1
   * - tile, to ``out_valid``
     - 6
   * - reduction and running best
     - 2
   * - vector sum and output register
     - 1
   * - total
     - 78

At full rate the fetch engine delivers 47 beats in every 64 cycles and the
engine completes one block every 64 cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - ring node and shadow registers

The engine is timed with ``clk`` at 1.0 ns, but in functional mode ``clk``
may run at any period from 1.0 ns to 13 ns. Every crossing is a level
handshake through two-flop synchronisers, and the minimum reset lengths
below hold up to 13 ns. Both clocks run without stopping in functional mode.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is taken through a
reset synchroniser of four flip-flops for both assertion and release, since no
ASAP7 scan flop has an asynchronous reset. The raw reset enters the first
stage only, and assertion shifts down the chain like release, so that the
stages fall on successive edges. Every register has a synchronous
reset or none. The clocks must run while a reset lasts. ``scan_mode`` bypasses
the synchronisers.

- The logic of a domain is in reset while the third stage is low.
- The port handshake flops of the domain (``win_tready``, ``req_valid``,
  ``vec_valid``, ``ring_in_ready``, ``ring_out_valid``) are reset while the
  second or the fourth stage is low. A port therefore closes one cycle before
  the logic behind it enters reset and opens one cycle after it leaves.
- A clock gate is held open while its domain is in reset. Registers that
  hold data for the other domain (the settings copy and the status sample)
  use plain load enables instead of gates, so that they never move while the
  other side may read them.

Work in flight in the domain is discarded. After ``rst_n`` alone the engine
is idle with empty queues and cleared sticky flags, the ring shadows keep
their values, and no bracket runs until the next start. After ``ring_rst_n``
alone the shadows return to their reset values and the ring node is empty,
while a running bracket goes on.

Each domain sees the other's reset through a two-flop synchronised flag, and
abandons any crossing in flight when the flag is seen, so that neither side
takes a stale level for a new request. A status read abandoned this way is
answered with the error reply.

Minimum lengths, with both clocks running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 32 ``clk`` cycles (32 ns)
     - the ring domain must sample the ``clk`` reset flag, and three
       ``ring_clk`` periods cover the sampling edge and the synchroniser
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (40 ns)
     - the synchroniser's four stages, which also cover the ``clk`` side's
       flag synchroniser for any ``clk`` period up to 13 ns (both modes)

A start during the cycles in which either reset is being released may be
lost, since the node holds ``ring_in_ready`` low until the release completes.
