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
     - observation receiver clock, 562.5 MHz (G1228: 614.4 MHz), asynchronous to clk_dp
   * - south
     - ``obs_tdata[63:0]``, ``obs_tvalid``
     - in
     - clk_obs
     - two observation samples, the earlier in bits 31:0, each {Q[31:16], I[15:0]}
   * - north
     - ``clk_dp``
     - in
     -
     - transmit clock, 1.125 GHz (G1228: 1.2288 GHz)
   * - north
     - ``rst_dp_n``, ``rst_obs_n``
     - in
     - async
     - active-low resets of the two domains
   * - north
     - ``scan_clk``, ``scan_en``, ``test_mode``, ``test_capture_sel``
     - in
     -
     - test control; ``test_mode`` and ``scan_en`` are low in functional operation, which then ignores ``scan_clk`` and ``test_capture_sel``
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
never stalls. From release 1.1 a branch whose MUTE bit is set drives ``tdata``
zero with ``tvalid`` high (see Drive mute).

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

Configuration words act in slot order. A write takes effect for every slot
after its own: a sample in the next slot already sees a new breakpoint,
reciprocal width or filter coefficient, a read in the next slot returns the
new value, and a read in the slot before the write returns the old one.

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
     - reciprocal width of segment k, Q0.16, normally round(65536 / (BP[k+1] - BP[k])); RW[31] is stored and read back but not used
   * - 0x0080
     - CTRL
     - 4:0
     - 0
     - command bits 0, 1, 3 and 4 act when written as 1 and read as 0; bit 2 is stored, and every CTRL write loads it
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
     - reference energy of the lag search's entries below which an update ends without a swap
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
     - read only: clk_dp cycles in which UPDATING was high during the last update that swapped, saturating at 0xFFFF
   * - 0x009A
     - MUTE
     - 2:0
     - 0
     - from release 1.1: drive mute, bit 0 carrier, bit 1 peak 1, bit 2 peak 2 (see Drive mute); unmapped in release 1.0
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
     - write only, reads zero: bits 4:0 node, bits 6:5 table (0 carrier, 1 peak 1, 2 peak 2, 3 none); writes the staging word into the shadow bank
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
     - the memories hold a complete capture; cleared by an accepted CAPTURE, by ``rst_dp_n`` and while the clk_dp side sees ``rst_obs_n``
   * - 4
     - REFUSED
     - sticky: a TABLE_WRITE, a CAPTURE, UPDATE or SWAP command, or a REF or OBS window read was refused
   * - 5
     - ABORTED
     - sticky: a capture or update was ended by ``rst_obs_n``
   * - 6
     - SKIPPED
     - sticky: an update ended without a swap (reference energy below REF_FLOOR)
   * - 7
     - SWAPPED
     - sticky: an update ended with a swap
   * - 15:8
     - UPDATES
     - count of updates that ended with a swap, modulo 256

Drive mute
----------

Release 1.1 adds MUTE, which lets the SoC switch the drive of one branch off
within a sample, for instance to protect its power amplifier, without
rewriting the tables. In release 1.0 the address is unmapped.

A set bit of MUTE makes the ``tdata`` of its branch zero for every sample of a
slot after the write, and a cleared bit gives that branch's drive back from
the slot after the write that clears it. A slot holds either a sample or a
configuration word, so a MUTE write in slot *n* splits the samples exactly:
the sample of slot *n* - 1 and every earlier one is driven as MUTE was before
the write, and the sample of slot *n* + 1 and every later one as the write
sets it. MUTE changes ``tdata`` only. ``tvalid``, the 18-cycle latency and the
other branches are the same as with MUTE clear, and the stream never stalls.
The branch's own pipeline, its filter included, keeps running while it is
muted, so the first sample after the mute is cleared is driven exactly as if
the branch had never been muted. Bits 15:3 read zero and writes to them are
ignored. ``rst_dp_n`` clears MUTE with the other registers.

