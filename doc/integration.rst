=========================
Chomutov-A2A integration
=========================

Chomutov-A2A is delivered as one hard block, ``a2a_top``, of
317.952 x 419.040 um (Runs record, section Routing the top), built on ASAP7
and timed at 1.0625 GHz (941 ps). It contains the spine and four placed
instances of the hardened slice, ``a2a_slice``. You place it with the DMA
engine beside its north edge and the MAC's network ports toward its south
edge, and you connect APB, the clocks, the resets and test on its west edge.
The ports and registers are given in the Interface and the design in the
Specification.

Hand-off views
==============

``make handoff`` writes the views below for both levels into
``build/handoff`` and reads each one back in a fresh session. It fails if a
view is missing or does not load. ``make pnr-a2a_top-backend`` builds the
top's layout with everything that it needs from the slice, and
``make pnr-a2a_slice-backend`` builds the slice's layout and views alone.
Paths are relative to the repository, and ``build/`` is a link to a folder
outside it.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - ``a2a_top``
     - ``a2a_slice``
   * - GDS
     - ``a2a_top.gds``
     - ``a2a_slice.gds``
   * - LEF abstract
     - ``a2a_top.lef``
     - ``a2a_slice.lef``
   * - Netlist, with scan chains
     - ``a2a_top.v``
     - ``a2a_slice.v``
   * - Netlist with supply pins
     - ``a2a_top_power.v``
     - ``a2a_slice_power.v``
   * - SPEF, read at every corner
     - ``a2a_top.spef``
     - ``a2a_slice.spef``
   * - Liberty at SS, TT and FF
     - ``a2a_top_ss.lib``, ``_tt.lib`` and ``_ff.lib``
     - ``a2a_slice_ss.lib``, ``_tt.lib`` and ``_ff.lib``
   * - Flat SDC of ``func``, ``bist`` and ``shift``
     - ``a2a_top_func.sdc``, ``_bist.sdc`` and ``_shift.sdc``
     - ``a2a_slice_func.sdc``, ``_bist.sdc`` and ``_shift.sdc``

The files below are made by the layout flow or kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - File
     - Path
     - Made by
   * - DEF of each level
     - ``build/pnr/a2a_top/5_final.def``, ``build/pnr/a2a_slice/5_final.def``
     - final stage
   * - Scan chain order of each level
     - ``build/pnr/a2a_top/chains.txt``, ``build/pnr/a2a_slice/chains.txt``
     - placement
   * - Supply feed points
     - ``build/pnr/a2a_top/supply_feeds.txt``
     - floorplan
   * - BIST map, scan chain summary and full order, pin map, clock pins
     - ``doc/generated/bist_map.rst``, ``scan_chains.rst``,
       ``scan_chains.txt``, ``pin_map.rst`` and ``clock_pins.rst``
     - ``make integration-tables``

The platform has no layout of the SRAM, so ``fakeram_256x64`` stays an empty
cell in every GDS, and you must merge your memory's layout in its place.

The Liberty views are written from each routed level with its extracted
parasitics, one corner a view, from constraints without the outside driving
cells, so that no arc counts a port's driver. They carry the level's clock
latency and its 5% OCV derates: the latest clock-to-output times are derated
by 1.05 and the earliest ones, in the timing groups with an ``sdf_cond``, by
0.95, and the setup and hold checks at the inputs hold the derates of the
paths behind them. Every delay and check arc also carries 0.5 ps of margin on
the safe side. The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
give the insertion delay without derates, for your clock tree builder. If
your timing derates every cell by 5%, hard blocks included, the block's
delay arcs are derated twice, which is safe and about 5% pessimistic on its
clock-to-output times. The views flow keeps a nominal copy of each view, with
the derates in its check arcs only (``build/views/a2a_slice/nominal`` and
``build/handoff/work/nominal``), for timing of that kind. The top reads the
slice's nominal copies in this way, under its own 5% derate, since the
sign-off holds every cell to that derate.

``make handoff`` compares every port of both levels' views at SS and FF with
flat timing of the routed level, linked with the extracted wires of both
levels: setup and hold at the inputs, and the latest and earliest
clock-to-output times at the outputs, at the least data and clock slew and
the port's outside load. A view must never be optimistic, and may be at most
3 ps pessimistic: 0.5 ps of margin and up to 1.5 ps from the linear
interpolation of its tables in clock slew and load. The comparison fails
otherwise, and ``build/handoff/port_compare.txt`` gives the least and most
pessimism of each port group. ``make handoff-negative`` shows the comparison
failing on the slice's view without derates.

