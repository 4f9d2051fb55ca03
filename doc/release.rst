Releases
========

Each release is one layout that ``make signoff`` builds from a clean
checkout and signs off. Release 1.1 adds MUTE to release 1.0 in its
footprint (first signed off as a functional ECO on release 1.0's routed
layout, now laid out afresh), release 1.2 is speed grade G1228, laid out
afresh in release 1.1's footprint, and release 1.3 is the compact outline,
laid out afresh in a smaller die, so one run builds and judges all four.

Releases 1.0 to 1.3 with the lag search over the capture
--------------------------------------------------------

The RTL from commit f348572 on reads the lag search's 128 entries spread
over the capture, ranks the lags by a finer metric and ends the
whole-capture sums at 507 - LAG_NOMINAL (Solver section, Lag search and
Fractional lag), so that the fractional lag of a narrow carrier stays within
0.03 sample of the best lag that the capture allows (Design review, R-3).
All four configurations were laid out again from it and signed off by the
release run signoff-10 (runs/release.rst), ``make signoff`` on a clean
checkout of commit 8210d81. Each keeps its release number, configuration
file, locked limits, footprint and pins. The four final DEFs are those of
the development layouts whose views are committed. The section after this
one describes the releases of signoff-9, before the change.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - signoff/charleston_compact.toml (release 1.3, compact outline)
     - SIGNOFF PASS, 30 passed, none failed; frozen 2 of 2, goals 4 of 4, rebuilt 16 of 16
     - 0 failed (the floorplan and scan check and eight checks)
   * - signoff/charleston_g1228.toml (release 1.2, G1228)
     - SIGNOFF PASS, 30 passed, none failed; frozen 4 of 4, goals 4 of 4, rebuilt 17 of 17
     - 0 failed
   * - signoff/charleston_mute.toml (release 1.1)
     - SIGNOFF PASS, 30 passed, none failed; frozen 4 of 4, goals 4 of 4, rebuilt 16 of 16
     - 0 failed
   * - signoff/charleston.toml (release 1.0)
     - SIGNOFF PASS, 28 passed, none failed; goals 4 of 4
     - 0 failed

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Compact outline
     - G1228
     - Release 1.1
     - Release 1.0
   * - cells, synthesized and placed
     - 99,166 (release 1.1's netlist) and 110,065
     - 100,229 and 111,404
     - 99,166 and 111,876
     - 98,546 and 110,345
   * - worst setup slack
     - +29.7 ps (func SS)
     - +24.6 ps (func SS)
     - +31.9 ps (func SS)
     - +17.5 ps (func SS)
   * - worst hold slack
     - +5.7 ps (shift FF)
     - +11.3 ps (func FF)
     - +7.2 ps (shift FF)
     - +9.9 ps (shift FF)
   * - static drop, VDD and VSS
     - 1.76%, 2.46%
     - 1.58%, 2.18%
     - 1.44%, 2.28%
     - 1.52%, 1.67%
   * - power in the sign-off (workload, SS; macros from typical-only views)
     - 74.57 mW
     - 81.90 mW
     - 74.43 mW
     - 74.05 mW
   * - standard cells at full load and idle (own check)
     - 11.66% (3.38 of 29.01 mW)
     - 11.77% (3.80 of 32.25 mW)
     - 11.99% (3.47 of 28.91 mW)
     - 11.65% (3.33 of 28.55 mW)
   * - insertion at SS, clk_dp, clk_obs, scan_clk
     - 336.4, 172.6, 338.9 ps
     - 328.1, 152.0, 331.8 ps
     - 316.4, 160.0, 336.1 ps
     - 320.8, 162.5, 343.8 ps
   * - skew at SS
     - 63.1, 19.2, 77.6 ps
     - 53.3, 6.0, 70.6 ps
     - 48.2, 7.8, 48.2 ps
     - 28.5, 12.2, 38.2 ps
   * - SLVT share
     - 8.62%
     - 9.02%
     - 7.55%
     - 7.74%
   * - update cycles in the testbench's workload
     - 9,872
     - 9,872
     - 9,872
     - 9,872

The mutant check caught 29 of 30 and 17 of 20 in all four runs: mutant 102,
undecided at the proof's CPU limit in the three derived runs of signoff-9,
was proved equivalent in each.

Views
~~~~~

The run built the hand-off sets of release 1.1, G1228 and the compact
outline, and each sign-off run found the committed views (views/,
views/g1228, views/compact) equal to the built ones. The sha256 sums of the
sets as the run built them (the GDS and SPEF carry their write dates):

Release 1.1 (views/)::

    f9b6d58761c52561e3971a6ca699bc635ddbf827146b4660564c209fbef5d849  charleston.gds
    3a5a4ccee921c11c3572c8a4bfbdad90bfe1b283117aea301d8fe399af1f7189  charleston.v
    e9f4201b764035755b1d77394b8d915551a858dd47f8bc219aa2bc01b2469b0a  charleston_physical.v
    746971ee1dd80a0680350e7330115788144a213f611d6f6a739c42ad8114d8f6  charleston_SS.spef
    746971ee1dd80a0680350e7330115788144a213f611d6f6a739c42ad8114d8f6  charleston_FF.spef
    03cfe83fd56b48d187bb26e3cee46f1592068627a2a15f5a7ba4b4fa5dccf8b0  charleston.lef
    9c77eb842750f9a1698f7f352c0ad722e8894c9a3b764ca5cf9c6b8cc1845514  charleston_func.sdc
    d380182d46d0e5e10fff5e60fc8e774f214db09b9f9206da5dab94c58e82b04a  charleston_shift.sdc
    9ad4c28f4bf881e2433dfdf847f6f18437e802f10f4ff405a7a907074a1137d8  charleston_capture.sdc
    0ebee7b0b636ff8bedd9f30a3c82a193c55d18b3ceaf4adc58a416143d7d7ed4  charleston_func_SS.lib
    572e0924131e81cb7518af3bbd14f8bb50e90c64c8357562eab44fe0d7783568  charleston_func_SS_early.lib
    e88a6077fbb7847cc7df6d9f69f92bfd8f03a919158017090f557e2df52b6b9c  charleston_func_FF.lib
    8554936e18141f4b8624772c43784a6e44c874f8aceabb8b895071e219609266  charleston_func_FF_early.lib
    7ac1e43750e3e5db0d9265f8c29d8927e289c5c679b7fd5ffa5f450adf734c37  charleston_shift_SS.lib
    919131646d083b66d6005bda1defb8626dbbce6f2047861ff32e27ad3e4cc173  charleston_shift_SS_early.lib
    f47c261a933c4fd9cdc6d8e1efd02f2e56d2e747afa784f409d196079123c055  charleston_shift_FF.lib
    c3436d81bd8353b28091cd6f6fde4c8f77fd01857c8549df5208b2166e673dba  charleston_shift_FF_early.lib
    c2ac614ffd672f33e48b6f611645a8a1e253f7a2d83b6e1045ac84ac750b6dc8  charleston_capture_SS.lib
    451a7f2ec77a79813939f3b0d73fe9940ede691f612e3361c8fe3ffd260a6fc0  charleston_capture_SS_early.lib
    6edaa6bc38e3c6134880c3b5cbaaeafb16a2a7eedc2e5a3346ad499b152e9eb6  charleston_capture_FF.lib
    d8a459474d74e4e26158c096c92733d5038bb19fe87db48938eb4ccaea33415a  charleston_capture_FF_early.lib
    2b97f965b3b7d9fe5cf2315b9ec5fde15ee6512b0a579a1548637896a01e6e4e  charleston.scan

G1228 (views/g1228)::

    cab1e4ebef6eadffb99a4dcffda58f2e9415e89b1a380ee0bca7fd6cda3d6873  charleston.gds
    cb96f9b955d6992a35117de5638cc407cc0a327db8801251e7520930a0325822  charleston.v
    f2d977b869b6db9a2886dd6ae6fe0bd3a59a698a950f9a395624d09176314f8c  charleston_physical.v
    dda2cf8adb12f21fb47a47364fc862547cd429cec4eb6c4e6f4841c5543da8d6  charleston_SS.spef
    dda2cf8adb12f21fb47a47364fc862547cd429cec4eb6c4e6f4841c5543da8d6  charleston_FF.spef
    03cfe83fd56b48d187bb26e3cee46f1592068627a2a15f5a7ba4b4fa5dccf8b0  charleston.lef
    debb5afea4111d50128129f6150d219fbaf06ed5cdddd050602c289969166f82  charleston_func.sdc
    b31036e6f2de4933264e773cafd34b10be9d642e37395a55a20c32f758a3f69e  charleston_shift.sdc
    e34c41a4214ac8b5585a630309f8597c227fc427b369d74d4cfaa94c94cf90dd  charleston_capture.sdc
    a422bf9309ccef787ae7a7a133f17aaec68a7d52cdf8a5ac4f1ab46e427ab44f  charleston_func_SS.lib
    1ddf41fb7963d903d5c8991ae64c73b443cf6c2725eddbe1538d7d893af36748  charleston_func_SS_early.lib
    90ae36f682e8dcd7f6ce04ca31c9818c1d877187bf1be9c74cd2d4c227abec6b  charleston_func_FF.lib
    384a97938a49dce5a5a26c87597699f8f226116e7e59ebb66667d2f346260f35  charleston_func_FF_early.lib
    bce053d16ceb8abdfe916fe35f5353d755ef7bee88c5ef40f4c9f747899d895e  charleston_shift_SS.lib
    6a839f659a101cfeffaed056283104a62d2d277afa35b7169da9a9aec7d6ce4b  charleston_shift_SS_early.lib
    eac227c9b6e9b4a757fac41841d85dec8aff70a64bd0e56a8c7ac344cdb2c7ab  charleston_shift_FF.lib
    834023073d86dbf966930a6167a9f41815b8efa632592c02d796b4d47d2a5089  charleston_shift_FF_early.lib
    4750a7d85e6b6f41c66aba4d5eea00ed61de20d064525de8bdca63f59964dd5e  charleston_capture_SS.lib
    a020763fb38a8b312b2e5d87af47788bc71e3fc35a3ed9cc4a77a089e46e1d63  charleston_capture_SS_early.lib
    1f45d5b4db47874b309ff6795c2905b652d7ad5c28fb78304ffdbd932548e4da  charleston_capture_FF.lib
    6fb3f4d09180d4f998e08eb66c46c6752d35fd773b243ca34b15a6320731e393  charleston_capture_FF_early.lib
    a6782cdf567cb2b8a31a7d3ea502ab6cb15d9f17478050e74d3fe03249db0792  charleston.scan

Compact outline (views/compact)::

    6e8da4067e2b5db98b68eae6d08484df8d662a35f5beecbbd454eb628f695917  charleston.gds
    a7340c4c09e8c60ebb3999202794166009e5b82afceef4753cbccef5fc46ee20  charleston.v
    252cc28e03fc4dfb53081af12fd5a078baed6687278e0ac7569e8b20cd61059b  charleston_physical.v
    7366d77fa7db1fbee19c0589b7bf5f54bf466294bfa6f73236fcaf8d5b78dd39  charleston_SS.spef
    7366d77fa7db1fbee19c0589b7bf5f54bf466294bfa6f73236fcaf8d5b78dd39  charleston_FF.spef
    a01d79aa82059ff6d6345ce97c6e938b557cdf41202795681a07ca2e2dbce36f  charleston.lef
    324d2b0439b42112dbd78c1952a82854733e73fae9ddb5cd363f66a3e7ee7b05  charleston_func.sdc
    f5f6d4dabfbc1a0dc98bfa07feaccd802fcb227505c0c36639bf46d57ecd2c7b  charleston_shift.sdc
    ff96a34f454dbf67ce55dbc5c89c814b92030513e9b0ac5fa3e38f88e65d3c0b  charleston_capture.sdc
    ae3966ce444988d2d242dc147b4a60c088716ecc9fd99e490082236683c52f9c  charleston_func_SS.lib
    7b448f6fc160a21c047e30a3731e5bef4fd2287f15ca3fa9c91be6d077e63a3b  charleston_func_SS_early.lib
    7a1b932ea2b85e625d25b3254ec1b9e286945ea43d5166b8bc3b7789ffa9d7a4  charleston_func_FF.lib
    a46ef8bd3d35fa69bcb2bd198cf390166738bbf56a375f9b6e27fa1e6a8cbf2a  charleston_func_FF_early.lib
    030cb9eb6fc3144bb0748ba420fe713908ebe578cbde3671a36950d47aa09d8a  charleston_shift_SS.lib
    ca6d7ac08c1442b155a299e210f8ed9b28b69e63e81c9c81b699a2004f468d52  charleston_shift_SS_early.lib
    76cf674ed914291ff2a87d37585a9803d89ea609474fa3d8acb2c23fe1ca10f6  charleston_shift_FF.lib
    b0fdc60772e8e435441b0d81e00f6eb908206f221c89f79c30a53ca831db638b  charleston_shift_FF_early.lib
    a6137d11217b58bd3fc115b9d0d4a1c1c6d5e8313e3da22c618257d5a3ff4ed3  charleston_capture_SS.lib
    d0cc7ad6787aa752932915ad2aafba88413f0d6c6c490b18b0be406b5c95b7dc  charleston_capture_SS_early.lib
    7aeff3a70bc29c1ded905662069cd0e2661dbd931ed06cc03d4d7e40ecf42299  charleston_capture_FF.lib
    11bfc47beefac9f1c1ca172185695dac55f769beed5276b29c5603a4a8db96aa  charleston_capture_FF_early.lib
    b38b815de8c3994080f03dc2c6e02a5e10f4e5c3863eb4405bf12dd61db08cbd  charleston.scan

The views against flat timing, checked on the same DEFs in development
builds (``make mute-views-check``, ``g1228-views-check``,
``compact-views-check``), lie within 3.6, 3.5 and 2.9 ps of the 164 flat
figures, inside the 5 ps tolerance.

Open items
~~~~~~~~~~

- The global route of the compact outline leaves 51 edges over the router's
  derated capacity by one track each, in a patch above the even accumulator
  memory, and those of releases 1.0, 1.1 and G1228 leave 1, 5 and 3;
  detailed routing ends with no violation on all four.
- Release 1.0's scan_clk insertion delay at SS is 343.8 ps, 6.2 ps inside
  the 350 ps limit, and the compact outline's scan_clk skew at SS is
  77.6 ps, 2.4 ps inside the 80 ps limit.
- The ``lag`` run's half-sample case moves carrier node 4 by 172 LSB against
  the 164 (1%) allowed with ``+draws=2``, a seed that sign-off and CI do not
  run (Verification section, Other draws).
- Macro timing and power rest on typical-only views and are estimates.
- The cell count is 1.90 times the requirements' estimate of about 52,000
  (the locked limits plan 104,000).

Releases 1.0 to 1.3 from the repaired RTL
-----------------------------------------

The RTL from commit 82b949f on repairs five cases in every release (Design
review, Repair review). All four configurations were built from it and
signed off again by the release run signoff-9 (runs/release.rst), ``make
signoff`` on a clean checkout of commit d87dfc8. Each keeps its release
number, configuration file and locked limits. Release 1.1 is now laid out
afresh from its patched synthesis in release 1.0's footprint, with release
1.0's pins, rather than by the MUTE ECO on release 1.0's routed layout
(runs/repairs.rst), and its [frozen] table keeps release 1.0's ports, pins,
pin order and outline. The sections after this one describe the releases as
first signed off from the RTL before the repairs.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - signoff/charleston_compact.toml (release 1.3, compact outline)
     - SIGNOFF PASS, 30 passed, none failed; frozen 2 of 2, goals 4 of 4, rebuilt 16 of 16
     - 0 failed (the floorplan and scan check and eight checks)
   * - signoff/charleston_g1228.toml (release 1.2, G1228)
     - SIGNOFF PASS, 30 passed, none failed; frozen 4 of 4, goals 4 of 4, rebuilt 17 of 17
     - 0 failed
   * - signoff/charleston_mute.toml (release 1.1)
     - SIGNOFF PASS, 30 passed, none failed; frozen 4 of 4, goals 4 of 4, rebuilt 16 of 16
     - 0 failed
   * - signoff/charleston.toml (release 1.0)
     - SIGNOFF PASS, 28 passed, none failed; goals 4 of 4
     - 0 failed

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Compact outline
     - G1228
     - Release 1.1
     - Release 1.0
   * - clk_dp period
     - 888.889 ps
     - 813.802 ps
     - 888.889 ps
     - 888.889 ps
   * - die
     - 229.230 x 152.820 um (35,030.9 um2)
     - 251.910 x 167.940 um (42,305.8 um2)
     - the same
     - the same
   * - cells, synthesized and in the layout without fill
     - 98,115 (release 1.1's netlist) and 109,495
     - 99,104 and 110,936
     - 98,115 and 110,771
     - 97,948 and 111,322
   * - worst setup slack (func SS)
     - +23.5 ps
     - +35.1 ps
     - +22.0 ps
     - +20.7 ps
   * - worst hold slack (shift FF)
     - +3.2 ps
     - +11.1 ps
     - +7.4 ps
     - +8.0 ps
   * - static drop, VDD and VSS
     - 1.62%, 2.36%
     - 1.65%, 2.56%
     - 1.48%, 2.14%
     - 1.52%, 2.29%
   * - power in the sign-off (workload, SS; macros from typical-only views)
     - 74.04 mW
     - 82.04 mW
     - 74.37 mW
     - 74.95 mW
   * - standard cells at full load and idle (own check)
     - 28.55 and 3.28 mW (11.48%)
     - 32.38 and 3.73 mW (11.52%)
     - 28.87 and 3.33 mW (11.54%)
     - 29.46 and 3.49 mW (11.84%)
   * - insertion at SS, clk_dp, clk_obs, scan_clk
     - 299.1, 183.2, 308.2 ps
     - 312.2, 149.9, 317.4 ps
     - 328.9, 165.4, 341.7 ps
     - 323.5, 143.3, 336.0 ps
   * - skew at SS
     - 45.4, 17.7, 49.3 ps
     - 67.7, 5.4, 67.7 ps
     - 51.1, 11.1, 51.1 ps
     - 53.2, 7.2, 53.2 ps
   * - SLVT share
     - 6.71%
     - 10.18%
     - 6.19%
     - 7.29%
   * - update cycles in the testbench's workload
     - 9,878
     - 9,878
     - 9,878
     - 9,878

Views
~~~~~

The run built the hand-off sets of release 1.1, G1228 and the compact
outline from their layouts, extractions and constraints, and each sign-off
run found the committed views (views/, views/g1228, views/compact) equal to
the built ones. Every LEF, Liberty model, SDC and scan description committed
equals the built file byte for byte. Release 1.0 has no committed views. The
sha256 sums of the sets as the run built them (the GDS and SPEF carry their
write dates):

Release 1.1 (views/)::

    035a30c0631e219c7bf9f8b5ae0c9c52f351df95824975a988e32d59cd672449  charleston.gds
    8c0ca2aae393e72e707d18379f5f8442f5028114e807b6e2ff00c156ff4a810a  charleston.v
    f6175bc8d0db94e64c05c92b74eb68bd2fd759a978b2b5fcfc05c00996739f32  charleston_physical.v
    944d9d377f464678d80f91762d2b6d1fe312f03cdf0200678d4fd100e1e8ca4c  charleston_SS.spef
    944d9d377f464678d80f91762d2b6d1fe312f03cdf0200678d4fd100e1e8ca4c  charleston_FF.spef
    e328c432f75ea402ffc512e0fc8b5bbe9b41a7823bd4f5cf80d4e13238dfcb93  charleston.lef
    996f88fc4b2eaa6998d86d3149aeb792c42e463120c39e74ffd58ba8fc4c950b  charleston_func.sdc
    ac05607bb2380fd9debad968b77def7236c27f4dd2d54581d7a2625536c426c4  charleston_shift.sdc
    d44709cc6ea4040e7265a349c19a785c73c9d15be96bcc2e44b284dea4e0f9e2  charleston_capture.sdc
    7942c66d539dcf7b6cd2c54842fd16ef8a3e2ade13f67c0c0ee2ebf1c5c456d6  charleston_func_SS.lib
    b3f1bb70f6fcd823c0a846148965e3ea006e8466c2912782336ed8e43936de85  charleston_func_SS_early.lib
    20133840251281dae7bbd959f01acfe1630d8936a07208cb3727a323aa69bbb6  charleston_func_FF.lib
    2c30c651fe9f8ca57909b5e38d3851e700e80d4a4b41e9b0bf6b280ffe8ded22  charleston_func_FF_early.lib
    6507fe17306e22bb3b7d5dfe629061c70e08d6d527c885ec31242793746f617a  charleston_shift_SS.lib
    a9cfef4446ea8b5ae428eb5853f9911b0a5e3f010b18f8779a1cb4ea43bea936  charleston_shift_SS_early.lib
    3a8d298b14ec478e1f0ec6e3691734569a9224f7617fce8dfe75ceec575bcdd4  charleston_shift_FF.lib
    f95f5f3cc10fe34d1994a8d4494ddba6910c18faf5685bf8e07900ae70c4d35b  charleston_shift_FF_early.lib
    e200f72de8bda6b34ddf5d8f58a2e0e30926b089e75a3fece339039224036231  charleston_capture_SS.lib
    714b17edeb74affa09f5139c8e5d2f99f47dffdc9e98b5822792b99e5687ca7b  charleston_capture_SS_early.lib
    8c91cd5ea59a0fad3e8906b4a6267f18606e0dacf9e35afefc6e8318c825e9dd  charleston_capture_FF.lib
    d93f7a1e23ba103cc27e4b45495d2c1de71165718850db5fd80f082b685ca9a4  charleston_capture_FF_early.lib
    45d929bcc1aca616d14d56aaa26bf7c96ddc6ed10a046709679c3dd4727d83b7  charleston.scan

G1228 (views/g1228)::

    36eb15ea73603c27f75ea765e2ceb8a9ce794a08e91d78ea212382286fdf753c  charleston.gds
    a8d1d7ca5fe55132f0c7f7e81e368b3b833796f822ba99c455b690aa8d9f049b  charleston.v
    27b4617bfd3f9c593278555563f2317ee5e54869c121ecc90acb61aefcf4c9f9  charleston_physical.v
    92edd04738840fcf0154ad69765e90a601fe491988a2b9f902037d5ce07c784f  charleston_SS.spef
    92edd04738840fcf0154ad69765e90a601fe491988a2b9f902037d5ce07c784f  charleston_FF.spef
    e328c432f75ea402ffc512e0fc8b5bbe9b41a7823bd4f5cf80d4e13238dfcb93  charleston.lef
    bffcf1b0fd879cfb61ea27098f5131e8ec4ca1d45b48ec6f8792b7f72f83f0dd  charleston_func.sdc
    eae90d76f083610d8d2b18488228773df8c097f9d2f9aa897f2e2276e41777b9  charleston_shift.sdc
    ae0fa2364ba62b826d2ae36c706f5951a2be565233fcf4df9198fd08e16bd213  charleston_capture.sdc
    ae4c13f33337c8ae9621bba5f4b0f363b3d97446c817c56f371c9623199a7e8c  charleston_func_SS.lib
    87df81d9e485851b134d410fb0a84f67f40a26fb5f956ac32a800e1d559d38f1  charleston_func_SS_early.lib
    26827c4be64fc4f9dcfc8a359800c3a7163c95c5ad8a9ae32b75e9b8b62be27e  charleston_func_FF.lib
    339aa33773c7348c856c89d87ddb9978ffeb4164a91541b83df1bf6f881e887b  charleston_func_FF_early.lib
    3d2ace319c12657acdaeb9b92e7eb5be6fd2c3bb1d5faf3344fb06f821bc55a2  charleston_shift_SS.lib
    07860e14674012056df6a19b9eae0fe1397e577510762ad430f7be429b418cbe  charleston_shift_SS_early.lib
    969884facad08eda4ca380828f5eda63c296c2dcf1f771c589d9311f5072fff4  charleston_shift_FF.lib
    159d292031c44bac4f869b79645b5690302f2703d52a939901bc6126c76a5510  charleston_shift_FF_early.lib
    52d3dac690a0f979913e975675da881d46ca1ad210d40c540a9a14d76756f139  charleston_capture_SS.lib
    8791b91c9d53c012b06a0e6d5509cd18e15ffe9bf086f5da8865e0671a861884  charleston_capture_SS_early.lib
    75c185d8f4edf77eab7cdaa026c37c896a6cbe1fb2845fcb8efd062c1fcf0bc2  charleston_capture_FF.lib
    729b7543265093e4c6dadc527c2a44182164002120fde1a7aca22face648e059  charleston_capture_FF_early.lib
    59dc5124ec0c62bf10bc5daf975bcd227843927697ce93224915b007446f4bbd  charleston.scan

Compact outline (views/compact)::

    a85906ecdfeb0e85b77a69454db17f8483498b40d0d44ca0308de134a07a3314  charleston.gds
    176f551f6ff29cdc11508d0f8621913b503a11f9b0b9e467804ec6f853b8192d  charleston.v
    e636da55d2190fe659c3bb70ca417c23eb0cba0e0ba8aa9a57bb58211949d784  charleston_physical.v
    86370559383fa3fca76df8137920b9b33d70f011415698fcaf20d2131eab380b  charleston_SS.spef
    86370559383fa3fca76df8137920b9b33d70f011415698fcaf20d2131eab380b  charleston_FF.spef
    e7c3f295f1f2ff10e34a7e3574c81f36c983e60f76ad44acd8fc47ed82cf357a  charleston.lef
    80448803b662e16fd85276dc51649f3bc026c667e00c389cbdddbc6474426b28  charleston_func.sdc
    93de57039b7fc82e4fb6c3d99c9a7e3e02a7cc6b6b3e12372fe36a1bba1eb490  charleston_shift.sdc
    8852b419be5d55161d9036d46c9d62cef9a56093d98df8b8ce858b12418536e7  charleston_capture.sdc
    07ce7e4f371593cd6e640cf64dd9371b9e2c2d45bef0a012b0976938114baa14  charleston_func_SS.lib
    388bd82a375832d85bfe1974a7624518d5cfdfb67335693bec9191c5ea0c3235  charleston_func_SS_early.lib
    5d5817bac855a4aec01098f42256c0b958908829585e022a06433979a436bcb3  charleston_func_FF.lib
    fee6cb2c422c2de6655b87e96415d75966b84da1b3a06b5d82ed82c63cc44a02  charleston_func_FF_early.lib
    8385e4351b0d65c91b44e62eea80c5add8db3f99b454a1639688a913f26b41d5  charleston_shift_SS.lib
    53c6b5183fd5fc8c2774995dc06bef6b1950447b6d66600e27d2acaecfc49ee8  charleston_shift_SS_early.lib
    8392d5f4a9f170d8ea8642fc4dce969ff74ea0b4a8f8320792ad4e005d734c78  charleston_shift_FF.lib
    54fd9ca7c3c88b23ce4f7926af5633ff6316e23ca9fecd8d40b786a4e0ea057b  charleston_shift_FF_early.lib
    1537c58abe6e79d5766ffe4808adae52261dcf612951292326827983a31492d4  charleston_capture_SS.lib
    70ffd293aab3d282fa7485165230c0321374aaa2676ed02eadcb689f79b50bef  charleston_capture_SS_early.lib
    4f67beb2cc076908ff4b439271f2582ddd9c4267b7c1db929134b08f95e776b4  charleston_capture_FF.lib
    7f9b89a0dec2874527846cf07cf77f8035ccf64ca992beaf6687a4daa5c880a0  charleston_capture_FF_early.lib
    f604ab367f7b2f699cdc0bf693855665461f86802c4efb78d1843ee863d648be  charleston.scan

Open items
~~~~~~~~~~

- For a narrow carrier whose envelope changes slowly, the fractional lag
  misses the best lag that the capture allows by more than 0.03 sample in
  some captures (up to 0.115), because the whole-lag search can place the
  centre of the three whole-capture metrics one to three samples from the
  delay. The RTL after these releases reads the search's entries spread over
  the capture (Solver section, Lag search), which keeps F within 0.03 of the
  best lag in every round of the ``lag`` run; it needs a new layout and
  release run of every configuration.
- The global routes of the four layouts leave 4 to 10 edges over the
  router's derated capacity by one to three tracks; detailed routing ends
  with no violation (runs/repairs.rst).
- The compact outline's views differ from flat timing by 5.3 ps on one
  figure (scan_in hold, shift, SS), over the 5 ps tolerance of its views
  check.
- In the sign-off runs of releases 1.1, 1.2 and 1.3 the mutant check left
  mutant 102 undecided at its proof's CPU limit (Verification section).
- Macro timing and power rest on typical-only views and are estimates.
- The cell count is 1.88 times the requirements' estimate of about 52,000
  (the locked limits plan 104,000).

Release 1.3: compact outline
----------------------------

Release 1.3 is the compact outline (Specification, Compact outline): release
1.1's function, netlist and clocks at 1.125 GHz, laid out afresh in a die of
229.230 x 152.820 um (35,031 um2, 17.2% less than release 1.1's), with
release 1.1's ports and their order along each edge (runs/compact.rst). It is
judged by signoff/charleston_compact.toml, which includes its locked limits,
names release 1.1's design file, has its own bump file and freezes ports and
pin order against release 1.1's final DEF. Its views stand in views/compact.

The release run (runs/release.rst, run signoff-8) was ``make signoff`` on a
clean checkout of commit 57e9a78. It built and judged releases 1.0, 1.1, 1.2
and the compact outline; releases 1.0 to 1.2 came out as in signoff-7, and
the compact outline's layout is the same DEF as development run compact-4.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - signoff/charleston_compact.toml (release 1.3, compact outline)
     - SIGNOFF PASS, 30 passed, none failed; frozen 2 of 2, goals 4 of 4, rebuilt 16 of 16
     - 0 failed (the floorplan and scan check and eight checks)
   * - signoff/charleston_g1228.toml (release 1.2, G1228)
     - SIGNOFF PASS, 30 passed, none failed, as in signoff-7
     - 0 failed
   * - signoff/charleston_mute.toml (release 1.1)
     - SIGNOFF PASS, 30 passed, none failed, as in signoff-7
     - 0 failed
   * - signoff/charleston.toml (release 1.0)
     - SIGNOFF PASS, 28 passed, none failed, as in signoff-7
     - 0 failed

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Compact outline
   * - clocks
     - clk_dp 888.889 ps (1.125 GHz), clk_obs 1777.778 ps (562.5 MHz), scan_clk 10 ns
   * - die
     - 229.230 x 152.820 um (35,030.9 um2, goal at most 35,960 um2); ports and pin order as release 1.1's final DEF
   * - cells
     - 96,669 synthesized (release 1.1's netlist); 108,972 in the layout without fill; cell area 17,572 um2; 63.6% at placement
   * - worst setup slack
     - +24.3 ps (clk_dp, func and capture, SS)
   * - worst hold slack
     - +6.3 ps (shift, FF), +10.8 ps (func and capture, FF)
   * - static drop
     - 1.52% on VDD, 2.27% on VSS, from 36 VDD and 36 VSS bumps over the die
   * - power, workload at SS
     - 72.9 mW in the sign-off, of which the macros are estimated from their typical-only views; 28.2 mW standard cells at full load and 3.55 mW idle (12.56%); 16.1 mW for the macros at the requirements' figures
   * - clock trees at SS
     - insertion clk_dp 336.6, clk_obs 189.4, scan_clk 338.3 ps; skew 67.5, 11.2, 67.5 ps
   * - SLVT share
     - 8.60%

Views
~~~~~

The release run built the compact outline's hand-off set from its layout,
its extraction and its constraints (``make compact-views``), and its
sign-off run found the committed views/compact (LEF, twelve Liberty models,
three SDCs) equal to the built ones. The scan description that the run
wrote equals views/compact/charleston.scan. ``make compact-views-check`` on
the same layout in a development build: 164 port figures of the late and
early models within 2.0 ps of flat timing (tolerance 5 ps), pins equal to
the RTL's ports. The sha256 sums of the views as the release run's build
gave them (the GDS and SPEF carry their write dates):

::

    b03de38a48b798ff4075a1bb5c0a5de279f8045aaacb5fe4a1996722ad89b12b  charleston.gds
    5b80cb94ab729a5043fcb5ee18bd48bd1bea991a7f390c4619a3004cf03a5505  charleston.v
    4d3f846a912680ea39756dbd1123db0a0c835cb079cdb166871777103710b04e  charleston_physical.v
    33e715e10fb2f427f9ef0902247c60b23961afe7f63e0f5ae5da0b68ca47f2c6  charleston_SS.spef
    33e715e10fb2f427f9ef0902247c60b23961afe7f63e0f5ae5da0b68ca47f2c6  charleston_FF.spef
    e7bafb9f3bb639088eb57b0d17e92d3f4c2eacfb68022ed0a3fcec1fa09c08c4  charleston.lef
    a97ff397f90fa54eb9e2d091f7a1738a776f50116bd45b3b2ea2452707811055  charleston_func.sdc
    5296215208d0acfbfbfed6d88aa4b0071af3343a0e80266dd8983054a1244fe3  charleston_shift.sdc
    c6288424b34c37b30ba7d7f3b66db1977bb418886a1872bc2061bd9e9e00793b  charleston_capture.sdc
    403fdddfd4e2f3a5a0cfd2a1f0c29eba17f2ff0855cf149fbf160df48fff5c06  charleston_func_SS.lib
    ed63a16d922712a6e564d1dcce2c4f016a0b7fbe50e120ca602d028e91b42a4a  charleston_func_SS_early.lib
    d42b7a64b7c34197c2ddf857e8a01ac65caf6084080bbd91f10263c8a3b3d559  charleston_func_FF.lib
    0783e4920c4dcd3f44374cd307293ce7c4b273a209f1e33793a1b675e7660fa4  charleston_func_FF_early.lib
    f75bc1b14868ac4a2825a7e26df81a12fc6e86ae564f4b08088cea80e0f67b54  charleston_shift_SS.lib
    8e77f7e2cc4d1e84d5f7c1ebee50415a979295301f013a029c793183e891631b  charleston_shift_SS_early.lib
    bc97dac0615324af7e4346827eaa62351e6f22804367e68c920a6ea71a603fef  charleston_shift_FF.lib
    27cd9a9bd0e6230cd0de4a1719d047a4eba3e8a751ad89a090bb2096d89bfe71  charleston_shift_FF_early.lib
    2f18a205f689876a07351f4d0e3bc32412eef00b6012b9932b4ffb5563e73693  charleston_capture_SS.lib
    cebca760b010d0bb95be30419739005cdf2c11e5349b7bd38ce3cb9f62d82cad  charleston_capture_SS_early.lib
    adf877461965fac845490bbeceafddf156a00e815ae99cc2570f2a5cbcdac0e6  charleston_capture_FF.lib
    56bf7460e69ae58eee287acf4cbf0655c4687f934862f0a41942903d53e54b01  charleston_capture_FF_early.lib

Open items
~~~~~~~~~~

- The insertion delay at SS is 338.3 ps on scan_clk and 336.6 ps on clk_dp,
  11.7 and 13.4 ps inside the 350 ps limit, short of the 15 ps that its plan
  asked for; the observation memories at the west edge are the latest sinks.
- The global route is free of overflow by a few tracks (n = 284 and 282
  overflow).
- Macro timing and power rest on typical-only views and are estimates.
- The cell count is 1.86 times the requirements' estimate of about 52,000
  (the locked limits plan 104,000).
- The RTL and netlist are release 1.1's, so release 1.1's open items on them
  stand: four unobservable mutants and one redundant mute pipeline stage.

Release 1.2: speed grade G1228
------------------------------

Release 1.2 is speed grade G1228 (Specification, Speed grades): release
1.1's function, RTL, ports and macros at clk_dp 813.802 ps and clk_obs
1627.604 ps, synthesized and laid out afresh in release 1.1's outline, with
every pin where release 1.1's final DEF has it (runs/g1228.rst). It is judged
by signoff/charleston_g1228.toml, which includes the grade's locked limits,
names the grade's design file (release 1.1's patched sources with the
grade's clocks and the bench's period plusarg), reads the grade's
constraints and freezes ports, pins, pin order and outline against release
1.1's final DEF. Its views stand in views/g1228.

The release run (runs/release.rst, run signoff-7) was ``make signoff`` on a
clean checkout of commit 755baf9. It built and judged releases 1.0, 1.1 and
G1228, and releases 1.0 and 1.1 came out as in signoff-6.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - signoff/charleston_g1228.toml (release 1.2, G1228)
     - SIGNOFF PASS, 30 passed, none failed; frozen 4 of 4, goals 4 of 4, rebuilt 17 of 17
     - 0 failed (eight checks, at 813.802 and 1627.604 ps)
   * - signoff/charleston_mute.toml (release 1.1)
     - SIGNOFF PASS, 30 passed, none failed, as in signoff-6
     - 0 failed
   * - signoff/charleston.toml (release 1.0)
     - SIGNOFF PASS, 28 passed, none failed, as in signoff-6
     - 0 failed

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - G1228
   * - clocks
     - clk_dp 813.802 ps (1.2288 GHz), clk_obs 1627.604 ps (614.4 MHz), scan_clk 10 ns
   * - die
     - 251.910 x 167.940 um (42,305.8 um2); ports, pins, pin order and outline as release 1.1's final DEF
   * - cells
     - 96,535 synthesized from release 1.1's RTL at the grade's clocks; 113,744 in the layout without fill; cell area 17,576 um2
   * - worst setup slack
     - +36.3 ps (clk_dp, func and capture, SS)
   * - worst hold slack
     - +5.6 ps (shift, FF), +11.0 ps (func and capture, FF)
   * - static drop
     - 1.55% on VDD, 2.49% on VSS
   * - power, workload at SS
     - 80.1 mW in the sign-off, of which 48.8 mW are the macros as estimated from their typical-only views; 31.3 mW standard cells at full load and 3.9 mW idle (12.50%); 17.6 mW for the macros at the grade's figures
   * - clock trees at SS
     - insertion clk_dp 318.5, clk_obs 197.0, scan_clk 328.2 ps; skew 64.4, 20.7, 69.4 ps
   * - SLVT share
     - 13.65%

Views
~~~~~

The release run built the grade's hand-off set from its layout, its
extraction and its constraints (``make g1228-views``), and the grade's
sign-off run found the committed views/g1228 (LEF, twelve Liberty models,
three SDCs) equal to the built ones and the grade's LEF equal to release
1.1's views/charleston.lef. The scan description that the run wrote equals
views/g1228/charleston.scan. ``make g1228-views-check`` on the same layout in
a development build: 164 port figures of the late and early models within
3.4 ps of flat timing (tolerance 5 ps), pins equal to the RTL's ports. The
sha256 sums of the views as the release run's build gave them (the GDS and
SPEF carry their write dates):

::

    0cb290ca4c13992ea4acb6cfe2615124eb1b5fa227553e9c3c3c4278138d2569  charleston.gds
    bf849aba23fcc64884fb99ebe9b1ce2c7de81c961425936d3c2d46917550a9dc  charleston.v
    fb180d9c9064649ddb4b970cdb100ab3573da9bcdf1ef522cd0057ba02163cb6  charleston_physical.v
    fc89703aa4ed5b80f3212ec99c0f01c04518d9d8367e6aa7fa671dcf6fc6f452  charleston_SS.spef
    fc89703aa4ed5b80f3212ec99c0f01c04518d9d8367e6aa7fa671dcf6fc6f452  charleston_FF.spef
    8e8b3ff8cc8846030b6afe02defb4c41aa0cc76c311172f3acd5b9bfa30b7401  charleston.lef
    ac034bc2f213abc610618bd2b811f9d805f85c2388c2223cb109474bbcbac984  charleston_func.sdc
    dfc7bd1c13a022ffc611aa5ca8963ac682423fac0d2ef3263fad8ec44ff14b3b  charleston_shift.sdc
    bbbec553da9f63108962e14e800739408640d2e49c3e3c47f02959b0a64d4de8  charleston_capture.sdc
    7ffc1e8f7911e3b8f84a311b0c86549404322cf5d80dfd6febb7bed663ab8d87  charleston_func_SS.lib
    54e31528fe550505db6ce881858fc042cb6a2c34ebe2b12eb00925de875335e2  charleston_func_SS_early.lib
    057952fc1bcfc8aafcbf398cef7edc5103846bc7c581d9b0ef93de026416e01a  charleston_func_FF.lib
    0de2b888202d149b7ca6e715e2e860e0aa8e6376d0ba07d3f18d3ea2bcda0a21  charleston_func_FF_early.lib
    8e841b5517f5ef93cea568e9907b1751a3923aac5aea5fa6c6db837f240b2ec1  charleston_shift_SS.lib
    e1d37d09dc39cc9c6fbf079367f491ae1771cdf178b34632b05bc49d34f45a01  charleston_shift_SS_early.lib
    8efeaf4d845e3ea5e00e003452f90fe4f6bb6d25b6b70873c0ee69181f228dda  charleston_shift_FF.lib
    ee4e4d6fcb0411dc4547cf8fc33fb277c360921abd6d5d6523531135732e8696  charleston_shift_FF_early.lib
    00961ce30eaf4b7020a84c1b03c1b2c92f9847f34b59a4d73ffe5f8666016e6d  charleston_capture_SS.lib
    bbf9c93ae5179895807e8b538b7601d1cd1add53321ac49e1d2f2eee63298131  charleston_capture_SS_early.lib
    38a1510cd5f8490e7da88788f3073d2a006442bff7e8afe567ca063df6c2c9c9  charleston_capture_FF.lib
    9fb3850c829d6bc86ade89363c376e81319bfd6042d69d2969a73d277a173e61  charleston_capture_FF_early.lib

Open items
~~~~~~~~~~

- scan_clk's skew at SS is 69.4 ps, 10.6 ps inside the 80 ps limit, because
  the macros are clocked one stage earlier than the registers.
- The static drop on VSS is 2.49%, 0.51 points inside the 3% limit.
- Macro timing and power rest on typical-only views and are estimates.
- The cell count is 1.86 times the requirements' estimate of about 52,000
  (the locked limits plan 104,000).
- The RTL is release 1.1's, so release 1.1's open items on it stand: four
  unobservable mutants and one redundant mute pipeline stage.

Release 1.1
-----------

Release 1.1 is release 1.0's routed layout with the MUTE register
(Interface, Drive mute) added as a functional ECO. The frozen RTL and the
scripts that build release 1.0 are unchanged; the RTL, model and testbench
change is eco/mute.patch, which ``make mute-src`` applies to a copy, and the
layout change is eco/mute.tcl, a script on release 1.0's final database
(runs/eco_mute.rst). The ECO is judged by signoff/charleston_mute.toml, which
includes the same locked limits, names the patched design and freezes
release 1.0's ports, pins, pin order, outline and placement, with goals on
the cells that the ECO moves, removes and adds and the nets that it routes
again. The release run (runs/release.rst, run signoff-6) was ``make
signoff`` on a clean checkout of commit a59581e. It built release 1.0 and the
ECO on it and judged both.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - signoff/charleston.toml (release 1.0)
     - SIGNOFF PASS, 28 passed, none failed; the same layout and figures as signoff-5
     - 0 failed (eight checks)
   * - signoff/charleston_mute.toml (release 1.1)
     - SIGNOFF PASS, 30 passed, none failed; frozen 5 of 5, goals 8 of 8, rebuilt 16 of 16
     - 0 failed (eight checks, on the ECO layout with the patched testbench)

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - die
     - 251.910 x 167.940 um (42,305.8 um2), as release 1.0
   * - cells
     - 96,669 synthesized from the patched RTL; release 1.0's 113,806 and 206 added by the ECO in the layout without fill
   * - ECO
     - 0 cells moved, 0 removed, 0 resized, 206 added, 395 nets rerouted (206 new); ports, pins, pin order, outline and placement unchanged
   * - worst setup slack
     - +36.2 ps (clk_dp, func, SS)
   * - worst hold slack
     - +3.5 ps (shift, FF), 1.4 ps less than release 1.0 on a path that the ECO does not touch
   * - static drop
     - 1.46% on VDD, 1.83% on VSS
   * - power, workload at SS
     - 72.7 mW in the sign-off, of which 44.7 mW are the macros as estimated from their typical-only views; 28.0 mW standard cells; 16.1 mW for the macros at the requirements' figures
   * - new registers on the clock trees
     - 288.7 to 296.7 ps (clk_dp) and 300.2 to 308.1 ps (scan_clk) at SS, against 350 ps; the latest sinks of each domain are unchanged

Views
~~~~~

The release run built the hand-off set from the ECO layout and the sign-off
command's extraction of it (``make mute-views``), and the ECO's sign-off run
found the committed LEF, Liberty models and SDCs equal to the built ones
(``rebuilt``). The scan description that the run wrote from the ECO's netlist
equals views/charleston.scan. ``make mute-views-check`` passed on that
build: 164 port figures of the late and early models within 3.8 ps of flat
timing (tolerance 5 ps), and the pins equal the patched RTL's ports, which
are release 1.0's. The sha256 sums of the views, as the release run's build
gave them (the GDS and SPEF carry their write dates, so their sums change
with each build):

::

    e805325c9bb3ca26494bf5777510190b3a89129d1d230e8e67955777ba97fbf4  charleston.gds
    795f18772e230351336792d271ea53fdff0f61d6cb0dd8f4b0565e444499e03d  charleston.v
    f4f4849e0ef2f18b6903a2f37bf3919d2cb4fba2a4035372f008698dfe87307a  charleston_physical.v
    423f5dfed2cdc3616ef651cde98e547514558ec4532574a02a1769c7faddd495  charleston_SS.spef
    423f5dfed2cdc3616ef651cde98e547514558ec4532574a02a1769c7faddd495  charleston_FF.spef
    8e8b3ff8cc8846030b6afe02defb4c41aa0cc76c311172f3acd5b9bfa30b7401  charleston.lef
    66b11905e868ca985024ded5758ab4f7cf0607faf37ea48a250d089424669fdf  charleston_func.sdc
    df430a79bac91e8e54669b5b37c97b5c7299b762d382cd3c6f20445c83b81eb4  charleston_shift.sdc
    8c5dfab74bda1279d8fd93e5c18d3ba2a9e752c0ead4304a7861dbb93c52d293  charleston_capture.sdc
    d20324a77040bdf0fbd767dbb85faa8dfefb10c3b60a0d449644cdf5ed70b567  charleston_func_SS.lib
    a703acae5cbf855ba40293d37d99c06058f2611fa387b5f1456af04b7167d0f3  charleston_func_SS_early.lib
    79346d1b6ff0429e5576dce64c963be70dd9ff0acfc56e95e948b39d026e2961  charleston_func_FF.lib
    a2731c310c67dd03871ce073ab405e906529c95901bd08c7bfa6a11301405084  charleston_func_FF_early.lib
    82ae0909d48ae95c58ca4a1e68e4e3ab1342cfa2f41464be2986a06ead2492ce  charleston_shift_SS.lib
    8b0f9f263bb9fa623a635de14b6986467e203d2888f6f7203ecc52e88314a8cf  charleston_shift_SS_early.lib
    a68166adf8ae9d04b812e9e0626020806c0add95258135b876b07b7e68d7a18f  charleston_shift_FF.lib
    1d15adc9dd9ca5101df0d404a0c3e6097729e92c6000d450297a2dbc9b58a4ba  charleston_shift_FF_early.lib
    51ca73852ad10701f22f381d932397f5fbabf0f5a4476e01446ee127061f9cc6  charleston_capture_SS.lib
    4e0d83729d3af0ec043e8ca1bd5de82c783661c3d598e42a87d1ceb5dac7ee7d  charleston_capture_SS_early.lib
    a2519004829f11b772162e4bf90abfb830dba97b267f22194d54d8dde050248a  charleston_capture_FF.lib
    62f162fa7ccce2d5f74846071636151c49666964a35fc2741ce5feccd783ae58  charleston_capture_FF_early.lib

Open items
~~~~~~~~~~

- scan_clk's insertion delay at SS is still 348.8 ps, 1.2 ps inside the 350
  ps limit; the ECO's new flops are on clk_dp leaves and do not move it.
- Hold at shift FF fell from +4.9 to +3.5 ps on an input path that the ECO
  does not touch, after the router moved neighbouring wires.
- The mute pipeline has one stage more than it needs: stages 16 and 17 of a
  sample always hold the same bit (Verification section).
- Macro timing and power rest on typical-only views and are estimates.
- The cell count is 1.86 times the requirements' estimate of about 52,000
  (the locked limits plan 104,000).
- The four mutants of release 1.0 that are unobservable at the ports survive
  the patched testbench as well; none of the draw fell in the MUTE logic.


Release 1.0
-----------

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
~~~~~~~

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
~~~~~

The release run built the hand-off set from the release layout and the
sign-off command's extraction of it, and ``make views-check`` passed on that
build: 164 port figures of the late and early Liberty models within 3.8 ps of
flat timing (tolerance 5 ps), and the LEF's and models' pins equal the RTL's
ports. The LEF, the twelve Liberty models (late and early for each mode and
corner), the three SDCs and the scan description were committed under views/
at commit 26ab78e, and the sign-off command compared the first sixteen with
the build (``rebuilt``); the scan description that the run wrote equals the
committed one. views/ now holds release 1.1's set, and ``make views`` at
commit 26ab78e builds release 1.0's again. The sha256 sums of release 1.0's
views, as the release run's build gave them:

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
~~~~~~~~~~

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
