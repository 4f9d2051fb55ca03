Own sign-off checks
===================

The sign-off command judges timing, layout, power and function, but some
targets of the specification are not measured by it: the insertion delay and
skew of the clock trees with the macros and the clock controllers included,
the slew on clock paths, the SLVT share, idle against full-load power with the
power figures for integration, a four-state run through the resets, a shift
and capture through every scan chain as the scan description gives them, and
the timing of scan_en, which every sign-off mode holds constant. The project
checks these with its own scripts on the final layout. Utilization and the
other floorplan and scan rules belong to the floorplan check.

Every check is a make target and ``make checks`` runs them all. A check prints
its figures as ``FIGURE name value`` lines and ends with the line
``N passed, M failed``. It exits with a non-zero status when a limit is missed
and also when it cannot run: a missing input, a line it cannot read, a tool
that stops or a time-out all count as failures, never as a pass or a skip.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
     - Figures
   * - ``check-clock-tree``
     - ``scripts/clock_tree.tcl``
     - insertion delay at most 350 ps, skew at most 80 ps per domain, clock-path slew within the constraints' limit
     - ``clock_insertion_ps_CLOCK_CORNER``, ``clock_skew_ps_CLOCK_CORNER``
   * - ``check-vt-share``
     - ``scripts/vt_share.tcl``
     - SLVT at most 35% of logic cells
     - ``slvt_share_pct``
   * - ``check-power``
     - ``scripts/power_ratio.tcl``
     - idle standard-cell power at most 15% of full load
     - ``power_idle_std_mw``, ``power_load_std_mw``, ``power_idle_ratio_pct``, ``power_RUN_leakage_mw``, ``power_macro_mw``, ``power_RUN_total_mw``, ``power_DOMAIN_RUN_mw``
   * - ``check-xprop``
     - ``tb/xprop_tb.sv``
     - no unknown control output after reset
     - ``xprop_checks``, ``xprop_unknown``
   * - ``check-scan``
     - ``scripts/scan_shift.tcl``
     - every flop, latch and ``scan_out`` as the scan description gives them, and one capture per domain
     - ``scan_chains``, ``scan_longest_chain``, ``scan_bits_compared``, ``scan_mismatches``, ``scan_cells_compared``, ``scan_cell_mismatches``, ``scan_capture_checks``, ``scan_capture_failures``
   * - ``check-scan-enable``
     - ``scripts/scan_enable_timing.tcl``
     - scan_en at every scan enable pin before the first capture pulse and before the first shift edge
     - ``scan_enable_fall_ps_CORNER``, ``scan_enable_rise_ps_CORNER``, ``scan_enable_capture_margin_ps_CLOCK_CORNER``, ``scan_enable_shift_margin_ps_CORNER``
   * - ``occ-sim-routed``
     - ``tb/occ_routed_tb.sv``, ``scripts/occ_sdf.tcl``, ``scripts/occ_cut.py``
     - two capture pulses at every root gate and branch, none in the other domain, no phase under 45% of the period, at SS and FF with delays from the sign-off parasitics (Verification, section "Clock controllers on the routed netlist")
     - shortest high and low phase in ps and percent
   * - ``occ-sim-routed-fault``
     - the same, on a copy with the select registers bypassed
     - the faulty copy must fail at both corners
     - none

The inputs are make variables with these defaults, relative to the project's
root.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Content
   * - ``CHECK_DEF``
     - ``build/flow/final.def``
     - the final layout
   * - ``CHECK_SPEF_SS``, ``CHECK_SPEF_FF``
     - ``build/signoff/charleston/parasitics/SS.spef``, ``FF.spef``
     - parasitics extracted by sign-off, or the flow's (ASAP7 has one RC set, so one file may serve both corners)
   * - ``CHECK_SCAN_DESCRIPTION``
     - ``build/checks/scan/charleston.scan``
     - the scan description, written from ``CHECK_DEF`` by ``make scan-description``
   * - ``CHECK_SCAN_EN_BUDGET``
     - ``2000``
     - the input budget of scan_en in ps, the scan budget of the Constraints section
   * - ``CHECK_WORK``
     - ``build/checks``
     - logs, generated benches and activity files
   * - ``CHECK_PERIODS``, ``OCC_PERIODS``
     - ``constraints/periods.sdc``
     - the grade's clock figures, the one source of both fast periods
   * - ``CHECK_CONSTRAINTS``, ``OCC_CONSTRAINTS``
     - ``constraints``
     - the folder of the grade's mode constraints (``func.sdc``, ``shift.sdc``, ``capture.sdc``)
   * - ``CHECK_LIMITS``
     - ``signoff/charleston.limits.toml``
     - the grade's limits, for the power corner and the macro figures

