=========
Run table
=========

Every flow run that decided something is listed in the following table, in
order. Timing is at SS with the func SDC, 5% OCV and 35 ps setup
uncertainty. Placement runs use ideal clocks and placement parasitics, and
later runs give hold at FF. Area
includes the 9,129 um2 of macros. A dash marks a figure that the run did not
produce.

===========  ======  ===========  ========  ==========  ========  ========  ======  ==========  ===========================
Run          Depth   Stage        WNS (ps)  TNS (ps)    Hold(ps)  Overflow  DRC     Area (um2)  Record
===========  ======  ===========  ========  ==========  ========  ========  ======  ==========  ===========================
synth-1      24      synthesis    -         -           -         -         -       14,072      synth_size.rst
floorplan-1  24      drop runs    -         -           -         -         -       -           pdn_drop_runs.rst
place-1      24      placement    -211.2    -181,210    +11.4     -         -       14,757      place_timing.rst
place-2      24      placement    -44.2     -19,610     +8.9      -         -       14,789      place_timing.rst
synth-2      32      synthesis    -         -           -         -         -       -           synth_size.rst
place-3      32      placement    +6.7      0           +11.6     -         -       15,456      place_timing.rst
cts-1        32      clock tree   +4.8      0           -59.3     -         -       -           cts_route.rst
groute-1     32      groute       +1.7      0           +10.6     0         -       -           cts_route.rst
droute-1     32      droute       -         -           -         -         25,328  -           droute_first.rst
place-4      32      placement    +0.2      0           +11.0     -         -       15,461      route_second.rst
cts-2        32      clock tree   -1.1      -1.6        +2.4      -         -       -           route_second.rst
groute-2     32      groute       -0.4      -0.4        +11.4     0         -       -           route_second.rst
droute-2     32      droute       -         -           -         -         26,091  -           route_second.rst
droute-3     32      droute       -         -           -         -         6,344   -           route_second.rst
signoff-1    32      sign-off     -3.8      -6.9        -1.1      -         6,344   16,491      signoff_first.rst
place-5      32      placement    +0.6      0           +8.1      -         -       15,535      route_third.rst
cts-3        32      clock tree   +0.8      0           -19.3     -         -       -           route_third.rst
groute-3     32      groute       -843.0    -329,496    -56.7     0         -       -           route_third.rst
place-6      32      placement    +4.8      0           +10.9     -         -       15,461      route_third.rst
cts-4        32      clock tree   -3.0      -7.0        -30.1     -         -       -           route_third.rst
groute-4     32      groute       -2.2      -3.5        +13.3     0         -       -           route_third.rst
droute-4     32      droute       -         -           -         -         6,754   -           route_third.rst
signoff-2    32      sign-off     -20.4     -35.9       +2.6      -         6,754   16,555      route_third.rst
groute-5     32      groute       -2.3      -3.7        +14.1     0         -       -           route_third.rst
droute-5     32      droute       -         -           -         -         0       -           route_fourth.rst
signoff-3    32      sign-off     +7.6      0           +2.9      -         0       16,478      route_fourth.rst
eco-1        32      ECO          +8.1      0           +6.5      -         -       -           route_fourth.rst
signoff-4    32      sign-off     +7.6      0           +2.9      -         0       16,478      route_fourth.rst
own-4        32      own scripts  -         -           -         -         -       -           route_fourth.rst
eco-2        32      ECO          +7.8      0           +6.5      -         0       16,580      route_fifth.rst
signoff-5    32      sign-off     +7.3      0           +6.3      -         0       16,494      route_fifth.rst
own-5        32      own scripts  -         -           -         -         -       -           route_fifth.rst
views-2      32      views        -         -           -         -         -       -           route_fifth.rst
make-1       32      groute       -7.9      -18.3       +4.2      0         -       -           route_fifth.rst
make-2       32      droute       -14.2     -73.2       +2.9      0         0       -           make_second.rst
pre-2        32      sign-off     -14.2     -73.2       +2.9      -         0       -           make_second.rst
eco-3        32      ECO          +1.2      0           +5.6      -         0       16,563      make_second.rst
signoff-6    32      sign-off     +1.2      0           +5.6      -         0       16,477      make_second.rst
own-6        32      own scripts  -         -           -         -         -       -           make_second.rst
views-3      32      views        -         -           -         -         -       -           make_second.rst
signoff-7    32      sign-off     +1.2      0           +5.6      -         0       16,477      make_second.rst
floorplan-2  32      drop run 9   -         -           -         -         -       -           pdn_drop_runs.rst
place-7      32      placement    -         -           -         -         -       -           closure_first.rst
place-8      32      placement    +0.3      0           +11.5     -         -       15,858      closure_first.rst
cts-5        32      clock tree   +3.0      0           -33.8     -         -       -           closure_first.rst
groute-6     32      groute       -4.2      -4.2        +20.0     0         -       -           closure_first.rst
place-9      32      placement    +0.3      0           +11.5     -         -       15,859      closure_first.rst
cts-6        32      clock tree   -7.4      -7.4        -17.0     -         -       -           closure_first.rst
groute-7     32      groute       -2.6      -4.0        +20.0     0         -       -           closure_first.rst
droute-6     32      droute       -         -           -         -         41,093  -           closure_first.rst
place-10     32      placement    +3.8      0           +11.5     -         -       15,866      closure_first.rst
cts-7        32      clock tree   -2.9      -2.9        +4.1      -         -       -           closure_first.rst
groute-8     32      groute       +1.5      0           +12.0     0         -       -           closure_first.rst
cts-8        32      clock tree   +0.6      0           +4.2      -         -       -           closure_first.rst
groute-9     32      groute       +0.5      0           +12.0     0         -       -           closure_first.rst
place-11     32      placement    +3.3      0           +11.5     -         -       15,866      closure_first.rst
cts-9        32      clock tree   +0.9      0           +9.8      -         -       -           closure_first.rst
groute-10    32      groute       +5.0      0           +12.0     0         -       -           closure_first.rst
droute-7     32      droute       +10.2     0           +5.0      -         0       -           closure_first.rst
eco9-1       32      eco          +10.5     0           +5.1      -         -       -           make_third.rst
make-3       32      final        +10.4     0           -15.0     0         0       -           make_third.rst
eco-4        32      final        +10.4     0           +5.1      -         0       -           make_third.rst
signoff-8    32      sign-off     +10.1     0           +5.1      -         0       16,230      make_third.rst
signoff-9    32      sign-off     +10.1     0           +5.1      -         0       16,230      make_third.rst
own-8        32      own scripts  -         -           -         -         -       -           make_third.rst
views-4      32      views        -         -           -         -         -       -           make_third.rst
release-1    32      sign-off     +10.1     0           +5.1      -         0       16,230      release_first.rst
release-2    32      sign-off     +10.1     0           +5.1      -         0       16,230      release_first.rst
release-3    32      sign-off     +10.1     0           +5.1      -         0       16,230      release_second.rst
ir-1         32      drop x 1.25  -         -           -         -         -       -           release_second.rst
release-4    32      sign-off     +10.1     0           +5.1      -         0       16,230      release_second.rst
signoff-10   32      sign-off     +10.1     0           +5.1      -         0       16,230      release_second.rst
ir-2         32      drop x 1.25  -         -           -         -         -       -           release_second.rst
ir-3         32      drop x 1.25  -         -           -         -         -       -           release_third.rst
ir-4         32      drop x 1.25  -         -           -         -         -       -           release_third.rst
release-5    32      sign-off     +10.1     0           +5.1      -         0       16,230      release_third.rst
signoff-11   32      sign-off     +10.1     0           +5.1      -         0       16,230      release_third.rst
xing-1       32      crossings    -         -           -         -         -       -           closure_first.rst
floorplan-3  32      drop run 10  -         -           -         -         -       -           pdn_drop_runs.rst
place-s1     32      placement    -         -           -         -         -       -           release11_first.rst
place-s2     32      placement    +2.4      0           +11.7     -         -       -           release11_first.rst
route-s2     32      global rt.   +9.8      0           +12.0     0         -       -           release11_first.rst
spare-1      32      final        +6.6      0           +1.1      0         0       16,372      release11_first.rst
hitlat-1     32      global rt.   +14.6     0           +12.0     0         -       -           hitlat_first.rst
hitlat-2     32      final        +23.0     0           +5.0      0         0       16,390      hitlat_first.rst
signoff-12   32      sign-off     +23.0     0           +5.0      -         0       16,390      hitlat_first.rst
signoff-13   32      sign-off     +23.0     0           +5.0      -         0       16,390      hitlat_first.rst
release-6    32      sign-off     +23.0     0           +5.0      0         0       16,390      hitlat_first.rst
metal-1      32      metal ECO    +23.0     0           -3.5      -         0       -           hitlat_first.rst
metal-2      32      metal ECO    +23.0     0           +5.0      -         0       -           hitlat_first.rst
signoff-14   32      sign-off     +23.0     0           +5.0      -         0       -           hitlat_first.rst
===========  ======  ===========  ========  ==========  ========  ========  ======  ==========  ===========================

