Design review
=============

The plan was reviewed before any RTL was written, by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show. A second review of the plan added six cases
(SR-1 to SR-6). Each row gives the failing case, its severity, the fix in this
specification, and the testbench run or flow step that covers it. Testbench
runs are named by their ``+test`` argument, as listed in the Verification
section.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Update N writes gain B and swaps. Update N+1 finds too few samples at node 5 and must keep B, which sits only in the live bank behind the live path's read port, so the swap would bring back gain A and wrong slopes.
     - serious
     - The solver keeps a register copy of the gains; every update writes all 32 nodes of each shadow bank, kept nodes from the copy.
     - ``starved``
   * - DR-2
     - Equal peaking filter settings make two regressors identical; the solve then forces equal peaking gains and switches peak 2 on below its back-off.
     - serious
     - Regressors are the drives each branch actually applied; the solve finds a multiplicative correction with diagonal loading, from zero, so a branch with zero drive keeps zero gain.
     - ``peaks``, model tests
   * - DR-3
     - In an uplink gap the sample-path gate is closed, so a configuration read of a table never clocks the table and returns stale data.
     - serious
     - The sample-path gate counts every slot with ``s_axis_tvalid``, configuration words included.
     - ``config``
   * - DR-4
     - An envelope at or above breakpoint 31 adds to node 32, which wraps onto node 0; slope 31 has no neighbour; below-range envelopes likewise.
     - serious
     - No node 32: end segments add to their own node with weight 1, the live path clamps the same way, slope 31 is zero.
     - ``range``, model tests
   * - DR-5
     - A handshaking glitch-free clock mux never releases its scan side while scan_clk is stopped, so the capture pulses never arrive, and its flop-driven select hides case analysis.
     - serious
     - A plain clock mux; the root gates make the two pulses. Its select is one falling-edge register with a fixed instance name that each mode's constraints hold by case analysis (see SR-1).
     - controller simulation
   * - DR-6
     - Synchronous-reset registers behind gates closed during reset keep power-up values; after ``rst_dp_n`` alone following an odd number of captures a spurious update starts, and the first capture after reset never starts.
     - serious
     - Each domain's synchronized reset is ORed into its root-gate enables; clk_obs has a free branch for its synchronizers; each handshake receiver follows the other side's toggle while either domain is in reset, and a toggle is cleared only late in its own reset, when the other side is sure to see that reset (Clocking, Handshake crossings); each reset is held at least 20 ns.
     - ``resets``
   * - DR-7
     - An all-zero capture gives zero normal equations, and an absolute-gain solve returns zero gain, cutting the drive.
     - serious
     - Correction form gives zero correction on zero data; a node with energy below ENERGY_FLOOR keeps its gain; an empty reference window ends the update without a swap.
     - ``idlecap``
   * - DR-8
     - Insertion delay with a glitch-free mux, a pulse gate, a root gate, a trunk, an inferred gate and four or five branching levels reaches about 450 ps against 350 ps.
     - serious
     - One gating cell between the mux and each branch; inferred gates only at the leaf level; budget 70/170/110 ps; low-threshold trunk on M6 and M7.
     - trial clock tree at placement; insertion script on every layout
   * - DR-9
     - The south band cannot hold the accumulators and the MAC logic beside observation memories at a mid-edge clk_obs.
     - serious
     - Reference and observation memories move west of the table column's line; the accumulator group gets at least 130 um.
     - floorplan check script, global placement
   * - DR-10
     - The live path never forms the fraction *t* that the reference entry stores, and a divide per sample breaks the cycle budget.
     - minor
     - A reciprocal width for each segment; the fraction is a multiply in a side branch.
     - ``update``; model comparison of captured entries
   * - DR-11
     - Applying the interpolation weight to both the regressor and the sums biases a flat gain by 3.5 dB.
     - minor
     - Each weight is applied once.
     - model tests (flat gain recovered)
   * - DR-12
     - A reset with clk_dp stopped leaves the output valids at their last value.
     - minor
     - Output valids are forced low by the asynchronously asserted reset.
     - ``resets``; four-state run
   * - DR-13
     - The flow's timer passes no rising edge through an ICG whose test enable is held at 1, so gated registers go untimed in test views and shift hold is not repaired.
     - minor
     - The flow times one constraint set with scan_en and test_mode free; sign-off holds them per mode.
     - sign-off hold in shift and capture at FF
   * - DR-14
     - Port registers on different branches differ in latency by 50 ps, against the 30 ps port-register rule.
     - minor
     - Every branch has the same gate depth; port registers of a domain are balanced as one group.
     - sign-off clocks check at SS and FF
   * - DR-15
     - Sizing the core from the non-scan netlist gives 54.5 to 55% after the scan swap and taps.
     - minor
     - The core is sized from the synthesized area plus the scan growth and taps.
     - floorplan check script
   * - DR-16
     - A third MAC may sit idle because the single-port accumulators bind accumulation.
     - minor
     - MAC_COUNT 1 misses 12,000 cycles; the Solver section's schedule shows what a third MAC shortens.
     - ``workload`` (update_cycles figure)
   * - SR-1
     - scan_en falls asynchronously while clk_dp is high. A combinational mux select and gate test enable let the mux output rise while the gate latches are still open, so a pulse shorter than 200 ps reaches flops already in functional mode, in both domains. A rise of scan_en near a clk_dp edge can spoil the capture the same way.
     - serious
     - The mux select and the gates' test enable are one register clocked on the falling edge of the raw fast clock, so the mux switches and the gates close or open only in the fast clock's low phase, while scan_clk is held low by the tester.
     - controller simulation (scan_en changes at random phases, including next to edges)
   * - SR-2
     - With one gain copy, a host write of one shadow entry followed by a swap leaves the copy holding gains that were never applied, so the next update recomputes wrong regressors and kept nodes jump.
     - serious
     - One gain copy per bank; drives are recomputed from the active bank's copy; TABLE_WRITE and swaps are refused from the capture command until the update ends.
     - ``copy``, ``config``
   * - SR-3
     - clk_obs is asynchronous, so the best whole-sample lag leaves up to half a sample of error, which rotates a +150 MHz carrier by 24 degrees and makes each update rotate the tables.
     - serious
     - A fractional lag is estimated from the lag metric around its peak, and the observation is resampled by a 4-tap interpolator before the error is formed.
     - ``lag``, model tests
   * - SR-4
     - The lag search compares raw correlation magnitudes, so a window with more energy wins: a rising signal picks lag +3 over the true 0. An empty window ties every lag.
     - serious
     - Lags are ranked by squared correlation over the observation energy of each window; an update whose reference energy is below REF_FLOOR ends without a swap.
     - ``lag``, ``idlecap``, model tests
   * - SR-5
     - The carrier's matching delay equals the filter's pipeline but not its group delay, so half-sample coefficients leave the peaking drives 1.5 samples behind the carrier instead of 0.5, and no coefficient set can lead it.
     - serious
     - The carrier and every valid bit are delayed one more slot, so filter tap c1 is aligned with the carrier; the solver's recomputation uses the same alignment.
     - ``peaks``, ``workload``
   * - SR-6
     - With equal peaking regressors, Gauss-Seidel from zero gives nearly the whole correction to the first branch (0.093 and 0.007 after eight sweeps, against 0.050 each), so repeated updates move the Doherty split.
     - serious
     - Before the sweeps each pair's squared off-diagonal term is compared with the product of its diagonals, and both corrections of a nearly dependent pair are held at zero.
     - ``peaks``, model tests

