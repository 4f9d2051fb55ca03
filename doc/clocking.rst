Clocking
--------

Each fast clock has its own clock controller, ``u_occ_dp`` on clk_dp and
``u_occ_obs`` on clk_obs, both of module ``dse_occ``. The raw clock from the pin
enters a clock mux (``u_mux``) that passes scan_clk in shift mode and the raw
clock otherwise. The mux output feeds exactly one root clock gate
(``g_branch[i].u_gate``) for each branch of the tree, and nothing else stands
between the clock pin and the gates. The mux select and the test enable of
every gate are one register, ``u_select``, clocked on the falling edge of the
raw clock. The controller's other flops generate the two capture pulses and
also run on the raw clock.

.. list-table:: Branches
   :header-rows: 1

   * - Controller
     - BRANCHES
     - Branch 0
     - Branch 1
     - Branch 2
     - Branch 3
   * - ``u_occ_dp``
     - 4
     - free
     - config
     - sample
     - solver
   * - ``u_occ_obs``
     - 2
     - free
     - capture
     -
     -

The free branches' enables are tied high, so in functional mode every branch
has the same gate depth.

.. list-table:: Ports of ``dse_occ``
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clock``
     - in
     - raw fast clock from the pin
   * - ``scan_clock``
     - in
     - scan_clk
   * - ``test_mode``, ``scan_enable``
     - in
     - test pins, asynchronous to ``clock``
   * - ``capture_select``
     - in
     - 1 when test_capture_sel picks this controller (``~test_capture_sel`` for dp, ``test_capture_sel`` for obs)
   * - ``branch_enable[BRANCHES-1:0]``
     - in
     - functional gate enables, from registers of the same domain
   * - ``domain_reset``
     - in
     - the domain's synchronized reset, active high
   * - ``branch_clock[BRANCHES-1:0]``
     - out
     - gated clocks, one per branch

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``u_select`` (mux select, gate SE)
     - Mux output
     - Gate ENA
   * - func
     - 0
     - raw clock
     - ``branch_enable[i] | domain_reset``
   * - shift
     - 1
     - scan_clk
     - don't care, the gate is open through SE
   * - capture
     - 0
     - raw clock
     - the pulse window, high for two cycles in the selected controller only

In functional mode the domain's reset is ORed into every gate enable, so that
registers with a synchronous reset see clock edges while the reset is
asserted. In test mode (test_mode high) every gate enable is the pulse window,
whatever the functional enables and the reset do.

``u_select`` loads ``test_mode & scan_enable`` on every falling edge of the raw
clock. The mux therefore switches only while the raw clock is low, and
scan_clk is low at that time by the tester rules below. The gates' test
enables change in the same low phase, while the gate latches are transparent,
so a gate has its new state before the mux can pass the next rising edge. A
select that followed scan_en directly would fail when scan_en falls while the
raw clock is high. The mux output would then rise at once, with the gate
latches still holding the old test enable, and a short pulse would reach the
registers of both domains.

Capture
~~~~~~~

When scan_en falls, ``u_select`` returns the mux to the raw clock and closes
the gates. A two-stage synchronizer (``u_sync``) brings ``u_select`` into the
rising-edge domain, and the controller whose ``capture_select`` is 1 then
opens all of its gates for exactly two cycles. The other controller gives no
pulse. Counting from the first falling edge F after scan_en falls:

.. list-table::
   :header-rows: 1

   * - Rising edge after F
     - Event
   * - 1
     - ``u_sync.stage1_q`` loads 0
   * - 2
     - ``u_sync.stage2_q`` loads 0, ``pulse_start`` rises (``shift_seen & ~stage2_q & capture_select``)
   * - 3
     - ``pulse_hold`` and ``pulse_enable`` load 1, ``shift_seen`` loads 0
   * - 4
     - first capture pulse at every branch
   * - 5
     - second capture pulse, ``pulse_enable`` loads 0

