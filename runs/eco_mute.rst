Release 1.1 ECO: drive mute
===========================

Release 1.1 adds the MUTE register (Interface, Drive mute) to the routed
release 1.0 layout as a functional ECO. The RTL change is eco/mute.patch, the
layout change eco/mute.tcl, and the sign-off configuration
signoff/charleston_mute.toml.

Plan
----

The patched RTL adds a 3-bit register in the ingress register file, its write
decode and read data, a 3-bit mute pipeline from stage 2 to stage 17 beside
the valid pipeline, and an AND term on the D input of the 84 output
registers. The ECO builds the same logic by hand in cells of the kit and
names the new registers as synthesis of the patched RTL names them, so that
the sign-off compares them register by register. Every start cell keeps its
place, and every new cell goes into free sites at the target below and is
legalized with the start cells locked. Positions are from the release 1.0 DEF.

.. list-table:: Cells by function
   :header-rows: 1

   * - Function
     - Cells
     - Count
     - Target
     - Reason
   * - write decode of index 77
     - 2 NOR3, 3 AND4, 1 AND5, 1 INV
     - 7
     - register file, (117.8, 96.1)
     - inputs are the stage 1 slot registers (82.7 to 97.6 um), output feeds the MUTE register
   * - MUTE register
     - 3 scan flops, 3 AO22, 3 NOR2, 3 INV
     - 12
     - register file, (117.8, 96.1)
     - same clock leaf as DEP_SHIFT, reset from the nearest leaf of the reset tree
   * - read data
     - 1 NOR3, 1 NOR2, 1 AND4, 1 AND3, 3 AO21
     - 7
     - read byte registers of stage 3, (102.8, 105.5)
     - index 77 reads zero in the start logic, so the MUTE bits are ORed into bits 2:0 of the read byte
   * - mute pipeline, stages 2 to 17
     - 48 scan flops, 45 INV
     - 93
     - beside the valid flop of each stage, from (91.4, 107.5) to (246.7, 100.2)
     - the same clock leaf as that valid flop, so that each mute bit moves with its sample
   * - gating at the output registers
     - 3 BUF, 84 AND2
     - 87
     - beside each output register on the east edge: carrier (247.9, 139.9), peak 1 (248.1, 127.6), peak 2 (248.4, 70.2)
     - one AND per D pin keeps every start net's loads as they are, and one buffer per branch drives the 28 gates from the stage 17 flop

The scan flops have only QN, as every flop of the layout, so each pipeline
stage needs an inverter to keep the register's polarity. The new flops join
the scan chains just ahead of the flop that they sit beside (DEP_SHIFT[0] for
the MUTE register and the valid flop of each stage for the pipeline). The
link that fed that flop, with any hold buffers on it, now feeds the group, and
the group's last flop feeds that flop on the same clock leaf, so each group
stays in its chain's clock-gate branch and its new scan wires are short.

Timing at the output registers: the D paths start at the stage 17 registers of
the branch (the delay line of the carrier, the filter of the peaks) and gain
one AND2. Setup and hold at those D pins, at the read byte registers and at
every new flop are read before and after the ECO from a fresh extraction, and
the sign-off run decides.

.. list-table:: Bounds that the ECO configuration's goals hold the layout to
   :header-rows: 1

   * - Figure
     - Plan
     - Goal
   * - cells moved
     - 0
     - 0
   * - cells removed
     - 0
     - 0
   * - cells added
     - 206
     - at most 220, which leaves 14 for repair of the touched paths
   * - nets rerouted
     - 206 new nets and about 170 start nets (slot, address, reset, clock and scan enable leaves, D nets of the gated registers, and the scan links)
     - at most 400
