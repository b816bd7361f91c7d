===============================
Capelin-UOC Integration Notes
===============================

1 Placement in the core
=======================

Capelin-UOC is placed once in each of the chip's 96 cores. The branch
predictor, the decoder and the flush logic connect on its west edge, and
rename on its east edge. Its ports, protocols and cycle-exact behaviour are
given in "Capelin-UOC Interface Specification". The block is a flat hard
macro with its own bumps, and it is fed from them alone.

The port budgets assume that every input arrives from a ``BUFx4_ASAP7_75t_L``
and every output drives 10 fF. The chip must deliver the inputs and take the
outputs within the external delays of the interface specification (section
1), and the Liberty model holds the figures that the layout reaches.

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

4 Clock and scan shift
======================

The block has one clock port, ``clk``, on the west edge. The chip's clock
controller gives it the 850 MHz core clock in operation and the tester's
100 MHz shift clock during scan shift, and never both. The switch must be
free of glitches. ``scan_en`` must be high before the shift clock starts and
low again only after it stops, and it is held low in functional mode. The two
clocks are asynchronous, and the block is timed in each mode alone.

The block has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]`` on the west edge, of about 350 flops each (the count is
measured at synthesis). The chains invert, because the scan flops have only a
QN output, and the chain order is delivered with the netlist. During shift
the functional outputs toggle, so the neighbours must ignore them, for example
by shifting or being held in reset as well. No macro is read or written while
``scan_en`` is high.

5 Hand-off views
================

The Makefile builds the views listed in the following table from a clean
checkout. Timing views rest on typical-only macro models, so their macro arcs
are estimates.

=================  ====================  ====================================================
View               Format                Content
=================  ====================  ====================================================
Layout             GDS                   the routed block with its bump pads
Abstract           LEF                   outline, signal pins on the west and east edges,
                                         obstructions on M1 to M7, the pads as VDD and VSS
                                         pins on M9
Timing model       Liberty               SS, TT and FF, one file per corner
Netlist            Verilog               the routed netlist with its scan chains
Parasitics         SPEF                  one file; one set of RC rules serves every corner
Constraints        SDC                   ``func`` and ``shift`` modes
=================  ====================  ====================================================

Each Liberty model is written in a session with one corner loaded, from an
SDC that sets no driving cell on the clock port. A driving cell there would be
counted into every arc of the model.

The LEF, the three Liberty models and the bump plan of the signed-off
layout are committed in ``views/``, whose README names their generator and
run. The GDS, SPEF and netlists are written by ``make views`` only.

6 Bump plan and power
=====================

The block carries its own bumps, on a 50 um pitch starting at (25, 25) um from
its lower-left corner, in a checkerboard with VDD at (25, 25). Each bump is a
16 x 16 um landing pad on M9. The estimated outline of 237 x 148 um holds 15
bumps, listed in the following table in block coordinates. The outline and
the list are final once the floorplan is set from the first synthesis.

=====  ===========  ====
Bump   Place (um)   Net
=====  ===========  ====
1      (25, 25)     VDD
2      (75, 25)     VSS
3      (125, 25)    VDD
4      (175, 25)    VSS
5      (225, 25)    VDD
6      (25, 75)     VSS
7      (75, 75)     VDD
8      (125, 75)    VSS
9      (175, 75)    VDD
10     (225, 75)    VSS
11     (25, 125)    VDD
12     (75, 125)    VSS
13     (125, 125)   VDD
14     (175, 125)   VSS
15     (225, 125)   VDD
=====  ===========  ====

Each instance must be placed unrotated and unmirrored, with its lower-left
corner on the chip's bump grid less (25, 25) um, so that its pads land on the
chip's bumps. The offset in pitches must have an even sum of x and y, or VDD
and VSS swap. The 96 instances take 1,440 bumps.

The block meets 3% static drop per rail at 1.25 times its peak-workload power,
that is, 2.4% at that power, measured from its own pads. The block is fed
directly from its bumps, so the whole 2.4% is used inside it, and drop in the
package and bumps is outside this budget. The macro power taken for the drop
run is a bound of 43.4 mW. The block's total power at the peak workload comes
from the workload run and is to be measured.