Layout review
-------------

The first full sign-off (signoff-1) was followed by a review of what had
landed, which raised twelve layout cases. Each row gives the failing case, the
fix and the run or check that covers it. Runs are listed in runs/runs.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - LR-1
     - Static drop of 5.22% (VDD) and 5.08% (VSS) at the table macros and 3.3% at cells, against 3%. The mesh (M8, M9 at 10.8 um) and M7 carried most of it; vias very little.
     - Every grid layer at 5.4 um, VDD and VSS 2.7 um apart, vertical and horizontal layers on common centre lines so each mesh crossing has a stack to M5; M7 0.544 um; M5 and M7 twice as dense over the tables.
     - drop analysis on the placed layout (``layout-ir``), sign-off ``ir``; runs/ir.rst
   * - LR-2
     - Global routing left 10 to 19 gcell edges one track over, at the observation pins under the observation memories, over the table column on M6, and beside the even accumulator's pin edge.
     - Observation pins moved east of the observation memories, M6 over the tables at 10.8 um, pin-edge strips 3.24 um, placement density 0.60.
     - global route of runs route-4 and later: no overflow
   * - LR-3
     - The die was derived again from each synthesis.
     - Outline set at 251.910 x 167.940 um in the flow's settings; the floorplan check fails a placed design more than two points from 52%.
     - ``floorplan-check``, sign-off goal ``die_area_um2``
   * - LR-4
     - 24,000 cells added in layout, 11,718 of them hold buffers (7,476 on scan inputs).
     - Flops of one leaf clock gate kept together in each chain; hold margin 4 ps instead of 10. Hold buffers 4,162 (669 on scan inputs).
     - ``layout-cells``; runs/cells.rst
   * - LR-5
     - The flow's constraints timed the south inputs against clk_obs only, and a 30 ps widening stood in for the shift mode's scan_clk budgets.
     - The flow's set carries the shift mode's port budgets against scan_clk; the widening is removed.
     - sign-off ``slack`` hold in shift at FF
   * - LR-6
     - scan_en is a case constant in every mode, so nothing timed its tree to the 21,000 scan enables.
     - Own check of the latest scan_en arrival at SS and FF against the capture sequence and the tester's scan_en timing.
     - ``check-scan-enable``
   * - LR-7
     - Case analysis was set on every DFFLQ output found by cell type.
     - The two select registers are found by instance name and the constraints stop when the count is not two.
     - sign-off ``sdc``, ``constrained``; a misspelt copy stops the timer
   * - LR-8
     - scan_clk insertion was 341.3 ps against 350 ps, with grid and repair changes to come.
     - The clock-tree check prints the margin to 350 ps for every domain and corner.
     - ``check-clock-tree``
   * - LR-9
     - The equivalence proof of the placed netlist ended undecided since leaf clock gating.
     - The controllers' root gates are cut points of the proof in the reference, the netlist and the synthesis stages.
     - CI step ``equivalence-placed``
   * - LR-10
     - Six mutants survived the testbench.
     - New checks in the ``resets`` and ``update`` runs catch two; four are analysed as unobservable at the ports.
     - sign-off ``mutants``; Verification section
   * - LR-11
     - Layout stages followed file dates, so a checkout redid every stage.
     - Stage stamps by content, and the stock flow runs on content-stamped copies of its hook scripts.
     - ``make final`` after touching every source: nothing redone
   * - LR-12
     - Sign-off excerpts were not kept with the layout.
     - Worst paths, congestion, clock trees, drop figures and map, and the layout picture under runs/.
     - runs/signoff.rst
   * - LR-13
     - The leaf-gate chain order put a synchronizer's first stage before a lockup latch (sign-off ``crossings``).
     - Stitching finds first stages by name and keeps them off lockups and chain ends; the floorplan check traces the chains for it.
     - ``floorplan-check``, sign-off ``crossings``

