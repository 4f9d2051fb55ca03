Verification
============

The self-checking testbench ``charleston_tb`` drives the design only at its
ports and compares every port with the reference model, slot by slot. It was
written from the Interface, Function and Solver sections of the
specification, and it takes its expected values from the model, never from
the design. Each run is one ``+test=NAME`` argument, and a run passes when
its last line is ``BENCH PASS``. Any mismatch prints ``BENCH FAIL`` with the
slot, the expected and the seen value, and raises an error. Every run has a
watchdog at 60 us of simulated time, which the ``resets`` run extends to
100 us, and which each round of a solver case, and each capture of the
``update`` run after its first, moves on to 30 us after its start.

Set-up
------

clk_dp runs at 0.888889 ns and clk_obs at 1.777778 ns in every run, with a
phase between the two that each run draws from its own seed. The
``+period_ns`` plusarg sets clk_dp's period and clk_obs at twice it; speed
grade G1228's design file gives every run ``+period_ns=0.813802``, and the
twelve runs pass there with the same figures. ``scan_en``,
``test_mode``, ``test_capture_sel`` and ``scan_in`` are held at 0 except in
the ``scan`` run, which also runs scan_clk at 10 ns in functional mode. Both
resets are asserted at time zero and released together after at least 30 ns,
unless a run says otherwise. ``$urandom`` is seeded from the run's name, so a
run repeats exactly.

A typical set-up programs 32 breakpoints from 256 to 16000 in segments of 576,
512 and 384 envelope steps, their reciprocal widths, the half-sample set
(-1024, 9216, 9216, -1024) on peak 1 and (-512, 12800, 4608, -512) on peak 2,
OBS_DELAY 2 and LAG_NOMINAL 15. It then writes all 32 nodes of the three
tables into bank 1, swaps, and writes all 32 nodes of bank 0. The tables
describe a Doherty split: the carrier works over the whole range, peak 1
opens above node 13 and peak 2 above node 21.

The sample stream is a sum of seven tones with random frequencies and phases,
whose envelope input is twice the magnitude of the sample, clipped to 16383.
The observation stream comes from the model's amplifier stand-in, fed with
the drives seen at the ports: each branch has its own complex gain, the sum is
mildly compressed and delayed by three samples, and two samples go out in each
clk_obs cycle.

Scoreboard
----------

Every slot that the design accepts steps the stream model once. The drives of
slot *n* are compared in cycle *n* + 18 on all three branches, and the read
response of slot *n* in cycle *n* + 8. A slot is one edge of the clock that
reaches the clk_dp registers: a clk_dp edge in functional mode and each of the
two pulses of a clk_dp capture. Every other cycle must have the valids low and
``tdata`` zero. A slot counts as accepted by the rule of the Resets section:
after ``rst_dp_n`` rises ahead of edge *e*, the first slot accepted is the one
sampled at edge *e* + 2. The data of a cycle with its valid low is not judged
while ``rst_dp_n`` is low and for 24 cycles after it rises, because datapath
registers are not reset.

The model has no timing, so the testbench tells it when five events happen.
Each is placed from what the ports show, and each is bounded by the
specification:

.. list-table::
   :header-rows: 1

   * - Event
     - Placed at
     - Bound checked
   * - capture complete
     - the first STATUS read with CAPTURED set, with STATUS read in every slot from 512 slots after the CAPTURE command
     - 512 + 2 x OBS_DELAY to 552 + 2 x OBS_DELAY cycles after the command
   * - update end with a swap, under traffic
     - the first slot whose carrier drive follows the new tables, all earlier slots following the old ones
     - UPDATE_CYCLES within 3 cycles of the count seen at the ports
   * - update end otherwise
     - the first STATUS read with UPDATING clear
     - none
   * - ``rst_obs_n`` seen by clk_dp
     - the first STATUS read that shows its outcome, with STATUS read in every slot
     - at most 8 cycles after the assertion
   * - ``rst_obs_n`` held and released as clk_dp sees it, around commands ended at once
     - from the sixth slot after the assertion to the first slot whose CAPTURE the clk_dp side takes, which a search with the same release finds beforehand
     - none

The model counts the slots of an update, so every read of UPDATE_CYCLES is
compared with its count, except after a swap that the drives place only
between two slots further apart.

STATUS reads next to an event leave out the bits that the event may change a
cycle earlier or later:

- UPDATING, from one read before to three reads after CAPTURED rises with AUTO set;
- BANK, UPDATING, SKIPPED and SWAPPED, within three reads of the end of an update;
- all but CAPTURED, REFUSED and ABORTED, in a single read taken during an update under traffic;
- CAPTURING, UPDATING, CAPTURED and ABORTED, in the two reads at the outcome of ``rst_obs_n``.

