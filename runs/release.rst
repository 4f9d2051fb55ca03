Release run
===========

The release run is ``make signoff`` on a clean checkout of commit 9ac5caa
(build folder empty), with eight threads for the layout and ten sign-off
jobs. It synthesized the frozen RTL, built the layout with its ECO round,
checked that signoff/bumps.toml matches the routed DEF, ran the sign-off
command with ``--record`` and then the project's own checks. Synthesis, layout
and sign-off took about 67 minutes.

signoff-4: SIGNOFF PASS
-----------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  design       14 of 14 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 87 s
    PASS  bench        17 of 17 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  placement    4 of 4 items passed, 242 s
    PASS  crossings    9 of 9 items passed, 268 s
    PASS  grid         7 of 7 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 620 s
    PASS  lvs          7 of 7 items passed, 1364 s
    PASS  gatesim      24 of 24 items passed, 1574 s
    PASS  parasitics   3 of 3 items passed, 1633 s
    PASS  electrical   19 of 19 items passed, 1633 s
    PASS  slack        63 of 63 items passed, 1642 s
    PASS  corners      14 of 14 items passed, 1643 s
    PASS  macros       19 of 19 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 1808 s
    PASS  power        4 of 4 items passed, 1850 s
    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  ir           2 of 2 items passed, 2213 s
    PASS  rtl          7 of 7 items passed, 2337 s
    PASS  exceptions   3 of 3 items passed, 2705 s
    PASS  constrained  26 of 26 items passed, 2706 s
    PASS  clocks       21 of 21 items passed, 2707 s
    PASS  sdc          31 of 31 items passed, 2708 s
    PASS  routing      5 of 5 items passed, 3191 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS charleston: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv is the file that this run recorded. The lock check compared
the project's copies of the locked limits; the hand-off views were not yet
listed under ``[[rebuilt]]`` at this commit, so that check had nothing to
judge.

Worst paths
~~~~~~~~~~~

The three worst paths of each report, slack at the mode's clock (setup at SS
and FF, hold at SS and FF)::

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~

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

signoff-3: the same commit less the ECO round
---------------------------------------------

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
--------------------------------

``make checks`` ran after the sign-off in the same build. Clock tree, from
the pin to every sink with the sign-off's parasitics (insertion limit 350 ps,
skew limit 80 ps)::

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

The routed clock controllers of the release layout (``make
occ-sim-routed``), with SDF from the sign-off's parasitics: shortest fast
phase 428.5 ps (48.2%) at SS and 437.5 ps (49.2%) at FF, scan_clk 49.7% and
49.9%, every check passed; the copy with the select registers bypassed fails
at both corners (``make occ-sim-routed-fault``).

The other own checks in the same build: SLVT share 8.33% (9,070 of 108,915
logic cells); four-state run 3,414 checks with no unknown control output. The
scan description stopped at a CKINVDCx20 that repair had put on chain 6, so
the scan shift and scan_en checks failed to run in ``make signoff`` (its
exit status is therefore 1 although the sign-off passed). The tracer was
fixed (commit c9c3133) and ``make check-scan`` then ran on the same build:
2,071 scan_out bits and 671,680 flop and latch values over sixteen chains and
21,003 capture checks, with no mismatch.

Power ratio on the release layout, from the testbench's idle run and its
sustained workload on the final netlist with the sign-off's parasitics at SS
(mW)::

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

scan_en timing on the release layout (``make check-scan-enable``, run after
the tracer fix on the same build): scan_en reaches the 21,411 scan enables
through 1,103 buffers and inverters, at the latest 1,340.7 ps after the port
at SS and 712.7 ps at FF. The margins, against the first capture pulse after
scan_en falls and against the tester's next scan_clk edge after it rises with
the 2 ns input budget, are::

    FIGURE scan_enable_capture_margin_ps_clk_dp_SS 1902.2
    FIGURE scan_enable_capture_margin_ps_clk_obs_SS 6047.8
    FIGURE scan_enable_shift_margin_ps_SS 263.1
    FIGURE scan_enable_capture_margin_ps_clk_dp_FF 2451.9
    FIGURE scan_enable_capture_margin_ps_clk_obs_FF 6109.4
    FIGURE scan_enable_shift_margin_ps_FF 935.7
    6 passed, 0 failed
