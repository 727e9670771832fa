======================
Chomutov-A2A interface
======================

The engine connects to the NIC's DMA engine on its north edge, to the MAC on
its south edge, and to APB, the clocks, the resets and test on its west edge.
Every input is registered in the spine before it is used, and every output
comes from a register. Host and network ports are in the ``core_clk`` domain
and APB ports in the ``apb_clk`` domain. The behaviour of the ports during a
reset is given in the specification, section Resets.

Handshakes
==========

A transfer takes place at a rising ``core_clk`` edge at which valid and ready
are both high. The AXI4-Stream rules hold on every channel with a handshake
(``host_gq``, ``host_gd``, ``host_wr``, ``net_tx``, ``net_rx``, ``net_crin``
and ``net_crout``). Once valid is high it stays high, with data and sideband
stable, until the transfer, and valid never waits for ready. Ready may rise and
fall at any edge. The engine keeps these rules on its outputs and relies on
them at its inputs.

Top-level ports
===============

Clocks, resets, APB and test (west edge)
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 941 ps (10 ns in ``shift``), at the southwest corner
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB select, enable and write
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - Access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Access refused, with no effect
   * - ``test_se``
     - in
     - 1
     - static
     - Scan enable, 1 only in ``shift``
   * - ``test_mbist_mode``
     - in
     - 1
     - static
     - Selects the BIST collars and stops all traffic, 1 only in ``bist``
   * - ``test_si``
     - in
     - 56
     - ``shift``
     - Scan chain inputs (section Scan)
   * - ``test_so``
     - out
     - 56
     - ``shift``
     - Scan chain outputs (section Scan)

Host (north edge)
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``host_gq_valid``
     - out
     - 1
     - ``core_clk``
     - Gather read request valid
   * - ``host_gq_ready``
     - in
     - 1
     - ``core_clk``
     - DMA engine takes the request
   * - ``host_gq_addr``
     - out
     - 48
     - ``core_clk``
     - Host byte address of the chunk
   * - ``host_gq_beats``
     - out
     - 5
     - ``core_clk``
     - Beats to read, 1 to 16
   * - ``host_gq_tag``
     - out
     - 9
     - ``core_clk``
     - Gather tag (section Field layouts)
   * - ``host_gd_tdata``
     - in
     - 512
     - ``core_clk``
     - Gather data, lane s in bits 128s+127 to 128s
   * - ``host_gd_tvalid``, ``host_gd_tlast``
     - in
     - 4 each
     - ``core_clk``
     - Valid and last beat of a request, one bit per lane
   * - ``host_gd_tuser``
     - in
     - 36
     - ``core_clk``
     - Gather tag of the request, lane s in bits 9s+8 to 9s
   * - ``host_gd_tready``
     - out
     - 4
     - ``core_clk``
     - Ready, one bit per lane
   * - ``host_wr_data``
     - out
     - 512
     - ``core_clk``
     - Host write data, lane s in bits 128s+127 to 128s
   * - ``host_wr_addr``
     - out
     - 192
     - ``core_clk``
     - Host byte address of each lane's beat, lane s in bits 48s+47 to 48s
   * - ``host_wr_valid``
     - out
     - 4
     - ``core_clk``
     - Valid, one bit per lane
   * - ``host_wr_ready``
     - in
     - 4
     - ``core_clk``
     - Ready, one bit per lane

