==================================================
Run make-2: make signoff from a clean clone
==================================================

This record covers ``make signoff`` run from a fresh clone of commit
``b60eeb1`` with an empty build folder, on fourteen threads
(``make signoff THREADS=14``), the dry runs of the ECO on its routed
database, and the same command run again in that clone after it was
brought to commit ``fb90f9a``, which went on from the ECO stage (eco-3)
through the final database, GDS, own scripts, views and the full sign-off
run (signoff-6, own-6, views-3). The databases of eco-2 and signoff-5 were not kept, since build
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
ECO (second session)        3 h 7 min   setup +1.2 ps, hold +5.6 ps, 0 violations
final, clock reports, GDS   7 min       final database, SPEF, netlist, DEF, GDS
own scripts                 2 min       scan shift, four-state, SLVT, bumps, floorplan
hand-off views              6 min       views of the three corners, checked
sign-off command            19 min      ``SIGNOFF PASS``, 28 groups passed
==========================  ==========  ===========================================

The first session ran to extraction (4 h 6 min) and was stopped at the
start of the ECO stage before landing. In the second session the clone was
updated to ``fb90f9a``, whose only change to a flow input was
``flow/scripts/eco.tcl`` (``fcc7c5f``). ``make build/flow/5_2_detail_route.spef``
then did nothing, since every earlier stamp held the same hashes, and
``make signoff`` went on from the ECO. The stages before the ECO ran once,
from ``b60eeb1``'s files, which equal ``fb90f9a``'s for them. The run took
7 h 49 min of machine time in all.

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

5 ECO on the route (eco-3)
==========================

The ECO stage (``flow/scripts/eco.tcl`` of ``fcc7c5f``) made the changes
of its last dry run: 182 pins over 288 ps, 51 drivers sized and 16
repeaters, six resizes of setup repair and three hold buffers; 77 cells new,
resized or moved and 163 nets to route again. Its lines::

   repaired         setup WC     6.8 TNS       0.0   hold BC     6.3 TNS      0.0   hold WC    22.9 ps
   eco: 0 pins over 288 ps after repair
   eco: u_data_array/place5036 (BUFx24_ASAP7_75t_L) legalized 10.0 um from (229.8, 27.0)
   eco: 77 cells new, resized or moved, 163 nets to route again

The router took 3 h 5 min on 14 threads (eco-2 took 1 h 52 min for 141
nets), in these passes:

=====  ===========  ==========  ================
Pass   Violations   Elapsed     Kind
=====  ===========  ==========  ================
0      3,542        0:36:30     initial
1      715          0:44:12     optimization
2      664          0:16:45     optimization
3      27           0:23:24     optimization
4      6            0:25:41     guides tiles
5      6            0:22:11     guides tiles
6      0            0:16:22     stubborn tiles
=====  ===========  ==========  ================

Passes 4 and 5 spent most of their time on one worker (the log stood at
70% of pass 4 for 16 minutes with one core busy). The route ends with
672,396 um of wire and 722,918 vias. On the final stage's extraction
(``6_final.log``)::

   setup_wns_WC_ps               1.2
   setup_tns_WC_ps               0.0
   hold_wns_BC_ps                5.6
   hold_tns_BC_ps                0.0
   hold_wns_WC_ps               24.6
   design_area_um2             16563

The routed wires cost 5.6 ps of the 6.8 ps that the ECO had estimated
before routing (eco-2 lost 0.8 ps), so the 5 ps margin of setup repair was
used almost in full.

6 Sign-off (signoff-6), own scripts (own-6) and views (views-3)
===============================================================

``make signoff`` then ran the own scripts, the hand-off views and
``signoff run signoff/capelin_uoc.toml -j 14`` on the final database and
GDS. Every step passed::

   signoff: SIGNOFF PASS capelin_uoc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   signoff: every step passed

The lock group is not applicable in the clone, which lies outside the
project's folder tree; in the project's own checkout
``signoff run signoff/capelin_uoc.toml --only lock`` passed on
``fb90f9a`` (2 of 2 items). Sign-off's items of note:

====================================  ==============================================================
Item                                  Reading
====================================  ==============================================================
setup/func/SS                         +1.2 ps, u_flush/reset_sample to u_uop_queue g_entry[27] ICG
hold/func/FF                          +5.6 ps, a scan path within ``u_fill``
port_skew/func/SS/clk                 40.8 ps (at most 58.8), 0 of 1,726 port registers over
slew/func/TT (clock pins)             45.1 ps (at most 60), 0 of 5,881 pins over
slew/func/SS                          0 pins over; worst u_data_array/_0983_/B 319.4 ps (at most 320)
drop/VDD, drop/VSS                    1.51%, 1.75% (at most 2.4%)
power (workload, TT)                  56.01 mW
LVS                                   0 shorts, 0 of 55,923 nets open, 0 of 810 ports unlabelled
routing                               0 violations, 0 nets above M7
DRC deck                              0 markers in the judged rules, 72 of 360 windows
cells                                 55,095 (SLVT 0.9%), 46,008 synthesized
====================================  ==============================================================

The own scripts passed on the same netlist and database: scan shift through
all 16 chains (367 and 368 flops, 14 macro enables low while shifting), the
four-state reset check, SLVT share 0.9% of 55,095 cells, the bump plan and
the floorplan check. The hand-off views of the three corners were written
and checked (``make views``). ``runs/signoff_paths.txt`` is the worst path
excerpt of signoff-6, and ``runs/routed.png`` the final stage's picture of
eco-3, reduced to 700 pixels and 64 colours.

``runs/signoff.csv`` was then written by a second full run on the same
database and GDS in the clone (signoff-7, ``signoff run
signoff/capelin_uoc.toml --record -j 7``, 34 minutes), which read the same
figures and ended ``SIGNOFF PASS`` with 27 groups passed, the record check
not applicable while it writes the file::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS capelin_uoc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Further draws of the DRC deck on make-2's GDS, each with ``signoff run
signoff/capelin_uoc.toml --only drc --seed N -j 7`` in the clone (about 17
minutes each), found no marker in the judged rules:

=========  =======  ==================  ==============================
Draw       Result   Windows (distinct)  Markers in unjudged rules
=========  =======  ==================  ==============================
signoff-6  PASS     72 (70)             82,740 in 15 rules
seed 9     PASS     72 (72)             81,085 in 15 rules
seed 10    PASS     72 (72)             81,395 in 16 rules
seed 11    PASS     72 (72)             81,169 in 15 rules
seed 12    PASS     72 (72)             82,308 in 15 rules
=========  =======  ==================  ==============================

Seed 12 ran with ``-j 6``. ``scripts/drc_windows.py`` counts 175 distinct
windows of the die's 360 in these five draws; the other windows of this GDS have not been checked.

Two margins are thin. Setup at SS is +1.2 ps, on the path from the
synchronized reset to the queue entries' clock-gate enables, which has
been the worst path since pre-2. The worst signal slew at SS is 319.4 ps
against 320 ps, on a pin in ``u_data_array`` that the ECO's 288 ps aim had
met on estimated wires. Both pass; a change to the flow or the RTL that
moves the route can take them over.