ECO review
----------

The plan of the release 1.1 ECO (runs/eco_mute.rst) was worked through before
its script was written. Each row gives the failing case, the fix in the
specification or the ECO, and the check that covers it. Testbench runs are
those of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 34 22

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - ER-1
     - One MUTE register gating the output registers mutes the samples that are still in the pipeline when it is written, up to 17 slots before the write.
     - A 3-bit mute pipeline beside the valid pipeline carries each slot's MUTE from stage 2 to stage 17, so the sample of slot *n* + 1 is the first that sees a write in slot *n*.
     - MUTE checks of the patched testbench (slot boundary, consecutive writes)
   * - ER-2
     - Gating at stage 12, where slots without a sample are zeroed, feeds zeros into the peaking filters, so the first peaking drives after the mute is cleared come out wrong.
     - The gate is at the output register alone, and the filters keep running while a branch is muted.
     - MUTE checks in mid-traffic, scoreboard against the model
   * - ER-3
     - The sample branch clock stops 18 slots after the last sample, so the mute pipeline holds stale bits while the stream is idle.
     - Each bit moves only with its sample on the same gated clock, and a write while the stream is idle reaches the next sample at stage 2. The stale bits travel with empty slots, whose drive is zero anyway.
     - MUTE checks with gaps in the stream
   * - ER-4
     - A capture taken while a branch is muted records an observation without that branch, and an update on it fits gains that make up for the missing drive.
     - The capture and the solver never read MUTE. The specification gives the host's rule: no update on a capture that overlaps a mute.
     - Interface, Drive mute; MUTE write during a capture and an update
   * - ER-5
     - The scan flops of the kit have only QN, so a pipeline wired from QN to D holds the complement in every other stage and fails register-by-register equivalence.
     - An inverter in front of each pipeline stage keeps the RTL's polarity.
     - sign-off ``equiv`` and ``rtl`` of the ECO configuration
   * - ER-6
     - scan_clk insertion at SS is 348.8 ps, 1.2 ps inside 350 ps, so new sinks on the latest leaves would break the limit.
     - The latest scan_clk sinks are behind the clk_obs controller. The new flops join clk_dp leaves of the register file and the valid pipeline only, and the clock-tree check prints the margin of every domain.
     - ``check-clock-tree`` on the ECO layout
   * - ER-7
     - New scan flops stitched at a chain's end, or next to a flop of another root-gate branch, need a lockup latch and long wires.
     - Each group of new flops joins its chain just ahead of the flop that it sits beside, on the same clock leaf, and takes over the link that fed that flop.
     - ``check-scan`` and ``check-scan-enable`` on the ECO layout
   * - ER-8
     - The MUTE reset taken from the reset tree's root adds a long wire and a load to the net that starts every clk_dp reset path.
     - The reset comes from the nearest leaf of the reset tree with the root's polarity.
     - sign-off ``slack`` of the ECO configuration

