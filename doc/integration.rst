=========================
Chomutov-A2A integration
=========================

Chomutov-A2A is delivered as one hard block, ``a2a_top``, of 317.952 x 419.040 um
(Runs record, section Routing the top), built on ASAP7 and timed at
1.0625 GHz (941 ps). It contains the spine and four placed instances of the
hardened slice, ``a2a_slice``. You place it with the DMA engine beside its
north edge and the MAC's network ports toward its south edge, and you connect
APB, the clocks, the resets and test on its west edge. The ports and registers
are given in the Interface and the design in the Specification.

Hand-off views
==============

The Makefile builds the views below. Paths are relative to the repository, and
``build/`` is a link to a folder outside it. ``make pnr-a2a_top-backend`` builds
the top's layout with everything that it needs from the slice, and
``make pnr-a2a_slice-backend`` builds the slice's layout and views alone.

.. list-table::
   :header-rows: 1
   :widths: 22 34 34 10

   * - View
     - ``a2a_top``
     - ``a2a_slice``
     - Stage
   * - GDS
     - ``build/pnr/a2a_top/5_final.gds``
     - ``build/pnr/a2a_slice/5_final.gds``
     - final
   * - DEF
     - ``build/pnr/a2a_top/5_final.def``
     - ``build/pnr/a2a_slice/5_final.def``
     - final
   * - Netlist, with scan chains
     - ``build/pnr/a2a_top/5_final.v``
     - ``build/pnr/a2a_slice/5_final.v``
     - final
   * - SPEF
     - ``build/pnr/a2a_top/5_final.spef``
     - ``build/pnr/a2a_slice/5_final.spef``
     - final
   * - LEF abstract
     - ``build/pnr/a2a_top/a2a_top.lef``
     - ``build/pnr/a2a_slice/a2a_slice.lef``
     - views
   * - Liberty at SS, TT and FF
     - ``build/views/a2a_top/a2a_top_ss.lib``, ``_tt.lib`` and ``_ff.lib``
     - ``build/views/a2a_slice/a2a_slice_ss.lib``, ``_tt.lib`` and
       ``_ff.lib``
     - views
   * - SDC for ``func``, ``bist`` and ``shift``
     - ``constraints/a2a_top/func.sdc``, ``bist.sdc`` and ``shift.sdc``
     - ``constraints/a2a_slice/func.sdc``, ``bist.sdc`` and ``shift.sdc``
     - source
   * - Scan chain order
     - ``build/pnr/a2a_top/chains.txt``
     - ``build/pnr/a2a_slice/chains.txt``
     - placement
   * - Supply feed points
     - ``build/pnr/a2a_top/supply_feeds.txt``
     -
     - floorplan

The platform has no layout of the SRAM, so ``fakeram_256x64`` stays an empty
cell in every GDS, and you must merge your memory's layout in its place. The
slice's Liberty views are written from the routed slice with its extracted
parasitics, one corner a view, and carry the slice's clock latency.

Each mode's SDC file reads the clock and port files beside it. The port files
read the SDC procedures of the sign-off command (``at_mean_arrival``), which
count every budget from the mean clock arrival at the registers, so you need
them wherever you read the constraints. Set ``clock_tree_built`` to 1 before
you read a file once the clock tree is built, so that the clocks are
propagated.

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

The block crosses between the clocks itself, so you need no synchronizer
outside it. Its clock tree is budgeted at most 600 ps from ``core_clk`` to any
flop or macro, with at most 100 ps of skew (Specification, section Clock tree).
You must keep both clocks running while a reset is asserted, because all
flops except the reset synchronizers reset synchronously. The testbench holds both
resets for 40 ``core_clk`` cycles at power-on and releases ``apb_rst_n``
first. An APB access that reaches the core while it is still in reset ends
with PSLVERR and has no effect. After the resets, you load the shadow table,
swap it in and write ``CTRL.START`` (Interface, section APB registers).

A core reset in operation aborts the operation. A restart then involves every
engine of the all-to-all and the fabric, and you must keep the rules of the
Specification, section Resets.

Power
=====

The block's supply pins are its VDD and VSS straps on M7, 0.544 um wide, with
one pair every 20 um across the whole die. You feed them from an M8 grid with a 40 um
pitch whose straps alternate between VDD and VSS, and the supply feed points
file lists every point where such a strap meets an M7 strap. The block routes
on every layer up to M7, so only M8 and above may cross it. The static IR drop
inside the block is limited to 3% per rail, 2% in the top and 1% in the slices
(Specification, section Power).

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
     - At least two tracks apart, on 214 um centred on the spine, which is
       153.8 um from the west edge
   * - South
     - ``net_*`` (1,366 pins)
     - M7
     - At least two tracks apart, on 219 um centred on the spine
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

Test
====

The block has three modes, selected by static pins (Specification, section
Modes). In mission mode you tie ``test_se`` and ``test_mbist_mode`` to 0.

The block has 56 scan chains of SDFH flops, which shift on the rising edge of
their clock. Chain i of slice s runs from ``test_si[12s+i]`` to
``test_so[12s+i]``, and spine chain j from ``test_si[48+j]`` to
``test_so[48+j]``. Each slice's 10,916 flops fill its 12 chains with 909 or 910
flops each. Spine chain 0 begins with the ``apb_clk`` flops, followed by a
lockup latch and then ``core_clk`` flops. The flops of the reset synchronizers
are not scanned. The chains are stitched during placement, and the chain order
file lists every chain from scan in to scan out with its length and its number
of inverting flops. The RTL drives ``test_so`` to 0, so you must take patterns from the
netlist of the layout. The project generates no test patterns.

Memory BIST runs March C- on all 34 SRAMs at once, in about 2,600 cycles
(2,594 in the bist run of the sign-off bench), and reports one fail bit for
each SRAM over APB. You set ``test_mbist_mode`` to 1 while no operation is
active and follow the procedure of the Interface, section Memory BIST. BIST
overwrites every SRAM, so you must reset the core and reload both tables
afterwards.

What is open
============

* ``a2a_slice`` is signed off. ``a2a_top`` fails its sign-off on setup by
  18.5 ps on two endpoints and on static IR drop (2.94% against 2%), so its
  views are not yet release views. The README lists every open item.
* Flat timing across both levels misses at the top (setup -42.2 ps in func
  and bist, hold -13.6 ps at FF), and the slice clock pins arrive at about
  267 ps at SS against the plan's 250 ps.
* A waiting receive lane takes one beat before its TREADY falls (Interface,
  section Where requests meet). A MAC that keeps the rules of the Interface,
  section Network side, never presents that case.
