=====================================================
Run make-3: the closure flow from a clean clone
=====================================================

This record covers the closure flow's first runs past the detailed route:
eco9-1, the committed ECO of ``70969f8`` on droute-7; make-3,
``make signoff THREADS=12`` from a fresh clone of ``66c70f7`` with an empty
build folder; and eco-4 and signoff-8, the ECO of ``d697ca7`` and the rest of
``make signoff`` on the project's build folder, whose routed database equals
make-3's in content. Flow timing is from each stage's own report (flow SDC),
at SS for setup and FF for hold; sign-off figures are the sign-off
command's.

1 The ECO's route stops on a pin without access (eco9-1)
=========================================================

eco9-1 ran ``flow/scripts/eco.tcl`` of ``70969f8`` on droute-7 (copies of
the scripts, 12 threads). Its edits were those of its dry run: two clock
buffers for far sinks of two fill-buffer gate clones, eleven rename port
registers moved one tree level up, four drivers sized up and four repeaters
for the 37 pins over the 288 ps aim, and eight hold buffers for the scan
paths that the port-register moves left at -18.6 ps; 20 cells and 43 nets in
all. The router kept every other net, and 9 min 39 s into its first pass
stopped with::

    [ERROR DRT-1231] Pin u_fill/g_entry\[0\].g_lane\[1\].stored_op\[27\]$_DFF_P_/SE does not have access point

The pin is the scan enable of a register that the ECO did not touch, on
``net9349`` (48 loads), which still had its wire. The router raises this
error when none of a pin's access points lies inside the tile that it is
working on; on a routed database its first passes take every net with a wire
as fixed. The same stop came at the same point on 14 threads (eco_route
attempt 1 in make-3 and in eco-4), so it is a property of the routed
database and not of the edits: eco-4, with 8 cells and 20 nets, stopped on
the same pin.

Fix (``66c70f7``): ``eco.tcl`` writes the edited database with the changed
nets unrouted and their new guides (655,656 guides read back, as in one
session) and the list of those nets, and ``flow/scripts/eco_route.sh``
routes them in sessions of their own. On a DRT-1231 stop it takes the wire
off the named pin's net too and starts again, up to three attempts, and then
routes the whole block from its guides. Any other failure fails the stage.
In make-3 the second attempt routed the 43 nets and ``net9349`` to 0
violations in 24 min 43 s (passes: 431, 63, 52, 0).

2 make-3: stages
================

make-3 ran from a fresh clone of ``66c70f7`` in one sitting. It was stopped
during the own scripts, after the final stage had shown the damage of the
ECO's clock edits (section 4); the stages to the GDS took 2 h 22 min.

==========================  ============  ===========================================
Stage                       Elapsed       Result
==========================  ============  ===========================================
synthesis                   2 min 24 s    46,022 cells in the synthesis report
floorplan                   1 min 53 s    outline 233.712 x 146.070 um
scan replace to legalized   13 min 6 s    placement 11 min 34 s, 16 chains of 367-368
clock tree                  46 s          969 gate clones on the tree
tree repair                 7 min 27 s    hold repair from fresh parasitics
global route and repair     12 min 16 s   no overflow (groute-10's figures)
detailed route              55 min 16 s   0 violations (passes 22,620, 5,958,
                                          5,292, 217, 3, 0)
extraction                  1 min 11 s    flow SPEF of the routed database
ECO edits                   2 min 43 s    20 cells, 43 nets
ECO route                   38 min 55 s   attempt 1 stopped (DRT-1231), attempt 2
                                          0 violations
final and clock reports     4 min 55 s    fillers, extraction, reports at SS, TT, FF
GDS                         1 min 30 s    6_final.gds
==========================  ============  ===========================================

3 Two builds of one flow
========================

``scripts/compare_builds.py`` compared make-3's build folder with the
project's, whose stages to the detailed route ran from the same scripts in
the previous session (place-11 to droute-7; ``66c70f7`` changes only the
ECO). Every stage to the detailed route and its extraction is the same:

==============  =========  ============================================
Stage           Verdict    Compared
==============  =========  ============================================
synthesis       same       bytes, source paths in attributes taken out
floorplan       same       bytes
scan replace    same       bytes
global place    same       bytes
scan stitch     same       bytes
legalization    same       bytes
clock tree      same       bytes
tree repair     same       bytes
global route    content    bytes differ; instances, nets, guides and
                           DEF equal (``scripts/odb_digest.py``)
detailed route  content    as for global route
extraction      same       bytes, date line taken out
==============  =========  ============================================

The router's logs of the two builds hold the same figures in every pass,
and the global route logs differ only in their run time. The ECO and later
stages of make-3 were not built a second time from the same scripts, so
their repeatability is not shown; the ECO's edits and its route's first
stop were the same in eco9-1 (12 threads), make-3 and eco-4.

4 make-3's ECO edited the clock
===============================

make-3's final stage read setup +10.4 ps at SS but hold -15.0 ps at FF (TNS
-55.8 ps) on its own extraction, and its clock report at SS put the rename
port registers up to 80.1 ps after the flop mean (limit 58.8 ps) and the
moved registers' clock pins at 151.5 ps of slew (148.4 ps at TT, limit
60 ps). The ECO had moved eleven port registers, 48.7 to 51.7 ps late at
SS, from their leaf onto the level-4 net above it, a ``BUFx12`` that then
drove 23 loads. In the ECO session those changed nets had no parasitics
(``EST-0027``, wire-load models), so its repair saw the moved registers on
time and placed eight hold buffers for their scan paths from that picture.
The registers left on the leaf were made later by the slower level-4 net.
The routed database without any clock edit has the port registers within
52.1 ps at SS and 47.9 ps at TT and every clock pin at 51.0 ps or less at
TT (a clock report on droute-7 with the flow extraction), so ``da690b8``
and ``d697ca7`` take the clock edits out of the ECO: the clock is set at the
tree stage only. make-3 was stopped in its own scripts; its database was
not signed off.

