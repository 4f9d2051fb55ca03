Clock tree and routing
======================

``route-1`` took the clock-gated netlist (``synth-4``) to a routed GDS in
about nine minutes on eight threads. The timing sign-off on it failed one
item:

::

    FAIL  slack  62 of 63 items passed
      fail hold/shift/FF: -0.012543 ns (at least 0), obs_tdata[10] to
      u_obs_capture.write_data[10]$_DFF_P_/D; 64 of 43387 endpoints miss

In shift mode scan_clk reaches the observation capture registers through the
south controller up to 38 ps after its mean arrival at FF, while the flow's
constraints time the observation inputs only against clk_obs. After the main
hold repair the flow now repairs the observation inputs once more with their
minimum delay lowered by 30 ps (``SHIFT_SOUTH_HOLD_PS``), which added 198 hold
buffers. ``route-2`` then passed slack (63 of 63), clocks (21 of 21),
electrical, sdc, constrained and exceptions: worst setup +30.5 ps (func, SS),
worst hold +8.5 ps (FF), clock latency 281 ps, skew 47.5 ps, port skew
16.5 ps, clock-pin slew 22.8 ps.

With leaf gates the first tree had 91.7 ps of clk_dp skew: nets that feed
leaf gates counted as leaves, so the macros' clock buffers hung too high and
clocked the macros up to 70 ps early. The macro buffers are now fed from an
ungated net at the median register depth.

.. list-table::
   :header-rows: 1

   * - Domain (routed, SS)
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - clk_dp
     - 270.5 / 291.8 / 319.5
     - 48.9
   * - clk_obs
     - 157.0 / 163.3 / 177.0
     - 20.0
   * - scan_clk
     - 283.6 / 304.8 / 332.5
     - 49.0

Global routing leaves 10 edges over capacity by one track each, most over the
tables, whose blockage covers M1 to M4 so wires across the table column can
only use M6. Lowering the M6 reserve over the macros made it worse (153
edges). Detailed routing ends with no violation. The overflow stays open as a
floorplan item: the table column needs either a wider channel or a grid that
leaves M5 free over it.
