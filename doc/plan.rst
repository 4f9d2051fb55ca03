Charleston-DSE specification
============================

Charleston-DSE is the three-way Doherty split engine of one transmit chain of a
base-station radio SoC. It takes one baseband sample per clk_dp cycle (14-bit
I, Q and envelope at 1.125 GS/s) and produces the three drives of a Doherty
power amplifier: carrier, peak 1 and peak 2. Each branch applies a complex gain
that is interpolated from a 32-node table indexed by the envelope, and the two
peaking branches then pass a 4-tap fractional-delay filter. A least-squares
solver adapts the three tables from a capture of 512 reference samples and 512
observation samples, writes the shadow half of every table, and all three
tables swap on the same sample. The SoC holds eight instances, one per
transmit chain.

The block is one flat level, ``charleston``, in ASAP7, with eight SRAM macros.
The requirements estimate about 52,000 cells. The full function synthesizes to
about 96,000, and the Floorplan section sizes the outline from that netlist.
One level was chosen because the three branches, their tables and the solver's
table writes form one data flow at 1.125 GHz, and a partition boundary would
cut the table-read and table-write paths. Sign-off timing is therefore flat.
The ports and registers are specified in the Interface section.

Function
--------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - sample I and Q, drive I and Q
     - 14-bit two's complement
   * - envelope, breakpoints
     - 14-bit unsigned
   * - reciprocal width RW[k]
     - 16-bit unsigned, Q0.16
   * - fraction t
     - 16-bit unsigned, Q0.16
   * - gain g (I and Q)
     - 16-bit two's complement, Q2.14 (16384 is 1.0)
   * - slope s (I and Q)
     - 16-bit two's complement, gain LSBs per envelope LSB times 2\ :sup:`8`
   * - filter coefficient
     - 16-bit two's complement, Q2.14
   * - observation I and Q
     - 16-bit two's complement

In the formulas below, ``>>>`` is an arithmetic right shift (the floor of the
division), ``sat_n`` saturates to the range of an *n*-bit two's complement
number, and products are exact.

Segment finder
~~~~~~~~~~~~~~

The envelope *e* is compared with all 32 breakpoints at once. The node index
*k* is the highest *j* with *e* >= BP[*j*]. Below the range (*e* < BP[0]) the
sample is clamped to node 0 with offset 0. Otherwise the offset is
*e* - BP[*k*]. The fraction is

::

    t = min(offset * RW[k], 65535)   for k < 31 and not below the range,
    t = 0                            for k = 31 and below the range.

The breakpoints should ascend. If they do not, *k* is still the highest *j*
with *e* >= BP[*j*], and *e* < BP[0] is below the range whatever the other
breakpoints hold.

Branch
~~~~~~

Each branch reads its own table's word at {BANK, *k*}: gain *g* and slope *s*.
The interpolated gain is, for each of I and Q,

::

    G = sat16(g + ((s * offset) >>> 8))

and the gain is applied to the sample *x*:

::

    p_I = G_I * x_I - G_Q * x_Q
    p_Q = G_I * x_Q + G_Q * x_I
    d = sat14((p + 8192) >>> 14)

for each of I and Q. *d* is zero in a slot without a sample.

Slopes are chosen so that *g* + *s* * offset / 256 reaches the next node's gain
at the next breakpoint. The solver writes *s*\ :sub:`31` = 0, so the gain is
flat above breakpoint 31. Node 32 does not exist.

Fractional-delay filter and alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drive of the sample in slot *m* is, for the carrier, d_car[*m*], and for a
peaking branch with coefficients c0 to c3,

::

    f = c0 * d[m+1] + c1 * d[m] + c2 * d[m-1] + c3 * d[m-2]
    drive = sat14((f + 8192) >>> 14)

