Compact outline
===============

The compact outline is release 1.1's function, netlist and clocks at 1.125 GHz
in a 1.5:1 die of at most 35,960 um2 (Specification, Compact outline). It is
laid out afresh from release 1.1's synthesis (``build/mute/synth``) with the
release constraints, in ``build/compact``, with the flow changes of
``flow/compact.mk`` and the derivative's own floorplan scripts
(``flow/compact_geometry.tcl``, ``compact_macros.tcl``, ``compact_pins.tcl``,
``compact_fronts.tcl``). This record was written before closure, from the
floorplan study below, and then extended run by run. Slack figures marked
"flow" are the flow's own at SS for setup and FF for hold; the others are
the sign-off command's.

Counting first: release 1.1
---------------------------

Release 1.1's layout is release 1.0's with the MUTE ECO, so its global route
is release 1.0's (``route.guide`` of the release flow; the ECO rerouted 395
nets on the final database). ``scripts/column_crossings.py`` reads the guide
and the DEF and counts the nets with a horizontal guide box that runs from
west of the table column (x 54.08 to 64.60 um, halos included) to east of
it, binned by height, and charges each to the units of the cells it joins.

.. list-table:: Release 1.1: nets across the table column (182 in all, 106 over a table)
   :header-rows: 1

   * - Height
     - Nets
     - Mostly
   * - below the column (y 0 to 49.7, over the observation pins)
     - 31
     - solver 19, repair buffers 7
   * - over the peak 2 table
     - 65
     - solver 54 (regressor logic and gain copy)
   * - gap above it
     - 39
     - solver 21, ports 13
   * - over the peak 1 table
     - 38
     - ports 8, solver with the branches 9, capture 4
   * - gap above it
     - 6
     - solver 3
   * - over the carrier table
     - 3
     - ports 2

The solver's gain copy (9,705 cells, 2,773 um2, ``u_solver.u_copy``) fills
the strip west of the column (its cells' centroid at x = 27 um) and part of
the regressor logic (3,037 of 10,201 cells) lies there too, while the rest of
the solver, every branch, the ingress and the segment finder lie east of it.
The final global route of release 1.1 has no overflow; its router needed five
extra passes (3 overflowing edges before the last).

The area budget of the compact core at n = 286 (34,948 um2), from the placed
database of the study's first run (``scripts/area_budget.tcl``):

.. list-table::
   :header-rows: 1

   * - Item
     - um2
     - Share of the core
   * - macros (eight)
     - 5,078.5
     - 14.5%
   * - halos (1.08 um)
     - 926.9
     - 2.7%
   * - hard blockages (pin strips, narrow gaps)
     - 807.9
     - 2.3%
   * - rows
     - 28,438.2
     - 81.4%
   * - cells at placement (101,796, taps aside)
     - 16,548.1
     -
   * - taps
     - 123.3
     -
   * - utilization (cells, taps and macros over the core)
     - 62.2%
     -
   * - density over the rows
     - 58.6%
     -

Release 1.1 had 47.7% over its rows at the same stage, so the derivative has
about a fifth less free space for repair, the tree and routing.

Pins: every port keeps its edge and its place in the order along that edge
(``flow/compact_pins.tcl``). The north edge (39 pins: clk_dp, resets, test
pins and the 32 scan pins) moves with the edge's middle, 10.1 um west at n =
286 and 10.5 um at n = 285, with the release's spacing. The south edge keeps
the 65 observation pins at the release's spacing (0.096 to 0.192 um apart,
6.2 um in all) and clk_obs in the middle. On the east edge each branch has a
third of the height above the southern band, 34.4 um against the release's
38.9 um: the peak branches' 29 drive pins are spread over it at 1.22 um
(release 1.1: 1.38 and 1.27 um), and the carrier's keep their 9.9 um at the
release's spacing. The west edge keeps the 44 sample pins at the release's
0.096 um pitch (4.1 um) and spreads the 9 status pins over their stretch.
Every stretch holds its pins at two tracks or more.