The two pulses are consecutive cycles of the raw clock. The last ends at most
6 cycles after scan_en falls (5.3 ns on clk_dp, 10.7 ns on clk_obs, and
4.9 and 9.8 ns in G1228).
``pulse_start`` needs ``shift_seen``, which is set only after scan_en has been
high at a rising edge, so a controller is re-armed only by the next shift.

When scan_en rises, ``u_select`` moves the mux back to scan_clk and reopens the
gates through their test enables, again within one low phase of the raw
clock.

Tester rules
~~~~~~~~~~~~

The controller is glitch-free only under these rules.

#. clk_dp and clk_obs keep running in shift mode, because the select
   registers and the capture logic run on them.
#. scan_clk is low when scan_en falls and stays low until the first shift
   edge after scan_en rises, and that edge comes at least 4 ns after the rise
   of scan_en at the pin. In the routed layout scan_en reaches the select
   registers up to 0.83 ns after the pin at SS, through its buffer tree, so a
   bound of one falling edge of each fast clock plus 45% of its period,
   counted at the pins, is not enough (a run of the routed controllers with
   that bound gave a 258 ps pulse at a clk_obs gate).
#. scan_en stays low for at least eight cycles of the selected clock
   (7.1 ns for clk_dp, 14.2 ns for clk_obs; 6.5 and 13.0 ns in G1228).
#. test_capture_sel changes only while scan_en is high, at or after the
   first shift edge. The controller that was not selected can read it for up
   to about 7 ns after scan_en falls, close to the shortest capture of
   clk_dp (7.1 ns, or 6.5 ns in G1228), so it must not change together with
   scan_en.
#. test_mode changes only while scan_clk is low. It may change together with
   scan_en, at any phase of the fast clocks. The gate enables follow test_mode
   without a register, so the registers' contents are not kept across the
   change. Scan shift loads them afterwards anyway.

``u_select`` samples scan_en asynchronously. A metastable state has the low
phase of the raw clock (444 ps on clk_dp) to resolve before the mux can pass
an edge, which is ample at one mode change per scan load.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Cell
     - Edge of ``clock``
     - Reset
   * - ``u_select``
     - DFFLQx4_ASAP7_75t_R
     - falling
     - none
   * - ``u_sync.stage1_q``, ``u_sync.stage2_q``
     - inferred
     - rising
     - none (clear tied low)
   * - ``shift_seen``, ``pulse_hold``, ``pulse_enable``
     - inferred
     - rising
     - none

None of these registers is reset, and none is on a scan chain. Each reloads on
every edge from its inputs or from the register before it, so all are defined
within five cycles of the raw clock after power-up, which the 20 ns minimum
reset covers. In functional mode the gate enables do not depend on the pulse
window, so its state before then does not matter.

Names for timing
~~~~~~~~~~~~~~~~

Synthesis keeps the instance names below, with the hierarchy joined by dots
into one flat instance name (for example ``u_occ_dp.g_branch[2].u_gate.u_cell``).
Each mode's constraints set case analysis on the select register's output.

.. list-table::
   :header-rows: 1

   * - Instance (both controllers)
     - Cell
     - Pins
     - func
     - shift
     - capture
   * - ``u_occ_*.u_select``
     - DFFLQx4_ASAP7_75t_R
     - Q (select), CLK (raw clock, falling edge)
     - Q = 0
     - Q = 1
     - Q = 0
   * - ``u_occ_*.u_mux.u_cell``
     - AO22x2_ASAP7_75t_R
     - A1 raw clock, B1 scan_clk, B2 select, A2 inverted select, Y mux output
     - B2 = 0, A2 = 1
     - B2 = 1, A2 = 0
     - B2 = 0, A2 = 1
   * - ``u_occ_*.g_branch[i].u_gate.u_cell``
     - ICGx4_ASAP7_75t_R
     - CLK mux output, SE select, ENA enable, GCLK branch clock
     - SE = 0
     - SE = 1
     - SE = 0

Both data arcs of AO22x2 (A1 and B1 to Y) are positive unate, so both clocks
propagate through the mux in timing and case analysis alone picks one. Note
that OpenSTA passes no rising edge through a gate whose SE is held at 1, which
is one reason why the flow leaves test_mode and scan_en free (Test section of
the specification).

