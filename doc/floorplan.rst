Floorplan
---------

The block is one flat rectangle of 1.5:1 with its long side east to west, along
the transmit row. Samples enter on the west edge and the three drives leave on
the east edge. The three branches occupy horizontal bands, carrier on top, peak
1 in the middle and peak 2 lowest, and the memories of the capture and the
solver lie in a southern band. The three table macros form one column a
quarter of the width in from the west edge, one table in each branch band, with
their pins facing east toward the multipliers.

Every figure below is derived by the floorplan scripts from the synthesized
netlist and the macro views, and the scripts find each object by its master
and instance name. The figures are those of the netlist of run synth-4, with
96,461 cells, 21,001 registers and 426 leaf clock gates. The outline stays
fixed for later netlists, such as the 96,436 cells of run signoff-1.

Outline
~~~~~~~

The core was sized for 52% utilization at placement, counting cells, taps and
macros over the core, from the netlist of the frozen RTL. The cell area is the
synthesized area plus the growth of the scan swap, which is 0.0729 um2 for each
swapped flop (SDFHx1 against DFFHQNx1), plus an estimate of the taps (two end
caps and one tap every 25 um of each row, 0.029 um2 each). The macros count
with their full LEF outline. The core keeps a margin of 1.08 um (four rows) to
the die on every side, and the die is a whole number of steps of two rows
(0.54 um) by fifteen sites (0.81 um), so that its ratio is exactly 1.5.

