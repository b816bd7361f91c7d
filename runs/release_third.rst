Runs ir-3, ir-4, release-5 and signoff-11
=========================================

release-4 (``runs/release_second.rst``) built release 1.0 from ``3e5df9f``,
and two things were left open on it: the drop run at 1.25 times the
workload's power read 5 to 6% below the sign-off ``ir`` check, with the
cause not traced, and it was run by hand after ``make signoff``. ir-3 and
ir-4 trace the difference, ``4071fe3`` makes the drop run a step of ``make
signoff`` with the sign-off check's upper-metal resistance, and release-5 is
the release run of that commit. The machine has 15 cores and 47 GB.

1 ir-3: the cause of the difference
===================================

The sign-off ``ir`` check writes the OpenROAD script that it runs
(``ir/VDD.tcl`` in its folder). It sets the sheet resistance of M8 and M9
to 0.401 ohm per square, M7's figure in the platform's ``setRC.tcl``, and
every other layer and via to the figures that ``flow/scripts/pdn_drop.tcl``
reads from ``setRC.tcl``. ``pdn_drop.tcl`` took M8 and M9 from the first
``RESOVER`` entry of ``rcx_patterns.rules``: 0.338 and 0.356 ohm per square.

ir-3 ran a scratch copy of ``pdn_drop.tcl`` in which M8 and M9 are set to
0.401, on the two databases that ir-2 had written from release-4's final
database (``ir_x1.00.odb`` and ``ir_x1.25.odb``), with ``openroad -threads
2`` (3 min 48 s each)::

                  ir-2 (rcx_patterns.rules)     ir-3 (M8, M9 at 0.401)    sign-off ir (release-4)
   1.00  VDD      10.08 mV  1.44%               10.67 mV  1.52%           10.7 mV  1.52%
         VSS      11.59 mV  1.66%               12.33 mV  1.76%           12.3 mV  1.76%
   1.25  VDD      12.60 mV  1.80%               13.34 mV  1.91%
         VSS      14.49 mV  2.07%               15.41 mV  2.20%