The tables in ``doc/generated`` are generated from the routed databases of
both levels and the RTL by ``scripts/gen_bist_map.tcl``,
``scripts/gen_scan_chains.tcl`` and ``scripts/gen_pin_map.tcl``, and are
included below. ``make integration-tables`` regenerates them.
``make integration-tables-check`` regenerates them in
``build/integration_tables`` and fails if any committed table differs, so you
should run it on every new layout before you use the tables.

The flat SDC of each mode is written after the level's own constraints have
been read on the routed layout. Every port budget in it names its reference
pin, a register of the level at the mean clock arrival (in the top, a register
of the spine), so you can read it without the project's scripts. The source
constraints in ``constraints/`` read the clock and port files beside them and
the SDC procedures of the sign-off command (``at_mean_arrival``), which count
every budget from the mean clock arrival at the registers. Set
``clock_tree_built`` to 1 before you read them once the clock tree is built, so
that the clocks are propagated.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Pin
     - Period
     - Notes
   * - ``core_clk``
     - 941 ps in ``func`` and ``bist``, 10 ns in ``shift``
     - Enters on the west edge 19.28 um above the southwest corner, on M6
   * - ``apb_clk``
     - 10 ns in every mode
     - Asynchronous to ``core_clk``, except in ``shift``, where both run in
       phase
   * - ``core_rst_n``, ``apb_rst_n``
     - Active low, asynchronous
     - Each has its own synchronizer in the block

Both clocks and both resets enter on the west edge on M6, at the pin centres
below, given by the centre of each pin shape.

.. include:: generated/clock_pins.rst

The block crosses between the clocks itself, so you need no synchronizer
outside it. Its clock tree is budgeted at most 600 ps from ``core_clk`` to any
flop or macro, with at most 250 ps to each slice clock pin and at most 100 ps
of skew (Specification, section Clock tree). The project's clock check
(``make check-clock-a2a_top``) measures the tree of the routed top, linked
flat with the routed slice and the extracted wires of both levels, at SS and
FF. It reports each arrival as the midpoint between early and late arrival,
which with the constraints' 5% derates is the delay without derate. The
release figures of the clock check are in the README, section Targets and
results, each with the layout that it was measured on.

.. list-table:: ``core_clk`` figures of the project's clock check
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Limit
   * - Insertion delay, pin to the latest flop or SRAM clock pin
     - 600 ps
   * - Skew over the flops of both levels
     - 100 ps
   * - Arrival at each of the four slice clock pins
     - 250 ps at SS
   * - Arrival at the spine's flops, the slices' flops and the 34 SRAM clock
       pins
     - None, reported

When you balance ``core_clk`` across your own design, treat the block as a sink
whose registers see the clock from about the insertion delay less the skew up
to the insertion delay, at SS and at FF, as the README gives them in section
Targets and results. The skew inside the block is already part of its own
timing and of its timing views.

The clock check also measures the ``apb_clk`` tree at SS and FF, with the same
midpoint convention, over the 137 flops of the APB bridge and its reset
synchronizers. The lockup latch at the head of spine chain 0 is not counted.
The Specification sets no limit for the ``apb_clk`` tree, which is built for
skew alone and is not padded to the core registers, so the check reports its
figures without judging them. The README gives them in section Targets and
results, with the run that measured them.

.. list-table:: ``apb_clk`` figures of the project's clock check
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Limit
   * - Mean arrival at the flops, from which the APB port budgets count
     - None, reported
   * - Insertion delay, pin to the latest flop
     - None, reported
   * - Skew over the flops
     - None, reported
   * - Setup and hold time left by the input and output budgets
     - None, reported

The APB port budgets give your side 4 ns of the 10 ns period, with a minimum
of 0, counted from the mean ``apb_clk`` arrival at these flops (Specification,
section Timing budgets). Seen from the edge at the ``apb_clk`` pin, your APB
master must therefore present its inputs no later than 4 ns after the mean
arrival and hold them until the mean arrival, and the block drives its outputs
no later than 6 ns after the mean arrival. The time left is the slack of the
worst port path in flat timing, with the 5% derates and the 30 ps setup and
8 ps hold uncertainty, and it is how far your side may overrun its share, for
example by clock skew between your APB master and the block's flops. Hold is
the tight side, at FF.