for each of I and Q, where d[*m* + 1] is that branch's product in the next
slot. Coefficient c1 is aligned with the carrier, so (0, 16384, 0, 0), the
reset value, passes the branch through aligned. The common half-sample set
(-1024, 9216, 9216, -1024) centres the peaking drive between slots *m* - 1 and
*m*, half a sample behind the carrier, and weighting c0 and c1 instead gives a
small advance. A plain 4-tap filter whose first tap is the newest sample would
lag the carrier by 1.5 samples with those coefficients, and could never lead
it. The extra slot of carrier and valid delay removes that (design review,
SR-5).

Latency
~~~~~~~

A sample on ``s_axis`` in cycle *n* leaves on all three drive streams in cycle
*n* + 18. The requirement allows 20. The Datapath section gives the stage
table. The carrier's matching delay equals the filter's pipeline plus the one
slot of alignment, so the latency is equal on all branches by construction.

Configuration word slots and empty slots drive zero with ``tvalid`` low.

Sample pipeline
---------------

.. list-table::
   :header-rows: 1

   * - Stages
     - Unit
     - Work
   * - 1
     - dse_ingress
     - input register, configuration decode
   * - 2 to 3
     - dse_segment
     - 32 compares, priority encode, table address {BANK, *k*}
   * - 4 to 7
     - dse_segment
     - offset, then in a side branch the fraction *t* and the reference entry for the capture
   * - 4 to 5
     - dse_branch
     - table read, registered beside the macro
   * - 6 to 8
     - dse_branch
     - interpolation *g* + *s* * offset
   * - 9 to 11
     - dse_branch
     - complex gain apply
   * - 12
     - dse_branch
     - round and saturate
   * - 13 to 17
     - dse_fd_filter or delay
     - 4-tap filter in the peaking branches, matching delay plus one slot in the carrier
   * - 18
     - dse_branch
     - output register

The Datapath section holds the exact table as built. The BANK register that
selects the active half of every table is used at the address stage, so all
three tables swap between two consecutive samples.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Ports and clocks
     - Contents
   * - ``u_car.u_table``, ``u_pk1.u_table``, ``u_pk2.u_table``
     - fakeregfile_64x64
     - read on clk_dp (live path and configuration reads), write on clk_dp (solver or TABLE_WRITE)
     - word {bank, node}: {slope Q, slope I, gain Q, gain I}
   * - ``u_obs_ram0``, ``u_obs_ram1``
     - fakeregfile_128x64
     - write on clk_obs, read on clk_dp
     - observation words 0 to 127 and 128 to 255
   * - ``u_ref_ram``
     - fakeram_256x64
     - single port on clk_dp
     - reference entries 2a (bits 31:0) and 2a + 1 (bits 63:32) in word a
   * - ``u_solver.u_acc_even``, ``u_solver.u_acc_odd``
     - fakeram7_64x256
     - single port on clk_dp
     - sixteen 64-bit sums of each even or odd node, four words a node

Reference entry (32 bits), for the sample of one slot:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - node index *k*
   * - 11:5
     - t7 = *t* >> 9, the interpolation weight of node *k* + 1 in units of 1/128
   * - 21:12
     - xI10 = sat10((x_I + 8) >>> 4)
   * - 31:22
     - xQ10 = sat10((x_Q + 8) >>> 4)

A slot without a sample stores zero. The split follows the solver's error
budget. Ten bits of I and Q keep the regressor's quantization noise near
-60 dB of full scale, below the residual that an update aims at. Seven bits of
fraction put the interpolation weights within 1/256 of their true value. Five
bits hold the node. Together they fill 32 bits, so two slots share a word and
512 slots fit the 256-word memory.

Observation word (64 bits): sample 2c in bits 31:0 (I in 15:0, Q in 31:16) and
sample 2c + 1 in bits 63:32. Observation sample *j* (0 to 511) is half *j* mod 2
of word *j* / 2 mod 128 of memory *j* / 256.

Accumulator node: the three real diagonal terms, the three complex
off-diagonal terms and the three complex right-hand sides of the node's 3 x 3
normal equations, and the node's sample count, as sixteen 64-bit sums in four
256-bit words. The Solver section gives the order.