The observation memories are read back after each capture through the OBS
window. They must hold 256 consecutive words of the observation stream, those
with ``obs_tvalid`` low as zero, starting within 64 words after the CAPTURE
command. The words read back then become the model's observation memory,
while the reference memory is the model's own. After a capture that
``rst_dp_n`` ends, the model likewise takes the memories from a read back,
and every later read back before the next capture must match it, because
only a capture writes them. The new tables of an update
are read back through the TABLE window and compared word by word with the
model, which names the first node that differs together with the model's
lag, fractional lag, interpolator taps and the node's sums, kept and held
flags and corrections.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 60 15

   * - Run
     - What it checks
     - Review cases
   * - ``workload``
     - Table set-up of both banks, an isolated sample for the latency, then a sustained full-rate stream with a capture (AUTO set) and the whole update under traffic. Every drive before and after the swap is checked, the new bank is read back, and the three figures are measured. This is also the power workload, between ``load_start_ns`` and ``load_end_ns``.
     - DR-10, DR-16, SR-5
   * - ``update``
     - A capture with AUTO clear, in which every seventh observation word has ``obs_tvalid`` low, both windows read back, UPDATE, and every word of the new active bank compared bit for bit. Then three captures whose observation is silent, each followed by UPDATE and the same comparison. In the first it is silent for its first 131 to 188 samples, as for a burst that starts late, and with LAG_NOMINAL at the true lag the search must choose that lag. In the second the silence, timed from the first, ends at sample 506 to 511. At lag index *i* the search reads observation samples up to 505 + *i*, so the lower lags see no observation energy and their metrics divide by zero, which gives zero, and a lag with energy must win. In the third the observation is silent throughout while the reference is not. Every metric is then zero and the lowest lag wins, and the whole-capture metrics are zero as well, so F is that lag. The tables of the first of the three updates are then written back and made active. Last, an update with SWEEPS 1 on a stream whose envelope steps through 512 levels spread evenly over the range, so that every node up to 30 is solved (node 30 of peak 2 must be). With a single Gauss-Seidel sweep, a step lost at either end of the sweep reaches the tables, where later sweeps would make it good. Then two solver cases with COUNT_MIN 20, the carrier tables at 16384 and both peaking tables at 5000, each with the error measured on its four captures and on 512 slots after the last update: the filters at their resets, the white stream with gaps and amplifier gains 12000 + 1500j, 10000 - 1500j and 9000 + 2500j (error 0.0196 at the start); and filters (-1024, 9216, 9216, -1024) and (3000, 13384, 0, 0) with two tones of 2900 at 0.008 and 0.012 cycles per sample and a carrier gain of 13000 + 1500j (0.0325). The error must end below a tenth of its start. A pair-dependence rule that holds both branches of a dependent pair leaves it where it was, because with aligned filters or a narrowband signal every pair of a node is dependent. The run ends with one more solver case, an update with LOADING 0, which makes every loaded diagonal the normalized diagonal plus 1. With LOADING at its reset every loaded diagonal has at least 9 bits. One branch is at 16384 in each third of the nodes (the carrier up to node 10, peak 1 up to node 20 and peak 2 above), and the other two step down from about 1450 by 2^-0.39 a node. The magnitude of the stream rises from 100 to 6900 over every 512 samples at a uniform phase, so a sample and its neighbours fall in the same segment, and the filters (8000, 16384, 8000, 0) and (-7000, 16384, -7000, 0) are symmetric, so every branch has the same delay. TARGET is 0, which asks each branch for a correction of about minus its amplifier gain. The corrections of the weak branches then stay clear of saturation and follow their reciprocals. Every branch must reach each width of the loaded diagonal from 3 to 8 bits at a node where it is solved and not tied, and the new tables must match the model.
     - DR-10, DR-11
   * - ``idle``
     - Clocks running, no samples and a few STATUS reads between ``idle_start_ns`` and ``idle_end_ns``, for the idle power.
     -
   * - ``config``
     - A write in the last ignored slot after power-up and reads in the first accepted ones; the reset value of every byte from 0x0000 to 0x00FF with no samples flowing; a write and read-back of every register; writes to read-only and unmapped addresses; reads of unmapped addresses and of table 3; CTRL keeping AUTO alone; both banks of every table through the TABLE window; a read of a table word in the slot after its TABLE_WRITE; TABLE_WRITE, SWAP, UPDATE, CAPTURE and REF and OBS reads while a capture and while an update own the shadow banks (REFUSED set, nothing changed); an update on an empty capture (SKIPPED); CLEAR. Its captures use OBS_DELAY 0.
     - DR-3, SR-2
   * - ``range``
     - Full-scale and below-range envelopes mixed into the stream, then a capture of end segments only, after which nodes 1 to 30 must keep their gains. The lag search ends at its first candidate.
     - DR-4
   * - ``starved``
     - Two updates in a row, each with two samples near node 5 against COUNT_MIN 4. Node 5 keeps the gains applied before the first update in both new banks, and every word, the slopes of nodes 4 and 5 included, matches the model after each swap. Between the updates all 96 words of the shadow bank are written with gains that differ from the active ones, which must not reach the gain copy that the second update reads.
     - DR-1
   * - ``idlecap``
     - An all-zero capture with AUTO set ends SKIPPED with no swap and both banks of every table unchanged; a capture with a sample in every slot except the 128 entries that the lag search reads ends SKIPPED as well.
     - DR-7, SR-4
   * - ``peaks``
     - An impulse at node 28 among zero samples: the carrier drive is centred on its own slot and both half-sample peaking drives 0.5 slots after it (not 1.5). Then an update with equal filters and equal peaking gains from node 22 up, and peak 2 off below: peak 2 stays at zero gain below node 22, and both peaking branches stay equal at nodes 23 to 31. Last, a solver case with the filters (-1024, 9216, 9216, -1024) on both peaks, both peaking tables at 5000, the white stream with gaps and amplifier gains of 12000 + 1500j for the carrier and 10000 - 1500j for both peaks: after each of the four updates both peaking tables must be equal at every node, some peaking gain must have changed, and the error must end below a tenth of its start (0.048). Solving the two peaks as separate branches (DEP_SHIFT 0) parts them.
     - DR-2, SR-5, SR-6
   * - ``copy``
     - An update writes bank 0 and swaps; the host writes carrier node 5 of bank 1 alone and swaps back; the next update starves node 9, which must come out with the gain of bank 1 that was applied, not the one of the update before.
     - SR-2
   * - ``lag``
     - A transmitter that is already right (unit amplifier, unit carrier gain) seen with half a sample of extra delay: the fractional lag is within 0.3 samples of the truth, and the carrier gains of nodes 2 to 31 move by less than 1%. Then a ramp that rises over every 512 samples: the chosen lag is the true one and the gains again move by less than 1%. Then six rounds of each of two solver cases on such a transmitter, each round writing the tables again, waiting 300 to 400 slots and making one capture and one update. First a ramp of constant phase, magnitude 20 + r k for k = 0 to 299 with r from 16 to 27, which starts two slots after the CAPTURE command with a STATUS read between them, after white samples or after silence, with OBS_DELAY 0 to 2, LAG_NOMINAL within three of the true lag and a delay of 12 samples. F must round to the true lag, and the carrier gains must move by less than 1% from the first node at an envelope of 1,400 (node 7). Then a carrier at +150 MHz with the envelope 3750 + 2250 sin(2 pi n / 1024), delayed by 24 samples and a fraction drawn for each capture, with OBS_DELAY 1 and LAG_NOMINAL the whole part of the true lag. After each update the testbench reads the REF window back and finds the best lag that the capture allows, the continuous lag that maximizes the solver's metric over the same entries (32 to 507 - LAG_NOMINAL), with the observation demodulated at the carrier, interpolated by a cubic Lagrange filter and modulated again. F must lie within half a sample of the true delay, and within 0.03 sample of the best lag. At every node of 32 samples or more the carrier gain may move by at most 2 sin(pi f0 (e + 0.03)) + 1.5% (f0 = 0.1333, e the best lag's error against the true delay), the turn that the lag error gives at +150 MHz plus the 4-tap interpolator. Nodes of fewer samples are not judged, because at the start of the capture they take the gap of the CAPTURE slot, which the amplifier smears. The run prints the true delay, the best lag and its error, F, F minus the best lag, the bound and the largest move with its node.
     - SR-3, SR-4
   * - ``resets``
     - ``rst_dp_n`` alone for 20 ns in mid-traffic, with a write in the last ignored slot and reads in the first accepted ones; ``rst_obs_n`` alone for 20 ns in a capture (ABORTED, the stream unaffected); a capture after it; ``rst_obs_n`` in each of the first six cycles after a CAPTURE command; ``rst_dp_n`` in each of eight cycles around the end of a capture; ``rst_obs_n`` in every other cycle across the end of a capture, which either aborts it or clears CAPTURED after it completes; ``rst_obs_n`` in an update (ABORTED, no swap); both resets together in a capture under traffic; ``rst_dp_n`` with clk_dp stopped while a drive and a status byte are valid, which must fall at once; ``rst_dp_n`` alone after each of two complete captures, each followed by a capture that must start and complete; ``rst_obs_n`` released once in the high and once in the low phase of the clk_obs cycle before edge *e*, each followed by a CAPTURE in one slot after another until one is no longer aborted, which must be the same slot counted from edge *e* for both phases; a CAPTURE in that slot, which must not complete in less than 512 + 2 x OBS_DELAY cycles, and one a slot later, which must complete with OBS_DELAY 20 and hold 256 consecutive words; a capture and update under traffic; and last ``rst_dp_n`` for 24 ns, 100 cycles into a capture, with clk_obs stopped after 21 ns and started again after the release, where the restart must change no word of the memories. The valids must be low 10 ps after every ``rst_dp_n`` assertion. After that, ``rst_obs_n`` is held for thirteen clk_obs cycles and released at a fixed phase, and a search finds the first slot whose CAPTURE the clk_dp side takes. A CAPTURE one to five slots before that slot, which is ended at once, is followed by one in it, with samples in every other slot. The reference window must start at the slot after the second, STATUS must show ABORTED and not REFUSED, and with the two commands in adjacent slots the observation memories must not change in the 600 slots after the capture. This catches an ended CAPTURE that still marks the slot where recording starts. Then the same with UPDATE, from bank 0 with UPDATE_CYCLES at 0 after ``rst_dp_n``: STATUS is read in every slot of the update, the first read with UPDATING clear must be the first with the new BANK and SWAPPED, UPDATE_CYCLES must equal the slots from the command to that read, and the new tables must match the model. After another ``rst_dp_n`` the same update runs from the same state with UPDATE_CYCLES read in the eight slots around its end, and its new count must first show in the slot in which the first update showed UPDATING clear, which catches a count that changes a cycle before BANK.
     - DR-6, DR-12
   * - ``scan``
     - Ten test sessions, each of which enters shift mode (``test_mode`` and ``scan_en`` high together), takes one capture and returns to shift and then to functional mode, with scan_clk held low throughout. A clk_dp capture gives exactly two slots (the model steps twice), and a clk_obs capture gives two observation words and no slot, with the drive and status ports unchanged. ``scan_en`` falls at a different phase of both fast clocks in each session, at least 50 ps from their edges. The first four sessions cross a sample stream with reads in flight, one with a STATUS read and one with a SWAP in the second clk_dp pulse. The other six fall inside a capture of 512 samples, after which the observation memories must hold 256 consecutive words of those sent at the edges that reach the clk_obs registers, and the reference window read back must match the model. The capture must complete within the bound of the Scoreboard section, whose upper end each clk_dp capture inside it raises by two slots and whose lower end each clk_obs capture lowers by four, because each moves one side of the crossing ahead of the other. scan_clk runs at 10 ns in functional mode, where the clock muxes must ignore it. The tester rules of the Clocking section are kept.
     -

