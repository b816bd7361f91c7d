==============================================
Hit-latency repair, first runs (hitlat-1 to -2)
==============================================

These runs lay out and sign off the block with the mended line builder
(commit ``5111276``), the testbench's new latency cases and random op
contents, and the power check over the sustained hit window. The flow is
the one on ``main`` (spare cells, decap cells and the scan-enable tree of
release 1.1 in work), run with ``THREADS=12`` from an empty build folder.

1 The repair before layout
==========================

A short block's held line waited in the line builder while a configuration
packet, a packet of kind 2 or 3, or a joining block that left it under six
instructions followed, so its first ops reached rename late by one edge for
each such cycle. The latency case's new follow-on cases, each from an idle
block after a warm-up that makes the first line hit, printed the following
(``+test=latency``, seed 1).

==============================================  ==========  ==========
Block of 2 at P, then                           before      after
==============================================  ==========  ==========
``fb_valid`` low (idle case)                    7           7
a configuration packet                          8           7
three packets of kind 2                         10          7
three packets of kind 3                         10          7
a sequential block of 2                         8           7
two sequential blocks of 2                      8           7
``FIGURE hit_latency_cycles``                   10          7
==============================================  ==========  ==========

"Before" is the line builder of ``4859670``, and that run ended ``BENCH
FAIL``. The remainder case (a block of eight with its own packet left on
the idle link) was added after the first mutant run, in which mutant 22
(``fb_valid`` stuck at 1 in ``block_waiting``) survived; the case catches
it at ``test=latency,seed=2``. Mutants 0 and 17 survive as in release 1.0.

The workload gave 6.00 ops per cycle at ``UOQ_DEPTH`` 16 and 32
(``tests/bench_depths.sh``) with the mended rule, so straight-line blocks of
eight still form lines of six. With ops hashed over all 64 bits, a rename
lane write in the hit window changes 32.0 bits on average, against 11.0
with the old op format (a count in a copy of the bench, not committed).

2 hitlat-1: clock-gate pins on a far leaf
=========================================

hitlat-1 ran ``make final gds`` and was stopped at the start of detailed
routing, because a reading of the clock pins at TT on its global-route
database (placement parasitics) showed::

    112.0 u_fill/g_entry[1].u_gate/u_icg_clone_3/CLK   ICGx5  net=clknet_leaf_240_clk  BUFx8
     62.0 u_rename_out/u_clock_gate/u_icg_clone_11/CLK ICGx5  net=clknet_leaf_240_clk  BUFx8
     61.8 u_rename_out/u_clock_gate/u_icg_clone_5/CLK  ICGx5  net=clknet_leaf_240_clk  BUFx8

The leaf's buffer stood at (176.8, 18.6) um, the three rename gates about
50 um east of it and the fill gate 135 um west. The tree repair's slew fix
read only flop clock pins, so it never saw the gates. The flop pins behind
them stayed under 36 ps, and the sign-off check reads flop pins only, but a
slow edge at a gate's clock input reaches its registers in part.

A first fix gave the far gates a ``BUFx4`` of their own, as far flops get.
It cured the slew, but the extra stage made 41 gated rename port registers
up to 77.7 ps late at SS, against 58.8. The fix that stayed moves each far
sink to the nearest other leaf driver within 15 um (``clknet_leaf_239_clk``
for the rename gates, 5.9 to 11.9 um away, and ``clknet_leaf_199_clk_regs``
for the fill gate, 1.2 um), and removes the emptied leaf buffer. The tree
stage then read a worst clock pin of 36.0 ps at TT and port registers at
most 51.1 ps late at SS.

The spare-1 failure of release 1.1 (78.9 ps at TT) was on a database that
no longer exists, so whether it had this cause was not read.

3 hitlat-2
==========

hitlat-2 is ``make final gds THREADS=12`` after the clock fix, from the
tree stage on, followed by ``make views``. The stages are compared with
spare-1 in the following table (flow timing, WC is SS and BC is FF).

======================================  ==============  ==============
Figure                                  spare-1         hitlat-2
======================================  ==============  ==============
Synthesized cells (sign-off count)      46,008          46,006
Setup after global-route repair         +5.2 ps         +24.1 ps
Hold at FF after global-route repair    +12.0 ps        +12.0 ps
Global-route overflow                   0               0
Global-route wire length                704,583 um      709,815 um
Decap cells, area                       23,659, 2,339   25,088, 2,467
Detailed-route violations               0               0
Detailed route (elapsed, peak memory)   57 min          30 min, 29.8 GB
ECO nets, router attempts               30, 1           26, 2
Final: setup / hold at FF               +6.6 / +1.1 ps  +23.0 / +5.0 ps
Spare share, reach (final database)     1.30%, 20.1 um  1.29%, 19.4 um
======================================  ==============  ==============

The ECO's first router attempt stopped with ``DRT-1231`` on a scan-enable
pin that it had not touched::

    eco_route: attempt 1 stopped on u_uop_queue/g_entry\[22\].op\[28\]$_DFF_P_/SE (DRT-1231)
    eco_route: scan_enable_leaf_230_out on u_uop_queue/g_entry\[22\].op\[28\]$_DFF_P_/SE is routed again
    eco_route: 0 violations

``eco_route.sh`` cleared that net and the second attempt routed clean. The
stop is of the same kind as release 1.0's on
``u_fill/g_entry[0].g_lane[1].stored_op[27]``, on another pin of the new
tree, and its cause inside the router was not traced.

The scan-enable tree reached its 6,864 pins (5,882 scan flops, 982 clock
gates) in 4 to 6 levels, latest 396.3 ps at SS and 286.8 ps at FF, with
117.6 ps of slew at SS (``make scan-enable-report``).