Every check prints the periods that it used, as ``period: clk_dp 888.889 ps,
clk_obs 1777.778 ps from constraints/periods.sdc``, and fails when they differ
from the clocks of the constraints that it reads. The timing checks compare
after reading the mode constraints. The simulations get the periods as
plusargs (``+dp_period_ns``, ``+obs_period_ns``, and the testbench's
``+period_ns`` for the power runs), are compared with each mode's
constraints before they start, and afterwards with the period line that the
bench printed. The scan checks also compare the capture periods of the scan
description.

A parasitics variable may also be ``estimate``, which estimates the wires from
placement, for a layout that is not routed yet. The log then says so, and such
a figure is not a sign-off figure.

Releases and grades
-------------------

Release 1.0 is built by the frozen RTL and layout scripts and is judged with
``signoff/charleston.toml``. Release 1.1 adds the MUTE register and is laid
out afresh with the release flow in release 1.0's outline, with every pin
where release 1.0's final DEF has it (``make mute-final``), and is judged with
``signoff/charleston_mute.toml``, whose limits are the same and whose
[frozen] table holds release 1.0's ports, pins, pin order and outline. Until
the repairs it was a functional ECO on release 1.0's final database
(``eco/mute.tcl``, run by ``make mute-final`` at commit 57e9a78); on the
repaired layout that ECO rerouted 416 nets against the 400 of its plan, so
it is no longer part of the build (runs/repairs.rst). Its RTL, model
and testbench changes are the patch ``eco/mute.patch``. ``make mute-src``
copies the source folders (``rtl``, ``model``, ``tb``, ``tests``, ``sim``,
``doc`` and ``design.json``) to ``build/mute/src``, applies the patch there
and writes ``build/mute/design.json``, whose source paths point into the copy.
The copy is made again only when the content of the patch or of an original
changes, and a patch that does not apply without fuzz fails the target.

Speed grade G1228 (release 1.2) is release 1.1's function at its own clocks,
judged with ``signoff/charleston_g1228.toml`` and the grade's locked limits.
``make g1228-src`` writes ``build/g1228/design.json`` from release 1.1's with
the periods of ``constraints/g1228/periods.sdc`` and the bench's
``+period_ns`` plusarg. The grade is synthesized and laid out afresh in
``build/g1228`` (runs/g1228.rst), with every pin where release 1.1's final DEF
has it, and its views stand in ``views/g1228``.

The compact outline (release 1.3) is release 1.1's function and netlist at
1.125 GHz in a die of its own, judged with
``signoff/charleston_compact.toml`` and its locked limits. Its design file is
release 1.1's (``build/mute/design.json``), its layout is built afresh in
``build/compact`` from release 1.1's synthesis (runs/compact.rst), its bumps
are ``signoff/bumps_compact.toml``, written from its own routed DEF, its
[frozen] table keeps release 1.1's ports and their order along each edge,
and its views stand in ``views/compact``. Since its design file is release
1.1's, CI runs only its lock check (``make compact-lock``); release 1.1's
bench runs in CI already (``make mute-bench``).

``make signoff`` builds release 1.0's layout and then runs
``scripts/signoff_all.sh``: the four sign-off runs one after another, because
one run holds about 32 GB of the machine's 48 GB, most of it in the command's
own process, which fewer jobs do not reduce. A views build holds about 10 GB,
since its extraction is a run of the sign-off command of its own, so at most
one stands beside a sign-off run; layouts and own checks, which hold less,
run two at a time:

