==========================
Chomutov-A2A specification
==========================

Chomutov-A2A is the all-to-all chunk permutation engine of one 400G port of an
AI cluster NIC. It reads every peer's share of an all-to-all exchange from host
memory and sends it to the network, and it writes every chunk that arrives from
the network to its place in host memory. The NIC carries two engines, one per
port, and this specification covers one.

The engine is built on ASAP7 at 1.0625 GHz in two levels. The top level,
``a2a_top``, holds the spine flat together with four instances of one hardened
slice, ``a2a_slice``. The spine walks the per-peer descriptor tables, steers
received traffic to the slices and runs memory BIST. Each slice owns 16 of the
64 peers and stages their chunks in eight SRAM banks. The ports and registers
are given in the Interface.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Core clock
     - ``core_clk``, 1.0625 GHz (941 ps), one hundredth of the MAC's
       106.25 Gb/s lane rate
   * - APB clock
     - ``apb_clk``, 100 MHz, asynchronous to ``core_clk``
   * - Modes
     - ``func``, ``bist`` and ``shift``
   * - Corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold, TT for power and
       IR drop
   * - Memories
     - 34 ``fakeram_256x64`` macros (16.72 x 42 um, pins on one long edge on
       M4), eight in each slice and two in the spine
   * - Slices
     - ``u_slice0`` (NW), ``u_slice1`` (NE), ``u_slice2`` (SW) and
       ``u_slice3`` (SE). Slice s owns peers 16s to 16s+15.
   * - Size
     - 31,667 cells in each slice and 31,684 in the spine at synthesis
       (section Planned sizes)
   * - Outlines
     - Slice 123.552 x 185.760 um, die 317.952 x 419.040 um (section Outlines)
   * - ``CHUNKS_PER_PEER``
     - 32, the receive window and credit limit of each peer. The RTL takes 32,
       64 or 128 (section Window and round trip).

Data flow
=========

A chunk is 256 bytes, or sixteen 128-bit beats. Peer p sends and receives
ceil(length[p] / 256) chunks, and chunk k of peer p lies at base[p] + k ×
stride[p] in host memory. Every chunk has 16 beats except a peer's last chunk,
which has ceil((length[p] - 256k) / 16). Lengths, bases and strides are
multiples of 16 bytes, and a peer of length 0 has no chunks. The largest
length, 0xFFFFFFF0, gives 2^24 chunks, numbered 0 to 2^24 - 1, so a chunk count
takes 25 bits while a chunk index fits the 24 bits of the network header.

Send path
---------

Each slice grants free transmit buffers to the walker in the spine, and sends
with them a mask of its peers that hold an unreserved credit. The walker gathers
only for peers whose mask bit is set, and the credit is spent when the gather is
issued, so a peer without credit never holds a buffer. For every granted buffer
the walker passes the slice its gather work (peer, chunk, buffer and beat
count) and then issues one host read request, tagged with operation, slice and
buffer. The DMA engine returns the data on the slice's own gather lane, in
request order for that lane. The slice writes the beats into staging and
appends the buffer to the peer's send queue. Peers with a queued chunk are
served in round-robin order. Each chunk is read out of staging onto the slice's
transmit lane with its header in TUSER, and the buffer is freed after the last
beat has been sent.

Receive path
------------

The spine reads the source peer of each receive beat and steers the beat to the
slice that owns that peer. The slice checks the chunk index against the peer's
window, sets the arrival bit, allocates a receive buffer and writes the beats
into staging. At the last beat it asks the walker for the chunk's host address,
reads the chunk back and writes it to the host write lane with one 48-bit
address per beat. When the lowest chunks of a window have arrived, the window
base moves up and the slice returns that many credits to the sender.

Operations and credits
======================

Software loads the tables over APB and starts an operation by writing
``CTRL.START`` with a one-bit operation number. Every chunk header, gather tag
and credit message carries this number. The receiver grants credits, and a
sender begins every operation with no credit for any peer.

At the start the walker reads the length of all 64 peers from the active table
and gives every slice the chunk count of each of its 16 peers. It then signals
the start to all slices and begins to walk. At the start a slice takes the new
operation number, clears every window (base 0, bitmap empty), zeroes its send
credit counters, adds any credits banked for the new operation and empties the
bank. It then sends a grant of ``CHUNKS_PER_PEER`` credits for the new operation
to every one of its 16 peers. The slice acknowledges the start with one debit
acknowledge for each of its 16 peers, sent one a cycle in cycles without a
debit acknowledge of its own, through the mask's register stages. The slice has
no separate start acknowledge. The walker holds every peer from the start until
that peer's acknowledge arrives. This is needed because at the end of an
operation every count is at ``CHUNKS_PER_PEER``, so the mask in the register
stages still shows every bit set for a few cycles after the counters are
zeroed.

A start is accepted only while no operation is active, and its number must
differ from that of the last start since the core reset. A start that repeats
the number ends with PSLVERR, because a slice banks only credits of the
other number, and two starts with one number could lose a peer's grant. After a
core reset either number may be used. An operation stays active until all of
the following hold:

* the walker has issued every gather of the operation,
* every transmit buffer of every slice is free,
* every peer's send credit count is back at ``CHUNKS_PER_PEER``,
* every slice has received every chunk of every peer, every beat of it has been
  taken on ``host_wr``, and the slice has handed every credit return to the
  spine. Up to six credit messages can still wait there for
  ``net_crout_ready`` when ``ACTIVE`` falls, and each leaves later with its own
  operation number.

Because a start waits for every credit to come back, no credit of the previous
operation can arrive after it. This matters because a one-bit number cannot
tell a late credit of operation N from an early one of N+2. An engine also
cannot finish an operation before every other engine has started it, so no two
engines are more than one operation apart.

Credits
-------

A credit message for peer p carries a count and an operation number. The slice
that owns p adds the count to p's send credits if the number is the current
one, and to p's bank if it is the other one. Both counters saturate at
``CHUNKS_PER_PEER``. A message that would take either past it raises a sticky
overflow flag and is counted in ``ERR_s``. Until the first start after power-on
or a core reset, ``net_crin_ready`` is low and credit messages wait at the MAC,
because a grant from a peer that started earlier would otherwise be lost and
that peer's operation would never end. A credit message is therefore never
dropped for arriving before a start.

