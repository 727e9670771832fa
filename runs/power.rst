Workload power recovery
=======================

Release 1.2 spends 180.59 mW at TT on the workload run of the sign-off's bench: 36.98 mW in each
slice and 32.68 mW in the spine. Of that, 101.96 mW is charged to the 34 SRAMs by the SRAM model's
typical Liberty view, which books 1.345 pJ on every clock edge whether the SRAM is accessed or not.
Those SRAM figures are estimates. The rest, 78.63 mW, is the figure that this work lowers.

Breakdown before any change
---------------------------

``make power-breakdown`` reads each level's sign-off power run (its routed netlist, TT parasitics
and workload activity) and writes each instance's power twice in OpenROAD's timer: once with the
workload's activity, and once with every pin off the clock network held still. In the second table
a register's internal power is that of its clock pin alone. The instances are then summed by unit
and group.

* clock tree: buffers, inverters and clock gates on the clock network, with the switching of the
  clock nets they drive;
* flop clock pins: the registers' internal power with only their clock moving;
* data: the rest of the registers' power and all other logic;
* SRAM: the SRAM instances, from the model's view;
* leakage: all cells but the SRAMs.

Named cells belong to the unit of their name. A cell that synthesis or the layout named anew takes
the unit of its nearest named loads, and a clock cell the unit of all the registers below it, or
the shared trunk. The breakdown's total equals the sign-off's own table of instances, which the
script checks. It fails on a folder without a power run, and on a table of another level
(36.977 mW against 32.681 mW), as it was seen to do.

The tables of release 1.2 are in power_1.2.txt, made from the release 1.2 layouts rebuilt from
commit aa35e7f. They give the sign-off's figures exactly (36.977 mW a slice, 32.681 mW in the
spine). The main lines, in mW:

.. code-block:: text

   a2a_slice              flops  clock tree  flop clock pins   data   SRAM   total
   port skids              1466       0.950            1.512  0.774  0.000   3.239
   staging bank collars    1312       0.439            1.369  1.071 23.996  26.878
   receive window          1563       0.400            1.119  0.270  0.000   1.800
   transmit packer          974       0.218            0.901  0.198  0.000   1.322
   clock trunk, shared        0       1.547            0.000  0.000  0.000   1.549
   total                  10916       3.834            5.972  3.121 23.996  36.977

   spine                  flops  clock tree  flop clock pins   data   SRAM   total
   lane skid registers     5201       3.507            5.343  7.730  0.000  16.618
   buffers into the slices    0       0.078            0.000  2.057  0.000   2.146
   clock trunk, shared        0       1.977            0.000  0.000  0.000   1.981
   walker multiplier        460       0.000            0.481  0.187  0.000   0.675
   table store              432       0.084            0.452  0.138  5.977   6.650
   total                  10385       6.067            8.324 12.226  5.977  32.681

The lane skid registers alone take 16.6 of the spine's 26.7 mW outside its SRAMs, and the slice's
port skids 3.2 of its 13.0 mW. In both, the spare bank's gate opens whenever the spare entry is
empty, so it captures the input word on nearly every cycle, and the main bank loads whenever it is
free. The staging bank collars take the request fields and the read data every cycle, the walker's
multiplier clocks its three stages every cycle, and the receive window clocks every peer's row,
base and credit count every cycle, although each changes only on an event.

Changes
-------

Each change is a clock enable, plus one register that holds the staging bank's access flag; none
changes a pipeline's depth, where a port's ready or valid is registered, or an SRAM's clocking, so
none is an architecture change under the design review's rule. The commits name the report lines
above.

* Skid registers (``skid_reg`` in the spine, ``port_skid`` in the slice). The main bank loads when
  it is free and a word comes from the spare entry or the input, and the spare bank when a word
  arrives while the main bank stays full. These enables depend on ``in_valid`` and ``out_ready``,
  which come from pins or from the other level. The old gates opened on registered state alone,
  because one gate for a whole bank sat high in the clock tree, where such a path could not reach
  it. Each bank now has a gate for every 48 bits, which the tree builder puts one buffer above its
  flops, so that the gate's clock comes almost with the flops' and the enable keeps most of the
  period. The early-gate form and its hold multiplexers are gone. Ready and valid stay in flops of
  their own, so the port reset and the BIST hold still reach the pins.