4 Sign-off
==========

signoff-12 is the sign-off command with ``--record`` on hitlat-2's
database, before the views were committed. It ended ``SIGNOFF FAIL`` on
``rebuilt`` alone (the committed views were release 1.0's), with 29 groups
passed, and wrote ``runs/signoff.csv``. Its views were then committed.

signoff-13 is ``make signoff THREADS=12 RELEASE=1`` on the same build, with
every flow stage up to date: the own scripts, the views, the sign-off
command with ``--release``, the drop maps, the power check at SS and the
drop at 1.00 and 1.25 times the workload's power. Every step passed, and
the command ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS capelin_uoc: 31 passed; not applicable: frozen, antenna, levels

The main figures are compared with release 1.0 in the following table.

========================================  ==============  ==============
Figure                                    release-5       signoff-13
========================================  ==============  ==============
Setup at SS                               +10.1 ps        +23.0 ps
Hold at FF                                +5.1 ps         +5.0 ps
Clock-pin slew at TT                      51.0 ps         37.2 ps
Port registers about the mean (SS)        50.9 ps         42.5 ps
Slew at SS                                285.9 ps        270.5 ps
Wire length                               638,901 um      600,822 um
Workload power at TT / SS                 57.65 / 55.72   61.03 / 58.47 mW
Power window                              whole run       1,726.7 to 3,137.9 ns
IR drop VDD / VSS at 1.00                 1.52 / 1.76%    1.53 / 1.77%
IR drop VDD / VSS at 1.25 (ir-scaled)     1.91 / 2.20%    1.91 / 2.22%
========================================  ==============  ==============

The power now covers the sustained hit window only, with random op
contents. Logic power rose from 14.2 to 17.5 mW (switching 6.80 to
9.22 mW), while the macros stay at their 43.5 mW bound, so the drop, which
is worst at the tag macros of ways 3 (VDD) and 0 (VSS), rose by 0.01 to
0.02 points. Hold at FF (+4.96 ps, on a scan path inside ``u_ftq``) is
0.04 ps under the closure margin of +5 ps that release 1.0 kept; the
requirements' bar of 0 is met. The worst setup path runs from tag macro 7
to a valid bit of set 25, and the worst slew is at ``u_tag_array/_4783_/A``
(``runs/signoff_paths.txt``).

5 release-6: a clean clone
==========================

release-6 is ``make signoff THREADS=12 RELEASE=1`` from a clean clone of
``3ce2982`` (the RTL, bench, flow and sign-off configuration of signoff-13,
with the corrected comment of ``flow/scripts/clock_fixes.tcl``) and an
empty build folder, in one sitting of 1 h 29 min. Every step passed, and
the command ended::

    SIGNOFF PASS capelin_uoc: 30 passed; not applicable: lock, frozen, antenna, levels

The clone stands outside the project's folder, where the lock's reference
is not found, so ``lock`` was not applicable there; CI and signoff-13 ran it
and passed. ``scripts/compare_builds.py`` found all 18 stage results from
the synthesis netlist to the GDS equal to hitlat-2's (global route and
decap by their content digest, the rest byte for byte, against copies of
hitlat-2's results saved after signoff-13), so signoff-13's figures stand
for the committed flow, and release-6 read the same figures.

6 metal-1 and metal-2: the metal-only ECO on this base
=======================================================

``make eco-metal`` ran on release-6's final database in the clean clone.
Two spare inverters of group 02 went in series into ``u_miss/_207_`` (one
load, setup +366.2 ps, hold +72.4 ps, 3.3 um from the group) and the spare
flop ``spare_g02_dff_0``, clocked from ``clknet_leaf_200_clk_regs`` since
placement, took the net as its D input. Four nets were routed again in one
router pass with 0 violations and no ``DRT-1231`` stop.

In metal-1 (eight threads, 1,120 s for the edit, route and extraction) the
flop read the net at its driver, and the flow's reading after the route
was hold -3.5 ps at FF. The flop now reads the net behind the inverter pair
(``flow/scripts/eco_metal.tcl``), and metal-2 (twelve threads, 968 s, GDS
9 s) read the following.

==============================  ==========  ==========
Flow figure                     before      after
==============================  ==========  ==========
Setup at SS                     +23.0 ps    +23.0 ps
Hold at FF                      +5.0 ps     +5.0 ps
==============================  ==========  ==========

signoff-14 is the sign-off command with ``--record`` on metal-2's database
(``signoff/capelin_uoc_eco_metal.toml``, ``[frozen]`` with release-6's final
database as its start). It ended::

    PASS  frozen       9 of 9 items passed, 261 s
    SIGNOFF PASS capelin_uoc_eco_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check counted 0 cells added, removed, resized or moved and 14
nets rerouted, against the four nets that the stage routed again; which
other ten nets the check counts was not read. Setup read +23.0 ps at SS and hold +4.96 ps at FF, as on the
base, and the rows of ``capelin_uoc_eco_metal`` in ``runs/signoff.csv`` are
signoff-14's. The rehearsal is not released.

7 DRC draws
===========

The sign-off DRC judges 72 of the die's 360 windows per draw. On
release-6's GDS, which equals hitlat-2's, three more draws ran with
``--only drc`` and ``--seed`` 2, 3 and 4. Each passed (3 of 3 items, no
marker in the judged rules), and ``scripts/drc_windows.py`` counted the
windows covered (each folder named here by its draw)::

    release-6 (full run): 72 windows, 70 distinct
    seed 2: 72 windows, 72 distinct
    seed 3: 72 windows, 72 distinct
    seed 4: 72 windows, 71 distinct
    DRC WINDOWS 158 distinct in 4 runs

The other 202 windows of this GDS were not checked.
