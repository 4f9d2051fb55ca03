Sign-off run signoff-1
======================

The first full sign-off ran on the layout that ``make synth`` and
``make final`` built from the RTL at commit 5b84a8d and the flow at commit
6edafaa, with the configuration of commit faa7e84 (``signoff run
signoff/charleston.toml -j 10``, 70 minutes). Its verdict was SIGNOFF FAIL,
with 25 checks passed and four failed.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 91 s
    FAIL  structure    5 of 6 items passed, 102 s
            fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_0_102, scan_lockup_15_1213, scan_lockup_15_1238, scan_lockup_1_54, scan_lockup_4_564
    PASS  bench        17 of 17 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 155 s
    FAIL  crossings    2 of 4 items passed, 354 s
            fail unlisted/func: 44 crossings with no [[crossing]] entry: rst_dp_n (asynchronous) to u_rst_dp.u_stage2 (clk_dp), rst_obs_n (asynchronous) to u_rst_obs.u_stage2 (clk_obs), test_capture_sel (asynchronous) to
            fail unlisted/capture: 44 crossings with no [[crossing]] entry: rst_dp_n (asynchronous) to u_rst_dp.u_stage2 (clk_dp), rst_obs_n (asynchronous) to u_rst_obs.u_stage2 (clk_obs), test_capture_sel (asynchronous)
    PASS  grid         7 of 7 items passed, 404 s
    PASS  equiv        6 of 6 items passed, 718 s
    PASS  placement    4 of 4 items passed, 1712 s
    PASS  lvs          7 of 7 items passed, 1808 s
    PASS  electrical   19 of 19 items passed, 2147 s
    PASS  parasitics   3 of 3 items passed, 2154 s
    PASS  gatesim      24 of 24 items passed, 2160 s
    PASS  slack        63 of 63 items passed, 2169 s
    PASS  corners      14 of 14 items passed, 2172 s
    PASS  macros       19 of 19 items passed, 2209 s
    PASS  power        4 of 4 items passed, 2467 s
    PASS  drc          3 of 3 items passed, 2541 s
    PASS  mutants      2 of 2 items passed, 2612 s
    FAIL  ir           0 of 2 items passed, 2980 s
            fail drop/VDD: 5.2154 % (at most 3), 32.9 mV at u_pk2.u_table.u_macro (59.338, 64.704)
            fail drop/VSS: 5.0778 % (at most 3), 32 mV at u_car.u_table.u_macro (59.338, 152.784)
    PASS  rtl          7 of 7 items passed, 3131 s
    PASS  exceptions   3 of 3 items passed, 3707 s
    PASS  constrained  26 of 26 items passed, 3709 s
    PASS  clocks       21 of 21 items passed, 3709 s
    PASS  sdc          31 of 31 items passed, 3710 s
    PASS  routing      5 of 5 items passed, 4199 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL charleston (not signed off): 25 passed; failed: structure, crossings, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Causes and what followed:

- structure: the five DLLx1 lockup latches of the scan chains were not
  listed. They are now allowed under ``[[allow]]`` with their reason.
- crossings: the configuration had no ``[[crossing]]`` entries. The entries
  for the plan's crossing table (request and done toggles, reset state,
  pin resets, OBS_DELAY as qualified data, test_capture_sel as static) were
  added, and ``signoff run --only crossings,structure`` on the same layout
  then passed 9 of 9 and 7 of 7.
- ir: the worst drop sits on the supply pins of the three 64 x 64 table
  macros (5.22%, 5.17% and 4.44% on VDD), with the capture memories near 3%
  and standard cells at most 3.3%. The accumulators, under a denser share of
  the same macro grid, reach only 1.55%. The narrow macros (8.4 um wide) get
  one or two M7 straps of each net and few vias to the M8 mesh, so their
  current crowds into a few stacks. Open; the next change is a denser macro
  grid (M7 at half the pitch and wider M5 over the narrow macros), judged by
  the drop analysis before routing.
- record: runs/signoff.csv had no row. A run with ``--record`` of the bench
  figures was made; the rest follows with the next full run.

The project's own checks on the same layout (``make checks``): clock
insertion at SS 328.6 ps (clk_dp), 178.4 ps (clk_obs), 341.3 ps (scan_clk),
skew 57.6, 12.7 and 57.6 ps, all within 350 and 80 ps; SLVT share 8.64%;
four-state run 3,414 checks with no unknown control output; scan shift
through 16 chains of up to 1,312 flops with no mismatch; idle over full-load
standard-cell power 12.60% (3.59 mW over 28.52 mW, limit 15%).
