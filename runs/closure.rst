Closure after signoff-1
=======================

signoff-1 failed the static drop (5.22% on VDD, 5.08% on VSS against 3%) and
left global routing with 10 overflowed edges. The runs below changed the power
grid, the outline, the pins, placement and scan stitching, and ended with the
layout of run route-9, which the release run rebuilds from a clean checkout.
All layout runs used the netlist of the frozen RTL (commit 5b84a8d) and eight
threads. Slack figures in this record are the flow's own, at SS for setup and
FF for hold, over all clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - DRC
     - Setup / hold (ps)
     - Cells
   * - grid-1
     - new grid, set outline, leaf-gate chain order, hold margin 4 ps
     - 19
     - 0
     - +14.5 / +2.1
     - 113,079
   * - route-3
     - observation pins east of the observation memories, density 0.60
     - 10
     - 0
     - +14.5 / +2.1
     -
   * - route-4
     - M6 at 10.8 um over the tables, pin strips 3.24 um
     - 0
     - 0
     - +17.5 / +5.3
     - 112,620
   * - signoff-2
     - sign-off of route-4, stopped after ir
     - 
     - 
     - +28.0 / +5.5 (sign-off)
     - 
   * - route-6
     - first stages kept off lockup latches
     - 13
     - 0
     - +16.1 / -1.0
     -
   * - route-7
     - half-density fronts as placement blockages
     - stopped in detailed placement
     -
     -
     -
   * - route-8
     - fronts in global placement only
     - 2
     - 0
     - +14.4 / +2.9
     - 113,795
   * - route-9
     - placement density 0.56
     - 0
     - 0
     - +27.6 / +1.6
     - 113,382

Static drop
-----------

Cause. A drop analysis of the signoff-1 layout on its placed database, fed at
the same bump points and with the same instance powers as sign-off, gave the
worst cell within 0.01 points of sign-off's figure. Making each group of
layers almost ideal in turn showed where the drop sat (``make layout-ir``
and ``layout-ir-breakdown``). The mesh (M8 and M9 at 10.8 um) and the M7
straps carried most of it; no via level carried more than 0.5 mV. The shares
overlap, since current takes other paths when one group is made ideal, so
they do not add up to the total.

::

    before (signoff-1 layout), mV      total   mesh    V7    M7    V6    M6    V5    M5  V4,M4  rails
    VDD u_car.u_table.u_macro          30.22  19.16  0.44 15.80  0.24  6.40  0.38 10.96  1.26   4.26
    VDD worst cell                     20.64  10.85  0.07  4.40  0.01  6.47  0.04  3.12  0.25   9.36
    VSS u_car.u_table.u_macro          24.51  18.02  0.37 12.78  0.25  7.07  0.33  7.78  1.57   4.74
    VSS u_ref_ram.u_macro              21.71  19.47  0.19  8.78  0.10  3.99  0.10  4.35  0.41   3.35
    VSS worst cell                     22.12  12.07  0.05  8.07  0.01  7.26  0.03  5.81  0.29   7.59

    after (route-9 layout), mV         total   mesh    V7    M7    V6    M6    V5    M5  V4,M4  rails
    VDD u_car.u_table.u_macro          10.15   6.87  0.20  4.56  0.31  3.14  0.21  4.71  0.32   1.71
    VDD worst cell                     11.46   3.78  0.09  2.68  0.03  2.91  0.06  1.91  0.40   7.86
    VSS u_car.u_table.u_macro          10.38   6.88  0.26  5.39  0.32  3.02  0.19  5.15  0.27   1.52
    VSS u_ref_ram.u_macro              10.17   9.31  0.24  5.39  0.09  2.73  0.05  3.80  0.26   1.50
    VSS worst cell                     13.59   5.63  0.13  4.18  0.03  2.66  0.06  3.56  0.34   6.88

