==========================================================
Runs place-5 to groute-3 (trial) and place-6 to droute-4
==========================================================

This record covers the third pass through the flow, on the frozen RTL. It
set out to make detailed routing converge, and to move the clock and slew
fixes that signoff-1 called for ahead of routing. Timing is from each
stage's own report (flow SDC, placement or global-route parasitics), at the
slow corner for setup and the fast corner for hold.

1 Changes from the second pass
==============================

- Legalization keeps one free site on each side of every cell
  (``set_placement_padding -global -left 1 -right 1`` in every stage that
  legalizes). droute-3 left most of its violations as M2 end-of-line
  keep-outs between the pin-access stubs of neighbouring cells.
- ``flow/scripts/clock_fixes.tcl``, shared by ``cts_repair.tcl`` and the ECO
  stage, runs on the built tree before repair: far sinks of slow leaf nets
  get a buffer of their own, early port registers get a BUFx2 delay stage
  on their clock pin, and late port registers move up one level of the tree,
  onto the net that feeds their leaf buffer.
- ``flow/scripts/slew_fix.tcl`` runs after ``repair_design`` at global
  route and sizes up the driver of each net with a load over the slew limit.
- Setup repair at global route takes a 5 ps margin, hold 20 ps (0 and 15
  before).

2 Trial at a placement density of 0.50 (place-5, cts-3, groute-3)
=================================================================

With the padding, a ``PLACE_DENSITY`` of 0.50 in place of 0.60 and
global-route layer adjustments of 0.65, 0.45 and 0.30 on M2 to M4 (0.50,
0.35 and 0.20 before), the block spread out and grew wire:

=======================================  ===========  ===========
Figure                                   place-4      place-5
=======================================  ===========  ===========
legalized HPWL (um)                      492,115      540,759
setup WNS at placement (ps)              +0.2         +0.6
hold at placement (ps)                   +11.0        +8.1
global-route wire length (um)            772,984      948,802
extra overflow iterations                11           27
setup WNS, global-route parasitics (ps)  -103.7       -429.2
setup WNS after design repair (ps)       -93.6        -843.0
=======================================  ===========  ===========

Global route used 58% of M2, 54% of M3 and 53% of M4 against 44, 41 and
38% in groute-2, so the derated capacity did not push wire up as meant.
The trial was stopped during its timing repair. Its tree stage (cts-3)
showed the clock fixes working: the far sinks got 4 buffers, the twelve
``u_deliver`` port registers that were 72 to 79 ps late moved up one level,
and the early port registers were delayed.

3 Placement, tree and global route (place-6, cts-4, groute-4)
=============================================================

The second try kept the padding and the clock and slew steps, and went back
to a density of 0.60 and to the adjustments of groute-2. Placement was the
same as place-4 up to legalization (HPWL 457,864 um before it, 494,160 after,
against 492,115).

The tree stage gave the following (ps, flow SDC):

=======================================  ========  ==========  ==========
Step                                     WNS SS    Hold FF     Hold SS
=======================================  ========  ==========  ==========
after the tree                           -158.6    -69.2       -86.4
after the clock edits                    -158.6    -59.5       -89.0
after setup repair                       -4.4      -59.5       -89.0
after hold repair (1,797 buffers)        -4.1      -29.7       -33.2
legalized                                -3.0      -30.1       -33.3
=======================================  ========  ==========  ==========

Hold repair stopped with ``RSZ-0064`` on scan paths (``SI`` pins) from the
clock-gated trees, which arrive about 75 ps before the register tree at FF,
for example ``u_rename_out/rn_op[231]`` (gated tree, 220.6 ps) to
``u_rename_out/lane_ready[3]/SI`` (register tree, 296.9 ps), where it left
three BUFx2 on the path and went no further. cts-2 had the same tree
structure and reached +2.4 ps.

``scripts/clock_report.tcl`` on the repaired tree:

======  ==============================  =========  ==============  =========
Corner  Flop insertion min/mean/max     Skew (ps)  Port registers  Slew (ps)
======  ==============================  =========  ==============  =========
SS      381 / 440 / 514                 133        -59.0 to +45.1  56.8
TT      288 / 330 / 391                 104        -41.9 to +34.5  46.7
FF      234 / 267 / 322                 87         -33.0 to +30.3  42.4
======  ==============================  =========  ==============  =========

Against cts-2 (-68.5 to +52.4 ps at SS, 61.8 ps slew at TT), the late side
and the clock-pin slew are now inside their limits at this stage. One port
register, ``u_rename_out/rn_op[39]``, is still 59.0 ps early at SS (limit
58.8): its single delay stage moved it from -86.1 ps. The script now adds a
stage for each 27 ps beyond 48 ps, which this database does not have.

Global route (groute-4) ended with no overflow after 22 extra iterations,
809,848 um of wire (groute-2: 772,984) and the following slack (ps):

=======================================  ========  ==========  ==========
Step                                     WNS SS    TNS SS      Hold FF
=======================================  ========  ==========  ==========
global-route parasitics                  -253.1    -39,485     -113.8
after design repair                      -204.9    -51,765     -89.3
after timing repair (1,494 hold bufs)    -2.2      -3.5        +13.3
=======================================  ========  ==========  ==========

The slew step found no load over the limit right after design repair, but
the timing repair and its reroute left 41 slew pins over 320 ps at SS (worst
``u_deliver/_0973_/B`` at 497.7 ps). The slew step therefore belongs after
timing repair as well; that change has not been made or run.

4 Detailed route (droute-4)
===========================

The router ran on groute-4 with fourteen threads and ``ROUTE_END_ITER=1``,
so as to leave a database after its first repair pass for a sign-off run in
this session, as droute-3 did. Its initial pass gave::

   [INFO DRT-0199]   Number of violations = 26420.
   [INFO DRT-0267] cpu time = 07:59:56, elapsed time = 00:40:25, memory = 22783.49 (MB), peak = 26032.49 (MB)

against 26,091 violations in 47 minutes for droute-3. The M2 end-of-line
keep-outs were 10,938 (droute-3: 11,361), so the free site beside each cell
did not cut them: the keep-outs are not between the stubs of abutting cells
alone, and the padding has bought no measurable gain in this pass.

Its first repair pass ended with::

   [INFO DRT-0199]   Number of violations = 6754.
   [INFO DRT-0267] cpu time = 10:11:20, elapsed time = 00:47:55, memory = 25709.22 (MB), peak = 30356.70 (MB)

The two passes took 1 h 28 min (droute-3: 2 h 04 min for 6,344). The rules
are as before (M2 end-of-line keep-out 3,108, M2 end-of-line 656, M3 and
M1 spacing 545 and 483, M2 shorts 373), and ``scripts/drc_map.py`` puts the
densest 10 um bins above the data row (x 130 to 200 um, y 90 to 120 um, 101
to 214 markers each) and in the east strip (x 200 to 230 um, y 40 to 50 um),
as in droute-3. Those are the mouths where the data macros' read data and
write data meet the micro-op queue and the fill logic; the markers show no
tie to the M5 supply straps (the M2 keep-outs of droute-3 lie evenly across
the 5.4 um strap pitch). The route is therefore not clean, and the database
was taken on to a sign-off run as it stood.

5 Final database and sign-off run signoff-2
===========================================

``flow/scripts/final.tcl`` (fill, supplies, extraction, timing) and
``flow/scripts/gds.py`` ran on the droute-4 database, without the ECO stage,
as for signoff-1. The final stage's own timing gave -20.4 ps setup at SS
(TNS -35.9 ps) and +2.6 ps hold at FF. ``scripts/clock_report.tcl`` on the
extracted database:

======  ==============================  =========  ==============  =========
Corner  Flop insertion min/mean/max     Skew (ps)  Port registers  Slew (ps)
======  ==============================  =========  ==============  =========
SS      377 / 431 / 533                 156        -54.4 to +41.6  88.7
TT      286 / 325 / 424                 138        -38.8 to +34.0  82.8
FF      230 / 266 / 361                 131        -35.3 to +31.3  80.5
======  ==============================  =========  ==============  =========