In ``shift`` the constraints run both clocks at 10 ns
in phase, and what they time is the scan chains, including the lockup latch
between the ``apb_clk`` flops at the head of spine chain 0 and its
``core_clk`` flops. The functional D pins of the scan flops are not timed in
``shift``, because every scan flop takes its scan input while ``test_se`` is 1
(Specification, section Clock tree). Bring both clocks to their pins in phase
in ``shift``, as the constraints assume.

You must keep both clocks running while a reset is asserted, because all
flops except those of the reset path reset synchronously. The testbench holds
both resets for 40 ``core_clk`` cycles at power-on and releases ``apb_rst_n``
first. An APB access that a core reset meets ends with PSLVERR, and a write
takes effect only if the core side had already taken it, so read the register
back. After the resets, you load the shadow table,
swap it in and write ``CTRL.START`` (Interface, section APB registers).

A core reset in operation aborts the operation. A restart then involves every
engine of the all-to-all and the fabric, and you must keep the rules of the
Specification, section Resets.

Power
=====

The block's supply pins are its VDD and VSS straps on M7, 0.544 um wide. A
pair stands every 20 um across the whole die, with the VSS straps at
x = 11.080 + 20k um and the VDD straps at x = 11.752 + 20k um (k = 0 to 15),
each running the full height. Over the slices and the channel between them,
from y = 17.28 to 397.44 um, seven more pairs stand between these, shifted
east by 2.5 to 17.5 um in steps of 2.5 um, wherever they lie over a slice, at
least 1.08 um inside its outline and 15 um from its edge that faces the spine.
That adds 72 straps of each net. The block routes on every layer up to M7, so
only M8 and above may cross it. The static IR drop inside the block is limited
to 3% per rail, 2% in the top and 1% in the slices (Specification, section
Power).

The floorplan takes your M8 straps to run east to west in pairs, a VDD strap
at y = 10 + 40j um and a VSS strap at y = 14 + 40j um (j = 0 to 10), so that
each net has a strap every 40 um and a pair crosses the south margin, the
channel between the slices and the north margin. You must place the block so
that your M8 straps lie at these positions. The block is fed at every point
where an M8 strap meets an M7 strap of its own net. The supply feed points
file therefore holds 824 VDD points and 824 VSS points, each given by net,
layer and x and y in um. The floorplan writes this file, and the top's
sign-off reads the same points as its supply sources, so the block's IR drop
is analysed with your M8 grid as assumed here. If your grid differs in pitch,
offset or direction, the block's IR drop must be analysed again with your own
feed points.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - Edge
     - Ports
     - Layer
     - Placement
   * - North
     - ``host_*`` (1,336 pins)
     - M7
     - At least two tracks apart, centred on the spine at the middle of the
       edge
   * - South
     - ``net_*`` (1,366 pins)
     - M7
     - At least two tracks apart, centred on the spine
   * - West
     - ``apb_*``, ``core_rst_n``, ``test_*`` (198 pins)
     - M6
     - In the order that the pin placer chose
   * - West
     - ``core_clk``
     - M6
     - 19.28 um above the southwest corner
   * - East
     - None
     -
     -

The table below is generated from the routed database and groups every signal
pin by edge and layer, with the span of each group along its edge.

.. include:: generated/pin_map.rst

The port budgets that your side must meet are in the Specification, section
Timing budgets. They assume that the DMA engine sits beside the north edge and
that the MAC is across the die.

Obligations of the partners
===========================

The DMA engine must keep the rules of the Interface, section Host side, and
the MAC those of the Interface, section Network side. Both must keep the
AXI4-Stream rules of the Interface, section Handshakes. The engine reaches
full receive rate only if the MAC starts a chunk for a slice only while
``net_rx_slice_ready`` allows it, and full transmit rate only if the DMA
engine keeps its gather read latency within the Interface's limit.

DMA engine
----------

The DMA engine returns the beats of each gather request on the lane named by
the tag's slice field, with the tag on every beat and TLAST on the last. It
must return the requests of one lane in the order in which they were made,
and must not start a request's data before the cycle after its handshake. The
gather read latency, from request handshake to first beat, must stay at or
under 800 cycles if the engine is to keep full transmit rate. A longer latency
lowers the rate and loses no data (Interface, section Host side).

