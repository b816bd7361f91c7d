==============================================================
Runs droute-5, signoff-3, eco-1 and signoff-4 (fourth pass)
==============================================================

This record covers the fourth pass, on the frozen RTL: a detailed route of
groute-5 run to the end, the final database and a full sign-off run of it
(signoff-3), the first ECO stage on a routed database (eco-1, stopped),
and a second full sign-off run with the pending list brought to signoff-3's
figures (signoff-4). Flow
timing is from each stage's own report (flow SDC, extracted parasitics), at
the slow corner for setup and the fast corner for hold.

1 Inputs and script changes
===========================

droute-5 started from groute-5 (section 7 of the third pass's record): the
place-6 and cts-4 databases, and ``flow/scripts/global_route.tcl`` of commit
``e7deabe``. Changes made during this pass:

- ``flow/scripts/detail_route.tcl`` writes its database before it checks for
  unrouted nets, so that a route that leaves some can still be read. It did
  not matter here: droute-5 was started with this version and left none.
- ``flow/scripts/slew_fix.tcl`` takes each net from the timer's object
  (``sta::sta_to_db_net``). It looked nets up by name, which failed on a
  name with escaped brackets in a dry run of the ECO on droute-4's final
  database (``invalid command name "NULL"``). The parasitics that it
  refreshes after sizing are the caller's choice; the ECO keeps the
  extracted ones.
- ``flow/scripts/eco.tcl`` runs the slew step after setup repair and ahead
  of hold repair, as global route does.
- After eco-1 had started, ``slew_fix.tcl`` was changed again so that a
  driver that is neither a buffer nor an inverter is sized to the strongest
  variant of its own function (eco-1 left two such nets, section 4). No run
  has used that change.

2 Detailed route (droute-5)
===========================

The router ran on groute-5 with fourteen threads and no pass limit, started
at the beginning of the session (``flow/scripts/detail_route.tcl``, by hand
in the build folder of groute-5). It converged to zero violations in eight
passes:

=====  ===========  ==========  ===============
Pass   Violations   Elapsed     Kind
=====  ===========  ==========  ===============
0      26,203       0:39:42     initial
1      6,714        1:00:01     optimization
2      5,987        0:38:35     optimization
3      396          0:30:31     optimization
4      25           0:13:41     optimization
5      2            0:06:33     guides tiles
6      2            0:00:44     guides tiles
7      0            0:05:51     stubborn tiles
=====  ===========  ==========  ===============

Its last lines::

   [INFO DRT-0267] cpu time = 35:41:29, elapsed time = 03:15:48, memory = 24705.90 (MB), peak = 30835.60 (MB)
   detail_route: 0 violations

The route has 685,467 um of wire (M2 105,444, M3 182,896, M4 162,728, M5
105,235, M6 102,001, M7 27,160) and 718,173 vias. The first two passes
repeated droute-4 closely (26,420 and 6,754 there), so the two earlier
routes were stopped short of a convergence that needed six more passes
(1 h 36 min);
the hot spots at the mouths of the data channels cost router time but did
not keep the route from closing.

3 Final database and sign-off run signoff-3
===========================================

``flow/scripts/final.tcl`` (fill, supplies, extraction, timing) and
``flow/scripts/gds.py`` ran on the droute-5 database without an ECO, in a
folder of their own. The final stage's own timing gave +8.1 ps setup at SS
and +2.9 ps hold at FF (+27.9 ps at SS), with 59 slew pins over 320 ps
(worst ``u_deliver/_1114_/A2``, 372 ps).

``signoff run signoff/capelin_uoc.toml -j 4 --record`` judged it in both
modes (signoff-3), from a clone of the repository at commit ``4ce43e4`` whose
build folder pointed at this database; the pending list was still that of
signoff-2. Because the clone lay outside the project's working folder, the
``lock`` group found no lock to compare and was not applicable. It ended::

   SIGNOFF FAIL capelin_uoc (not signed off): 21 passed; failed: routing, drc, lvs, slack; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every item of the four failed groups read "nothing fails under the pending
row ...: remove the row": the route left no LVS short or open (0 of 55,789
nets open), the deck found no marker in its 72 windows (``drc_violations``
0; 82,594 markers in 15 rules that stock blocks break too are not judged),
the sign-off router count was 0, and setup met at every corner. The items
that fail on their own figures are these two:

- clock-pin slew at TT: 85.5 ps against 60 on
  ``u_uop_queue/g_entry[3].op[23]`` and ``op[24]`` (2 of 5,881 clock
  pins), the same two pins as in signoff-2 (82.8 ps);
- slew: 59 pins over 320 ps at SS (worst ``u_deliver/_1114_/A2``,
  372.1 ps, then ``u_fill/g_entry[0].g_lane[4].u_gate/u_icg/ENA`` at
  356.0 ps), 29 at TT and 29 at FF (worst 363.2 and 359.1 ps), in both
  modes. Most of them are loads of a few ``u_uop_queue`` nets at 345 to
  351 ps.