With the same resistances the project's run reads the sign-off figures, so
the whole difference is the resistance of M8 and M9; the sources (the bump
pads' M9 shapes) and the instance power agree. At 1.25 times the power the
run gives 1.91% and 2.20%, the sign-off figures scaled by 1.25.

2 ir-4: make ir-scaled with IR_M89_SOURCE=m7
=============================================

``504c53a`` adds ``PDN_M89_SOURCE`` to ``pdn_drop.tcl`` (``rcx``, the
default, or ``m7``, which gives M8 and M9 M7's sheet resistance and names
the source ``setRC.tcl M7`` in the report's resistance table); an unknown
value stops the script ("PDN_M89_SOURCE is 'bogus', not rcx or m7", exit 1,
on release-4's ``ir_x1.00.odb``). ``4071fe3`` makes ``make ir-scaled`` use
``m7`` (``IR_M89_SOURCE``), the larger figure, so that its run at 1.00
reads the sign-off check and the run at 1.25 is not the lower one, and adds
``make -j2 ir-scaled`` to ``make signoff`` as its last step. ``make
pdn-drop`` keeps ``rcx``, with which drop runs 9 and 10 were made.

ir-4 is ``make -j2 ir-scaled THREADS=12`` at ``4071fe3`` on release-4's
build folder (from a second checkout; only the two drop runs ran, 4 min
44 s). It read 10.67 and 12.33 mV at 1.00 and 13.34 and 15.41 mV at 1.25,
as ir-3.

3 release-5
===========

release-5 is ``make signoff THREADS=12 RELEASE=1`` from a clean clone of
``4071fe3`` with an empty build folder. It ran in one sitting of 3 h 15 min
(00:47 to 04:02), beside DRC draws on three cores and, in its first minutes,
ir-4, and every step passed::

   signoff: command PASS
   signoff: drop_maps PASS
   signoff: power_ss PASS
   signoff: ir_scaled PASS
   signoff: SIGNOFF PASS capelin_uoc: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff: every step passed

The stages ended at the times in the following table (minutes from the
start, from the modification times of their databases and logs).

==========================  =======  =========================================
Stage                       Ends at  Result
==========================  =======  =========================================
synthesis, floorplan        4        46,008 cells
placement, scan stitch      19       16 chains of 367 and 368 flops
clock tree and repair       27
global route                38       no overflow
detailed route              101      0 violations (22,620 after the first
                                     pass)
extraction, ECO edits       104
ECO route                   147      attempt 1 stopped (DRT-1231 on the same
                                     scan-enable pin), attempt 2 0 violations
final, clock reports, GDS   153
own scripts                 156      all passed
views                       162      written; the sign-off ``rebuilt`` check
                                     held the committed ones equal
sign-off command            183      ``SIGNOFF PASS`` with ``--release``,
                                     record check 19 of 19
drop maps, power at SS      190      maps equal to the committed ones;
                                     55.72 mW at SS
drop at 1.00 and 1.25       195      1.52% and 1.76%; 1.91% and 2.20%
==========================  =======  =========================================

The sign-off command's figures equal release-4's (setup +10.1 ps at SS,
hold +5.1 ps at FF, 57.651 mW, 6.389e+05 um of wire, 46,008 synthesized
cells; the record check compared 19 of them with ``runs/signoff.csv``).
``scripts/compare_builds.py`` on the two build folders found all 16 stages
the same, synthesis to GDS (four of them equal in content, with
differences only in what is not design data). ``runs/signoff_paths.txt``
is cut from release-5's reports by ``scripts/path_excerpt.sh`` and equals
release-1's paths line for line. ``make routed-picture`` on release-5's
final picture writes ``runs/routed.png`` byte for byte as drawn from
release-4's, whose final picture is equal.

The ``--release`` run compares with the record and cannot write it.
signoff-11 is ``signoff run signoff/capelin_uoc.toml --record -j 12`` on
release-5's database in its clone (section 5).

4 DRC draws on the release GDS
==============================

release-5's GDS equals release-3's and release-4's, so every draw on those
holds for it. Six more draws ran on release-4's GDS during release-5, each
``signoff run signoff/capelin_uoc.toml --only drc --seed N -j 3``:

=========  =======  ==================  ==============================  =======
Draw       Result   Windows (distinct)  Markers in unjudged rules       Time
=========  =======  ==================  ==============================  =======
seed 25    PASS     72 (72)             77,895 in 16 rules              28 min
seed 26    PASS     72 (72)             80,431 in 15 rules              27 min
seed 27    PASS     72 (72)             78,268 in 16 rules              32 min
seed 28    PASS     72 (72)             79,688 in 15 rules              31 min
seed 29    PASS     72 (72)             78,656 in 16 rules              31 min
seed 30    PASS     72 (71)             78,204 in 16 rules              29 min
=========  =======  ==================  ==============================  =======

``scripts/drc_windows.py`` counts 216 distinct windows of the 360 in the
twelve draws on this GDS (the release runs' default draws, seeds 21 to 30);
seeds 25 to 30 added 33 to the 183 of the first five. The draws repeat the
windows over the logic and rarely take those over the data-macro field and
along the south edge, so further draws add few; the other 144 windows have
not been checked.

5 signoff-11
============

signoff-11 is ``signoff run signoff/capelin_uoc.toml --record -j 12
--out build/signoff/record`` in release-5's clone, on its database, right
after release-5 (04:03 to 04:24, 20 min 41 s). It ended ``SIGNOFF PASS
capelin_uoc: 29 passed; not applicable: lock, frozen, antenna, levels,
record`` (the record check writes, and so does not compare: "17 figures
were written to runs/signoff.csv"), with the same figures as release-5's
run. ``git status`` in the clone then showed no change: the written
``runs/signoff.csv`` is byte for byte the committed one, which signoff-9
first wrote and signoff-10 wrote again. The ``lock`` check is not
applicable in a clone outside the project's tree; ``signoff run --only
lock`` passes in the project's checkout.