Gain copies: because the tables' only read port serves the live path in every
slot, the solver keeps a register copy of the 96 complex gains of each bank
(2 x 3,072 flops). Two copies are needed, one per bank: with one copy, a host
that writes a single shadow entry and swaps would leave the solver
recomputing drives from gains that were never applied (design review,
SR-2). TABLE_WRITE and the solver's table writes update the copy of the
bank they write.

The platform ships Liberty for these macros at the typical corner only, so
they carry a 10% timing derate, and figures that rest on them are estimates.
The platform's simulation models of the fakeregfile and fakeram7 macros have
the wrong ports or are empty, so the project has its own models of all four.

Capture and update
------------------

A CAPTURE command starts both captures. The reference side records the 512
slots after the command's slot on clk_dp. The request crosses to clk_obs as a
toggle through a two-stage synchronizer, and OBS_DELAY, held from request to
done, is qualified by it. The observation side waits OBS_DELAY cycles and
writes 256 words (512 samples). It then toggles done back through a two-stage
synchronizer. The observation memories are read on clk_dp only after the
synchronized done, so their contents are stable when read. The capture is
complete when both sides are done, and with AUTO set the update starts.

The update runs on clk_dp and owns the shadow banks until it ends: lag search
with a normalized metric, fractional-lag estimate and observation
interpolation, accumulation of the normal equations of every node, reciprocals
of the loaded diagonals, a pair-dependence test, Gauss-Seidel sweeps,
multiplicative gain correction, slope formation, the writes of all 32 nodes of
the three shadow banks and their copy, and the swap. The Solver section
defines it exactly, with its schedule and cycle count for one, two and three
MACs. MAC_COUNT is 2. One MAC misses the 12,000-cycle limit, and the single-port
accumulators bind accumulation at eight accesses in nine cycles a node and the
sweeps at four accesses a step, so a third MAC shortens only the lag search.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Drives
   * - clk_dp
     - 888.889 ps (1.125 GHz)
     - 27 ps / 8 ps
     - sample path, configuration, reference capture, solver, table ports, observation memory read ports
   * - clk_obs
     - 1777.778 ps (562.5 MHz)
     - 53 ps / 8 ps
     - observation capture and observation memory write ports
   * - scan_clk
     - 10 ns (100 MHz)
     - 300 ps / 8 ps
     - every scan flop in shift mode

clk_dp and clk_obs are asynchronous. The timing clocks are named after their
ports and propagate through the clock controllers' cells, so no generated clock
is declared.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the registers
   * - func
     - 0
     - 0
     - clk_dp and clk_obs
   * - shift
     - 1
     - 1
     - scan_clk through both controllers; clk_dp and clk_obs reach only the controllers' own flops
   * - capture
     - 1
     - 0
     - two clk_dp or clk_obs pulses through the root gates, one domain at a time

Each fast clock has its own clock controller (``u_occ_dp``, ``u_occ_obs``) at
the root of its tree: a clock mux followed by one root gate for each branch.
On clk_dp the branches are free, config, sample and solver, and on clk_obs
free and capture. Exactly one root gate stands between the mux and each
branch, and synthesis adds clock gates only at the leaves. This keeps the
insertion delay inside 350 ps and lets the idle power target gate near the
root. The Clocking section specifies the
controllers, their protocol and their test.

The two resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. Registers behind a synchronizer use
a synchronous reset, since no ASAP7 scan flop has an asynchronous one, and
each domain's synchronized reset is ORed into all of its root-gate enables so
those registers get clock edges while in reset. Datapath registers are not
reset, but every valid bit is. The drive and status valids are also forced low
by the asynchronously asserted reset, so nothing leaves the block while its
clock is stopped in reset. Each reset must be held for at least 20 ns with
both clocks running. The Interface section states what each reset alone does.

Speed grades
------------

