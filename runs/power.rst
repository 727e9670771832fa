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
