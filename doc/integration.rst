===============================
Capelin-UOC Integration Notes
===============================

1 Placement in the core
=======================

Capelin-UOC is placed once in each of the chip's 96 cores. It is a flat hard
macro of 233.712 x 146.070 um, fed from its own 15 bumps alone. The branch
predictor, the decoder and the flush logic connect on its west edge, and
rename on its east edge. Its ports, protocols and cycle-exact behaviour are
given in "Capelin-UOC Interface Specification". Figures in these notes come
from the runs named beside them, which are recorded in ``runs/``.

1.1 Pins
--------

Every signal pin is a 0.192 x 0.024 um shape on M4 at the edge of the
outline. The pins are listed by group in the following table, with their
span along the edge measured from the lower-left corner of the abstract.

==================  =====  ===  ====  ====================
Group               Pins   Dir  Edge  Span in y (um)
==================  =====  ===  ====  ====================
``clk``             1      in   west  23.952
``rst_n``           1      in   west  24.432
``fb_valid``        1      in   west  24.960
``fb_data``         64     in   west  25.488 to 57.624
``fb_ready``        1      out  west  58.128
``mr_valid``        1      out  west  58.656
``mr_pc``           46     out  west  59.136 to 82.152
``mr_count``        3      out  west  82.608 to 83.640
``mr_ready``        1      in   west  84.144
``dec_valid``       1      in   west  90.144
``dec_count``       3      in   west  90.336 to 90.696
``dec_last``        1      in   west  90.816
``dec_op``          256    in   west  91.008 to 133.944
``flush_redirect``  1      in   west  135.888
``flush_code``      1      in   west  136.128
``scan_en``         1      in   west  136.320
``scan_in``         16     in   west  136.512 to 139.608
``scan_out``        16     out  west  139.824 to 142.920
``rn_op``           384    out  east  3.168 to 142.920
``rn_credit``       3      in   east  71.616 to 72.312
``rn_valid``        6      out  east  72.672 to 74.472
==================  =====  ===  ====  ====================

The port budgets assume that every input arrives from a ``BUFx4_ASAP7_75t_L``
and that every output drives 10 fF. The chip must deliver the inputs and take
the outputs within the external delays of the interface specification
(section 1). The Liberty models hold the delays that the layout reaches.

1.2 Blockages and orientation
-----------------------------

The abstract blocks M1 to M9 over the whole outline, because the block's own
cells and signal routing occupy M1 to M7 and its power grid occupies M8 and
M9. The chip must route nothing across the block and must reach its pins on
M4 from outside the outline.
The supply pins are the 15 bump pads on M9, given as VDD and VSS ports.

Each instance must be placed unrotated and unmirrored (orientation N), so
that the pins keep their edges and the pads land on the chip's bumps
(section 6).

2 Code-write flush
==================

The tag holds a partial virtual tag (PC[30:11]) with no address-space
identifier, so the cache cannot tell two mappings of one virtual address
apart, nor two PCs that differ only in bits 47:31. The chip must therefore
assert ``flush_code`` in these cases:

* on every code write that the snoop sees (stores to code, instruction-cache
  invalidation),
* on every change of translation regime, and of ASID or VMID,
* on every TLB invalidation that can remap code.

``flush_code`` must come after the written code or the new mapping is visible
to the decoder's fetch, because every request that the decoder accepts in the
flush cycle or later must be decoded from it. A flush clears all 512 lines in
one cycle, and the lines that follow are refilled through the decoder. The
decoder is not told of the flush.

3 Redirect and reset
====================

A redirect flush and a reset of this block alone drop in-flight work on every
link, and the neighbours must drop the same work. Their obligations are given
in the following table. Cycle k is the cycle with ``flush_redirect`` high, and
cycles a to b-1 are those with ``rst_n`` low.

==========  ============================================================  ============================================================
Neighbour   At a redirect                                                 At a reset of this block
==========  ============================================================  ============================================================
Predictor   treats a packet transferred in cycle k as dropped and         treats a packet transferred in cycle a as dropped,
            resends from the new path, ``fb_ready`` is high again in      ``fb_ready`` is high again in cycle b+1
            cycle k+2
Decoder     drops every request accepted up to cycle k and returns no     drops every request accepted up to cycle a and returns no
            op of them                                                    op of them
Rename      drops the ops shown in cycle k, empties its input buffer,     empties its input buffer and returns no credit for ops
            and returns no credit for ops received up to cycle k          received up to and including cycle b-1
==========  ============================================================  ============================================================

Rename must see this block's ``rst_n`` as well as ``flush_redirect``, with the
same cycle timing, because a reset of this block alone restarts its credit
counter at 24. If rename kept its buffer across such a reset, its buffer and
the counter would disagree and up to 24 ops would be lost. The decoder must
see ``rst_n`` for the same reason. ``rst_n`` is synchronous: it must be
driven from a register on the core clock, for assertion and release alike.

4 Clock
=======