The block is built in two speed grades from the same RTL. Releases 1.0 and
1.1 are the 1.125 GHz grade. Release 1.2 is speed grade G1228, for transmit
chains whose DACs run at 1228.8 MS/s: it has release 1.1's function, ports,
macros, outline, pin placement and pin order, so the SoC places it in the
slot of the 1.125 GHz grade without a change to its floorplan or bump map.
Only the clocks and the figures that follow from them differ.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz grade
     - G1228
   * - clk_dp
     - 888.889 ps (1.125 GHz)
     - 813.802 ps (1.2288 GHz)
   * - clk_obs, asynchronous to clk_dp
     - 1777.778 ps (562.5 MHz)
     - 1627.604 ps (614.4 MHz)
   * - scan_clk
     - 10 ns
     - 10 ns
   * - Setup uncertainty, clk_dp and clk_obs
     - 27 and 53 ps
     - 25 and 49 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Edge budgets: west input and output, east output, south input
     - 400, 400, 450, 800 ps
     - 400, 400, 450, 800 ps
   * - Time inside the block after uncertainty: west input, east output, south input
     - 462, 412, 925 ps
     - 389, 339, 779 ps
   * - Macro power for the drop analysis: tables, observation, reference, accumulators
     - 1.2, 1.5, 2.5, 3.5 mW
     - 1.32, 1.64, 2.74, 3.83 mW
   * - Clock figures of the constraints
     - ``constraints/periods.sdc``
     - ``constraints/g1228/periods.sdc``
   * - Sign-off configuration
     - ``charleston`` (1.0), ``charleston_mute`` (1.1)
     - ``charleston_g1228``

The edge budgets stay as they are, because the SoC's floorplan and the routes
across the row to the neighbours do not change with the clock. The macro
figures scale with the clock (times 1.0923). Every other target holds in both
grades: setup and hold in all three modes at SS 0.63 V 100 C with OCV, hold
also at FF, skew at most 80 ps and insertion at most 350 ps per domain, idle
standard-cell power at most 15% of full load, SLVT at most 35% of cells,
static drop at most 3%, drive latency at most 20 cycles and equal on all
branches, one update within 12,000 cycles, one drive per cycle on each branch,
and signals on M1 to M7. Cycle counts are the same in both grades, so the
testbench's workload update takes 9,878 cycles in each (8.0 us in G1228).

Each grade's periods and setup uncertainties stand in its one file of clock
figures. Its mode constraints source that file first, and the build reads
the periods from it for the testbench's ``+period_ns`` plusarg, the power
runs, the clock controller simulations, the scan description and every own
check. Figures in this specification that depend on the period belong to the
1.125 GHz grade unless they name G1228.

Compact outline
---------------

Release 1.3 is the compact outline, for an SoC whose transmit row is shorter
and holds eight of these blocks, so that every square micron counts eight
times. It has exactly release 1.1's function, ports, macros and clocks (the
frozen RTL with the MUTE patch, clk_dp 1.125 GHz, clk_obs 562.5 MHz, scan_clk
100 MHz) and every target of the 1.125 GHz grade, in a die at least 15%
smaller and still 1.5:1. Its sign-off configuration is ``charleston_compact``
and its clock figures are those of ``constraints/periods.sdc``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Compact outline
   * - Die, n steps of 0.81 x 0.54 um
     - n = 311: 251.910 x 167.940 um, 42,306 um2
     - n = 283, the smallest n whose global route has no overflow: 229.230 x
       152.820 um, 35,031 um2 (goal at most 35,960)
   * - Core, 1.08 um margin
     - 249.750 x 165.780 um, 41,404 um2
     - 227.070 x 150.660 um, 34,210 um2
   * - Utilization at placement: cells, taps and macros over the core
     - 52.5%
     - about 62% (63.6% in the layout), by design
   * - Standard-cell density over the rows (outside macros, halos and
       blockages) at placement
     - 47.7%
     - about 59% (60.1%)
   * - Bumps whose 16 um pad lies wholly over the die (Integration notes,
       Power), 50 um grid per rail
     - 15 VDD, 12 VSS
     - 12 VDD (none east of x = 175 um), 12 VSS
   * - Pins
     - west, east, south and north as in the Interface section
     - the same edge for every port and, along each edge, the same order;
       positions placed again for the shorter edges
   * - Macro arrangement
     - table column a quarter of the width in (Floorplan section)
     - chosen by the floorplan study (Floorplan section, Compact outline)

