Interface
=========

Charleston-DSE is seen from outside as one sample stream in, three drive
streams out, a configuration and status channel that shares the sample stream,
an observation stream on its own clock, and the test pins. This section gives
everything that is visible at the ports and in the registers. The arithmetic
behind the drives is in the Function section of the plan, and the solver's in
the Solver section.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Clock
     - Use
   * - west
     - ``s_axis_tdata[41:0]``
     - in
     - clk_dp
     - sample {envelope[41:28], Q[27:14], I[13:0]} or a configuration word
   * - west
     - ``s_axis_tvalid``, ``s_axis_tuser``
     - in
     - clk_dp
     - tvalid marks a full slot, tuser a configuration word; there is no tready
   * - west
     - ``sts_tdata[7:0]``, ``sts_tvalid``
     - out
     - clk_dp
     - one byte for each configuration read
   * - east
     - ``drv_car_tdata[27:0]``, ``drv_car_tvalid``
     - out
     - clk_dp
     - carrier drive {Q[27:14], I[13:0]}
   * - east
     - ``drv_pk1_tdata[27:0]``, ``drv_pk1_tvalid``
     - out
     - clk_dp
     - peak 1 drive
   * - east
     - ``drv_pk2_tdata[27:0]``, ``drv_pk2_tvalid``
     - out
     - clk_dp
     - peak 2 drive
   * - south
     - ``clk_obs``
     - in
     -
     - observation receiver clock, 562.5 MHz, asynchronous to clk_dp
   * - south
     - ``obs_tdata[63:0]``, ``obs_tvalid``
     - in
     - clk_obs
     - two observation samples, each {Q[31:16], I[15:0]}
   * - north
     - ``clk_dp``
     - in
     -
     - transmit clock, 1.125 GHz
   * - north
     - ``rst_dp_n``, ``rst_obs_n``
     - in
     - async
     - active-low resets of the two domains
   * - north
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``test_capture_sel``
     - in
     -
     - test control; ``test_mode`` is low in functional operation
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - scan chains

Every input is sampled on the rising edge of its clock. Every output except
the valids during reset comes straight from a register.

Sample stream
-------------

Each clk_dp cycle is one slot. A slot with ``s_axis_tvalid`` high and
``s_axis_tuser`` low carries a sample: I and Q are 14-bit two's complement,
the envelope is 14-bit unsigned. A slot with both high carries a configuration
word. A slot with ``s_axis_tvalid`` low is empty.

A sample on ``s_axis`` in cycle *n* appears on all three drive streams in cycle
*n* + 18, with ``tvalid`` high on each. A slot that carried no sample (empty or
configuration) gives ``tvalid`` low and ``tdata`` zero on every drive stream in
the corresponding cycle. The peaking drives of a sample also depend on the
sample of the next slot, as the plan's Function section states. The stream
never stalls.

Configuration words
-------------------

.. list-table::
   :header-rows: 1

   * - Bits of ``s_axis_tdata``
     - Field
   * - 15:0
     - write data
   * - 31:16
     - byte address
   * - 32
     - 1 for a read, 0 for a write
   * - 41:33
     - ignored

Registers are 16 bits wide at even byte addresses. A write carries all 16 bits
and ignores address bit 0. A read returns the byte at its address (the low
byte of a register at the even address, the high byte at the odd one).

A read in cycle *n* gives ``sts_tvalid`` high and the byte on ``sts_tdata`` in
cycle *n* + 8, so responses come in request order, one for each read, and can
be back to back. ``sts_tdata`` is zero while ``sts_tvalid`` is low. A write
gives no response. A read of an unmapped address returns zero. A write to an
unmapped or read-only address is ignored.

