Constraints
-----------

Charleston-DSE is signed off in three modes (func, shift and capture), each
with its own constraint set, and the layout flow uses a fourth set in which the
test pins are free. Times are in ps and loads in fF, the units of the ASAP7
libraries. A mode file sources the shared files by their path from the
repository root, where sign-off and the flow run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read in
   * - ``constraints/clocks.sdc``
     - clk_dp and clk_obs, their uncertainty, on-chip variation
     - every mode, flow
   * - ``constraints/ports.sdc``
     - drivers and loads of every port
     - every mode, flow
   * - ``constraints/interfaces.sdc``
     - functional port budgets on clk_dp and clk_obs
     - func, capture, flow
   * - ``constraints/scan.sdc``
     - scan_clk and the budgets of ``scan_in`` and ``scan_out``
     - shift, flow
   * - ``constraints/crossings.sdc``
     - crossings between clk_dp and clk_obs, resets, ``test_capture_sel``
     - every mode, flow
   * - ``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the mode's case analysis and its own exceptions
     - sign-off
   * - ``constraints/flow.sdc``
     - clock relationships with the test pins free
     - layout

Clocks
~~~~~~

Each clock is created on its port and named after it. The clocks propagate
through the clock controllers' mux and root gates, so no generated clock is
declared. scan_clk exists only where shift paths are timed.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, 1.125 GHz grade
     - Period, G1228
     - Setup uncertainty
     - Hold uncertainty
     - Sets
   * - clk_dp
     - 888.889
     - 813.802
     - 27 (G1228: 25)
     - 8
     - every mode, flow
   * - clk_obs
     - 1777.778
     - 1627.604
     - 53 (G1228: 49)
     - 8
     - every mode, flow
   * - scan_clk
     - 10000
     - 10000
     - 300
     - 8
     - shift, flow

The periods and setup uncertainties of clk_dp and clk_obs are variables that
``constraints/periods.sdc`` sets for the 1.125 GHz grade. G1228's mode files
in ``constraints/g1228/`` set them from ``constraints/g1228/periods.sdc``
first and then source the shared mode files, so that both grades have the
same constraints apart from these four figures. Every bound below that is
written as one period follows the grade.

On-chip variation is a derate of 5% early and late on every cell and net
delay. The four memory macros have a typical Liberty view only, so their
cell delays are derated by 10% early and late and their setup checks by 10%
late. Every slack that rests on a macro's arcs is therefore an estimate.

Modes
~~~~~