The select leaves ``u_select`` on the falling edge of the raw clock and must
reach the gates' SE pins and the mux select pins before the next rising edge,
a half-cycle path. At the mux it must also change only after the falling
edge of the raw clock has passed, which the register's clock-to-output delay
ensures, since the register and the mux take the clock from the same net.
Against scan_clk the tester rules, not timing, keep the select away from
scan_clk's high phase, so gating checks between scan_clk and the select are
false paths.

The reset synchronizers ``u_rst_dp`` and ``u_rst_obs`` contain
``u_stage1`` and ``u_stage2`` (DFFASRHQNx1_ASAP7_75t_R). They are clocked by
their domain's free branch, so the release reaches the registers with the
latency of the tree. The reset pin reaches
only ``u_stage1/SETN`` and ``u_stage2/RESETN``. A release close to a clock
edge is harmless, because ``u_stage2`` loads its own reset value on that edge
and ``u_stage1`` then has a full cycle to settle.

Insertion delay
~~~~~~~~~~~~~~~

The mux and root gate have 70 ps of the 350 ps insertion budget at SS. With an
input slew of 20 ps and an estimated 10 fF on each gate output, OpenSTA gives
at SS (0.63 V, 100 C):

.. list-table::
   :header-rows: 1

   * - Threshold
     - clk_dp, four gates (rise / fall)
     - clk_obs, two gates (rise / fall)
   * - RVT
     - 117 / 118 ps
     - 96 / 100 ps
   * - LVT
     - 87 / 90 ps
     - 72 / 76 ps
   * - SLVT
     - 71 / 74 ps
     - 59 / 62 ps

The cells are instantiated in RVT, so the flow must give the mux and the
root gates their SLVT twins, which have the same footprint. Even then the
clk_dp pair is 4 ps over its share, and the trunk must take it up. Of the
kit's gates, ICGx4 gives the shortest pair. ICGx5 is no faster, and the DC
gates load the mux so much that the pair gets slower.

Clock and reset cells
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``dse_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clock``
     - ``u_cell``, ICGx4_ASAP7_75t_R
   * - ``dse_clock_mux``
     - ``clk0``, ``clk1``, ``select``, ``clk_out``
     - ``u_cell``, AO22x2_ASAP7_75t_R, passing ``clk1`` when ``select`` is 1. The select may change only while both clocks are low.
   * - ``dse_sync #(WIDTH)``
     - ``clk``, ``clear``, ``data_in[WIDTH-1:0]``, ``data_out[WIDTH-1:0]``
     - ``stage1_q`` then ``stage2_q``, synchronous clear. The first stage feeds only the second.
   * - ``dse_reset_sync``
     - ``clk``, ``reset_in_n``, ``reset``, ``reset_async_n``
     - ``u_stage1``, ``u_stage2``. ``reset`` is active high, asserted at once and released on the second rising edge after ``reset_in_n`` rises. ``reset_async_n`` is its complement, for forcing outputs low while the clock is stopped.

Handshake crossings
~~~~~~~~~~~~~~~~~~~

A capture crosses between the domains as two toggles, the request toggle of
``u_control`` to clk_obs and the done toggle of ``u_obs_capture`` to clk_dp.
Each side also takes the other domain's synchronized reset, the output of
``u_stage2`` in ``u_rst_dp`` or ``u_rst_obs``, through a two-stage
synchronizer of its own. A receiver sees an event when its synchronized toggle
differs from its seen register. No reset clears these four synchronizers, so a
side sees the other domain's reset while it is itself in reset, and a
synchronizer never shows a change at a release.

.. list-table:: Receivers during a reset
   :header-rows: 1

   * - Receiver
     - In its own reset
     - While it sees the other domain's reset
   * - done, ``u_control``
     - the seen register follows the synchronized toggle, and no event is taken
     - the same
   * - request, ``u_obs_capture``
     - the seen register follows the synchronized toggle, and no capture starts
     - the seen register follows the synchronized toggle only down to 0, and no capture starts. A request still pending when the reset is no longer seen starts a capture.

