Release 1.0
===========

Release 1.0 of Charleston-DSE is the layout that ``make signoff`` builds from
commit 9ac5caa: the frozen RTL of commit 5b84a8d, synthesized, placed and
routed with the flow of that commit and finished with one ECO round for hold.
The release run (runs/release.rst, run signoff-4) ended in SIGNOFF PASS, with
28 checks passed and none failed, in func, shift and capture mode at SS and
FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 251.910 x 167.940 um (42,305.8 um2)
   * - cells
     - 96,428 synthesized, 113,806 in the layout without fill, eight macros
   * - worst setup slack
     - +36.2 ps (clk_dp, func, SS)
   * - worst hold slack
     - +4.9 ps (shift, FF)
   * - static drop
     - 1.46% on VDD, 1.83% on VSS
   * - power, workload at SS
     - 72.6 mW
   * - global and detailed routing
     - no overflow, no violation

Views
-----

``make views`` wrote the hand-off set from the release layout and the release
run's parasitics (commit 45f42ee for the view scripts, the layout unchanged),
and ``make views-check`` passed: 114 port figures of the Liberty models within
3.8 ps of flat timing (tolerance 5 ps), and the LEF's and models' pins equal
the RTL's ports. The LEF, the six Liberty models, the three SDCs and the scan
description are committed under views/. The large files are built by ``make
views``; their sha256 sums, as the release build gave them:

::

    4545116c797f75d75f582130ecf197a3984a0d149d793d09a5880804298418bf  charleston.gds
    6553443354e796bdd2d7da0cd8e050d1be085084e3512381823fe296e43fa92a  charleston.v
    7bae01e1a7461dbfd9b42d408d4918661798b7cf6bb6021d36bfef9c35368f9a  charleston_physical.v
    65bfddd947af53f45d11298add6fff2937a724522185f08115c2a065eaaa2015  charleston_SS.spef
    65bfddd947af53f45d11298add6fff2937a724522185f08115c2a065eaaa2015  charleston_FF.spef
    8e8b3ff8cc8846030b6afe02defb4c41aa0cc76c311172f3acd5b9bfa30b7401  charleston.lef
    b8a99b31d0dd484e8f83dbe6ca88898995ef1fde7cbe21ab053ea3a10fbb532d  charleston_func.sdc
    256beabe61501b9d7509e40edbbbc0567a129b8d7ec6d19303a34b9c8f4f3bd3  charleston_shift.sdc
    37fdfb010ec7fb5d01d224575f6ce589fb99fabf5d4bcc4a1b5f9fe82e7523a8  charleston_capture.sdc
    ddcc96f54d5ac21c2a08f093d2ab678fce415a72c9240cdb71dd26d2bcca7924  charleston_func_SS.lib
    29aac10ff055df619390d03d00428784092dd7f4dc956d4b75609f78215011e0  charleston_func_FF.lib
    4b493bac9813ddd8513d00c4ed4cd201416ce30c4c4d6993cdd99f0a9b5cc10e  charleston_shift_SS.lib
    7195f774fca826751c9f148b3d7e4c8eec79042891b3451d5a2100fa322f7cd6  charleston_shift_FF.lib
    9958df1d9904e04616a6d725c5c21a7a0c29ec06a2690a0215b6131480de7470  charleston_capture_SS.lib
    047cd8ac64c72998c5e95c55cc3c8ad383b4d29425623c05008ef6e8f2c35c03  charleston_capture_FF.lib

SS and FF share one extraction, since one set of RC rules serves both
corners.

Open items
----------

- The committed views are not listed under ``[[rebuilt]]``: they need the
  sign-off's parasitics, and a sign-off run empties that folder first, so a
  clean ``make signoff`` cannot compare them with the build.
- ``make signoff`` from the release commit exited 1 because the scan
  description's tracer stopped on a clock-cell inverter on a chain; after the
  fix (commit c9c3133) every own check passed on the same build
  (runs/release.rst).
- The Liberty models carry only the latest clock-to-output of each arc; the
  earliest, which hold at the SoC needs, is tabled in the View chapter.
- Macro timing and power rest on typical-only views and are estimates.
- The cell count is 1.85 times the requirements' estimate of about 52,000.
