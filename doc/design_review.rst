=============
Design review
=============

The plan was reviewed before design work began, and its second version was
reviewed again. In both reviews the reviewers had only the requirements and the
plan, worked concrete cases through it, and reported only faults that they
could show with a failing case. Every finding was taken into the design, and
the specification describes the design with its fixes.

A finding is closed when every test or run that covers it passes on the frozen
RTL, or for a layout finding on the current layout. Bench runs are named as in
the Specification, section Verification, and layout runs as in the Runs
record. The bench runs pass in the sign-off of both levels, and the release
figures are in the README, section Targets and results.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 24 22 14

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - 1
     - Operations are not bound to each other. Chunks of an engine's next
       operation reach a peer that has not swapped yet, are dropped, and the
       operation hangs.
     - High
     - One-bit operation number in headers, tags and credit messages. Credits
       are granted at each start, a start waits for the previous operation,
       and early credits are banked.
     - Protocol model check. ``operations`` run.
     - Closed
   * - 2
     - A ready output from a synchronously reset register shows 1 after
       ``core_rst_n`` falls, so logic in reset takes a beat. Credits that
       arrive in a reset are lost.
     - High
     - ``net_crin_ready`` added. Every ready and valid is cleared by the
       registered port reset (second review, case 4).
     - ``core_reset`` and ``apb_reset`` runs, with the bench's handshake
       assertion.
     - Closed
   * - 3
     - After a core reset alone, stale gather data is taken as new, and stale
       credits wrap a reloaded counter to 0.
     - High
     - A core reset aborts the operation. Stale traffic carries the old
       number and is dropped and counted. Counters saturate and flag.
     - ``core_reset`` run
     - Closed
   * - 4
     - A write of ``CTRL.START`` that ends with PSLVERR, because the core was
       briefly in reset, still starts the engine.
     - Medium
     - After its reset the core side takes a request only once it has seen
       the handshake idle. A refused write has no effect.
     - ``core_reset`` run, with a short core reset during the write
     - Closed
   * - 5
     - BIST runs beside live logic and writes its patterns to host memory.
       The kit's SRAM model fails March C- on all 34 SRAMs.
     - High
     - ``test_mbist_mode`` holds every port and the walker. BIST starts only
       while idle. The project's SRAM model writes plainly.
     - ``bist`` run, which sticks bits in chosen SRAMs and expects exactly
       those flagged
     - Closed
   * - 6
     - A MAC that presents chunks in order of arrival saturates the receive
       side at 0.655 of the lane rate.
     - High
     - ``net_rx_slice_ready`` and the slice-ready rule, an obligation on the
       MAC in the Interface.
     - ``workload`` run, whose MAC model keeps the rule, and the port
       checker's test of the ready's promise. ``rx_errors`` run.
     - Closed
   * - 7
     - Buffer grants ignore credits, so a peer without credit ends up holding
       every transmit buffer.
     - Medium
     - A credit mask with the grants. The credit is spent at gather issue.
     - ``credits`` run
     - Closed
   * - 8
     - A 32 and 32 buffer split limits the host read latency to about 575 ns.
     - Medium
     - 48 transmit and 16 receive buffers, full rate up to 800 cycles of
       gather read latency.
     - ``workload`` run at 800 cycles
     - Closed
   * - 9
     - The two halves of a beat are arbitrated apart and never rejoined, so a
       wrong beat reaches ``net_tx``.
     - Medium
     - Decoupled halves split by bank parity, with a beat index and a
       four-entry rejoin buffer each.
     - ``tests/unit/stage_xbar``. ``workload`` and ``backpressure`` runs.
     - Open. The unit test has no recorded run on the frozen RTL, and the
       two bench runs pass.
   * - 10
     - Eight banks do not fit in the far half of the slice.
     - Medium
     - A bank block of about 90 x 130 um against the far edge, with the
       grant loop budgeted at about 90 ps.
     - Runs "32 chunks a peer" and "slice to GDS"
     - Closed
   * - 11
     - Matching the clock at the slice pins leaves the slice's own tree as
       skew between slice and spine (210 ps).
     - High
     - At most 250 ps to each slice pin, and the spine's registers balanced
       to the slice pin arrival plus the slice latency.
     - Top clock tree step. The project's clock check and flat timing.
     - Open until the clock check passes on the routed current layout. The
       layout of run "engineering change" missed the slice pin limit.
   * - 12
     - The table SRAMs in the middle of the spine block the lane crossings.
     - Medium
     - Tables, CSRs and BIST in the spine's north region, receive steering in
       its south region. The walker is left free.
     - Runs "margins for the lanes" and "wider spine"
     - Closed

Second review
=============

The second review gave no severity, so its cases carry none.

.. list-table::
   :header-rows: 1
   :widths: 4 34 28 20 14

   * - No.
     - Failing case
     - Fix
     - Test or run
     - State
   * - 1
     - A one-bit number cannot tell a late credit of operation N from an
       early one of N+2, so an engine that starts early sends chunks its
       receiver never granted.
     - A start waits until every credit count is back at
       ``CHUNKS_PER_PEER`` and all sends and receives are done.
     - ``operations`` run. Protocol model check.
     - Closed
   * - 2
     - A table swap during an operation scatters chunks to wrong host
       addresses with no error.
     - ``CTRL.SWAP`` is refused while an operation is active.
     - ``apb_regs`` run
     - Closed
   * - 3
     - A stale mask bit lets the walker gather twice on one credit.
     - One gather per set bit, then wait for the debit acknowledge, which
       travels with the mask.
     - ``credits`` run. Protocol model check.
     - Closed
   * - 4
     - An asynchronous AND on the ready outputs can fall inside the
       partner's setup window.
     - Registered port reset (``rst_port_n``), with the logic behind it reset
       a cycle later.
     - ``core_reset`` run. Four-state reset check.
     - Open until the four-state check passes on the frozen RTL. It last
       passed before the transmit TLAST change.
   * - 5
     - After a core reset the operation number can equal the aborted one, so
       stale traffic is taken as current.
     - No traffic or credit is taken until a ``CTRL.START`` supplies the
       number. Every engine is reset before any restarts.
     - ``core_reset`` run. Protocol model check with a core reset.
     - Closed

Finding 5 was first covered by ``tests/bist_fault``, which last passed before
the RTL freeze and is not part of the sign-off bench. It now rests on the
``bist`` run, which makes the same check on more SRAMs. The README lists every
open item.
