=============================================
Runs release-1 and release-2: release 1.0
=============================================

Both runs are ``make signoff THREADS=12 RELEASE=1`` from a fresh clone with
an empty build folder, on a machine with 15 cores and 47 GB: release-1 from
``14deb4c`` and release-2 from ``fca5b14``, which changes only
``scripts/power_figures.py``. ``RELEASE=1`` runs the sign-off command with
``--release``, which allows nothing open and compares every recorded figure
with ``runs/signoff.csv``. After the command, ``make signoff`` draws the drop
map of each rail (``make drop-maps``) and runs the power check at SS
(``make power-ss``).

1 release-1
===========

The flow ran to the GDS in 64 minutes and the sign-off command passed every
group with ``--release``::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS capelin_uoc: 30 passed; not applicable: lock, frozen, antenna, levels

Its last step failed::

   power_figures: FAIL: the power check reports no power figure
   signoff: power_ss FAIL
   signoff: FAIL in power_ss

The power check at SS had passed (55.72 mW on ``test=workload,seed=1``).
``scripts/power_figures.py`` read the check's figures as numbers, but the
check stores each as a table with a ``value``, so no figure was found. The
fix (``fca5b14``) reads the value and requires ``power_mw``. On release-1's
report the script then passed and printed the figures. It failed, as it
must, on a report without the power check (a run with ``--only lock``), on
the same report with ``power_mw`` removed and on the same report with the
check's status set to fail. Because an own step failed, release-1 is not the
one-sitting run that the sign-off needs, and release-2 was started from the
fixed commit.

The stages of release-1 took the times in the following table, from the
modification times of their logs.

==========================  ===========  ==============================================
Stage                       Ends at      Result
==========================  ===========  ==============================================
synthesis, floorplan        1 min        46,008 cells
placement, scan stitch      8 min        16 chains of 367 and 368 flops
clock tree and repair       12 min
global route                17 min       no overflow
detailed route              43 min       0 violations after 25 min 29 s
extraction, ECO edits       45 min       4 repeaters, 8 cells, 20 nets
ECO route                   60 min       attempt 1 stopped (DRT-1231, the same pin as
                                         in every earlier run), attempt 2 0 violations
final, clock reports, GDS   64 min
own scripts                 65 min       scan shift, four-state reset, SLVT share, bump
                                         plan, floorplan: all passed
views                       67 min       LEF, Liberty at SS, TT, FF, netlists, SPEF,
                                         SDC, bump plan
sign-off command            77 min       ``SIGNOFF PASS`` with ``--release``
drop maps                   77 min       VDD 10.7 mV, VSS 12.3 mV
power at SS                 80 min       check passed, script failed (above)
==========================  ===========  ==============================================

The figures of release-1 are given in the following table, against
signoff-8 and signoff-9 on eco-4's database.

==========================================  =====================  ======================
Figure                                      release-1              signoff-8 and -9
==========================================  =====================  ======================
Setup at SS, func (ps)                      +10.1                  +10.1
Hold at FF, func (ps)                       +5.1                   +5.1
Worst slew at SS (ps)                       285.9                  285.9
Port registers from the mean, SS (ps)       50.9 (limit 58.8)      50.9
Clock-pin slew at TT (ps)                   51.0 (limit 60)        51.0
Static drop VDD / VSS                       1.52% / 1.76%          1.52% / 1.76%
Power, workload at TT / SS (mW)             57.65 / 55.72          57.65 / -
Placed cells, cell area (um2)               50,053, 7,101.3        50,053, 7,101.3
Wire (um) / vias                            638,901 / 680,684      638,901 / 680,684
Router violations, LVS shorts and opens     0, 0, 0 of 51,049      0, 0, 0
DRC markers in judged rules                 0 (default draw)       0 (default draw)
==========================================  =====================  ======================

The record check found each of its 17 recorded figures equal to signoff-9's,
and the ``rebuilt`` check found the committed LEF, Liberty views and bump
plan equal to release-1's. The clean clone therefore rebuilt eco-4's
database figure for figure, through the ECO and its route. The six
deliberate faults were each caught by the run that their entries name. The
drop maps in ``views/`` are release-1's, and ``runs/routed.png`` and
``runs/signoff_paths.txt`` are release-1's as well (the routed picture
reduced to 700 pixels and 64 colours).

2 release-2
===========

release-2 is the release run. It ran in one sitting of 120 minutes, slower
than release-1 on the same machine (the detailed route took 39 minutes
against 25 for the same passes and the same violation counts), and every
step passed::

   signoff: command PASS
   signoff: drop_maps PASS
   signoff: power_ss PASS
   signoff: SIGNOFF PASS capelin_uoc: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff: every step passed

The sign-off command ran with ``--release`` and its record check passed.
Of its 95 figures, 94 are equal to release-1's, and the other is the
bench's simulation time. The power check at SS gave 55.72 mW, as in
release-1. The committed LEF, Liberty views, bump plan and drop maps are
byte for byte equal to release-2's (``cmp``).

``scripts/compare_builds.py`` on the build folders of release-1 and
release-2 found every stage equal, byte for byte or in content, from
synthesis to the GDS, except the database of the tree repair stage
(``4_2_cts_repair.odb``), whose content digest differs while the global
route database read from it is equal in content. What differs in that
database was not traced. The ECO, the final database, its netlist and
SPEF and the GDS are equal, so the ECO and later stages are repeatable.

3 What was not run
==================

* No ``--record`` run was made on the database of either release run.
  ``runs/signoff.csv`` is signoff-9's, and release-1's record check found
  every figure equal.
* Only the default draw of the DRC windows was run on the release GDS.
* The IR drop at 1.25 times the workload's power was not run. The
  integration notes give the measured drop scaled by 1.25.