* Staging bank collars. The request fields load only with a request, and the read data only on
  the cycle after an access, from a registered access flag. The SRAM's output changes only on an
  access, so the read data register holds what it held before.
* Receive window. Each peer's row, base and credit count get a gate that opens on reset, the
  operation start, a base move, an arrival or a credit return for that peer.
* Walker multiplier. Each stage loads only with a valid operand, and the scatter address only
  with a result.
* Gather work port. The gather unit takes work on every cycle, so the exact spare enable of this
  port was a constant 0 and left 38 registers with no clock in any functional mode. ``port_skid``
  leaves the spare entry out with ``STALLS = 0`` and asserts that the consumer stays ready.

Every new gate is an ICG with its SE input on ``test_se``.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Slice
     - Spine
     - Slack, layout flow, SS
     - Outcome
   * - Skid enables alone
     - 34.351 mW
     - 24.288 mW
     - slice +36.0 ps, top +22.5 ps
     - kept
   * - Plus collars, window and multiplier
     - 31.434 mW
     - 22.451 mW
     - slice +21.9 ps, top +30.0 ps
     - slice sign-off failed ``rtl``, ``constrained`` and ``drc``
   * - Window state in registers, gather work port without spare
     - 31.269 mW
     - see below
     - slice +41.4 ps, top +16.8 ps
     - slice SIGNOFF PASS

The power figures are the sign-off's, from runs of its power check alone on each layout. Every
attempt paid. The second run's slice sign-off failed three checks. Its receive window wrote each
peer's state from a block of its own into one array, which the RTL reader took for a memory, so
``rtl`` could not read the RTL (``$mem_v2``) and the mutant prover could not model it. The gather
work port's spare bank had a gate held shut, and ``constrained`` found 17 scan inputs behind its
registers untimed in every mode, while the project's clock check found 38 clock pins with no
arrival. ``drc`` found one V0.M1.AUX.3 marker at (70.28, 112.72) um on the M1 pin of an AO21x1,
in the 50 windows that the deck ran; the next layout, from the fixed RTL, had none there.

Breakdown after the changes
---------------------------

The whole sign-off runs of both levels on the layouts of commit 3d0d6dc give these tables in
power_1.3.txt. The slice's run gave SIGNOFF PASS. The top's run passed its power check and every
other group that ended before this session's runs stopped, slack among them; its exceptions,
clocks, constrained, sdc, levels, goals and record groups had not ended (README, section
Releases). The main lines, in mW:

.. code-block:: text

   a2a_slice              flops  clock tree  flop clock pins   data   SRAM   total
   port skids              1427       0.077            0.135  0.438  0.000   0.655
   staging bank collars    1320       0.327            0.418  0.832 23.996  25.579
   receive window          1563       0.125            0.055  0.031  0.000   0.222
   transmit packer          974       0.216            0.901  0.197  0.000   1.319
   clock trunk, shared        0       1.299            0.000  0.000  0.000   1.301
   total                  10885       2.290            2.580  2.350 23.996  31.269

   spine                  flops  clock tree  flop clock pins   data   SRAM   total
   lane skid registers     5201       1.421            1.242  6.163  0.000   8.846
   buffers into the slices    0       0.096            0.000  1.865  0.000   1.982
   clock trunk, shared        0       2.028            0.000  0.000  0.000   2.032
   walker multiplier        460       0.070            0.105  0.099  0.000   0.282
   table store              432       0.101            0.452  0.138  5.977   6.668
   total                  10385       4.093            3.652 10.409  5.977  24.212

The top's figure is the spine's plus each slice's own run, as the sign-off counts it.

.. list-table:: Workload power at TT outside the SRAMs, mW
   :header-rows: 1

   * - Part
     - Release 1.2
     - Commit 3d0d6dc
     - Change
   * - Slice, each
     - 12.981
     - 7.273
     - -44.0%
   * - Spine
     - 26.704
     - 18.235
     - -31.7%
   * - Top (spine and four slices)
     - 78.628
     - 47.327
     - -39.8%
   * - Top, clock tree
     - 21.403
     - 13.253
     -
   * - Top, flop clock pins
     - 32.212
     - 13.972
     -
   * - Top, data
     - 24.710
     - 19.809
     -
   * - Top, leakage
     - 0.303
     - 0.293
     -

