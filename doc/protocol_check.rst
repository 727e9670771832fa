=====================
Protocol model check
=====================

The credit, window, operation and reorder rules of the engine are checked in
two Murphi models before the RTL of ``tx_packer``, ``rx_stager`` and
``rx_window`` is written. The engine protocol model covers the messages that
engines exchange. The slice receive model covers the receive pipeline of one
slice, cycle by cycle. Both are small on purpose, and every size is the
smallest at which requests collide.

You run both models with ``make model``. The target is outside CI. It uses the
Rumur model checker (Debian package ``rumur``), which turns each model into a C
verifier that is compiled with ``cc -O2 -mcx16`` and run. Everything is built
in ``build/model/``, and each run leaves its log there (``build/model/RUN.log``).
The target fails if a run that must pass finds an error, or if a run with an
undone rule passes or fails on another assertion.

Engine protocol model
=====================

``model/murphi/engine_protocol.m`` holds two engines. Each is a sender and a
receiver to the other, so every engine has one peer. Chunks and credit messages
travel through a network that delays and reorders them without limit. Two
operations run back to back with a one-bit operation number.

Each engine contains:

* the start of an operation (window cleared, credit counters zeroed, bank
  added, grant of ``CHUNKS_PER_PEER`` credits queued),
* the end of an operation (every gather issued, every send left, every credit
  back at ``CHUNKS_PER_PEER``, every chunk received, no credit return pending),
* the walker's gather for a set mask bit and its wait for the debit
  acknowledge, the slice's debit when it takes the gather work, and one
  register stage that carries mask and acknowledge together,
* gather reads that return in request order and leave as chunks,
* credit counters and banks that saturate and set an overflow flag,
* the receive check and the window base that moves over arrived chunks and
  returns credits,
* drop counters for chunks, credit messages and stale gather data,
* as an option, one core reset of one or both engines, then a restart.

Ghost state follows the full operation index behind every message, so the
model sees a credit or chunk used in the wrong operation even though the
hardware sees only one bit.

=========================== =========================== ============
Parameter                   Specification               Model
=========================== =========================== ============
Engines                     many                        2
Peers per engine            64                          1
``CHUNKS_PER_PEER``         32                          2
Chunks per operation        up to 2^24 - 1              3
Operations                  unlimited                   2
Core resets                 any                         1 round
=========================== =========================== ============

A message that the receiving state does not expect is an error. Without the
reset option every drop is an error. With it, a drop is an error when the
message belongs to the operation that the engine is in or will start next.
The model checks four properties.

Ownership
   No gather work is taken without a credit, no credit is taken or banked for
   another operation, no counter saturates, and the credits of an operation
   between a sender and its receiver always add up to ``CHUNKS_PER_PEER``.

Data
   Every chunk is accepted exactly once and only into its own operation, and
   stale gather data is never sent.

Order
   The window base moves only over chunks that have arrived.

Deadlock
   A state with no enabled rule is an error, and the liveness property says
   that from every reachable state both engines can still finish their last
   operation.

Slice receive model
===================

``model/murphi/slice_receive.m`` is one slice's receive side as a synchronous
machine. One rule is one ``core_clk`` cycle, and its parameters are the inputs
sampled at that edge (a first or later beat, ``wr_ready``, ``sa_ready``,
``sr_valid``, ``co_ready``). The model contains the receive lane with one chunk
at a time, the window and duplicate check at the first beat, the arrival bit set
at the edge that accepts it, the allocation of a receive buffer, the staging
writes, the write done pulse after the last beat, the scatter queue with address
requests and in-order responses, the host write lane, the buffer free after the
last host write beat, and the window base with its credit return register.

The only stalls are the two that the specification states. The receive lane
holds a first beat while no receive buffer is free, and the credit output
holds its message while ``co_ready`` is low. There are no bypasses.

The sender side gives each peer a full window of credits and sends new chunks
in any order within its credit. Once per run it may also send a chunk of the
other operation, a repeat of a chunk, or a chunk beyond the window.

=========================== =========================== ============
Parameter                   Specification               Model
=========================== =========================== ============
Peers per slice             16                          2
``CHUNKS_PER_PEER``         32                          2
Chunks per peer             up to 2^24 - 1              3
Beats per chunk             16                          2
Receive buffers             16                          2
Injected bad chunks         any                         1 per run
=========================== =========================== ============

The model checks that no buffer is owned by two chunks, that no chunk is
written to the host twice or from a buffer before its staging write, that every
host write goes to its own chunk's scatter address, that an arrival bit is never
set twice, that the base never passes a chunk that was not accepted, and that
the sender never runs past the window. Because every rule of a synchronous
model stays enabled, the deadlock check is the liveness property. From every
reachable state every chunk can still reach the host, with every base at the
chunk count and every credit returned.

Results
=======

The figures are from one run of ``make model`` with ``MODEL_THREADS=2``, the
default. All runs ended as expected, in 3 minutes 40 seconds in total.

=========================== ============ ============== ==========
Run                         States       Rules fired    Time
=========================== ============ ============== ==========
``engine_protocol``         23,498       86,151         1 s
``engine_protocol_reset``   1,886,316    6,961,623      91 s
``slice_receive``           98,996       711,368        74 s
=========================== ============ ============== ==========

No run passes five minutes, so neither model was cut down below the sizes
above.

Rules for the specification
===========================

The check confirmed some rules of the plan and needed others. Each rule below
holds in the passing runs, and the runs that undo a rule fail (see
Counterexamples).

#. An engine starts operation N+1 only when every peer's send credit count is
   back at ``CHUNKS_PER_PEER``, all sends have left and all receives are
   complete. Sends and receives alone are not enough, because a late credit of
   operation N would then be banked for N+2.