A peer's mask bit is set while its credits exceed its reserved credits. The
walker takes a set bit as permission for exactly one gather of that peer, and
then ignores the bit until the slice acknowledges the debit. The slice
decrements the peer's credits when it accepts the gather work, and sends the
debit acknowledge once the mask it sends reflects the decrement. Mask and
acknowledge pass through the same register stages, so the walker never acts on
a mask bit that is older than its last gather.

Windows
-------

Peer p's window covers chunks base(p) to base(p) + ``CHUNKS_PER_PEER`` - 1.
A chunk is accepted if its operation number is the current one, an operation
has been started since the last core reset, its index lies in the window and
below the peer's chunk count, and its arrival bit (index mod
``CHUNKS_PER_PEER``) is clear. Any other chunk is taken from the lane in full,
dropped and counted. The arrival bit is set at the first beat of an accepted
chunk, not when the chunk is scattered, so a duplicate that arrives while the
first copy is still in staging is caught.

The check at the first beat reads the base and arrival bits of its own cycle,
and the arrival bit is set at the edge that takes the beat. When bit base(p) is
set, the base moves up over the set bits, one chunk a cycle, clearing each. A
move and a new arrival never touch the same bit, because a chunk that maps to
the bit of the base is outside the window. The moves are added to the peer's
pending credit return count, which gives up what the credit output register
loads in the same cycle, so no move is lost while the credit output is held.
The order in which a slice returns the pending counts of its peers is free. A
count that waits goes on taking its peer's moves and leaves whole when the
credit output loads it, so the order changes only how the moves are split into
messages and when they leave, and every move is returned.
The count stays at or below ``CHUNKS_PER_PEER`` as long as every sender keeps
to its credits. The moves count as credits whatever the scatter progress, and
the 16 receive buffers limit how much is held in staging.

The receive lane's ready is a register, set from the state after the edge.
Between chunks it is low while no receive buffer is free, whether the next
chunk will be accepted or dropped. A buffer freed at an edge can be allocated
in the next cycle. Gather data whose tag carries another
operation number, or that arrives before the first start, is taken and dropped,
and a sticky flag records it.

The credit, window and reorder rules are checked in two Murphi models before
the RTL of ``tx_packer``, ``rx_stager`` and ``rx_window`` is written. The rules
in this section include those that the check confirmed or needed. The models,
what they leave out and their counterexamples are described in the Protocol
model check.

Tables
------

Each table holds four 64-bit words for every peer, addressed as {peer[5:0],
field[1:0]}: send base (48 bits), receive base (48 bits), stride (32 bits) and
length (32 bits), all in bytes. One table fills a 256 x 64 macro. The walker
reads the active table and APB reads and writes the other one, the shadow
table. You load the shadow table and then swap the two with ``CTRL.SWAP``,
which is accepted only while no operation is active.

Slice
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``slice_port_regs``
     - Registers every slice input and output within a few microns of its pin
   * - ``tx_gather``
     - Buffer grants to the walker, gather work queue, gather lane into
       staging
   * - ``tx_packer``
     - Per-peer send queues, credit counters, round-robin pick, staging to
       transmit lane
   * - ``rx_stager``
     - Receive beats, window and duplicate check, buffer allocation, staging
       writes
   * - ``rx_window``
     - Arrival bitmap of ``CHUNKS_PER_PEER`` bits per peer, window base,
       credit return
   * - ``rx_scatter``
     - Scatter address requests to the walker, staging to host write lane
   * - ``stage_xbar``
     - Two write and two read requesters, each split into an even-bank and an
       odd-bank half, eight bank arbiters, read data return
   * - ``stage_bank`` (eight)
     - Bank address and data register, BIST collar, SRAM wrapper, read data
       register
   * - ``slice_bist``
     - BIST commands to the eight collars and fail bits back to the spine

Spine
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``apb_bridge``
     - APB slave in the ``apb_clk`` domain and the request and acknowledge
       crossing into the core domain
   * - ``csr``
     - Control, status, BIST and error registers and the table window
   * - ``table_store``
     - The two table SRAMs with their BIST collars
   * - ``walker``
     - Four per-slice gather walkers and the scatter address service, sharing
       one table port and one multiplier
   * - ``rx_steer``
     - Four-by-four receive crossbar, lane lock and ready for each slice
   * - ``lane_pipes``
     - Two-entry skid registers on every gather, host write, transmit and
       receive lane and on ``host_gq`` and ``net_crout``, gather request
       arbiter and credit router
   * - ``mbist_ctrl``
     - March C- controller for all 34 SRAMs and their fail bits
   * - ``reset_sync``, ``sync_cell``, ``clock_gate``
     - Wrappers around the reset synchronizers, two-flop synchronizers and ICG
       cells

A walker per slice keeps a slice that has no free buffer from stalling the
other three. Each walker serves its 16 peers in round-robin order, one gather
per set mask bit, and keeps at most two gathers between the table job and the
host read request.

The lane skid registers keep every ready and valid at the pins in a flop of its
own, so that the port reset and the BIST hold reach the pins directly. They are
also the largest part of the spine (section Planned sizes), and each of their
banks loads only on a cycle that brings it a word (section Clock gating).

Sizes and margins
=================

The figures in this section are derived from the rates, the SRAM and the
synthesized netlists. A measured figure names the run that made it. Layout
runs are those of the Runs record, and the release figures of the bench,
synthesis and layout are in the README, section Targets and results.

Throughput
----------

Each slice must carry one 128-bit beat per direction every 1.33 cycles, which
is 0.75 beats a cycle. Across four slices this gives 4 × 128 bits × 0.75 ×
1.0625 GHz = 408 Gb/s per direction. The workload run measures the cycles per
1,000 beats on the slowest slice and direction, and 1,000 / 0.75 gives the
limit of 1,333. The measured figure is in the README, section Targets and
results.

Staging buffers
---------------

