Hand-off views
==============

Charleston-DSE is handed to chip integration as one hard block,
``charleston``. ``make views`` writes its views into ``build/views`` from the
final layout and from the parasitics that the sign-off command extracts from
it. For those it runs the sign-off command's extraction alone
(``--only parasitics``) in ``build/views/extraction``, a folder of its own,
so the views can be built before the full sign-off run, and ``make signoff``
builds them first. The small views (abstract, timing models and constraints)
are also kept under ``views/``, where ``make views-update`` copies them, and
the full sign-off run compares those copies with the build (``rebuilt``).
The GDS, the netlists and the parasitics stay in the build, and the release
notes name them by the sums in ``build/views/checksums.txt``.

From release 1.1 the views come from release 1.1's layout: ``make
mute-views`` builds them in ``build/mute/views`` with the same scripts, from
release 1.1's configuration and its extraction, and adds the scan description
of its netlist; ``make mute-views-update`` copies them to ``views/`` and
``make mute-views-check`` checks them as below. ``make signoff`` builds only
these, and release 1.1's sign-off run compares them. ``make views`` still builds release
1.0's views from release 1.0's layout.

Speed grade G1228 (release 1.2) has its own set: ``make g1228-views`` builds
it in ``build/g1228/views`` from the grade's layout, extraction and
constraints (``constraints/g1228``, so the SDCs and models carry the grade's
clocks), ``make g1228-views-update`` copies it to ``views/g1228`` and ``make
g1228-views-check`` checks it. The grade's sign-off run compares it, and
compares the grade's LEF with release 1.1's in ``views/`` as well. The models
of the grade, checked against flat timing on its layout of signoff-10, lie
within 3.5 ps in all 164 figures.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
     - Under ``views/``
   * - layout
     - ``charleston.gds``
     - copy of the final GDS
     - no
   * - abstract
     - ``charleston.lef``
     - final DEF
     - yes
   * - netlist
     - ``charleston.v``
     - final DEF, without fill, tap and decap cells
     - no
   * - physical netlist
     - ``charleston_physical.v``
     - final DEF, every cell and the supply connections
     - no
   * - parasitics
     - ``charleston_SS.spef``, ``charleston_FF.spef``
     - copies of sign-off's extraction
     - no
   * - constraints
     - ``charleston_MODE.sdc``
     - ``constraints/MODE.sdc`` evaluated on the final layout
     - yes
   * - timing models, late
     - ``charleston_MODE_CORNER.lib``
     - final DEF, parasitics of the corner, the mode's constraints
     - yes
   * - timing models, early
     - ``charleston_MODE_CORNER_early.lib``
     - the same session as the late model
     - yes

MODE is func, shift or capture and CORNER is SS or FF. Every input is a make
variable (``VIEWS_DEF``, ``VIEWS_GDS``, ``VIEWS_SPEF_SS``, ``VIEWS_SPEF_FF``)
that defaults to the build, and ``VIEWS_DIR`` moves the output. The timing
sessions take about 4 GB each, and at most ``VIEWS_SESSIONS`` (3) run at
once.

Abstract
--------

The abstract is a CLASS BLOCK macro of 251.91 x 167.94 um. Each signal pin is
a shape on the edge that the Floorplan section gives it, on M4 on the west and
east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - ``s_axis_*``, ``sts_*``
     - 53
   * - east
     - ``drv_car_*``, ``drv_pk1_*``, ``drv_pk2_*``
     - 87
   * - south
     - ``obs_*``, ``clk_obs``
     - 66
   * - north
     - ``clk_dp``, resets, ``scan_*``, ``test_*``
     - 39

M1 to M7 are obstructed over the whole block, since the block's own signals
use them. On M8 only the block's supply mesh is obstructed, with the spacing
of the layer around each strap, so the SoC's grid can use the space between
the block's straps. M9 holds nothing but the supply pins ``VDD`` and ``VSS``,
23 straps of each, which the SoC's grid must reach (Integration notes,
Power).

Netlists and parasitics
-----------------------

Both netlists are written from the final DEF. ``charleston.v`` holds the logic
cells and the memories and is the netlist that the timing models and the
parasitics describe. ``charleston_physical.v`` adds the fill and tap cells and
the ``VDD`` and ``VSS`` connections of every cell, for LVS at the SoC. The
SPEF files are sign-off's extraction of the same layout. The two corners use
one extraction, so the files are equal.

Constraints
-----------

Each mode has one SDC that stands alone. Every file that the mode's set
sources is written into it, and every variable and every call of the
sign-off helper is replaced by the value that it takes on the final layout,
so that each number and object is written out. The reason for each exception
is the comment above it, as in ``constraints/``. The file ends with
``set_propagated_clock [all_clocks]``, because the budgets count from the
built tree.

The port budgets count from the mean clock arrival of the port's domain. The
helper expresses that as a ``-reference_pin``, the clock pin of the register
nearest the mean, and the SDC names that register. It is chosen with both
corners loaded, so it is the register nearest the mean at SS and FF together.
Sign-off picks one for each corner, so its register can differ from the one
in the file by a few picoseconds of arrival.

The files keep the block's own drivers and loads (``set_driving_cell`` and
``set_load``), which the SoC replaces by its own. With the kit's Liberty,
OpenSTA passes no rising edge through a clock gate whose enable or test
enable is held at 1 by case analysis, which leaves the registers behind it
unclocked (the free branches, and every root gate in shift mode). The
project's scripts release those pins with ``set_logic_dc`` before timing, and
a flat timing of the block at the SoC must do the same.

Timing models
-------------

Each pair of models is written in a session with one corner loaded, from the mode's
SDC without its ``set_driving_cell`` lines, because the model would count a
port's driver into every arc and the SoC brings its own. A model holds the
pins of the RTL, the supplies as ``pg_pin`` groups, and three kinds of arc:

* a setup and a hold constraint from each input to its clock pin, for a
  rising and a falling input,
* a clock-to-output delay to each output, as a table over the load (1.44 to
  92.16 fF),
* the minimum and maximum insertion delay of each clock pin
  (``min_clock_tree_path`` and ``max_clock_tree_path``).

The model writer of OpenSTA leaves out the on-chip-variation derates and the
exceptions that name pins inside the block, such as the false path from the
reset synchronizer to the valid outputs, and its constraints hold for an
ideal slew at every port. The same session therefore times the layout flat,
with the derates, with the SDC's drivers back in place for their slew and
without clock uncertainty, and ``scripts/views_liberty.py`` writes each
port's figures into the model. The figures count from the block's pins: the
drivers' own delay, which the SoC's drivers replace, is taken out again (6
to 8 ps on a clock port at SS and about 4 ps at FF). The setup and hold constraints are
written as measured, and each clock-to-output table is moved so that it
gives the flat delay at the port's load in the SDC plus the pin's own
capacitance, which a timer adds to the load. The models carry no
uncertainty, which the SoC adds with its clocks.

A Liberty arc holds one delay, so each mode and corner has two models. The
late model (``charleston_MODE_CORNER.lib``) carries the latest
clock-to-output of each port, for setup at the SoC; the early model
(``charleston_MODE_CORNER_early.lib``, library ``charleston_MODE_CORNER_early``)
carries the earliest, for hold. Both hold the same setup and hold constraints
at the inputs and the same clock insertion delays. The SoC reads them as the
maximum and minimum library of one corner::

    read_liberty -corner ff -max views/charleston_func_FF.lib
    read_liberty -corner ff -min views/charleston_func_FF_early.lib

A timer that takes one library per corner must be given the early model for
hold and the late one for setup; with the late model alone, hold at an SoC
input that one of the block's outputs drives comes out 36 to 75 ps
optimistic. The memories' timing in the models rests on their typical-only
views, so every figure that runs through a memory is an estimate.

Checks
------

``make views-check`` checks the views in ``build/views`` and fails if any part
fails or cannot run.

.. list-table::
   :header-rows: 1

   * - Part
     - Rule
   * - pins
     - The LEF's signal pins and each model's pins equal the RTL's ports, bit by bit, with their directions. Each LEF pin lies on its edge, ``VDD`` and ``VSS`` are supply pins of the LEF and of every model, and M1 to M7 are obstructed over the whole block.
   * - constraints
     - The first line names the generator, no line holds a variable, a ``source``, a control command or a path of an installation, and every exception has a comment directly above it.
   * - timing
     - For each mode and corner, the pair of models in a wrapper (``charleston_wrapper``, the block as one cell; the late model read as the maximum library and the early one as the minimum) gives each port group's setup and hold requirement and latest and earliest clock-to-output within the tolerance of flat timing of the final DEF and SPEF.

The flat run reads the mode's SDC as written. The wrapper reads the same file
without the lines that name objects inside the block and without the derates,
which the model already holds. Both runs keep the block's drivers, loads and
uncertainty. The figures are the worst of a port group, in ps:

* setup, the capturing edge less the latest arrival at the port that still
  meets,
* hold, the earliest arrival that still meets less the edge one period
  before,
* out_max and out_min, the latest and earliest clock-to-output from the
  launching edge at the clock port.

The tolerance is 5 ps (``VIEWS_TOLERANCE``).

Measured deviations
~~~~~~~~~~~~~~~~~~~

The views were checked on the layouts of the release run signoff-10, each in
a development build of the same DEF. Release 1.1's (``make
mute-views-check``) pass, with the largest of 164 deviations 3.6 ps (scan_in
hold at shift SS), and so do G1228's (3.5 ps) and the compact outline's
(2.9 ps). The table gives release 1.1's figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Largest deviation at SS
     - Largest deviation at FF
     - Of which out_min, SS and FF
   * - func
     - 1.9
     - 1.6
     - 1.3, 0.6
   * - shift
     - 3.6
     - 2.5
     - 1.6, 0.7
   * - capture
     - 1.9
     - 1.6
     - 1.3, 0.6

On release 1.0's first layout, the model as OpenSTA writes it, before the
flat figures are written in, failed the same check. Its pins hold ``VDD`` and ``VSS`` as signal inputs, its input
requirements at func SS lie 14 to 28 ps below the flat ones, since the
derates are missing, and its clock-to-output is 6 to 39 ps late on the data
outputs and up to 300 ps late on the valid outputs, whose reset synchronizer
path it keeps although the SDC declares it false. Read as both libraries, the
late model fails out_min at func FF on every output group by 37 to 41 ps.

The earliest clock-to-output of release 1.1 in func mode, as the early
models carry it (flat figures, ps):

.. list-table::
   :header-rows: 1

   * - Outputs
     - Earliest at FF
     - Earliest at SS
   * - ``drv_car_tdata``, ``drv_car_tvalid``
     - 228.6, 234.1
     - 380.8, 391.9
   * - ``drv_pk1_tdata``, ``drv_pk1_tvalid``
     - 224.1, 241.0
     - 369.6, 401.8
   * - ``drv_pk2_tdata``, ``drv_pk2_tvalid``
     - 231.2, 232.6
     - 377.3, 383.4
   * - ``sts_tdata``, ``sts_tvalid``
     - 231.6, 264.7
     - 378.4, 442.2

In shift mode each of these is about 11 ps later at FF and 18 ps later at SS,
and ``scan_out`` is earliest at 240.4 ps at FF and 386.3 ps at SS.