Bumps: the VDD column at x = 225 um has its pad past the east edge (by 1.3
um at n = 286, 2.2 um at n = 285), so the derivative has 12 VDD bumps (x =
25 to 175 um) and 12 VSS bumps (x = 50 to 200 um) by the integration notes'
rule.

Floorplan study
---------------

Every arrangement ran release 1.1's netlist and the flow of ``flow/compact.mk`` to
global and detailed routing, four threads each, three at a time, in
``build/compact_study/NAME`` (``make compact-route COMPACT_DIR=...
MACRO_ARRANGEMENT=...``). Each was judged by the final congestion report of
the global route (overflowing tracks; ``scripts/congestion_map.py`` maps the
edges and names the nearest macro), the crossing count, the placed slack by
unit (``make compact-slack``) and, where the arrangement moved macros against
the bumps, the placed design's drop (``make compact-ir``: cells at a flat
toggle rate, macros at the power the sign-off analysis gives them, 6.6 mW a
table, 4.0 mW an observation memory, 4.9 mW the reference memory, 6.0 mW an
accumulator). The drop's worst cell at placement is a clk_dp root gate that
drives its whole branch before the tree is built (13 to 25%), so the macros'
figures are the ones compared.

Studies 4 to 13 and run compact-1 ran on a netlist that lacked MUTE: two
study layouts started at once had both rewritten the patched sources while
one of them synthesized, so synthesis read a copy without the patch (206
cells fewer; release 1.1's function less the MUTE register). The sign-off's
gate-level bench of compact-1 found it (the MUTE reads and mutes failed on
both netlists). The copy and its synthesis now hold a lock
(``MUTE_LOCK`` in the Makefile), the netlist was synthesized again (the same
file as release 1.1's in run signoff-7), and every run from compact-2 on,
and studies 1 to 3, used it. The study's comparisons stand, since all its
arrangements of one kind ran the same netlist and the missing cells are
0.2% of the design, but its figures for studies 4 to 13 are those of the
smaller netlist.

.. list-table:: Arrangements at n = 286
   :header-rows: 1

   * - Run
     - Arrangement
     - Overflow (tracks)
     - Crossing nets (over a table)
     - Placed setup WNS, flow (ps)
     - Worst macro drop VDD / VSS
     - Verdict
   * - study-1
     - ``column``: the release's arrangement on this core (column a quarter in)
     - 6 (ref/obs channel 4, even accumulator's front 2)
     - 256 (148)
     - +8.5
     - 1.45% / 1.91%
     - crossings up by 41%; routes by a few edges (study-7)
   * - study-2
     - ``west_column``: tables flush with the west edge on the reference memory; accumulators west of x = 183.25 um (no VDD bump east of it)
     - 85 (above the 39 um MAC channel)
     - 0
     - -35.7
     - 2.03% / 3.44% (tables)
     - MAC channel too narrow; tables 45 um from the nearest VSS bump
   * - study-3
     - ``south_row``: all eight macros along the south edge, tables at its east end
     - 190 (in the 14 um MAC channel)
     - 0
     - -15.0
     - not run
     - rejected: the row leaves no MAC channel
   * - study-4
     - ``west_column`` with the odd accumulator flush east
     - 11 (MAC area)
     - 0
     - -39.3
     - as study-2 for the tables
     - routes nearly; fails the drop at the tables
   * - study-5
     - ``column_held``: study-1 with the gain copy held east of the column by a region
     - 149 (over the peak 2 table and the even accumulator's front)
     - 363 (208)
     - -36.5
     - not run
     - the regressor logic moved west instead
   * - study-6
     - ``column_regress_west``: study-1 with the regressor logic held west
     - 55 (over the peak 2 table)
     - 339 (206)
     - -1.3
     - not run
     - worse
   * - study-7
     - study-1 with 16 um channels
     - 52 (over the peak 2 table)
     - 287 (183)
     - -1.7
     - not run
     - study-1's 6 edges were luck: a small change overflows over the tables
   * - study-8
     - ``bump_column``: the column's pin edge at 42.0 um (between the VDD and VSS pads)
     - 10 (MAC area)
     - 544 (260)
     - -54.3
     - not run
     - a narrower west strip gathers more crossings
   * - study-9
     - ``bump_column`` at 33.6 um
     - 10 (MAC area)
     - 322 (218)
     - -41.4
     - not run
     - as study-8
   * - study-10
     - ``memory_column``: capture memories in a column along the west edge, table column across their channel, pin edge 42.4 um
     - 7 (MAC channel's mouth)
     - 169 (87)
     - -65.2
     - 1.28% / 2.33% (observation memories)
     - the column's overflow is gone; the MAC area remains
   * - study-11
     - study-10 with a density cap of 55% over the MAC channel's mouth
     - 13 (west of the carrier table, x 20 to 40 um)
     - not counted
     - -20.8
     - as study-10
     - the MAC area cleared; logic in the strip above the memories crosses the carrier table
   * - study-12
     - study-11 with the strip west of the tables above the memories held to 30% at global placement
     - 0
     - 247 (119)
     - -56.9
     - as study-10
     - chosen

Three findings decided the arrangement:

* The drop binds the table column's place. The tables draw 6.6 mW each in
  the sign-off's analysis, and flush with the west edge (study-2) they stand
  45 um from the nearest VSS bump column (x = 50 um): 3.44% at placement
  against the 3% limit. Between the VDD pad (x 17 to 33 um) and the VSS pad
  (x 42 to 58 um) both rails are near. The odd accumulator flush with the
  east edge reads 1.27% on VDD with no VDD bump over it (study-1), so it may
  stay there, and the MAC channel keeps its width.
* Logic that the placer may put west of the column crosses it, whatever the
  column's place (studies 1, 8 and 9: 256 to 544 crossings), and holding one
  unit to one side pushes its partner to the other (studies 5 and 6). Only an
  arrangement that leaves no free strip west of the tables removes most of
  them: study-2 removes all, but fails the drop; study-10 fills the strip
  with the capture memories, whose own logic and the regressor logic that
  reads them cross through the gaps between the tables.
* With the column's crossings settled, the MAC channel between the
  accumulators binds (studies 2, 4, 8 to 10): the side lanes, the CMACs and
  the solver's control meet above its mouth. A density cap there at global
  placement clears it, as the release's half-density fronts did at the
  accumulators' pins.

Arrangement chosen (study-12, ``MACRO_ARRANGEMENT = memory_column``): the
reference memory in the south-west corner and the two observation memories
above it, all flush with the west edge with their pins east; across a 16.2 um
channel the three tables, pins east, pin edge at x = 42.4 um, spread over the
height with equal gaps of 17.1 um (peak 2 lowest); the even accumulator east
of the column with its pins east, the odd one flush with the east edge with
its pins west (group 169.9 um wide). The observation pins stand on the south
edge below the memories' channel, the west pins above the memories. Crossing
nets fall from 256 (148 over a table) in the release's arrangement on this
core to 247 (119) in study-12, and to 187 (103) in the final layout at n =
283 (run compact-4), about release 1.1's 182 (106) in 17% less area; 71 of
them use the gaps between the tables.

Outline and last settings
-------------------------

The chosen arrangement was then run on the corrected netlist and at smaller
outlines. Overflow is the final global route's, in tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - n, die (um)
     - Settings
     - Overflow
     - Where
     - Placed / global-route setup, flow (ps)
   * - study-13
     - 285, 230.850 x 153.900
     - study-12's (netlist without MUTE)
     - 2
     - MAC channel (x 100 to 140, y 20 to 40)
     - -5.4 / +13.2
   * - compact-1
     - 286
     - study-12's, eight threads, routed and signed off (netlist without MUTE)
     - 0
     -
     - -56.9 / +12.8
   * - compact-2
     - 286
     - study-12's on the corrected netlist
     - 1
     - at x = 110 um, y = 30 um: the end of the even accumulator's half-density front
     - -31.2 / +13.0
   * - study-14
     - 285
     - as compact-2
     - 7
     - MAC channel
     -
   * - study-15
     - 286
     - the MAC cap extended down to the core's edge over the whole channel
     - 2
     - above the cap (x 120 to 140, y 60 to 100)
     - -37.9 / +14.0
   * - study-16
     - 285
     - as study-15
     - 4
     - beside the odd accumulator's front
     - -43.4 / +12.5
   * - study-17
     - 286
     - compact-2 with both accumulators' fronts 5.4 um longer (``FRONT_EXTRA_UM``)
     - 0
     -
     - -5.3 / +10.5
   * - study-18
     - 285
     - as study-17
     - 0
     -
     - -41.9 / +10.6
   * - study-19
     - 284, 230.040 x 153.360
     - as study-17
     - 6
     -
     - -35.3 / +12.8
   * - study-20
     - 282, 228.420 x 152.280
     - as study-17
     - 1
     -
     - -23.9 / +23.0
   * - study-21
     - 283, 229.230 x 152.820
     - as study-17
     - 0
     -
     - -35.4 / +12.0

At the compact outline's density the even accumulator's 523 pins fan out
into wires that meet those crossing over the accumulator on M6, the only
horizontal layer above its obstruction; the release's front of 10.8 um at
half density ended where they met (compact-2). Fronts of 16.2 um cleared it.
With them n = 286, 285 and 283 route without overflow and n = 284 and 282
do not: near this density the last one to six edges come and go with the
placement, so the count is not monotonic in n. The smallest n whose global
route has no overflow is 283, and the outline is fixed there: 229.230 x
152.820 um, 35,031 um2, 17.2% less than release 1.1's 42,306 um2, with the
core at (1.080, 1.080) to (228.150, 151.740), 34,210 um2. No n below 282 was
tried. The bumps are the same twelve of each rail, since the VDD column at x
= 225 um has its pad past the east edge at every n tried.
Run compact-3 laid out and routed n = 285 before study-21 had ended; it was
stopped during its sign-off and its figures are not used. Detailed routing
of the derivative starts from this outline (run compact-4).

Closure
-------

Run compact-4 is the derivative's layout at n = 283 with the settings of
``flow/compact.mk`` and release 1.1's netlist: the release flow (repair to 0
ps setup and 4 ps hold after the tree, the ECO round for hold on the routed
database at 7 ps) with G1228's scan_clk chain. It started detailed routing on
a global route with no overflow and ended with no router violation.

Path classes after placement (``make compact-slack``, setup at SS, placement
estimate): 98 endpoints below 30 ps, 85 of them negative, all inside the
branches' gain multipliers and one CMAC:

.. list-table::
   :header-rows: 1

   * - Class (start unit to end unit)
     - Endpoints below 30 ps
     - WNS (ps)
     - Negative sum (ps)
   * - carrier gain apply (``u_car`` to ``u_car``)
     - 50
     - -35.4
     - -240.8
   * - peak 2 gain apply (``u_pk2`` to ``u_pk2``)
     - 34
     - -15.3
     - -29.2
   * - CMAC 0 product (``u_cmac0``)
     - 1
     - -11.7
     - -11.7
   * - peak 1 gain apply, solver to CMAC 0
     - 13
     - +8.4 and +18.2
     - 0

No class crosses the table column or a macro; they are the classes that
release 1.0 and G1228 met at the same stage, and the flow's repair after the
tree closes them. The detours of the denser placement are paid from the
release flow's margin (C-2): release 1.1 signed off at +36.2 ps, the
derivative at +24.3 ps, so G1228's synthesis and repair settings were not
needed and the threshold-voltage mix is the release flow's.

.. list-table:: Runs that changed the threshold-voltage mix
   :header-rows: 1

   * - Run
     - SLVT share of cells
     - Idle over full-load standard-cell power
   * - compact-1 (netlist without MUTE)
     - 8.81%
     - not measured (its power run was stopped when the netlist was found wrong)
   * - compact-4
     - 8.60%
     - 12.56% (3.55 of 28.24 mW)

Runs compact-2 and compact-3 were not signed off or checked; the study runs
were judged at global route only.

Flow figures of compact-4 (setup at SS, hold at FF, over all clocks):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow, router violations
   * - placement (ideal clocks)
     - -35.4
     - -12.0
     -
   * - global route and repair
     - +12.0
     - +7.6
     - 0 tracks
   * - detailed route, fill
     - +17.9
     - +8.2
     - 0 violations
   * - ECO round for hold
     - +17.9
     - +11.3 (clk_dp), +7.6 (scan_clk)
     - 0 violations

Sign-off
--------

Development run compact-4's layout (the settings of commit f40a9a4) was
judged twice by the sign-off command on signoff/charleston_compact.toml:
once before its views existed (29 passed; rebuilt and record could not pass
without views and a record row) and once after ``make compact-views`` and
``make compact-views-update``, with ``--record``: SIGNOFF PASS, 30 passed,
none failed, with the figures below, which equal the first run's; its 20
rows of runs/signoff.csv are committed. The own
checks ran on the same layout with the views' extraction (``make
compact-checks COMPACT_PARASITICS=build/compact/views/extraction/parasitics``).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - setup, worst (func and capture, SS)
     - +24.3 ps, u_pk2.g_filter.u_filter.delay[0][1] to u_pk2.g_filter.u_filter.low_i[1][2..]
   * - hold, worst (shift, FF)
     - +6.3 ps, obs_tdata[34] to u_obs_capture.write_data[34]
   * - hold, func and capture (SS / TT / FF)
     - +31.4 / +18.1 / +10.8 ps
   * - setup at TT and FF (func)
     - +194.5 / +273.8 ps, accumulator read data to the even side lanes
   * - static drop
     - VDD 1.52% at clkbuf_macro_7 (42.9, 91.5), beside the peak 1 table; VSS 2.27% at u_obs_ram0 (5.3, 61.8), at the west edge
   * - power (workload, SS, sign-off's estimate)
     - 72.9 mW
   * - frozen (start: release 1.1's final DEF)
     - ports: 0 changes; pin order: 0 changes
   * - goals
     - update 9,504 cycles, latency 18, 1,000 drives per 1,000 cycles, die 35,031 um2 (at most 35,960)
   * - routing, DRC, LVS
     - 0 of 118,779 nets open, 0 violations, 0 shorts, 0 nets above M7; DRC 258 rules, LVS clean
   * - gate-level bench, equivalence, RTL against the layout
     - 24 of 24, pass, pass
   * - rebuilt
     - 16 of 16 (LEF, twelve models, three SDCs)

Worst path of each mode and corner, read from the sign-off run's setup and
hold reports (the release run signoff-8 gave the same paths and slacks)::

    func     SS setup     24.3 ps  u_pk2.g_filter.u_filter.delay[0][1]$_DFF_P_/QN to u_pk2.g_filter.u_filter.low_i[1][21]$_DFF_P_/D
    func     SS hold      31.4 ps  u_segment.envelope_2[3]$_DFF_P_/QN to u_segment.envelope_2[7]$_DFF_P_/D
    func     TT setup    194.5 ps  u_solver.u_acc_even.u_macro to u_solver.u_side_even.lane[2][55]$_DFFE_PP_/D
    func     TT hold      18.1 ps  u_pk2.product_q_11[31]$_DFF_P_/QN to u_pk2.product_q_11[30]$_DFF_P_/D
    func     FF setup    273.8 ps  u_solver.u_acc_even.u_macro to u_solver.u_side_even.lane[1][47]$_DFFE_PP_/D
    func     FF hold      10.8 ps  u_pk2.product_q_11[31]$_DFF_P_/QN to u_pk2.product_q_11[30]$_DFF_P_/D
    shift    SS setup    633.6 ps  test_capture_sel to u_occ_obs.pulse_enable$_DFF_P_/D
    shift    SS hold      31.4 ps  (as func)
    shift    TT setup    717.7 ps  test_capture_sel to u_occ_obs.pulse_enable$_DFF_P_/D
    shift    TT hold      18.1 ps  (as func)
    shift    FF setup    763.1 ps  u_occ_dp.u_sync.stage2_q$_DFF_P_/QN to u_occ_dp.pulse_hold$_DFF_P_/D
    shift    FF hold       6.3 ps  obs_tdata[34] to u_obs_capture.write_data[34]$_DFF_P_/D
    capture  SS, TT, FF            (as func, setup and hold)

The worst setup path starts at the same filter register as G1228's worst
path (runs/release.rst, signoff-7). The worst hold path is an
observation-data input into the capture registers in shift mode at FF, as in
release 1.1 (obs_tdata[25]) and G1228 (obs_tdata[32]).

Own checks on the same layout, all passed (``own checks: 0 failed``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, with the derivative's outline and 63% target
     - 12 of 12 (utilization 63.6%, chains of 1,314 and 1,315 flops); with release 1.1's final DEF it fails outline, utilization, memory column, table column and chains (doc/floorplan.rst)
   * - clock trees at SS (FF)
     - insertion clk_dp 336.6 (221.0), clk_obs 189.4 (121.3), scan_clk 338.3 (222.9) ps; skew 67.5, 11.2, 67.5 ps
   * - SLVT share
     - 8.60%
   * - four-state run
     - 3,414 checks, no unknown
   * - scan shift, sixteen chains, from the derivative's own scan description
     - 673,312 values and 21,054 capture checks, no mismatch
   * - scan_en against capture and tester timing
     - 483.5 ps in shift at SS, more elsewhere
   * - power, idle over full load (standard cells)
     - 12.56% (3.55 and 28.24 mW; macros at the requirements' figures 16.1 mW)
   * - routed clock controllers, shortest fast phase
     - 48.5% (SS), 49.3% (FF); the faulty copy fails at both

The insertion margin is 13.4 ps on clk_dp and 11.7 ps on scan_clk at SS,
short of the 15 ps that the plan asked for, though inside the 350 ps limit:
the observation memories, which this arrangement puts at the west edge, are
the latest clk_dp sinks (336.6 and 333.5 ps against 308 ps for the latest
register), 110 um west and 60 to 110 um south of the clk_dp pin. G1228's
setting that hangs the macros one stage higher in the tree
(``MACRO_CLOCK_EARLY``) took about 20 ps off the same kind of sink there. It
was not applied here: it changes the tree after placement and so the global
route, whose overflow sits at zero by a few tracks (Outline and last
settings), and a changed layout could not be signed off again before the
release run. It stays open.

``make compact-views-check`` on the same build: 164 port figures of the late
and early models within 2.0 ps of flat timing (tolerance 5 ps), pins equal
to the RTL's ports.

Memory in development (``scripts/memory_log.py``, own process trees): the
sign-off run 31.9 GB (30.6 GB in the second run), the views build 11.0 GB,
the own checks 6.7 GB; the sign-off run and the views build together took
the machine to 42.0 GB. These set the order of ``make signoff``
(runs/release.rst).

CI (``.ci/run`` from a fresh clone of commit 1ae98c2 with an empty HOME):
11 passed, 0 failed, 1,434 s beside the second sign-off run and the views
check; its 20-minute aim was met alone in earlier sessions (1,011 s).