The DRC figures are the router's own counts: after the initial pass for
droute-1 and droute-2, which were stopped, and after the first repair pass
for droute-3 and droute-4, which were stopped there on purpose. droute-5 ran
to the end. eco-1 was stopped in its router's first pass; its slack is that
of its repair steps before the router, on droute-5's extraction. groute-3
was a trial, stopped during its timing repair; its slack is that after
design repair. The slack of signoff-1 to signoff-4 is the sign-off
command's, on its own extraction of the droute-3, droute-4 and (signoff-3
and signoff-4) droute-5 databases. The DRC column of signoff-3 and
signoff-4 is the sign-off command's router count, and their area its cell
area plus the macros. eco-2 ran to the end; its slack, DRC count and area
are those of the final stage on its database (extracted, router count,
design area), and signoff-5's are the sign-off command's, as for
signoff-3. make-1 is ``make signoff`` from a clean clone, stopped after its
global route; its figures are that stage's. make-2 is the same command from
a clean clone, stopped at the start of its ECO stage; its slack is that of
the ECO's reading of the routed database's own extraction, its overflow
that of its global route and its DRC count the router's. pre-2 is the
sign-off command's slack, clocks, electrical, routing, DRC and LVS groups
on make-2's routed database before its ECO; its DRC column is the router
check's count. eco-3 is make-2's ECO stage, run in a second session from the same
clone and build folder; its figures are those of the final stage on its
database. signoff-6 is the sign-off command's full run within the same
``make signoff``, with the cell area plus the macros as for signoff-5, and
own-6 and views-3 are that command's own scripts and hand-off views.
signoff-7 is a second full run of the sign-off command on the same
database with ``--record``, which wrote ``runs/signoff.csv``.