.. list-table::
   :header-rows: 1

   * - Phase
     - Foreground
     - Chain A
     - Chain B
   * - 1
     - the sign-off command on ``signoff/charleston.toml`` (release 1.0)
     - ``make mute-layout``, ``make g1228-layout``, ``make mute-views``
     - ``make compact-layout``, once release 1.1's layout is built
   * - 2
     - the sign-off command on ``signoff/charleston_mute.toml`` (release 1.1)
     - ``make g1228-views``, from ten minutes after the phase starts
     -
   * - 3
     - the sign-off command on ``signoff/charleston_g1228.toml`` (G1228)
     - ``make compact-views``, from ten minutes after the phase starts
     -
   * - 4
     - the sign-off command on ``signoff/charleston_compact.toml`` (compact outline)
     - ``make checks`` (release 1.0), ``make g1228-checks``
     - ``make mute-checks``, ``make compact-checks``, from ten minutes after the phase starts

The views' extraction runs with three jobs and their timing with two
sessions. The own checks of releases 1.1, 1.2 and 1.3 take their parasitics
from their views' extraction, which is the sign-off command's extraction of
the same layout: the same file as the one that the full run writes, but for
the date line. Each configuration's views are built before its sign-off run,
because its ``rebuilt`` items compare them with the committed ones.
``build/signoff/memory.log`` samples every 10 s the memory in use and each
step's own process tree (the step runs in a subshell of its own), and the
run ends with each step's span, the machine's peak during it and the step's
own peak. The order was set from the peaks measured in development
(runs/release.rst).

Every run of the sign-off command takes ``SIGNOFF_ARGS`` (``--record``) and
``SIGNOFF_JOBS`` jobs, and writes its record into ``runs/signoff.csv`` under
the name of its configuration. The logs are ``build/signoff/charleston.log``,
``charleston_mute.log``, ``charleston_g1228.log`` and
``charleston_compact.log``. The target fails when any part fails, and every
part runs after an earlier failure. Only when a layout cannot be built are
the runs that need it left out, and the log says so.

The recipe calls a script that calls make again, and make runs such a line
even under ``-n``: ``make -n signoff`` really runs the whole sign-off, so it
is no dry run.

The own checks of releases 1.1, 1.2 and 1.3 are the targets of ``make
checks`` with these inputs:

.. list-table::
   :header-rows: 1

   * - Variable
     - Release 1.0
     - Release 1.1
     - G1228
     - Compact outline
   * - ``CHECK_DEF``, ``OCC_DEF``
     - ``build/flow/final.def``
     - ``build/mute/flow/final.def``
     - ``build/g1228/flow/final.def``
     - ``build/compact/flow/final.def``
   * - ``CHECK_SPEF_SS``, ``CHECK_SPEF_FF``, ``OCC_SPEF_SS``, ``OCC_SPEF_FF``
     - ``build/signoff/charleston/parasitics/``
     - ``build/signoff/charleston_mute/parasitics/`` (in ``make signoff``, ``build/mute/views/extraction/parasitics/``)
     - ``build/signoff/charleston_g1228/parasitics/`` (in ``make signoff``, ``build/g1228/views/extraction/parasitics/``)
     - ``build/signoff/charleston_compact/parasitics/`` (in ``make signoff``, ``build/compact/views/extraction/parasitics/``)
   * - ``DESIGN_JSON``
     - ``design.json``
     - ``build/mute/design.json``
     - ``build/g1228/design.json``
     - ``build/mute/design.json``
   * - ``SOURCE_PREFIX``
     - empty
     - ``build/mute/src/``
     - ``build/mute/src/``
     - ``build/mute/src/``
   * - ``CHECK_PERIODS``, ``OCC_PERIODS``
     - ``constraints/periods.sdc``
     - ``constraints/periods.sdc``
     - ``constraints/g1228/periods.sdc``
     - ``constraints/periods.sdc``
   * - ``CHECK_CONSTRAINTS``, ``OCC_CONSTRAINTS``, ``CHECK_LIMITS``
     - ``constraints``, ``signoff/charleston.limits.toml``
     - the same
     - ``constraints/g1228``, ``signoff/charleston_g1228.limits.toml``
     - ``constraints``, ``signoff/charleston_compact.limits.toml``
   * - ``CHECK_WORK``, ``OCC_BUILD``
     - ``build/checks``, ``build/occ``
     - ``build/mute/checks``, ``build/mute/occ``
     - ``build/g1228/checks``, ``build/g1228/occ``
     - ``build/compact/checks``, ``build/compact/occ``

