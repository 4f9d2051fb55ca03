Speed grade G1228
=================

G1228 is release 1.1's function at clk_dp 813.802 ps and clk_obs 1627.604 ps
(Specification, Speed grades). It is synthesized from release 1.1's patched
sources with the grade's constraints (``constraints/g1228``) and laid out
afresh with the release flow in ``build/g1228``, with every pin taken from
release 1.1's final DEF. The flow's changes for the grade stand in
``flow/g1228.mk``. All layout runs used eight threads; slack figures marked
"flow" are the flow's own at SS for setup and FF for hold, the others are the
sign-off command's.

Plan before closure
-------------------

Run ``g1228-place-1`` is synthesis at the grade's period and placement with
the release flow's settings unchanged: scan flops swapped and stitched, leaf
clock gates, OCV derates and the grade's uncertainty in the constraints.
Synthesis gives 96,543 cells, 21,052 of them registers, and estimates the
clock missed by 99 ps (release 1.1's netlist: 81 ps at 888.9 ps). After
placement and its repair, with ideal clocks, 36 clk_dp endpoints miss
setup, the worst by 16.1 ps, and 273 lie below 30 ps (``make g1228-slack``,
setup at SS, placement estimate). Release 1.0 stood at -54.4 ps at the same
stage of its own run and closed at +36.2 ps, so every class below is in reach
of the flow's repair after the tree. No port path lies below 30 ps: the
budgets leave 389, 339 and 779 ps inside the block, and the port registers
sit at the edges.

.. list-table:: Endpoints below 30 ps after placement, by path class
   :header-rows: 1

   * - Class (start unit to end unit)
     - Endpoints
     - WNS (ps)
     - Negative sum (ps)
     - Fix chosen
   * - gain copy read register to the regression's gain products (``u_copy`` to ``u_regress``)
     - 20
     - -16.1
     - -109.0
     - sizing and SLVT on the few cells of the read-to-product path, by repair after the tree
   * - solver phase decode to the gain copy's read mux (``u_solver`` to ``u_copy``)
     - 28
     - -9.6
     - -42.2
     - buffering of the phase decode's fan-out by repair
   * - CMAC 0 partial products (``u_cmac0``)
     - 55
     - -7.4
     - -41.1
     - SLVT in the partial product adders by repair
   * - odd accumulator read data to the side lanes (``u_acc_odd`` to ``u_side_odd``)
     - 18
     - -5.8
     - -6.1
     - the macros' clock one stage earlier (clock tree plan), which moves the read data by about 20 ps
   * - regression internal, side lanes of the even bank
     - 15
     - -4.9
     - -5.6
     - repair
   * - branch filters (car, pk1, pk2), CMAC 1, segment, divider, lag
     - 139
     - +6.5 to +25.8
     - 0
     - none: above 0, repair holds them

Synthesis stays at the release settings with the grade's period: it already
maps the slow classes for delay, and with SLVT barred from synthesis the
SLVT share is what repair spends, which keeps leakage in the paths that need
it. SLVT stood at 7.3% of cells after placement against the limit of 35%.
Since leakage counts in the idle power, the share and the idle ratio are
measured after every run that changes the threshold-voltage mix (table
below). The RTL stays frozen: no class needs more than sizing and
threshold-voltage changes, so no retiming patch was written. The one flow
change for setup is a repair target of 15 ps (``SETUP_SLACK_MARGIN``),
because release 1.0's repair stopped at 0 ps in the flow and left sign-off's
worst paths spread over several units.

Clock tree plan
---------------

Release 1.1's own clock-tree check read at SS (sign-off parasitics):

.. list-table:: Release 1.1 at SS
   :header-rows: 1

   * - Domain
     - Insertion (ps)
     - Margin to 350 ps
     - Latest sinks
   * - clk_dp
     - 327.1
     - 22.9
     - the five clk_dp macro clock pins (319.8 to 327.1 ps)
   * - clk_obs
     - 194.3
     - 155.7
     - observation capture registers
   * - scan_clk
     - 348.8
     - 1.2
     - a lockup latch behind the clk_obs controller (348.8 ps); the clk_dp macros at 338.6 ps

scan_clk runs from its pin in the middle of the north edge to both
controllers' muxes. The tree builder takes that net as a tree of its own with
two sinks and gives it two stages to the clk_dp mux beside the pin (44 ps at
SS) and six stages to the clk_obs mux at the south edge (166 ps). The clk_obs
side of scan_clk therefore lands wherever those six stages happen to put it,
and in release 1.1 its latest sink was 1.2 ps inside the limit. On the clk_dp
side, the macros set the insertion: each macro clock pin has its own buffer
hung at the registers' median depth, and that buffer's load puts the macros
at the end of the domain.

The grade's tree is planned for at least 15 ps of margin on every domain at
SS:

* scan_clk reaches the controllers through a chain of its own
  (``flow/scan_clock.tcl``, ``SCAN_CLOCK_CHAIN``): buffers evenly spaced on the
  line from the pin to the clk_obs mux, the first of which also drives the
  clk_dp mux. The chain's length places the clk_obs side inside the clk_dp
  side's spread, since the skew limit of 80 ps counts both sides together.
* The macros hang one stage above the median depth (``MACRO_CLOCK_EARLY``),
  which takes about 20 ps off the clk_dp side and gives the macros' read
  paths the same.

Each idea was judged by the flow's clock report after the tree and after
routing (``clock_insertion_final.rpt``, worst sink of each domain at SS with
estimated wires).

.. list-table:: Tree runs, flow report after routing (ps)
   :header-rows: 1

   * - Run
     - Change
     - clk_dp min to max (skew)
     - scan_clk min to max (skew)
     - Verdict
   * - ``g1228-1``
     - release flow
     - 275.0 to 330.5 (55.5)
     - 289.6 to 345.1 (55.5)
     - as release 1.1
   * - ``g1228-2``
     - two-buffer chain
     - 273.3 to 334.4 (61.2)
     - 229.2 to 343.0 (113.8)
     - clk_obs side 60 ps too early, skew over 80
   * - ``g1228-3``
     - seven-buffer chain, macros one stage earlier
     - 253.7 to 319.9 (66.2)
     - 257.7 to 347.1 (89.4)
     - clk_obs side too late
   * - ``g1228-4``
     - five-buffer chain, macros one stage earlier
     - 253.9 to 318.4 (64.5)
     - 258.9 to 323.5 (64.6)
     - kept

The own clock-tree check on the final layout (run ``g1228-5``, the sign-off
command's extraction, ``make g1228-checks``) reads:

.. list-table:: G1228 at SS (FF in brackets)
   :header-rows: 1

   * - Domain
     - Sinks, earliest to latest (ps)
     - Insertion (ps)
     - Margin to 350 ps
     - Skew (ps)
   * - clk_dp
     - 254.1 to 318.5
     - 318.5 (207.7)
     - 31.5
     - 64.4 (47.2)
   * - clk_obs
     - 176.3 to 197.0
     - 197.0 (120.4)
     - 153.0
     - 20.7 (10.8)
   * - scan_clk
     - 258.8 to 328.2; behind the clk_dp controller 258.8 to 323.2, behind the clk_obs controller 290.9 to 328.2
     - 328.2 (211.2)
     - 21.8
     - 69.4 (47.3)

Every domain keeps more than the planned 15 ps of insertion margin. The skew
rose against release 1.1 (clk_dp from 47.7 to 64.4 ps, scan_clk from 57.9 to
69.4 ps) because the macros now come earlier than the registers; it stays
inside 80 ps with 10.6 ps to spare on scan_clk.

Closure runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold, flow (ps)
     - Setup / hold, sign-off (ps)
     - SLVT
     - Routing violations
   * - ``g1228-1``
     - release flow at the grade's clocks
     - +5.2 / +7.1
     - +21.0 / +3.8 (func SS / shift FF)
     - 12.39%
     - 0
   * - ``g1228-2``
     - repair to 15 ps, two-buffer scan_clk chain
     - +17.5 / +9.7
     -
     -
     - 0
   * - ``g1228-3``
     - seven-buffer chain, macros one stage earlier
     - +17.3 / +7.0
     -
     -
     - 0
   * - ``g1228-4``
     - five-buffer chain
     - +18.4 / +7.6
     -
     - 13.65%
     - 0

Run ``g1228-1`` already met setup and hold at sign-off (``--only
frozen,slack,clocks,electrical,sdc``: 5 checks passed, [frozen] 4 of 4),
which confirmed that the grade needs no RTL change. The later runs bought
margin: setup from the repair target, and insertion from the tree plan.

Path classes after closure
--------------------------

The same report on the final layout (``g1228-5``) with the sign-off
command's extraction, at SS in func mode, finds no endpoint below 30 ps and
150 below 50 ps. The classes of the placed run all cleared; the worst of
them, the gain copy into the regression, stands at +48.0 ps.

.. list-table:: Endpoints below 50 ps after closure, by path class
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS (ps)
   * - even accumulator read data to the side lanes
     - 3
     - +34.7
   * - peak 2 fractional-delay filter
     - 36
     - +36.0
   * - odd accumulator read data to the side lanes
     - 6
     - +37.1
   * - lag search to the divider
     - 2
     - +37.3
   * - peak 1 fractional-delay filter
     - 43
     - +38.0
   * - CMAC 1 and CMAC 0 partial products
     - 20
     - +40.6, +41.0
   * - carrier branch, regression, segment
     - 24
     - +40.7 to +42.5
   * - gain copy to the regression (worst class after placement)
     - 3
     - +48.0

Threshold-voltage mix and idle power
------------------------------------

SLVT share from the own check on each run's final DEF (logic cells, taps and
fill left out), and idle over full-load standard-cell power from the own power
check at 813.802 ps on the sign-off's parasitics of that layout.

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT
     - Idle / full load (mW)
     - Idle ratio
   * - ``g1228-place-1`` (placed)
     - 7.34%
     - not measured (no routed layout)
     -
   * - ``g1228-1``
     - 12.39%
     - 3.82 / 31.07, leakage 2.69
     - 12.30%
   * - ``g1228-2``
     - not measured: the run's layout was replaced by the next run before it was read
     -
     -
   * - ``g1228-3``
     - 14.28%
     - not measured (no extraction of this layout)
     -
   * - ``g1228-4``, ``g1228-5``
     - 13.65%
     - 3.91 / 31.28, leakage 2.74
     - 12.50%

Release 1.1 stood at 8.31% SLVT and an idle ratio of 12.37% at 888.9 ps.
Repair at the grade's period spends SLVT mostly on active datapath cells, and
at the shorter period the full-load power rises with the clock, so the ratio
of run ``g1228-1`` came out slightly lower than release 1.1's although its
leakage rose from 2.31 to 2.66 mW at full load. The final run's 1.3 points of
SLVT more than ``g1228-1`` added 0.06 mW of leakage and took the ratio to
12.50%, 2.5 points inside the limit.

Run ``g1228-5`` is ``g1228-4`` with the scan clock chain's buffers renamed
apart from their nets (``scan_clk_buf_N``): the first full sign-off of
``g1228-4`` stopped its equivalence, structure, crossings, frozen, gate-level
and power checks at the netlist reader, which refuses an instance and a net of
the same name. The two DEFs are the same but for that name.

Sign-off
--------

The release run signoff-7 (runs/release.rst) rebuilt run ``g1228-5``'s
layout from a clean checkout, byte for byte in its DEF, and ended in SIGNOFF
PASS for the grade with 30 checks passed: setup +36.3 ps (func SS, the peak 2
fractional-delay filter), hold +5.6 ps (shift FF, ``obs_tdata[32]`` into the
observation capture) and +11.0 ps (func FF), drop 1.55% on VDD and 2.49% on
VSS, 0 routing violations, DRC and LVS passed. Its [frozen] table found 0
changes to ports, pins, pin order and outline against release 1.1's final
DEF, and it counted, for the record, 7,978 cells added, 8,246 removed, 67,143
resized and 100,868 moved against that DEF, as a layout made afresh does.
The worst path of each mode and corner is in the release record.

.. image:: g1228_layout.png
   :width: 480