place-7 to groute-9 are the first pass of the closure work, run stage by
stage from make-2's synthesized netlist with copies of the scripts of each
run. place-11 to droute-7 are the committed scripts run through ``make``. Their slack is each stage's own, on the flow SDC, after legalization
for the placement and tree runs, and their placement area includes the taps
as well as the macros. place-7 stopped in global placement. droute-6 was
stopped after its first pass, and its DRC count is the router's at that
point. droute-7 ran to the end; its slack is from the flow's extraction of
its database with the func SDC, and its DRC count the router's. xing-1 is the crossings check without the entries for reset and the
flushes, on make-2's final netlist. eco9-1 is the ECO of ``70969f8`` on
droute-7, stopped in its route by DRT-1231; its slack is the ECO's reading
before its edits. make-3 is ``make signoff`` from a clean clone of
``66c70f7``, stopped in its own scripts; its figures are the final stage's.
eco-4 is the ECO of ``d697ca7`` and the rest of ``make signoff`` in the
project's build folder; its figures are the final stage's. signoff-8 is the
sign-off command's full run within that ``make signoff`` (failed on the
record check alone), and signoff-9 the ``--record`` run on the same
database, with the cell area plus the macros as for signoff-6. own-8 and views-4 are the own scripts and
hand-off views of eco-4's ``make signoff``. release-1 is
``make signoff THREADS=12 RELEASE=1`` from a clean clone of ``14deb4c``; its
figures are the sign-off command's (``--release``), and it failed in its
last own step (``runs/release_first.rst``). release-2 is
the same command from a clean clone of ``fca5b14``, in which every step
passed. release-3 is the same command from a clean clone of ``c9aa4e3``,
and release-4 from a clean clone of ``3e5df9f``, the release run; every
step of both passed. signoff-10 is the ``--record`` run on release-4's
database. ir-1 and ir-2 are ``make ir-scaled`` (the grid's drop at 1.00 and
1.25 times the workload's power) on release-3's and release-4's databases
(``runs/release_second.rst``). ir-3 is a scratch copy of ``pdn_drop.tcl``
with M8 and M9 at M7's sheet resistance on ir-2's databases, and ir-4
``make ir-scaled`` of ``4071fe3`` (M8 and M9 so by default) on release-4's
database. release-5 is ``make signoff THREADS=12 RELEASE=1`` from a clean
clone of ``4071fe3``, the release run of release 1.0, in which every step
passed, and signoff-11 the ``--record`` run on its database
(``runs/release_third.rst``).

place-s1 and place-s2 are trial placements of release 1.1's spare and
scan-enable stages, route-s2 carried place-s2 to global route, and spare-1
is ``make signoff THREADS=12 RELEASE=1`` on a copy of the working tree of
``2d06a59``; its figures are the final stage's (``runs/release11_first.rst``).

hitlat-1 to signoff-13 lay out and sign off the mended line builder with the
flow of release 1.1 in work (``runs/hitlat_first.rst``). hitlat-1 was
stopped before detailed routing on a clock-gate slew fault, hitlat-2 is
``make final gds THREADS=12`` after its fix, signoff-12 the ``--record``
run on its database, and signoff-13 ``make signoff THREADS=12 RELEASE=1``
on the same build, in which every step passed. release-6 is ``make signoff
THREADS=12 RELEASE=1`` from a clean clone of ``3ce2982``, equal to hitlat-2
in every stage. metal-1 and metal-2 are ``make eco-metal`` on release-6's
database, and signoff-14 the ``[frozen]`` sign-off of metal-2 with
``--record``.
