Integration notes
=================

Charleston-DSE is handed over as one hard block, ``charleston``, to be placed
eight times in the SoC's transmit row, once for each chain. This page says
what the SoC must provide around it. The ports, registers and resets are in
the Interface section, and the floorplan and grid in the Floorplan section.

Views
-----

From release 1.1 the hand-off set is built from release 1.1's layout by
``make mute-views`` into ``build/mute/views``, and ``make views`` builds release
1.0's set from release 1.0's layout. Either set holds the GDS of the
final layout, an abstract LEF, the final netlist with and without physical
cells, the extracted SPEF of the slow and fast corners, one standalone SDC for
each mode (func, shift, capture), and for each mode at SS and at FF a late
and an early Liberty model. The late model carries the latest
clock-to-output of each output and serves setup; the early model carries the
earliest and serves hold. A timer reads them as the maximum and minimum
library of the corner (``read_liberty -max`` and ``-min``). Each pair is
written in a session with one corner loaded, from the mode's constraints
without their port drivers, because a driving cell would be counted into
every arc; the port figures are then measured flat with the drivers and
written into the models with the drivers' own delay taken out. The LEF, the
models, the SDCs and the scan description are committed under views/. The
View chapter says how each file is made and read, and how far the models lie
from flat timing. The timing of the macros in these models rests on
typical-only views and is an estimate.

Speed grade G1228 (release 1.2) has its own set in ``views/g1228``, built by
``make g1228-views`` from the grade's layout and constraints in the same way.
Its LEF is release 1.1's byte for byte, since the grade keeps release 1.1's
outline, pins, pin order and grid, so the SoC's floorplan and bump map take
either grade. The grade's models and SDCs carry its own clocks and must not be
mixed with release 1.1's: an SoC that builds both grades times each with its
own set.

Drive mute
----------

Release 1.1 adds MUTE (Interface, Drive mute), so that the SoC's amplifier
protection can switch one branch's drive off without rewriting the tables.
The drive of a branch is zero from the sample of the slot after the MUTE
write. That sample reaches the drive port 18 cycles after its slot, so the
first zero drive leaves the block 19 clk_dp cycles (16.9 ns, or 15.5 ns in
G1228) after the slot of the write. MUTE has no port of its own and is written through the
configuration words of ``s_axis`` like every register, so a protection path
that must act faster than the configuration stream allows has to sit outside
the block. The capture and the solver do not see MUTE, and the host must not
run an update on a capture that overlaps a mute.

Placement in the row
--------------------

The block is a rectangle of 251.9 x 167.9 um with its long side east to west.
The sample input and status stream sit on the west edge, where the
crest-factor reduction block abuts, and the three drive streams on the east
edge, in band order from north to south (carrier, peak 1, peak 2), toward the
DAC interfaces across the row. The observation input and clk_obs are on the
south edge, and clk_dp, the resets and the test pins on the north edge, with
clk_dp at the middle of that edge. Pins on the north and south edges are on
M5, those on the west and east edges on M4. Signals of the block use M1 to M7.
M8 and M9 over the block carry the block's power mesh, which takes 3.2 um of
every 5.4 um on both layers and leaves gaps of 1.1 um between straps. SoC
signal wiring should not cross the block; the SoC's own power mesh, if it
runs on M8 and M9, should take the block's straps as they are.

Sign-off assumes a BUFx4_ASAP7_75t_R driver on every input and a load of
10 fF on every output, 20 fF on the east outputs (Constraints section). The
Liberty models' figures count from the block's pins, so the SoC's own drivers
and loads apply instead.

Power
-----

The block has one supply, VDD, and ground VSS. Its grid ends in an M8 and M9
mesh of 1.6 um straps, one VDD and one VSS strap in every 5.4 um. The SoC feeds it from bumps above the
block on a 50 um grid for each rail: VDD bumps at x = 25 + 50i and VSS bumps
at x = 50 + 50i, both at y = 25 + 50j um from the block's origin, with 16 um
pads. A bump counts when its pad lies wholly over the die, that is when its
centre is at least 8 um inside every edge; this is the one rule for bumps in
this project, and ``scripts/bump_sources.py`` applies it. That gives 15 VDD
and 12 VSS bumps on release 1.1's outline (251.910 x 167.940 um), and 12 VDD
(none east of x = 175 um) and 12 VSS bumps on the compact outline (229.230 x
152.820 um), where the VDD column at x = 225 um has its pad 3.8 um past the
east edge. Sign-off feeds the grid at every M9 strap of the right net under
each pad (``signoff/bumps.toml``, written by ``scripts/bump_sources.py`` from
the routed DEF). The static drop limit of 3% per rail is the block's whole
share. An SoC that adds a drop of its own above the bumps must take it from a
budget of its own, since the drops of the levels add.

Power of release 1.1's layout at SS (release run signoff-10, own power check), from the
testbench's idle run and its sustained workload, with the macros at the
requirements' figures (1.2 mW each table, 1.5 mW each observation memory,
2.5 mW the reference memory, 3.5 mW each accumulator):