.. list-table:: MUTE and other requests
   :header-rows: 1

   * - Request or event
     - Outcome
   * - MUTE write in slot *n*, sample in slot *n* - 1
     - the sample is driven as MUTE was before the write
   * - MUTE write and a sample in one slot
     - cannot occur, because the slot carries the configuration word
   * - MUTE write in slot *n*, sample in slot *n* + 1
     - the sample already sees the new MUTE: a branch whose bit is set drives zero with ``tvalid`` high
   * - MUTE write in slot *n*, read of MUTE in slot *n* + 1
     - a read of 0x009A returns the new value, and a read of 0x009B returns zero
   * - MUTE writes in slots *n* and *n* + 1
     - each sample is driven as the last write before its slot sets MUTE; no sample sees the first value, so a bit set in slot *n* and cleared in slot *n* + 1 mutes nothing
   * - MUTE write during a capture
     - taken. The reference capture records the samples as they arrive on ``s_axis`` and never sees MUTE; the observation records what the amplifier returns, which lacks the muted branch's drive from the slot after the write (18 cycles plus the loop delay later)
   * - MUTE write during an update, or a swap while a bit is set
     - taken. The solver reads only the capture memories and the tables and never sees MUTE. A muted branch stays at zero after the swap that ends the update, and its new gains act from the first sample after the bit is cleared
   * - ``rst_dp_n`` while a bit is set
     - MUTE returns to 0 with the other registers. The drives are zero with ``tvalid`` low during the reset, and the first sample accepted after it is driven on all three branches
   * - MUTE write in the first slot accepted after ``rst_dp_n``
     - taken, and the sample of the next slot sees it
   * - ``rst_obs_n``
     - MUTE and the drives are unaffected

An update fits the gains to the capture as the amplifier returned it, so a
capture during which a branch was muted, or whose observation window falls
within 18 cycles plus the loop delay after a mute, gives gains that make up for
the missing branch. The host must not start an update on such a capture, with
AUTO or UPDATE. It clears MUTE, waits until the drives have settled, and
captures again.

Ownership and refused requests
------------------------------

The solver owns the shadow banks while a capture or an update is in progress.
Ownership starts with an accepted CAPTURE or UPDATE, so the configuration word
in the next slot already sees it. It ends at the edge at which UPDATING falls,
or at which CAPTURING falls when AUTO is clear. With AUTO set it also covers
the one cycle between CAPTURED rising and UPDATING rising, in which STATUS
shows neither CAPTURING nor UPDATING. A refused request has no effect except
to set REFUSED.

.. list-table:: Requests and ownership
   :header-rows: 1

   * - Request
     - While the solver owns the shadow banks
     - Otherwise
   * - TABLE_WRITE
     - refused
     - the staging word goes to word {not BANK, node} of the named table and to the gain copy of that bank; table 3 writes nothing
   * - CTRL.CAPTURE
     - refused
     - a capture starts and CAPTURED is cleared
   * - CTRL.UPDATE
     - refused
     - an update starts on what the capture memories hold, whether or not CAPTURED is set
   * - CTRL.SWAP
     - refused
     - BANK changes between this slot and the next
   * - REF or OBS window read
     - refused, and the byte reads zero
     - the byte of the memory
   * - TABLE window read
     - the byte of the table; see below for a shadow-bank word during an update
     - the byte of the table
   * - register or STAGE write, CTRL.CLEAR, AUTO
     - taken
     - taken

A TABLE window read uses the table's read port in the configuration word's
own slot, which carries no sample, so it never meets the live path's read and
works with no samples flowing. It names the bank by address bit 8, so a swap
does not change which word it reads.

Register writes are never refused. The capture latches OBS_DELAY when it
starts, and the solver latches BANK, its parameters, the reciprocal widths and
the filter coefficients when the update starts. With AUTO set, a write sampled
in the cycle between CAPTURED rising and UPDATING rising may or may not be seen
by the update that AUTO starts. The reference capture stores
each slot's segment and fraction as the live path computed them, so a write of
a breakpoint, reciprocal width or coefficient during a capture or an update
gives an update from mixed settings. The host should not make one.

The command bits of one CTRL word act in the order CLEAR, CAPTURE, UPDATE,
SWAP, each seeing the ownership left by the bits before it.

.. list-table:: Several commands in one CTRL word
   :header-rows: 1

   * - Bits set
     - Outcome
   * - CLEAR with other bits
     - REFUSED, ABORTED, SKIPPED and SWAPPED are cleared first. A refusal by the same word, and an abort, skip or swap in the same cycle, set their bit again. UPDATES is not cleared.
   * - CAPTURE with UPDATE or SWAP
     - CAPTURE is taken if nothing owns the shadow banks, and the other commands are refused
   * - UPDATE with SWAP
     - UPDATE is taken if nothing owns the shadow banks, and SWAP is refused
   * - any commands while the solver owns the shadow banks
     - every command is refused