Network (south edge)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 16 48

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``net_tx_tdata``
     - out
     - 512
     - ``core_clk``
     - Transmit data, lane s from slice s
   * - ``net_tx_tvalid``, ``net_tx_tlast``
     - out
     - 4 each
     - ``core_clk``
     - Valid and last beat of a chunk, one bit per lane
   * - ``net_tx_tuser``
     - out
     - 140
     - ``core_clk``
     - Chunk header, lane s in bits 35s+34 to 35s
   * - ``net_tx_tready``
     - in
     - 4
     - ``core_clk``
     - Ready, one bit per lane
   * - ``net_rx_tdata``
     - in
     - 512
     - ``core_clk``
     - Receive data, four lanes
   * - ``net_rx_tvalid``, ``net_rx_tlast``
     - in
     - 4 each
     - ``core_clk``
     - Valid and last beat of a chunk, one bit per lane
   * - ``net_rx_tuser``
     - in
     - 140
     - ``core_clk``
     - Chunk header, lane s in bits 35s+34 to 35s
   * - ``net_rx_tready``
     - out
     - 4
     - ``core_clk``
     - Ready, one bit per lane
   * - ``net_rx_slice_ready``
     - out
     - 4
     - ``core_clk``
     - Bit s is 1 while a new chunk for slice s may be started
   * - ``net_crin_valid``
     - in
     - 1
     - ``core_clk``
     - Credit message in
   * - ``net_crin_ready``
     - out
     - 1
     - ``core_clk``
     - Engine takes the credit message
   * - ``net_crin_peer``
     - in
     - 6
     - ``core_clk``
     - Peer that grants the credits, which is the destination they allow
       chunks to
   * - ``net_crin_count``
     - in
     - 8
     - ``core_clk``
     - Number of credits
   * - ``net_crin_op``
     - in
     - 1
     - ``core_clk``
     - Operation number
   * - ``net_crout_valid``
     - out
     - 1
     - ``core_clk``
     - Credit message out
   * - ``net_crout_ready``
     - in
     - 1
     - ``core_clk``
     - MAC takes the credit message
   * - ``net_crout_peer``
     - out
     - 6
     - ``core_clk``
     - Peer to which the credits go, which is the source of the chunks
   * - ``net_crout_count``
     - out
     - 8
     - ``core_clk``
     - Number of credits
   * - ``net_crout_op``
     - out
     - 1
     - ``core_clk``
     - Operation number

Field layouts
=============

.. list-table:: Network TUSER (35 bits per lane)
   :header-rows: 1

   * - Bits
     - Field
     - Transmit
     - Receive
   * - 34
     - op
     - Operation number
     - Operation number
   * - 33:10
     - chunk
     - Chunk index
     - Chunk index
   * - 9:6
     - beat
     - Beat index in the chunk
     - Beat index in the chunk
   * - 5:0
     - peer
     - Destination peer
     - Source peer

