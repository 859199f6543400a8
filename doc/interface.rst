Kabru-ME interface
==================

Kabru-ME is a hard macro with one functional clock domain (``clk``) and a
slow register ring (``ring_clk``). The fetch engine asks for windows on the
east edge and returns them on the west edge. Vectors leave on the east edge.
Settings and status travel on the register ring at the south edge.

Every valid, data and ready output is driven straight from a flip-flop. A
ready input drives only the load enable of its port's output register and the
pop of the queue behind it, in the same cycle. A transfer takes place on a
rising edge of the port's clock at which valid and ready are both high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - engine clock, 1.0 GHz in functional mode (any period from 1.0 ns to
       13 ns), 100 MHz in shift
   * - ``rst_n``
     - in
     - 1
     - async
     - engine reset, active low, taken through a synchroniser
   * - ``ring_clk``
     - in
     - 1
     - 
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low, taken through a synchroniser
   * - ``win_tdata``
     - in
     - 512
     - clk
     - one window beat, 32 lanes of 16 bits
   * - ``win_tvalid``
     - in
     - 1
     - clk
     - beat valid
   * - ``win_tlast``
     - in
     - 1
     - clk
     - last beat of a window
   * - ``win_tready``
     - out
     - 1
     - clk
     - beat accepted
   * - ``req_valid``
     - out
     - 1
     - clk
     - window request valid
   * - ``req_data``
     - out
     - 64
     - clk
     - window request word
   * - ``req_ready``
     - in
     - 1
     - clk
     - request taken by the fetch engine
   * - ``vec_valid``
     - out
     - 1
     - clk
     - vector word valid
   * - ``vec_data``
     - out
     - 64
     - clk
     - vector word
   * - ``vec_ready``
     - in
     - 1
     - clk
     - vector taken by the sink
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - ring packet arriving
   * - ``ring_in_ready``
     - out
     - 1
     - ring_clk
     - arriving packet accepted
   * - ``ring_in_write``
     - in
     - 1
     - ring_clk
     - packet is a write
   * - ``ring_in_addr``
     - in
     - 16
     - ring_clk
     - packet address
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - packet data
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - ring packet leaving
   * - ``ring_out_ready``
     - in
     - 1
     - ring_clk
     - leaving packet taken by the next node
   * - ``ring_out_write``
     - out
     - 1
     - ring_clk
     - packet is a write
   * - ``ring_out_addr``
     - out
     - 16
     - ring_clk
     - packet address
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - packet data
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode, bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 37
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 37
     - 
     - scan chain outputs

Scan chains 0 to 31 belong to the tiles (chain ``4 t + c`` is chain ``c`` of
tile ``t``), chains 32 to 35 hold the top's ``clk`` flip-flops and chain 36
its ``ring_clk`` flip-flops. No chain mixes clock domains. In functional mode
``scan_en`` and ``scan_mode`` are held low.

Window beat
-----------

Lane ``i`` of a beat is ``win_tdata[16 i + 15 : 16 i]``. Its low 12 bits are a
linear luma sample and its high 4 bits are ignored. A window is 47 beats:

.. list-table::
   :header-rows: 1

   * - beat
     - content
     - lanes used
   * - 0 to 15
     - reference rows 0 to 15 of the block
     - 0 to 15 (pixel ``x`` in lane ``x``)
   * - 16 to 46
     - window rows 0 to 30
     - 0 to 30 (pixel ``x`` in lane ``x``)

Lanes 16 to 31 of a reference beat and lane 31 of a window beat are ignored.
``win_tlast`` is high on beat 46. Window row ``w`` holds the bracket pixels of
row ``oy + w`` and columns ``ox`` to ``ox + 30``, where (``ox``, ``oy``) is
the request's window origin. Pixels outside the frame are the fetch engine's
to fill.

Request word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - pyramid level (2, 1 or 0)
   * - 7:2
     - block x
   * - 13:8
     - block y
   * - 15:14
     - zero
   * - 29:16
     - window origin x, two's complement, pixels of the level
   * - 31:30
     - zero
   * - 45:32
     - window origin y, two's complement
   * - 63:46
     - zero

The origin is ``16 b + 4 p - 8`` for each axis, where ``b`` is the block
coordinate and ``p`` the vector of the parent block at the next coarser level
(zero at level 2).

Vector word
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - pyramid level
   * - 7:2
     - block x
   * - 13:8
     - block y
   * - 14
     - framing error (the block's window was not 47 beats ending in
       ``win_tlast``)
   * - 15
     - zero
   * - 24:16
     - vector x, two's complement
   * - 31:25
     - zero
   * - 40:32
     - vector y, two's complement
   * - 47:41
     - zero
   * - 63:48
     - cost of the winning candidate

The vector is ``d + 4 p``, where ``d`` is the winning offset (-8 to +7 on
each axis) and ``p`` the parent's vector. Its range is -8 to 7 at level 2,
-40 to 35 at level 1 and -168 to 147 at level 0.

Ring packet
-----------

A packet is (``write``, ``addr``, ``data``). The address is split as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15
     - reply, set on a packet that a node has served
   * - 14
     - error, set with reply when the access was not carried out
   * - 13:8
     - node, 6'h01 for Kabru-ME
   * - 7:0
     - byte address of a 32-bit register, bits 1:0 zero

A packet with reply clear and node 6'h01 is served by this node. Every other
packet is passed on unchanged, one or more ``ring_clk`` cycles later, in the
order it arrived. A served packet leaves as exactly one reply, with the same
``write`` and address, reply set, and error set if the access failed. A read
reply carries the register value in ``data``, a write reply carries the
written data. A read that fails returns data 0.

