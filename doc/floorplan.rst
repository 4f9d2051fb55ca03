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
and instance name. The figures are those of the netlist with 114,123 cells and
21,001 registers.

Outline
~~~~~~~

The core is sized for 52% utilization at placement, counting cells, taps and
macros over the core. The cell area is the synthesized area plus the growth of
the scan swap, which is 0.0729 um2 for each swapped flop (SDFHx1 against
DFFHQNx1), plus an estimate of the taps (two end caps and one tap every 25 um
of each row, 0.029 um2 each). The macros count with their full LEF outline.
The core keeps a margin of 1.08 um (four rows) to the die on every side, and
the die is a whole number of steps of two rows (0.54 um) by fifteen sites
(0.81 um), so that its ratio is exactly 1.5.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Synthesized cell area
     - 16,156.9 um2
   * - Scan swap, 20,985 flops
     - 1,529.8 um2
   * - Taps, estimated
     - 222.5 um2 (about 7,630)
   * - Macros, eight
     - 5,078.5 um2
   * - Die
     - 260.820 x 173.880 um
   * - Core
     - (1.080, 1.080) to (259.740, 172.800), 44,417 um2
   * - Utilization expected from the netlist
     - 51.8%
   * - Utilization at placement
     - 52.6%

The plan's outline of about 195 x 130 um rested on 52,000 cells. The netlist
has 2.2 times as many cells, so the outline grew with it.

Bands and macros
~~~~~~~~~~~~~~~~

The table column stands at a quarter of the core width. The east edge of every
table, which carries its pins once the macro is mirrored (MY), lies on that
line. The column stands on the observation memories, and the carrier table is
flush with the top of the core. The three tables are spaced evenly, with a gap
g = (H - 33.6 - 3 x 28) / 3 between the observation memories and the peak 2
table and between tables, where H is the core height (g = 18.0 um here).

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
     - (57.385, 144.816)
     - east
   * - u_pk1.u_table.u_macro
     - fakeregfile_64x64
     - 8.36 x 28.0
     - MY
     - (57.385, 98.784)
     - east
   * - u_pk2.u_table.u_macro
     - fakeregfile_64x64
     - 8.36 x 28.0
     - MY
     - (57.385, 52.752)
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
     - (79.745, 1.104)
     - east
   * - u_solver.u_acc_odd.u_macro
     - fakeram7_64x256
     - 33.25 x 46.8
     - R0
     - (226.490, 1.104)
     - west

The macros are placed on the routing tracks, which lifts the southern row by
0.024 um above the core edge. The accumulator group is 180.0 um wide, and the
channel between the two accumulators is 113.5 um.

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

Pins
~~~~

Pins on the north and south edges are on M5, those on the west and east edges
on M4. Both clock pins
stand exactly in the middle of their edge, and each clock controller is held in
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
     - under the observation memories (31.80 to 48.52)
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

Each pitch below holds one VDD and one VSS strap. Every macro, whose supply
pins are M4 rails, has a grid of its own of M5, M6 and M7 straps that joins the
core's M8 mesh. The core's M7 straps alone are too far apart to cross every
macro with both nets.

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
     - 0.12
     - 5.4 (2.16 over macros)
     - straps, macro rails
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.288
     - 10.8 (4.32 over macros)
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - mesh and supply pins

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and
M9 a cut pitch of 0.114 um, which the DRC deck needs. The platform gives M8 and
M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 kOhm/um for its own drop
report.

The grid is fed from the SoC's bumps at points on the M9 straps. Each rail has
its bumps 50 um apart in both directions, VDD at (25 + 50i, 25 + 50j) um and
VSS at (50 + 50i, 25 + 50j) um from the die origin, with pads of 16 um, as far
as they lie 5 um or more inside the die (15 bumps a rail on this outline). The
sign-off feed points of a rail are the M9 straps of that rail under each of
its pads. With the macros at 1.2 mW (tables), 1.5 mW (observation), 2.5 mW
(reference) and 3.5 mW (accumulators), and the logic at 1.6 W/mm2 over the
core less the macros (62.9 mW, 79.0 mW in all at 0.63 V), the router's drop
analysis of the design after the clock tree gives 1.29% on VDD and 1.42% on
VSS, against the limit of 3% per rail. These figures are estimates, since the
logic power is spread by cell area and the macros have typical views only.

Scan chains
~~~~~~~~~~~