The solver cases start from ``rst_dp_n`` alone, so every register that they
do not name is at its reset. Their breakpoints run from 0 to 7000 in 31 equal
segments with matching reciprocal widths, both banks of every table are
flat, and every stream has its envelope equal to the magnitude of the
sample. White samples have a uniform phase and are uniform over the disc of
radius 6000, and in the white stream with gaps about one slot in ten is empty
or a STATUS read. The amplifier stand-in applies the three branch gains
without compression. Unless a case says otherwise, OBS_DELAY is 1 and the
amplifier delays by 12 samples. LAG_NOMINAL is set from the observation window read back,
after the capture and before UPDATE. The error is the power of TARGET x minus
the amplifier output, aligned, over the power of TARGET x, taken from the
samples and the drives at the ports.

From release 1.1 the patched testbench (eco/mute.patch) runs ``config``,
``peaks`` and ``resets`` with ``+mute``, which adds a MUTE sequence after the
run's own checks. The model carries each slot's MUTE with its sample, so the
scoreboard checks every muted drive as zero with ``tvalid`` high and every
other drive as before. The twelve runs and their figures are otherwise those
of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 18 62 15

   * - Run
     - MUTE sequence
     - Review cases
   * - ``config +mute``
     - Read-back in the slot after each write (0xFFFF reads 0x07 at 0x009A and 0x00 at 0x009B, 0xFFF8 reads 0x00, a write to the odd address, reads in the slots before and after a write); the slot boundary for each branch alone and all three together, with the samples of slots *n* - 1 and *n* + 1 around the write; writes in consecutive slots (set then clear mutes nothing, clear then set, three in a row, writes alternating with samples); 120-sample stretches of each pattern with a sample in every slot and with gaps longer than 18 slots, so that the sample branch clock stops while a branch is muted; latency and throughput with all three branches muted.
     - ER-1, ER-2, ER-3
   * - ``resets +mute``
     - ``rst_dp_n`` for 20 ns in a stream with all three branches muted, a MUTE write in the last ignored slot and a sample in the first accepted one, which must be driven on all branches, with MUTE reading 0 afterwards; a MUTE write in the first accepted slot, which the next sample sees.
     - ER-1
   * - ``peaks +mute``
     - Peak 1 muted inside a capture with AUTO clear, after which both capture windows must match the model (the reference capture never sees MUTE); a clean capture with AUTO set and peak 2 muted through the update and the swap, after which the new tables must match the model, peak 2 must stay zero and the new gains must act once MUTE is cleared.
     - ER-4