A slice moves 0.75 / 16 = 0.047 chunks a cycle in each direction. By Little's
law the number of buffers in use is this rate times the time each buffer is
held.

A transmit buffer is held from the gather request until its last beat leaves,
which is the gather read latency plus about 21 cycles to write 16 beats, about
21 cycles to send them and some queueing. The 48 transmit buffers cover 48 /
0.047 = 1,024 cycles. At the 800 cycles of gather read latency that the DMA
engine may take, about 220 cycles remain for the rest.

A receive buffer is held for about 100 cycles (staging writes, the scatter
address and the read-back), so 0.047 × 100 = 4.7 buffers are in use on
average. The 16 receive buffers cover 340 cycles, which absorbs host write
stalls of about 240 cycles. The split is fixed, with buffers 0 to 47 for
transmit and 48 to 63 for receive, so one direction can never starve the other.

Window and round trip
---------------------

A slice sends 0.75 beats of 16 bytes a cycle, shared by its 16 peers, so each
peer is served at 0.75 bytes a cycle. A window of ``CHUNKS_PER_PEER`` chunks of
256 bytes lasts 256 × ``CHUNKS_PER_PEER`` / 0.75 cycles. At 32 chunks (8,192
bytes) this is 8,192 / 0.75 = 10,923 cycles, or 10.3 us. A reserved credit is
spent at gather issue, so the gather latency and the time in staging (about
1,000 cycles at the 800-cycle limit) come out of the window. The fabric round
trip, from a chunk leaving to its credit returning, can therefore be about
10,923 - 1,000 = 9,900 cycles (9.3 us) before the rate drops.

``CHUNKS_PER_PEER`` moves the slice's size more than any other parameter,
because every peer keeps one arrival bit per chunk of its window. The slice was
synthesized at each value that the RTL takes (Runs record, section Chunks per
peer), and 32 is used because it is the value nearest the estimate of 27,000
cells a slice.

.. list-table::
   :header-rows: 1

   * - ``CHUNKS_PER_PEER``
     - Window
     - Round trip at full rate
     - Arrival bits per slice
     - Slice cells at synthesis
   * - 32 (used)
     - 10,900 cycles (10.3 us)
     - 9,900 cycles (9.3 us)
     - 512
     - 31,793
   * - 64
     - 21,800 cycles (20.6 us)
     - 20,800 cycles (19.6 us)
     - 1,024
     - 34,308
   * - 128
     - 43,700 cycles (41.1 us)
     - 42,700 cycles (40.2 us)
     - 2,048
     - 39,184

The sweep's counts come from its own synthesis runs. The frozen RTL
synthesizes to 31,667 cells a slice at 32 (section Planned sizes).

Credit counts are 8 bits wide, so every value of the range fits.

Staging banks
-------------

Staging holds 64 buffers of 32 words of 64 bits, which fills eight banks of
256 words. Beat i of a buffer is words 2i (low half) and 2i+1 (high half).
Word w of buffer b lies in bank (w + b) mod 8 at row 4b + floor(w / 8). A
stream of beats therefore sweeps the banks two at a time, and two streams that
collide once move on in different phases.

Four streams use staging: gather write, receive write, transmit read and
scatter read. The two words of a beat always lie on banks of opposite parity,
so each stream is split into an even half, which carries the word that lies on
an even bank, and an odd half. In an even buffer the low word is on the even
bank, and in an odd buffer the high word. Bank b serves half b mod 2 of every
stream, so each bank arbiter chooses among four requests. At full rate the four
streams make 4 × 0.75 × 2 = 6 word accesses a cycle against eight banks, which
loads each bank to 75%. Each bank arbiter grants one request a cycle in
round-robin order, starting after the last requester it served, and returns the
grant in the same cycle, so a loser retries in the next cycle. The two halves of
a stream run decoupled. Each carries its beat index, the leading half runs at
most three beats ahead, and a four-entry buffer per half rejoins them, putting
the words back in low and high order. A read is issued only against free space
in the stream's rejoin buffers, so backpressure on a lane never loses returned
data.

Each write port holds at most four beats that one of its halves has not
written and at most four chunks whose last beat is not written on both halves.
The beat limit alone keeps the chunk count within four, so the chunk limit
only lowers the port's ready earlier in some cycles. The ready of the gather
lane is not specified cycle by cycle beyond the rules of the Interface.

A read without conflict returns its data four cycles after the request, within
the limit of five. The beat is offered to the reader in C4.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Action
   * - C0
     - The requester presents the request, the bank arbiter grants it, and the
       bank register captures address and write data.
   * - C1
     - The bank register drives the SRAM pins through the BIST collar mux.
   * - C2
     - The SRAM read data (218 ps after the clock) is captured in the bank's
       read data register.
   * - C3
     - The return mux loads the half's rejoin buffer.

The grant loop spans the wire from the requester cluster to all eight banks,
about 130 um or 90 ps at SS, which fits in one cycle. The collar muxes sit
between the bank register and the SRAM pins, and the read data register is the
first flop after ``rd_out``. The paths into and out of every macro are
therefore one register stage long, which keeps the 40 ps of setup slack that
they need in functional mode within reach. The read data path, for example,
starts 218 ps after the clock and has about 650 ps left after setup and
uncertainty.

Walker load
-----------

Every gather is one table job of three reads (stride, length and send base) and
one multiply, and every scatter address is a job of two reads (stride and
receive base) and one multiply. The four slices together need 4 × 0.047 = 0.19
chunks a cycle in each direction, which is 0.19 × 3 + 0.19 × 2 = 0.94 table
reads and 0.38 multiplies a cycle. The table port is therefore about 94% busy
at full rate and the three-stage multiplier about 38%, so the table port leaves
little margin. The workload figure above includes the walker.

Planned sizes
-------------

Both levels are planned at the size of their synthesized netlists of the
frozen RTL at ``CHUNKS_PER_PEER`` 32, as the synthesis reports give them. The
ceilings are the specification's limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - SRAMs
     - Standard cell area
     - Ceiling
   * - ``a2a_slice``
     - 31,667
     - 10,916
     - 8
     - 5,277 um²
     - 54,000
   * - Spine (``a2a_top`` without its slices)
     - 31,684
     - 10,384
     - 2
     - 4,996 um²
     - 34,000