The port registers are now inside 58.8 ps at every corner. Two clock pins,
``u_uop_queue/g_entry[3].op[23]`` and ``op[24]``, read 82.8 ps at TT after
routing against 46.7 ps at the tree stage.

``signoff run signoff/capelin_uoc.toml -j 13 --record`` judged both modes
and ended::

   SIGNOFF FAIL capelin_uoc (not signed off): 22 passed; failed: drc, slack, clocks, electrical; open: routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

It also said that nothing failed any more under five rows of
``signoff/pending``, which were then removed: hold in both modes, port skew,
capacitance and one DRC rule (M5.AUX.3). The following table compares the
two sign-off runs.

=====================  =====================================  =====================================
Item                   signoff-1 (droute-3)                   signoff-2 (droute-4)
=====================  =====================================  =====================================
setup at SS            -3.8 ps, 3 endpoints                   -20.4 ps, 2 endpoints
hold at FF             -1.1 ps, 1 endpoint                    +2.6 ps (pass)
port registers         one at -63.1 ps (fail)                 at most 51.3 ps off (pass)
clock-pin slew at TT   79.8 ps on 2 pins                      82.8 ps on 2 pins
slew pins at SS        80, worst 485 ps                       104, worst 548 ps
capacitance            1 pin                                  none (pass)
LVS shorts             265                                    278
DRC                    215 markers in 11 rules                229 markers in 13 rules
router violations      6,344                                  6,358 (sign-off's count)
power, IR drop         55.9 mW; 1.51% VDD, 1.75% VSS          56.1 mW; 1.51% VDD, 1.75% VSS
=====================  =====================================  =====================================

The port-register figure of signoff-2 is the sign-off command's
``port_skew_ns`` (0.0513 ns); the project's script read -54.4 to +41.6 ps
at SS on its own mean. The worst setup path is the write data of a data macro:
``u_data_array/place5650`` (BUFx3) drives 53.7 fF of wire across the macro
field to ``place5649``, which takes 270 ps; the slew step at global route
found no violation on it, and the timing repair after it changed its
neighbourhood. The own scripts passed on the same final netlist and
database: scan shift through all 16 chains, SLVT share 1.0% of 54,921
cells, bump plan.

6 What the pass showed
======================

- The tree-stage clock fixes closed port skew after routing, and hold closed
  with them; clock-pin slew and setup still need an ECO on the routed
  database, which this pass did not reach.
- The padding did not reduce the router's first-pass violations, and added
  5% of wire at global route. Its 36-minute saving over droute-3 in the two
  router passes is not shown to come from it.
- Slew repair has to run after the last timing repair at global route
  (done in groute-5, section 7).
- A full route takes longer than one session leaves after the earlier
  stages; the first two passes alone took 1 h 28 min and left 6,754
  violations, in the same regions as before. Cutting the wire at the mouths
  of the data channels (floorplan) is the lever that the router's map points
  to.

7 Slew step after timing repair (groute-5)
==========================================

``flow/scripts/global_route.tcl`` was changed after signoff-2 so that design
repair, the slew step and a small hold repair (2% of buffers at most) run
after the last timing repair, ahead of a final incremental route. The stage
was run again on the cts-4 database (groute-5, four threads, in a folder of
its own). Up to timing repair it repeated groute-4 to the picosecond; then:

=======================================  ========  ==========  ==========  ==============
Step                                     WNS SS    TNS SS      Hold FF     Slew/cap pins
=======================================  ========  ==========  ==========  ==============
after timing repair (as groute-4)        -2.2      -3.5        +13.3       41
after design repair, slew step, hold     -2.3      -3.7        +14.1       0
=======================================  ========  ==========  ==========  ==============

Design repair cleared the misses on its own (the slew step then found none),
and hold repair added nine buffers. groute-5 has not been routed.