With the RTL frozen, the result is a set outline of 251.910 x 167.940 um
(42,306 um2, the specification's die-area goal). The flow takes it from its
settings (``DIE_WIDTH_UM``, ``DIE_HEIGHT_UM``) and no longer derives it from
each synthesis. It still prints the utilization that the netlist would give,
and the floorplan check fails a placed design more than two points away from
52%, so a netlist that no longer fits stops there rather than moving the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cell area
     - 14,606.3 um2
   * - Scan swap, 20,985 flops
     - 1,529.8 um2
   * - Taps, estimated
     - 196.8 um2 (about 6,750)
   * - Macros, eight
     - 5,078.5 um2
   * - Die
     - 251.910 x 167.940 um
   * - Core
     - (1.080, 1.080) to (250.830, 166.860), 41,404 um2
   * - Utilization expected from the netlist
     - 51.7%
   * - Utilization at placement
     - 52.5%

The plan's outline of about 195 x 130 um rested on 52,000 cells. The netlist
has 1.9 times as many cells, so the outline grew with it.

Bands and macros
~~~~~~~~~~~~~~~~

The table column stands at a quarter of the core width. The east edge of every
table, which carries its pins once the macro is mirrored (MY), lies on that
line. The column stands on the observation memories, and the carrier table is
flush with the top of the core. The three tables are spaced evenly, with a gap
g = (H - 33.6 - 3 x 28) / 3 between the observation memories and the peak 2
table and between tables, where H is the core height (g = 16.1 um here).

West of the column line, the southern band holds the reference memory in the
south-west corner with its pins east, a channel of 14 um, and the two
observation memories back to back. The first faces the reference memory across
that channel, and the second faces east. East of the column line, after a
channel of 14 um, the even accumulator is mirrored so that its pins face east,
and the odd accumulator is flush with the east edge with its pins facing west.
The solver's multiply-accumulate logic lies between them and above them.

The accumulators stand upright. The table column stands over the observation
memories (33.6 um high) and not over the accumulators (46.8 um), so the two
heights do not add. The column needs H >= 33.6 + 3 x 28 + 3 x 2.16 = 124.1 um,
which the core exceeds. Turned on their side, the accumulators could not face
each other, and the even one would cover the middle of the south edge, where
clk_obs enters.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Size (um)
     - Orientation
     - Lower left (um)
     - Pins face
   * - u_car.u_table.u_macro
     - fakeregfile_64x64
     - 8.36 x 28.0
     - MY
     - (55.158, 138.864)
     - east
   * - u_pk1.u_table.u_macro
     - fakeregfile_64x64
     - 8.36 x 28.0
     - MY
     - (55.158, 94.800)
     - east
   * - u_pk2.u_table.u_macro
     - fakeregfile_64x64
     - 8.36 x 28.0
     - MY
     - (55.158, 50.784)
     - east
   * - u_ref_ram.u_macro
     - fakeram_256x64
     - 16.72 x 42.0
     - MY
     - (1.080, 1.104)
     - east
   * - u_obs_ram0.u_macro
     - fakeregfile_128x64
     - 8.36 x 33.6
     - R0
     - (31.800, 1.104)
     - west
   * - u_obs_ram1.u_macro
     - fakeregfile_128x64
     - 8.36 x 33.6
     - MY
     - (40.160, 1.104)
     - east
   * - u_solver.u_acc_even.u_macro
     - fakeram7_64x256
     - 33.25 x 46.8
     - MY
     - (77.518, 1.104)
     - east
   * - u_solver.u_acc_odd.u_macro
     - fakeram7_64x256
     - 33.25 x 46.8
     - R0
     - (217.580, 1.104)
     - west

The macros are placed on the routing tracks, which lifts the southern row by
0.024 um above the core edge. The accumulator group is 173.3 um wide, and the
channel between the two accumulators is 106.8 um.

Keep-outs
~~~~~~~~~

Every macro has a halo of 1.08 um, and the rows are cut back by the same
distance, so that no cell and no tap touches a macro. Rows in a gap narrower
than 14 um beside a macro would get no taps, so every such gap (wider than the
halo) carries a hard placement blockage and its rows are cut. In this outline
every gap is either within the halo or at least 14 um wide, so no blockage is
needed.

The channels on the pin sides hold the hold buffers of the macro inputs, about
five buffers an input. For an accumulator that is 265 inputs x 5 x 0.087 um2
= 115 um2 along a 46.8 um edge, or 2.5 um of depth at full density, well inside
the 14 um minimum channel.

A strip of 2.16 um outside the halo on the pin edge of each macro carries a
hard placement blockage as well, and its rows are cut. The wires into the
closely spaced pins (an accumulator has 523 pins on its 46.8 um edge, 0.076 um
apart on M4) must turn onto M3 and M5 before they meet the placed logic.
On the earlier netlist of 114,123 cells, global routing without the strips
overflowed on 51 gcell edges, most of them beside the pin edge of the odd
accumulator, and with them on 19, none of them there. A
strip is left out where two strips would narrow a channel below 14 um, which
leaves the reference memory and the first observation memory, facing each
other across one channel, without a strip. Six macros have one.

Pins
~~~~

Pins on the north and south edges are on M5, those on the west and east edges
on M4. Both clock pins
stand in the middle of their edge, on the nearest M5 track and inside the die
(x = 125.964 um), and each clock controller is held in
a region of 12 x 5.4 um beside its pin (``u_occ_obs`` starts east of the even
accumulator's pin edge).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place (um along the edge)
   * - West
     - s_axis_tdata, s_axis_tvalid, s_axis_tuser
     - 40 um centred between the reference memory's top and the core top
   * - West
     - sts_tdata, sts_tvalid
     - from 2.16 above the reference memory up to the sample input
   * - East
     - drv_pk2_*
     - lowest third of the height above the accumulators
   * - East
     - drv_pk1_*
     - middle third
   * - East
     - drv_car_*
     - top third
   * - South
     - obs_tdata, obs_tvalid
     - between the observation memories and the even accumulator (50.68 to 75.36)
   * - South
     - clk_obs
     - middle of the edge
   * - North
     - clk_dp
     - middle of the edge
   * - North
     - rst_dp_n, rst_obs_n, scan_clk, scan_en, test_mode, test_capture_sel
     - within 12 um of the middle
   * - North
     - scan_in[15:0]
     - 14 to 60 um west of the middle
   * - North
     - scan_out[15:0]
     - 14 to 60 um east of the middle

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry the power
grid alone.

Power grid
~~~~~~~~~~

Every layer of the core grid repeats at 5.4 um with one VDD and one VSS strap
2.7 um apart. The vertical layers (M5, M7, M9) share their centre lines, and
so do the horizontal ones (M6, M8), so that each crossing of the mesh carries
a via stack from M9 down to M5 and the thin layers carry little current
sideways. Every macro, whose supply pins are M4 rails, has a grid of its own
of M5, M6 and M7 straps that joins the core's M8 mesh. The table macros, 8.36
um wide and drawing about 10 mA each, get twice the M5 and M7 density of the
other memories, and M6 at half the core's density, since M6 is the only layer
on which signals cross the table column.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - followpin rails
   * - M5
     - vertical
     - 0.12 (0.216 over macros)
     - 5.4 (1.08 over tables, 2.16 over other memories)
     - straps, macro rails
   * - M6
     - horizontal
     - 0.288
     - 5.4 (10.8 over tables)
     - straps
   * - M7
     - vertical
     - 0.544
     - 5.4 (2.16 over tables, 4.32 over other memories)
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - mesh
   * - M9
     - vertical
     - 1.6
     - 5.4
     - mesh and supply pins

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and
M9 a cut pitch of 0.114 um, which the DRC deck needs. M8 and M9 straps wider
than 1.0 um need 1.0 um of spacing, which bounds them at 1.6 um on this pitch.
The platform gives M8 and M9 no resistance, so the flow sets 8.4e-3 and
8.9e-3 kOhm/um for its own drop report.

The grid was designed from a breakdown of the drop by layer group
(runs/closure.rst). On the former grid (M7 at 10.8 um and M8 and M9 at
10.8 um), the mesh and M7 carried most of the 5.2% at the table macros.

The grid is fed from the SoC's bumps at points on the M9 straps. Each rail has
its bumps 50 um apart in both directions, VDD at (25 + 50i, 25 + 50j) um and
VSS at (50 + 50i, 25 + 50j) um from the die origin, with pads of 16 um, and
a bump counts by the integration notes' rule (Power section: its pad lies
wholly over the die), which gives 15 VDD and 12 VSS bumps on this outline. The sign-off feed points of a rail are the M9 straps of that rail
under each of its pads, 45 on VDD and 36 on VSS. ``make layout-ir`` runs the
same kind of analysis on the placed database before routing, with the cells
at a flat toggle rate and each macro at the power that sign-off gave it under
the workload, and fails above 2.4%, which keeps margin to the 3% limit.

Scan chains
~~~~~~~~~~~

After the floorplan, every DFFHQNx\ *n* flop becomes the LVT SDFHx\ *n* of the
same drive, with SE on scan_en, whatever threshold the floorplan's timing
repair had given it. The flops of the clock controllers (``u_occ_dp``,
``u_occ_obs``) and of the reset synchronizers (``u_rst_dp``, ``u_rst_obs``) are
left as they are. Clock gates that synthesis inferred at the leaves get scan_en
on SE, while the controllers' root gates keep their own test enable. All 426
leaf gates of the present netlist take scan_en, some through the buffer tree
that repair builds on it, with an even number of inversions.

After a first global placement the scan flops are ordered by root clock gate,
then along a serpentine of horizontal strips 8.1 um high, and the order is cut
into sixteen chains whose lengths differ by one flop at most. Where two
neighbours in a chain hang on different root gates, a DLLx1 lockup latch
clocked by the launching flop's clock stands between them. When a chain would
end on the first stage of a synchronizer (a flop whose data comes from a
register of the other fast clock, or named as a synchronizer's first stage),
that flop moves up the chain, and a first stage that would launch into a
lockup latch changes place with an earlier flop of its own root gate. Within
the strips, the flops behind one leaf clock gate follow each other, placed by
the gate's centre, so that few chain links cross between leaf trees. Each chain
runs from scan_in[i] to scan_out[i], and the tie that held scan_out[i] low is
removed. The placement repair builds the buffer tree of scan_en.

The present netlist gives 20,985 scan flops in sixteen chains of 1,311 or
1,312 flops, with five lockup latches.

SDFH has only an inverting output, so the chains invert. The stitcher writes a
chain list (``scan_chains.txt`` beside the layout databases), which the
floorplan check compares with the chains it traces. The scan shift simulation
reads the scan description that is traced from the final layout (Scan
section). The chain list's lines are:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - chain
     - chain number, scan input, scan output, length in flops, lockup latches,
       output inversion (1 when scan_out carries the complement of the bit
       shifted in)
   * - cell
     - position from scan_in, instance, master at stitching, root clock gate,
       inversion of the bit stored in that flop relative to scan_in

Lockup latches and the buffers that repair adds do not invert. Inverter pairs
that repair adds cancel, and the floorplan check traces each chain through the
netlist and compares its length and output inversion with the description.

Clock tree
~~~~~~~~~~

The tree is built after placement to hold the clock structure to its budget
at SS: 70 ps for the mux and root gate, 170 ps for the trunk and 110 ps for the
leaf level with any inferred gate, 350 ps in all from the clock pin to any
sink, and a skew of 80 ps in each domain.

The controllers' muxes and root gates are given their SLVT twins, which have
the same footprint (the Clocking section derives why). The tree is built from
SLVT buffers (BUFx12f, BUFx16f and BUFx24, with BUFx12f below each root gate)
in clusters of at most 20 sinks within 35 um, and its wires are estimated with
the M6 and M7 values. The builder balances the branches behind the leaf clock
gates against the ungated ones, so the leaf gates stay at the leaf level. Every
clock net above the leaves, the nets into the leaf gates included, carries a
rule of double width and spacing on M6 and M7.

The macro clock pins are taken off their nets before the tree is built, so
that no separate macro tree arises. Each pin then gets a buffer of its own
beside it, since a macro clock pin loads 25 fF. The buffer is fed from a net of
the pin's own branch that is reached through buffers alone, so that no macro
takes a gated clock. Of these nets the one is taken whose depth in cells, with
the new buffer, is nearest the median depth of the branch's registers, and
then the nearest to the pin, where one stage counts as 50 um of distance.
Behind leaf gates the ungated nets end above the leaves, and the nearest of
them would clock the macro up to 70 ps early.

The report splits each sink's insertion delay into the mux and root gate (the
arrival at the root gate's output, less any tree buffers ahead of it), the leaf
(from the input of the sink's last buffer, or of an inferred gate above it) and
the trunk between them. For the scan_clk domain the fast clocks' mux inputs are
disabled, and for the fast clocks the scan_clk inputs. The controllers' own
flops sit ahead of the mux and are not counted. The figures below are those of
the flow's report on the routed layout (runs route-1 and route-2), with
extracted wires at SS. The project's own clock-tree check on the sign-off run
gives somewhat higher figures, which the README's targets table lists.

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks (macro pins)
     - Insertion min / mean / max (ps)
     - Skew (ps)
     - Mux and gate (ps)
     - Trunk (ps)
     - Leaf (ps)
   * - clk_dp
     - 20,904 (11)
     - 270.5 / 291.8 / 319.5
     - 48.9
     - 70.9
     - 219.1
     - 86.2
   * - clk_obs
     - 103 (2)
     - 157.0 / 163.3 / 177.0
     - 20.0
     - 72.8
     - 78.2
     - 68.1
   * - scan_clk
     - 21,007 (13)
     - 283.6 / 304.8 / 332.5
     - 49.0
     - 71.4
     - 233.7
     - 86.2

The parts are the worst over the sinks of a domain, each taken alone, and the
mux and gate share includes the wire from the pin and the input slew of the
port's driver. Every domain is within 350 ps and within 80 ps of skew. The
leaf gates add one cell to every gated branch, and the builder balances the
ungated branches against them with more trunk buffers, so the trunk exceeds
its 170 ps share by up to 64 ps while the leaf stays within 110 ps. The
scan_clk trunk is the longest, since scan_clk enters on the north edge and
also feeds the clk_obs controller on the south edge. The largest register
clock-pin slew that the builder reports is 28 ps at SS.

After the tree the flow sets ``clock_tree_built``, reads the flow constraints
again, so that the port budgets count from the mean clock arrival at the port
registers, and repairs setup and hold at the slow and the fast corner with a
hold margin of 10 ps before detailed placement.

Shift mode times the south inputs (obs_tdata, obs_tvalid) against the mean
scan_clk arrival at all port registers. scan_clk enters on the north edge and
reaches the observation capture registers through the clk_obs controller on
the south edge, so at FF, where the long wire counts most, it arrives there
up to 38 ps after that mean, while the flow constraints time these inputs
against clk_obs alone. Sign-off found their hold 12.5 ps short in shift mode
at FF on 64 endpoints. After the main repair the flow therefore repairs the
hold of these inputs once more with their minimum input delay lowered by
30 ps (``SHIFT_SOUTH_HOLD_PS``), which adds about 200 hold buffers, and then
reads the constraints again. The inputs have over 500 ps of setup slack, so
the delay costs nothing.

Routing
~~~~~~~

Signals route on M2 to M7, with M1 for pin access only, and clocks on M4 to
M7. The clock nets above the leaves keep the trunk rule of double width and
spacing on M6 and M7.

Global routing is followed by the flow's repair of design rules and timing on
the global-route wires, and by antenna repair. The congestion report of the
global route lists every gcell edge whose demand exceeds its capacity, less
the platform's reserve of 25% on M2 to M7. With the pin-edge strips, between
10 and 26 edges exceed it by one track each, depending on the placement of a
run (10 in the present layout), and each of them still has free tracks. Most
lie over the tables: their
obstruction covers M1 to M4, so a horizontal wire that crosses the table
column at a table's height can only use M6, whose capacity there is 6 tracks
a gcell edge (3 where a supply strap runs). The solver's regressor logic west
of the column and its partners east of it cross there. The rest are single
edges in the solver between the accumulators and over the second observation
memory. Detailed routing clears all of them.

Detailed routing runs up to 64 iterations. ASAP7 has no antenna rules, so the
antenna repair finds nothing. The rows are then filled with FILLER and
FILLERxp5 cells of each threshold flavour. Decap cells are not used after
routing, since they can break spacing to the wires. The final report extracts
the parasitics with the platform's rules and reads them for each corner.

The flow writes these files for sign-off and the hand-off, copied from its
results folder (``build/layout/results/asap7/charleston/base``) by ``make
final``. A picture of the layout (``layout.png``) and one of the clock nets
and clock cells (``layout_clock.png``) are drawn from the DEF beside them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/flow/final.def``
     - routed and filled layout
   * - ``build/flow/final.odb``
     - the same as the router's database
   * - ``build/flow/final.gds``
     - layout merged with the cells' GDS; the fake macros stay empty
   * - ``build/flow/final.v``
     - netlist without the physical-only cells
   * - ``build/flow/scan_chains.txt``
     - chain description

Results by stage
~~~~~~~~~~~~~~~~

The flow runs at 1.125 GHz with the flow constraints (scan_en and test_mode
left free); the figures below are release 1.0's, and G1228's are in its run
record (runs/g1228.rst). Setup is judged at the slow corner and hold at the fast one.
Before the tree, clocks are ideal, and hold is repaired only after it. The
timing columns are those of clk_dp, the binding clock. clk_obs and scan_clk
meet setup and hold from the tree on, and at placement clk_obs misses hold by
9.7 ps and scan_clk by 12.4 ps. Wires are estimated at placement and after the
tree, taken from the global route at global routing, and extracted after
detailed routing. Cells count taps and exclude fill, and utilization counts
cells, taps and macros over the core. The fill adds 599,005 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflowing edges
     - Router violations
     - Cells
     - Cell area (um2)
     - Utilization
   * - placement
     - -41.2 / -66.5 (5 endpoints)
     - -12.4 / -762.4 (84 endpoints)
     -
     -
     - 106,698
     - 16,676
     - 52.5%
   * - clock tree and repair
     - +15.0 / 0
     - +9.7 / 0
     -
     -
     - 108,962
     - 17,276
     - 54.0%
   * - global route and repair
     - +12.9 / 0
     - +10.0 / 0
     - 10
     -
     - 120,478
     - 18,201
     - 56.2%
   * - detailed route, fill
     - +21.0 / 0
     - +8.8 / 0
     -
     - 0
     - 120,478
     - 18,201
     - 56.2%

Repair after the tree added 8,981 hold buffers, the shift-mode pass on the
south inputs 198 and the repair on the global route 2,497 more, most of them
for shift paths and macro inputs.

On eight threads the flow takes about 9 minutes from the netlist to the GDS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
   * - floorplan, macros, taps and grid
     - 0:20
   * - placement and scan stitching
     - 1:36
   * - clock tree and repair
     - 3:14
   * - global route, repair and antennas
     - 1:03
   * - detailed route
     - 0:28
   * - fill and final report
     - 0:37
   * - GDS merge
     - 0:32

ECO stage
~~~~~~~~~

``make eco`` runs one ECO round on the routed database and writes
``build/flow/eco.def``, ``eco.gds`` and ``eco.v`` beside the final files. It
is used when sign-off reports the last setup, hold or slew misses, and leaves
the flow's own stages and databases as they are.

The round reads the sign-off run's parasitics of the slow and the fast corner
(``build/signoff/charleston/parasitics``, or the folder named by
``ECO_SPEF_DIR``), so that it sees the paths that sign-off failed. Without
them it extracts the wires itself. Endpoints listed one a line in
``eco/endpoints.txt`` (pins or ports) are reported before and after the round.
The round then removes the fillers, repairs slew, capacitance and fanout,
then setup and hold with the flow's margins, and legalizes. Every cell that
was added, resized or moved loses the wires of all its nets, which the
incremental global route and the detailed route lay again, with antenna
repair if needed. The fillers are placed again, the supplies connected, and
the timing is reported on freshly extracted wires.

On the present layout with its own extraction, the round started from setup
+21.0 ps at the slow corner and hold +8.8 ps at the fast one. Hold met, but
the flow's margin of 10 ps did not, so the round added 1,881 hold buffers,
routed 4,174 nets again with no router violation in the end, and closed at
setup +21.0 ps and hold +10.2 ps. It takes about 2.5 minutes. On the layout
before the shift-mode pass it read sign-off's parasitics and behaved alike. A
round for a real miss may lower the hold margin to a few picoseconds, so that
only the failing endpoints are padded.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check reads the placed design, or a DEF, with the flow settings
and the chain description, and fails on any of these:

* a die that is not 1.5:1 or differs from the configuration's outline
  (``DIE_WIDTH_UM``, ``DIE_HEIGHT_UM``), or utilization more than two points
  from the configuration's target (52%, or 63% for the compact outline)
* a table whose pins do not face east, that lies outside its branch band, or
  that is out of the column at a quarter of the width (for the compact
  outline: a capture memory off the west edge or with its pins not east, a
  table off the column line at ``COLUMN_EDGE_UM`` or out of band order, or a
  memories' channel narrower than a channel and two halos)
* a southern memory off the south edge or on the wrong side of the column line
* accumulators whose pins do not face each other, or a group narrower than
  130 um
* a macro without its halo, a row inside a halo, or a narrow gap without a
  blockage
* a pin on the wrong edge, a clock pin away from the middle of its edge,
  drive pins out of band order or below the accumulators, or a pin shape above
  M7
* a signal routing layer above M7
* a chain count other than sixteen, chains that differ by more than one flop,
  a scan flop on no chain, or a chain description that differs from the
  netlist

The check reads ``flow/config.mk`` and then the configuration's own settings
(``flow/g1228.mk``, ``flow/compact.mk``), and picks its macro rules by
``MACRO_ARRANGEMENT``. Given release 1.1's final DEF with the compact
outline's settings, it fails the outline, the utilization (55.1% against
63%), the memory column, the table column and the scan chains (traced
against the compact layout's chain list); on release 1.0's placed design with
the release's settings and on the compact outline's with its own it passes.

Compact outline
~~~~~~~~~~~~~~~

The compact outline (Specification, Compact outline) is laid out afresh from
release 1.1's netlist with the release flow and the settings of
``flow/compact.mk``. Its arrangement comes from the floorplan study in
runs/compact.rst, which tried twelve arrangements at n = 286 and judged each
by its global route's overflow, its crossings of the table column, its placed
slack and the placed design's drop, and then fixed n.

The die is 283 steps of 0.81 x 0.54 um, the smallest n whose global route
has no overflow (n = 286, 285 and 283 route without it, 284 and 282 do
not): 229.230 x 152.820 um (35,031 um2), with the core 1.08 um inside it
(227.070 x 150.660 um, 34,210 um2). The netlist gives 63.6% utilization at
placement (cells, taps and macros over the core) and 60.1% over the rows, and
66.5% and 63.8% in the final layout, by design against the release's 52%
(the same cells in 17% less area).

Two constraints set the arrangement. The tables draw the most current per
area of all memories, and the SoC's bumps stand on a fixed grid (Integration
notes, Power): VDD pads at x 17 to 33 um and VSS pads at x 42 to 58 um on the
west side. Flush with the west edge, the tables read 3.4% on VSS at
placement, 45 um from the nearest VSS pad; with their pin edge at 42.4 um
both rails are within a few microns. And logic west of the table column
crosses it, whatever the column's place: so the strip west of the tables
holds the capture memories, whose logic reaches the tables' east side
through the gaps between them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left (um)
     - Pins face
   * - u_ref_ram.u_macro
     - fakeram_256x64
     - MY
     - (1.080, 1.104)
     - east
   * - u_obs_ram0.u_macro
     - fakeregfile_128x64
     - MY
     - (1.080, 45.264)
     - east
   * - u_obs_ram1.u_macro
     - fakeregfile_128x64
     - MY
     - (1.080, 81.024)
     - east
   * - u_pk2.u_table.u_macro
     - fakeregfile_64x64
     - MY
     - (34.040, 17.760)
     - east
   * - u_pk1.u_table.u_macro
     - fakeregfile_64x64
     - MY
     - (34.040, 62.448)
     - east
   * - u_car.u_table.u_macro
     - fakeregfile_64x64
     - MY
     - (34.040, 107.088)
     - east
   * - u_solver.u_acc_even.u_macro
     - fakeram7_64x256
     - MY
     - (60.720, 1.104)
     - east
   * - u_solver.u_acc_odd.u_macro
     - fakeram7_64x256
     - R0
     - (194.900, 1.104)
     - west

The three capture memories stand flush with the west edge, the reference
memory in the corner and the observation memories above it, 2.16 um apart
(their halos touch; the gaps carry blockages). The tables' pin edge is at x =
``COLUMN_EDGE_UM`` = 42.4 um, which leaves a channel of 16.2 um between the
reference memory's pin edge and the tables (24.6 um beside the observation
memories), and the tables are spread over the core's height with four equal
gaps of 16.7 um, peak 2 lowest. The even accumulator stands east of the
column, one channel and a pin strip past the tables' pin edge, with its pins
east; the odd one is flush with the east edge with its pins west, and the
accumulator group is 167.4 um wide. The odd accumulator has no VDD bump over
it (none east of x = 175 um), and the placed design's drop there is 1.27%
on VDD, so it stays.

Keep-outs, pin strips and narrow-gap blockages follow the release's rules;
six macros have a pin strip. Global placement keeps the release's
half-density fronts before the accumulators' pin strips, 5.4 um longer
(16.2 um in all), and adds two caps (``flow/compact_fronts.tcl``), all
removed after global placement: 55% over the MAC channel's mouth (between
the fronts, from the accumulators' top up 30 um), where the side lanes, the
CMACs and the solver's control meet, and 30% over the strip west of the
tables above the memories. Without each of them the global route overflowed
at its place (runs/compact.rst: study runs 10 and 11, run compact-2).

Pins keep their edges and their order along each edge from release 1.1's
final DEF (``flow/compact_pins.tcl``):

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place (um along the edge)
   * - West
     - sts_tdata, sts_tvalid
     - spread over the lower quarter of the strip above the memories (116.8 to 125.4)
   * - West
     - s_axis_tdata, s_axis_tvalid, s_axis_tuser
     - at the release's spacing, centred in the rest of the strip (137.1 to 141.2)
   * - East
     - drv_pk2, drv_pk1, drv_car
     - each over a third of the height above the southern band, 34.4 um each, carrier on top
   * - South
     - obs_tdata, obs_tvalid
     - at the release's spacing below the memories' channel (22.8 to 29.1)
   * - South
     - clk_obs
     - middle of the edge (114.636)
   * - North
     - every north pin
     - the release's places moved 11.3 um west with the edge's middle (clk_dp at 114.636)

The clock controllers are held beside their pins as in the release. The
power grid, the scan chains and the clock tree are the release's scripts; the
grid's feed points are the derivative's 12 VDD and 12 VSS bumps, 36 straps
each (``signoff/bumps_compact.toml``, written by ``scripts/bump_sources.py``
from the routed DEF). scan_clk reaches the controllers through the chain of
five buffers of speed grade G1228 (``SCAN_CLOCK_CHAIN``).

