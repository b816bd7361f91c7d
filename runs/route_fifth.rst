=====================================================
Runs eco-2, signoff-5 and own-5 (fifth pass)
=====================================================

This record covers the fifth pass, on the frozen RTL: an ECO on droute-5's
routed database run to the end (eco-2), the final database and GDS of it,
and a full sign-off run (signoff-5) with the project's own scripts (own-5).
Flow timing is from each stage's own report (flow SDC, extracted
parasitics), at the slow corner for setup and the fast corner for hold.

1 What eco-1 left, and the changes
==================================

eco-1 (fourth pass, section 4) was stopped in its router's first pass. Two
things in it were read again before eco-2:

- Its extraction (``flow/scripts/extract.tcl``) left the via resistance at
  zero: the extractor takes it from the technology's cut layers, which the
  kit's LEF leaves empty, while the sign-off extraction sets the kit's
  values (17.2 ohm for V1 to V3, down to 6.3 for V8 and V9). The ECO
  therefore saw 22 nets over the slew limit where sign-off saw 59 pins.
  With the values set, the ECO's extraction of droute-5 equals sign-off's
  ``SS.spef`` line for line, apart from the name escaping. The values now
  live in ``flow/scripts/via_res.tcl``, which the ECO's extraction, the
  final stage and the hand-off views all source.
- The router's first pass on a routed database visits every tile of the
  block, not only those of the rerouted nets: with wires present the router
  runs passes 0 to 2 in its incremental mode, which routes only the nets
  without wires, but pass 0 still builds and checks every tile. From pass 1
  on, a tile without a violation is skipped. So an ECO costs about one full
  first pass (35 to 40 minutes on 14 threads) plus the repair passes; eco-1
  had simply been stopped before its first pass ended.

Dry runs of the ECO (``ECO_DRY_RUN=1``, which stops after legalization,
before any wire is removed; about 2.5 minutes each) then decided the slew
step:

=====================================  ======================================================================
Variant                                Result
=====================================  ======================================================================
``repair_design`` (slew margin 10%)    54 nets found, 50 repeaters; the legalizer moved 31 of them over 10 um
                                       (up to 64.8 um, ten ``u_data_array`` repeaters by 48 to 57 um), since
                                       ``repair_design`` puts them on the straight line of a net, over the
                                       data macros
same, repeaters on a macro removed     32 removed; the removed nets lose their extracted parasitics, so the
                                       timer no longer sees them over the limit: not usable
driver sizing and corner repeaters     45 drivers sized to the strongest variant of their function, 16 nets
(``flow/scripts/slew_fix.tcl``)        given a repeater at the free corner of their path, largest move 5.8 um
=====================================  ======================================================================

The last variant is the one in ``flow/scripts/eco.tcl`` now: the slew step
aims at 288 ps, 10% under sign-off's 320 ps, since the new wires are only
estimated before routing. A repeater stands at the corner of the net's
L-shaped path between its driver and the mean of its loads over the limit,
the corner that lies clear of every macro (with 2 um of halo) and on a row;
the 12 um data channels have no rows. A first dry run of this variant put
chains of 11 to 16 repeaters on three nets, because it took the nets from
the violating pins one at a time and the later pins had moved to the new
net; the nets are now taken once, before any repeater is placed.

2 ECO on the routed database (eco-2)
====================================

``flow/scripts/eco.tcl`` ran on the droute-5 database with the new
extraction, fourteen threads, started at the beginning of the session.
Before the router (ps, flow SDC; new nets without parasitics):

=====================================  ========  ==========  ==========
Step                                   WNS SS    Hold FF     Hold SS
=====================================  ========  ==========  ==========
routed (extracted)                     +8.1      +2.9        +27.9
after the clock edits                  +8.1      +2.9        +27.9
after setup, slew and hold repair      +8.1      +5.7        +27.9
=====================================  ========  ==========  ==========