With the model moved one slot late or early, and with each of twelve faults
planted in a copy of the patched RTL (the pipeline tapped a stage early or
late, the MUTE reset lost or wrong, the gate moved to the filter input, the
valid gated too, MUTE ignored, any register write loading MUTE, a stuck write
or pipeline bit, the peaking mute bits swapped, a wrong read-back byte), at
least one of the three runs failed. Taking the gate's bit from stage 16
instead of stage 17 passed every run, and cannot be seen at the ports: a slot
that carries a sample carries no MUTE write, so stages 16 and 17 of a valid
sample always hold the same bit. The pipeline therefore has one stage more
than it needs.

Crossing delays
---------------

With zero wire delay, a reset and the handshake toggle that the same reset
clears reach the other clock domain in one fixed order. ``crossing_tb``
wraps ``charleston_tb`` and gives a delay to each of the four nets that carry
a reset or a toggle into a synchronizer of the other clock: the clk_obs reset
and the done toggle into ``u_control``, and the clk_dp reset and the request
toggle into ``u_obs_capture``. At each edge of a synchronizer's clock, where
the first stage took another value than its input had one delay before the
edge, the stage is overwritten with that earlier value 1 ps after the edge.
The bench itself must stay at the ports, because sign-off also runs it on
the netlists and on the flattened design of its mutant check, so the wrapper
is a bench of its own on the RTL, outside sign-off. It is built from the
bench's files with ``tb/crossing_tb.sv`` added and ``crossing_tb`` as the top,
and its single run is ``crossings``, which ``charleston_tb`` alone also runs,
without delays. ``make crossing-sim`` runs it in the simulator at the periods
of both grades, in CI, in about 3 s.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Sweep
     - Each step
     - Must hold
   * - ``rst_obs_n`` against the done toggle
     - a capture to completion, which leaves the done toggle at 1, then a capture with OBS_DELAY 24, in which ``rst_obs_n`` falls before a clk_obs edge once the reference side has recorded its 512 slots, while the observation side still records. STATUS is read in every slot around the reset.
     - no read shows CAPTURED, and the capture ends with CAPTURING and CAPTURED clear and ABORTED set
   * - ``rst_dp_n`` against the request toggle
     - a capture to completion, which leaves the request toggle at 1 with the observation side idle, then ``rst_dp_n`` alone for 21 ns, falling after a clk_obs edge, with OBS_DELAY 0
     - word 0 of observation memory 0 reads as the capture wrote it, so no observation capture started