.. list-table::
   :header-rows: 1

   * - Item (mW)
     - Idle
     - Full load
   * - standard cells
     - 3.47
     - 28.91
   * - of which leakage
     - 2.36
     - 2.23
   * - macros
     - 16.10
     - 16.10
   * - total, drawn from VDD and returned on VSS
     - 19.57
     - 45.01
   * - clk_dp domain, cells and its macros
     - 16.40
     - 41.79
   * - clk_obs domain, cells
     - 0.16
     - 0.21

Idle standard-cell power is 11.99% of full load (limit 15%). The sign-off's
power check, which estimates the macros from the workload's activity instead,
gives 74.4 mW in all, and its drop analysis uses that figure.

Speed grade G1228 at its own clocks (signoff-10, own power check at
813.802 ps on the sign-off command's extraction, macros at the grade's
figures of 1.32, 1.64, 2.74 and 3.83 mW): standard cells 3.80 mW idle and
32.25 mW at full load, of which leakage 2.54 and 2.42 mW, macros 17.64 mW,
in all 21.44 and 49.89 mW. Its idle ratio is 11.77%.

Clocks and test
---------------

clk_dp and clk_obs are asynchronous. Each enters its own clock controller
beside its pin, and the controller must be fed by a clock that keeps running
in shift mode, since its select register is clocked by it. The tester rules
of the Clocking section (scan_clk low from the last shift edge until after
scan_en rises again, at least eight fast cycles with scan_en low) are the
SoC's test controller's to keep. The insertion delay from each clock pin to
any sink, controller included, is at most 350 ps at SS, to match the row
neighbours. Release 1.1's layout (signoff-10, own clock-tree check, the
sign-off's parasitics) gives these insertion delays from each pin to its
latest sink, and the spread between sinks:

.. list-table::
   :header-rows: 1

   * - Clock (modes)
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
   * - clk_dp (func, capture)
     - 316.4
     - 210.2
     - 48.2
   * - clk_obs (func, capture)
     - 160.0
     - 100.9
     - 7.8
   * - scan_clk (shift)
     - 336.1
     - 221.8
     - 48.2

Speed grade G1228's layout (signoff-10, own clock-tree check on the
sign-off command's extraction) gives at its own clocks:

.. list-table::
   :header-rows: 1

   * - Clock (modes)
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
   * - clk_dp (func, capture)
     - 328.1
     - 214.5
     - 53.3
   * - clk_obs (func, capture)
     - 152.0
     - 98.1
     - 6.0
   * - scan_clk (shift)
     - 331.8
     - 217.5
     - 70.6

Port registers are balanced to the mean clock arrival of their
domain, and the specification's port budgets (400 ps west, 450 ps east,
800 ps south) count from that mean.

Each reset must be held low for at least 20 ns while both clocks run. The
drive and status valids fall at once, even with clk_dp stopped. Table contents
are not reset and ``rst_dp_n`` makes bank 0 active, so the host loads the
tables after power-up and after ``rst_dp_n`` before it relies on the drives
(Interface section, Resets).

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Their cells,
clock segments, lockup latches and inversion parity, with the test protocol,
are in the scan description (Scan section), which ``make scan-description``
writes from the final layout.

Compact outline (release 1.3)
-----------------------------

The compact outline is release 1.1's function, netlist and clocks in a die of
229.230 x 152.820 um (35,031 um2, 17.2% less than release 1.1's 42,306 um2),
for an SoC whose shorter transmit row holds eight blocks. Everything the
sections above say of release 1.1 holds for it, except:

* Footprint: its own outline and LEF (``views/compact/charleston.lef``). The
  SoC's floorplan gives it a slot of its own; it does not fit release 1.1's
  slot, and release 1.1's views must not be used for it.
* Pins: every port stands on the same edge as in release 1.1, on the same
  layer and with the same shape, and in the same order along its edge, so the
  neighbours' routes across the row keep their order; the positions are new
  (Floorplan, Compact outline). clk_dp and clk_obs stand in the middle of
  their edges at x = 114.636 um.
* Bumps: 12 VDD bumps (x = 25 to 175 um) and 12 VSS bumps (x = 50 to 200 um),
  at y = 25, 75 and 125 um, by the rule of the Power section; no VDD bump
  stands over the block east of x = 183 um. Sign-off feeds the grid at 36
  straps of each rail (``signoff/bumps_compact.toml``).
* Views: its own set in ``views/compact``, built by ``make compact-views``
  from its layout and the release constraints.

Its layout (signoff-10, own clock-tree check on the sign-off command's
extraction) gives:

.. list-table::
   :header-rows: 1

   * - Clock (modes)
     - Insertion SS (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
   * - clk_dp (func, capture)
     - 336.4
     - 211.7
     - 63.1
   * - clk_obs (func, capture)
     - 172.6
     - 113.2
     - 19.2
   * - scan_clk (shift)
     - 338.9
     - 213.9
     - 77.6