The request side must keep a request that arrives before it sees the release
of ``rst_dp_n``, because a CAPTURE in the first slot after the release can
toggle the request while the clk_obs synchronizer still shows the reset. With
a seen register that followed the toggle both ways, such a request would be
lost whenever that synchronizer resolved late. The done side needs no such
rule, because ``rst_obs_n`` ends the capture whose done it would be.

A sender does not clear its toggle when its reset is asserted, because the
receiver could see the change before it sees the reset. It clears the toggle
at the *K*-th edge of its own clock with the reset asserted, counted by a
shift register of *K* - 1 flops that fills with ones during the reset and is
emptied outside it. A reset shorter than *K* edges leaves the toggle as it
was, which the receiver's seen register already matches. The clear gives the
toggle its power-on value, so no handshake register is unknown after a reset
of the specified length.

*K* follows from the latest time at which the receiver can see the reset. Let
*T*\ :sub:`s` be the sender's period, *T*\ :sub:`r` the receiver's, and *D* the
longest delay from the sender's reset pin to the input of the receiver's reset
synchronizer. A change that reaches a two-stage synchronizer at time *a* shows
at its output after *a* + *T*\ :sub:`r` at the earliest and before
*a* + 3 *T*\ :sub:`r` at the latest, when it arrives just after an edge and
the first stage resolves late. The cleared toggle leaves the sender no earlier
than (*K* - 1) *T*\ :sub:`s` after the pin falls, so the receiver sees the
reset first if

    (*K* - 1) *T*\ :sub:`s` >= *D* + 2 *T*\ :sub:`r`

*D* is the sum of two bounds in the crossing constraints: one period of the
sender's clock from the reset pin to its reset synchronizer, and one clk_dp
period from ``u_stage2`` to the far synchronizer, which covers the cell and
its output net. Sign-off timing checks both at every corner, so the order
rests on checked bounds and not on the layout. The toggle itself has the same
clk_dp period as its bound.

.. list-table:: Clear edge *K*, 1.125 GHz grade (ps)
   :header-rows: 1

   * - Toggle
     - *T*\ :sub:`s`
     - *T*\ :sub:`r`
     - *D*
     - *D* + 2 *T*\ :sub:`r`
     - *K*
     - (*K* - 1) *T*\ :sub:`s`
   * - request, clk_dp to clk_obs
     - 888.9
     - 1777.8
     - 1777.8
     - 5333.3
     - 8
     - 6222.2
   * - done, clk_obs to clk_dp
     - 1777.8
     - 888.9
     - 2666.7
     - 4444.4
     - 4
     - 5333.3

Each *K* leaves one clk_dp period of margin. G1228 scales every period and
bound by the same factor, so the same *K* holds there with 813.8 ps of margin.

The cleared toggle must also reach the receiver's seen register before the
receiver stops seeing the reset, or the clear would show as an event after
all. The sender's reset synchronizer asserts within one sender period of the
pin, so the toggle is cleared no later than (*K* + 1) *T*\ :sub:`s` after the
pin falls. For a reset of length *L*, the release leaves ``u_stage2`` no
earlier than *L* + *T*\ :sub:`s` after the pin falls. The receiver loads its seen
register one edge after its synchronizer shows the toggle, and the toggle can
take one clk_dp period more than the reset to arrive. The minimum length is
therefore

    *L* >= *K* *T*\ :sub:`s` + *T*\ :sub:`dp` + 3 *T*\ :sub:`r`

.. list-table:: Reset length for the handshake (ns)
   :header-rows: 1

   * - Reset
     - *K* *T*\ :sub:`s`
     - *T*\ :sub:`dp`
     - 3 *T*\ :sub:`r`
     - Minimum, 1.125 GHz grade
     - Minimum, G1228
   * - ``rst_dp_n``
     - 7.11
     - 0.89
     - 5.33
     - 13.3
     - 12.2
   * - ``rst_obs_n``
     - 7.11
     - 0.89
     - 2.67
     - 10.7
     - 9.8

