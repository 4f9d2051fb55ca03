Datapath
========

The datapath carries one slot per clk_dp cycle from ``s_axis`` through the
input register, the segment finder and the three branches to the drive ports.
A configuration word takes a slot of its own. It is decoded at the input
register, and where it reads a table it uses the table's read port in its own
slot, exactly as a sample does. Beside the sample path sit the register file,
the read-response pipeline that feeds ``sts``, the control unit (ownership,
BANK, STATUS, the capture handshake and the root-gate enables), the reference
capture on clk_dp and the observation capture on clk_obs.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_ingress``
     - dse_ingress
     - input register, configuration decode, register file, read responses, status stream
   * - ``u_control``
     - dse_control
     - commands and refusals, ownership, BANK, STATUS, clk_dp side of the capture handshake, root-gate enables
   * - ``u_segment``
     - dse_segment
     - compares, priority encode, table address, offset, fraction and reference entry, valid and marker pipeline
   * - ``u_car``, ``u_pk1``, ``u_pk2``
     - dse_branch
     - table (``u_table``), interpolation, gain apply, rounding, filter (``u_filter``, dse_fd_filter, peaking only) or matching delay, output register
   * - ``u_capture``
     - dse_capture
     - reference capture, and the clk_dp ports of the reference and observation memories
   * - ``u_obs_capture``
     - dse_obs_capture
     - observation capture, clk_obs side of the handshake

Sample pipeline
---------------

A slot that is on ``s_axis`` in cycle *m* is sampled by the input register at
the end of that cycle, and stage *i* holds it in cycle *m* + *i*. The output
register is stage 18 on every branch, so the drives of slot *m* leave in cycle
*m* + 18. A peaking drive also needs the product of slot *m* + 1, which
reaches stage 12 one cycle later. Its filter therefore starts one stage later
than the carrier's delay, and both end in stage 17.

.. list-table::
   :header-rows: 1

   * - Stage
     - Segment finder
     - Every branch
     - Peaking branch
     - Carrier
   * - 1
     - input register (``u_ingress``)
     -
     -
     -
   * - 2
     - 32 compares *e* >= BP[*j*]
     -
     -
     -
   * - 3
     - priority encode of *k*, below-range flag, BP[*k*] and RW[*k*] by one-hot select, table address {BANK, *k*}
     -
     -
     -
   * - 4
     - offset *e* - BP[*k*], zero below the range
     - table read, registered inside the macro
     -
     -
   * - 5
     - fraction partial products, offset RW[*k*] in two 16 x 7 halves
     - table word registered beside the macro, and the branch's own copy of the offset
     -
     -
   * - 6
     - fraction product
     - slope times offset, two 16 x 7 partial products per part
     -
     -
   * - 7
     - fraction *t* and the reference entry (*k*, t7, xI10, xQ10)
     - slope times offset
     -
     -
   * - 8
     -
     - G = sat16(g + ((s offset) >>> 8)), and the branch's own copy of the sample
     -
     -
   * - 9
     -
     - gain apply, eight 16 x 7 partial products
     -
     -
   * - 10
     -
     - the four real products
     -
     -
   * - 11
     -
     - complex sum *p*
     -
     -
   * - 12
     -
     - *d* = sat14((*p* + 8192) >>> 14), zero in a slot without a sample
     -
     -
   * - 13
     -
     -
     - taps hold *d*\ [*m*], *d*\ [*m* - 1], *d*\ [*m* - 2] while stage 12 holds *d*\ [*m* + 1]
     - delay
   * - 14
     -
     -
     - coefficient partial products, sixteen 16 x 7
     - delay
   * - 15
     -
     -
     - pair sums c0 d[m+1] + c1 d[m] and c2 d[m-1] + c3 d[m-2]
     - delay
   * - 16
     -
     -
     - filter sum *f*
     - delay
   * - 17
     -
     -
     - sat14((*f* + 8192) >>> 14)
     - delay
   * - 18
     -
     - output register; ``tdata`` zero and ``tvalid`` low in a slot without a sample
     -
     -

