=========================================
Release 1.1, first runs (spare-1)
=========================================

These runs build release 1.1: spare cells, decap cells and a timed
scan-enable tree on the RTL of release 1.0. spare-1 is ``make signoff
THREADS=12 RELEASE=1`` on a copy of the working tree of ``2d06a59`` with an
empty flow folder past the scan replacement. It did not reach the sign-off
command in this session (section 3).

1 Trial placements
==================

place-s1 placed the first spare stage. Detailed placement stopped in its
padding check::

    [WARNING DPL-0011] Padding check failed (545).
    [ERROR DPL-0033] detailed placement checks failed.

The groups had one free site between cells, and the legalizer wants one on
each side of every cell, fixed ones too. The spare stage now leaves two sites.

place-s2 passed, but the scan-enable tree covered 6,010 of the 6,876 sinks:
the 969 clock-gate test enables sat behind three buffers that global
placement had put on the port net, and repair then chained them with
``BUFx24``. The tree script now takes such buffers out first and builds on
every sink (6,876: 5,881 scan flops, 969 clock gates, 26 wrapper gates).
route-s2 carried that placement to global route to judge it (0 overflow).

The report script then found every spare gate and tie without supplies
(1,470 pins): they were marked dont-touch before ``global_connect``, which
skips such cells (ODB-0383). The stage now joins the supplies first.

2 spare-1 up to the ECO
=======================

The following table compares spare-1 with release-5 (release 1.0) at the
stages reached. Slack is the flow's own reading (WC is SS, BC is FF).

======================================  ==============  ==============
Figure                                  release-5       spare-1
======================================  ==============  ==============
Setup at detailed placement             +3.3 ps         +2.6 ps
Setup after global-route repair         +5.0 ps         +5.2 ps
Hold at FF after global-route repair    +12.0 ps        +12.0 ps
Global-route overflow                   0               0
Global-route wire length                741,523 um      704,583 um
Detailed-route violations               0               0
Detailed route (elapsed)                63 min          57 min
ECO: setup / hold at FF after repair    +10.5 / +5.1    +6.6 / +5.3 ps
Spare groups, cells, area               none            49, 833, 90.7 um2
Spare share of the cell area            none            1.39% (3_4)
Spare reach (Euclidean, worst function) none            20.1 um (3_4)
Decap cells, area                       none            23,659, 2,339.1 um2
======================================  ==============  ==============

The decap cells by region, from ``build/flow/reports/decap.rpt``:

======================  =====  ==========
Region                  Cells  Area (um2)
======================  =====  ==========
Band over the data row  12,810 1,148.6
East strip              7,328  669.5
Data channels           1,832  307.7
West logic              1,544  185.2
Compare channel         146    28.4
Block                   23,659 2,339.1
======================  =====  ==========

The ECO route of spare-1 was first killed by the kernel's out-of-memory
killer while a second router (the rehearsal of ``make eco-metal`` on a
scratch base) ran beside it::

    Out of memory: Killed process 15121 (openroad.bin) ... anon-rss:26572208kB
    eco_route: attempt 1 failed without a pin to clear

Started again alone, it routed the ECO's 30 nets in one pass in 29 minutes,
with no DRT-1231 stop (release-5 needed a second attempt) and 0 violations::

    eco_route: attempt 1
    eco_route: 0 more nets lost their wire
    eco_route: 0 violations

The final stage then read the following, in the flow's own timing on its
extraction (not the sign-off command's):

======================================  ==============  ==============
Figure                                  release-5       spare-1
======================================  ==============  ==============
Setup at SS (WC)                        +10.5 ps        +6.6 ps
Hold at FF (BC)                         +5.1 ps         +1.1 ps
Design area                             16,230 um2      16,372 um2
Spare share of the cell area            none            1.30%
Spare reach, worst function (buf)       none            20.1 um
======================================  ==============  ==============

Both closure margins (+10 ps setup, +5 ps hold) are missed in spare-1, which
release 1.0 met. No attempt at them was made in this session. The own
scripts of ``make signoff`` passed on spare-1 except the scan shift
simulation, which had no model of the spare flops' cell; that was mended
afterwards (the rerun on CI's stitched netlist passed). The sign-off command's run inside spare-1's ``make signoff`` (``--release``)
ended ``SIGNOFF FAIL``: 27 groups passed, and ``clocks``, ``rebuilt`` and
``record`` failed. ``rebuilt`` and ``record`` fail because the committed
views and ``runs/signoff.csv`` are release 1.0's. ``clocks`` is a real
fault of release 1.1: the clock-pin slew at TT is 78.9 ps against the 60 ps
limit, in both modes, and its cause was not read in this session. The
command read setup +6.4 ps at SS and hold +1.1 ps at FF (shift mode: setup
+7.36 ns, hold +1.1 ps), static drop 1.75% at the workload's power, 57.7 mW
at TT and 0 router violations. The shift-mode timing of ``scan_en`` passed.

3 Scan enable before the tree
=============================

``scripts/scan_enable_report.tcl`` on release-5's final database, with the
shift constraints and no case analysis on ``scan_en``:

=========================  ===============  ===============
Figure                     SS               FF
=========================  ===============  ===============
Sinks                      6,850            6,850
Buffers                    154 (147 BUFx24) 154
Depth                      5 to 26 levels   5 to 26 levels
Insertion, rise            119 to 2,011 ps  69 to 1,546 ps
Insertion, fall            130 to 2,168 ps  70 to 1,704 ps
Slew at sinks, worst/mean  249 / 115 ps     260 / 114 ps
=========================  ===============  ===============

After, on spare-1's final database with its extraction (the tree and the
hold buffers that repair put on its root):

=========================  ===============  ===============
Figure                     SS               FF
=========================  ===============  ===============
Sinks                      6,862            6,862
Buffers                    295              295
Depth                      4 to 6 levels    4 to 6 levels
Insertion, rise            170 to 370 ps    99 to 248 ps
Insertion, fall            168 to 378 ps    103 to 267 ps
Slew at sinks, worst/mean  114 / 71 ps      76 / 40 ps
=========================  ===============  ===============

4 Checks seen to fail
=====================

``scripts/spare_report.py`` failed on release-5's database
(``FAIL spares no spare group``), and on planted faults, one for each of its
checks. ``scripts/scan_enable_report.tcl`` failed on a database without the
port, with the port cut from its buffer and with a buffer of no timing view.
``make eco-metal``'s script failed on release-5's database (``no free
inverter pair or flop``).

5 Not run
=========

The sign-off command on release 1.1, DRC draws on its GDS, the views, the
``--record`` run, the drop at 1.25 times the workload's power and the
metal-only rehearsal on release 1.1's own database were not run. The
rehearsal ran only on a scratch base (release 1.0 with one group added),
where its stage routed in one pass and its sign-off run passed every check
but ``record`` (no row for that configuration). The DRT-1231 stop of the
ECO route was not traced to its cause: on release-5 the pin's net (a segment
of the old scan-enable chain, spanning most of the block) was not among the
20 nets that the ECO changed, and no neighbour within 3 um had moved or
changed. With the tree in its place, spare-1's ECO route did not stop.