The block has one clock port, ``clk``, on the west edge. The chip's clock
controller gives it the 850 MHz core clock in operation and the tester's
100 MHz shift clock during scan shift, and never both. The switch must be
free of glitches. The two clocks are asynchronous, and the block is timed in
each mode alone.

The block's clock tree is built and balanced inside it, so the chip sees one
clock pin with a fixed insertion delay. The neighbours' registers that talk
to the block's 1,725 port registers must be balanced to the insertion delay
at those registers, which is given for each corner in the following table.
The mean and the latest port register are the sign-off command's, on its
extraction, in run signoff-13. The range about the flop mean is from the
final stage's clock reports on the flow's extraction
(``build/flow/reports/clock_final_*.rpt``) of the same run.

======  ================  =======================  ==================================
Corner  Mean arrival      Latest port register     Port registers about the flop
        (ps)              (ps)                     mean, flow extraction (ps)
======  ================  =======================  ==================================
SS      309.0             351.5 (+42.5)            -25.9 to +43.8
TT      233.3             269.2 (+35.9)            -20.7 to +38.8
FF      190.8             225.1 (+34.4)            -17.8 to +37.1
======  ================  =======================  ==================================

The specification holds every port register within 58.8 ps of the mean
(5% of the period), which signoff-13 meets at every corner. The latest port
register is a rename valid register at SS and an FTQ PC register of entry 6
at TT and FF, and the earliest are decoder-beat registers of ``u_dec_in``.

The Liberty models carry the same delays inside their port arcs, so a chip
timed with them needs no further clock figure.

5 Scan
======

The block has 16 scan chains between ``scan_in[15:0]`` and ``scan_out[15:0]``
on the west edge. Every functional flop is a scan flop, the chains hold 368 flops (chains 0 to 9) or
367 flops (chains 10 to 15), 5,882 in all, and they invert, because the scan flops have only a QN
output. The chain order is written by ``make place`` to
``build/flow/reports/scan_chains.txt`` and is carried by the routed netlist.
A shift of one pattern takes 368 cycles, or 3.68 us at 100 MHz. The shift
simulation of every chain on the final netlist passed in run signoff-13.

``scan_en`` is held low in functional mode. In the shift mode it is a data
input like any other port: the chip's test controller may switch it with the
shift clock running, one shift cycle ahead of the capture pulse, and it must
arrive within 2.0 ns of the shift clock edge (its input delay in
``constraints/capelin_uoc.shift.sdc``, against the block's mean register
clock, with a minimum of 0). Inside the block it is buffered from its west
pin by a tree (a ``BUFx3`` port buffer, then ``BUFx16f``, ``BUFx12f`` and 256
``BUFx6f`` leaves) that reaches its 6,864 pins (5,882 SE pins and 982 clock
gates' test enables) in 4 to 6 levels, at most 396.3 ps from the port at SS
and 286.8 ps at FF (signoff-13, ``make scan-enable-report``). Its paths are
timed at the shift clock at SS and FF.

Release 1.0 (tag ``v1.0``) held ``scan_en`` at 1 by case analysis in the
shift mode and buffered it as a chain of ``BUFx24`` cells (5 to 26 levels, up
to 2.17 ns at SS), so with that release ``scan_en`` must be high before the
shift clock starts and low again only after it stops.

During shift the functional outputs toggle, so the neighbours must ignore
them, for example by being in shift or reset as well. No macro is read or
written while ``scan_en`` is high.

6 Power, bumps and IR drop
==========================

6.1 Bump plan
-------------

The block carries its own bumps, on a 50 um pitch starting at (25, 25) um
from its lower-left corner, in a checkerboard with VDD at (25, 25). Each bump
is a 16 x 16 um landing pad on M9. The 15 bumps are listed in the following
table in block coordinates, as ``views/bump_plan.csv`` gives them with their
pad shapes.

=====  ============  ====  =====  ============  ====
Bump   Place (um)    Net   Bump   Place (um)    Net
=====  ============  ====  =====  ============  ====
1      (25, 25)      VDD   9      (125, 125)    VDD
2      (25, 75)      VSS   10     (175, 25)     VSS
3      (25, 125)     VDD   11     (175, 75)     VDD
4      (75, 25)      VSS   12     (175, 125)    VSS
5      (75, 75)      VDD   13     (225, 25)     VDD
6      (75, 125)     VSS   14     (225, 75)     VSS
7      (125, 25)     VDD   15     (225, 125)    VDD
8      (125, 75)     VSS
=====  ============  ====  =====  ============  ====

Each instance must be placed with its lower-left corner on the chip's bump
grid less (25, 25) um, so that its pads land on the chip's bumps. The offset
in pitches must have an even sum of x and y, or VDD and VSS swap. The 96
instances take 1,440 bumps.

6.2 Power
---------

The workload's power is given in the following table, from the sign-off
command's power check on the final database with the activity of the
bench's sustained hit stream (the workload run's hit window, 1,411.2 ns),
in which all eight tag macros and three data macros are read every cycle and
the queue and rename lanes carry random ops. The macro power is a bound of
43.4 mW taken from the requirement's figures (specification, section 9.3),
and the macro models are typical-only, so every figure is an estimate.