Speed grade review
------------------

The plan of speed grade G1228 (Specification, Speed grades) was worked
through before its closure runs. Each row gives the failing case, the fix, and
the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 34 22

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - G-1
     - Pins are placed by region, so a netlist synthesized at 813.8 ps can come out with another pin order than release 1.1's, and the limits check only the die area: a reordered east bus, or a square die of the same area, would pass.
     - The flow's pin script places every signal pin where release 1.1's final DEF has it (``PIN_POSITIONS_DEF``), and the grade's configuration freezes ports, pins, pin order and outline against that DEF. The grade's LEF equals release 1.1's.
     - ``frozen`` of ``charleston_g1228`` (4 of 4 items, 0 changes) and its ``rebuilt`` item that compares the grade's LEF with ``views/charleston.lef`` (equal), run signoff-7
   * - G-2
     - Edge budgets scaled with the period would leave the route across the row to the DAC interface without the time it needs.
     - The budgets stay 400, 450 and 800 ps; the block keeps 389, 339 and 779 ps after uncertainty (Constraints, Budgets).
     - ``slack`` of ``charleston_g1228`` in func and capture at SS with these budgets (+36.3 ps, run signoff-7), and the port figures of the grade's Liberty models against flat timing (``make g1228-views-check``, 164 figures within 3.4 ps)
   * - G-3
     - The controller simulations, the scan protocol and the power runs fixed their periods at the 1.125 GHz grade's, so a controller pulse of 44.8% of 813.8 ps would pass as 45.3% of 888.9 ps.
     - Both periods come from ``constraints/g1228/periods.sdc`` and reach the constraints, the testbench's ``+period_ns``, the power runs, the controller simulations, the scan description and every own check, which prints the period used and fails when it differs from the constraints'.
     - ``occ-sim-routed`` at SS and FF at 813.802 and 1627.604 ps on the grade's layout (48.1% and 49.2%) with its faulty copy failing, and the idle and workload power runs at the grade's period (``make g1228-checks`` in run signoff-7)
   * - G-4
     - The grade's views under release 1.1's fixed names in ``views/`` would overwrite release 1.1's, or time the grade with release 1.1's models.
     - The grade's views stand in ``views/g1228`` with their own ``[[rebuilt]]`` items.
     - ``rebuilt`` of ``charleston_mute`` (16 of 16) and of ``charleston_g1228`` (17 of 17), run signoff-7
   * - G-5
     - A third sign-off run beside another runs out of memory, and in series adds over an hour.
     - ``make signoff`` runs the three sign-off runs one after another with a chain of companions beside each, and logs the memory in use by phase (Own sign-off checks, Releases and grades).
     - the timed release run signoff-7 with ``build/signoff/memory.log``: 4 hours 14 minutes, peaks 44.4, 37.7 and 40.2 GB by phase (runs/release.rst)

Compact outline review
----------------------