The first estimates, made before the RTL was written, were 27,000 cells a
slice and 17,000 for the spine. The slice came out 17% above its estimate and
the spine 86% above, which leaves the spine 7% below its ceiling. The spine's
excess is in registers. Its synthesis report counts cells by type only, and
10,384 flops, 8,428 inverters and 5,240 AO32 and AO33 cells make up 76% of its
cells. The register names of the synthesized netlist give the flops by unit.

.. list-table:: Spine flops by unit
   :header-rows: 1

   * - Unit
     - Flops
   * - Lane skid registers in ``lane_pipes``, on the gather, host write,
       transmit and receive lane of each of the four slices
     - 5,200
   * - The four slice walkers in ``walker``
     - 2,752
   * - Shared part of ``walker`` (table jobs, multiplier, tag pipe, scatter
       address service)
     - 1,012
   * - ``table_store``, with the BIST collars
     - 432
   * - ``csr``
     - 301
   * - Rest of ``lane_pipes`` (``host_gq`` and ``net_crout`` skid registers,
       credit router, ``rx_steer``)
     - 289
   * - ``apb_bridge``
     - 225
   * - ``mbist_ctrl``
     - 166
   * - Synchronizers and the port and core reset registers
     - 7
   * - Total
     - 10,384

The clock gating of release 1.3 (section Clock gating) and the wider chunk
counts of the receive window changed both netlists. At commit a55c6e2 the slice
synthesizes to 31,264 cells with 10,920 flops and 210 clock gates, and the
spine to 29,813 cells with 10,386 flops and 202 clock gates, since the skid
registers' hold multiplexers and the gather work port's unused spare entry are
gone. The outlines stay as derived from the figures above.

The lane skid registers hold two words for each of the 2,600 bits of the
sixteen host and network lanes, and together with the slice walkers'
registers and the port-facing skid registers of ``host_gq`` and
``net_crout`` they hold 78% of the spine's flops.

Memory BIST
-----------

March C- makes ten operations on every address: one write, four elements of a
read and a write, and one read. On 256 addresses this is 2,560 cycles. All 34
SRAMs run at once from one broadcast, so a full pass takes 2,560 cycles plus
the depth of the broadcast pipeline, about 2,600 cycles, against the limit of
5,000. The bist run reports the figure (``bist_cycles``), and ``BIST_CYCLES``
holds it for software. The bist run of the sign-off bench measured 2,594
cycles.

Clocks, resets and modes
========================

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``apb_clk``
     - ``test_se``
     - ``test_mbist_mode``
   * - ``func``
     - 941 ps
     - 10 ns
     - 0
     - 0
   * - ``bist``
     - 941 ps
     - 10 ns
     - 0
     - 1
   * - ``shift``
     - 10 ns, in phase with ``apb_clk``
     - 10 ns
     - 1
     - 0

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, with a 5%
OCV derate. The top times each slice from the slice's nominal Liberty views,
whose delay arcs carry no derate, under that 5% derate, and the slice's
hand-off views carry the derate on their arcs instead. Every path that crosses between the two clocks carries a
``set_max_delay`` of one core clock period (941 ps) with a written reason.

Clock tree
----------

``core_clk`` enters at the southwest corner from the NIC's clock block, about
a die diagonal from the northeast slice. Top cells cannot sit over the slices,
so the trunk runs in the margins and the middle channel to the spine centre,
and an H-tree feeds the four slice clock pins. The limits of 600 ps of
insertion delay to any flop or macro and 100 ps of skew across both levels are
shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Budget at SS
   * - Clock port to each slice clock pin
     - At most 250 ps
   * - Slice clock pin to its registers and macros
     - About 230 to 270 ps, written into the slice abstract with its FF values
   * - Total insertion delay
     - At most 600 ps (250 + 270 = 520 ps leaves 80 ps)
   * - Spine registers, the interface flops on each slice branch included
     - Mean arrival within 8 ps of the slice pin arrival plus the slice
       latency, as far as the slice pin limit allows
   * - Skew across both levels
     - At most 100 ps

Balancing the spine's registers against the slices' registers means that a
path between a slice and the spine sees only the OCV of its own branches, not
the whole slice tree. Skew and hold are checked flat at SS and FF.

As built, the trunk leaves the pin through a buffer beside it, runs north up
the west margin and then east along the middle channel, with a BUFx24 (SLVT)
about every 110 um on M6 and M7 wires of three times the minimum width and
twice the spacing. At the centre it feeds two branch buffers on the spine's
axis, each level with the clock pins of one slice pair, and the root of the
spine's tree. The tree builder builds the spine's tree from that root, and the
APB tree from its pin, for skew alone with a 40 ps slew aim, and each SRAM gets
a buffer of its own beside its nearest register's leaf. The slice builds its
own tree for skew alone as well, aims its mean insertion at about 254 ps at
placement, and adds root delays if it falls short.

The top's clock tree step then delays the earlier side until the spine's mean
register arrival is within 8 ps of the slice pin arrival plus the slice
latency. Where the spine is earlier, its root waits behind delay buffers.
Where the slices are earlier, both slice branches wait behind one delay chain
at the centre, which keeps the four slice pins together. Each slice delay also
unloads the centre net and so brings the spine's root earlier, so the step
reads the spine's arrival again after every delay. It adds no slice delay that
would take the slice pins past 250 ps, because the slice budgets assume that
limit, so the limit takes precedence over the balance. At the clock tree stage
of the top's layout of commit df8f456 the step added one slice delay, and at SS
on estimated wires the slice pins arrive at 219.9 ps, the spine's registers at
a mean of 448.8 ps and the slices' registers at 458.3 ps. That is 9.5 ps apart,
outside the 8 ps aim, because the step adds no spine delay after a slice delay
and one slice delay moves the slices by more than the aim's width. The routed
figures of the project's clock check are in the README, section Targets and
results.

