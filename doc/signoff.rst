Own sign-off checks
===================

The sign-off command judges timing, layout, power and function, but some
targets of the specification are not measured by it: the insertion delay and
skew of the clock trees with the macros and the clock controllers included,
the slew on clock paths, the SLVT share, idle against full-load power, a
four-state run through the resets and a shift through every scan chain. The
project checks these with its own scripts on the final layout. Utilization and
the other floorplan and scan rules belong to the floorplan check.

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
     - ``power_idle_std_mw``, ``power_load_std_mw``, ``power_idle_ratio_pct``
   * - ``check-xprop``
     - ``tb/xprop_tb.sv``
     - no unknown control output after reset
     - ``xprop_checks``, ``xprop_unknown``
   * - ``check-scan``
     - ``scripts/scan_shift.tcl``
     - every bit of every chain arrives at ``scan_out``
     - ``scan_chains``, ``scan_longest_chain``, ``scan_bits_compared``, ``scan_mismatches``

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
   * - ``CHECK_CHAINS``
     - ``build/layout/results/asap7/charleston/base/scan_chains.txt``
     - the chain description written by scan stitching
   * - ``CHECK_WORK``
     - ``build/checks``
     - logs, generated benches and activity files

A parasitics variable may also be ``estimate``, which estimates the wires from
placement, for a layout that is not routed yet. The log then says so, and such
a figure is not a sign-off figure.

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
netlist. Power is then reported at SS with the func constraints and the SS
parasitics. Standard-cell power is the total less the macro group. The check
fails when a run does not pass or prints no window, when an activity file
does not cover its window within 1 ns, when more than 5% of the pins have no
activity, or when the ratio is over 15%.

Four-state run
--------------

``tb/xprop_tb.sv`` runs the RTL in the simulator's four states, so every
register starts unknown. The clocks run at their periods throughout (clk_dp
888.889 ps, clk_obs 1777.778 ps, scan_clk 10 ns) with test_mode and scan_en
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

Scan stitching writes a chain description. Lines that start with ``#`` are
comments. Each chain has a header line, followed by one line for each scan
flop in shift order, from ``scan_in`` to ``scan_out``::

  chain INDEX scan_in[INDEX] scan_out[INDEX] LENGTH LOCKUPS OUTPUT_INVERSION
  POSITION INSTANCE MASTER ROOT_GATE INVERSION

``LENGTH`` counts the scan flops. Lockup latches are counted in ``LOCKUPS``
only, since a latch on the launching clock adds no shift cycle. The scan flops
(SDFH) have only an inverting output, so flop *k* holds ``scan_in`` inverted
*k* times (``INVERSION`` is *k* mod 2) and ``OUTPUT_INVERSION`` is the length
mod 2. ``scripts/scan_shift.tcl`` reads the description, refuses any line it
cannot read and any chain whose positions, length or parities disagree, and
writes ``build/checks/scan/scan_tb.sv``.

The bench holds test_mode and scan_en high and test_capture_sel low, runs
clk_dp and clk_obs at their periods and scan_clk at 10 ns. After 20 ns of reset
and 20 ns for the controllers' select registers to take the scan side, it
shifts 128 pattern bits into every chain at once: a walking one at a
different place in each chain, a group of ones, random bits and zeros. Data
changes on the falling edge of scan_clk and ``scan_out`` is sampled 0.5 ns
before the next rising edge. Bit *b* of a chain of length *L* must appear
after rising edge *b* + *L* - 1, inverted when *L* is odd. A mismatch or an
unknown bit fails the check, and so does a chain of another length than the
description gives, because its bits then arrive on other edges.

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