Every CTRL write loads AUTO from bit 2, so a command word must carry the AUTO
setting that the host wants.

.. list-table:: Requests in consecutive slots
   :header-rows: 1

   * - Slot *n*
     - Slot *n* + 1
     - Outcome
   * - TABLE_WRITE
     - TABLE window read of the same word
     - the new word
   * - TABLE_WRITE
     - STAGE write
     - the TABLE_WRITE writes the staging word as it was before the STAGE write
   * - TABLE_WRITE
     - CTRL.SWAP
     - the written word is in the bank that becomes active, and a sample in slot *n* + 2 uses it
   * - CTRL.SWAP
     - TABLE_WRITE
     - the word goes to the bank that was active up to slot *n*
   * - CTRL.SWAP
     - sample
     - the sample uses the new active bank, and every sample before slot *n* the old one
   * - TABLE_WRITE
     - CTRL.UPDATE
     - the update starts and takes its gains from the active bank. If it ends with a swap it has rewritten all 32 nodes of every shadow table, the written word included. If it is skipped, the word stays.
   * - accepted CTRL.CAPTURE or CTRL.UPDATE
     - TABLE_WRITE, CTRL.SWAP, CTRL.UPDATE, CTRL.CAPTURE, REF or OBS window read
     - refused

The solver's own table writes and swap meet host requests as follows.

.. list-table:: Solver and host on one table or bank
   :header-rows: 1

   * - Solver
     - Host or live path
     - Outcome
   * - table write of a shadow-bank word during an update
     - TABLE window read of that word
     - the word before or after the write; which one depends on where the update stands, and the order is free
   * - table writes during an update
     - live path
     - never meet, because the live path reads only the active bank
   * - swap at the end of an update
     - CTRL.SWAP or TABLE_WRITE in the same cycle
     - refused, because the swap falls in the last cycle of ownership. The first configuration word after it is taken, and a TABLE_WRITE there writes the new shadow bank.

Capture and update
------------------

A CAPTURE command in slot *n* records slots *n* + 1 to *n* + 512 in the
reference memory and, in parallel, 256 observation words on clk_obs, the first
of them OBS_DELAY clk_obs cycles after the request reaches the clk_obs side. A
slot without a sample is recorded as zero, and so is an observation word with
``obs_tvalid`` low. The capture is complete when the reference side has
recorded its 512 slots and the clk_dp side has seen the observation side's
done through its synchronizer, no earlier than 512 + 2 x OBS_DELAY cycles
after the command. CAPTURING falls and CAPTURED rises at the same edge. If AUTO
is set in the cycle of completion, UPDATING rises one cycle later.

An update ends with a swap of all three tables (SWAPPED set, UPDATES counted)
or without one (SKIPPED set), and UPDATING falls at the edge at which BANK
changes. After a swap, UPDATE_CYCLES takes its new value at that same edge, so
a read of it returns the new count from exactly the slot in which a STATUS read
first shows UPDATING clear and the new BANK. The count is the number of cycles
in which UPDATING was high, which is also the number of slots from the UPDATE
command to that first STATUS read. For an update started by AUTO it is one
less than the cycles from CAPTURED rising to the swap. An update takes at most
12,000 cycles.

A capture that a reset ends leaves the first words of the capture rewritten,
in capture order: reference entries from word 0, and observation words from
word 0 of observation memory 0 on into memory 1. Their number is not
specified. An UPDATE runs on them as they
are.

Resets
------