The APB tree is not padded to the core registers. In ``shift`` the constraints
drop the paths within each clock to the D pin of every scan flop whose scan
enable comes from ``test_se``, because such a flop takes its scan input while
``test_se`` is high. Paths from the other clock to those pins keep the
one-period bound of the functional crossing constraints, without a hold check.
The D pins that only their own clock reaches get one exception that names no
clock, and only the few that a crossing reaches get exceptions by clock. An
exception from a clock stays with every path of that clock in the timer, and
with all of the spine's scan flops in it, reading the clock arrivals in
``shift`` took over two hours a corner. The scan shift simulation
justifies these exceptions. It flushes every chain while the logic at the D
pins follows the shifted state and fails if any scan flop takes its D input,
and its negative run, in which one flop's scan enable is held low, fails as it
must. What ``shift`` times is the chains
themselves, including the lockup latch between the ``apb_clk`` head of spine
chain 0 and its ``core_clk`` flops.
The constraints hold 1 at the SE pin of every scan flop rather than at the
``test_se`` port, because ``test_se`` also drives the SE input of every clock
gate, and the timer passes no clock through a gate whose SE is held at 1. The
gates' SE input is timed from ``test_se`` with the scan ports' budget instead,
so the chain steps behind the gates, about four fifths of them, keep their
setup and hold checks.

Clock gating
------------

Registers that hold a word between events sit behind ICG cells, instantiated
in the RTL through ``clock_gate`` with their SE input on ``test_se``. A gate
opens only on a cycle in which its registers take a new value, so the workload
clocks no register without work in these units:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Registers
     - Gate opens when
   * - Skid register main entry (``skid_reg``, ``port_skid``)
     - the entry is free or hands on its word, and a word comes from the
       spare entry or the input
   * - Skid register spare entry
     - a word arrives while the main entry stays full
   * - Staging bank request fields
     - a requester asks for the bank
   * - Staging bank read data
     - the SRAM was accessed on the cycle before, by a registered flag
   * - Receive window row, base and credit count of a peer
     - reset, operation start, a base move, an arrival or a credit return
       for that peer
   * - Walker multiplier stages and scatter address
     - the stage's operand is valid
   * - Staging port entries, gather and stager metadata, chunk counts,
       scatter slots and the slice walkers' state
     - their own write enables, as before release 1.3

The skid enables depend on ``in_valid`` and ``out_ready``, which come from the
pins or from the other level. Each skid bank is therefore gated in groups of
48 bits, with each gate placed beside its flops one buffer above them, so that
the gate's clock arrives almost with the flops' and the enable has most of the
period. A gate high in the tree sees its clock earlier by the delay of the
tree below it. The worst of these enable paths is in the README, section Targets and results. The
data and ready of a skid register are unchanged at every cycle in which its
valid is high, and its ready and valid stay in flops of their own.

Registers that change on most cycles, such as the pipeline registers of the
staging ports and the table and gather request paths, stay on the free clock.
The SRAMs are clocked every cycle and take their chip enable from the
requests. The SRAM model charges every clock edge, so gating an idle SRAM's
clock would lower the modelled power without a matching saving in a real
memory, whose read and write energy comes with the enable.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous, and each has
its own synchronizer that asserts at once and releases after two flops.

In the core domain the synchronizer output passes two more flops to give
``rst_port_n``, and one more flop to give ``rst_core_n``. ``rst_core_n`` resets
all other core logic in the spine and, through each slice's ``rst_n`` and one
more register, the logic in the slices. The synchronizer output clears the
three spine flops asynchronously, and each slice's ``rst_n`` clears its
register asynchronously, so a core reset reaches every unit at once and needs
no clock. Each of these flops releases on a ``core_clk`` edge, one edge after
the flop before it, so ``rst_port_n`` rises after the fourth ``core_clk`` edge
that samples ``core_rst_n`` high, ``rst_core_n`` after the fifth and each
slice's core reset after the sixth. Like the synchronizers' flops, they are not
scan flops, because no ASAP7 scan flop has an asynchronous reset. Every other
flop resets synchronously.

While ``rst_port_n`` is low, the registers behind every ready and valid output
of a core port are cleared. On release the port registers stay clear while
``rst_core_n`` is low. No output is gated asynchronously, so an output changes
only after a ``core_clk`` edge. Seen at the pins, no core port makes a
handshake from the fourth ``core_clk`` edge after ``core_rst_n`` falls,
counting the first edge at which it is sampled low as the first, until at
least four edges after ``core_rst_n`` rises.

At a power-up with ``core_clk`` running and ``core_rst_n`` low, the clears hold
the synchronizer, the three flops after it and each slice's reset register at 0
from the start, whatever values they power up with. Every unit therefore
samples its reset low from the first ``core_clk`` edge and sees it low at every
later edge until ``core_rst_n`` rises. The other flops hold arbitrary values
until that first edge, so a core port can make a handshake at it, and the port
registers are clear after it.

A core reset alone has these effects:

* The operation is aborted on every peer, and ``STATUS.ACTIVE`` falls.
* The engine knows no operation number until the next ``CTRL.START``. Until
  then ``net_crin_ready`` stays low, every received chunk is taken, dropped
  and counted in ``DROPS_s``, and every gather data beat is taken and dropped
  and sets ``ERR_s`` bit 17.
* The table contents are kept, the active table returns to table 0, and the
  error counters return to 0.
* ``TABLE_INDEX`` returns to 0, and the low half held by ``TABLE_LO`` is kept.
* A transmit chunk cut off by the reset never shows TLAST, and the MAC must
  discard it.
* An access that a core reset meets ends with PSLVERR. A write takes effect if
  the core side had already taken it, and otherwise not, so read the register
  back. ``apb_prdata`` is free on such an access, as on every access that ends
  with PSLVERR. After the reset the core side accepts a new request
  only once it has seen the handshake idle. The APB side sees every core reset
  pulse through its own synchronizer.

A one-bit operation number cannot protect a restart, because late credits of
the operation before the aborted one and messages of the aborted one can both
be in flight when the resets come. A restart after a core reset therefore
involves every engine of the all-to-all:

* every engine is reset, and the MAC discards the chunks and credit messages
  addressed to an engine while it is in reset,