An access fails (reply and error set) when the register does not exist, a
read-only register is written, or the access needs the ``clk`` domain while
that domain is in reset or enters reset before answering. A write of the
``START`` bit while a bracket runs is carried out as a refusal. The reply is
ordinary, and the sticky ``start_refused`` flag is set in ``STATUS``.

``ring_in_ready`` is low while the ring domain is in reset, including the
cycles of its synchroniser's release, and while the node holds a packet it
cannot pass on. The node serves one access at a time. Packets are never
dropped or duplicated by the node, except that ``ring_rst_n`` discards the
access it holds and the packet in its output register.

Node timing
-----------

The node holds one packet at a time, and ``ring_in_ready`` is high only
while it is empty and out of reset.

.. list-table::
   :header-rows: 1

   * - access
     - reply
   * - pass-through packet, or a register other than ``STATUS`` and ``START``
     - leaves in the cycle after acceptance, so the node passes at most one
       packet every two ``ring_clk`` cycles
   * - ``CONTROL`` write with ``START`` set
     - leaves once the start request has been raised toward the ``clk``
       domain (the second cycle, or at the latest the fifth while the
       previous start handshake finishes, with ``clk`` at 1 GHz)
   * - ``STATUS`` read
     - leaves in the fifth cycle after acceptance, with ``clk`` at 1 GHz

A ``START`` seen while the ``clk`` reset flag is up, or when the flag rises
while the ``START`` is held, gets an error reply with the written data and
starts nothing. A ``STATUS`` read fails if the node sees the ``clk`` reset
flag at any edge from acceptance to the edge that loads the reply. A reset
that falls within the flag's synchroniser delay of that edge may go unseen,
and the reply then carries the sample taken before the reset. A ``START``
accepted within that delay of a ``clk`` reset may be lost with an ordinary
reply, but it never starts a bracket late. ``ring_rst_n`` discards the held
access and any reply in the output register.

Registers
---------

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``START``, written as 1 to start a bracket with the current
       settings. Reads return 0.
   * - 0x04
     - ``STATUS``
     - R
     - 0
     - bit 0 busy, bit 1 ``start_refused`` (sticky), bit 2 ``framing_error``
       (sticky), bits 5:4 level whose requests are being issued (the next
       level once the coarser level's last vector is in its field, 0 when
       idle), bits 31:16 vectors sent since the last accepted start
   * - 0x08
     - ``FRAME``
     - RW
     - 0x00003F3F
     - bits 5:0 level-0 width in blocks less one, bits 13:8 height less one
   * - 0x0C
     - ``REF_CONV``
     - RW
     - 0x00000FFF
     - bits 11:0 reference white level, bits 19:16 reference shift
   * - 0x10
     - ``BRACKET_CONV``
     - RW
     - 0x00000FFF
     - bits 11:0 bracket white level, bits 19:16 bracket shift
   * - 0x14
     - ``PENALTY``
     - RW
     - 0x000000FF
     - bits 11:0 cost of an excluded pair
   * - 0x18
     - ``IDENT``
     - R
     - 0x4B4D0008
     - constant, with ``LANES`` in bits 7:0

Unaligned addresses and addresses 0x1C to 0xFC do not exist. Reserved bits
are ignored on a write and read back as 0. ``CONTROL`` written with bit 0
clear does nothing and gets an ordinary reply.

``FRAME``, ``REF_CONV``, ``BRACKET_CONV`` and ``PENALTY`` are shadow
registers in the ring domain. Reads return the shadow. A start copies all of
them into the ``clk`` domain as held data, and the bracket uses that copy
until it ends, so writes during a bracket affect only the next one. The
sticky flags are cleared by an accepted start and by ``rst_n``. ``STATUS`` is
sampled in the ``clk`` domain when the read crosses, and is a consistent
snapshot.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``START`` written while a bracket runs
     - refused, ``start_refused`` set, the running bracket goes on
   * - ``START`` accepted as a bracket ends
     - judged in the ``clk`` cycle after the start reaches the ``clk``
       domain, which is the third ``clk`` edge after the ``ring_clk`` edge
       that loads the ``START``'s reply (the edge after acceptance, or up to
       three edges later while the previous start handshake finishes). The
       start is taken if that cycle begins at or after the second ``clk``
       edge after the handshake of the bracket's last vector on ``vec_*``,
       and refused otherwise. With ``clk`` at 1 GHz a ``START`` whose reply
       leaves in the second cycle starts a new bracket if it was accepted
       less than 11 ns before that handshake, and is refused if it was
       accepted more than 11 ns before. Near 11 ns the synchronisers decide,
       and ``STATUS`` shows which.
   * - settings written while a start is crossing
     - the crossing carries the values held when ``START`` was accepted, and
       the write lands in the shadow for the next start
   * - ``STATUS`` read while ``rst_n`` is low or falls before the reply
     - one reply with error set and data 0
   * - ring packet for another node while an access is being served
     - held off by ``ring_in_ready`` until the reply has left, then passed on
   * - ``ring_rst_n`` while a start or a status read is crossing
     - the ``clk`` side abandons the crossing; the start is lost unless it
       had already been taken, and the bracket it started goes on
   * - ``rst_n`` while a start is crossing
     - the start is lost, and the bracket does not run. The ring reply had
       already left when the start was accepted
   * - window beat while no request is outstanding
     - not accepted (``win_tready`` low)
   * - ``req_ready`` and ``vec_ready`` in the same cycle
     - independent, and each port transfers on its own handshake
   * - ``rst_n`` with requests outstanding or a window part-delivered
     - the engine forgets them. The fetch engine must discard every accepted
       request and every partial window while ``rst_n`` is low, so that an
       old window never answers a new request
