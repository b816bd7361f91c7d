=====================================================
Runs release-3, release-4, signoff-10, ir-1 and ir-2
=====================================================

release-1 and release-2 (``runs/release_first.rst``) built release 1.0, but
no ``--record`` run was made on a release database and the drop at 1.25
times the workload's power was only scaled. These runs close both. Both
release runs are ``make signoff THREADS=12 RELEASE=1`` from a fresh clone
with an empty build folder, on a machine with 15 cores and 47 GB:
release-3 from ``c9aa4e3`` (the landing of release-2) and release-4 from
``3e5df9f``, which adds ``make ir-scaled`` and changes only comments and
documents besides. ``RELEASE=1`` runs the sign-off command with
``--release``, which allows nothing open and compares every recorded figure
with ``runs/signoff.csv``.

1 release-3
===========

release-3 ran in one sitting of 3 h 4 min and every step passed::

   signoff: command PASS
   signoff: drop_maps PASS
   signoff: power_ss PASS
   signoff: SIGNOFF PASS capelin_uoc: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff: every step passed

It was slower than release-1 (80 minutes) for two reasons. Its detailed
route took 57 minutes for the same passes and violation counts (25 in
release-1, 39 in release-2), on the machine alone. From its ECO route on,
release-4 ran beside it, so that both shared the 15 cores; release-3's
sign-off command took 31 minutes against 10 in release-1. The ECO route
stopped in its first attempt on the same scan-enable pin as in every
earlier run (DRT-1231), and its second attempt routed the 20 nets clean.

The stages of release-3 ended at the times in the following table (minutes
from the start, from the modification times of their logs).

==========================  =======  =========================================
Stage                       Ends at  Result
==========================  =======  =========================================
synthesis, floorplan        4        46,008 cells
placement, scan stitch      18       16 chains of 367 and 368 flops
clock tree and repair       25
global route                35       no overflow
detailed route              94       0 violations
extraction, ECO edits       97
ECO route                   132      attempt 1 stopped (DRT-1231), attempt 2
                                     0 violations
final, clock reports, GDS   139
own scripts                 141      all passed
views                       146
sign-off command            177      ``SIGNOFF PASS`` with ``--release``
drop maps, power at SS      184      passed
==========================  =======  =========================================

Every figure of the sign-off command (95) equals release-1's, the bench's
simulation time aside; the main ones are in section 4.

2 ir-1: drop at 1.00 and 1.25 times the workload's power
========================================================

``make ir-scaled`` (``flow/scripts/ir_scaled_power.tcl`` and
``flow/scripts/pdn_drop.tcl``) solves the grid of the final database with
OpenROAD's solver, fed at the bump pads' M9 pins only. Each instance's
power is the sign-off power check's (``power/instances.tsv``, 539,898
instances, fill and taps included), with the specification's 1.58 mW added
to each data macro as the check adds it; the unscaled total must equal the
check's ``power_mw``. The run at 1.00 is held to the limit of 2.4% and the
run at 1.25 to 3.0%, the requirement's figure. ir-1 ran it on release-3's
database in 5 min 26 s (two runs side by side, 4 threads each)::

   1.00:  57.65 mW   VDD 10.08 mV  1.44%  (limit 2.40)  PASS   VSS 11.59 mV  1.66%  PASS
   1.25:  72.06 mW   VDD 12.60 mV  1.80%  (limit 3.00)  PASS   VSS 14.49 mV  2.07%  PASS

The worst instance is the tag macro of way 3 on VDD and of way 0 on VSS, as
in the sign-off check. At 1.00 the run reads 5 to 6% below the sign-off
check (1.52% and 1.76%). Its layer resistances come from the platform's
``setRC.tcl`` (M1 to M7, vias) and ``rcx_patterns.rules`` (M8 and M9),
where the sign-off check takes the kit's; the difference was not traced
further. Scaled by 1.25, the sign-off figures are 1.91% and 2.20%, the
larger pair, and both pairs are within 3%.