The fall moves over a whole clk_obs period in steps of 50 ps, from 0.053 ns
to 1.753 ns from the edge, which gives 35 steps. Each sweep runs with four
pairs of delays for the reset and the toggle: 0.7 and 0.1 ns, 0.1 and 0.7 ns,
and twice the toggle at 0.05 ns with the reset near one of two bounds. The
first is the bound on the reset pin, one period of its own clock. The second
adds one clk_dp period for the path from the output of the domain's reset
synchronizer, as the Clocking section counts it. Each reset stays 80 ps
(``rst_obs_n``) or 40 ps (``rst_dp_n``) inside its bound. Whether the first
pair lets a toggle arrive ahead of its reset depends on the phase between the
two clocks, which the run draws from its name, while the last pair does so at
any phase. A toggle cleared by a reset that the receiver takes for a done or a
request fails the run, as does a sweep in which the delays changed no
synchronizer sample. The run takes 218 us of simulated time.

Figures
-------

The workload run prints the figures that sign-off reads. The update count is
taken at the ports: from the slot of the first STATUS read that shows
CAPTURED to the first slot whose drives follow the new tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - RTL
     - Limit
   * - ``update_cycles``
     - clk_dp cycles from capture complete to the swap (UPDATE_CYCLES reads one less)
     - 9,878
     - 12,000 at most
   * - ``drive_latency_cycles``
     - cycles from a sample on ``s_axis`` to its drives, the same on all three branches
     - 18
     - 20 at most
   * - ``drive_per_kcycle``
     - valid drives per 1,000 cycles of the sustained stream, on the weakest branch, over 12,000 cycles that hold the update and the swap
     - 1,000
     - 1,000 at least
   * - ``load_start_ns``, ``load_end_ns``
     - the sustained window of the workload run, for full-load power
     - 1,044 to 12,938
     -
   * - ``idle_start_ns``, ``idle_end_ns``
     - the idle window of the idle run, for idle power
     - 1,168 to 3,893
     -