The SRAM figures are unchanged (23.996 mW a slice, 5.977 mW in the tables). No SRAM's clocking
changed, and no saving is claimed on the SRAMs: the staging bank's read data register is gated,
not the SRAM. The whole top at TT goes from 180.59 to 149.29 mW.

The enable paths of the skid gates come from pins or from the other level. Flat timing across
both levels (``make checks``, SS, func) reads their worst setup slack as 14.0 ps, at the spare
gate of the spine's transmit lane 2 (``u_spine.u_lane_pipes.g_lane[2].u_tx.g_gate[1]``); the
slice's own worst enable is 46.6 ps, at its receive port's output gate. At FF they read 199.5 ps
and 187.7 ps. The top's sign-off reads its worst setup path at SS, in func and bist, on an enable
too: 10.6 ps from ``net_tx_tready[1]`` to the main gate of transmit lane 1
(``u_spine.u_lane_pipes.g_lane[1].u_tx.g_gate[0]``). The two count the port budgets from
different clock pins, each the one nearest the mean arrival of what it loads: the sign-off from
``u_spine.u_lane_pipes.g_lane[1].u_tx.out_data[56]``, whose clock arrives at 548.4 ps in its
report, and flat timing from ``u_spine.u_walker.g_walker[0].u_slice_walker.g_peer[12].chunk_q[2]``,
at 543.8 ps. Flat timing reads the same lane 1 path at +15.9 ps, 5.3 ps better than the sign-off
(a one-off flat run at SS in func on the release 1.3 layouts, with the check's own loading
script and one added ``report_checks``; not part of ``make checks``). Of the 5.3 ps, 4.6 ps is the
later start of the budget at the sign-off; the rest was not traced. The 17.7 ps once quoted for this
top was the worst path of the setup report's first group, the scan crossing bounds, not the worst
of all; the sign-off's slack item read 10.6 ps on the same layout.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2
     - Commit 3d0d6dc
   * - Slice, synthesis
     - 31,667 cells, 10,916 flops, 156 clock gates
     - 31,174 cells, 10,885 flops, 210 clock gates
   * - Slice, placed (no fill or taps)
     - 40,167
     - 40,129
   * - Spine, synthesis
     - 31,684 cells, 10,384 flops, 108 clock gates
     - 29,927 cells, 10,384 flops, 202 clock gates
   * - Spine, placed (no fill or taps)
     - 55,491, of which 10,859 hold buffers
     - 60,020, of which 19,498 hold buffers

The spine lost the skid registers' hold multiplexers in synthesis but gained 8,639 hold buffers in
the layout. The lane skid registers' data power (6.2 mW) is now the largest item outside the SRAMs.
The transmit packer's state (0.9 mW of clock pins a slice, 288 link and 128 credit bits clocked
every cycle) is the largest item of the slice that this work did not gate.

Where the hold buffers go was traced afterwards on the routed top of commit 3d0d6dc (its sign-off
extraction at FF, the func constraints), by following each hold buffer's chain to the pin that it
ends on: 6,709 end on the receive lane skids' data pins, 2,035 on the gather lanes', 1,752 on the
write lanes' and 1,263 on the transmit lanes', 11,759 in all; 3,955 more end on scan inputs (2,075
of them in the walkers) and 1,842 feed several ends.

A one-off flat timing run at FF on the release 1.3 layouts (the check's own loading script with
added reports, not part of ``make checks``) shows the cause on one receive lane bit,
``net_rx_tuser[4]`` to ``u_spine.u_lane_pipes.g_lane[0].u_rx.spare_data[5]``. The input's hold
budget counts from the early arrival of its reference clock pin, 315.9 ps, and the bank's clock
arrives late at 366.4 ps, 50.5 ps after. At nominal delay the two are 332.5 and 349.0 ps, 16.4 ps
apart, which is the bank's gate and its buffer; the other 34.1 ps is the 5% early and late derate
on both clock paths, for which the report gives no reconvergence credit (0.00), although both
share the trunk up to the spine root. The path carries four hold buffers after its input buffer
and meets hold by 33.3 ps. In release 1.2 the early-gate form put a hold multiplexer in front of
each bank's data pin, which by reasoning gave these paths part of the delay that buffers give now;
that was not measured on the release 1.2 layout. An earlier reading of this paragraph, that the
gated banks are clocked 50 ps after the mean arrival, took derated arrivals for nominal ones: the
spine's register arrivals after the tree spread over 22 ps at SS (the clock tree stage's report).
The 40 to 46 ps between banks behind different gates on scan inputs was not measured again.