A write takes effect for every slot after its own: a sample in the next slot
already sees a new breakpoint, reciprocal width or filter coefficient, and a
read in the next slot returns the new value.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access and meaning
   * - 0x0000 + 2k
     - BP[k], k = 0..31
     - 13:0
     - 0
     - breakpoint k, ascending
   * - 0x0040 + 2k
     - RW[k], k = 0..31
     - 15:0
     - 0
     - reciprocal width of segment k, Q0.16, normally round(65536 / (BP[k+1] - BP[k])); RW[31] is unused
   * - 0x0080
     - CTRL
     - 4:0
     - 0
     - command bits 0, 1, 3 and 4 act when written as 1 and read as 0; bit 2 is stored
   * - 0x0082
     - STATUS
     - 15:0
     - 0
     - read only, see below
   * - 0x0084
     - OBS_DELAY
     - 7:0
     - 0
     - clk_obs cycles from the synchronized capture request to the first observation word
   * - 0x0086
     - LAG_NOMINAL
     - 5:0
     - 8
     - nominal lag in samples of the observation behind the reference, 3 to 60
   * - 0x0088
     - SWEEPS
     - 3:0
     - 8
     - Gauss-Seidel sweeps
   * - 0x008A
     - LOADING
     - 15:0
     - 0x0100
     - diagonal loading
   * - 0x008C
     - ENERGY_FLOOR
     - 15:0
     - 0x0010
     - node energy below which a node keeps its gains
   * - 0x008E
     - COUNT_MIN
     - 9:0
     - 4
     - samples below which a node keeps its gains
   * - 0x0090
     - REF_FLOOR
     - 15:0
     - 0x0010
     - reference energy of the lag window below which an update ends without a swap
   * - 0x0092
     - TARGET_I
     - 15:0
     - 0x4000
     - target gain, real part, Q2.14
   * - 0x0094
     - TARGET_Q
     - 15:0
     - 0
     - target gain, imaginary part, Q2.14
   * - 0x0096
     - DEP_SHIFT
     - 3:0
     - 6
     - threshold of the pair-dependence test
   * - 0x0098
     - UPDATE_CYCLES
     - 15:0
     - 0
     - read only: clk_dp cycles from capture complete to the swap of the last update that swapped
   * - 0x00A0 + 2j
     - PK1_COEF[j], j = 0..3
     - 15:0
     - 0, 0x4000, 0, 0
     - peak 1 filter coefficient j, Q2.14
   * - 0x00A8 + 2j
     - PK2_COEF[j], j = 0..3
     - 15:0
     - 0, 0x4000, 0, 0
     - peak 2 filter coefficient j, Q2.14
   * - 0x00C0 + 2j
     - STAGE[j], j = 0..3
     - 15:0
     - 0
     - bits 16j+15:16j of the 64-bit table staging word
   * - 0x00C8
     - TABLE_WRITE
     - 6:0
     - 
     - write only: bits 4:0 node, bits 6:5 table (0 carrier, 1 peak 1, 2 peak 2); writes the staging word into the shadow bank
   * - 0x1000 to 0x17FF
     - TABLE window
     -
     -
     - read only: byte ``addr[2:0]`` of word {bank ``addr[8]``, node ``addr[7:3]``} of table ``addr[10:9]`` (3 reads zero)
   * - 0x2000 to 0x27FF
     - REF window
     -
     -
     - read only: byte ``addr[2:0]`` of reference memory word ``addr[10:3]``
   * - 0x3000 to 0x37FF
     - OBS window
     -
     -
     - read only: byte ``addr[2:0]`` of word ``addr[9:3]`` of observation memory ``addr[10]``

The table word is {slope Q[63:48], slope I[47:32], gain Q[31:16], gain I[15:0]}.
The capture memories' word layouts are in the plan's Memories section.

.. list-table:: CTRL bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - CAPTURE
     - start a capture: reference slots from the next slot on, observation words after OBS_DELAY
   * - 1
     - UPDATE
     - start an update on the capture in the memories
   * - 2
     - AUTO
     - start an update when a capture completes
   * - 3
     - SWAP
     - swap the active and shadow banks of all three tables at the next slot
   * - 4
     - CLEAR
     - clear the sticky bits of STATUS

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - BANK
     - active bank of all three tables
   * - 1
     - CAPTURING
     - a capture is in progress
   * - 2
     - UPDATING
     - an update is in progress
   * - 3
     - CAPTURED
     - the memories hold a complete capture; cleared by CAPTURE and by either reset
   * - 4
     - REFUSED
     - sticky: a table write, swap, update start or capture readback was refused
   * - 5
     - ABORTED
     - sticky: a capture or update was ended by a reset of the other domain
   * - 6
     - SKIPPED
     - sticky: the last update ended without a swap (reference energy below REF_FLOOR)
   * - 7
     - SWAPPED
     - sticky: an update ended with a swap
   * - 15:8
     - UPDATES
     - count of updates that ended with a swap, modulo 256