MAC
---

The MAC must start a chunk for slice s, which carries source peers 16s to
16s + 15, on a receive lane only while ``net_rx_slice_ready[s]`` is 1 and no
other lane carries an unfinished chunk for slice s. This is the slice-ready
rule, and full receive rate depends on it. A MAC that presents chunks in their
order of arrival instead saturates at 0.655 of the lane rate. The MAC must also
keep the beats of one chunk together on one lane and in order (Interface,
section Network side). Where two lanes break the rule for one slice, no beat is
lost, but the spine serves the lanes in turn and the rate drops (Interface,
section Where requests meet).

Resets and restarts
-------------------

A core reset aborts the operation on every peer. Seen at the pins, no core
port makes a handshake from the fourth ``core_clk`` edge after ``core_rst_n``
falls until at least four edges after it rises (Specification, section
Resets). Around a reset the MAC must:

* discard a transmit chunk cut off by the reset, which never shows TLAST,
* discard the chunks and credit messages addressed to the engine while its
  core is in reset (Interface, section Network side).

After the reset, ``net_crin_ready`` stays low until the first ``CTRL.START``,
so credit messages wait at the MAC. Until that start every received chunk is
taken, dropped and counted in ``DROPS_s``, and every gather data beat is taken
and dropped and sets ``ERR_s`` bit 17 (Interface, section Where requests meet).

A restart after a core reset involves every engine of the all-to-all and the
fabric, because a one-bit operation number cannot tell late messages of two
earlier operations apart. The system must reset every engine, release the
resets only when the fabric holds no chunk or credit message sent before them,
restart no engine before every engine has left reset, and restart an engine
only after every gather read that it issued before the reset has returned
(Specification, section Resets). Consecutive operations must alternate
``CTRL.OP`` (Interface, section APB registers).

Test
====

The block has three modes, selected by static pins (Specification, section
Modes). In mission mode you tie ``test_se`` and ``test_mbist_mode`` to 0.

The block has 56 scan chains of SDFH flops, which shift on the rising edge of
their clock. Chain i of slice s runs from ``test_si[12s+i]`` to
``test_so[12s+i]``, and spine chain j from ``test_si[48+j]`` to
``test_so[48+j]``. Each slice's scan flops fill its 12 chains evenly, and the
table of scan chains below gives every chain's length. Spine chain 0 begins with the ``apb_clk`` flops, followed by a
lockup latch and then ``core_clk`` flops. The flops of the reset synchronizers,
the three flops after the core one and each slice's reset register are not
scanned, because they have asynchronous clears. The chains are stitched during placement, and the chain order
file lists every chain from scan in to scan out with its length and its number
of inverting flops. The RTL drives ``test_so`` to 0, so you must take patterns
from the netlist of the layout. The project generates no test patterns.

In ``shift`` the constraints time the chains, the lockup latch included, and
not the functional D pins of the scan flops. They hold ``test_se`` at 1 at the
scan flops rather than at the port, and time the port against ``core_clk`` with
4 ns of the 10 ns period outside the block, as for ``test_si``, because it also
drives the clock gates' SE input. You must therefore settle ``test_se`` within
that budget when you enter ``shift``. The scan shift simulation
flushes every chain of both routed levels and fails if any scan flop takes its
D input (Specification, section Clock tree).

Memory BIST runs March C- on all 34 SRAMs at once, in about 2,600 cycles
(2,594 in the bist run of the sign-off bench), and reports one fail bit for
each SRAM over APB. You set ``test_mbist_mode`` to 1 while no operation is
active and follow the procedure of the Interface, section Memory BIST. BIST
overwrites every SRAM, so you must reset the core and reload both tables
afterwards.

BIST map
--------

The map below gives every SRAM with its BIST index, the register bit that
reports it and its placement in the top. SRAM 8s + b is staging bank b of
slice s and is reported in ``BIST_FAIL0`` bit 8s + b, and SRAMs 32 and 33 are
tables 0 and 1 in the spine, reported in ``BIST_FAIL1`` bits 0 and 1
(Interface, sections APB registers and Memory BIST). ``STATUS.BIST_FAIL``
(bit 5) is set when any of the 34 bits is set. The generator takes the
numbering from the RTL's BIST controller, CSR block and fail-bit connections,
and stops if any of them changes.