A mode is set by case analysis on ``test_mode`` and ``scan_en`` and on the
output of each controller's select register (``u_occ_dp.u_select`` and
``u_occ_obs.u_select``, pin Q). The register loads ``test_mode & scan_en`` on
every falling edge of its raw clock, so it holds one value through a mode,
but a timer does not carry a constant through a register. The
constraints find the two registers by instance name and stop with an error
unless exactly two match.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - select Q
     - Clocks at the registers
     - Data ports timed against
   * - func
     - 0
     - 0
     - 0
     - clk_dp, clk_obs
     - clk_dp, clk_obs
   * - shift
     - 1
     - 1
     - 1
     - scan_clk (clk_dp and clk_obs reach only the controllers' own flops)
     - scan_clk
   * - capture
     - 1
     - 0
     - 0
     - clk_dp, clk_obs through the root gates
     - clk_dp, clk_obs

``test_capture_sel`` is left free in capture mode, so both domains are timed
through their root gates in one set. While the chip shifts, the neighbouring
blocks shift too, so in shift mode every data port is timed against scan_clk
with the tester's budget below.

Ports
~~~~~

Every input, clocks included, is driven by BUFx4_ASAP7_75t_R. Port delays
count from the mean clock arrival at the registers of the port's domain, as
the sign-off helper ``at_mean_arrival`` gives it, so a budget leaves out the
insertion delay of the tree. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock (func, capture)
     - Input delay
     - Output delay
     - Load
     - Shift mode
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``
     - west
     - clk_dp
     - 400
     -
     -
     - 2000 on scan_clk
   * - ``sts_tdata``, ``sts_tvalid``
     - west
     - clk_dp
     -
     - 400
     - 10
     - 2000 on scan_clk
   * - ``drv_*_tdata``, ``drv_*_tvalid``
     - east
     - clk_dp
     -
     - 450
     - 20
     - 2000 on scan_clk
   * - ``obs_tdata``, ``obs_tvalid``
     - south
     - clk_obs
     - 800
     -
     -
     - 2000 on scan_clk
   * - ``scan_in``
     - north
     - none
     - case analysis 0
     -
     -
     - 2000 on scan_clk
   * - ``scan_out``
     - north
     - none
     -
     - bounded, see Exceptions
     - 10
     - 2000 on scan_clk
   * - ``rst_dp_n``, ``rst_obs_n``, ``test_capture_sel``
     - north
     - none
     - bounded, see Exceptions
     -
     -
     - bounded
   * - ``test_mode``, ``scan_en``
     - north
     - none
     - case analysis
     -
     -
     - case analysis

Budgets
~~~~~~~

A path between two clk_dp registers has the period less the setup uncertainty,
888.889 - 27 = 861.9 ps in the 1.125 GHz grade and 813.802 - 25 = 788.8 ps in
G1228. With the 5% late derate this leaves about 821 and 751 ps of delay,
counted before the derate, for clock-to-output, logic and setup. The port
budgets are the same in both grades and leave the following to the logic
inside the block, before derates.

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation, 1.125 GHz grade
     - Time left
     - Time left, G1228
   * - west input to its first register
     - 888.889 - 400 - 27
     - 461.9
     - 388.8
   * - last register to a west output
     - 888.889 - 400 - 27
     - 461.9
     - 388.8
   * - last register to an east output
     - 888.889 - 450 - 27
     - 411.9
     - 338.8
   * - south input to its first register
     - 1777.778 - 800 - 53
     - 924.8
     - 778.6
   * - ``scan_in`` to the first scan flop, last scan flop to ``scan_out``
     - 10000 - 2000 - 300
     - 7700
     - 7700

The scan budget of 2000 on each side gives the tester a strobe window of a
fifth of the period for its own pin timing and the chip's scan wiring, and
still leaves over three quarters of the period for a path that holds only a
buffer tree. A tighter budget would buy nothing, since no scan path comes
near it.

Exceptions
~~~~~~~~~~

Each exception carries its reason as a comment in the file. No false path
covers a whole clock, and every path between unrelated clocks keeps a bound.

.. list-table::
   :header-rows: 1

   * - Exception
     - Sets
     - Reason
   * - case analysis on ``test_mode``, ``scan_en`` and the select registers' Q
     - func, shift, capture
     - defines the mode, as in the Modes table
   * - ``set_max_delay`` of one clk_dp period ``-ignore_clock_latency`` between clk_dp and clk_obs, both ways, and no hold check
     - every set
     - The clocks are asynchronous. Every path between them ends at a two-stage synchronizer or carries data that is held until a synchronized toggle has passed.
   * - ``set_max_delay`` of one clk_dp period from ``rst_dp_n`` and one clk_obs period from ``rst_obs_n``, no hold check
     - every set
     - The resets are asserted asynchronously and released through their synchronizers, whose asynchronous pins are the only loads.
   * - ``set_max_delay`` of one clk_dp period from ``test_capture_sel``, no hold check
     - every set
     - The pin changes only while scan_en is high and is static while the controllers read it.
   * - false path from the clock pin of the clk_dp reset synchronizer's second stage to ``drv_*_tvalid`` and ``sts_tvalid``
     - every set
     - The valids are cleared by the asynchronous copy of the clk_dp reset. Its release comes from the second stage while the valid registers are still clear (assertion ``valid_clear_at_release`` in dse_branch and dse_ingress), so the path has no timing meaning.
   * - case analysis 0 on ``scan_in``
     - func, capture
     - Outside shift the chain inputs reach only the scan flops' SI pins, which scan_en deselects, and the tester holds them low.
   * - ``set_max_delay`` of one clk_dp period ``-ignore_clock_latency`` to ``scan_out``
     - func, capture
     - Outside shift each ``scan_out`` shows the last flop of its chain, which nothing outside reads.
   * - ``set_max_delay`` of one period of clk_dp or clk_obs from that clock to scan_clk, no hold check
     - shift
     - The pulse enables launched by the raw clocks reach root gates that scan_clk drives in this mode, and those gates are held open by their test enable.
   * - ``set_clock_groups -physically_exclusive`` of clk_dp and of clk_obs against scan_clk
     - flow
     - The fast clocks and scan_clk meet only at the controllers' muxes, whose select register holds one side for a whole mode.
   * - ``set_max_delay`` of one clk_dp period from ``test_mode``, no hold check
     - flow
     - The pin is set before a test and held through it, so it is static while any clock runs.

The crossing bound of one clk_dp period is shorter than the clk_obs period.
A held word such as the observation delay therefore settles before the first
clk_obs edge at which the synchronized request can be seen, and the bits of
one crossing word arrive within one period of the faster clock. The bounds on
the resets and on ``test_capture_sel`` keep their nets short and inside the
20 ns minimum reset and the scan_en low time of the tester rules (Clocking
section). The reset pin bound and the crossing bound together also limit how
late the other domain sees a reset, which sets the edge at which each
handshake toggle is cleared (Clocking section, Handshake crossings). A longer
bound on either would need a later clear and a longer minimum reset.

Layout
~~~~~~

The flow times one set, ``constraints/flow.sdc``, with ``test_mode`` and
``scan_en`` free, so that shift paths get hold repair and each register sees
both its fast clock and scan_clk through the controller's mux. The two kinds
of clock are declared physically exclusive. ``scan_en`` switches with the
tester's clock and has the scan budget of 2000 on scan_clk. Synthesis writes
a copy of this set with the shared files written into it, for tools that read
a single file. Hold in shift mode is signed off by case analysis in the shift
set, as the Test section of the specification states.