Results
-------

The figures of this section come from one run of the sign-off command with
its lock, design, bench, mutant and coverage checks, on the present RTL and
testbench. Every run passes on the RTL in Verilator, as sign-off builds and
runs the testbench, and all twelve runs together take about 5 s of
simulation time. They also pass on the RTL as the mutant check reads it
through Yosys. The mutant check catches 29 of 30 mutants in the draw over all
modules and 17 of 20 in the draw over control logic, and it proves one more
mutant of the first draw and two more of the second equivalent. All runs
together reach 99.6% of the RTL's lines (2,024 of 2,033) and 99.1% of its
branches (925 of 933), with no exclusion.

Sign-off's gate-level simulation, on the synthesized and the final netlist
from three random starts and from all ones each, last passed every run on
the netlists of an earlier RTL, before the single-sweep update of the
``update`` run and the stopped clk_obs of the ``resets`` run were added. It
has not been run on the present RTL and testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Drives checked
     - Read responses checked
   * - ``workload``
     - 16 us
     - 13,652
     - 2,842
   * - ``update``
     - 176 us
     - 11,157
     - 180,177
   * - ``idle``
     - 4 us
     - 0
     - 12
   * - ``config``
     - 6 us
     - 0
     - 4,755
   * - ``range``
     - 14 us
     - 11,921
     - 2,842
   * - ``starved``
     - 26 us
     - 21,642
     - 5,686
   * - ``idlecap``
     - 10 us
     - 384
     - 8,504
   * - ``peaks``
     - 63 us
     - 13,916
     - 53,837
   * - ``copy``
     - 26 us
     - 21,945
     - 5,684
   * - ``lag``
     - 188 us
     - 32,459
     - 168,538
   * - ``resets``
     - 72 us
     - 16,068
     - 45,396
   * - ``scan``
     - 6 us
     - 1,005
     - 4,127

Other draws
~~~~~~~~~~~

Sign-off and CI run the testbench with its own draws only. ``make
lag-draws`` runs the ``lag`` run on the project's simulator with
``+draws=N``, a plusarg that offsets the run's seed, and that simulator's
random draws differ from sign-off's. With ``+draws=0`` to ``9`` every carrier
round had F within 0.017 sample of the best lag, and every run passed but
``+draws=2``. There carrier node 4 of the half-sample case moved by 172 LSB
against the 164 (1%) allowed from node 2 up, although the lag was found at
14.500 samples. The lag was right. The case's amplifier averages two
neighbouring samples, which is not a pure delay of half a sample: tones of
up to 0.03 cycles per sample lose up to 0.44% (cos(pi f)), which the update
rightly restores, and the rest of the move is the noise of the fit at node 4
(envelope about 2,560). That split is reasoned from the amplifier model and
the tone band, not simulated. The check stays as it is, and the miss stays
open.

Surviving mutants
~~~~~~~~~~~~~~~~~

Four mutants of the draw survive, and none of them can be seen at the ports.
With each one in place, all twelve runs pass in the mutant check's own build.
The numbers are those of the draw in the mutant report. For each one, a
trace of all twelve runs on the RTL formed the values that the mutant would
give next to the design's own and compared them wherever the design uses
them. The trace covered 41 lag searches and 40 write phases. It was taken
on the RTL and testbench of release run signoff-9, before the lag search
read its entries spread over the capture. That change left the search's
passes, drains, power steps and divisions, and the write step, as they were,
and the trace was not repeated.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Number
     - Mutant
     - Why no run catches it
   * - 28
     - write step's gain and gain step (``u_solver.gain_step``) loaded in node steps 6 to 12 rather than 6 to 8
     - Steps 9 to 12 load the peak 2 gain and gain step again with the values of step 8. The products behind them come from the peak 2 operands, which unit 0 keeps from step 4 until the next node's operands are loaded in its step 1, and the previous gain that the gain step subtracts changes only in step 14. In each of the 5,280 write steps 9 to 12 of the trace, the value that the mutant loads equals the one loaded in step 8.
   * - 104
     - bit 1 of the lag search's metric count (``u_solver.u_lag.metric_count``) set whenever the count advances
     - The count then runs 3, 6, 7, 2, 3, 6 and 7 over the seven metric divisions of a search, in place of 1 to 7, so it agrees with the true count after the sixth division and after the seventh. It is compared only with 7, and only while the search waits for its last metric. The search enters that wait after the last lag's square, when exactly six divisions have ended, because the sixth starts as the last pass begins and takes at most 34 cycles, and the seventh starts only after the last square. Neither the pass over the whole capture nor the carrier reciprocals, which use the same divider while the lag unit is idle, advance the count. In the trace every search entered the wait with six divisions ended, and in none of the 1,476 cycles of the wait would the mutant's count have ended it at another time.
   * - 109
     - bit 2 of the lag metric index (``u_solver.u_lag.divide_index``) inverted at its register output
     - The bit then flips in every cycle between divisions, and the index reads correctly in every cycle an odd number of cycles after the lag search leaves idle. Every metric division of the search ends in such a cycle, because the passes, drains and power steps have fixed lengths and a division that ends early (zero denominator or saturated quotient) ends exactly 32 cycles early. The pass over the whole capture, its three metric divisions and the vertex division follow the seventh metric division, and none of them reads or advances the index, nor do the carrier reciprocals, which use the same divider while the lag unit is idle. In the trace all 287 metric divisions ended in odd cycles (307 to 1,171, or from 275 where a division ended early), and at each of them the index that the mutant reads equalled the design's.
   * - 110
     - divider operands reloaded on a start while the divider is busy
     - Every start comes while the divider is idle. The lag unit starts a metric division only while the divider is not busy, and the vertex division only after the third metric division of the whole capture has ended. The reciprocal step starts it for the carrier of each solved node and moves on to the next node only when the peaks' own dividers end, a cycle after the shared one. An abort resets the divider with the rest of the solver. The trace counted 1,376 starts, none of them while the divider was busy.

