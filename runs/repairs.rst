Repairs of the signed-off design
================================

Five cases were found to fail against the requirements, the specification
and the review cases SR-3, SR-4 and SR-6 on the RTL of releases 1.0 to 1.3
(Design review, Repair review). This record gives the runs that decided each
repair. Every test named here fails on the RTL before the repair and passes
after it.

Ended commands and the update count (R-1, R-4)
----------------------------------------------

A CAPTURE taken in a slot in which the clk_dp side still saw ``rst_obs_n``
was ended at once, but its slot mark went down the marker pipeline, and the
reference capture of a CAPTURE one to five slots later started at the first
command's slot. A directed simulation on the RTL before the repair found the
same leak in the solver's clock enable and the held OBS_DELAY, and the
request toggle was kept clean only by the reset that also cleared it. Every
one of them now takes the command qualified by the condition that ends it.

UPDATE_CYCLES was loaded at the edge that raises the solver's swap request,
one edge before BANK changes. It is now loaded at the BANK edge.

.. list-table::
   :header-rows: 1

   * - Check (``resets`` run)
     - Before
     - After
   * - reference window of a CAPTURE one to five slots after one ended at once
     - 5 of 5 fail (entry 0 holds slot c1 + 1)
     - pass
   * - first slot with the new UPDATE_CYCLES against the first STATUS with UPDATING clear
     - one slot early (9,397 against 9,398 slots after the UPDATE)
     - the same slot

Reset and toggle crossings (R-5)
--------------------------------

Each side cleared its toggle at once in its own reset, and the other side
could see the cleared toggle before it saw the reset, since the constraints
bound the reset path and the toggle path each on its own. The repair keeps
every synchronizer out of reset, lets each receiver follow the toggle while
either reset is seen, and clears a toggle only at the eighth clk_dp edge
(request) or the fourth clk_obs edge (done) of its own reset, which the
derivation in Clocking, Handshake crossings shows to come after the far side
sees the reset for any delay within the constraints, at both grades. The
first version followed the request toggle both ways while the clk_obs side
saw ``rst_dp_n``; with the synchronizer resolving late it lost a CAPTURE sent
in the first slot after the reset in 11 of 20 phases, so that side now
follows the toggle only down to zero.

``make crossing-sim`` sweeps the reset's fall over a clk_obs period in 50 ps
steps (35 steps) with four pairs of reset and toggle delays, in both
directions. Wrong outcomes out of 35 before and after, in Verilator:

.. list-table::
   :header-rows: 1

   * - Sweep
     - 0.7 / 0.1 ns
     - 0.1 / 0.7 ns
     - reset at its pin bound
     - reset at pin bound plus one clk_dp period
   * - done toggle, before
     - 4
     - 0
     - 24
     - 35
   * - request toggle, before
     - 6
     - 0
     - 9
     - 27
   * - both, after
     - 0
     - 0
     - 0
     - 0

Pair dependence (R-2)
---------------------

With aligned filters, or with a narrowband signal, every branch's regressor
at a node is nearly its gain times one waveform, so every pair passed the
dependence test and every branch was held. Dependent branches are now tied
and share one correction of their summed regressor. The rule was first tried
on the solver's Python model (tests/solver) in a closed loop with an
amplifier stand-in, in runs whose scripts were not kept, and the cases were
then added to the testbench. Error
(power of TARGET x minus the amplifier output over the power of TARGET x)
after four updates, from the testbench:

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - aligned filters, white samples with gaps (``update``)
     - 0.0196 to 0.0196
     - 0.0196 to 0.0001
   * - two tones at 9 and 13.5 MHz (``update``)
     - 0.0325 to 0.0304
     - 0.0325 to 0.0008
   * - equal peaks, equal filters (``peaks``)
     - 0.048 to 0.042, no peaking gain changed
     - 0.048 to 0.0013, both peaks equal after every update

With DEP_SHIFT 0 the equal-peaks case fails as it must: the peaking gains
part after the first update (5150 + 33j against 5007 at node 0).

Fractional lag (R-3)
--------------------