The plan of the compact outline (Specification, Compact outline) was worked
through before its floorplan study. Each row gives the failing case, the
fix, and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 34 22

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - C-1
     - With the table column kept, the free height for crossing it falls from 48.2 to 34.7 um while the crossing demand stays, and the release cleared its last overflow only at a placement density below the derivative's utilization.
     - The crossing nets were counted from release 1.1's global route (182, 106 over a table), the arrangement was chosen by a study of twelve arrangements judged at global route, and n was fixed at the smallest value whose global route has no overflow. The chosen arrangement puts the capture memories west of the tables, so that only their own logic lies there.
     - runs/compact.rst: the study's global routes with their crossing counts (256 and 148 in the release's arrangement on this core, 247 and 119 in the chosen one at the study's n = 286, 187 and 103 in the final layout at n = 283, against release 1.1's 182 and 106) and overflow, n = 284 and 282 overflowing, and the final layout's global route at n = 283 with no overflow
   * - C-2
     - The timing room of G1228's synthesis and repair was counted on, while release 1.1's flow closes with 36 ps; a detour of 40 to 75 ps would miss.
     - Detours are paid from the release flow's margin first; G1228's settings would follow only where that is short, with the SLVT share and idle ratio measured after each run that changes the threshold mix.
     - the path classes of the placed design and after closure, with SLVT share and idle ratio per run, in runs/compact.rst: the release flow closed the derivative at +24.3 ps setup in the sign-off (run compact-4), SLVT 8.60%, idle ratio 12.56%
   * - C-3
     - By the integration notes' former wording a bump counted 5 um inside the die, by the bump script's rule when its pad lay over the die; sign-off could credit three VDD bumps that the SoC does not have, over the odd accumulator.
     - One rule, the script's (a 16 um pad wholly over the die), stated once in the integration notes: 12 VDD bumps, none east of x = 175 um, and 12 VSS. The arrangement took the bumps into account (the tables' column between the VDD and VSS pads nearest the west edge), and the placed design's drop was read before routing.
     - ``signoff/bumps_compact.toml`` written from the derivative's routed DEF (36 VDD and 36 VSS feed points), the placed drop of each arrangement (runs/compact.rst) and the sign-off's ``ir`` check (VDD 1.52%, VSS 2.27%, run compact-4)
   * - C-4
     - The starting utilization of 52% cannot hold in 35,960 um2, and the floorplan check's window had no centre for the derivative.
     - The specification states the departure (63.6% at placement, by design); the floorplan check centres its window on each configuration's target and checks the die against its own outline.
     - the floorplan and scan check on the derivative's placed design (passes, 63.6% against 63% +-2), and the same check with the compact settings on release 1.1's final DEF, which fails on outline, utilization and macro rules (doc/floorplan.rst, Floorplan check)

Repair review
-------------

Five cases against the requirements, the specification and the fixed cases
above were worked through on the signed-off design and repaired in the RTL,
the specification and the reference model together. Each row gives the failing
case, its severity, the fix and the test that covers it. Each test fails on
the RTL before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A CAPTURE taken and ended at once while the clk_dp side sees ``rst_obs_n`` still marked its slot, so the next CAPTURE, one to five slots later, recorded from the first command's slot and its reference and observation were that many samples apart.
     - major
     - Only a command that is not ended starts anything: the slot mark, the request toggle, the held OBS_DELAY, the capture's flags and the solver's clock enable all take the qualified command.
     - ``resets`` (CAPTURE ended at once one to five slots before a kept one, reference window read back; UPDATE ended at once)
   * - R-2
     - With aligned filters, or any narrowband signal, every pair of a node passed the dependence test and both branches of each were held, so no update adapted (error 0.0196 before and after four updates with the register resets).
     - serious
     - Dependent branches are tied and share one correction, solved for their summed regressor (Solver, Pair dependence and ties). Equal peaking regressors stay equal, so SR-6 stays closed.
     - ``update`` (aligned filters on white samples, two tones: error below a tenth of its start), ``peaks`` (equal peaks stay equal over four updates; the same case fails with DEP_SHIFT 0)
   * - R-3
     - The fraction came from a parabola through the metric of the first 128 entries, which is nearly flat near its peak for a narrow carrier or a smooth ramp, so single updates turned the carrier gains by up to 11% and a closed loop chose wrong whole lags.
     - serious
     - The fraction comes from three metrics over the whole capture, from entry 32 on, with a shared shift that keeps their resolution, and the vertex may move the whole lag by up to three samples (Solver, Fractional lag and interpolation). The whole-lag search reads 128 entries spread over the capture with a metric 64 times finer, so that the vertex lies close to its three points (Solver, Lag search). A narrow carrier remains limited by the 10-bit reference samples.
     - ``lag`` (ramp after white samples and after silence: true lag, carrier gains within 1% from node 7 up; carrier at +150 MHz with a fractional delay: F within half a sample of the delay and within 0.03 sample of the best lag that the capture allows, carrier gains within 2 sin(pi f0 (e + 0.03)) + 1.5%)
   * - R-4
     - UPDATE_CYCLES took its new value one cycle before UPDATING cleared and BANK changed, so a host that polled it issued its next request a slot early and was refused.
     - minor
     - The count is loaded at the edge at which BANK changes.
     - ``resets`` (UPDATE_CYCLES read in every slot around the end of an update)
   * - R-5
     - A reset of one domain cleared that side's toggle at once, and the other side could see the toggle change before the reset: a spurious CAPTURED after ``rst_obs_n``, or an observation capture that nobody asked for after ``rst_dp_n``.
     - serious
     - No synchronizer is cleared. A receiver follows the toggle while either reset is seen, and a sender clears its toggle only at the eighth (request) or fourth (done) edge of its own reset, when the far side is sure to see that reset under the constrained reset and crossing delays (Clocking, Handshake crossings).
     - ``crossing-sim``: both crossings with wire delays within the constraints, the reset swept over a clk_obs period, at both grades' periods