Both lie within the 20 ns minimum of the Interface section. A toggle that
changes for a real request or done just before the sender's reset can reach
the receiver before or after the reset, and the Interface section's Resets
gives both outcomes.

Memory wrappers
~~~~~~~~~~~~~~~

Each wrapper holds one macro, named ``u_macro``. Read data is registered in the
macro and is valid after the clock edge that samples the enable. It holds its
value until the next read. The register files' write masks are tied high
inside the wrapper.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Ports
   * - ``dse_table_ram``
     - fakeregfile_64x64
     - read ``rclk``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``, and write ``wclk``, ``wen``, ``waddr[5:0]``, ``wdata[63:0]``, both on clk_dp
   * - ``dse_obs_ram``
     - fakeregfile_128x64
     - read on clk_dp ``rclk``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``, and write on clk_obs ``wclk``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``
   * - ``dse_ref_ram``
     - fakeram_256x64
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``dse_acc_ram``
     - fakeram7_64x256
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``, ``rdata[255:0]``

The single-port memories read when ``ce`` is high and ``we`` low, and write
when both are high, with ``rdata`` held during a write. The project's
simulation models (sim/macros) have the LEF's pin names. An address or enable
that is unknown during an enabled access makes the whole array unknown, so
that an X in a gate-level run is seen.

Controller testbench
~~~~~~~~~~~~~~~~~~~~

The testbench (``occ_tb``, run by ``make occ-sim``, and in Verilator by
``make occ-sim-verilator``) instantiates both controllers and both reset
synchronizers as the top level does, with clk_dp and clk_obs at the grade's
periods (888.889 and 1777.778 ps, or 813.802 and 1627.604 ps in G1228) at
random phases, and scan_clk pulses at 10 ns. After a functional start it runs four test sessions of 100 captures,
with a functional period of 400 ns before and after each. test_capture_sel
alternates, and each shift sends one to five scan edges. Every change of
scan_en is placed either at random or within 5 ps of an edge of one of the
fast clocks, exactly on the edge included. The functional enables are random
every cycle, but for the free branches, which are tied high as in the top
level. A reset of one or both domains is asserted in some functional periods.

Every edge of every branch clock must coincide with an edge of clk_dp, clk_obs
or scan_clk, and a pulse must rise and fall with the same clock. The checks
are:

* every high time and every low time is at least 45% of the period of the
  clock that made it, and a low time between edges of two clocks at least
  45% of the fast clock's period
* every capture gives exactly two pulses, one fast period apart, at every
  branch of the selected domain and none in the other domain
* every scan edge sent in shift reaches every branch, and no fast pulse does
* in functional mode the pulse count of each branch equals the number of
  edges with its enable or the reset high in the low phase before
* each reset synchronizer asserts at once and releases on the second edge

The summary gives the pulse counts and the minimum high and low times of
every branch, and the last line is ``N passed, M failed``. The run exits
non-zero on any failure. It fails, as it should, on a copy of the controller
whose select follows ``test_mode & scan_enable`` without the register. With
seed 1 that copy gave 940 pulses that no clock edge started, in both domains
and down to 0 ps wide, and 2102 failed checks.

Verilator takes the sequential cells from sim/cells, because the kit's models
of them let a flop take the new value of a flop clocked by the same edge
there. Both simulations have no cell delays, so the margins behind the
ordering of edges (the half-cycle select path and the gating checks above)
are left to timing.

.. list-table:: Results, seed 1
   :header-rows: 1

   * - Simulator
     - Captures (dp / obs)
     - Scan edges
     - scan_en changes within 5 ps of a clk_dp / clk_obs edge
     - Minimum high and low, fast / scan
     - Checks
   * - the simulator, four-state
     - 200 / 200
     - 1199
     - 420 / 345 of 800
     - 50% / 50%
     - 133812 passed, 0 failed
   * - Verilator, two-state
     - 200 / 200
     - 1191
     - 271 / 257 of 800
     - 50% / 50%
     - 133020 passed, 0 failed
