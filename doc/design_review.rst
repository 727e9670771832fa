=============
Design review
=============

The plan was reviewed before design work began, and its second version was
reviewed again. In both reviews the reviewers had only the requirements and the
plan. They worked concrete cases through it and reported only faults that they
could show with a failing case. Every finding below was taken into the design,
and the specification describes the design with its fixes. A finding stays open
until the test or run that covers it passes. Bench runs are named as in the
specification, section Verification.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Operations are not bound to each other. Engine A swaps tables, reloads
       64 credits and sends chunks 0 to 14 of its second operation before
       engine B has swapped. B drops them as below its window base of 64,
       their credits never return and the operation hangs. If the window were
       reset instead, early or late chunks would be scattered with the other
       operation's receive base.
     - High
     - A one-bit operation number in chunk headers, gather tags and credit
       messages. The receiver grants each operation's credits at its start,
       and senders start with none. A start waits until the previous
       operation's sends have left and its receives are complete. Early credits
       for the next operation are banked, and other mismatches are dropped and
       counted.
     - Protocol model check, with two operations back to back and two peers.
       ``operations`` run.
   * - 2
     - Ready outputs come from synchronously reset registers. When
       ``core_rst_n`` falls 0.30 ns after an edge, TREADY still shows 1 at the
       next edge, and a beat is taken by logic in reset. ``net_crin`` has no
       ready, so credits that arrive during a reset are lost.
     - High
     - ``net_crin_ready`` was added and is held low in reset. The first fix
       ANDed every ready output with the reset synchronizer output. It was
       replaced by the registered port reset of case 4 of the second review.
     - ``core_reset`` and ``apb_reset`` runs, with the bench assertion that no
       core port makes a handshake from the fourth ``core_clk`` edge after
       ``core_rst_n`` falls until the domain leaves reset, and that no APB
       access completes while ``apb_rst_n`` is low.
   * - 3
     - A core reset alone leaves stale traffic outside. Gather data tagged
       {0,0} to {0,7} for requests made before the reset returns after the
       restart and is taken as new data. 64 credits for chunks sent before
       the reset take a reloaded counter to 128, which wraps to 0.
     - High
     - A core reset aborts the operation on every peer. Stale data, chunks and
       credits carry the old operation number and are dropped and counted.
       Credit counters saturate at ``CHUNKS_PER_PEER`` and flag an error. The
       MAC discards a chunk cut off by a reset, as the Interface requires.
       Case 5 of the second review completes the fix.
     - ``core_reset`` run
   * - 4
     - A CSR write that ends with PSLVERR still takes effect. The bridge raises
       a write of ``CTRL.START`` at 0 ns, the core is in reset from 0.5 to
       5.5 ns and APB ends the access with PSLVERR at 10 ns. The request level
       still passes the core's synchronizer at 9.3 ns, and the engine starts.
     - Medium
     - After its reset the core side accepts a request only once it has seen
       the handshake idle. The APB side sees every core reset pulse through its
       own synchronizer. A write that ends with PSLVERR has no effect.
     - ``core_reset`` run, with a short core reset during an APB write of
       ``CTRL.START`` and a read-back
   * - 5
     - BIST runs beside live logic. During BIST a chunk is accepted and
       scattered to an address read from a table under March C-, so BIST
       patterns are written to host memory. The kit's SRAM model ORs the write
       data into the old word, so March C- fails on all 34 SRAMs and the
       second chunk written into a buffer is corrupted in the workload.
     - High
     - A synchronized ``test_mbist_mode`` holds every port's ready and valid
       low and stops the walker and credit returns. ``CTRL.BIST_START`` ends
       with PSLVERR unless the engine is idle. A core reset and a table reload
       follow BIST. The project's SRAM model writes plainly and is the macro's
       model for simulation and sign-off.
     - ``bist`` run, for all 34 SRAMs with status over APB and with live
       traffic offered. ``tests/bist_fault``, in which BIST must flag exactly
       the SRAM with a stuck bit.
   * - 6
     - The receive rate depends on the MAC. A MAC that presents chunks in
       order of arrival, with each lane loaded to 0.75 and owners uniform,
       makes a four-by-four first-in-first-out switch that saturates at 0.655
       of the lane rate, 356 Gb/s against 408.
     - High
     - ``net_rx_slice_ready[3:0]`` and the rule that a chunk for slice s starts
       on one lane at a time, only while its bit is set, are an obligation on
       the MAC, written in the Interface.
     - ``workload`` run, whose MAC model keeps and asserts the rule, and its
       figure ``cycles_per_kbeat``. ``rx_errors`` run for two lanes with
       chunks for one slice.
   * - 7
     - Buffer grants ignore credits. A peer without credit gets a sixteenth of
       the grants and after eight visits holds every transmit buffer, so the
       slice stops sending to all peers. A peer with a 30 us round trip cuts
       the slice to 68% of its target rate.
     - Medium
     - The slice sends with its grants a mask of the peers with an unreserved
       credit. The walker gathers only for those, and the credit is spent at
       gather issue. Case 3 of the second review completes the fix.
     - ``credits`` run, with one peer that returns no credits while the
       others run at full rate
   * - 8
     - A fixed split of 32 transmit and 32 receive buffers limits the host
       read latency to about 575 ns, while receive uses about 4 of its 32
       buffers. A read latency of 1 us gives 60% of the target rate.
     - Medium
     - 48 transmit and 16 receive buffers. The Interface states full rate up
       to 800 cycles (750 ns) of gather read latency.
     - ``workload`` run, with the DMA model at 800 cycles
   * - 9
     - The two 64-bit halves of a beat are arbitrated separately and never
       rejoined. Transmit read and gather write collide on banks 3 and 4 at
       beat 0, the halves of one beat return a cycle apart, and a wrong beat
       reaches ``net_tx``. Waiting for both halves of every beat gives only
       0.775 beats a cycle, too close to the 0.75 needed.
     - Medium
     - The halves run decoupled with a beat index, a four-entry rejoin buffer
       per half and a lead of at most three beats. Reads are issued only
       against free output space. In the RTL the halves are split by bank
       parity, the even half carrying the word that lies on an even bank, so
       every bank serves one half of each stream.
     - ``tests/unit/stage_xbar``, with forced conflicts and lane
       backpressure. ``workload`` run.
   * - 10
     - The eight banks do not fit in the far half of the slice. A row of four
       banks is 66.9 um of SRAM against a 57 um half, and with channels and
       escape routes the block is about 90 x 130 um.
     - Medium
     - A bank block of about 90 x 130 um against the far edge, centred, with
       its escape gap facing the requester cluster and 10 um pin channels.
       Other units fill the bands above and below. The grant loop's 130 um of
       wire is budgeted at about 90 ps.
     - Slice placement run, with its layout picture and the placed timing of
       the grant loop
   * - 11
     - Matching the clock at the slice pins leaves the slice's own tree (about
       250 ps at SS) as skew on every path between slice and spine. Spine
       interface flops at 270 ps against slice port registers at 480 ps give
       210 ps of skew against the limit of 100 ps, and about 1,600 hold
       misses of 60 ps at FF.
     - High
     - The 600 ps are split into at most 250 ps to each slice clock pin and a
       slice window of about 230 to 270 ps, written into the slice abstract.
       Every spine leaf is padded to the slice pin arrival plus the slice
       latency. Skew and hold are checked flat at SS and FF.
     - Slice clock tree run and top clock tree run. The project's insertion
       and skew script on flat timing.
   * - 12
     - The table SRAMs in the middle of the spine sit where about 1,420
       north-south nets cross, and those nets would need about 90% of the
       vertical tracks left there.
     - Medium
     - Tables, CSRs and BIST controller sit in the spine's north quarter and
       the receive steering in its south quarter. The mid-line keeps the lane
       crossings and the clock centre. The walker was to sit in the north
       quarter too, but it is left free in the spine, because it serves the
       control pins of all four slices and its paths to the south slices
       failed timing at placement when it was held there.
     - Top placement run and top global route run, with the congestion map
       (run "margins for the lanes" of the Runs record)

