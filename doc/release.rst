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

``make views`` writes the hand-off set from the final layout and the
sign-off's parasitics into ``build/views``; the View chapter says how to read
each one. The release's views and their checksums are listed in
``build/views/checksums.txt`` of the release run and copied below once they
are built on the release layout.

Open items
----------

- The hand-off views are not yet committed under views/ nor listed under
  ``[[rebuilt]]``: they need the sign-off's parasitics, and a sign-off run
  empties that folder first, so a clean ``make signoff`` cannot compare them.
- The own checks and the routed controller simulation on the release layout
  are given in runs/release.rst as far as they have run.
- The Liberty models carry only the latest clock-to-output of each arc; the
  earliest, which hold at the SoC needs, is tabled in the View chapter.
- Macro timing and power rest on typical-only views and are estimates.
- The cell count is 1.85 times the requirements' estimate of about 52,000.