``make compact-checks`` also runs the floorplan and scan check on the
derivative's placed design with its own settings (``make
compact-floorplan-check``).

Clock trees
-----------

The check reads the layout, the SPEF of the corner and the constraints of one
mode (``constraints/func.sdc``, ``shift.sdc`` or ``capture.sdc``) in a timer
session of its own, for each of the three modes at SS and at FF. Clocks are
propagated and the constraints' derates apply, so a figure is the late arrival
with 5% OCV (10% on the macros).

Each clock that the mode defines is traced from its port through the timing
graph: wires and combinational arcs lead on (buffers, inverters, the
controller's mux and every clock gate), and a register clock pin ends the path.
The sinks found this way are the clock pins of flops, the enables of latches
and the clock pins of the macros. A sink's insertion delay is the late arrival
of its active edge (the edge of its clock-to-output arc or its setup check)
less the time of the clock edge at the port. A sink with no arrival from any
clock in a mode fails the check, since its tree is broken.

Skew is taken per clock over the sinks that have at least one clock gate on
their path, which is every register of the domain's tree, the reset
synchronizers and the macros. The controller's own registers on the raw clock
(the select register, the pulse synchronizer and the pulse window) stand
before the mux. They count for the insertion limit but not for the skew.
``clock_insertion_ps`` and ``clock_skew_ps`` of a clock and corner are the
worst over the modes that define the clock. In shift mode clk_dp and clk_obs
reach only the controllers' registers, so their skew comes from func and
capture.

The timer passes no rising edge through an ASAP7 clock gate whose enable or
test enable is held at 1 by case analysis. That holds the root gates' test
enables in shift mode and the free branches' enables in func mode, so the
script releases those pins (``set_logic_dc``) before it measures and notes
how many it released. The mux select keeps its case value.

If the constraints set a clock-path slew limit (``set_max_transition
-clock_path``), the slew at every pin of the traced trees (the port, each
buffer, gate and mux input and output, and each sink) is read at each corner
and mode and compared with the tightest limit of the clocks that reach the
pin. The limit is read back from the timer, so it is the constraints' value as
the timer holds it. When no mode sets one, the log says so and no slew item
is counted.

The check fails for an insertion delay over 350 ps, a skew over 80 ps, a pin
over its slew limit, an instance without a timing view, a clock that reaches
no sink, missing parasitics, or a session that stops or runs past
``CHECK_TIMEOUT`` seconds. Each session leaves its sinks and latencies in
``build/checks/clock_tree/MODE.CORNER.tsv``.

SLVT share
----------

The share is the number of instances whose master ends in ``_SL`` over all
logic cells of the final layout. Logic cells are the instances whose LEF
class is CORE, tie cells and clock buffers included. Fill and decap (CORE
SPACER), taps (CORE WELLTAP), antenna cells, end caps and the macros are left
out. The log gives the count of each flavour and of each class left out. A
logic cell without a threshold suffix fails the check.

Idle against full-load power
----------------------------

The testbench runs twice on the final netlist with the kit's cell models and
the project's macro models: its idle run (clocks running, no samples) and its
sustained workload. Each run prints its window, ``idle_start_ns`` and
``idle_end_ns`` or ``load_start_ns`` and ``load_end_ns``. A first run of each
gives the window, and must pass. A second run writes the activity of every
net of the netlist for that window alone and is stopped at its end.

The simulator's activity file (SAIF) holds nets, so the script gives each
net's toggle rate and duty to every pin of the net. Entries that name cell
instances are skipped, and nets inside the macro models are not nets of the
netlist. Power is then reported at the corner of the limits' power table (SS)
with the func constraints and the parasitics of that corner. Standard-cell
power is the total less the macro group, and its leakage is reported apart.
The macros count with the figures of the same table, per instance, in place
of their typical Liberty views, whose power the report still shows. The block
has one supply, so the total is the power drawn on VDD and returned on VSS.

Each instance is also given a clock domain. A register or clock-tree cell
takes the clocks that reach its outputs, a logic cell the clocks that launch
the data through it, and a macro the clocks at its clock pins. A cell that no
clock reaches (ties, and logic held constant by the mode) stands in its own
group, and so do cells and macros with both clocks, such as the observation
memories. For this the free branches' gate enables, which func mode holds
at 1, are released as in the clock tree check, after the power figures are
taken. The groups' power must add up to the standard-cell power of the report
within 0.1%.

The check fails when a run does not pass or prints no window, when an activity
file does not cover its window within 1 ns, when more than 5% of the pins have
no activity, when a macro has no figure in the limits, when the groups do not
add up, or when the ratio is over 15%.

The last layout gave these figures at SS. The macro figures rest on no
layout of the macros and are estimates.

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Idle
     - Full load
   * - standard cells
     - 3.592
     - 28.521
   * - of which internal
     - 0.884
     - 17.659
   * - of which switching
     - 0.164
     - 8.416
   * - of which leakage
     - 2.544
     - 2.446
   * - macros, as stated in the limits
     - 16.100
     - 16.100
   * - VDD, returned on VSS
     - 19.692
     - 44.621
   * - clk_dp, cells and the table, reference and accumulator memories
     - 16.511
     - 41.370
   * - clk_obs, cells
     - 0.167
     - 0.241
   * - clk_dp and clk_obs, 27 cells and the observation memories
     - 3.000
     - 3.000
   * - no clock (ties, decaps and logic held constant)
     - 0.014
     - 0.014

Idle standard-cell power is 12.60% of full load, against the limit of 15%.

Four-state run
--------------

``tb/xprop_tb.sv`` runs the RTL in the simulator's four states, so every
register starts unknown. The clocks run at the grade's periods throughout
(clk_dp 888.889 ps and clk_obs 1777.778 ps, or 813.802 and 1627.604 ps in
G1228, scan_clk 10 ns) with test_mode and scan_en
low. The run applies the resets as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Resets
     - Traffic
   * - 1
     - both fall from X at the start, rst_dp_n released after 20 ns, rst_obs_n seven cycles later
     - none
   * - 2
     - rst_dp_n alone for 20 ns
     - samples, with a STATUS read one slot in sixteen
   * - 3
     - rst_obs_n alone for 20 ns
     - as step 2
   * - 4
     - both together for 20 ns, released together
     - as step 2, then none

The valids (``drv_car_tvalid``, ``drv_pk1_tvalid``, ``drv_pk2_tvalid`` and
``sts_tvalid``) are forced low by the asserted reset, so they are checked from
100 ps after the first assertion, which leaves the cells their delay.
``scan_out`` is checked from the fourth clk_dp edge after it. The outputs are
checked at every edge of clk_dp and clk_obs and at every change. An X or Z
fails the run.

Scan shift
----------

``scripts/scan_shift.tcl`` reads the scan description (Scan section), refuses
any line it cannot read, a chain whose positions or length disagree with its
header, header counts that differ from the body and a root gate on a clock
that no capture line names, and writes ``build/checks/scan/scan_tb.sv``. The
testbench reads the flops' QN and the lockup latches' Q by their instance
names in the final netlist, so every chain, position and inversion of the
description is compared with the netlist.

The testbench holds test_mode high, runs clk_dp and clk_obs throughout and
scan_clk at the period of the shift line. After 20 ns of reset and 20 ns for
the controllers' select registers to take the scan side, it shifts the longest
chain's length plus 128 bits into every chain at once. The bits come from one
maximal-length sequence of degree 15, in a separate stretch for each chain.
Data changes while scan_clk is low.

.. list-table::
   :header-rows: 1

   * - Comparison
     - When
     - Expected
   * - QN of every scan flop and Q of every lockup latch
     - after each of the 32 rising edges that follow the filling of the longest chain, 0.5 ns before the next rising edge
     - as the Scan section derives it from the position and inversion
   * - ``scan_out``
     - 0.5 ns before each falling edge, once the chain is full
     - bit *k* - *L* + 1 after rising edge *k*, inverted when the chain's output inversion is 1
   * - pulses at every root gate that holds scan flops
     - in one capture per capture line, with scan_en low for two cycles more than the tester rule and the shift gap after its rise
     - ``pulses`` at the captured domain's gates, the first on rising edge ``first_edge``, and none at the others
   * - QN of every flop outside the captured domain
     - after each capture
     - unchanged

A swapped pair of flops can match in one comparison, but not in all 32,
because each flop holds a different 32-bit stretch of the sequence. scan_en
falls at least 5 ps away from the edges of the captured clock, since the
zero-delay select register would race there.

A mismatch, an unknown bit, a capture with other pulses than the description
gives, a changed flop outside the captured domain, or fewer comparisons than
the description implies fails the check. With the description of the last
layout it compared 2,071 ``scan_out`` bits and 671,680 flop and latch values,
and made 21,003 capture checks, all passing. A copy with two neighbouring
flops swapped failed with 36 mismatches, and a copy that gave the first clk_dp
pulse on rising edge 3 failed at the four clk_dp root gates.

Scan enable timing
------------------

Every sign-off mode holds scan_en constant, so no mode times its buffer tree.
``scripts/scan_enable_timing.tcl`` therefore times scan_en from its port to
every scan enable pin it reaches through buffers and inverters (the SE pins of
the scan flops and of the leaf clock gates), at SS and FF with the SPEF of the
corner and the derates of the constraints. It runs one timer session for each
corner and case below, two at a time, and takes the controllers' sequence and
the tester's gap from the scan description.

.. list-table::
   :header-rows: 1

   * - Case
     - Constraints
     - Launch
     - Capture
   * - capture
     - capture mode with scan_en free
     - scan_en falls at the port at the latest time at which the select register of the captured domain still takes the fall on a given falling edge, which is the register's late clock latency less the early data delay from the port
     - the first capture pulse at each pin, ``first_edge`` rising edges after that falling edge, with the setup uncertainty of the clock
   * - shift
     - shift mode with scan_en free, the root gates' test enables released as in the clock tree check
     - scan_en rises at the tester and reaches the port within the input budget, both counted from the mean scan_clk arrival at the registers
     - the next scan_clk edge, ``first_edge_after_scan_en_rise_ns`` after the rise, with the setup uncertainty of scan_clk

The controllers take scan_en from the same port, so the input budget applies
to both sides of the capture case and drops out of it. The setup time of the
select register is left out, which makes the capture case pessimistic by that
amount. Each pin counts for the domain that clocks it, and every pin must
have its check in both cases. The fall of scan_en is not timed against the
last shift edge before a capture (a hold check at the scan enable pins). Only
the flow's constraint set times that, with the minimum input delay of 0.

The check prints the latest fall and rise of scan_en at any pin, and a margin
for each captured clock and for the shift. It fails on a negative margin, a
pin without a check, a session that stops or runs past ``CHECK_TIMEOUT``
seconds, and an unread result line. ``CHECK_SCAN_EN_BUDGET`` sets the input
budget. Each session leaves its pins, arrivals and margins in
``build/checks/scan_enable/CASE.CORNER.tsv``.

On the last layout scan_en reaches 20,985 scan flops and 426 leaf gates
through 1,047 buffers and inverters. Its only other load is the gate that
feeds both select registers.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - latest fall at a scan enable pin, from the port
     - 1264.9
     - 622.4
   * - latest rise at a scan enable pin, from the port
     - 1250.8
     - 621.9
   * - capture margin, clk_dp
     - 2354.2
     - 2715.3
   * - capture margin, clk_obs
     - 6279.4
     - 6216.5
   * - shift margin, input budget 2000
     - 351.2
     - 1026.6

The shift case binds. Its worst pin at SS (``u_car.low_qi_9[3]$_DFF_P_/SE``)
has 1601.3 ps left after the budget, the uncertainty and its setup time, and
scan_en reaches it 1250.2 ps after the port. With a budget of 2500 ps the
check failed there with a margin of -148.8 ps.

Gate-level models
-----------------

The kit ships simulation models for its RVT cells only, and repeats its
primitives in each file. ``scripts/cell_models.tcl`` writes a copy for the
simulator into ``build/checks/cells`` at run time, with each primitive once
and each cell in the LVT, RVT and SLVT flavours, which differ only in the
name. Register and latch outputs get 20 ps of delay in that copy. The netlist
runs without specify delays, so the clock reaches every sink at the same time,
and without that delay a register deeper in the tree could capture its
neighbour's new value. The macros use the project's own models. The final
netlist is written from the layout by ``scripts/final_netlist.tcl``.