Fix. Every layer of the core grid now repeats at 5.4 um with VDD and VSS
2.7 um apart. M5, M7 and M9 share their centre lines, and so do M6 and M8, so
each crossing of the mesh carries a via stack down to M5 and the thin layers
carry little current sideways. M8 and M9 stay 1.6 um wide (the deck wants
1.0 um between wide straps) and M7 grows to 0.544 um. The table macros get
M5 at 1.08 um and M7 at 2.16 um, with M6 at 10.8 um so that signals can
still cross the table column, and the other memories get wider M5 and M7
straps. Each bump now has two or three straps of its rail under its pad
(45 VDD and 36 VSS feed points, against 24 and 21). The remaining drop at the
worst cell, at the die's top edge beside the table column and 40 um from the
nearest bump row, is mostly in the rails under a large clock buffer.

The sign-off analysis of the route-4 layout gave 1.373% on VDD (carrier table)
and 1.592% on VSS (a cell beside the carrier table); the release run's figures
are in runs/signoff.rst. The analysis in the flow reads the table macros up
to a third lower than sign-off did on the old grid, so the flow's own target
is 2.4%.

.. image:: ir_before_vdd.png

VDD drop of the signoff-1 layout from the flow's analysis, 1 um a pixel, dark
blue at 0 and red at 3% (white above). The table column and the die's top
edge were worst. The maps of the release run are ir_vdd.png and ir_vss.png.

Global routing
--------------

Cause. The congestion reports of grid-1 listed 18 edges: the observation
pins under the observation memories, whose wires had only the 1.08 um core
margin to run along; M6 over the table column, the only layer on which
signals cross it; the even accumulator's pin front; and the solver logic
between the accumulators.

Fix. The observation pins moved to the south edge between the observation
memories and the even accumulator (route-3: 10 edges). The tables' M6 went
to 10.8 um and the pin strips to 3.24 um (route-4: none). The next layout
(route-6), with only the chain order changed, had 13 edges again in front of
both accumulators and in the solver, so the flow was one track from the
limit. A half-density region of 10.8 um in front of each accumulator's pin
strip during global placement left 2 edges in the solver (route-8), and a
placement density of 0.56 instead of 0.60 none (route-9). Blockages with a
density limit over the taps stop the detailed placer (DPL-0033, route-7), so
they are removed once global placement is done.

Cells added in layout
---------------------

``make layout-cells`` counts a database's cells by cause; hold buffers are
split by the pins that their chain ends at.

.. list-table::
   :header-rows: 1

   * - Cause
     - signoff-1
     - route-9
   * - synthesized cells
     - 96,028
     - 95,876
   * - taps
     - 4,973
     - 4,883
   * - clock tree
     - 2,319
     - 2,196
   * - setup and electrical repair
     - 5,074
     - 5,370
   * - hold, scan inputs
     - 7,476 (+52 mixed)
     - 714 (+5 mixed)
   * - hold, register data
     - 871
     - 694
   * - hold, macro inputs
     - 1,533
     - 1,803
   * - hold, other cells
     - 1,786
     - 1,248
   * - port buffers
     - 237
     - 236
   * - ties
     - 344
     - 344
   * - lockup latches
     - 5
     - 5
   * - all but fill
     - 120,706
     - 113,382

Cause. Scan stitching ordered flops by position alone, so consecutive flops
often sat behind different leaf clock gates and met their skew on the SI
path; and the flow repaired hold to 10 ps where sign-off asks for 0.

Fix. Stitching keeps the flops of each leaf clock gate together, placed in
the serpentine by the gate's centre, and the hold margin is 4 ps. Scan-input
hold buffers fell from 7,476 to 714. The sign-off of route-4 read hold at
+5.5 ps against the flow's +5.3 ps, so the flow's figure is a fair guide.

Scan chains and crossings
-------------------------

The new order put ``u_obs_capture.u_request_sync.stage1_q`` last before a
root-gate change, so it launched into a lockup latch, and signoff-2's
crossings check failed on it. The stitcher's test for a first stage looked
for a register straight before D, but the RTL's synchronizers clear their
stages synchronously, so a gate stands there. First stages are now also
found by name, and the floorplan check traces every chain and fails a first
stage that ends a chain or feeds a lockup latch (it fails on route-4's and
route-5's placements and passes on route-9's).

Not done
--------

- The breakdown is the flow's analysis, not sign-off's; sign-off gives only
  the worst figure of each rail and the voltage at each instance.
- Hold at the end of route-9 is +1.6 ps in the flow. No ECO was needed for
  signoff-2's layout; the release run shows whether route-9 needs one.