#. The walker takes a set mask bit as permission for one gather, and then
   ignores the bit until the debit acknowledge arrives through the same register
   stages as the mask.
#. After ``op_start`` the walker issues no gather until the mask that reflects
   the zeroed counters has reached it. The slice acknowledges the start through
   the mask's register stages, as a debit acknowledge for every peer, and the
   walker waits for it. At the end of an operation every count is at
   ``CHUNKS_PER_PEER``, so the mask in the register stages still shows every
   bit set for a few cycles after the counters are zeroed.
#. Until the first start after power-on or a core reset, ``net_crin_ready`` is
   low and credit messages wait at the MAC. A grant from a peer that started
   earlier is otherwise lost, and that peer's operation never ends. Chunks and
   gather data in that time are taken, dropped and counted. A credit message is
   therefore never dropped for arriving before a start.
#. A one-bit operation number cannot protect a restart, because late credits
   of operation N-1 and messages of operation N can both be in flight when the
   resets come. Every engine is reset, and the MAC discards the chunks and
   credit messages addressed to an engine while it is in reset. The resets are
   released only when the fabric holds no chunk or credit message sent before
   them.
#. No engine restarts before every engine has left reset, so that no grant is
   discarded. An engine restarts only after every gather read that it issued
   before the reset has returned its data, which is then dropped. The model
   holds both as guards, and no run undoes them.
#. In the slice, the first beat's check reads the base and arrival bits of its
   own cycle, and the arrival bit is set at the edge that takes the beat. The
   base moves over one arrived chunk per cycle. The move and a new arrival
   never touch the same bit, because a chunk that maps to the bit of the base
   is outside the window.
#. A peer's pending credit return count takes the moves of a cycle and gives up
   what the credit output register loads in the same cycle, so no move is lost
   while ``co_ready`` is low. The count stays at or below ``CHUNKS_PER_PEER`` as
   long as every sender keeps to its credits. A chunk that a sender sends
   beyond its credit but inside the window is accepted and takes the count
   higher. The model therefore leaves such senders out.
#. ``rx_tready`` is a register, set from the state after the edge. Between
   chunks it is low while no receive buffer is free, whether the next chunk
   will be accepted or dropped. A buffer freed at an edge can be allocated in
   the next cycle.

Counterexamples
===============

Each run below undoes one rule and must fail. Rumur searches breadth first, so
each trace is a shortest one. These runs use one thread so that the trace stays
the same from run to run. Trace lengths are from the same run of
``make model``.

.. list-table::
   :header-rows: 1

   * - Run
     - Undone rule
     - Error
     - Steps
     - Bench run
   * - ``engine_protocol_old_start``
     - Start without waiting for credits
     - credit banked for another operation
     - 44
     - operations
   * - ``engine_protocol_gather_per_bit``
     - Walker ignores the debit acknowledge
     - gather work without a credit
     - 11
     - credits
   * - ``engine_protocol_start_mask``
     - Walker walks on the old mask after a start
     - gather work without a credit
     - 47
     - operations
   * - ``engine_protocol_drop_credits``
     - Credits dropped before a start
     - credit of a coming operation dropped
     - 3
     - operations, core_reset
   * - ``engine_protocol_no_quiet``
     - Resets released with messages in flight
     - credit banked for another operation
     - 8
     - core_reset
   * - ``slice_receive_no_duplicate_check``
     - No duplicate check
     - arrival bit set twice
     - 3 cycles
     - rx_errors

In ``engine_protocol_old_start`` engine 0 has sent chunks 0 to 2 and received
all of engine 1's chunks, but the credit for its chunk 2 is still in the
network. Engine 0 starts operation 1, the late credit of operation 0 arrives
with the other operation number and is banked for operation 2. This is
finding 1 of the Design review, section Second review, found in 44 steps.

In ``engine_protocol_gather_per_bit`` the walker issues a third gather on a mask
bit that still shows the two credits already spent.

In ``engine_protocol_start_mask`` engine 0 ends operation 0 with both credits
back, starts operation 1 and gathers at once on the old mask, before engine 1's
grant for operation 1 has arrived.

In ``engine_protocol_drop_credits`` engine 0 starts first and its grant reaches
engine 1 before engine 1 starts. Engine 1 drops it and can never send.

In ``engine_protocol_no_quiet`` engine 0's grant for operation 0 is still in
the network when both engines are reset and released. Engine 1 restarts with
operation 1, and the stale grant is banked for operation 2.

In ``slice_receive_no_duplicate_check`` chunk 1 arrives ahead of chunk 0, and a
repeat of chunk 1 arrives while the first copy is still in staging. Without the
duplicate check it is accepted a second time.

Once, outside ``make model``, the deadlock check and the liveness property were
also seen to fail. The run undid the hold of credit messages before a start and
removed the assertions on dropped credits and the credit conservation
invariant. With deadlock detection on it stopped at a deadlock, and with
deadlock detection off the liveness property was violated.

What the models leave out
=========================

The engine protocol model leaves out the slices' 16 peers and the walker's
rounds, the transmit buffers and the staging memory, the data beats, the
receive pipeline (its accept and base move are one step, and the slice receive
model covers them), duplicates made by the network, table swaps, APB, BIST and
more than one reset round.

The slice receive model runs one operation, so the operation start and its
window clear are not in it, and chunks of the other operation appear only as
injected errors. It leaves out the staging crossbar, whose bank conflicts delay
the write done pulse and the scatter reads (``tests/unit/stage_xbar`` covers
them). The write done pulse follows the last beat by one cycle, and a host write
beat reads staging without latency. It also leaves out the port registers, the
spine's steering of four lanes, senders that break their credit, and the limit
of four outstanding scatter requests, which two buffers cannot reach.
