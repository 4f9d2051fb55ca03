Runs
====

Every run of the block that decided something, in order. Timing is at SS for
setup and FF for hold, in ps; WNS and hold are the worst slack over all
modes. Overflow counts global-route edges over capacity, DRC the router's
violations after detailed routing. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``synth-1``
     - first full RTL
     - synthesis
     - -175 (estimate)
     - -69,633
     -
     -
     -
     - 130,585
     - 23,465
   * - ``synth-2``
     - MAC_COUNT 3 trial
     - synthesis
     -
     -
     -
     -
     -
     - 119,241
     -
   * - ``synth-3``
     - MAC_COUNT 2
     - synthesis
     - +33.8 (ideal clocks)
     - 0
     -
     -
     -
     - 115,371
     - 21,233
   * - ``place-1``
     - synth-3 less 1,248 cells
     - placement, trial tree
     - -0.4
     - -0.7
     - -11.3
     -
     -
     - 114,123
     -
   * - ``synth-4``
     - leaf clock gating
     - synthesis
     - -123 (estimate)
     - -22,646
     -
     -
     -
     - 96,461
     - 19,567
   * - ``route-1``
     - synth-4
     - GDS, timing sign-off
     - +30.0
     - 0
     - -12.5 (shift, FF)
     - 10
     - 0
     - 120,478
     - 18,201
   * - ``route-2``
     - synth-4, second shift hold repair
     - GDS, timing sign-off
     - +30.5
     - 0
     - +8.5
     - 10
     - 0
     - 120,478
     - 18,201
   * - ``signoff-1``
     - RTL of the observation-reset fix
     - full sign-off
     - see record
     -
     -
     - 10
     - 0
     - 96,436 (synthesis)
     - 19,562 (synthesis)

   * - ``route-9``
     - synth-4 netlist, new grid, set outline, density 0.56
     - GDS
     - +27.6 (flow)
     - 0
     - +1.6 (flow)
     - 0
     - 0
     - 113,382
     -
   * - ``signoff-3``
     - route-9 from a clean checkout
     - full sign-off, stopped
     - +36.2
     - 0
     - -1.3 (shift, FF)
     - 0
     - 0
     - 113,382
     -
   * - ``signoff-4``
     - route-9 with the ECO round, clean checkout (first release run)
     - SIGNOFF PASS
     - +36.2
     - 0
     - +4.9 (shift, FF)
     - 0
     - 0
     - 113,806
     - 17,568
   * - ``signoff-5``
     - the same layout, views built first and compared, clean checkout (release 1.0)
     - SIGNOFF PASS
     - +36.2
     - 0
     - +4.9 (shift, FF)
     - 0
     - 0
     - 113,806
     - 17,568
   * - ``mute-1``
     - release 1.0 layout with the MUTE ECO (eco/mute.tcl), work tree
     - ECO layout; sign-off of the ECO configuration in two parts, SIGNOFF FAIL on goals only (bench figures not in that part)
     - +36.2
     - 0
     - +3.5 (shift, FF)
     - 0
     - 0
     - 114,012
     - 17,599
   * - ``signoff-6``
     - release 1.0 and release 1.1 (MUTE ECO), clean checkout of a59581e
     - SIGNOFF PASS for both; figures of release 1.1
     - +36.2
     - 0
     - +3.5 (shift, FF)
     - 0
     - 0
     - 114,012
     - 17,599

   * - ``g1228-place-1``
     - G1228: release 1.1's RTL synthesized at 813.8 ps
     - placement, release flow settings
     - -16.1 (flow)
     - -204
     -
     -
     -
     - 96,543 (synthesis)
     -
   * - ``g1228-1``
     - the same, release flow settings
     - GDS; sign-off of frozen, slack, clocks, electrical and sdc
     - +21.0
     - 0
     - +3.8 (shift, FF)
     - 0
     - 0
     -
     -
   * - ``g1228-4``
     - repair to 15 ps, scan_clk chain of five buffers, macros one stage earlier
     - GDS; its sign-off run stopped at the netlist reader on a name and ran out of memory
     - +18.4 (flow)
     - 0
     - +7.6 (flow)
     - 0
     - 0
     -
     -
   * - ``g1228-5``
     - g1228-4 with the chain's buffers renamed
     - GDS, views, own checks
     - +18.4 (flow)
     - 0
     - +7.6 (flow)
     - 0
     - 0
     - 113,744
     - 17,576
   * - ``signoff-7``
     - releases 1.0, 1.1 and G1228, clean checkout of 755baf9
     - SIGNOFF PASS for all three; figures of G1228
     - +36.3
     - 0
     - +5.6 (shift, FF)
     - 0
     - 0
     - 113,744
     - 17,576
   * - ``repair-1``
     - release 1.0, first form of the repaired RTL (commit 82b949f less the area cuts)
     - GDS; placed utilization 54.3%, over the floorplan check's window; sign-off slack and electrical
     - +31.9
     - 0
     - +1.6
     - 3
     - 0
     -
     -
   * - ``repair-2``
     - release 1.0, repaired RTL of 82b949f
     - GDS; placed 53.1%; sign-off: 28 checks passed, record failed on the three figures that the repairs moved; own clock-tree check 12 of 12
     - +20.7
     - 0
     - +8.0
     - 8
     - 0
     - 97,948 (synthesis)
     - 17,855
   * - ``repair-mute-eco``
     - release 1.1 as the MUTE ECO on repair-2
     - GDS; frozen 5 of 5, goals failed: 416 nets rerouted against 400
     - +10.1
     - 0
     - +8.7
     -
     - 0
     -
     -
   * - ``repair-mute``
     - release 1.1 laid out afresh from its patched synthesis with release 1.0's pins
     - GDS; frozen 4 of 4, sign-off slack and electrical
     - +22.0
     - 0
     - +7.4
     - 5
     - 0
     -
     -
   * - ``repair-g1228``
     - G1228 on the repaired RTL
     - GDS, views; frozen 4 of 4, sign-off slack and electrical
     - +35.1
     - 0
     - +11.1
     - 4
     - 0
     -
     -
   * - ``repair-compact``
     - compact outline on the repaired RTL, n = 283
     - GDS; frozen 2 of 2, sign-off slack and electrical
     - +23.5
     - 0
     - +3.2
     - 10
     - 0
     -
     -
   * - ``signoff-9``
     - releases 1.0 to 1.3 from the repaired RTL, clean checkout of d87dfc8
     - SIGNOFF PASS for all four; figures of release 1.0 (the other three in the release record)
     - +20.7
     - 0
     - +8.0 (shift, FF)
     - 8
     - 0
     - 111,322
     - 17,855
   * - ``signoff-10``
     - releases 1.0 to 1.3 with the lag search over the capture, clean checkout of 8210d81
     - SIGNOFF PASS for all four; figures of release 1.0 (the other three in the release record)
     - +17.5
     - 0
     - +9.9 (shift, FF)
     - 1
     - 0
     - 110,345 placed
     - 17,694

The records below give the cause and fix of each decision. The layout runs
between signoff-1 and route-9 are in the closure record.

.. toctree::

   sizing
   route
   signoff
   closure
   release
   eco_mute
   g1228
   compact
   repairs
