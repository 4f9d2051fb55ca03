Scan
====

Every functional register of Charleston-DSE is a mux-D scan flop (SDFHx1 or
SDFHx2, LVT) on one of sixteen chains, from ``scan_in[i]`` to ``scan_out[i]``.
The flops of the two clock controllers and of the reset synchronizers are the
only registers left off the chains. SDFH has only an inverting output, so each
flop passes the complement of what it holds to the next one, and a chain of
odd length delivers the complement of its scan input. Where a chain passes
from one root clock gate to another, a DLLx1 lockup latch on the launching
flop's clock stands between the two flops. It is open while that clock is low,
so it adds no shift cycle and does not invert.

The layout of the present netlist has 20,985 scan flops in chains of 1,311 and
1,312 flops, with five lockup latches. 12,398 flops sit behind one of the 426
leaf clock gates.

.. list-table:: Scan flops by root clock gate
   :header-rows: 1

   * - Clock
     - Root gate
     - Branch
     - Flops
   * - clk_dp
     - ``u_occ_dp.g_branch[0].u_gate.u_cell``
     - free
     - 102
   * - clk_dp
     - ``u_occ_dp.g_branch[1].u_gate.u_cell``
     - config
     - 1,264
   * - clk_dp
     - ``u_occ_dp.g_branch[2].u_gate.u_cell``
     - sample
     - 4,446
   * - clk_dp
     - ``u_occ_dp.g_branch[3].u_gate.u_cell``
     - solver
     - 15,075
   * - clk_obs
     - ``u_occ_obs.g_branch[0].u_gate.u_cell``
     - free
     - 25
   * - clk_obs
     - ``u_occ_obs.g_branch[1].u_gate.u_cell``
     - capture
     - 73

Test protocol
-------------

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Direction
     - Use
   * - ``test_mode``
     - in
     - high for the whole test, shift and capture
   * - ``scan_en``
     - in
     - high to shift, low to capture
   * - ``test_capture_sel``
     - in
     - 0 captures on clk_dp, 1 on clk_obs
   * - ``scan_clk``
     - in
     - shift clock, 10 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - chain inputs and outputs

A test starts with test_mode and scan_en high and both fast clocks running,
since the controllers' select registers work on them. Each rising edge of
scan_clk shifts every chain by one flop. ``scan_in`` is applied while scan_clk
is low, and ``scan_out`` changes after each rising edge and is strobed before
the next one.

For a capture the tester sets test_capture_sel while scan_en is still high,
leaves scan_clk low after the last shift edge and lowers scan_en. The selected
controller's select register takes the fall on the next falling edge of its
clock, two synchronizer stages pass it on, and the controller then opens all
of its root gates for two consecutive cycles. The first capture pulse is the
fourth rising edge after that falling edge, which is 3.5 to 4.5 cycles after
scan_en falls, and the second pulse ends at most six cycles after it. The
other controller gives no pulse. scan_en then rises again and shifting goes
on, under the tester rules of the Clocking section (scan_en low for at least
eight cycles of the captured clock, and the first shift edge at least 4 ns
after scan_en rises).

Only scan_en is timed against these pulses by the project's own check, not by
the sign-off modes, which hold scan_en constant. The Own sign-off checks
section gives the margins.

Scan description
----------------

``make scan-description`` writes the scan description of the final layout
into ``build/checks/scan/charleston.scan``. The chains are traced in the layout
itself, from each ``scan_out`` back through the SI pins to ``scan_in``, and
buffers and inverters that repair placed on a chain are passed and counted. The
clock of each flop and latch is traced up its clock net through the tree to
the ports. The capture sequence is measured on the RTL: a short simulation
(``scripts/scan_description.sv``) lowers scan_en 48 times in each domain, at
phases spread over both clock periods, and counts the edges and pulses at the
controllers' outputs.

The file is plain text, one item to a line, with words separated by single
spaces. Lines that start with ``#`` are comments. The lines come in this order:
the header, the protocol, each chain with its segments, flops and latches, and
the registers off the chains.