The fraction was the vertex of a parabola through the metric of the first 128
entries, which is flat to a few parts in 10^6 near its peak for a narrow
carrier and to parts in 10^5 for a smooth ramp. It now comes from three
metrics over the whole capture. Model runs showed two further effects that
set the repair's form. For the ramp the information lies in the white
samples after it, which the first 128 entries do not reach. For the carrier
the gap that the CAPTURE command's own slot leaves in the drives is smeared
over the first observation samples and moved the vertex by up to 2.2 samples
when the sums started at entry 0, so they start at entry 32. The whole lag
that the short window picks on a flat metric is random, so the vertex may
move it by up to three samples.

.. list-table::
   :header-rows: 1

   * - Case (``lag`` run)
     - Before
     - After
   * - ramp after white samples or silence, six rounds
     - carrier gains moved by 0.43% to 7.11%, 3 rounds over 1%
     - F within 0.002 sample of the true lag, gains within 0.99% (node 1) and 0.18% from node 7 up
   * - carrier at +150 MHz, delay 24 + f with f new each round, six rounds
     - F off by 1.5 to 2.3 samples, gains moved by 115% to 140%
     - F within 0.051 sample, gains moved by 0.34% to 6.22%, 2 of 6 rounds within 1%

The carrier case stays short of the 1% that the ramp reaches. For a carrier
whose envelope changes slowly over the capture, the delay is seen only
through that envelope, and the 10-bit reference samples limit how well it
can be placed. The expected outcome of the case was therefore set against
the best lag that each capture allows: the continuous lag that maximizes the
metric of the stored entries, with the observation demodulated at the
carrier, interpolated and modulated again. F must lie within 0.03 sample of
it, and every carrier gain of a node of 32 samples or more within
2 sin(pi f0 (e + 0.03)) + 1.5% of where it was, e being the best lag's error
against the delay. The ``lag`` run now computes the best lag for each
capture from the REF window and checks both.