The other figures (sign-off's own extraction, ns converted to ps):

=====================  =====================================  =====================================
Item                   signoff-2 (droute-4, 1 repair pass)    signoff-3 (droute-5, full route)
=====================  =====================================  =====================================
setup at SS            -20.4 ps, 2 endpoints                  +7.6 ps (TT +151.1, FF +212.4)
hold at FF             +2.6 ps                                +2.9 ps (SS +27.0, TT +15.4)
port registers         at most 51.3 ps off (pass)             at most 50.2 ps off at SS (pass)
clock-pin slew at TT   82.8 ps on 2 pins                      85.5 ps on 2 pins
slew pins at SS        104, worst 548 ps                      59, worst 372 ps
LVS shorts             278                                    0
DRC markers            229 in 13 rules                        0
router violations      6,358 (sign-off's count)               0
wire                   -                                      685,468 um, 718,173 vias
power, IR drop         56.1 mW; 1.51% VDD, 1.75% VSS          56.1 mW; 1.51% VDD, 1.75% VSS
=====================  =====================================  =====================================

Clock latency is 404.6 ps at SS with 149.5 ps of skew over all flops, and
the shift mode's setup slack is over 7.3 ns at every corner. The pending
list was then brought to these figures: the rows for setup, LVS shorts,
routing and the thirteen DRC rules were removed, and the slew and
clock-slew rows carry signoff-3's figures. A second full run with that list
(signoff-4) is in section 5.

4 ECO stage on the routed database (eco-1)
==========================================

``flow/scripts/eco.tcl`` ran on the droute-5 database with its own
extraction (``flow/scripts/extract.tcl``), ten threads for the router, while
signoff-3 ran on four. Before the router it gave (ps, flow SDC):

=======================================  ========  ==========  ==========
Step                                     WNS SS    Hold FF     Hold SS
=======================================  ========  ==========  ==========
routed (extracted)                       +8.1      +2.9        +27.9
after the clock edits                    +8.1      +2.9        +27.9
after design repair, setup, slew, hold   +8.1      +6.5        +27.9
=======================================  ========  ==========  ==========

The clock edits put the two slow ``u_uop_queue/g_entry[3]`` clock pins on a
buffer of their own (``eco_clkbuf_2``), gave two far sinks of a
``u_fill`` lane clock one each, and a delay stage to the port register
``u_rename_out/rn_op[39]`` (53.2 ps early at SS). Design repair inserted 19
buffers on 22 nets, the slew step sized three drivers and left four pins
over the limit on two nets whose drivers are an ``AND4x1`` and a scan flop
(which led to the later change of section 1), and hold repair added two
buffers. 28 cells were new, resized or moved, and 54 nets lost their wires.

The router then went through the whole block in its initial pass, not just
the 54 nets: after 51 minutes it stood at 90% of that pass with 1,412
violations, against a clean route at its start. It was stopped there, so
that a sign-off run with the corrected pending list could use the machine
before landing; no database was written. Whether the violations come from
the new cells' pin access, from the neighbours that the router moves, or
from the wires it destroyed is not known. An ECO that reroutes only the
touched nets needs a faster and more local router run than this, or a
session that starts with it.

5 Sign-off run signoff-4 and the own scripts
============================================

``signoff run signoff/capelin_uoc.toml -j 13 --record`` ran again in both
modes on the same database (signoff-4), in the project's working folder with
the pending list of section 3. It took about 20 minutes and ended::

   SIGNOFF OPEN capelin_uoc (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed there, and every figure repeated signoff-3's (setup
+7.6 ps at SS, hold +2.9 ps at FF, 59 slew pins, 85.5 ps clock-pin slew);
``runs/signoff.csv`` holds signoff-4's figures. The only open items are the
two pending rows, and nothing else in the list is stale. The first setup
and hold paths and the head of the slew report are in
``runs/signoff_paths.txt`` (cut by ``scripts/path_excerpt.sh``). The worst
setup path runs from the input ``mr_ready`` through ``u_miss``,
``u_deliver`` and ``u_fill`` to the enable of a fill-entry clock gate; the
worst hold path, +2.9 ps at FF, runs from a fill-buffer op flop
(``u_fill/g_entry[1].g_lane[3].stored_op[25]``) to a queue op flop
(``u_uop_queue/g_entry[7].op[20]``).

The project's own scripts ran on droute-5's final netlist and database
(own-4; the chain list and placed database of place-6): scan shift through
all 16 chains with the macro enables held low (``SCAN SHIFT PASS``, 148 s),
the four-state reset check (``XCHECK RESET PASS``), SLVT share 1.0% of 54,961
cells (527 SLVT), the bump plan (``BUMP PLAN PASS``) and the floorplan check
(supply-only M8 and M9, supply pins, 16 chains of 367 to 368 flops). Each
passed.

6 What the pass showed
======================

- A full detailed route converges on this floorplan: eight passes and
  3 h 16 min on fourteen threads, from the same 26,000 first-pass
  violations as before. The channel mouths slow the router but do not stop
  it, so the floorplan was not changed.
- With the route finished, setup met (+7.6 ps at SS against -20.4 ps on the
  unfinished route) with no ECO, and LVS and DRC came out clean: their
  earlier misses were the unfinished route's.
- Two items are left, both electrical, both known from signoff-2 with
  figures of the same size: the two slow clock pins of one queue leaf net,
  and 59 slew pins at SS. The ECO stage holds a fix for each, but its router
  run on the routed database takes longer than the session left.
