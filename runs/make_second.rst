==================================================
Run make-2: make signoff from a clean clone
==================================================

This record covers ``make signoff`` run from a fresh clone of commit
``b60eeb1`` with an empty build folder, on fourteen threads
(``make signoff THREADS=14``), and the dry runs of the ECO on its routed
database. The databases of eco-2 and signoff-5 were not kept, since build
results are not committed, so this run is the only source of a database in
this pass. Flow timing is from each stage's own report (flow SDC), at the
slow corner for setup and the fast corner for hold.

1 Stages
========

Each stage ran from the committed files, in the following times.

==========================  ==========  ===========================================
Stage                       Elapsed     Result
==========================  ==========  ===========================================
synthesis to legalization   19 min      scan replace, placement, 16 chains stitched
clock tree and repair       10 min      setup -3.0 ps (TNS -7.0), hold -30.1 ps
global route and repair     29 min      no overflow, setup -7.9 ps, hold +4.2 ps
detailed route              3 h 6 min   0 violations
extraction                  1 min       55,901 nets
ECO                         stopped     at its start, before landing
==========================  ==========  ===========================================

The tree stage ended with the figures of cts-4 (-3.0 ps, -7.0 ps and
-30.1 ps after hold repair stopped with ``RSZ-0064``), although its script
now has the delay-stage count of ``a712cb5``. Global route ended exactly as
make-1 did (setup -7.9 ps, TNS -18.3 ps, hold +4.2 ps, 784,702 um, no
overflow), so the flow repeats to the last digit at a fixed thread count.
It differs from groute-5 (-2.3 ps, -3.7 ps, +14.1 ps), because the global
route stage sources ``flow/scripts/slew_fix.tcl``, which changed three
times after groute-5.

2 Detailed route
================

The router passes were as follows.

=====  ===========  ==========  ===============
Pass   Violations   Elapsed     Kind
=====  ===========  ==========  ===============
0      26,524       0:40:13     initial
1      6,180        0:55:48     optimization
2      5,629        0:46:58     optimization
3      336          0:28:34     optimization
4      5            0:12:20     optimization
5      0            0:02:08     guides tiles
=====  ===========  ==========  ===============

Its last lines::

   [INFO DRT-0267] cpu time = 34:55:00, elapsed time = 03:06:08, memory = 23280.51 (MB), peak = 29394.84 (MB)
   detail_route: 0 violations

The route has 673,764 um of wire and 722,568 vias (droute-5: 685,468 um
and 718,173 vias).

3 ECO dry runs
==============

On its own extraction, the route reads setup -14.2 ps (TNS -73.2 ps, 20
endpoints) at SS, and hold +2.9 ps at FF and +22.9 ps at SS. droute-5 read
+8.1 ps, +2.9 ps and +27.9 ps. The worst endpoints are the enable pins of
the ``u_uop_queue`` entry clock gates (``g_entry[25].u_clock_gate/u_icg/ENA``).

The ECO was run three times with ``ECO_DRY_RUN=1``, which stops after
legalization (about 3 minutes each).

=========================================  ========  ========  ==================================================
``flow/scripts/eco.tcl``                   WNS SS    Hold FF   Note
=========================================  ========  ========  ==================================================
setup (margin 0), slew step, hold          +0.9      +6.3      setup repair reached +4.5 ps before the slew step
setup (margin 5), slew step, hold          +0.9      +6.3      +6.8 ps before the slew step, which took it back
slew step, setup (margin 5), hold          +6.8      +6.3      committed in ``fcc7c5f``
=========================================  ========  ========  ==================================================

The slew step found 182 pins over 288 ps, sized 51 drivers to the strongest
variant of their function and placed 16 repeaters, after which no pin was
over 288 ps. Its stronger drivers load the stage ahead of them, which took
setup from -14.2 ps to -18.4 ps. Setup repair after it resized six cells
(five of them to a faster Vt) and reached +6.8 ps. Hold repair then added
three buffers. 77 cells were new or resized, and one repeater
(``u_data_array/place5036``) was legalized 10.0 um from where it was
placed. eco-2 had lost 0.8 ps of setup from this point to sign-off on its
estimated new wires, so the margin of 5 ps stays.

4 Sign-off reading before the ECO (pre-2)
=========================================

``signoff run --only slack,clocks,electrical`` was run on make-2's routed
database (in a scratch copy of the tree, with that database as
``6_final.odb``) to compare the command's extraction with the ECO's. Its
lines::

   FAIL  slack        35 of 36 items passed, 316 s
           fail setup/func/SS: -0.014181 ns (at least 0), u_flush/reset_sample$_DFF_P_/QN to u_uop_queue/g_entry[25].u_clock_gate/u_icg/ENA; 15 of 12928 endpoints miss, by 0.0732 ns in all
   FAIL  electrical   7 of 13 items passed, 315 s
           fail slew/func/SS: 74 pins over; worst u_fill/g_entry[0].g_lane[4].u_gate/u_icg/ENA 0.3671 ns (at most 0.32), u_deliver/_0764_/A2 0.364 ns (at most 0.32)
   PASS  clocks       10 of 10 items passed, 933 s

Setup at SS, the failing endpoint count and the TNS equal the ECO's reading
to the picosecond, and hold at FF is +2.9 ps in both. Port registers lie
within 41.4 ps of the mean clock and the clock-pin slew at TT is 49.9 ps,
so the route needs no clock edit for the limits. The worst paths run from
the synchronized reset to the enables of the queue entries' clock gates.
The slew misses (74 pins at SS, up to 367 ps) are those that the ECO's
slew step finds at its 288 ps aim.

The layout groups were then run on a final database and GDS made from the
same routed database with ``flow/scripts/final.tcl`` and
``flow/scripts/gds.py`` (in the scratch copy, 4.5 minutes), with
``signoff run --only routing,drc,lvs -j 13`` (17.5 minutes)::

   PASS  lvs          7 of 7 items passed, 337 s
   PASS  routing      5 of 5 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1050 s
           note: the deck ran on 72 of the die's 360 windows; --seed draws others

LVS found 0 shorts and 0 of 55,903 nets open, the router check 0
violations, and the deck no marker in the judged rules of its default
draw. The ECO reroutes about 140 of these nets, so these groups must run
again on its database.

5 What was not run
==================

``make signoff`` was stopped when the ECO stage began, since the ECO (about
1 h 50 min on eco-2's count) and the final stage, GDS, views, own scripts
and sign-off run (about 45 minutes) did not fit before landing. No ECO
database, GDS or sign-off result of make-2 exists. The clone's build folder
keeps the stamps and databases up to extraction, outside the repository.
The change to ``flow/scripts/eco.tcl`` alters only the ECO stage's stamp,
so ``make signoff`` in a clone of the landed commit goes on from the ECO
when that folder is present. Without it, the whole run takes about seven
hours on 14 threads.