.. list-table:: Gather tag (9 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8
     - op
     - Operation number
   * - 7:6
     - slice
     - Slice that issued the request, which is also the data lane
   * - 5:0
     - buffer
     - Transmit buffer, 0 to 47

The host address and beat count of every chunk are given in the
specification, section Data flow, with the send base for gathers and the
receive base for host writes. Beat i of a chunk covers the 16 bytes from the
chunk's address + 16i, and a gather request asks for every beat of its chunk.

Host side
=========

The walkers of the four slices share ``host_gq``. Requests of one slice are
issued in the order that its walker visits its peers, and the order between
slices is free. The DMA engine returns the beats of a request on the lane given
by the tag's slice field, with the request's tag on every beat and TLAST on the
last beat.

Each ``host_wr`` lane carries the chunks received by the slice of the same
number. Every beat carries its own address, and the order of beats and chunks
on a lane is free.

The DMA engine must:

* return the requests of one lane in the order in which they were made,
* start the data of a request no earlier than the cycle after the request's
  handshake,
* keep the gather read latency, from request handshake to first beat, at or
  under 800 cycles if the engine is to keep full rate. A longer latency lowers
  the rate and loses nothing.

Network side
============

Each transmit lane carries the chunks of one slice, and so the chunks to
destination peers 16s to 16s+15 on lane s. The beats of a chunk are sent in
order and back to back on the lane, although TVALID can drop between them,
with TLAST on the last beat.

On receive, the spine reads the source peer of each chunk and steers it to the
slice that owns that peer. It takes at most one chunk at a time into each
slice, and ``net_rx_slice_ready[s]`` shows whether a new chunk for slice s can
be started. A receive lane's TREADY depends on the slice of the chunk that the
lane carries.

``net_rx_slice_ready[s]`` gives leave to start a chunk for slice s and says
nothing about a chunk in progress. It is a register, set from the slice's own
ready and from the other lanes in the cycle before, and it can fall inside a
chunk when slice s takes no beat for a cycle (as it does during the first beats
of every chunk, while the window check runs, and while no receive buffer is
free) or when another lane shows a chunk for slice s. A fall inside a chunk does
not ask you to pause or end that chunk. Keep presenting its beats, and the
engine takes them as TREADY allows. While the lane that carries a chunk for
slice s takes a beat at every edge and no other lane carries a chunk for slice
s, the ready stays 1. Once the lane has taken three beats of one chunk at three
edges in a row, ``net_rx_slice_ready[s]`` is 1 at the third of them, so the next
chunk for slice s can start right after the TLAST of a chunk that streams. Chunks
of one or two beats carry no such promise, since each chunk's first beats wait
for its window check. A chunk of one beat is an exception. Its lane can take it
whole before the spine reads its slice, and the chunk then waits in the engine
until slice s is free. If you start the next chunk for slice s on another lane
meanwhile, the spine can serve that chunk first, and ``net_rx_slice_ready[s]``
can then stay 0 until its TLAST, however it streams. The promise holds for a
chunk that starts after every lane that ended a one-beat chunk for slice s has
taken another beat. A reset and BIST hold every ready low.

Credit messages leave on ``net_crout`` when a window base moves, and at every
operation start as a grant of ``CHUNKS_PER_PEER`` credits to every peer.
Messages from the four slices share the port, and their order is free.

The MAC must:

* start a chunk for slice s (source peer 16s to 16s+15) on a receive lane only
  while ``net_rx_slice_ready[s]`` is 1 and no other lane carries an unfinished
  chunk for slice s,
* keep the beats of one chunk together on one lane, in order (TVALID can drop
  between beats),
* finish every chunk it has started, whatever ``net_rx_slice_ready`` does
  meanwhile,
* discard a transmit chunk cut off by a reset, which never shows TLAST,
* discard the chunks and credit messages addressed to the engine while its core
  is in reset.

Full receive rate depends on the first rule. A MAC that presents chunks in
their order of arrival makes a four-by-four first-in-first-out switch, which
saturates at 0.655 of the lane rate (356 Gb/s against 408).

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two or more of the four stream halves that a staging bank serves, in
       one cycle
     - The bank grants one in round-robin order, and each loser retries in the
       next cycle. Every stream keeps the order of its beats, so only the
       timing at the ports changes.
   * - APB and the walker on the tables
     - They never meet. The walker reads the active table and APB the shadow
       table, which are different SRAMs. A swap is accepted only while no
       operation is active.
   * - Two receive lanes with chunks for one slice
     - The spine serves the lanes in turn, round robin. A lane takes the
       first beat of its chunk before the spine reads its slice, so the other
       lane can take exactly one beat, and its TREADY then stays low until the
       first chunk's TLAST has been taken. Where both lanes start their
       chunks in the same cycle, both first beats are taken, except on a lane
       whose one-beat chunk for that slice still waits in the engine, which
       takes no beat until that chunk has been claimed. Three or four lanes
       are served in the same way, one at a time, and no beat is lost, but the
       MAC has broken its rule and the rate drops.
   * - A credit message and a send for one peer in the same cycle
     - Both take effect. The peer's count gains the credits and loses the one
       spent by the gather, and the mask that follows reflects both.
   * - A credit message and an operation start in the same cycle
     - The start takes effect first, and the credit is judged against the new
       operation. A credit for the new operation number is added after the
       counters are cleared, and one for the other number is banked.
   * - A chunk that is a duplicate, outside the window, beyond the peer's
       chunk count, of the other operation, or before the first start after a
       core reset
     - All its beats are taken and dropped, and ``DROPS_s`` counts it once.
       Window and arrival bits do not change.
   * - A credit message that would take a count past ``CHUNKS_PER_PEER``
     - The count saturates, ``ERR_s`` bits 15:0 count the message, and
       ``ERR_s`` bit 16 is set.
   * - Gather data with the other operation number, or before a start
     - It is taken and dropped, and ``ERR_s`` bit 17 is set.
   * - Credit messages after power-on or a core reset, before the first start
     - ``net_crin_ready`` stays low, so they wait at the MAC and are judged
       against the operation that the start supplies.
   * - ``CTRL.START`` or ``CTRL.SWAP`` while an operation or BIST is active
     - PSLVERR, no effect.
   * - ``CTRL.START`` with the ``OP`` of the last start since the core reset
     - PSLVERR, no effect. Consecutive operations must alternate the number.
   * - ``CTRL.BIST_START`` while an operation or BIST is active
     - PSLVERR, no effect.
   * - A write of ``TABLE_HI`` while an operation is active
     - The word is written to the shadow table, which the walker never reads.
   * - An APB access that a core reset meets
     - PSLVERR. A write takes effect if the core side had already taken it,
       and otherwise not, so read the register back.
   * - An APB reset during an access
     - The access is abandoned. A write takes effect if the core side had
       already taken it, and otherwise not, so read the register back.
   * - ``CTRL.ERR_CLEAR`` in the same cycle as a drop or a credit error
     - The order is free. The counter reads 0 or 1 afterwards.
   * - Gather requests of several slices, and scatter address requests of
       several slices
     - The order between slices is free. Each slice's own requests keep their
       order.

APB registers
=============

Addresses are byte addresses of 32-bit words. Every access crosses into the
core domain, and ``apb_pready`` stays low until the core side answers. An
access ends with PSLVERR in the following cases, and then has no effect at
all:

* the address is not in the table below,
* a write to a read-only register,
* a ``CTRL`` write that breaks a rule of the ``CTRL`` table,
* an access to ``TABLE_LO`` or ``TABLE_HI`` while ``STATUS.BIST_BUSY`` or
  ``STATUS.MBIST_MODE`` is 1. ``TABLE_INDEX`` can be accessed in BIST.

An access that a core reset meets ends with PSLVERR. A write takes effect if
the core side had already taken it, and otherwise not, so read the register
back.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0xA2A0_0100
   * - 0x004
     - ``CTRL``
     - W
     - Commands, below. A read returns the current operation number in bit 1
       and 0 in the other bits.
   * - 0x008
     - ``STATUS``
     - RO
     - State, below
   * - 0x00C
     - ``BIST_FAIL0``
     - RO
     - Bit i is the fail bit of SRAM i, 0 to 31
   * - 0x010
     - ``BIST_FAIL1``
     - RO
     - Bits 1:0 are the fail bits of SRAMs 32 and 33
   * - 0x014
     - ``BIST_CYCLES``
     - RO
     - Cycles of the last BIST pass, from start to done
   * - 0x020 + 4s
     - ``DROPS_s``
     - RO
     - Bits 15:0 count the chunks dropped by slice s, saturating
   * - 0x030 + 4s
     - ``ERR_s``
     - RO
     - Bits 15:0 count the credit messages for slice s's peers that would
       have taken a credit count or bank past ``CHUNKS_PER_PEER``, saturating.
       Bit 16 is set when a credit count or bank would overflow, and bit 17
       when stale gather data was dropped. Both bits are sticky.
   * - 0x040
     - ``TABLE_INDEX``
     - RW
     - Bits 7:0 select the shadow table word {peer[5:0], field[1:0]}
   * - 0x044
     - ``TABLE_LO``
     - RW
     - A write holds the low half. A read returns the low half of the
       selected shadow word.
   * - 0x048
     - ``TABLE_HI``
     - RW
     - A write writes itself and the held low half to the selected shadow
       word. A read returns the high half of the selected shadow word.

Table fields are 0 send base (bits 47:0), 1 receive base (bits 47:0), 2 stride
(bits 31:0) and 3 length (bits 31:0), all in bytes and multiples of 16. A
length can be any multiple of 16 from 0 to 0xFFFFFFF0, which gives at most 2^24
chunks. Higher bits are stored as written and ignored by the walker. Bits that the tables
above do not name read 0 and are ignored on write.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Field
     - Effect of a write with the bit set
   * - 0
     - ``START``
     - Starts the operation numbered ``OP``. PSLVERR if ``ACTIVE``,
       ``BIST_BUSY`` or ``MBIST_MODE`` is 1, or if ``STARTED`` is 1 and
       ``OP`` equals ``STATUS.OP``.
   * - 1
     - ``OP``
     - Operation number for ``START``
   * - 2
     - ``SWAP``
     - Swaps active and shadow tables. PSLVERR if ``ACTIVE`` or ``BIST_BUSY``
       is 1.
   * - 3
     - ``BIST_START``
     - Starts BIST. PSLVERR if ``ACTIVE`` or ``BIST_BUSY`` is 1, or
       ``MBIST_MODE`` is 0.
   * - 4
     - ``ERR_CLEAR``
     - Clears ``DROPS_s`` and ``ERR_s`` of every slice

A write with more than one of ``START``, ``SWAP`` and ``BIST_START`` set ends
with PSLVERR.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``ACTIVE``
     - An operation is running. It falls when the conditions of the
       specification, section Operations and credits, hold. A core reset
       clears it.
   * - 1
     - ``OP``
     - Current operation number
   * - 2
     - ``TABLE``
     - Active table, 0 after a core reset
   * - 3
     - ``BIST_BUSY``
     - BIST is running
   * - 4
     - ``BIST_DONE``
     - A BIST pass has finished
   * - 5
     - ``BIST_FAIL``
     - At least one fail bit is set
   * - 6
     - ``MBIST_MODE``
     - Synchronized copy of ``test_mbist_mode``
   * - 7
     - ``STARTED``
     - An operation number is known since the last core reset

Memory BIST
===========

.. list-table::
   :header-rows: 1

   * - SRAM index
     - Memory
     - Fail bit
   * - 8s + b (0 to 31)
     - Slice s (``u_slice0`` to ``u_slice3``), staging bank b
     - ``BIST_FAIL0`` bit 8s + b
   * - 32
     - Table 0
     - ``BIST_FAIL1`` bit 0
   * - 33
     - Table 1
     - ``BIST_FAIL1`` bit 1

To run BIST:

1. Wait until ``STATUS.ACTIVE`` is 0, then set ``test_mbist_mode`` to 1 and
   keep it there. Every port's ready and valid go low, the walker stops and
   credit returns stop.
2. Wait until ``STATUS.MBIST_MODE`` reads 1, then write ``CTRL.BIST_START``.
3. Poll ``STATUS`` until ``BIST_DONE`` is 1.
4. Read ``STATUS.BIST_FAIL``, ``BIST_FAIL0``, ``BIST_FAIL1`` and
   ``BIST_CYCLES``.
5. Set ``test_mbist_mode`` to 0, reset the core and reload both tables,
   because BIST overwrites every SRAM.

Scan
====

.. list-table::
   :header-rows: 1

   * - Ports
     - Chain
   * - ``test_si[12s+i]``, ``test_so[12s+i]``
     - Slice s (0 to 3), chain i (0 to 11)
   * - ``test_si[48+j]``, ``test_so[48+j]``
     - Spine chain j (0 to 7)

In ``shift`` both clocks run at 10 ns in phase and ``test_se`` is 1. Spine
chain 0 begins with the ``apb_clk`` flops, followed by a lockup latch and the
``core_clk`` flops. The chain order is written when the chains are stitched in
the layout flow, and the RTL drives ``test_so`` to 0.

Slice ports
===========

Every slice port is in the ``core_clk`` domain, sits on the spine-facing edge
and is registered inside the slice at its pin. Direction is the slice's. A
channel with valid and ready transfers at an edge where both are 1. The slice
keeps the AXI4-Stream rules of section Handshakes on its outputs that have a
ready, and relies on them at its inputs. A channel without ready carries a
one-cycle pulse that the receiver must take.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Clock pin, at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - ``core_clk``
     - Reset from the spine's ``rst_core_n``. It clears the slice's reset
       register at once, and is released on a ``core_clk`` edge.
   * - ``test_se``
     - in
     - 1
     - static
     - Scan enable, timed against ``core_clk`` in ``shift``
   * - ``test_mbist_mode``
     - in
     - 1
     - static
     - Selects the collar muxes
   * - ``test_si``, ``test_so``
     - in, out
     - 12 each
     - ``core_clk``
     - Scan chains 0 to 11 (``test_so`` is 0 in the RTL)
   * - ``gd_tdata``, ``gd_tvalid``, ``gd_tlast``, ``gd_tuser``
     - in
     - 128, 1, 1, 9
     - ``core_clk``
     - Gather lane, with the gather tag in ``gd_tuser``
   * - ``gd_tready``
     - out
     - 1
     - ``core_clk``
     - Gather lane ready
   * - ``wr_data``, ``wr_addr``, ``wr_valid``
     - out
     - 128, 48, 1
     - ``core_clk``
     - Host write lane
   * - ``wr_ready``
     - in
     - 1
     - ``core_clk``
     - Host write lane ready
   * - ``tx_tdata``, ``tx_tvalid``, ``tx_tlast``, ``tx_tuser``
     - out
     - 128, 1, 1, 35
     - ``core_clk``
     - Transmit lane, with the global destination peer in TUSER. Bits 5:4 of
       the peer are the slice field of the gather tags of the current
       operation.
   * - ``tx_tready``
     - in
     - 1
     - ``core_clk``
     - Transmit lane ready
   * - ``rx_tdata``, ``rx_tvalid``, ``rx_tlast``, ``rx_tuser``
     - in
     - 128, 1, 1, 35
     - ``core_clk``
     - Receive lane, with the global source peer in TUSER
   * - ``rx_tready``
     - out
     - 1
     - ``core_clk``
     - Receive lane ready, a register. Between chunks it is low while no
       receive buffer is free.
   * - ``bg_valid``, ``bg_buf``
     - out
     - 1, 6
     - ``core_clk``
     - Grant of a free transmit buffer
   * - ``bg_ready``
     - in
     - 1
     - ``core_clk``
     - The walker takes the buffer
   * - ``cm_mask``
     - out
     - 16
     - ``core_clk``
     - Level. Bit q is 1 while local peer q has an unreserved credit.
   * - ``dk_valid``, ``dk_peer``
     - out
     - 1, 4
     - ``core_clk``
     - Pulse. The mask now reflects the debit of local peer ``dk_peer``.
       After ``op_start`` the slice acknowledges each of its 16 peers in this
       way, one at a time, and the walker gathers for a peer only after its
       acknowledge. There is no separate start acknowledge.
   * - ``gw_valid``, ``gw_peer``, ``gw_chunk``, ``gw_buf``, ``gw_beats``
     - in
     - 1, 4, 24, 6, 5
     - ``core_clk``
     - Gather work for a buffer granted on ``bg``
   * - ``gw_ready``
     - out
     - 1
     - ``core_clk``
     - The slice takes the gather work and debits the peer
   * - ``sa_valid``, ``sa_peer``, ``sa_chunk``
     - out
     - 1, 4, 24
     - ``core_clk``
     - Scatter address request for a received chunk
   * - ``sa_ready``
     - in
     - 1
     - ``core_clk``
     - The walker takes the request
   * - ``sr_valid``, ``sr_addr``
     - in
     - 1, 48
     - ``core_clk``
     - Pulse. Receive base + chunk × stride, in request order. The slice keeps
       at most four requests outstanding.
   * - ``pc_valid``, ``pc_peer``, ``pc_chunks``
     - in
     - 1, 4, 25
     - ``core_clk``
     - Pulse. Chunk count of a local peer for the next operation, from 0 to
       2^24.
   * - ``op_start``, ``op_id``
     - in
     - 1, 1
     - ``core_clk``
     - Pulse. Start of operation ``op_id``, after all 16 ``pc`` pulses.
   * - ``st_tx_idle``
     - out
     - 1
     - ``core_clk``
     - No chunk queued, every transmit buffer free or granted and unused, and
       every credit count at ``CHUNKS_PER_PEER``
   * - ``st_rx_done``
     - out
     - 1
     - ``core_clk``
     - Every peer's base equals its chunk count, no receive buffer is in use,
       no host write beat waits in the slice's port register and no credit
       return is pending
   * - ``st_drops``, ``st_cr_drops``
     - out
     - 16, 16
     - ``core_clk``
     - Dropped chunks, and credit messages that would have taken a count or
       bank past ``CHUNKS_PER_PEER``, both saturating
   * - ``st_cr_ovf``, ``st_gd_stale``
     - out
     - 1, 1
     - ``core_clk``
     - Sticky flags for credit overflow and stale gather data
   * - ``err_clear``
     - in
     - 1
     - ``core_clk``
     - Pulse. Clears the counters and flags.
   * - ``ci_valid``, ``ci_peer``, ``ci_count``, ``ci_op``
     - in
     - 1, 4, 8, 1
     - ``core_clk``
     - Pulse. Credit message for a local peer.
   * - ``co_valid``, ``co_peer``, ``co_count``, ``co_op``
     - out
     - 1, 4, 8, 1
     - ``core_clk``
     - Credit message to a local peer
   * - ``co_ready``
     - in
     - 1
     - ``core_clk``
     - The spine takes the credit message
   * - ``mb_valid``, ``mb_write``, ``mb_addr``, ``mb_data``
     - in
     - 1, 1, 8, 1
     - ``core_clk``
     - One March operation this cycle, with the background bit repeated over
       64 bits
   * - ``mb_compare``, ``mb_clear``
     - in
     - 1, 1
     - ``core_clk``
     - Compare the read data with ``mb_data``. ``mb_clear`` is a pulse that
       clears the fail bits, with or without ``mb_valid``.
   * - ``mb_fail``
     - out
     - 8
     - ``core_clk``
     - Sticky fail bit of each bank

Status outputs are registered levels. ``st_tx_idle`` and ``st_rx_done`` are
valid from eight cycles after ``op_start``, and the walker does not sample them
earlier.