Every 16 x 14 product is split at the 14-bit operand into a signed high half
(bits 13:7) and an unsigned low half (bits 6:0). The two partial products are
registered and added in the next stage, so no register-to-register path holds
more than one 16 x 7 multiplier. Each branch registers the offset and the
sample itself before its multipliers, which keeps their fan-out inside the
branch. The valid bit of each slot travels in the
segment finder, which gives the branches the valid of stage 11 (to zero *d*)
and of stage 17 (for the output register).

The BANK register is read at stage 3 for the table address. BP[*k*] and
RW[*k*] are also selected at stage 3, so a write that the input register
decodes in cycle *n* + 1 (for a configuration word in slot *n*) is seen by
slot *n* + 1 and by no earlier slot. The filter coefficients are applied at
stage 14, too late for that rule to hold if the filter used the register file
directly. Each peaking filter therefore holds its own copy of its four
coefficients (reset to 0, 16384, 0, 0), and a coefficient write travels down
the pipeline with its own slot and is written into that copy when it reaches
stage 12. The write data rides in the sample field of the configuration
word's slot up to stage 7. The register file keeps the value that reads
return, updated at once.

Configuration and read responses
--------------------------------

The input register is decoded combinationally in the cycle after the slot.
Register writes take effect at the end of that cycle, so a read in the next
slot returns the new value. TABLE_WRITE is registered in that cycle with the
table, the shadow bank (the complement of BANK at the command's slot) and the
node, and the table's write port takes it at the end of the following cycle,
with the staging word as data. The solver's gain copy is updated through
``copy_wr_valid`` in that same cycle. A read of that table word in the next
slot reaches the read port two cycles after the write, so it returns the new
word.
The write port carries the solver's writes while the solver's write enable is
high and TABLE_WRITE otherwise.

Every read gives its byte on ``sts`` eight cycles after its slot. The request
is registered at stage 2 and the byte passes through the following stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Read response pipeline
   * - 2
     - request registered; a REF or OBS window read that is not refused drives the memory's read port
   * - 3
     - register byte selected from the register file and STATUS
   * - 4
     - reference or observation memory byte, read at the edge that ends stage 2
   * - 5
     - wait for the table word beside the macro
   * - 6
     - table byte, from the word that the slot's own table read left at stage 5 (table 3 reads zero)
   * - 7
     - carried
   * - 8
     - ``sts_tdata`` and ``sts_tvalid`` registered

The commands of one CTRL word act in the order CLEAR, CAPTURE, UPDATE, SWAP.
CLEAR clears the sticky bits as they were before the word. A CAPTURE that is
accepted takes ownership at once, so an UPDATE or SWAP in the same word is
refused, and an accepted UPDATE refuses a SWAP in the same word. Every refusal
of the word then sets REFUSED. AUTO is written with every CTRL write.

Clock branches
--------------

Each branch has one root gate in its clock controller. Every enable is a
register on the free branch, loaded one edge before the branch edge that it
opens, and the controller ORs the domain's synchronized reset into it.

.. list-table::
   :header-rows: 1

   * - Branch
     - Clocks
     - Enable
   * - clk_dp free
     - input register, control unit, BANK, synchronizers on clk_dp, reset synchronizer
     - always
   * - clk_dp config
     - register file
     - a configuration write on ``s_axis`` in the cycle before
   * - clk_dp sample
     - segment finder, branch pipelines, table read ports, filter taps and coefficient copies, read-response pipeline
     - for 18 cycles after the last slot (sample or configuration word) on ``s_axis``
   * - clk_dp solver
     - solver and gain copies, accumulators, reference capture, reference memory, observation memory read ports, table write ports
     - a capture, a pending AUTO update or an update in progress, a REF or OBS window read, or a TABLE_WRITE in flight, and two cycles more
   * - clk_obs free
     - observation sequencer, synchronizers on clk_obs, done toggle, reset synchronizer
     - always
   * - clk_obs capture
     - observation input register, observation memory write ports
     - from the synchronized request to the last memory write, and one edge more while a write enable is still high

The sample branch's count of 18 covers stages 2 to 18, the edge that clears
the output valid, the eight-cycle read responses and the coefficient write at
stage 12. Slots without a sample enter the taps as zero, so by the time the
branch stops every valid is low and every filter tap is zero, and a restarted
pipeline never sees a stale tap.

Resets
------

Both synchronized resets are synchronous resets for the registers behind
them. Datapath registers have no reset, and every valid, marker and control
bit has one.

.. list-table::
   :header-rows: 1

   * - Unit
     - Reset of its own domain
   * - ``u_ingress``
     - input valid low, so ``s_axis`` is ignored; register file to the map's reset values; read-response valids low; ``sts_tvalid`` low at once through the asynchronous reset
   * - ``u_control``
     - BANK, AUTO, STATUS and the update count to 0; capture, update and enables idle; request toggle cleared at the eighth edge of the reset
   * - ``u_segment``
     - valid and marker pipeline low; the table read enable low
   * - ``u_car``, ``u_pk1``, ``u_pk2``
     - output valid low, and ``drv_*_tvalid`` low at once through the asynchronous reset; filter coefficient copies to 0, 16384, 0, 0; *d* enters the taps as zero, so the taps clear within four edges; tables are not reset
   * - ``u_capture``
     - recording and write pending cleared
   * - ``u_obs_capture``
     - sequencer idle, done toggle cleared at the fourth edge of the reset, capture enable and write enables low
   * - ``u_solver``
     - as the Solver section gives for ``rst_n``

No reset clears the handshake synchronizers. While a side is in reset or sees
the other domain in reset through its synchronizer, it takes no handshake
event, and the clk_obs sequencer stays idle. The Clocking section's Handshake
crossings gives how the seen registers follow the toggles then, and why each
toggle is cleared only some edges into its reset.
While the clk_dp side sees the observation domain in reset, a capture, an
update or a pending AUTO update ends at once (the solver gets ``abort``), and
ABORTED is set. CAPTURED is cleared while that reset is seen.

Crossing handshake
------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - request toggle
     - ``u_control``
     - ``u_obs_capture``
     - two-stage synchronizer on clk_obs
   * - OBS_DELAY held
     - ``u_control``
     - ``u_obs_capture``
     - loaded with every accepted CAPTURE and held until the next one; read on clk_obs only in the cycle in which the synchronized request is taken
   * - done toggle
     - ``u_obs_capture``
     - ``u_control``
     - two-stage synchronizer on clk_dp
   * - clk_dp reset
     - ``u_rst_dp``
     - ``u_obs_capture``
     - two-stage synchronizer on clk_obs
   * - clk_obs reset
     - ``u_rst_obs``
     - ``u_control``
     - two-stage synchronizer on clk_dp
   * - observation memories
     - ``u_obs_capture`` (write)
     - ``u_capture`` (read)
     - read on clk_dp only after the synchronized done, or by a window read outside a capture

An accepted CAPTURE in slot *n* toggles the request at the end of cycle
*n* + 1 and marks its slot in the segment finder, unless the clk_dp side sees
the clk_obs reset in that cycle and ends the command at once. The reference
capture sees the mark at stage 7 and stores the entries of the next 512
slots, two to a word, writing word *a* once entry 2*a* + 1 has arrived.

On clk_obs, let *s* be the edge at which the request synchronizer's second
stage takes the new toggle. The sequencer takes the request in the cycle
after *s*, loads OBS_DELAY (*D*) at edge *s* + 1 and opens the capture branch
from edge *s* + 2. Observation word *w* (0 to 255) is the one sampled at edge
*s* + 2 + *D* + *w*, stored as zero where ``obs_tvalid`` is low, and written to
memory *w* / 128 at word *w* mod 128 one edge later. The done toggle changes
at the edge of the last write.

The capture is complete in the cycle in which the clk_dp side has seen both
the reference capture's last write and the synchronized done. CAPTURING falls
and CAPTURED rises at the end of that cycle, and with AUTO set ``update_start``
follows one cycle later. Ownership covers that cycle too, so no TABLE_WRITE or
SWAP can slip in between.