======================  ==========  ==========
Figure                  TT (mW)     SS (mW)
======================  ==========  ==========
Total                   61.03       58.47
Macros                  43.54       43.54
Internal                40.45       39.13
Switching               9.22        7.28
Leakage                 1.88        2.57
Clock network           5.96        not read
======================  ==========  ==========

The TT figures are from the sign-off run signoff-13 (0.7 V, 25 C), and the
SS figures from its power check at SS (``make power-ss``, 0.63 V, 100 C).
Both take the bench's workload run (``+test=workload``, seed 1, at
1.176 ns) from 1,726.7 to 3,137.9 ns, whose activity comes from a
simulation without cell delays, so glitch power is left out. The window's
energy is 86.1 nJ at TT and 82.5 nJ at SS.

6.3 IR drop
-----------

The limit is 3% static drop per rail at 1.25 times the peak-workload power.
Static drop is linear in current, so the sign-off IR run takes the
workload's power and holds each rail to 2.4%. The run feeds the grid at the
15 pads only, so the whole budget is spent inside the block, and drop in
the package and bumps is outside it. Any drop that the chip adds at the
bumps must be budgeted by the chip. The results are given in the following
table.

====  ============  ==========  =================================  ===============  ===============
Rail  Worst drop    Limit       Place (um), instance               1.25 times,      1.25 times,
                                                                   scaled           run (signoff-13)
====  ============  ==========  =================================  ===============  ===============
VDD   10.7 mV,      2.4%        (27.6, 69.2), tag macro of way 3   1.91%            1.91%, 13.4 mV
      1.53%
VSS   12.4 mV,      2.4%        (27.6, 38.7), tag macro of way 0   2.22%            2.22%, 15.5 mV
      1.77%
====  ============  ==========  =================================  ===============  ===============

The drops are from the sign-off ``ir`` check of signoff-13 at the
workload's power (61.03 mW at TT, with the macros at the 43.5 mW bound),
against 0.7 V. The first column at 1.25 times the power is that drop scaled
by 1.25, since static drop is linear in current. The second is the last
step of signoff-13's ``make signoff`` (``make ir-scaled``), which solves the
grid of the final database with OpenROAD's solver, fed at the 15 pads only,
with each instance's power from the sign-off power check times 1.25
(76.29 mW), and holds it to 3%. It takes M8 and M9 at M7's sheet resistance
(0.401 ohm per square), as the sign-off check does, and its run at 1.00
reads the sign-off figures to 0.01 mV. With M8 and M9 from the platform's
extraction rules (0.338 and 0.356 ohm per square) the same solver read 5 to
6% lower on release 1.0's database (run ir-2, ``runs/release_third.rst``).
Budget the figures above. The worst drop of both rails lies at the tag
cluster on the west edge, between the bumps at (25, 25), (25, 75) and
(25, 125). The macro models are typical-only, so the drop figures are
estimates.

``views/drop_VDD.png`` and ``views/drop_VSS.png`` map the worst drop in each
2 um bin of the outline, white for none and dark red for the worst of the
map.

7 Timing model and abstract
===========================

The hand-off views are listed in the following table. ``make views`` writes
every one of them from the final database into ``build/views``, and the
committed LEF, Liberty models and bump plan in ``views/`` are held equal to
the rebuilt ones by the sign-off run, and the drop maps by ``make
drop-maps-check``.

=================  =========  ========================================================
View               Format     Content
=================  =========  ========================================================
Layout             GDS        the routed block with its bump pads (not committed)
Abstract           LEF        outline, 808 signal pins, obstructions on M1 to M9, the
                              pads as VDD and VSS pins on M9 (``views/``)
Timing model       Liberty    SS, TT and FF, one file per corner (``views/``)
Netlist            Verilog    the routed netlist, with and without physical-only
                              cells (not committed)
Parasitics         SPEF       one file, because one set of RC rules serves every
                              corner (not committed)
Constraints        SDC        the ``func`` and ``shift`` modes (``constraints/``)
Bump plan          CSV        each pad's net, centre and shape (``views/``)
Drop maps          PNG        the static drop of each rail (``views/``)
=================  =========  ========================================================

The Liberty models are extracted timing models of the routed block with its
own parasitics, one per corner, each written in a session with only that
corner loaded and from ``constraints/capelin_uoc.views.sdc``, which sets no
driving cell on the clock port. A driving cell there would be counted into
every arc of the model. The chip must time the block with the model of the
corner that it analyses, with its own input slews and output loads, and with
the clock at ``clk`` as its own tree delivers it. The model's port arcs
include the block's clock insertion delay. The macros inside the block have
typical-only models, so every arc that passes through a macro is an
estimate at SS and FF.

The abstract serves placement and routing of the chip. The chip's power
connection is made through the bumps and not through the abstract's pins.