The scripts were seen to fail on bad inputs, on release-3's database:

* a power file without the line of ``u_config/threshold[0]``: "has signal
  pins but no power", exit 1;
* ``POWER_MW=50.0``: "the instances carry 57.651 mW, the power check
  reports 50.000 mW", exit 1;
* ``pdn_drop.tcl`` with a limit of 1.5%: VSS ``FAIL`` at 1.66%, verdict
  ``FAIL``, exit 1.

The first try stopped on the first flop: the database escapes brackets in
names and the power file does not, which ``9ddd111`` fixes together with the
macro adders.

3 DRC draws on release-3's GDS
==============================

The sign-off DRC runs the deck on 72 of the die's 360 windows of 10 um per
draw. Besides the default draw of release-3's sign-off run, three more
draws ran on its GDS, each ``signoff run signoff/capelin_uoc.toml --only drc
--seed N -j 4`` (``-j 3`` for seed 23), beside release-4:

=========  =======  ==================  ==============================  =======
Draw       Result   Windows (distinct)  Markers in unjudged rules       Time
=========  =======  ==================  ==============================  =======
release-3  PASS     72 (70)             80,546 in 16 rules              28 min
seed 21    PASS     72 (72)             78,769 in 15 rules              24 min
seed 22    PASS     72 (72)             76,915 in 16 rules              23 min
seed 23    PASS     72 (72)             77,100 in 16 rules              41 min
seed 24    PASS     72 (72)             79,835 in 15 rules              18 min
=========  =======  ==================  ==============================  =======

Seed 24 ran on release-4's build folder after release-4 had ended, with
``-j 4``. ``scripts/drc_windows.py`` counts 183 distinct windows of the 360
in these five draws; the other 177 windows of this GDS have not been
checked. release-4's GDS is equal to release-3's (section 6), so the draws
hold for both, and release-4's own default draw took the same 70 windows as
release-3's.

4 release-4: the release run
============================

release-4 is the release run: ``make signoff THREADS=12 RELEASE=1`` from a
clean clone of ``3e5df9f`` with an empty build folder, started at 20:34 and
ended at 23:54 UTC, one sitting of 3 h 20 min. Every step passed::

   signoff: scan_shift PASS
   signoff: xcheck_reset PASS
   signoff: slvt_share PASS
   signoff: bump_plan PASS
   signoff: floorplan PASS
   signoff: views PASS
   signoff: command PASS
   signoff: drop_maps PASS
   signoff: power_ss PASS
   signoff: SIGNOFF PASS capelin_uoc: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff: every step passed

The sign-off command ran with ``--release`` (nothing open, nothing left
out) and its record check passed (19 of 19 items). Until minute 94 it ran
beside release-3's detailed route, ECO and sign-off command, and from
minute 162 beside signoff-10 and a DRC draw, so that its detailed route
(65 min) and sign-off command (33 min) were the slowest so far. The stages
ended at the times in the following table (minutes from the start).

==========================  =======  =========================================
Stage                       Ends at  Result
==========================  =======  =========================================
synthesis, floorplan        4        46,008 cells
placement, scan stitch      21       16 chains of 367 and 368 flops
clock tree and repair       30
global route                41       no overflow
detailed route              107      22,620 violations after the first pass,
                                     0 at the end
extraction, ECO edits       111
ECO route                   151      attempt 1 stopped (DRT-1231, the same
                                     pin), attempt 2 0 violations
final, clock reports, GDS   156
own scripts                 158      scan shift, four-state reset, SLVT share,
                                     bump plan, floorplan: all passed
views                       162      LEF, Liberty at SS, TT, FF, netlists,
                                     SPEF, SDC, bump plan
sign-off command            195      ``SIGNOFF PASS`` with ``--release``
drop maps                   196      VDD 10.7 mV, VSS 12.3 mV
power at SS                 201      check passed, 55.72 mW
==========================  =======  =========================================

Its 95 figures equal release-3's, the bench's simulation time aside
(1.75 s against 1.59 s), and equal release-1's. The main ones:

==========================================  ==================================
Figure                                      release-4 (= release-3)
==========================================  ==================================
Setup at SS, func (ps)                      +10.1 (``mr_ready`` to ``u_ftq``)
Hold at FF, func (ps)                       +5.1
Worst slew at SS (ps)                       285.9 (``u_deliver/_1122_/A2``)
Port registers from the mean, SS (ps)       50.9 (limit 58.8)
Clock-pin slew at TT (ps)                   51.0 (limit 60)
Static drop VDD / VSS                       1.52% / 1.76% (10.7 / 12.3 mV)
Power, workload at TT / SS (mW)             57.65 / 55.72
Placed cells, cell area (um2)               50,053, 7,101.3
Wire (um) / vias                            638,901 / 680,684
Router violations, LVS shorts and opens     0, 0, 0
DRC markers in judged rules                 0 (default draw)
==========================================  ==================================

The committed LEF, Liberty views, bump plan and drop maps are byte for byte
equal to release-4's (``cmp``), and the ``rebuilt`` check held the first
five equal as well. The six deliberate faults were each caught by the run
that their entries name.

5 signoff-10: the record
========================

signoff-10 is ``signoff run signoff/capelin_uoc.toml --record -j 12 --out
build/signoff/record`` on release-4's database, from a second checkout of
``3e5df9f`` whose build folder was release-4's, run while release-4's own
sign-off command ran. It ended::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS capelin_uoc: 29 passed; not applicable: lock, frozen, antenna, levels, record

The file it wrote is byte for byte equal to the committed
``runs/signoff.csv`` (``cmp``), which signoff-9 wrote on eco-4's database.
The committed record is therefore the one that a ``--record`` run writes on
the release database, and release-4's ``--release`` run compared with it and
passed; no commit of the record was needed.

6 ir-2 and the two builds
=========================

ir-2 is ``make -j2 ir-scaled THREADS=12`` at ``9ddd111`` on release-4's
build folder (from the second checkout; the flow's stages were found up to
date and only the two drop runs ran). Its reports are equal to ir-1's from
the fifth line on (the lines above name the database)::

   Power      1.25 x the sign-off power check's per-instance power; limit 2.4 % x 1.25
     macros                        54.35
     logic                         17.72
     total                         72.06
     Rail Drop (mV)  Drop (%) Limit (%)  Verdict  Worst instance (mV)
     VDD      12.60      1.80      3.00  PASS     u_tag_array/g_way\[3\].u_ram/u_macro (12.60)
     VSS      14.49      2.07      3.00  PASS     u_tag_array/g_way\[0\].u_ram/u_macro (14.49)
   Verdict    PASS

At 1.00 the same run gives 1.44% and 1.66% (limit 2.40). ``3e5df9f``, the
commit of release-4, holds the first version of
``flow/scripts/ir_scaled_power.tcl``, which fails on the first flop (section
2); ``make ir-scaled`` is not a step of ``make signoff``, so release-4 did
not run it.

``scripts/compare_builds.py`` on the build folders of release-3 and
release-4 found all 16 stages the same, from synthesis to the GDS: byte for
byte, or in content for the global route, detailed route, ECO and final
databases. This time the tree repair database (``4_2_cts_repair.odb``) is
equal byte for byte as well; between release-1 and release-2 its content
digest differed, and the cause was not traced. The four clean builds at
12 threads, release-1 to release-4, gave the same sign-off figures, and
both pairs that were compared stage by stage are equal from synthesis to
the GDS, the tree repair database of the first pair aside.

7 What was not run
==================

* The DRC deck has run on 183 of the release GDS's 360 windows (five
  draws); the other 177 have not been checked.
* The ECO route's first attempt stops on the same scan-enable pin
  (DRT-1231) in every build, and the second attempt reroutes with that
  net's wires destroyed; the cause was not traced.
* ``runs/routed.png`` is release-1's picture; no picture was drawn from
  release-4, whose figures and committed views are equal to release-1's.