Ownership and refused requests
------------------------------

The solver owns the shadow banks from the slot of a CAPTURE command until the
update that follows ends, or until the capture ends without an update (AUTO
clear). While it owns them (CAPTURING or UPDATING), the following are refused:
they have no effect except to set REFUSED.

- TABLE_WRITE.
- CTRL.SWAP.
- CTRL.UPDATE, and CTRL.CAPTURE while a capture or update is in progress.
- A read of the REF or OBS window, which then returns zero.

Reads of the TABLE window are never refused: the table's read port serves the
configuration word in its own slot, so reads work with no samples flowing. A
read of a shadow-bank word that the solver writes in the same cycle returns
either the old or the new word; the order is free.

Register writes (breakpoints, reciprocal widths, coefficients and the solver's
parameters) are never refused. The solver latches its parameters and the
coefficients when the update starts, and the capture records the breakpoint
and reciprocal-width results of each slot as the live path computed them, so
a change during a capture or update gives an update from mixed settings. The
host should not make one.

A TABLE_WRITE writes the shadow bank, as given by BANK in the slot of the
command, and the gain copy of that bank, so that a read of that word in the
next slot or later returns the new word. A swap, from CTRL.SWAP or from an
update, changes BANK between two consecutive slots, for all three tables at
once. A TABLE_WRITE and a swap never meet, because a swap by the solver only
happens while TABLE_WRITE is refused, and a CTRL.SWAP is one configuration word
in its own slot.

Capture and update
------------------

A CAPTURE command in slot *n* records slots *n* + 1 to *n* + 512 in the
reference memory and, in parallel, 256 observation words on clk_obs. A slot
without a sample is recorded as zero, and so is an observation word with
``obs_tvalid`` low. When the observation side reports done through its
synchronizer, CAPTURING falls and CAPTURED rises in the same cycle, and the
update starts in the next cycle if AUTO is set. An update ends with a swap of
all three tables, or without one (SKIPPED). UPDATE_CYCLES then holds the
cycles from CAPTURED rising to the swap. The update is at most 12,000 cycles.

Resets
------

``rst_dp_n`` and ``rst_obs_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Each must be held low for
at least 20 ns, which covers two edges of the slower clock for the root-gate
enable, the two-stage release and the other domain's synchronizer with margin.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_dp_n`` low
     - all drive and status valids go low at once, even with clk_dp stopped; ``s_axis`` is ignored; every register of the clk_dp domain returns to its reset value (registers to the map's resets, BANK to 0, STATUS to 0); a capture or update in progress is abandoned; the observation side sees the reset through its synchronizer and returns its handshake to idle, ending any observation capture
   * - ``rst_obs_n`` low
     - ``obs_tdata`` is ignored; the observation side returns to idle; the clk_dp side sees the reset through its synchronizer, ends a capture or update in progress, and sets ABORTED; CAPTURED is cleared; tables, BANK and the sample stream are unaffected
   * - CAPTURE or UPDATE while the clk_dp side sees ``rst_obs_n`` low
     - the command is taken and ended at once: it sets ABORTED, and CAPTURED stays clear
   * - both low
     - both of the above

Table contents and the gain copies are not reset. After power-up the host
writes all 32 nodes of both banks of the three tables (TABLE_WRITE, CTRL.SWAP,
TABLE_WRITE) before it relies on the drives or starts an update.

If ``rst_dp_n`` rises ahead of clk_dp edge *e*, the first slot accepted is
the one sampled at edge *e* + 2, that is, the cycle after edge *e* + 1. Earlier
slots are ignored. The observation side likewise accepts its first word at
clk_obs edge *e* + 2 after ``rst_obs_n`` rises ahead of clk_obs edge *e*.