.. list-table:: Lines of the scan description
   :header-rows: 1

   * - Line
     - Fields
   * - ``scan_description``
     - format version, now 1
   * - ``design``, ``chains``, ``flops``, ``lockups``, ``unscanned``
     - top module name, and the number of chains, scan flops, lockup latches and registers off the chains
   * - ``shift``
     - pairs of key and value: ``test_mode``, ``scan_en``, ``clock`` (the shift clock port), ``period_ns``, ``first_edge_after_scan_en_rise_ns``
   * - ``capture CLOCK``
     - one line for each capture domain, then pairs of key and value: ``test_mode``, ``scan_en``, ``test_capture_sel`` (its value for this domain), ``controller``, ``branches``, ``period_ns`` (the captured clock's period in the grade), ``first_edge``, ``pulses``, ``first_pulse_min_cycles``, ``first_pulse_max_cycles``, ``last_pulse_end_cycles``, ``scan_en_low_cycles``
   * - ``chain INDEX SCAN_IN SCAN_OUT LENGTH LOCKUPS OUTPUT_INVERSION``
     - ``LENGTH`` counts scan flops only. ``OUTPUT_INVERSION`` is 1 when ``scan_out`` carries the complement of the bit shifted in.
   * - ``segment INDEX FIRST LAST CLOCK ROOT_GATE``
     - a run of flops of one chain, from position ``FIRST`` to ``LAST``, on one root gate, and the clock port behind that gate
   * - ``flop POSITION INSTANCE MASTER LEAF_GATE INVERSION``
     - position from ``scan_in``, counted from 0, the leaf clock gate or ``-``, and 1 when the flop holds the complement of the bit that entered ``scan_in``
   * - ``lockup POSITION INSTANCE MASTER INVERSION``
     - a latch in front of the flop at ``POSITION``, on the clock of the segment before it, with the inversion of the bit at its data input
   * - ``unscanned INSTANCE MASTER CLOCK``
     - a register off the chains and its clock port

``period_ns`` is written from the scan protocol run, which runs the fast
clocks at the grade's periods, and the scan checks refuse a description whose
periods differ from the grade's. Release 1.1's committed description
(``views/charleston.scan``) was written before the key was added and has none;
every description built since has it.

``first_edge`` is the number of rising edges of the captured clock from the
falling edge that loads the select register up to the first capture pulse,
that edge included. ``pulses`` is the number of capture pulses at every root
gate of the controller. The three ``cycles`` fields are times after scan_en's
fall at the controller, in periods of the captured clock, as the RTL
simulation measured them over all its phases. ``scan_en_low_cycles`` and
``first_edge_after_scan_en_rise_ns`` are the tester rules of the Clocking
section.

A flop at position *p* holds, after rising edge *k* of scan_clk, the bit that
entered ``scan_in`` at edge *k* - *p*, inverted when its ``INVERSION`` is 1.
A lockup latch in front of position *p* shows, while scan_clk is low, the bit
that entered at edge *k* - *p* + 1. The bit at ``scan_out`` after edge *k* is
the one that entered at edge *k* - ``LENGTH`` + 1.

The generator stops with an error, and writes no description, when a scan flop
is on no chain, a chain starts at no ``scan_in`` port, a chain passes a cell
other than a scan flop, latch, buffer or inverter, a chain changes root gate
without a lockup latch, or a latch is not on the clock of the flop before it.

An excerpt of the present description::

  scan_description 1
  design charleston
  chains 16
  flops 20985
  lockups 5
  unscanned 16

  shift test_mode 1 scan_en 1 clock scan_clk period_ns 10 first_edge_after_scan_en_rise_ns 4
  capture clk_dp test_mode 1 scan_en 0 test_capture_sel 0 controller u_occ_dp branches 4 period_ns 0.888889 first_edge 4 pulses 2 first_pulse_min_cycles 3.51 first_pulse_max_cycles 4.49 last_pulse_end_cycles 5.99 scan_en_low_cycles 8
  capture clk_obs test_mode 1 scan_en 0 test_capture_sel 1 controller u_occ_obs branches 2 period_ns 1.777778 first_edge 4 pulses 2 first_pulse_min_cycles 3.52 first_pulse_max_cycles 4.49 last_pulse_end_cycles 5.99 scan_en_low_cycles 8

  chain 0 scan_in[0] scan_out[0] 1312 1 0
  segment 0 0 101 clk_dp u_occ_dp.g_branch[0].u_gate.u_cell
  flop 0 u_control.captured$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L - 0
  flop 1 u_control.request_toggle$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L - 1
  ...
  flop 14 u_control.observation_delay_held[6]$_DFFE_PP_ SDFHx1_ASAP7_75t_L u_control.clockgate$_2 0
  ...
  lockup 102 scan_lockup_0_102 DLLx1_ASAP7_75t_L 0
  segment 1 102 1311 clk_dp u_occ_dp.g_branch[1].u_gate.u_cell
  ...
  unscanned u_occ_dp.u_select DFFLQx4_ASAP7_75t_SL clk_dp
  unscanned u_rst_dp.u_stage1 DFFASRHQNx1_ASAP7_75t_R clk_dp

The 0.01-cycle offsets of the measured first pulse come from the 20 ps output
delay of the simulation's register models.

Testing the description
-----------------------

The scan shift check (``make check-scan``) builds its testbench from the
description alone and runs it on the final netlist, so that every field it
uses is compared with the netlist's behaviour. It shifts a maximal-length
sequence through all chains and compares every flop and lockup latch with the
description after 32 consecutive shifts, then ``scan_out``. Each flop sees its
own pattern of 32 bits, so a flop at the wrong place, in the wrong chain or
with the wrong inversion is found. It then captures once in each domain as the
capture lines give it, counts the pulses and the edge of the first one at
every root gate, and requires every flop of the other domains to keep its
value. The scan enable timing check takes ``first_edge`` and the tester's
gap from the description. Both checks are described in the Own sign-off
checks section.

A description with two neighbouring flops of chain 3 swapped (positions 700
and 701) failed the check with 36 flop mismatches, and one that gave the
clk_dp capture's first pulse on rising edge 3 failed at all four clk_dp root
gates.