Second review
=============

All five cases were taken into the design.

.. list-table::
   :header-rows: 1
   :widths: 4 44 32 20

   * - No.
     - Case
     - Decision
     - Covered by
   * - 1
     - A one-bit operation number cannot tell a late credit of operation N
       from an early credit of N+2. If an engine starts N+1 while credits of
       N are still in flight, they are banked and applied at the start of N+2.
       The engine then sends chunks of N+2 that its receiver has not granted,
       and if the receiver has not started N+2 it drops them. Their credits
       never return, and the operation hangs.
     - An operation starts only when every peer's send credit count is back at
       ``CHUNKS_PER_PEER``, all sends have left and all receives are complete.
       ``STATUS.ACTIVE`` stays 1 until then, and ``CTRL.START`` ends with
       PSLVERR while it is 1.
     - ``operations`` run, with late credits of the previous operation.
       Protocol model check.
   * - 2
     - A table swap was left to software. A swap during an operation gives
       gathers before and after it different send bases, and the chunks of
       the running operation are scattered with the new receive bases. The
       data lands at wrong host addresses and no error is raised.
     - ``CTRL.SWAP`` is accepted only while no operation is active, and ends
       with PSLVERR otherwise.
     - ``apb_regs`` run, swap while active
   * - 3
     - The credit mask reaches the walker through register stages. After a
       gather for a peer with one credit left, the peer's bit stays set for a
       few cycles, and the walker gathers for it again. The second chunk then
       holds a buffer without a credit, which brings back finding 7.
     - The walker takes a set mask bit as permission for one gather, and then
       ignores that peer's bit until the slice's debit acknowledge. Mask and
       acknowledge pass through the same register stages.
     - ``credits`` run, with a peer that has one credit left and chunk 0
       delayed. Protocol model check.
   * - 4
     - The asynchronous AND of finding 2 lets a ready output fall at any time,
       also just before an edge, within the partner's setup window. The
       partner can then count a beat as taken that the engine did not take.
       The AND needs a timing exception on every ready output, and it leaves
       registered valid outputs high until the synchronous reset reaches them.
     - Every ready and valid output is cleared by a registered reset two flops
       after the synchronizer (``rst_port_n``), and the logic behind the ports
       is reset one cycle later (``rst_core_n``). There is no asynchronous AND,
       and every output changes only after a clock edge. The bench assertion of
       finding 2 becomes: no handshake from the fourth ``core_clk`` edge after
       ``core_rst_n`` falls until the domain leaves reset.
     - ``core_reset`` run with that assertion. Four-state simulation.
   * - 5
     - After a core reset the operation number returns to its reset value,
       which can equal the number of the aborted operation. Stale chunks and
       credits with that number are then taken as current, so the fix of
       finding 3 fails whenever the old number was the reset value. An engine
       that is reset and restarted while another still runs the old operation
       meets the same fault.
     - After a core reset ``net_crin_ready`` stays low, and every chunk and
       gather data beat is dropped and counted, until a ``CTRL.START``
       supplies the operation number. Every engine of an all-to-all must be
       reset before any engine restarts.
     - ``core_reset`` run. Protocol model check, with one core reset of one
       or both engines.
