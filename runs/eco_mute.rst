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

Layout run
----------

``make mute-final`` ran eco/mute.tcl on the release 1.0 database (the hold
ECO's 7_eco.odb, the same layout as signoff-5) with eight threads in about
three minutes, most of it the two extractions and the detailed route of the
touched nets. The log's summary::

    mute: 206 cells added, 206 nets added, 367 nets to route
    mute: repair added 0 cells
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Every query matched what it should, no start cell moved (the script compares
every start cell's place and orientation after legalization and stops on a
difference), and the repair of the new cells and nets, with every start cell
and net held, found no setup or hold violation. The first version of the
script named each gate's output net as the gate itself, which the sign-off
command's netlist reader refused (a cell and a net of one name); the nets of
gate outputs now end in ``_y``.

Worst slack into each group of pins, from the flow's constraints and a fresh
extraction of the layout before and after (setup at the slow corner, hold at
the fast one, ps). The sign-off run gives the figures that count.

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - carrier output registers, D
     - 413.4
     - 370.8
     - 22.3
     - 35.8
   * - peak 1 output registers, D
     - 386.6
     - 346.0
     - 23.2
     - 37.9
   * - peak 2 output registers, D
     - 526.6
     - 474.2
     - 27.8
     - 44.5
   * - read byte registers 2:0, D
     - 108.8
     - 54.6
     - 66.4
     - 50.9
   * - new flops, D
     -
     - 461.6
     -
     - 10.3
   * - scan links into the flops beside the new groups, SI
     -
     - 736.7
     -
     - 15.4

The AND at each output register adds about 40 ps to paths that had more than
380 ps to spare, and adds as much to hold. The read byte lost 54 ps: the AO21
adds 38 ps and the extra load on the address registers 11 ps, on a path that
keeps 54.6 ps. The worst slack of the whole layout stays where it was
(clk_dp setup +27.5 ps, scan_clk hold +7.2 ps in the flow's view); clk_dp hold
falls from +11.2 to +10.3 ps, on the mute pipeline's stage 3 to stage 4.

Development sign-off (mute-1)
-----------------------------

The ECO layout of the work tree was judged with signoff/charleston_mute.toml
in two parts: every group but the function group, with the patched RTL and
release 1.0's testbench in the copy, and then the function group with the
patched testbench. The first part::

    PASS  structure    7 of 7 items passed, 132 s
    PASS  crossings    9 of 9 items passed, 354 s
    PASS  frozen       5 of 5 items passed, 679 s
    PASS  equiv        6 of 6 items passed, 1261 s
    PASS  lvs          7 of 7 items passed, 1353 s
    PASS  power        4 of 4 items passed, 1615 s
    PASS  drc          3 of 3 items passed, 2043 s
    PASS  slack        63 of 63 items passed, 2225 s
    PASS  ir           2 of 2 items passed, 2286 s
    PASS  rtl          7 of 7 items passed, 2946 s
    PASS  routing      5 of 5 items passed, 3711 s
    ERROR goals        5 of 8 items passed, 0 s
    figures: synth_cells=96669 ... power_mw=72.691 setup_slack_ns=0.036159 hold_slack_ns=0.003525

The goals failed only on the three bench figures, which that part did not
measure. The ECO's own goals passed: cells_moved 0, cells_removed 0,
cells_added 206 (at most 220), nets_rerouted 395 (at most 400), and frozen
found no change of ports, pins, pin order, outline or placement. equiv proved
the hand-built ECO equal, register by register, to the synthesis of the
patched RTL. The second part passed design, bench (17 of 17), coverage,
gatesim (24 of 24, both netlists) and mutants, with the same four survivors
as release 1.0, none in the MUTE logic.

Of the 395 rerouted nets, 206 are new and 161 are start nets that the script
took apart. The other 28 are neighbours that the detailed router moved on its
own, among them one clock leaf of the register file's branch
(clknet_leaf_29__2357_); the script lists its own nets in
reports/.../mute/touched_nets.txt, and the rest is the difference of the two
DEFs. Hold moved in two places:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - ECO
     - Path
   * - hold, shift, FF
     - +4.9 ps
     - +3.5 ps
     - obs_tdata[25] to u_obs_capture.write_data[25], a path that the ECO does not touch
   * - hold, func and capture, FF
     - +11.1 ps
     - +7.8 ps
     - u_segment.mute_late_car[3] to mute_late_car[4], a new pipeline stage on one clock leaf

The first moved by 1.4 ps with no change of its cells or nets in the ECO's
list, which points at the coupling of the rerouted neighbours. Both stay
positive, and the script's repair, which sees every endpoint with positive
slack, had nothing to do.

The own checks on this layout, with the parasitics of the first part: clock
tree (insertion and skew as in release 1.0 to 0.2 ps; the 51 new flops at
288.7 to 296.7 ps on clk_dp and 300.2 to 308.1 ps on scan_clk at SS, against
327.1 and 348.8 ps for the latest sink of each domain), SLVT 8.31%, four-state
run clean, scan shift through all sixteen chains clean, scan_en margin 256.0
ps, idle over full-load power 12.37%, and the routed controllers at 48.2% SS
and 49.2% FF with the faulty copy failing at both corners.
