Release runs
============

Plan of the four-configuration run
----------------------------------

With the compact outline, ``make signoff`` judges four configurations. The
plan was set from the memory that each step held in development
(``scripts/memory_log.py``, which samples the machine every 10 s and the
process tree of each marked step; runs/compact.rst) and from signoff-7:

.. list-table::
   :header-rows: 1

   * - Step
     - Own peak (GB)
     - Time (min)
     - Source
   * - a sign-off run (compact outline)
     - 31.9
     - 57 alone, 58 beside its views
     - run compact-4, beside ``make compact-views``
   * - a views build with its extraction (three jobs) and two timing sessions
     - 11.0 (10.3 in the extraction, 4.2 in the timing)
     - 57 to 70
     - run compact-4; signoff-7 for releases 1.1 and G1228
   * - the own checks
     - 6.7 in the clock-tree check
     - 38 to 40
     - run compact-4; signoff-7
   * - a layout (G1228 with its synthesis)
     - machine 37.6 beside a sign-off run
     - 10.5
     - signoff-7

A sign-off run and a views build together reached 42.0 GB of the machine's
47 GB, so at most one views build stands beside a sign-off run, and two
layouts or two own checks beside one (about 32 + 2 x 6 GB). The expected
length is 7 + 69 + 60 + 64 + 80 minutes, about 4 hours 40 minutes: release
1.0's layout, then release 1.0's run beside the layouts and release 1.1's
views, release 1.1's run beside G1228's views, G1228's run beside the compact
views, and the compact run beside the four own checks, two at a time. The
release run itself has the machine to itself.

The release run signoff-8 (below) followed this order in 4 hours 47 minutes;
its phase 4 came within 0.7 GB of the machine's memory, since the own checks
held 7.5 GB each, not 6.7, and met the sign-off run's first peak.
signoff-9 followed it in 3 hours 36 minutes with phase 4's second chain ten
minutes late, which kept 8.4 GB free there; its phase 3 came within 1.2 GB
instead.

signoff-9: releases 1.0 to 1.3 from the repaired RTL
----------------------------------------------------