Clocking the gated banks earlier would therefore remove only the smaller, nominal part. A trial of
the top's clock tree stage alone on the release 1.3 placement, with the ASAP7 hold delay cells
(``HB1xp67`` to ``HB4xp67``) allowed in hold repair (one line, ``unset_dont_use {HB*_ASAP7*}``,
after ``set_dont_use`` in flow/a2a_top/cts.tcl, on a copy of the release build), inserted 5,775
hold buffers there instead of 9,592, and met hold at that stage (+16.8 ps at SS, +10.0 ps at FF,
against -19.9 and -28.2 ps when repair stopped at its buffer limit), with setup unchanged (-45.9 ps
before routing). Carried through routing, the engineering change and the final layout in a scratch
build, the same trial gave 0 router violations, 14,436 hold buffers in the final top instead of
19,498 (8,154 of them delay cells), a design area of 101,234 um2 instead of 101,714 um2, and the
layout flow's final slack of +15.6 ps setup and +31.4 ps hold at SS and +12.3 ps hold at FF
(release 1.3: +16.8, +31.2 and +11.6 ps). A whole sign-off of that layout in the same scratch build
failed gatesim, 10 of 20: every run at the simulator's third random-start seed stopped at 2 ns,
inside the core reset, on the transmit packer's assertion that a credit report comes after an
operation start (slice 0); the release 1.3 netlist passes the same runs. By reading the RTL, not by
a traced simulation: the slices' reset comes from the spine through three plain registers after the
reset synchroniser, so with arbitrary start values it can rise for a cycle in the first three
cycles of a core reset, before it falls for the rest of the reset; the assertion is armed once it
has seen the reset low, and the spine's unreset registers then drive the credit report. Which start
values a netlist gets depends on its registers, so the release passes by the draw, not by design;
this weakness applies to release 1.3 as well. The other checks that had reported when this was
written passed, slack among them. It is not in release 1.3: the change is in the top's clock tree
script alone, and it needs a whole sign-off of its own layout before it can stand in a release.

Mutants
-------

The bench is locked for this work, so no survivor got a new test. The whole sign-off runs of
commit 3d0d6dc kill 29 of 30 mutants of all modules and 17 of 20 control mutants in the slice
(release 1.2: 30 and 17), and 27 of 30 and 16 of 20 in the top (release 1.2: 28 and 16). The bars
are 26 and 14. Several draws moved with the new code, so some numbers name other mutants than in
release 1.2.

============  ==============================================  ============================================
Mutant        Change                                          Outcome
============  ==============================================  ============================================
slice 3       a port skid's main gate opens whenever the      equivalent in function: a clock enable
              entry may move (``spare_valid || take``         alone, whose extra loads change the data
              stuck at 1)                                     pins only while their valid is low
top 5         bit 11 of a receive window base count stuck     weakness of the locked bench: no run moves
              at 0 on its increment                           a peer's base past 2,047 chunks
top 24, 98    credit-return pick order                        as top 23 and 98 of release 1.2
top 27        receive stager clock gate, clock inverted       as top 25 of release 1.2
top 104       ``apb_prdata`` on a refused access              as top 105 of release 1.2
top 106       ``co_op`` loaded every cycle                    as top 107 of release 1.2
top 95        gather write port tag count                     as in release 1.2
slice 93      write0 completion count                         as in release 1.2
slice 96      credit reset value                              as slice 95 of release 1.2
slice 107     write1 tag count                                as slice 105 of release 1.2
============  ==============================================  ============================================

During the work, runs of the second attempt also left slice 8 (a staging read gate's test enable
stuck at 0, which shows only in shift) and the receive window's gate enables (slice 94, top 108,
each a term stuck at 1) as survivors; both are clock enables alone. That attempt's receive window
also kept the mutant prover from modelling the design, which the final RTL no longer does.

The ``port_skid`` assertion that a consumer without a spare entry stays ready was seen to fail in
a short simulation of the module in which the consumer drops its ready, and to pass when it does
not.

Sign-off's rtl check proves all but 95 of the top's 34,688 compare points and runs the rest, the
multiplier's first-stage products, on 20,000 random cycles. Release 1.2's RTL leaves 93 of the same
products to random cycles, checked on a rebuild of release 1.2 in this work.