* the resets are released only when the fabric holds no chunk or credit message
  sent before them,
* no engine restarts before every engine has left reset, so that no grant is
  discarded,
* an engine restarts only after every gather read that it issued before the
  reset has returned its data, which is then dropped.

An APB reset alone resets the APB side of ``apb_bridge`` and nothing else. An
access in progress is abandoned. The core side finishes any request it has
already taken, and the APB side ignores the answer that arrives during or after
its reset. While ``apb_rst_n`` is asserted ``apb_pready`` is low, so no access
completes. Core state and traffic are not affected.

After BIST you must reset the core and reload the tables, because March C-
overwrites every SRAM.

Memory BIST and scan
====================

Every SRAM has a collar that selects between its functional inputs and the
BIST commands. ``test_mbist_mode`` is a static pin that selects the collar
muxes. A synchronized copy of it holds every port's ready and valid low, stops
the walker and stops credit returns. The controller in the spine runs March C-
on all 34 SRAMs at once. It broadcasts one command a cycle through registered
stages, every collar compares its own read data and keeps a sticky fail bit,
and the fail bits can be read over APB. BIST is started over APB and only while
the engine is idle. The BIST map and the procedure are given in the Interface,
section Memory BIST.

The project models the SRAM with plain writes for simulation and sign-off.
The kit's model ORs the write data into the old word, which would fail March C-
and corrupt the second chunk written into a buffer.

Full scan uses SDFH flops in 12 chains per slice and 8 in the spine, with
chain lengths within 10% inside each level. The APB-domain flops head spine
chain 0, followed by a lockup latch and then core-domain flops. Clock gates are
ICG cells with their SE input tied to ``test_se``. The RTL has the scan ports
with ``test_so`` driven 0, and the chains are stitched in the layout flow. The
scan port map is given in the Interface, section Scan.

Floorplan
=========

.. code-block:: text

                   north: host_gq_, host_gd_, host_wr_
        +------------------+-----------+------------------+
        | u_slice0 (MY)    | tables    | u_slice1 (R0)    |
        | banks     pins > | CSR, BIST | < pins     banks |
        |                  |           |                  |
        +------------------+ walker,   +------------------+  channel 8.64 um
        | u_slice2 (MY)    | lanes and | u_slice3 (R0)    |
        | banks     pins > | clock     | < pins     banks |
        |                  | rx_steer  |                  |
        +------------------+-----------+------------------+
   core_clk          south: net_tx_, net_rx_, net_cr*

The four slices sit in mirrored pairs either side of a vertical spine, and the
west slices are flipped (MY), so every slice has its pins on the edge that
faces the spine. The channel between the north and south slices is 8.64 um
tall. A soft blockage keeps the placer's cells out of it, and the clock trunk
can still cross it.

Outlines
--------

The slice is a tall 2:3 rectangle (width to height) sized at 53%
utilization, counted as standard cells and SRAMs over the core area. The
sizing takes the synthesized slice with every flop counted at the size of the
scan flop that replaces it in layout, 0.073 um² more for each of the 10,916
flops. This gives 6,073 um² of standard cells, and with eight SRAMs of
16.72 x 42 um (5,618 um²) 11,691 um² in all. At 53% this needs a core of
22,058 um², which at 2:3 is 121.3 x 181.9 um. A core margin of 1.08 um on every
side, and snapping to 0.432 um across (sites and M5 tracks) and 2.16 um up
(rows and M4 tracks), give the outline of 123.552 x 185.760 um.

The project's outline check repeats this derivation from the synthesized
netlist and fails unless the routed slice has that outline, within 2% of 2:3.
The utilization after placement and after routing is reported and is not held
to 53%, because the layout's buffers and clock tree add cells. In run "slice
to GDS" the check reports 54.2% placed and 56.3% routed.

The die is 317.952 x 419.040 um (Runs record, section Routing the top). Across,
two slices of 123.552 um, a spine of 60.48 um and two side margins of 5.184 um
make 317.952 um. Down, two slices of 185.760 um, the 8.64 um channel, a south
margin of 17.28 um and a north margin of 21.6 um make 419.040 um. The north and
south margins hold the lane registers and port buffers under the pins and the
horizontal tracks that take the lanes into the spine. The north margin is
4.32 um taller, because the host lanes of all four slices enter the spine there
beside the tables. Narrower margins and a 50.112 um spine overflowed global
routing or left detailed routing thousands of markers at the spine's northwest
corner (Runs record, sections Top overflow and Routing the top).

Slice layout
------------

The eight banks form a block of two rows. In each row two pairs of SRAMs face
each other across a 10 um pin channel, and the pairs stand back to back, so a
row is 4 × 16.72 + 2 × 10 + 2.2 = 89 um wide. Two rows of 42 um with a 46 um
escape gap between them make the block 130 um tall. It stands
against the edge away from the spine and is centred vertically. The requester
and arbiter cluster sits at the mouth of the escape gap, about 130 um of route
from the farthest bank register. The port registers line the spine-facing
edge, and the other units fill the bands above and below the bank block.

Slices route signals on M2 to M5 and have their power pins on M5. The 944
signal pins sit on the spine-facing edge on M4, grouped from north to south as
below, and the clock pin sits at the middle of the edge. The pins span the
edge from 2.16 um above its south end to 2.16 um below its north end, with 2 um
between groups and 1 um either side of the clock pin. The 944 pins are
therefore 0.184 um apart and use about 26% of the M4 tracks (48 nm pitch).

.. list-table::
   :header-rows: 1

   * - Group (north to south)
     - Ports
     - Pins
   * - Host
     - Gather lane, host write lane
     - 318
   * - Control
     - Reset, buffer grant, credit mask, debit acknowledge, gather work,
       scatter request and response, peer configuration, operation, status,
       credit in and out
     - 247
   * - BIST and test
     - ``mb_*``, ``test_*``
     - 47
   * - Network
     - Transmit lane, receive lane
     - 332
   * - Clock
     - ``core_clk``, at the middle of the edge
     - 1

Spine layout
------------