5 eco-4 and signoff-8
=====================

``make signoff THREADS=12`` was then run in the project's checkout at
``d697ca7`` with the build folder of droute-7, whose stamps held every
stage to the extraction, so it went on from the ECO (eco-4). The routed
database is the same in content as make-3's (section 3).

==========================  ============  ===========================================
Stage                       Elapsed       Result
==========================  ============  ===========================================
ECO edits                   about 3 min   4 drivers sized up, 4 repeaters, no hold
                                          buffer; 8 cells, 20 nets
ECO route                   38 min        attempt 1 stopped (DRT-1231, same pin),
                                          attempt 2 0 violations in 26 min 6 s
final, clock reports, GDS   about 5 min   setup +10.4 ps, hold +5.1 ps (flow)
own scripts and views       about 8 min   all passed (own-8, views-4)
sign-off command            27 min        ``SIGNOFF FAIL``: record only (signoff-8)
==========================  ============  ===========================================

signoff-8 passed 29 groups and failed only the record check, whose file
held make-2's figures: cell area 7,101 um2 against 7,348 um2, wire 638,901
um against 672,397 um, 28,562 timed endpoints against 26,756, and power
57.65 mW against 56.01 mW. ``signoff run signoff/capelin_uoc.toml --record
-j 8`` on the same database (signoff-9, in a clone of ``d697ca7`` whose
``build`` is a link to the project's build folder, so that the file that it
writes could not change signoff-8's comparison) ended ``SIGNOFF PASS`` with
28 groups passed and wrote ``runs/signoff.csv``; lock is not applicable
there, as the clone lies outside the project's tree.

The figures of signoff-8, on the sign-off command's extraction:

==========================================  =====================  ===========================
Figure                                      signoff-8              signoff-6 (make-2)
==========================================  =====================  ===========================
Setup at SS, func (ps)                      +10.1                  +1.2
Hold at FF, func (ps)                       +5.1                   +5.6
Worst slew at SS (ps)                       285.9                  319.4
Port registers from the flop mean, SS (ps)  50.9 (limit 58.8)      40.8
Clock-pin slew at TT (ps)                   51.0 (limit 60)        45.1
Flop skew (ps)                              91.0                   -
Static drop VDD / VSS                       1.52% / 1.76%          1.51% / 1.75%
Power, workload at TT (mW)                  57.65                  56.01
Placed cells                                50,053                 55,095
Wire (um) / vias                            638,901 / 680,684      672,397 / -
Router violations, LVS shorts and opens     0, 0, 0                0, 0, 0
DRC markers in judged rules                 0 (72 of 360 windows)  0 (72 of 360 windows)
==========================================  =====================  ===========================

The closure margins of the specification (setup at least +10 ps, hold at
least +5 ps, slew at most 300 ps on the sign-off reading) are met, by
0.1 ps in setup and 0.1 ps in hold. The worst setup path runs from
``mr_ready`` to ``u_ftq/_12146_/D``, the worst hold path from ``dec_op[176]``
to ``u_dec_in/beat_op[176]``, and the worst slew is at
``u_deliver/_1122_/A2`` (``runs/signoff_paths.txt``, generated by
``scripts/path_excerpt.sh``). ``runs/routed.png`` is the final stage's
picture of eco-4, reduced to 700 pixels and 64 colours. The clock report of
the final database counts 969 clock-gating checks at SS, worst +11.4 ps and
20th-worst +26.1 ps on the flow's extraction.

6 What this shows and what it does not
======================================

* The flow of ``d697ca7`` signs off a database with the closure margins met
  (signoff-8 with every group but the record, signoff-9 ``SIGNOFF PASS``),
  and its own scripts and views pass.
* A clean clone ran to the GDS in 2 h 22 min (make-3), and eco-4's ECO to
  sign-off took about 1 h 20 min, so a whole ``make signoff`` of the current
  flow is expected to take about 3 h 10 min on this machine. No single
  ``make signoff`` from a clean clone of ``d697ca7`` or later has ended
  ``SIGNOFF PASS`` yet: make-3 ran an earlier ECO, and eco-4 continued the
  project's build folder. That run is the next step.
* Two builds of one commit agree to the routed database and its extraction;
  the ECO and later stages have not been built twice.
* The ECO's route stops once on the same scan-enable pin in every run so
  far and costs about 12 minutes before its second attempt.