An instance is named as in the top's netlist. The part after ``u_sliceN/`` is
the instance in the slice, whose dots are part of the flat names that
synthesis writes. x and y are the lower-left corner of the placed SRAM in the
top, in um from the southwest corner of the die. The SRAMs of a slice are
placed through their slice's placement, so the mirrored west slices
(``u_slice0`` and ``u_slice2``, placed MY) turn each SRAM's orientation about
the y axis.

.. include:: generated/bist_map.rst

Scan chain order
----------------

The summary below gives every chain with its ports, length, clocks, lockup
latches and first and last flops. The full order, every element from scan in
to scan out, is in ``doc/generated/scan_chains.txt``, where each chain also
gives its number of inversions between the ports. Every chain has an
inversion count of the same parity as its length, so you take the QN stages
of the flops into account when you write patterns. Some chains carry pairs of
inverters added on the scan path after stitching, which do not change the
parity.

The generator follows each chain from its ``test_si`` port through the routed
netlists of both levels, through buffers and inverters, and crosses each slice
by the slice's own chains. It fails unless every chain ends at the
``test_so`` port of the same number, every scan flop of each level lies on a
chain, and each level's order equals the chain order file written when the
chains were stitched. The one lockup latch, ``scan_lockup_0`` in spine chain 0,
is clocked by ``apb_clk`` and sits between the last ``apb_clk`` flop and the
first ``core_clk`` flop.

.. include:: generated/scan_chains.rst

What the figures rest on
========================

The SRAM, ``fakeram_256x64``, has a Liberty view at typical conditions only,
which serves every corner. The constraints of both levels derate its cell
delays by 10% (late 1.10, early 0.90) in place of the 5% OCV derate of the
other cells. Every figure at SS or FF that includes an SRAM's own delay or
check is therefore an estimate: the SRAM path slacks, the setup and hold slack
of paths through the SRAMs, and the timing views' SRAM arcs. The clock
arrival at the SRAM clock pins is measured on the routed wires and does not
depend on the SRAM's view. The SRAM's power comes from the same typical view
(1.345 pJ on each clock edge), and its layout is an empty cell, so DRC and LVS
do not cover its inside.

The top is placed, routed and timed against the slice's abstract, its LEF view
and its Liberty views at SS, TT and FF, written from the routed slice with its
extracted parasitics and its clock latency. The top's own timing figures and
its timing views rest on that abstract. The project's clock check and flat
timing instead link both routed netlists with the extracted wires of both
levels, so their figures are measured on the full layout. Flat timing counts
the top's port budgets from the mean arrival at the spine's registers, as
sign-off does, so the two read the same budgets. Sign-off read the top's setup
slack about 9 ps worse than the router in run "engineering change", and the
top's setup repair aims 15 ps above zero for that reason. The release figures
of both are in the README, section Targets and results.

The top's IR drop analysis takes each slice as one instance that draws the
slice's power (31 mW on the workload) through its M5 supply pins, and it places
that current at nodes on the pins at the slice's centre height rather than
under the slice's cells. Its drop at the slices therefore depends on the grid
around that line, and the slice's own analysis, fed over its pins, adds the
slice's own drop to it (``make ir-sum``).

The following figures in this guide are estimates:

* every SRAM timing figure at SS and FF, for the reason above,
* the static IR drop of the top for your own grid, since it is analysed with
  the supply fed at the points of the M8 grid assumed under Power,
* the receive rate of 0.655 of the lane rate for a MAC that breaks the
  slice-ready rule, which is worked out for lanes loaded to 0.75 with chunk
  owners spread evenly, not measured.

The pin positions, the BIST map and the chain order are read from the routed
databases. The clock figures are those of the project's clock check on the
layout that the README names.

What is open
============

* Both levels are signed off with the M8 feed assumed in section Power. The
  README gives each figure and the run that made it.
* The block has no IR figure for your own grid.
* The slice-ready promise has the one-beat exception that the Interface,
  section Network side, states. If your MAC starts a chunk for a slice on
  another lane while a lane's one-beat chunk for that slice may still wait,
  it must accept TREADY falling inside that chunk, as AXI4-Stream allows.
* The Specification sets no limit for the ``apb_clk`` tree, so the clock check
  reports its insertion delay and skew without judging them.
* A waiting receive lane takes one beat before its TREADY falls (Interface,
  section Where requests meet). A MAC that keeps the rules of the Interface,
  section Network side, never presents that case.