The spine is 60.48 um wide. Its mid-line carries the north-south lane
crossings (about 1,400 nets) and the clock centre. The two table SRAMs are
stacked on the centre line at the north end and face west. The placer places
every other cell of the spine from its connections, and the lane registers
sit in the margins under their pins.

The spine has no placement regions. The placer keeps every cell that is not a
member of a region out of it, so regions that anchored the receive steering in
the south quarter and the CSRs and BIST controller in the north quarter left
those quarters at 1% and 6% utilization and pushed the rest of the spine's
logic into the margins beside the spine, at 68% to 85%. Without them the top's
global routing puts 2.5% of the die above capacity instead of 3.4%, and the top
routes with more setup slack (Runs record, section IR drop, fourth attempt).

The walker is not held at the north end. It serves the control pins of all four
slices, and when it was held there its paths to the south slices failed timing
at placement.

Top pins
--------

Host interfaces sit on the north edge and the network on the south edge, on M7
with at least two tracks (128 nm) from pin to pin. Because the lanes end in the
spine, each edge's pins take the shortest stretch of the edge, centred on the
spine, that holds them with one slot in five left free for the M7 straps and
the pin placer. This is 1,336 × 2 × 0.064 / 0.8 = 214 um of the north edge and
1,366 × 2 × 0.064 / 0.8 = 219 um of the south edge, of 317.952 um. APB, the
resets and test sit on the west edge on M6, in the order that the pin placer
chooses. ``core_clk`` enters on the west edge on M6, 19.28 um above the
southwest corner. The counts below are taken from the port tables of the
Interface.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - North
     - ``host_gq_*`` (64), ``host_gd_*`` (560), ``host_wr_*`` (712)
     - 1,336
   * - South
     - ``net_tx_*`` (664), ``net_rx_*`` (668), ``net_crin_*`` (17),
       ``net_crout_*`` (17)
     - 1,366
   * - West
     - Clocks and resets (4), APB (81), test (114)
     - 199

Power
-----

The slice's grid has M1 and M2 rails at a 0.54 um pitch and M5 straps at a
5.4 um pitch, which also join the SRAMs' M4 supply bars, and its supply pins
are on M5. The top routes signals on M2 to M7, so it can cross the slices on
M6 and M7. Its grid adds M5 straps at a 5.4 um pitch, M6 straps at a 10.8 um
pitch and M7 straps at a 20 um pitch (one VDD and one VSS strap in every
20 um), and it joins the slices' M5 supply pins from M6. Over the slices and
the channel between them, seven more M7 pairs stand in every 20 um, so that a
pair stands every 2.5 um there, except within 15 um of the slices' pin edges,
where the top's nets reach the slice pins. The slices drew 148 of the top's
182 mW when the grid was planned (125 of 149 mW since release 1.3's clock
gating), and the spine and the margins keep the 20 um pitch because their lanes
and pins need the M7 tracks. The top's supply pins are all its M7 straps.

The rails stop at a macro's halo, so a cell between the halo and the last M5
strap before it draws its current along the rails alone. The tables are
therefore placed with their west halo just east of an M5 strap pair, and the
rows east of them start at the next pair.

The NIC's M8 grid is assumed to run east to west with a 40 um pitch for each
net, in pairs of a VDD strap at y = 10 + 40j um and a VSS strap at
y = 14 + 40j um. A pair then crosses the south margin, the channel and the
north margin, where the top's own cells are placed. The top is fed at every
point where an M8 strap crosses an M7 strap of its own net. The floorplan
writes these 1,648 feed points, and the top's sign-off reads them as its
supply sources from a file generated from the floorplan's list
(``scripts/supply_feeds.py``). The figures and the grid changes tried are in
the README, section Targets and results, and the Runs record, sections IR drop
at the integration feed, IR drop, third attempt and IR drop, fourth attempt.
``make ir-sum`` adds the slice's own drop to the top's drop at each slice and
holds the sum to 3% a rail.

On the sign-off's workload at TT the top draws 149.3 mW: 31.3 mW in each
slice, of which the eight staging SRAMs are charged 24.0 mW by their model, and
24.2 mW in the spine, of which the two table SRAMs are charged 6.0 mW. Outside
the SRAMs that is 47.3 mW, against 78.6 mW before the clock gating of release
1.3 (section Clock gating). The breakdown by unit and group is made by
``make power-breakdown`` and kept in the Runs record, section Workload power
recovery.

Static IR drop is limited to 3% per rail. Because the drops of the two levels
add, the specification's limits give 1% to the slice and 2% to the top (7 mV
and 14 mV at the TT supply of 0.7 V). Each macro is taken at 1.5 mW at full
rate. The SRAM Liberty view charges 1.345 pJ on each clock edge, which is
2 × 1.345 pJ × 1.0625 GHz = 2.9 mW, so a drop analysis from the Liberty view
errs on the safe side.

Cell mix
--------

SLVT cells are limited to 28% of all cells.

Timing budgets
==============

The budgets of the top ports are counted from the mean clock arrival at the
spine's registers. Sign-off sees the slices as macros, and the project's flat
timing stops the clock at the slices' clock pins while it reads the
constraints, so both count the budgets from the same reference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Reason
   * - ``host_*``
     - 380 ps
     - The DMA engine is adjacent.
   * - ``net_*``
     - 470 ps, with 10 fF of output load
     - The MAC is across the die.
   * - ``apb_p*``
     - 4 ns of the 10 ns period
     -
   * - ``test_si*``, ``test_so*``
     - 4 ns of the 10 ns period in ``shift``, and 94 ps (10%) in the other
       modes
     - The scan ports are idle outside ``shift``.
   * - ``test_se``
     - 4 ns of the 10 ns period in ``shift``, and held by case analysis in the
       other modes
     - It reaches the clock gates' SE input in ``shift``.

Other outputs drive 5 fF, and every input is driven by a
``BUFx2_ASAP7_75t_R``.