The clock edits were those of eco-1: the two slow ``u_uop_queue/g_entry[3]``
clock pins on a buffer of their own (``eco_clkbuf_2``), a buffer each for
two far sinks of a ``u_fill`` lane clock, and a delay stage for the port
register ``u_rename_out/rn_op[39]`` (53.2 ps early at SS). Setup repair
found nothing to do. The slew step found 137 pins over 288 ps, sized 45
drivers (buffers to ``BUFx24``, ``AND2x2`` to ``AND2x6``, ``AND4x1`` to
``AND4x2``, two scan flops
``SDFHx1`` to ``SDFHx4``, one ``INVx1`` to ``INVx13``), and placed 16
repeaters, nine of them on the ``line[...]`` nets from the data array's
``AO21x2`` gates in the east strip to ``u_deliver``, whose driver has no
stronger variant. Hold repair added four buffers. 69 cells were new,
resized or moved; 141 nets lost their wires.

The router passes:

=====  ===========  ==========  ====================
Pass   Violations   Elapsed     Mode
=====  ===========  ==========  ====================
0      3,488        0:35:16     incremental, all tiles
1      718          0:36:43     incremental
2      675          0:17:25     incremental
3      3            0:18:15     repair
4      0            0:00:46     guides tiles
=====  ===========  ==========  ====================

In all 1 h 48 min (1 h 52 min for the stage), peak 34.1 GB. The route has
683,608 um of wire and 718,707 vias (droute-5: 685,468 um, 718,173 vias).
The violations of pass 0 were spread over M2 to M7 (shorts, spacing,
end-of-line keep-outs), where the new wires met old ones that the
incremental mode does not move; the repair passes moved both.

3 Final database and GDS
========================

``flow/scripts/final.tcl`` and ``flow/scripts/gds.py`` ran on the ECO's
database (3.5 minutes). The final stage's own timing: setup +7.8 ps at SS,
hold +6.5 ps at FF (+26.1 ps at SS), design area 16,580 um2, and no slew,
capacitance or fanout violator. The final stage was then run once more with
``flow/scripts/via_res.tcl`` added to it (the committed version): the DEF
and the netlist came out identical, its SPEF equals the sign-off
extraction's values, and its timing summary was the same to 0.1 ps. The
sign-off run below used the database and GDS of the first of these two
runs.

4 Sign-off run signoff-5
========================

``signoff run signoff/capelin_uoc.toml -j 13 --record`` ran in both modes
on this database in the project's working folder, with an empty pending
list. It took about 20 minutes and ended::

   SIGNOFF PASS capelin_uoc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures, and ``runs/signoff_paths.txt`` the
first setup and hold paths and the head of the slew report (cut by
``scripts/path_excerpt.sh``). Against signoff-4 (sign-off's own extraction,
ns converted to ps):

=====================  ===================================  ===================================
Item                   signoff-4 (droute-5, no ECO)         signoff-5 (eco-2)
=====================  ===================================  ===================================
setup at SS            +7.6 ps                              +7.3 ps (TT +150.4, FF +211.5)
hold at FF             +2.9 ps                              +6.3 ps (SS +25.4, TT +13.9)
port registers         50.2 ps off at SS (limit 58.8)       41.3 ps off at SS
clock-pin slew at TT   85.5 ps on 2 pins (limit 60)         47.9 ps worst, no pin over
slew at SS             59 pins over, worst 372 ps           none over, worst 301.9 ps
slew at TT / FF        29 / 29 pins over                    none over, worst 274.7 / 278.4 ps
capacitance            none over, worst 20.7 fF             none over, worst 20.7 fF
LVS shorts / opens     0 / 0                                0 / 0 of 55,813 nets
DRC markers            0 in 72 windows                      0 in 72 windows
router violations      0                                    0
wire                   685,468 um                           683,609 um
cell area              7,349 um2                            7,365 um2
power, IR drop         56.1 mW; 1.51% VDD, 1.75% VSS        56.1 mW; 1.51% VDD, 1.75% VSS
=====================  ===================================  ===================================