The derivative departs from the starting utilization of 52% (Requirements,
item 8) by design: its outline is set by the area goal and the routing, and
the same netlist in 17% less area gives 63.6%. Releases 1.0 to 1.2 keep 52%. The
floorplan check centres its window on each configuration's own figure (52%,
or 63% for the compact outline, two points either way) and checks the die against the configuration's
own outline.

Every other target is the 1.125 GHz grade's: the clocks, uncertainties and
edge budgets of the Speed grades table, setup and hold in all three modes at
SS 0.63 V 100 C with OCV, hold also at FF, skew at most 80 ps and insertion at
most 350 ps per domain, idle standard-cell power at most 15% of full load,
SLVT at most 35% of cells, static drop at most 3% per rail with the macros at
1.2, 1.5, 2.5 and 3.5 mW, drive latency at most 20 cycles and equal on all
branches, one update within 12,000 cycles, one drive per cycle on each
branch, signals on M1 to M7 and power on M8 and M9. The RTL stays frozen; the
netlist is release 1.1's synthesis. The pin order along each edge is frozen
against release 1.1's final layout, so that the neighbours' routes across the
row keep their order; outline, pin positions, bumps, LEF and hand-off views
are the derivative's own.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - capture request toggle
     - clk_dp to clk_obs
     - two-stage synchronizer
   * - OBS_DELAY
     - clk_dp to clk_obs
     - held from request to done, qualified by the synchronized request
   * - capture done toggle
     - clk_obs to clk_dp
     - two-stage synchronizer
   * - observation memory contents
     - written on clk_obs, read on clk_dp
     - read only after the synchronized done
   * - reset state of each domain
     - both ways
     - two-stage synchronizer
   * - ``rst_dp_n``, ``rst_obs_n``
     - pins
     - reset synchronizers

Test
----

Scan uses mux-D flops (SDFH), swapped in after the floorplan and stitched by
placement into sixteen balanced chains. SDFH has only an inverting output, so
the chains invert, and the chain description records the parity of each flop.
A chain that passes from one clock tree to another does so through a DLLx1
lockup latch, and no chain ends on a synchronizer's first stage. The clock
controllers' flops and the reset synchronizers are not on chains. The flow
times one constraint set with scan_en and test_mode free, so that shift paths
get hold repair, and sign-off holds them by case analysis in each mode.

Timing budgets
--------------

At SS with 5% OCV, the clk_dp period leaves 862 ps after uncertainty. A west
input has 462 ps to its first register after its 400 ps budget, an east output
412 ps from its last register, and a south input 925 ps of the clk_obs period.
A table read spends about 240 ps in the macro with its derate, so the read data
is registered beside the macro before the interpolation multipliers. A 16 by 14
multiplier takes two stages. The root-gate enables are registered on the free
branch and checked as gating paths.

Insertion delay is at most 350 ps from a clock pin to any sink at SS, with the
controller's mux and root gate inside it, and skew at most 80 ps in each
domain. The split is 70 ps for the mux and root gate, 170 ps for the trunk and
110 ps for the leaf level with any inferred gate. All port registers of a
domain are balanced as one group, within 30 ps of their mean at SS and FF.
Flops are LVT, and SLVT is used only in the clock trunk and by timing repair,
at most 35% of cells. The Constraints section gives every exception and its
reason, and the Floorplan section the outline, macro placement and power grid.

Verification
------------

The reference model (the model folder) is an untimed, bit-exact description of
this specification. The self-checking testbench, written from this
specification, compares the design with it slot by slot and word by word. Its
runs and figures are in the Verification section.

RTL freeze
----------

The RTL is frozen at commit 5b84a8d, the last change to rtl/ (the end of a
command taken in the last cycle of the observation reset). At that commit the
testbench's twelve runs pass on the RTL and on both netlists, the mutant and
coverage checks pass, and the equivalence proofs hold. A later change to rtl/
needs a reason from a report, a review or a failing test, given in its commit
and in runs/.