.. list-table::
   :header-rows: 1

   * - Carrier case, six rounds a run
     - Best lag's error
     - F minus best lag, over 0.03
     - Largest move against its bound
   * - sign-off's bench run (bench check of the sign-off command, -j 2, on the tree of this change)
     - 0.0015 to 0.0347
     - 0.0017 to 0.0373, one round over (listed miss)
     - 4.31% against 5.16%, no round over
   * - ``make lag-draws``, ``+draws=0`` to ``4`` (the project's simulator, 30 rounds)
     - 0.0010 to 0.0983
     - up to 0.1151, 7 rounds over
     - 10.46% against 4.96% and 4.33% against 4.10%, two rounds over, both where F missed

The misses have one cause. The whole-lag search picks l* on a nearly flat
metric over the first 128 entries, one to three samples from the delay, and
the parabola through the three whole-capture metrics around it is then taken
up to three samples beyond its points, where the rounding of the entries
moves its vertex by several hundredths of a sample. The miss of F was
first reported by the run as a listed miss without failing it, so that
sign-off's bench and the mutant check still judged every other check, and it
was mended by the change of the next section. A second pass centred on the
vertex would add about 1,100 cycles and break the 12,000-cycle limit at
SWEEPS 15 (11,575 now); forming the metrics of all seven lags over the whole
capture in one pass, in place of the short search and the three-metric pass,
keeps the largest metric at the centre, so the vertex stays within half a
sample of it.

The same draws also moved carrier node 4 of the half-sample case by 173 LSB
against the 164 (1%) that the run allows from node 2 up (``+draws=2``), with
the lag found at 14.500 samples. The check that F rounds to the true delay
was replaced by F within half a sample of it, because a delay near a half
sample (38.512 with ``+draws=4``) failed it with F 0.027 from the delay.

Lag search over the capture
---------------------------

A model of the Solver section in integer arithmetic, which reproduced the
solver's metrics and F bit for bit on 540 carrier captures dumped from 90
runs of the ``lag`` run (``+draws=0`` to ``89``), found the whole-lag search
on entries 0 to 127 choosing LAG_NOMINAL + 3 in 483 of them, with the best
lag 0.4 to 2.0 samples below l°. Misses of 0.03 came only where the vertex
lay more than a sample from l°. Candidates were judged in the same model
against the best lag and against the ramps' true lag:

.. list-table::
   :header-rows: 1

   * - Change of the estimate (model)
     - Carrier rounds within 0.03
     - Largest miss
     - Cycles at the worst case
     - Hardware
   * - none
     - 438 of 540
     - 0.149
     - as now
     - none
   * - a second pass centred on the vertex
     - 537
     - 0.034
     - +1,108, over the limit at SWEEPS 15
     - re-centring control
   * - five whole-capture metrics
     - 539
     - 0.032
     - +551, over the limit at SWEEPS 15
     - about 350 flops
   * - seven whole-capture metrics in place of the search and the three-metric pass
     - 540
     - 0.025
     - about -3
     - about 710 flops and 450 adder bits
   * - search entries spread over the capture, metric over E_i >> 6, every whole-capture sum ended at 507 - LAG_NOMINAL
     - 540
     - 0.020
     - -10 (measured)
     - an entry counter

The seven-metric form keeps the vertex within half a sample of l° by
construction, but its 710 flops and 450 adder bits, an estimate of 300 to
400 um2 from cell counts (not synthesized), are about all that release 1.0
had left below the floorplan check's 54% at placement (353 um2). The last row was built:
the search reads n_k = 32 + floor(k (476 - LAG_NOMINAL) / 127), which the lag
unit steps by three entries and a 7-bit remainder, so its 128 entries sample
the envelope over the whole capture, and the finer metric tells neighbouring
lags apart there. Its l° lay at most 0.74 sample from the best lag in the
model, where the three-metric vertex stayed within 0.02. Ending every sum at
507 - LAG_NOMINAL, whatever l°, makes the three metrics of a capture use the
same entries; one entry more or less had moved F by up to 0.016.

The solver unit test passes bit for bit against both models with two and
three multiply units, and the testbench's ``update`` and ``idlecap`` runs
were rewritten for the spread entries (Verification section). The worst
update takes 10,221 cycles, 11,565 with SWEEPS 15 (10,231 and 11,575
before), because the pass over the whole capture ends earlier. Synthesis
gives 19,814 um2 against 19,788 um2, and release 1.0 places at 53.2%.

.. list-table::
   :header-rows: 1

   * - ``lag`` run, carrier case
     - Before
     - After
   * - sign-off's bench check (six rounds)
     - F minus best lag up to 0.0373, one round over 0.03
     - up to 0.0089, largest carrier move 3.23% against its bound of 6.78%
   * - ``make lag-draws``, ``+draws=0`` to ``4`` (30 rounds)
     - up to 0.1151, 7 rounds over; two gain moves over their bound
     - up to 0.0150, none over; no gain move over its bound
   * - ``make lag-draws``, ``+draws=5`` to ``9`` (30 rounds)
     - not run
     - up to 0.0168, none over

The check of F against the best lag is now an ordinary check of the run.
The six ramp rounds of sign-off's run kept F within 0.0007 of the true lag
and the carrier gains within 0.99% (node 1) and 0.18% from node 7 up, as
before. The half-sample case of
``+draws=2`` still moves carrier node 4 by 172 LSB against 164 with the lag
found exactly (Verification section, Other draws). The mutant check catches
29 of 30 and 17 of 20 as before, with the same four survivors, and coverage
is 99.6% of lines and 99.1% of branches.

Release 1.1 on the repaired layout
----------------------------------

The MUTE ECO (eco/mute.tcl) ran on the repaired release 1.0 database as on
the one before: 209 cells added (206 of the ECO and 3 of its repair), none
moved or removed, 369 nets routed by the script, and the same five frozen
items kept. Sign-off counted 416 nets rerouted against the plan's 400
(runs/eco_mute.rst): besides the 206 new nets and 163 start nets, the
detailed router moved the ends of 47 other nets where it made way, against
28 on the first release 1.0 layout. Holding every other net with
``setDoNotTouch`` during that route left the count at 416, because the moves
are patch clean-ups that the hold does not cover. Rather than widen the ECO's
own goal, release 1.1 is laid out afresh from its patched synthesis with the
release flow and release 1.0's pins (``make mute-final``), as speed grade
G1228 and the compact outline already are, and its [frozen] table keeps
release 1.0's ports, pins, pin order and outline. The ECO script stays in
the tree, and runs at commit 57e9a78.

Layouts of the repaired RTL
---------------------------

Development layouts of the four configurations, each built by its make
target from the repaired RTL with eight threads, and judged by the sign-off
command (release 1.0 in full, the others on slack, electrical and frozen):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Global route edges over capacity
     - Router violations
   * - release 1.0 (``repair-2``)
     - +20.7
     - +8.0
     - 8
     - 0
   * - release 1.1, laid out afresh (``repair-mute``)
     - +22.0
     - +7.4
     - 5
     - 0
   * - G1228 (``repair-g1228``)
     - +35.1
     - +11.1
     - 4
     - 0
   * - compact outline (``repair-compact``)
     - +23.5
     - +3.2
     - 10
     - 0

Release 1.0's full run passed every check but ``record``, which compared the
update length, the power and the wire length with the rows of signoff-8 (28
passed; static drop 2.29%, 75.0 mW). The compact outline's full run, with its
views committed, passed the same way (30 passed, rebuilt 16 of 16, routing,
DRC and LVS clean, static drop 2.36%, 74.0 mW), failing only ``record`` on the
update length and the wire length. The other two were judged on slack,
electrical and frozen only.

The views' checks against flat timing (164 figures each) gave a largest
deviation of 3.8 ps for release 1.1 and 2.0 ps for G1228, and 5.3 ps for the
compact outline, over the 5 ps tolerance on one figure: the scan_in hold in
shift mode at SS, 184.6 ps in the model against 189.9 ps flat. That figure
was the largest deviation before the repairs too (3.8 ps in release 1.1), and
it stays open.

The own checks ran on all four layouts with the parasitics of the sign-off
command's extraction (release 1.0's full run, and the other three views'
extraction) and passed, each with its faulty controller copy failing:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Insertion at SS, clk_dp / clk_obs / scan_clk (ps)
     - Skew at SS (ps)
     - SLVT
     - Idle over full load
   * - release 1.0
     - 323.5 / 143.3 / 336.0
     - 53.2 / 7.2 / 53.2
     - 7.29%
     - 11.84%
   * - release 1.1
     - 328.9 / 165.4 / 341.7
     - 51.1 / 11.1 / 51.1
     - 6.19%
     - 11.54%
   * - G1228
     - 312.2 / 149.9 / 317.4
     - 67.7 / 5.4 / 67.7
     - 10.18%
     - 11.52%
   * - compact outline
     - 299.1 / 183.2 / 308.2
     - 45.4 / 17.7 / 49.3
     - 6.71%
     - 11.48%