The release run of the repaired RTL is ``make signoff`` on a clean checkout
of commit d87dfc8 (``build`` a link to an empty folder), with eight layout
threads and eight sign-off jobs. It synthesized and laid out release 1.0
(11:54 to 11:59) and then ran the four sign-off runs one after another with
``--record``, each with its chains of companions (times and memory from
build/signoff/memory.log, own peaks from each step's process tree):

.. list-table::
   :header-rows: 1

   * - Phase
     - Foreground (own peak)
     - Companions (own peak)
     - Span
     - Peak in use
   * - 1
     - release 1.0, 43.6 min (29.9 GB)
     - A: release 1.1's layout 6.3 min (2.7 GB), G1228 synthesis and layout 10.1 min (2.8 GB), release 1.1's views 42.5 min (13.0 GB); B: compact layout 8.0 min (2.6 GB)
     - 11:59 to 12:58 (58.9 min)
     - 39.7 GB (7.5 GB free)
   * - 2
     - release 1.1, 35.4 min (31.1 GB)
     - G1228's views 35.4 min (13.0 GB)
     - 12:58 to 13:33 (35.4 min)
     - 43.6 GB (3.5 GB free)
   * - 3
     - G1228, 50.3 min (35.2 GB)
     - the compact outline's views 44.3 min (11.2 GB)
     - 13:33 to 14:24 (50.3 min)
     - 46.0 GB (1.2 GB free)
   * - 4
     - compact outline, 36.0 min (31.1 GB)
     - A: release 1.0's own checks 26.5 min (7.7 GB), G1228's own checks 27.8 min (7.7 GB); B, from ten minutes in: release 1.1's own checks 27.4 min (7.6 GB), the compact outline's own checks 28.9 min (6.7 GB)
     - 14:24 to 15:30 (66.3 min)
     - 38.8 GB (8.4 GB free)

``make signoff`` exited 0 after 3 hours 36 minutes (11:54 to 15:30) and
printed ``signoff: all four passed``. Its four final DEFs have the same md5
sums as those of the development build that made runs repair-2,
repair-mute, repair-g1228 and repair-compact (runs/repairs.rst).

The machine did not hold the run alone. Beside phase 1 ran the sign-off
command's lock, design, bench, mutant and coverage checks of the changed
testbench (two jobs, 12:09 to 12:11 and 12:18 to 12:35), about a hundred
``lag`` runs of the simulator (0.3 GB each, 11:58 to 12:30)
and ``make lag-draws``; beside phase 2 the bench checks of release 1.1 and
G1228 (two jobs, 13:28 to 13:30). Phase 1's peak (12:23) falls in the
mutant check. Nothing else ran in phases 3 and 4.

The ten-minute delay of phase 4's second chain worked: the two clock-tree
checks no longer met the compact sign-off run's first peak, and phase 4 kept
8.4 GB free (0.7 GB in signoff-8). Phase 3 came within 1.2 GB instead, at
13:39 with nothing but the run on the machine: G1228's sign-off run held
35.2 GB (32.3 GB in signoff-8) while the compact views' extraction held
10.3 GB. Nothing was killed. A sign-off run peaks in its first ten minutes
(G1228's at 32 to 35 GB from its fifth to its seventh minute, then 18 to
26 GB), and so did phase 2 (43.6 GB in its fourth minute). The views builds
of phases 2 and 3 now start ten minutes into their phase as well
(``SIGNOFF_COMPANION_DELAY``, 600 s), which adds about 14 minutes. With this
run's profile their extraction would have met the sign-off runs at about
25 GB; no release run has tried it yet (README, Status). The change was run
with a stub in place of make (order of the steps, a failing views build in
phase 2 or 3 fails the run).

Every configuration passed every check that applies to it, and ``--record``
rewrote the rows of runs/signoff.csv that the repairs moved (update cycles
9,878, power, slacks, cell counts and wire length)::

    SIGNOFF PASS charleston: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS charleston_mute: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS charleston_g1228: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS charleston_compact: 30 passed; not applicable: antenna, levels, faults, record

    setup/func/SS 20.7 (1.0), 22.0 (1.1), 35.1 (G1228), 23.5 ps (compact)
    hold/shift/FF 8.0, 7.4, 11.1, 3.2 ps
    drop VDD/VSS 1.517/2.292 (1.0), 1.478/2.145 (1.1), 1.645/2.557 (G1228), 1.619/2.363 % (compact)
    power 74.95, 74.37, 82.04, 74.04 mW; routing 0 violations, 0 opens on all four
    frozen 4 of 4 (1.1, G1228) and 2 of 2 (compact): 0 changes against the reference DEFs
    rebuilt 16 of 16 (1.1, compact), 17 of 17 (G1228): the built views equal the committed ones
    mutants 29 of 30 and 17 of 20 (1.0); 29 of 30 and 16 of 20 (1.1, G1228, compact: mutant 102 undecided)

The compact outline's checks in the order the command ran them::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      16 of 16 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  design       14 of 14 items passed, 114 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  bench        17 of 17 items passed, 220 s
    PASS  frozen       2 of 2 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 533 s
    PASS  lvs          7 of 7 items passed, 685 s
    PASS  crossings    9 of 9 items passed, 889 s
    PASS  parasitics   3 of 3 items passed, 1071 s
    PASS  electrical   19 of 19 items passed, 1071 s
    PASS  slack        63 of 63 items passed, 1082 s
    PASS  corners      14 of 14 items passed, 1088 s
    PASS  power        4 of 4 items passed, 1148 s
    PASS  macros       19 of 19 items passed, 1218 s
    PASS  ir           2 of 2 items passed, 1714 s
    PASS  gatesim      24 of 24 items passed, 1765 s
    PASS  drc          3 of 3 items passed, 1799 s
    PASS  rtl          7 of 7 items passed, 1954 s
    PASS  exceptions   3 of 3 items passed, 2000 s
    PASS  constrained  26 of 26 items passed, 2002 s
    PASS  clocks       21 of 21 items passed, 2002 s
    PASS  sdc          31 of 31 items passed, 2002 s
    PASS  routing      5 of 5 items passed, 2076 s
    PASS  mutants      2 of 2 items passed, 2116 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charleston_compact: 30 passed; not applicable: antenna, levels, faults, record

Own checks in the same run, 0 failed on each layout, each at its grade's
periods:

.. list-table::
   :header-rows: 1

   * - Check
     - Compact outline
     - G1228
     - Release 1.1
     - Release 1.0
   * - floorplan and scan, the derivative's outline and 63% target
     - 12 of 12 (utilization 64.2%, chains of 1,315 and 1,316 flops)
     - not run (release 1.1's footprint)
     - not run
     - not run
   * - insertion at SS, clk_dp, clk_obs, scan_clk (ps)
     - 299.1, 183.2, 308.2
     - 312.2, 149.9, 317.4
     - 328.9, 165.4, 341.7
     - 323.5, 143.3, 336.0
   * - skew at SS (ps)
     - 45.4, 17.7, 49.3
     - 67.7, 5.4, 67.7
     - 51.1, 11.1, 51.1
     - 53.2, 7.2, 53.2
   * - SLVT share
     - 6.71%
     - 10.18%
     - 6.19%
     - 7.29%
   * - idle over full-load standard-cell power
     - 11.48% (3.28 of 28.55 mW)
     - 11.52% (3.73 of 32.38 mW)
     - 11.54% (3.33 of 28.87 mW)
     - 11.84% (3.49 of 29.46 mW)
   * - four-state run
     - 3,414 checks, no unknown
     - 3,443 checks, no unknown
     - 3,414 checks, no unknown
     - 3,414 checks, no unknown
   * - scan shift through 16 chains
     - 673,888 values, 21,072 captures, no mismatch
     - 673,888 values, 21,072 captures, no mismatch
     - 673,888 values, 21,072 captures, no mismatch
     - 672,256 values, 21,021 captures, no mismatch
   * - scan_en margin, shift SS
     - 310.1 ps
     - 409.7 ps
     - 293.9 ps
     - 559.0 ps
   * - routed controllers, shortest fast phase SS / FF
     - 48.7% / 49.4%; faulty copy fails at both
     - 48.4% / 49.0% of 813.8 ps; faulty copy fails at both
     - 48.1% / 49.3%; faulty copy fails at both
     - 48.5% / 49.1%; faulty copy fails at both

The insertion delays, SLVT shares and idle ratios equal those of the
development checks on the same layouts. The views checks against flat timing are not
part of ``make signoff``; on the same layouts in development builds they
gave 3.8 ps (release 1.1) and 2.0 ps (G1228) within their 5 ps tolerance,
and 5.3 ps on one figure of the compact outline (scan_in hold, shift SS),
over it.

CI after the run, on the changed testbench: ``.ci/run`` from a fresh clone
of commit 36f8dd2 with an empty HOME, beside three layout pictures drawn in
its first minutes: 12 passed, 0 failed, open 0, 889 s (14 min 49 s). Again
from a fresh clone of 9a82b06, which adds the companion delay to make
signoff and records: 12 passed, 0 failed, 993 s.

signoff-8: releases 1.0 to 1.3 (compact outline)
------------------------------------------------

The release run of the compact outline is ``make signoff`` on a clean
checkout of commit 57e9a78 (``build`` a link to an empty folder), with eight
layout threads and eight sign-off jobs, and nothing else on the machine. It
built release 1.0's layout (17:51 to 17:57) and then ran the four sign-off
runs one after another with ``--record``, each with its chains of companions
(times and memory from build/signoff/memory.log, own peaks from each step's
process tree):

.. list-table::
   :header-rows: 1

   * - Phase
     - Foreground (own peak)
     - Companions (own peak)
     - Span
     - Peak in use
   * - 1
     - release 1.0, 57.2 min (31.2 GB)
     - A: ECO layout 2.6 min (2.3 GB), G1228 synthesis and layout 11.6 min (2.7 GB), release 1.1's views 57.7 min (12.8 GB); B: compact layout 10.7 min (2.6 GB)
     - 17:57 to 19:09 (71.9 min)
     - 39.8 GB (7.4 GB free)
   * - 2
     - release 1.1, 63.0 min (32.3 GB)
     - G1228's views 64.0 min (12.8 GB)
     - 19:09 to 20:13 (64.1 min)
     - 44.8 GB (2.4 GB free)
   * - 3
     - G1228, 64.7 min (32.3 GB)
     - the compact outline's views 59.0 min (11.0 GB)
     - 20:13 to 21:18 (64.7 min)
     - 42.4 GB (4.8 GB free)
   * - 4
     - compact outline, 47.4 min (32.3 GB)
     - A: release 1.0's own checks 40.2 min (7.5 GB), G1228's own checks 39.0 min (7.7 GB); B: release 1.1's own checks 40.4 min (7.6 GB), the compact outline's own checks 36.3 min (6.7 GB)
     - 21:18 to 22:37 (79.2 min)
     - 46.5 GB (0.7 GB free)

Phase 4 came within 0.7 GB of the machine's 47 GB at 21:27, nine minutes in:
both clock-tree checks (7.5 GB each, against the 6.7 GB measured for the
compact outline's in development) reached their peak in the same minute as
the sign-off run's first peak (31.1 GB). Nothing was
killed (the kernel log has no entry from this run), and the second pair of
checks started 40 minutes later, beside the sign-off run's 22 to 30 GB,
with at most 41.9 GB in use. The order leaves too little room there:
the two chains of phase 4 start together with the sign-off run, so their
first peaks meet its own. It stays open (README, Status); starting the
chains some ten minutes after the sign-off run, or one of them after the
other's clock-tree check, would keep about 7 GB free.

``make signoff`` exited 0 after 4 hours 47 minutes (17,215 s, 17:51 to
22:37), 7 minutes more than the plan's 4 hours 40 minutes and inside five
hours, and printed ``signoff: all four passed``.

Releases 1.0, 1.1 and 1.2 came out as in signoff-7: their final DEFs are the
same files byte for byte, every figure below is the same, and ``--record``
left their rows of runs/signoff.csv unchanged::

    SIGNOFF PASS charleston: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS charleston_mute: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS charleston_g1228: 30 passed; not applicable: antenna, levels, faults, record
    setup/func/SS 36.2 ps (1.0 and 1.1), 36.3 ps (G1228); hold/shift/FF 4.9, 3.5 and 5.6 ps
    drop VDD/VSS 1.459/1.828 % (1.0), 1.460/1.829 % (1.1), 1.553/2.487 % (G1228)

The compact outline passed every check of its configuration. Its layout is
the same DEF as development run compact-4 (runs/compact.rst), its figures
equal that run's, and ``--record`` left its 20 rows of runs/signoff.csv,
which the development run with ``--record`` had written, unchanged. The
views that the run built equal the committed views/compact, the scan
description included::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      16 of 16 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 93 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  bench        17 of 17 items passed, 134 s
    PASS  structure    7 of 7 items passed, 149 s
    PASS  design       14 of 14 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  frozen       2 of 2 items passed, 560 s
    PASS  lvs          7 of 7 items passed, 1094 s
    PASS  crossings    9 of 9 items passed, 1216 s
    PASS  parasitics   3 of 3 items passed, 1480 s
    PASS  electrical   19 of 19 items passed, 1481 s
    PASS  slack        63 of 63 items passed, 1490 s
    PASS  corners      14 of 14 items passed, 1494 s
    PASS  equiv        6 of 6 items passed, 1645 s
    PASS  macros       19 of 19 items passed, 2042 s
    PASS  power        4 of 4 items passed, 2046 s
    PASS  gatesim      24 of 24 items passed, 2158 s
    PASS  ir           2 of 2 items passed, 2446 s
    PASS  drc          3 of 3 items passed, 2499 s
    PASS  rtl          7 of 7 items passed, 2645 s
    PASS  routing      5 of 5 items passed, 2684 s
    PASS  exceptions   3 of 3 items passed, 2714 s
    PASS  constrained  26 of 26 items passed, 2715 s
    PASS  clocks       21 of 21 items passed, 2716 s
    PASS  sdc          31 of 31 items passed, 2716 s
    PASS  mutants      2 of 2 items passed, 2778 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charleston_compact: 30 passed; not applicable: antenna, levels, faults, record

    frozen ports, pin_order: 0 changes against release 1.1's final DEF
    goals: update 9504 cycles, latency 18, 1000 drives per 1000 cycles, die 35031 um2 (at most 35960)
    drop/VDD 1.5221 % at clkbuf_macro_7 (42.876, 91.53), drop/VSS 2.2714 % at u_obs_ram0.u_macro (5.26, 61.824)
    routing: 0 of 118779 signal nets open, 0 violations, 0 shorts, 0 nets above M7
    power 72.95 mW; setup 24.3 ps (func SS), hold 6.3 ps (shift FF)

The worst path of each mode and corner of the compact outline is in
runs/compact.rst (Sign-off); this run's reports give the same paths and
slacks.

Own checks in the same run, 0 failed on each layout, each at its grade's
periods:

.. list-table::
   :header-rows: 1

   * - Check
     - Compact outline
     - G1228
     - Release 1.1
     - Release 1.0
   * - floorplan and scan, the derivative's outline and 63% target
     - 12 of 12 (utilization 63.6%, chains of 1,314 and 1,315 flops)
     - not run (release 1.1's footprint)
     - not run
     - not run
   * - insertion at SS, clk_dp, clk_obs, scan_clk (ps)
     - 336.6, 189.4, 338.3
     - 318.5, 197.0, 328.2
     - 327.1, 194.3, 348.8
     - 327.1, 194.3, 348.8
   * - skew at SS (ps)
     - 67.5, 11.2, 67.5
     - 64.4, 20.7, 69.4
     - 47.7, 21.1, 57.9
     - 47.9, 21.1, 58.1
   * - SLVT share
     - 8.60%
     - 13.65%
     - 8.31%
     - 8.33%
   * - idle over full-load standard-cell power
     - 12.56% (3.55 mW idle)
     - 12.50% (3.91 mW idle)
     - 12.37% (3.46 mW idle)
     - 12.40% (3.46 mW idle)
   * - four-state run, scan shift through 16 chains
     - no unknown; no mismatch
     - no unknown; no mismatch
     - no unknown; no mismatch
     - no unknown; no mismatch
   * - scan_en margin, shift SS
     - 483.5 ps
     - 225.9 ps
     - 256.0 ps
     - 263.1 ps
   * - routed controllers, shortest fast phase SS / FF
     - 48.5% / 49.3%; faulty copy fails at both
     - 48.1% / 49.2% of 813.8 ps; faulty copy fails at both
     - 48.2% / 49.2%; faulty copy fails at both
     - 48.2% / 49.2%; faulty copy fails at both

Every figure equals the one that signoff-7 (releases 1.0 to 1.2) or the
development run compact-4 gave on the same layout.

CI after the run's records were committed: ``.ci/run`` from a fresh clone
of commit e4e2fbc with an empty HOME, alone on the machine: 11 passed,
0 failed, open 0, 971 s (16 min 11 s), inside its 20-minute aim.

signoff-7: releases 1.0, 1.1 and 1.2 (G1228)
---------------------------------------------

The release run of speed grade G1228 is ``make signoff`` on a clean checkout
of commit 755baf9 (``build`` a link to an empty folder), with eight layout
threads and eight sign-off jobs. It built release 1.0's layout (06:43 to
06:50) and then ran the three sign-off runs one after another with
``--record``, each with its chain of companions (times from
build/signoff/memory.log):

.. list-table::
   :header-rows: 1

   * - Phase
     - Foreground
     - Companions
     - Span
     - Peak in use
   * - 1
     - release 1.0, 56.6 min
     - ECO layout 2.8 min, G1228 synthesis and layout 10.5 min, release 1.1's views 55.5 min
     - 06:50 to 07:59
     - 44.4 GB (2.8 GB free)
   * - 2
     - release 1.1, 57.9 min
     - release 1.0's own checks 37.6 min, G1228's views 59.5 min
     - 07:59 to 09:37
     - 37.7 GB
   * - 3
     - G1228, 63.7 min
     - release 1.1's own checks 40.1 min, G1228's own checks 40.2 min
     - 09:37 to 10:57
     - 40.2 GB

The companion chains, not the sign-off runs, set the length of phases 2 and
3: the views' timing with two sessions takes about an hour. Phase 1's peak
includes the grade's own checks and views check of the development build,
which ran on the same machine from 06:55 to 07:37; phases 2 and 3 ran alone.
``make signoff`` exited 0 after 4 hours 14 minutes (15,225 s, 06:43 to 10:57), within the five hours that the plan allows, and printed ``signoff: all three passed``.

Releases 1.0 and 1.1 came out as in signoff-6: their final DEFs are the same
files byte for byte, and ``--record`` left their rows of runs/signoff.csv
unchanged::

    SIGNOFF PASS charleston: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS charleston_mute: 30 passed; not applicable: antenna, levels, faults, record
    setup/func/SS 36.2 ps (both), hold/shift/FF 4.9 ps (1.0) and 3.5 ps (1.1)

G1228 passed every check of its configuration, and ``--record`` added its 20
figures to runs/signoff.csv under ``charleston_g1228``. Its layout is the
same DEF as run g1228-5 (runs/g1228.rst), and the views that the run built
equal the committed views/g1228, the scan description included::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      17 of 17 items passed, 2 s
    PASS  size         2 of 2 items passed, 71 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 123 s
    PASS  placement    4 of 4 items passed, 137 s
    PASS  structure    7 of 7 items passed, 150 s
    PASS  design       14 of 14 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  frozen       4 of 4 items passed, 539 s
    PASS  equiv        6 of 6 items passed, 1007 s
    PASS  lvs          7 of 7 items passed, 1275 s
    PASS  grid         7 of 7 items passed, 1294 s
    PASS  crossings    9 of 9 items passed, 1465 s
    PASS  power        4 of 4 items passed, 1895 s
    PASS  parasitics   3 of 3 items passed, 1913 s
    PASS  electrical   19 of 19 items passed, 1913 s
    PASS  slack        63 of 63 items passed, 1926 s
    PASS  corners      14 of 14 items passed, 1927 s
    PASS  macros       19 of 19 items passed, 2021 s
    PASS  gatesim      24 of 24 items passed, 2051 s
    PASS  drc          3 of 3 items passed, 2419 s
    PASS  mutants      2 of 2 items passed, 2592 s
    PASS  rtl          7 of 7 items passed, 3016 s
    PASS  ir           2 of 2 items passed, 3170 s
    PASS  exceptions   3 of 3 items passed, 3224 s
    PASS  constrained  26 of 26 items passed, 3224 s
    PASS  clocks       21 of 21 items passed, 3224 s
    PASS  sdc          31 of 31 items passed, 3225 s
    PASS  routing      5 of 5 items passed, 3750 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charleston_g1228: 30 passed; not applicable: antenna, levels, faults, record

    frozen ports, pins, pin_order, outline: 0 changes against release 1.1's final DEF
    rebuilt 17 of 17: the grade's LEF, 12 models (0 entries differ), 3 SDCs; the grade's LEF equals views/charleston.lef
    drop/VDD 1.5532 % at u_car.u_table.u_macro, drop/VSS 2.4868 % at clkbuf_macro_0 (68.5, 164.7)
    power 80.11 mW (macros 48.76 mW from typical-only views), router violations 0

Worst path of each mode and corner of G1228 (slack at the grade's clocks)::

    func     SS setup     36.3 ps  u_pk2.g_filter.u_filter.delay[0][1]$_DFF_P_/QN to u_pk2.g_filter.u_filter.low_i[1][20]$_DFF_P_/D
    func     SS hold      32.9 ps  u_pk1.low_qq_9[0]$_DFF_P_/QN to u_pk1.term_ii_10[0]$_DFF_P_/D
    func     FF setup    216.4 ps  s_axis_tvalid to u_control.sample_count[1]$_SDFF_PP0_/D
    func     FF hold      11.0 ps  u_ingress.reciprocal_width[0][7]$_SDFFE_PP0P_/QN to u_ingress.reciprocal_width[2][13]$_SDFFE_PP0P_/D
    shift    SS setup    538.7 ps  test_capture_sel to u_occ_obs.pulse_enable$_DFF_P_/D
    shift    SS hold      32.9 ps  u_pk1.low_qq_9[0]$_DFF_P_/QN to u_pk1.term_ii_10[0]$_DFF_P_/D
    shift    FF setup    677.4 ps  test_capture_sel to u_occ_obs.pulse_enable$_DFF_P_/D
    shift    FF hold       5.6 ps  obs_tdata[32] to u_obs_capture.write_data[32]$_DFF_P_/D
    capture  SS setup     36.3 ps  (as func)
    capture  SS hold      32.9 ps  (as func)
    capture  FF setup    216.4 ps  (as func)
    capture  FF hold      11.0 ps  (as func)

At 813.8 ps with 25 ps of uncertainty the grade keeps the setup margin that
release 1.1 has at 888.9 ps (+36.3 against +36.2 ps). Its static drop on VSS
rose from 1.83% to 2.49%, since the sign-off's power rose from 72.7 to
80.1 mW with the clock (macros from 44.7 to 48.8 mW as it estimates them);
the worst point is the buffer that feeds the carrier table's clock pin,
near the north edge between two bump columns.

Own checks in the same run, 0 failed on each layout, each at its grade's
periods (G1228's print 813.802 and 1627.604 ps and agree with its
constraints):

.. list-table::
   :header-rows: 1

   * - Check
     - G1228
     - Release 1.1
     - Release 1.0
   * - insertion at SS, clk_dp, clk_obs, scan_clk (ps)
     - 318.5, 197.0, 328.2
     - 327.1, 194.3, 348.8
     - 327.1, 194.3, 348.8
   * - skew at SS (ps)
     - 64.4, 20.7, 69.4
     - 47.7, 21.1, 57.9
     - 47.9, 21.1, 58.1
   * - SLVT share
     - 13.65%
     - 8.31%
     - 8.33%
   * - idle over full-load standard-cell power
     - 12.50% (3.91 / 31.28 mW)
     - 12.37%
     - 12.40%
   * - four-state run
     - 3,443 checks, no unknown
     - 3,414 checks, no unknown
     - 3,414 checks, no unknown
   * - scan shift, 16 chains
     - 673,312 values, 21,054 capture checks, no mismatch
     - 673,312 values, 21,054 capture checks, no mismatch
     - 671,680 values, 21,003 capture checks, no mismatch
   * - scan_en margin, shift SS
     - 225.9 ps
     - 256.0 ps
     - 263.1 ps
   * - routed controllers, shortest fast phase SS / FF
     - 48.1% / 49.2% of 813.8 ps; faulty copy fails at both
     - 48.2% / 49.2% of 888.9 ps; faulty copy fails at both
     - the same as release 1.1

signoff-6: releases 1.0 and 1.1
-------------------------------

The release run of release 1.1 is ``make signoff`` on a clean checkout of
commit a59581e (build folder empty, ``build`` a link to an empty folder),
with eight layout threads and eight sign-off jobs. In one go it synthesized
the frozen RTL and built release 1.0's layout (00:57 to 01:05), then ran the
sign-off command on signoff/charleston.toml with ``--record`` (01:06 to
02:27, 4,937 s) while it applied eco/mute.patch to a copy, synthesized the
patched RTL, built the ECO layout on release 1.0's database, and built the
ECO's views from the sign-off command's extraction of it. It then ran the
sign-off command on signoff/charleston_mute.toml with ``--record`` (02:27 to
03:25) beside the own checks of both layouts. ``make mute-views-check`` ran
on the same build while the ECO was judged.

Release 1.0 came out as in signoff-5: the final DEF is the same file byte for
byte as signoff-4's and signoff-5's, every figure is the same, and
``--record`` left its rows of runs/signoff.csv unchanged. Its configuration
no longer lists [[rebuilt]] views, since views/ holds release 1.1's, so it
passed 28 checks where signoff-5 passed 29.

::

    SIGNOFF PASS charleston: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.036153 ns, u_pk2.g_filter.u_filter.delay[0][16]$_DFF_P_/QN to u_pk2.g_filter.u_filter.low_q[1][23]$_DFF_P_/D
    hold/shift/FF 0.004949 ns, obs_tdata[25] to u_obs_capture.write_data[25]$_DFF_P_/D
    drop/VDD 1.459 %, drop/VSS 1.8281 %

Release 1.1 passed every check of its configuration, its frozen table and
goals among them, and ``--record`` added its 20 figures to runs/signoff.csv
under ``charleston_mute``. ``make signoff`` exited 0 after 2 hours 28
minutes (00:57 to 03:25)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      16 of 16 items passed, 2 s
    PASS  size         2 of 2 items passed, 65 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 120 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  design       14 of 14 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  crossings    9 of 9 items passed, 308 s
    PASS  frozen       5 of 5 items passed, 573 s
    PASS  equiv        6 of 6 items passed, 858 s
    PASS  placement    4 of 4 items passed, 971 s
    PASS  lvs          7 of 7 items passed, 1070 s
    PASS  grid         7 of 7 items passed, 1361 s
    PASS  gatesim      24 of 24 items passed, 1556 s
    PASS  macros       19 of 19 items passed, 1727 s
    PASS  electrical   19 of 19 items passed, 1729 s
    PASS  parasitics   3 of 3 items passed, 1734 s
    PASS  slack        63 of 63 items passed, 1744 s
    PASS  corners      14 of 14 items passed, 1746 s
    PASS  power        4 of 4 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 2178 s
    PASS  rtl          7 of 7 items passed, 2310 s
    PASS  mutants      2 of 2 items passed, 2317 s
    PASS  ir           2 of 2 items passed, 2860 s
    PASS  exceptions   3 of 3 items passed, 2980 s
    PASS  clocks       21 of 21 items passed, 2980 s
    PASS  sdc          31 of 31 items passed, 2981 s
    PASS  constrained  26 of 26 items passed, 2981 s
    PASS  routing      5 of 5 items passed, 3414 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charleston_mute: 30 passed; not applicable: antenna, levels, faults, record
    FAIL at 418.253 ns: timing check failed in u_occ_dp.g_branch[2].u_gate.u_cell
    FAIL at 418.294 ns: timing check failed in u_occ_dp.g_branch[1].u_gate.u_cell
    FAIL at 418.294 ns: timing check failed in u_occ_dp.g_branch[0].u_gate.u_cell
    FAIL at 418.366 ns: u_occ_dp.g_branch[2].u_gate.u_cell/GCLK high for 90.9 ps only
    FAIL at 418.416 ns: u_occ_dp.g_branch[1].u_gate.u_cell/GCLK high for 96.5 ps only
    FAIL at 529.316 ns: timing check failed in u_occ_dp.g_branch[2].u_gate.u_cell
    FAIL at 529.371 ns: u_occ_dp.g_branch[2].u_gate.u_cell/GCLK high for 42.9 ps only
    FAIL at 529.401 ns: u_occ_dp.g_branch[1].u_gate.u_cell/GCLK high for 43.4 ps only
    FAIL at 529.401 ns: u_occ_dp.g_branch[0].u_gate.u_cell/GCLK high for 43.3 ps only
    FAIL at 529.453 ns: u_pk2.high_ii_9[1]$_DFF_P_/CLK high for 45.5 ps only

    setup/func/SS 0.036159 ns, u_pk2.g_filter.u_filter.delay[0][16]$_DFF_P_/QN to u_pk2.g_filter.u_filter.low_q[1][23]$_DFF_P_/D
    hold/shift/FF 0.003525 ns, obs_tdata[25] to u_obs_capture.write_data[25]$_DFF_P_/D
    hold/func/FF  0.007773 ns, u_segment.mute_late_car[3]$_DFF_P_/QN to u_segment.mute_late_car[4]$_DFF_P_/D
    goals cells_moved 0, cells_removed 0, cells_added 206 (at most 220), nets_rerouted 395 (at most 400)
    frozen ports, pins, pin_order, outline, placement: 0 changes
    rebuilt 16 of 16: LEF, 12 Liberty models (0 entries differ), 3 SDCs equal
    drop/VDD 1.4595 %, drop/VSS 1.8289 %, power 72.69 mW (macros 44.72 mW)

Worst path of each mode and corner in release 1.1's run (slack at the
mode's clock)::

    func     SS setup     36.2 ps  u_pk2.g_filter.u_filter.delay[0][16]$_DFF_P_/QN to u_pk2.g_filter.u_filter.low_q[1][23]$_DFF_P_/D
    func     SS hold      33.0 ps  u_car.term_qi_10[23]$_DFF_P_/QN to u_car.term_qi_10[28]$_DFF_P_/SI
    func     FF setup    275.9 ps  u_solver.u_acc_odd.u_macro/rd_out[69] to u_solver.u_side_odd.lane[1][63]$_DFFE_PP_/D
    func     FF hold       7.8 ps  u_segment.mute_late_car[3]$_DFF_P_/QN to u_segment.mute_late_car[4]$_DFF_P_/D
    shift    SS setup    659.0 ps  u_occ_dp.u_sync.stage2_q$_DFF_P_/QN to u_occ_dp.pulse_hold$_DFF_P_/D
    shift    SS hold      33.0 ps  u_car.term_qi_10[23]$_DFF_P_/QN to u_car.term_qi_10[28]$_DFF_P_/SI
    shift    FF setup    763.8 ps  u_occ_dp.u_sync.stage2_q$_DFF_P_/QN to u_occ_dp.pulse_hold$_DFF_P_/D
    shift    FF hold       3.5 ps  obs_tdata[25] to u_obs_capture.write_data[25]$_DFF_P_/D
    capture  SS setup     36.2 ps  u_pk2.g_filter.u_filter.delay[0][16]$_DFF_P_/QN to u_pk2.g_filter.u_filter.low_q[1][23]$_DFF_P_/D
    capture  SS hold      33.0 ps  u_car.term_qi_10[23]$_DFF_P_/QN to u_car.term_qi_10[28]$_DFF_P_/SI
    capture  FF setup    275.9 ps  u_solver.u_acc_odd.u_macro/rd_out[69] to u_solver.u_side_odd.lane[1][63]$_DFFE_PP_/D
    capture  FF hold       7.8 ps  u_segment.mute_late_car[3]$_DFF_P_/QN to u_segment.mute_late_car[4]$_DFF_P_/D

Against release 1.0, only the hold figures at FF moved: func and capture to
the new pipeline's stage 3 to 4 (+7.8 ps, from +11.1 ps), shift on an
untouched port path (+3.5 ps, from +4.9 ps), as the ECO record explains.

The ECO layout is the same file as that of the development run mute-1
(runs/eco_mute.rst), and the views that the run built equal the committed
ones, the scan description included. ``make mute-views-check`` on the build:
164 figures judged, largest deviation 3.8 ps, passed.

Own checks in the same run, both 0 failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.0
   * - insertion at SS, clk_dp, clk_obs, scan_clk (ps)
     - 327.1, 194.3, 348.8
     - 327.1, 194.3, 348.8
   * - skew at SS (ps)
     - 47.7, 21.1, 57.9
     - 47.9, 21.1, 58.1
   * - SLVT share
     - 8.31%
     - 8.33%
   * - four-state run
     - 3,414 checks, no unknown
     - 3,414 checks, no unknown
   * - scan shift, 16 chains
     - longest 1,345, 673,312 values, 21,054 capture checks, no mismatch
     - longest 1,312, 671,680 values, 21,003 capture checks, no mismatch
   * - scan_en margin, shift SS
     - 256.0 ps
     - 263.1 ps
   * - idle over full-load standard-cell power
     - 12.37% (3.46 / 27.96 mW)
     - 12.40% (3.46 / 27.87 mW)
   * - routed controllers, shortest phase SS and FF, faulty copy
     - 48.2%, 49.2%, fails at both corners
     - 48.2%, 49.2%, fails at both corners

Release 1.1's own checks took their parasitics from the views' extraction
run, the sign-off command's extraction of the same layout. During the first
minutes of the ECO's sign-off run the two clock-tree checks (six timing
sessions each) and the sign-off command together left 1.3 GB of memory
available; nothing was stopped or killed, but the schedule leaves little
room there.

signoff-5: release 1.0
----------------------

The release run is ``make signoff views`` on a clean checkout of commit
26ab78e (build folder empty, ``build`` a link to an empty folder), with eight
threads for the layout, ten sign-off jobs and three view sessions. In one go
it synthesized the frozen RTL, built the layout with its ECO round, checked
that signoff/bumps.toml matches the routed DEF, built the hand-off views from
the sign-off command's extraction run alone, ran the sign-off command with
``--record`` (which compared the committed views with the built ones), and
then the project's own checks, the routed clock controllers among them.
Synthesis and layout took 7 minutes (15:42 to 15:49), the extraction run and
the views 49 minutes (to 16:38), the sign-off command 67 minutes (4,012 s, to
17:45). ``make views-check`` then ran on the same build.

The layout of this run equals that of the earlier release run signoff-4
(commit 9ac5caa): the final DEF is the same file byte for byte, every timing
report of the sign-off command is the same, and ``--record`` left
runs/signoff.csv unchanged. The GDS and SPEF files differ only in the write
dates that they carry.

signoff-5: SIGNOFF PASS
~~~~~~~~~~~~~~~~~~~~~~~

::

    PASS  parasitics   3 of 3 items passed, 1431 s   (the views' extraction run, --only parasitics)
    SIGNOFF PARTIAL charleston (not signed off): 1 passed; not run: ...

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      16 of 16 items passed, 3 s
    PASS  size         2 of 2 items passed, 72 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 99 s
    PASS  design       14 of 14 items passed, 100 s
    PASS  bench        17 of 17 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  placement    4 of 4 items passed, 212 s
    PASS  crossings    9 of 9 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 729 s
    PASS  grid         7 of 7 items passed, 912 s
    PASS  lvs          7 of 7 items passed, 1085 s
    PASS  gatesim      24 of 24 items passed, 1919 s
    PASS  macros       19 of 19 items passed, 2265 s
    PASS  parasitics   3 of 3 items passed, 2294 s
    PASS  electrical   19 of 19 items passed, 2294 s
    PASS  drc          3 of 3 items passed, 2310 s
    PASS  slack        63 of 63 items passed, 2320 s
    PASS  power        4 of 4 items passed, 2326 s
    PASS  corners      14 of 14 items passed, 2328 s
    PASS  mutants      2 of 2 items passed, 2345 s
    PASS  rtl          7 of 7 items passed, 2756 s
    PASS  ir           2 of 2 items passed, 3592 s
    PASS  exceptions   3 of 3 items passed, 3603 s
    PASS  constrained  26 of 26 items passed, 3605 s
    PASS  clocks       21 of 21 items passed, 3605 s
    PASS  sdc          31 of 31 items passed, 3605 s
    PASS  routing      5 of 5 items passed, 4012 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charleston: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock check compared the project's copies of the locked limits, and
``rebuilt`` found the committed LEF, twelve Liberty models and three SDCs
equal to the ones built in this run. Figures: setup +36.2 ps (func, SS), hold
+4.9 ps (shift, FF), drop 1.459% on VDD and 1.828% on VSS, die 42,305.8 um2,
power 72.6 mW at SS, 96,428 synthesized cells.

Worst paths
^^^^^^^^^^^

The three worst paths of each report of signoff-5 (equal to signoff-4's),
slack at the mode's clock (setup at SS and FF, hold at SS and FF)::

    func    SS setup     36.2 ps  u_pk2.g_filter.u_filter.delay[0][16]$_DFF_P_ -> u_pk2.g_filter.u_filter.low_q[1][22]$_DFF_P_
    func    SS setup     36.2 ps  u_pk2.g_filter.u_filter.delay[0][16]$_DFF_P_ -> u_pk2.g_filter.u_filter.low_q[1][23]$_DFF_P_
    func    SS setup     36.5 ps  u_solver.u_cmac0.br[8]$_DFF_P_ -> u_solver.u_cmac0.u_mult_rr.part1[23]$_DFF_P_
    func    SS hold      33.0 ps  u_car.term_qi_10[23]$_DFF_P_ -> u_car.term_qi_10[28]$_DFF_P_
    func    SS hold      33.4 ps  u_car.product_q_11[18]$_DFF_P_ -> u_car.product_q_11[14]$_DFF_P_
    func    SS hold      33.6 ps  u_ingress.reference_floor[10]$_SDFFE_PP0P_ -> u_ingress.reciprocal_width[1][0]$_SDFFE_PP0P_
    func    FF setup    275.9 ps  u_solver.u_acc_odd.u_macro -> u_solver.u_side_odd.lane[1][63]$_DFFE_PP_
    func    FF setup    276.8 ps  u_solver.u_acc_odd.u_macro -> u_solver.u_side_odd.lane[3][46]$_DFFE_PP_
    func    FF setup    277.5 ps  u_solver.u_acc_odd.u_macro -> u_solver.u_side_odd.lane[2][55]$_DFFE_PP_
    func    FF hold      11.1 ps  u_ingress.reference_floor[10]$_SDFFE_PP0P_ -> u_ingress.reciprocal_width[1][0]$_SDFFE_PP0P_
    func    FF hold      11.2 ps  u_pk1.low_qi_9[1]$_DFF_P_ -> u_pk1.term_iq_10[12]$_DFF_P_
    func    FF hold      11.3 ps  u_ingress.target_i[15]$_SDFFE_PP0P_ -> u_ingress.target_i[2]$_SDFFE_PP0P_
    shift   SS setup    659.0 ps  u_occ_dp.u_sync.stage2_q$_DFF_P_ -> u_occ_dp.pulse_hold$_DFF_P_
    shift   SS setup    662.1 ps  u_occ_dp.u_sync.stage2_q$_DFF_P_ -> u_occ_dp.pulse_enable$_DFF_P_
    shift   SS setup    663.4 ps  test_capture_sel -> u_occ_obs.pulse_enable$_DFF_P_
    shift   SS hold      33.0 ps  u_car.term_qi_10[23]$_DFF_P_ -> u_car.term_qi_10[28]$_DFF_P_
    shift   SS hold      33.4 ps  u_car.product_q_11[18]$_DFF_P_ -> u_car.product_q_11[14]$_DFF_P_
    shift   SS hold      33.6 ps  u_ingress.reference_floor[10]$_SDFFE_PP0P_ -> u_ingress.reciprocal_width[1][0]$_SDFFE_PP0P_
    shift   FF setup    763.8 ps  u_occ_dp.u_sync.stage2_q$_DFF_P_ -> u_occ_dp.pulse_hold$_DFF_P_
    shift   FF setup    764.7 ps  u_occ_dp.u_sync.stage2_q$_DFF_P_ -> u_occ_dp.pulse_enable$_DFF_P_
    shift   FF setup    769.0 ps  test_capture_sel -> u_occ_obs.pulse_enable$_DFF_P_
    shift   FF hold       4.9 ps  obs_tdata[25] -> u_obs_capture.write_data[25]$_DFF_P_
    shift   FF hold       5.7 ps  obs_tdata[29] -> u_obs_capture.write_data[29]$_DFF_P_
    shift   FF hold       5.7 ps  obs_tdata[58] -> u_obs_capture.write_data[58]$_DFF_P_
    capture SS setup     36.2 ps  u_pk2.g_filter.u_filter.delay[0][16]$_DFF_P_ -> u_pk2.g_filter.u_filter.low_q[1][22]$_DFF_P_
    capture SS setup     36.2 ps  u_pk2.g_filter.u_filter.delay[0][16]$_DFF_P_ -> u_pk2.g_filter.u_filter.low_q[1][23]$_DFF_P_
    capture SS setup     36.5 ps  u_solver.u_cmac0.br[8]$_DFF_P_ -> u_solver.u_cmac0.u_mult_rr.part1[23]$_DFF_P_
    capture SS hold      33.0 ps  u_car.term_qi_10[23]$_DFF_P_ -> u_car.term_qi_10[28]$_DFF_P_
    capture SS hold      33.4 ps  u_car.product_q_11[18]$_DFF_P_ -> u_car.product_q_11[14]$_DFF_P_
    capture SS hold      33.6 ps  u_ingress.reference_floor[10]$_SDFFE_PP0P_ -> u_ingress.reciprocal_width[1][0]$_SDFFE_PP0P_
    capture FF setup    275.9 ps  u_solver.u_acc_odd.u_macro -> u_solver.u_side_odd.lane[1][63]$_DFFE_PP_
    capture FF setup    276.8 ps  u_solver.u_acc_odd.u_macro -> u_solver.u_side_odd.lane[3][46]$_DFFE_PP_
    capture FF setup    277.5 ps  u_solver.u_acc_odd.u_macro -> u_solver.u_side_odd.lane[2][55]$_DFFE_PP_
    capture FF hold      11.1 ps  u_ingress.reference_floor[10]$_SDFFE_PP0P_ -> u_ingress.reciprocal_width[1][0]$_SDFFE_PP0P_
    capture FF hold      11.2 ps  u_pk1.low_qi_9[1]$_DFF_P_ -> u_pk1.term_iq_10[12]$_DFF_P_
    capture FF hold      11.3 ps  u_ingress.target_i[15]$_SDFFE_PP0P_ -> u_ingress.target_i[2]$_SDFFE_PP0P_

Global routing
^^^^^^^^^^^^^^

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              817361        149942           18.34%             0 /  0 /  0
    M3             1272122        352496           27.71%             0 /  0 /  0
    M4              954090        327420           34.32%             0 /  0 /  0
    M5              983184        174617           17.76%             0 /  0 /  0
    M6              659047        193046           29.29%             0 /  0 /  0
    M7              575341         99257           17.25%             0 /  0 /  0
    ---------------------------------------------------------------------------------------

Detailed routing and the ECO round's detailed routing ended with no
violation. The ECO round added 424 hold buffers and rerouted 917 nets; the
layout has 113,806 cells without fill (``make layout-cells``).

Static drop
^^^^^^^^^^^

Sign-off's analysis with the SoC's bumps (45 VDD and 36 VSS feed points) and
the workload's power (72.6 mW in all):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst
     - Where
     - Worst table macro
   * - VDD
     - 1.459% (9.19 mV)
     - a clock buffer at the top edge beside the table column (68.5, 164.4)
     - 1.418%, carrier table
   * - VSS
     - 1.828% (11.52 mV)
     - a cell at the top edge beside the table column (68.6, 164.2)
     - 1.606%, carrier table

.. image:: ir_vdd.png

.. image:: ir_vss.png

Maps of the sign-off voltages at every instance pin, 1 um a pixel, dark blue
at 0 and red at the 3% limit.

signoff-4: the first release run
---------------------------------

``make signoff`` on a clean checkout of commit 9ac5caa built the same layout
and ended in SIGNOFF PASS with 28 checks passed, ``rebuilt`` not applicable,
since no view was listed under ``[[rebuilt]]`` at that commit. The views
were then built and checked by hand on that build, with view scripts of a
later commit. ``make signoff`` exited 1 because the scan description's tracer
stopped on a CKINVDCx20 that repair had put on chain 6, so the scan shift and
scan_en checks failed to run; after the fix (commit c9c3133) both passed on
the same build. signoff-5 repeats the release in one go with the views
compared by the sign-off command.

signoff-3: the same commit less the ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run before, from a clean checkout of commit 5d98324, built the same layout
without the ECO round (its DEF equals that of run route-9). Sign-off failed
hold in shift mode at FF by 1.3 ps::

    FAIL  slack        62 of 63 items passed, 2171 s
            fail hold/shift/FF: -0.001333 ns (at least 0), obs_tdata[32] to u_obs_capture.write_data[32]$_DFF_P_/D; 27 of 43387 endpoints miss, by 0.01323 ns in all

Every other check that had run by then passed (drop 1.459% and 1.827%, DRC,
LVS, gate-level simulation, mutants). The run was stopped once the cause was
clear; it ran outside the project folder's parent, so its lock check had no
locked copy to compare and was N/A. The flow had read those paths at
+1.6 ps, so the sign-off is up to 3 ps stricter there; the ECO round now
repairs hold to 7 ps on a fresh extraction.

Own checks on the release layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks`` ran after the sign-off command in the same ``make signoff``
and ended with "own checks: 0 failed". Clock tree, from the pin to every sink
with the sign-off's parasitics (insertion limit 350 ps, skew limit 80 ps)::

    FIGURE clock_insertion_ps_clk_dp_SS 327.1      skew 47.9   margin 22.9
    FIGURE clock_insertion_ps_clk_obs_SS 194.3     skew 21.1   margin 155.7
    FIGURE clock_insertion_ps_scan_clk_SS 348.8    skew 58.1   margin 1.2
    FIGURE clock_insertion_ps_clk_dp_FF 215.2      skew 38.7
    FIGURE clock_insertion_ps_clk_obs_FF 119.0     skew 10.1
    FIGURE clock_insertion_ps_scan_clk_FF 223.4    skew 39.5
    12 passed, 0 failed

scan_clk's insertion at SS passes with 1.2 ps to spare (341.3 ps on the
signoff-1 layout): its path runs through the clk_dp controller's mux and root
gates into the clk_dp tree, whose leaves the new grid and the ECO round left
slightly later. It is the thinnest margin of the release.

SLVT share 8.33% (9,070 of 108,915 logic cells); four-state run 3,414 checks
with no unknown control output. Scan shift, from the scan description that
the run wrote from the final netlist (equal to views/charleston.scan)::

    FIGURE scan_chains 16
    FIGURE scan_longest_chain 1312
    FIGURE scan_bits_compared 2071
    FIGURE scan_mismatches 0
    FIGURE scan_cells_compared 671680
    FIGURE scan_cell_mismatches 0
    FIGURE scan_capture_checks 21003
    FIGURE scan_capture_failures 0
    1 passed, 0 failed

scan_en timing: scan_en reaches the 21,411 scan enables through 1,103 buffers
and inverters, at the latest 1,340.7 ps after the port at SS and 712.7 ps at
FF. The margins, against the first capture pulse after scan_en falls and
against the tester's next scan_clk edge after it rises with the 2 ns input
budget, are::

    FIGURE scan_enable_capture_margin_ps_clk_dp_SS 1902.2
    FIGURE scan_enable_capture_margin_ps_clk_obs_SS 6047.8
    FIGURE scan_enable_shift_margin_ps_SS 263.1
    FIGURE scan_enable_capture_margin_ps_clk_dp_FF 2451.9
    FIGURE scan_enable_capture_margin_ps_clk_obs_FF 6109.4
    FIGURE scan_enable_shift_margin_ps_FF 935.7
    6 passed, 0 failed

Power ratio, from the testbench's idle run and its sustained workload on the
final netlist with the sign-off's parasitics at SS (mW)::

    FIGURE power_idle_std_mw 3.4551
    FIGURE power_load_std_mw 27.8680
    FIGURE power_idle_leakage_mw 2.3997
    FIGURE power_load_leakage_mw 2.3143
    FIGURE power_macro_mw 16.1000
    FIGURE power_load_total_mw 43.9680
    FIGURE power_clk_dp_load_mw 40.7231
    FIGURE power_clk_obs_load_mw 0.2353
    FIGURE power_idle_ratio_pct 12.40
    1 passed, 0 failed

The macro figure is the requirements' stated power of the eight macros; the
sign-off's own power check, which estimates the macros from the workload,
gives 72.6 mW in all.

The routed clock controllers (``occ-sim-routed``), with SDF from the
sign-off's parasitics::

    SS: shortest phase of a fast clock: 428.5 ps, 48.2% of the period, at u_control.auto_pending$_SDFF_PP0_/CLK
        shortest phase of scan_clk: 4973.5 ps, 49.7% of the period
        842077 passed, 0 failed
    FF: shortest phase of a fast clock: 437.5 ps, 49.2% of the period, at u_solver.u_cmac0.u_mult_ii.p[30]$_DFF_P_/CLK
        shortest phase of scan_clk: 4990.3 ps, 49.9% of the period
        842095 passed, 0 failed

The copy with the select registers bypassed (``occ-sim-routed-fault``) fails
at both corners, as it must: 10,273 failed checks at SS and 4,588 at FF, with
gate outputs high for 21.5 to 42.9 ps only.

Views check
~~~~~~~~~~~

``make views-check`` on the release run's build: the pins of the LEF and of
the twelve models equal the RTL's ports, the three SDCs stand alone with a
reason above each exception, and 164 port figures of the models lie within
3.8 ps of flat timing (tolerance 5 ps); the early models' earliest
clock-to-output within 1.4 ps. It took 8 minutes.