The sign-off runs of release 1.1, G1228 and the compact outline run the
same draw on release 1.1's patched sources. In release run signoff-9 mutant
102 (the POWER state condition of the lag unit's power step stuck at 1,
``u_solver.u_lag.power_count``) survived there as well, because its proof
stopped at the proof's CPU limit without a verdict, and the control draw
caught 16 of 20. In signoff-10 all four runs proved it equivalent and caught
17 of 20. Whether the proof ends within the limit depends on the netlist
that it is given, which the change of the lag search moved.

Number 11 of the draw is caught only by the case with LOADING 0 at the end
of the ``update`` run. It clears bit 2 of the first partial remainder in the
reciprocal divider of peak 2, so that a loaded diagonal from 4 to 7 gets a
reciprocal of 0 and the branch no correction. With LOADING at its reset no
loaded diagonal is below 256, and every other run passes with the mutant in
place. In the case, peak 2 has loaded diagonals of 4 and 5 at nodes 9 and 19,
and the Gauss-Seidel sweeps carry the lost correction into the carrier, whose
slope at node 8 is the first word that differs from the model.

Kit cell models
~~~~~~~~~~~~~~~

The RTL instantiates four kit cells (the reset synchronizer flops, the
controllers' falling-edge select register, the root clock gates and the clock
mux). The kit's own simulation models route clock and data through the
delayed copies of their timing checks, and in Verilator that makes the
two-stage reset synchronizer release one edge early. With those models the
design takes slots before the first accepted one and the ``config`` and
``resets`` runs fail. Sign-off simulates kit cells from their function, and a
run by hand must do the same.

Not covered here
----------------

A run from a random start state, and from all ones, is done by sign-off's
gate-level simulation, which repeats every run above on the synthesized and
the final netlist. The ``scan`` run gives no shift edge, because in the final
netlist a shift edge moves the scan chains rather than the function, so the
run holds on the RTL and on both netlists. The glitch checks of the clock
controllers (none shorter than 45% of the period, none started by a test pin),
the scan shift through every chain and the four-state check that no control
output is unknown after reset are separate simulations and not part of this
testbench. The testbench does not watch ``scan_out``, which the scan insertion
rewires.

The first observation word after ``rst_obs_n`` is not observable at the
ports, because no capture can be running at that edge: a capture command
issued after the release must first cross the request synchronizer. The
testbench checks instead that the clk_dp side sees the release in the same
slot for a release early and late in the clk_obs cycle, and that the first
capture after ``rst_obs_n`` holds 256 consecutive words of the stream,
written with a counting pattern.

The first CAPTURE that is not aborted after a release of ``rst_obs_n``
completes after 562 cycles with OBS_DELAY 20 in the ``resets`` run. The
testbench fails it if it completes before the observation side can have
written its window, but only notes it if it is still running after 600
slots, an outcome that the Interface section does not allow.

Clock controllers on the routed netlist
---------------------------------------

Both clock controllers are also simulated on the final layout, with the cell
and wire delays of the sign-off parasitics, once at SS and once at FF
(``make occ-sim-routed``). The testbench ``occ_routed_tb`` repeats the glitch
checks of the controller testbench in the Clocking section at the root gate
outputs and at register clock pins, and it keeps the tester rules of that
section. The layout is read from ``build/flow/final.def`` and the parasitics
from the sign-off SPEF files, unless ``OCC_DEF``, ``OCC_SPEF_SS`` or
``OCC_SPEF_FF`` name others.