The four-state run found no unknown control output, and the scan shift
simulation matched every value through all sixteen chains on each layout.
Release 1.0's routed controller simulations were first run without the
sign-off parasitics' path and could not start; they were run again with it.

The global routes of the four layouts, which had none before, leave edges
over the router's capacity, derated by 25% on every layer, by one track (one
to three in the compact outline); every such edge still has free tracks, and
detailed routing ends with no violation. Release 1.0's eight lie over the
capture memories, where the memories' write data and memory 0's read data,
whose pins face west, cross both macros on M6 alone. The compact outline's
lie in the MAC channel between the accumulators and in the solver's logic
north of the even one. A trial with the cap over the MAC channel's mouth at
50% rather than 55% left 3 edges, none at the mouth; it was not taken, since
the cap does not reach the channel itself and it moves the timing that the
outline closed on.

Cost
----

The pass over the whole capture adds about 1,100 cycles to an update. Two
reciprocal dividers of their own and the shared divider form a node's three
reciprocals at once, which takes 1,344 cycles off the node step, and the tie
sums go one term a cycle through one adder, which adds 224. The worst case
with SWEEPS 15 is 11,575 cycles (solver unit test, kind ``worst15``), 425
inside the limit. The testbench's workload update takes 9,878 cycles, against
9,504 before.

The first form of the repairs added 672 um2 at synthesis, and the placed
design of the frozen outline reached 54.3%, outside the floorplan check's
52% +-2. Serial tie sums, shared accumulation adders in the lag unit, the
carrier's reciprocal on the shared divider and a simpler normalization in the
node step took 446 um2 of it back: the synthesized design is 19,788 um2,
against 19,562 before the repairs.

CI (``.ci/run``, the README's ``make ci``) from a fresh clone of commit
405ed58 with an empty HOME passed its twelve steps, the new crossing
simulation among them, in 801 s.