After the floorplan, every DFFHQNx\ *n* flop becomes the LVT SDFHx\ *n* of the
same drive, with SE on scan_en, whatever threshold the floorplan's timing
repair had given it. The flops of the clock controllers (``u_occ_dp``,
``u_occ_obs``) and of the reset synchronizers (``u_rst_dp``, ``u_rst_obs``) are
left as they are. Clock gates that synthesis inferred at the leaves get scan_en
on SE, while the controllers' root gates keep their own test enable. The
present netlist has no inferred gates.

After a first global placement the scan flops are ordered by root clock gate,
then along a serpentine of horizontal strips 8.1 um high, and the order is cut
into sixteen chains whose lengths differ by one flop at most. Where two
neighbours in a chain hang on different root gates, a DLLx1 lockup latch
clocked by the launching flop's clock stands between them. When a chain would
end on the first stage of a synchronizer (a flop whose data comes from a
register of the other fast clock), that flop moves up the chain. Each chain
runs from scan_in[i] to scan_out[i], and the tie that held scan_out[i] low is
removed. The placement repair builds the buffer tree of scan_en.

The present netlist gives 20,985 scan flops in sixteen chains of 1,311 or
1,312 flops, with five lockup latches.

SDFH has only an inverting output, so the chains invert. The chain description
(``scan_chains.txt`` beside the layout databases) is the input of the scan
shift simulation. Its lines are:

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

Trial clock tree
~~~~~~~~~~~~~~~~

The trial tree is built after placement to hold the clock structure to its
budget at SS: 70 ps for the mux and root gate, 170 ps for the trunk and 110 ps
for the leaf level with any inferred gate, 350 ps in all from the clock pin to
any sink, and a skew of 80 ps in each domain.

The controllers' muxes and root gates are given their SLVT twins, which have
the same footprint (the Clocking section derives why). The tree is built from
SLVT buffers (BUFx12f, BUFx16f and BUFx24, with BUFx12f below each root gate)
in clusters of at most 20 sinks within 35 um, and its wires are estimated with
the M6 and M7 values. Every clock net above the leaves carries a rule of double
width and spacing on M6 and M7. The macro clock pins are taken off their nets
before the tree is built, so that no separate macro tree arises. Each pin then
gets a buffer of its own beside it, fed from the net above the nearest leaf
buffer of its own branch, since a macro clock pin loads 25 fF.

The report splits each sink's insertion delay into the mux and root gate (the
arrival at the root gate's output, less any tree buffers ahead of it), the leaf
(from the input of the sink's last buffer, or of an inferred gate above it) and
the trunk between them. For the scan_clk domain the fast clocks' mux inputs are
disabled, and for the fast clocks the scan_clk inputs. The controllers' own
flops sit ahead of the mux and are not counted.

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
     - 248.7 / 259.3 / 274.9
     - 26.2
     - 72.6
     - 168.3
     - 34.7
   * - clk_obs
     - 103 (2)
     - 145.5 / 153.0 / 162.7
     - 17.2
     - 74.8
     - 56.6
     - 31.5
   * - scan_clk
     - 21,007 (13)
     - 258.8 / 275.2 / 290.8
     - 32.1
     - 75.7
     - 184.1
     - 34.7

The parts are the worst over the sinks of a domain, each taken alone, and the
mux and gate share includes the wire from the pin and the input slew of the
port's driver. Every domain is within 350 ps and within 80 ps of skew. The mux
and gate share is 2.6 to 5.7 ps over its 70 ps, as the Clocking section
foresaw, and the leaf takes it up. The scan_clk trunk is 14.1 ps over its
170 ps, since scan_clk enters on the north edge and also feeds the clk_obs
controller on the south edge.

Timing at placement
~~~~~~~~~~~~~~~~~~~

Placement runs at 1.125 GHz with the flow constraints (scan_en and test_mode
left free) at the slow and fast corners. Hold is judged at the fast corner.
Before the tree, clocks are ideal, and hold is repaired only after it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS / TNS at placement (ps)
     - Hold WNS / TNS at placement (ps)
     - After the trial tree and repair
   * - clk_dp
     - -0.4 / -0.7 (2 endpoints)
     - -11.3 / -588.0
     - met
   * - clk_obs
     - 0 / 0
     - -10.4 / -426.6
     - met
   * - scan_clk
     - 0 / 0
     - -11.3 / -1,014.7
     - met

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check reads the placed design, or a DEF, with the flow settings
and the chain description, and fails on any of these:

* a die that is not 1.5:1, or utilization outside 52% +-2 points
* a table whose pins do not face east, that lies outside its branch band, or
  that is out of the column at a quarter of the width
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