Netlist and delays
~~~~~~~~~~~~~~~~~~

The router's timer reads the final DEF, the Liberty of the corner and the
SPEF of that corner, and writes the delays of the whole design as an SDF 3.0
file (IEEE 1497). The file holds an IOPATH delay for every cell arc, the limits
of every timing check and an INTERCONNECT delay from every driver pin to each
of its load pins, in ps, each as a (min::max) pair. No clock is declared, so
the clock nets are timed with their real slews. A driven net without
parasitics stops the run, because it would otherwise get no wire delay. SS
takes the maximum of every pair and FF the minimum.

``scripts/occ_cut.py`` then writes a netlist of the part under test with the
matching entries of the SDF file. The part contains:

* both controllers and both reset synchronizers, with the logic between them and the pins
* every cell of the clk_dp, clk_obs and scan_clk trees and of the six branch trees below the root gates
* one register on every leaf net of a branch tree, with its clock pin alone connected

The four functional branch enables come from registers outside the part and
are driven by the testbench. The delays were computed on the whole layout, so
the loads that the cut leaves out are still counted in them. On the last
layout the part has 1,173 cells, 460 of them sampled registers, and 1,233
wires. The cells are simulated with the kit's Verilog models and their specify
blocks, in each threshold flavour. The testbench reads the delays with
``$sdf_annotate``, and the run fails if the simulator leaves any entry of the
file unapplied.

The cut takes about a minute per corner, 12 s of it in simulation. The same
testbench on the whole final netlist took 7 minutes per corner, and the cells
that it adds are registers whose data the testbench does not use.

Timing checks stay on in the root gates and in the controllers' pulse and
synchronizer registers, where a violation fails the run. They are removed from
the select registers (``u_select``) and the reset synchronizer stages, which
sample a pin or another clock by design, and from the sampled registers,
whose data pins are left open.

Stimulus and checks
~~~~~~~~~~~~~~~~~~~

After 200 ns in functional mode, three test sessions of 40 captures each are
run, with test_capture_sel alternating, and each session returns to
functional mode for 200 ns. scan_en changes at times drawn uniformly over
windows of 8 ns and 15 ns, and so at random phases of both fast clocks. Each
shift sends one to five scan edges. The first comes 4 ns to 7 ns after scan_en
rises, because at SS scan_en reaches the select registers 0.75 ns (clk_dp) and
0.83 ns (clk_obs) after the pin. test_capture_sel changes at that first edge,
as a tester sets it with the scan data. The functional enables take random
values, which are held through each functional period.

Each root gate output and each sampled register clock pin must show:

* exactly two pulses in each capture of its domain, one period apart within 1%, and none in a capture of the other domain
* exactly one pulse for every scan edge sent in shift
* no high or low phase shorter than 45% of the period of its clock, where a low phase next to a fast pulse is held to the fast clock
* in functional mode, one pulse in every cycle, or none at all where the branch enable is low, and always pulses on the free branches
* no unknown value, and no failed timing check in the controllers
* a delay of at least 20 ps from its clock pin, which shows that the delays were applied

The time from a change of test_mode until the first scan edge, or until 20 ns
later when leaving test mode, is not judged, because test_mode reaches the
gate enables without a register (Clocking section). The summary counts the
unknown values, short phases and failed timing checks seen there.

Results
~~~~~~~

Both corners pass with seeds 1 to 5. With seed 1 each corner gave 60 captures
of each domain and 360 scan edges.

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest phase, fast clocks
     - Shortest phase, scan_clk
     - Clock pin to sampled registers, clk_dp / clk_obs
     - Checks
   * - SS, maximum delays
     - 430 ps, 48.4% (clk_dp, low)
     - 4,977 ps, 49.8%
     - 256 to 280 ps / 153 to 160 ps
     - 857,133 passed, 0 failed
   * - FF, minimum delays
     - 439 ps, 49.4% (clk_dp, low)
     - 4,992 ps, 49.9%
     - 153 to 176 ps / 90 to 95 ps
     - 857,150 passed, 0 failed

``make occ-sim-routed-fault`` runs a copy of the part in which the select
registers are bypassed, so that the muxes and the gates' test enables follow
``test_mode & scan_enable`` at once. The target passes only if the testbench
fails at both corners with every delay applied. The copy failed 2,760 checks
at SS and 4,854 at FF, with pulses as short as 32 ps (SS) and 17 ps (FF) on
the clk_dp branches and failed timing checks in the root gates. A copy whose
select registers load on the rising edge of the raw clock passed at both
corners, so this testbench does not catch that fault on the last layout, and
it is not used.

The routed run is not part of CI, because it needs the final layout and its
parasitics. ``make checks``, and so ``make signoff``, runs it and its faulty
copy after the sign-off command, on the parasitics that command wrote.