``rst_dp_n`` and ``rst_obs_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Each must be held low for
at least 20 ns with both clocks running. This covers two edges of the slower
clock for the root-gate enable, the two-stage release and the other domain's
synchronizer, and the capture handshake between the domains, which needs
13.3 ns of ``rst_dp_n`` and 10.7 ns of ``rst_obs_n`` (Clocking section,
Handshake crossings). The outcomes below hold for every delay of the crossings
that the constraints allow, whichever side sees a reset first.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_dp_n`` low
     - all drive and status valids go low at once, even with clk_dp stopped, and every ``tdata`` is zero from the second clk_dp edge after ``rst_dp_n`` falls; ``s_axis`` is ignored; every control register of the clk_dp domain returns to its reset value (registers to the map's resets, BANK, AUTO, STATUS and UPDATE_CYCLES to 0); reads in flight give no response; a capture or update in progress is abandoned, without ABORTED; the observation side sees the reset through its synchronizer and returns its handshake to idle, ending any observation capture. The reset itself starts no observation capture.
   * - ``rst_obs_n`` low
     - ``obs_tdata`` is ignored; the observation side returns to idle; the clk_dp side sees the reset through its synchronizer and, at the third clk_dp edge after ``rst_obs_n`` falls (the fourth if the synchronizer resolves late), ends a capture or update in progress, sets ABORTED and clears CAPTURED; tables, BANK, the registers and the sample stream are unaffected
   * - CAPTURE or UPDATE while the clk_dp side sees ``rst_obs_n`` low
     - the command is taken and ended in its own cycle. It sets ABORTED, and the other command bits of its CTRL word are refused as with any taken command. It leaves no other trace. CAPTURING, UPDATING and CAPTURED stay clear, and the shadow banks are not owned in the next slot, so a configuration word there is taken. No request reaches the observation side, nothing is written to the capture memories, the solver does not start, and a later CAPTURE records exactly the slots that follow its own.
   * - both low
     - both of the above, with STATUS held at 0

.. list-table:: Resets during a capture or an update
   :header-rows: 1

   * - Reset
     - Capture in progress
     - Update in progress
     - Neither
   * - ``rst_dp_n``, alone or with ``rst_obs_n``
     - the capture ends and STATUS reads 0
     - the update ends without a swap, STATUS reads 0 and BANK is 0, whichever bank the update was writing, so a partly written bank can become active
     - the registers return to their resets and BANK to 0
   * - ``rst_obs_n`` alone
     - the capture ends: CAPTURING and CAPTURED clear, ABORTED set, reference recording stopped
     - the update ends without a swap: UPDATING and CAPTURED clear, ABORTED set; the shadow bank of every table can be partly written, and a CTRL.SWAP would make that mix active
     - CAPTURED is cleared, ABORTED is unchanged

When ``rst_obs_n`` reaches the clk_dp side within a cycle of the observation
side's done, either the capture ends with ABORTED, or it completes and loses
CAPTURED as soon as the reset is seen. With AUTO set, the update that it
started is then ended with ABORTED. Which of the two happens is free.

Table contents and the gain copies are not reset, and every table word and its
gain copy entry are written together, so they agree through any reset. After
power-up the host writes all 32 nodes of both banks of the three tables
(TABLE_WRITE, CTRL.SWAP, TABLE_WRITE) before it relies on the drives or starts
an update. Because ``rst_dp_n`` makes bank 0 active, the host writes the
tables again after it, unless bank 0 is known to hold the wanted gains. A
TABLE_WRITE sampled in the last two cycles before ``rst_dp_n`` falls may or
may not reach its table.

If ``rst_dp_n`` rises ahead of clk_dp edge *e*, the first slot accepted is
the one sampled at edge *e* + 2, that is, the cycle after edge *e* + 1. Earlier
slots are ignored. A CAPTURE in that first slot runs normally, unless the
clk_dp side still sees ``rst_obs_n`` low (below). The observation side leaves
its view of ``rst_dp_n`` at the second clk_obs edge after the release reaches
its synchronizer (the third if that synchronizer resolves late), and the
release reaches it at most one clk_dp period after edge *e* + 1. A request
that reaches the clk_obs side before then is taken at that edge, and OBS_DELAY
counts from there. A CAPTURE taken in the last cycles before ``rst_dp_n``
falls can start its observation capture before the observation side sees the
reset, which then ends it, so that the observation memories are partly
rewritten.

If ``rst_obs_n`` rises ahead of clk_obs edge *e*, the observation side leaves
reset at edge *e* + 1 and can record a word from edge *e* + 2. The clk_dp side
sees the release at the second clk_dp edge after clk_obs edge *e* + 1 (the
third if its synchronizer resolves late). A CAPTURE or UPDATE in a slot sampled
before that edge is ended at once as above, and one sampled at it or later
runs normally. Its request crosses to the observation side after the release,
so every word that it records follows the release. The same holds in the first
slots accepted after ``rst_dp_n``, because the clk_dp side's view of
``rst_obs_n`` is not cleared by ``rst_dp_n``. So when the two resets are
released close together, a CAPTURE or UPDATE sampled at the second clk_dp edge
after clk_obs edge *e* + 1 either runs normally or is ended at once with
ABORTED, and which of the two happens is free.
