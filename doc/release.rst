Release 1.0
===========

Release 1.0 of Charleston-DSE is the layout that ``make signoff`` builds from
commit 26ab78e: the frozen RTL of commit 5b84a8d, synthesized, placed and
routed and finished with one ECO round for hold. The release run
(runs/release.rst, run signoff-5) was ``make signoff views`` on a clean
checkout of that commit. It ended in SIGNOFF PASS, with 29 checks passed and
none failed, in func, shift and capture mode at SS and FF, and the sign-off
command found the committed views equal to the ones it had just built. The
layout is the same as that of the first release run, signoff-4 (commit
9ac5caa), byte for byte in its DEF.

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
   * - own checks in the same run
     - all passed: clock tree (insertion 348.8 ps at most, scan_clk at SS), SLVT 8.33%, four-state run, scan shift, scan_en timing, power ratio 12.40%, routed clock controllers (shortest phase 48.2% SS, 49.2% FF) and their faulty copy

Views
-----

The release run built the hand-off set from the release layout and the
sign-off command's extraction of it, and ``make views-check`` passed on that
build: 164 port figures of the late and early Liberty models within 3.8 ps of
flat timing (tolerance 5 ps), and the LEF's and models' pins equal the RTL's
ports. The LEF, the twelve Liberty models (late and early for each mode and
corner), the three SDCs and the scan description are committed under views/,
and the sign-off command compared the first sixteen with the build
(``rebuilt``); the scan description that the run wrote equals the committed
one. The large files are built by ``make views``; their sha256 sums, as the
release run's build gave them:

::

    94cbd8d191e0048f061ae7502fb265f65396375ce06e370a18689c4670c67bcd  charleston.gds
    6553443354e796bdd2d7da0cd8e050d1be085084e3512381823fe296e43fa92a  charleston.v
    7bae01e1a7461dbfd9b42d408d4918661798b7cf6bb6021d36bfef9c35368f9a  charleston_physical.v
    6fd971b06ac9f53e6e6abd767c87f6c80ca76cdba64189a066995c3bb79d9cf6  charleston_SS.spef
    6fd971b06ac9f53e6e6abd767c87f6c80ca76cdba64189a066995c3bb79d9cf6  charleston_FF.spef
    8e8b3ff8cc8846030b6afe02defb4c41aa0cc76c311172f3acd5b9bfa30b7401  charleston.lef
    b8a99b31d0dd484e8f83dbe6ca88898995ef1fde7cbe21ab053ea3a10fbb532d  charleston_func.sdc
    256beabe61501b9d7509e40edbbbc0567a129b8d7ec6d19303a34b9c8f4f3bd3  charleston_shift.sdc
    37fdfb010ec7fb5d01d224575f6ce589fb99fabf5d4bcc4a1b5f9fe82e7523a8  charleston_capture.sdc
    daf0f7bae3dc3713216dc18f5fa411b4c3464ef5deded18868d0bc129ff5b6ef  charleston_func_SS.lib
    da81b0cd647ac576b50fe5f082a5a7720c2a4caca9273c6ea91749e003990f39  charleston_func_SS_early.lib
    145d5aa757aab37c28a0b10ded74658fd436cc2c9d065254952e1148b4cf6d57  charleston_func_FF.lib
    4e4a3d84fff703c41715c821db8524ab77110fe8af88b354b17ac4266d64d073  charleston_func_FF_early.lib
    8d63ed60aec1ac3e4f660803ae6d60d71c3b0572ef92e7aeadfd540a71a7d2b7  charleston_shift_SS.lib
    2ce90318e3a75fd126840221ce5ee453420e16c27afb44c79c0f2285847e0b53  charleston_shift_SS_early.lib
    e5f5ccafae9ac1d3dd2769352fad10309049d8e27f5f637719ecd4e010d4a397  charleston_shift_FF.lib
    e73948108401c8b3ba728ab51f6c6eb024801e4f0f38181bc4025edeca55aab2  charleston_shift_FF_early.lib
    536ee9c4b204d7aeca84158c379a7835ffbd5983b12fe87a1a07ca85d2739ca3  charleston_capture_SS.lib
    6f174d6d9d0f10dae02f04582daa6debbe9d52f09f94bf12dfd0fa32602b0e52  charleston_capture_SS_early.lib
    66274fb06e662a75b829c9b01ce0a0a539ee5c694f33e83bab6bf0abd3dcfb7a  charleston_capture_FF.lib
    6287c75a16167397c6eea8ceb6434d47ec67bf74da7f83db4b0ac3127c518204  charleston_capture_FF_early.lib

SS and FF share one extraction, since one set of RC rules serves both
corners. The GDS and the SPEF carry the time at which they were written, so
their sums change with every build; the netlists, the LEF, the models and the
SDCs do not.

Open items
----------

- scan_clk's insertion delay at SS is 348.8 ps, 1.2 ps inside the 350 ps
  limit: the thinnest margin of the release.
- Macro timing and power rest on typical-only views and are estimates.
- The cell count is 1.85 times the requirements' estimate of about 52,000
  (the locked limits plan 104,000).
- Four mutants are unobservable at the ports and stand as listed misses in
  the Verification section.
- The routed clock-controller simulation does not catch select registers
  loaded on the rising edge of the raw clock; a copy with the select
  registers bypassed is the fault that it is seen to fail on.