Every slice port is registered inside the slice within a few microns of its
pin. The spine's registers, the flops at the other end of the slice ports
among them, are balanced to the slice pin arrival plus the slice latency
(section Clock tree), so both ends of a slice port path are clocked at about
the same mean arrival.
The period is therefore shared between the levels with no clock offset. The
top's share holds the spine flop's clock to output, up to 200 um of wire to
the slice pin and the skew between the two levels, which may reach 100 ps. The
slice's share holds only a few microns of wire and its port register's setup
or clock to output. The slice constraints give every slice port, in every mode,
60% of the period outside the slice and 40% inside it, counted from the mean
clock arrival at the slice's registers.

.. list-table::
   :header-rows: 1

   * - Modes
     - Outside the slice (input and output delay)
     - Inside the slice
   * - ``func``, ``bist``
     - 565 ps
     - 376 ps
   * - ``shift``
     - 6 ns
     - 4 ns

An input thus arrives 565 ps after the mean arrival, and the slice keeps
376 ps from its pin to the port register's D input, setup and uncertainty
included. An output must reach its pin within 376 ps, and the top keeps 565 ps
from the pin to the spine flop. Of the top's 565 ps, the 100 ps of skew and the
30 ps of setup uncertainty leave 435 ps for the spine flop's clock to output
or setup and the wire, and 200 um of wire takes about 140 ps at the rate of
the staging grant loop (90 ps for 130 um). In ``shift`` the top gives its scan
ports 4 ns outside, and 2 ns remain for the wire from the top's scan pins to
the slice pins.

With these budgets and estimated wires, placement ended with a worst setup
slack of +79.8 ps on the slice (run "32 chunks a peer") and +31.95 ps on the
top (run "margins for the lanes"). The routed figures of sign-off and of flat
timing across both levels are in the README, section Targets and results.

Sign-off read the top's setup slack about 9 ps worse than the router's timing
on extracted wires (run "engineering change"), so every setup repair of the
top (clock tree, global routes, extracted wires and the engineering change)
aims 15 ps above zero. The slice, which sign-off reads better than the router,
is repaired to zero.

Verification
============

The reference model (``model/``) gives, for a set of tables and operations,
the traffic that the engine must produce at its ports: the chunks each peer
sends with their headers and data, and the host writes that follow every
received chunk. The testbench's checks rest on it. The testbench instantiates
the whole design, so the slice is tested where it stands. Each run is selected
with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it checks
   * - ``workload``
     - Uniform all-to-all over all 64 peers, with the DMA model at 800 cycles
       of gather read latency, a MAC model that keeps and asserts the slice
       ready rule, and remote peers that deliver out of order and grant
       credits. It prints ``FIGURE cycles_per_kbeat N``.
   * - ``bist``
     - BIST on all 34 SRAMs with status read over APB, printing
       ``FIGURE bist_cycles N``, then BIST with live traffic offered, in
       which no port makes a handshake
   * - ``core_reset``
     - Core reset alone in mid-traffic with gathers outstanding and credits in
       flight, then a restart in which stale data, chunks and credits are
       dropped. An access in the first cycle after the reset ends, and a short
       core reset during an APB write of ``CTRL.START`` followed by a read-back.
   * - ``apb_reset``
     - APB reset alone in mid-traffic and in mid-access, and an access in the
       first cycle after it ends
   * - ``operations``
     - Several operations back to back, peers that start at different times,
       late credits of the previous operation and early credits banked
   * - ``credits``
     - One peer that returns no credits while the others run at full rate, a
       peer with one credit left and chunk 0 delayed, and credit overflow
   * - ``rx_errors``
     - Duplicate, out-of-window and wrong-operation chunks, chunks before a
       start, and two lanes with chunks for one slice
   * - ``backpressure``
     - Random backpressure on every output channel and gaps on every input
   * - ``apb_regs``
     - Every register, table load and read-back, and every PSLVERR case
   * - ``staging``
     - Every peer sends two full chunks and a one-beat chunk, with gather data
       bunched by 200 cycles of jitter and backpressure on host writes and
       transmit, so that all four staging streams run with short chunks, over
       two operations

Three tests stand outside the sign-off bench. ``tests/unit/stage_xbar`` forces
bank conflicts and lane backpressure on the staging crossbar.
``tests/bist_fault`` gives one SRAM model a stuck bit, and BIST must flag
exactly that SRAM. The protocol model check runs with ``make model``, outside
CI.

Sign-off
========

The sign-off command checks the testbench on RTL and netlists with coverage
and mutants, equivalence, clock-domain crossings, timing and electrical rules
in every mode and corner, layout, the power grid and IR drop, and DRC and LVS,
against the specification's limits for the slice and the top. The project's
own scripts measure the figures below. The measured values stand in the README,
each with the run that made it, and a miss stands in the pending list with its
figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured by
   * - Flat timing across both levels, extracted parasitics, every mode
     - No setup violation at SS, no hold violation at SS or FF
     - Flat timing of both levels, with the top's port budgets counted from
       the spine's registers as sign-off counts them
   * - Insertion delay and skew
     - At most 600 ps in all, 250 ps to each slice pin, 100 ps of skew
     - Clock check on flat timing
   * - Slice outline
     - As derived from the synthesized netlist at 53% and 2:3 (section
       Outlines), within 2% of 2:3. Placed and routed utilization are
       reported.
     - Outline check
   * - SLVT share
     - At most 28% of cells
     - Cell count by threshold voltage
   * - Scan chains
     - 12 per slice, 8 in the spine, lengths within 10% in each level
     - Scan chain check
   * - SRAM path slack
     - At least 40 ps of setup slack into every macro and from its read data
       to the first flop, ``func`` mode
     - SRAM path check on flat timing
   * - Scan shift
     - Every one of the 56 chains shifts a pattern through
     - Scan shift simulation
   * - Control outputs after reset
     - No control output unknown
     - Four-state simulation
   * - ``cycles_per_kbeat``
     - At most 1,333
     - ``workload`` run
   * - ``bist_cycles``
     - Under 5,000
     - ``bist`` run
   * - Supply feed points
     - The top's sign-off reads exactly the floorplan's feed points
     - Feed check
   * - Hand-off views
     - Every view of both levels loads in a fresh session, and every Liberty
       arc at SS and FF is 0 to 3 ps pessimistic against flat timing
     - ``make handoff``