The worst setup path is the one of signoff-4, from the input ``mr_ready``
through ``u_miss``, ``u_deliver`` and ``u_fill`` to the enable of a
fill-entry clock gate (``u_fill/g_entry[1].u_gate/u_icg``); the worst hold
path at FF runs from the input ``dec_op[209]`` to
``u_dec_in/beat_op[209]``. The shift mode's setup slack is over 7.3 ns at
every corner. The deck found no marker in the 72 windows that it ran;
82,624 markers in 15 rules that stock blocks break too are not judged.
The DRC figure of this run covers those 72 of the die's 360 windows only.

Seven more draws of the deck on the same GDS (``signoff run
signoff/capelin_uoc.toml --only drc --seed N`` for N = 2 to 8, 9 to 11.5
minutes each) each passed with no marker in the judged rules. Counted from
the extents of the window clips that the runs wrote
(``scripts/drc_windows.py``, which exits with an error on a run folder
without clips), the eight draws together covered 197 distinct windows
(``DRC WINDOWS 197 distinct in 8 runs``; its keying by extent found 70
distinct among signoff-5's own 72, so the count may be a few low). The
other windows of the die have not been checked.

5 Own scripts (own-5)
=====================

On the ECO's final netlist and database (chain list and placed database of
place-6): scan shift through all 16 chains with the macro enables held low,
the four-state reset check, the SLVT share, the bump plan and the
floorplan check. Each passed. Two scan flops were resized by the ECO
(``SDFHx1`` to ``SDFHx4``), and hold buffers stand on scan inputs; the
shift simulation ran on that netlist.

6 Hand-off views (views-2)
==========================

``make views VIEWS_DIR=build/views_eco -o build/flow/6_final.gds -o
build/flow/6_final.odb`` (six threads; ``-o`` keeps make from rebuilding the
hand-run final database) wrote the views of the ECO's final database in
7 min 19 s: GDS, abstract LEF, netlist with and without supplies, SPEF,
Liberty at SS, TT and FF (each corner in a session of its own), both SDCs
and the bump plan. ``scripts/check_views.py`` passed (``VIEWS PASS``): 808
signal pins in the LEF and in each Liberty; clock to output median 481.1,
362.6 and 295.2 ps at SS, TT and FF; thirteen inputs (``fb_data[49]`` to
``fb_data[61]``) have no timing arc, as the RTL does not read them. The
views are not committed.

7 ``make signoff`` from a clean clone (make-1, stopped)
======================================================

``make signoff`` was started on a fresh clone of commit ``0c28e01`` with an
empty build folder, at low priority beside the CI run and the DRC draws. It
ran synthesis, floorplan, scan, placement, the clock tree and its repair,
and global route (1 h 7 min), and was stopped at the start of detailed
route, before landing, since the route and ECO alone take over five hours.
Global route reported no overflow (784,702 um) and, at its end, setup
-7.9 ps (TNS -18.3 ps) at SS and hold +4.2 ps at FF on global-route
parasitics, with no slew pin left over the limit; groute-5 had -2.3 ps,
-3.7 ps and +14.1 ps. The tree stage differs from cts-4 (it has the
delay-stage count of ``a712cb5``), so this is a different route from the
signed-off one. Its stamps and databases up to global route are kept in
the clone's build folder, outside the repository.

8 What the pass showed
======================

- An ECO on a routed database of this size costs about one first pass of
  the router over the whole block plus a few repair passes: 1 h 48 min on
  14 threads for 141 rerouted nets, against 3 h 16 min for the full route.
- The slew misses after the full route were long nets whose wire
  resistance set the slew: a stronger driver alone left 361 ps on a 145 um
  net. A repeater at a free corner of the path, placed before
  legalization, fixed every one of them, where ``repair_design`` put its
  repeaters on the macros.
- The ECO's view of the parasitics must be the sign-off extraction's; with
  zero via resistance it saw less than half of the misses.
- With the ECO the design passed every sign-off check in both modes.
