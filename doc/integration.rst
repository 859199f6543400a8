Integration notes
=================

Kabru-ME is delivered as one hard macro, ``kabru_me``, with its GDS, LEF
abstract, Liberty views, netlist, SPEF and SDC. It sits between the fetch
engine, which reads frames from memory, and the warp and merge partitions,
which take its vectors. These notes state what the chip must do for the
macro to behave as the specification says.

Fetch engine
------------

- Requests leave on ``req_*`` in the order in which windows must come back.
  Windows carry no tag, so the fetch engine must return exactly one window
  per accepted request, in request order.
- Each window is 47 beats, 16 reference rows then 31 window rows, with
  ``win_tlast`` on the last. The layout of a beat is in the interface
  document.
- Window pixels outside the level's image are the fetch engine's to fill.
  The reference model and the testbench take the nearest edge pixel, and a
  different rule changes only the vectors of edge blocks.
- While ``rst_n`` is low, the fetch engine must discard every accepted request
  and every partly delivered window. After the release it starts afresh with
  the requests that the engine then issues. An old window must never answer a
  new request, since nothing in the window would show it.
- At full rate the fetch engine must deliver 47 beats in every 64 cycles. It
  may deliver them with gaps. The engine holds ``win_tready`` low where the
  block schedule requires.

Vector latency
--------------

The fetch engine may schedule the next level's windows on the fixed vector
latency. A well-formed block's vector is valid on ``vec_*`` exactly 78
``clk`` cycles after the handshake of its last window beat, provided the
vector queue is empty and ``vec_ready`` is high. The latency is the same for
every block. It grows only for a malformed block, which is flagged in its
vector word, or while the sink holds ``vec_ready`` low.

Register ring
-------------

The node answers to node number 6'h01 on the ring. Every access that it
serves returns exactly one reply packet, with the error bit set when the
access failed. A ring master may therefore count replies. A start while a
bracket runs is refused and flagged in ``STATUS``, and software should poll
``STATUS`` for busy before starting the next bracket.

Resets and clocks
-----------------

Both clocks must run while either reset is low. ``rst_n`` must be held low for
at least 32 ``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles. Either may be asserted alone. ``scan_en`` and ``scan_mode`` must be
held low in functional mode.

Power
-----

The macro's supply pins are its M9 straps. The chip's grid is expected to
feed them from above at a pitch of 30 um or less, and the static IR drop of
the macro (2% of the supply, with 1% more inside each tile) is computed with
feed points at that pitch. A coarser feed adds its own drop to the chip's
budget.
