===========================
Capelin-UOC Specification
===========================

1 Design
========

Capelin-UOC is the micro-op cache and fetch-target queue of one core of a
high-end Arm server chip. Each of the chip's 96 cores carries one instance.
The branch predictor sends fetch blocks of up to eight instructions. The block
cuts the instruction stream into lines of up to six micro-ops, looks every line
up in an eight-way cache, and sends hits from the cache and misses through the
decoder into a micro-op queue that feeds rename six ops per cycle.

The block is implemented flat, as one level named ``capelin_uoc``, in ASAP7 at
850 MHz (period 1.176 ns). It contains 14 macros: eight ``fakeram7_64x28`` tag
macros and six ``fakeram_256x128`` data macros. A flat block is used because
the two critical structures, the tag compare tree and the 384-bit line bus into
the queue, cross every unit.

The block is built from these parts:

* Fetch-target queue (FTQ). It holds 16 lines and has allocate, lookup and
  delivery pointers. The lookup pointer runs ahead of delivery, which hides the
  tag latency.
* Tags. Eight ways of 64 sets, one 64x28 macro per way, hold a partial virtual
  tag, the start slot and the op count of each line. Valid bits and tree
  pseudo-LRU are flops, so a code-write flush clears the whole cache in one
  cycle.
* Data. Six 256x128 macros hold 512 lines of up to six fused 64-bit micro-ops.
  A hit reads only the three macros of its way's bank.
* Miss and fill. A line that is not delivered from the cache is requested from
  the decoder on the west side. The decoder's ops return up to four per cycle,
  pass through to the queue, and are built into lines by a two-entry fill
  buffer.
* Micro-op queue. ``UOQ_DEPTH`` entries (16 to 32, default 32) merge both
  paths in program order and send up to six ops per cycle to rename over a
  credit link on the east edge.
* Configuration. Way enables and the mode-switch hysteresis arrive as typed
  packets on the fetch-block port.

The six-op line, the eight-way set with LRU replacement, the fill and deliver
modes and the flush of the whole cache on a code write are taken from the trace
cache described in "The Front-End Pipeline Stages", section "The Trace Cache"
(parts "General", "Build Mode" and "Deliver Mode") and section "Self-Modifying
Code (SMC)". That chapter calls the fill mode build mode.

Ports, the packet format, the link protocols and the cycle-exact behaviour at
the ports are specified in "Capelin-UOC Interface Specification". This
document gives the internal organisation, the control rules and the physical
plan.

2 Lines and lookup key
======================

2.1 Line formation
------------------

The decoder gives exactly one fused 64-bit micro-op for each instruction, so
the op count of a line equals its instruction count. Instructions are four
bytes long. Lines are cut from the instruction stream as it arrives, so a line
can join the end of one fetch block to the start of the next. A line holds one
to six instructions and ends only where one of these holds:

* it has reached six instructions,
* the next fetch block is not sequential (its first PC differs from the end PC
  of the previous block, because that block ended in a predicted-taken branch),
* it holds the first instruction of the block accepted in the previous cycle,
  which must reach the FTQ at the edge after that block's sampling edge,
* no next fetch block is waiting (``fb_valid`` is low, or the packet is not a
  fetch block, while a partial line is held).

The line builder in ``uoc_fetch_in`` holds at most one partial line (start PC
and a count of 1 to 5) and a flag that marks a partial line holding the first
instruction of a block. Its end PC is the start PC plus four bytes per
instruction. The builder acts as follows in each cycle:

1. When a fetch block of n instructions at PC p is accepted and a partial line
   is held whose end PC equals p, the block joins it. The t = count + n
   instructions (2 to 13) are cut into lines of six from the partial line's
   start while at least six remain, and the rest (0 to 5) becomes the new
   partial line. If the held line holds a block's first instruction and t is
   under six, the t instructions are emitted as one line instead.
2. When a fetch block is accepted and no partial line is held, or the held one
   does not end at p, the held line is emitted as a line of its own. The block
   is then cut alone in the same way.
3. In a cycle that accepts no fetch block, a held partial line is emitted if
   an FTQ entry is free at the start of the cycle and the line holds a block's
   first instruction or no fetch block waits on the link (``fb_valid`` low, or
   a packet of kind 1, 2 or 3).
4. Otherwise, in a cycle that accepts no fetch block, the partial line waits.

A block that emits no line of its own (one to five instructions cut alone, or
a join with t under six) leaves a partial line that holds its first
instruction. A block that emits a line leaves at most a remainder, which holds
no block's start and may wait for the next block.

At most two lines are written into the FTQ in one cycle. ``fb_ready`` is high
only when the FTQ has room for two more lines after the cycle's allocation,
counted without the entries freed in that cycle. The FTQ's occupancy at the
start of a cycle decides rule 3, so an entry freed in that cycle does not
count, and with the FTQ full the held line waits. Line boundaries can
therefore depend on the FTQ's occupancy when it is full. The op stream at rename does not. A partial line is discarded by a
redirect flush and by reset, and kept by a code-write flush.

Straight-line code sent as blocks of eight instructions gives lines of six:
the first block gives one line and a remainder of two, the second joins it
and gives one line and a remainder of four, and the third gives two lines.
Blocks of two to five instructions that follow each other give lines of their
own joined count, because each leaves a line that holds its start.

2.2 Lookup key and tag entry
----------------------------

A line is identified by its start PC (bits 47:2) and its op count. The key
fields and their place in the 28-bit tag entry are given in the following
table.

=============  ====================  =================  ==========================
Field          Source                Tag entry bits     Use
=============  ====================  =================  ==========================
Set index      PC[10:5]              not stored         tag and data macro address
Start slot     PC[4:2]               [22:20]            compared
Partial tag    PC[30:11]             [19:0]             compared
Op count       1 to 6                [25:23]            compared
Spare          none                  [27:26]            written as zero, not read
=============  ====================  =================  ==========================

Way w hits when its valid bit for the set is set, the way is enabled, and tag
entry bits [25:0] equal {count, slot, partial tag}. At most one way can match,
because a fill never writes a line that is valid in an enabled way and
disabling a way clears its valid bits. The encoder therefore needs no priority.

PC[47:31] is not stored, so two lines whose start PCs differ only in those bits
alias, and a lookup of one returns the ops of the other. The tag carries no
address-space identifier. The requirement fixes a 20-bit tag compare, so this
is not corrected in the tag. The chip asserts ``flush_code`` on every change of
translation regime instead, and the reference model reproduces the aliasing.

2.3 Data array
--------------

The data array has two banks of three macros. Way bit 2 selects the bank, and
{way[1:0], set} forms the 8-bit macro address. Macro D(k+3b), for k = 0, 1, 2
and bank b, holds ops 2k (bits 63:0) and 2k+1 (bits 127:64) of the line. A hit
reads exactly the three macros of its bank. Lanes beyond a line's op count are
written with whatever the fill buffer holds and are never delivered.

3 Units and pipeline
====================

3.1 Units
---------

The RTL has one module per file. The units and a first estimate of their
synthesized size are listed in the following table. The estimates add to about
25,000 cells, against the requirement's figure of about 50,000. The count is
taken at the first synthesis, ``UOQ_DEPTH`` is then set to come nearest, and
the planned size is corrected to the measured count. No logic is added to
reach a size. The table keeps the first estimate; the measured count at
``UOQ_DEPTH`` 32 is 46,008 synthesized cells (synth-2) and 50,053 placed
cells (release-1), as the table of section 11 lists.

==================  ================  =========================================================  ============
Module              Instance          Function                                                   Cells (est.)
==================  ================  =========================================================  ============
``capelin_uoc``     top               wiring only                                                0
``uoc_fetch_in``    ``u_fetch_in``    fetch-block link, packet decode, line builder              600
``uoc_ftq``         ``u_ftq``         16 lines, allocate, lookup and delivery pointers           2,600
``uoc_config``      ``u_config``      way enables and threshold H                                100
``uoc_tag_array``   ``u_tag_array``   8 tag wrappers, 512 valid flops, compare, hit-way encode   2,000
``uoc_plru``        ``u_plru``        64 trees of 7 bits, victim select                          2,200
``uoc_data_array``  ``u_data_array``  6 data wrappers, address and write-data fan-out            500
``uoc_deliver``     ``u_deliver``     modes, order, queue space                                  600
``uoc_miss``        ``u_miss``        miss request, outstanding-line FIFO                        300
``uoc_dec_in``      ``u_dec_in``      decoder input register                                     300
``uoc_fill``        ``u_fill``        two-entry fill buffer, victim mask, fill write             2,900
``uoc_uop_queue``   ``u_uop_queue``   queue storage, 6-wide write and read crossbars             11,900
``uoc_rename_out``  ``u_rename_out``  rename output register, credit counter                     450
``uoc_flush``       ``u_flush``       reset and flush retiming                                   100
``uoc_tag_ram``     ``u_ram``         wrapper of ``fakeram7_64x28``                              2
``uoc_data_ram``    ``u_ram``         wrapper of ``fakeram_256x128``                             2
``uoc_clock_gate``  ``u_icg``         wrapper of ``ICGx1_ASAP7_75t_L``                           1
==================  ================  =========================================================  ============

The tag macros sit in generate blocks ``g_way[w]`` (w = 0 to 7) and the data
macros in ``g_macro[m]`` (m = k + 3b), each as ``u_ram/u_macro``. The floorplan
finds them by master name and these instance names.

3.2 Pipeline
------------

Cycle k lies between clock edge k and edge k+1, and a port transfer in cycle k
is sampled at edge k+1. A hit moves through the stages in the following table,
for a fetch block transferred in cycle -1 and sampled at edge 0.

=====  =====  ==================================================================  ================================
Stage  Cycle  Work                                                                Result at
=====  =====  ==================================================================  ================================
A      -1     fetch block on the link, line builder                               edge 0, line in the FTQ
L1     0      lookup pointer selects a line, set index to the eight tag macros    edge 1, macros take the address
L2     1      tag read, 26-bit compare in eight ways, hit-way encode, mode        edge 2, result in the FTQ entry
D3     2      order and space checks, then the data read of the three macros      edge 3, macros take the address
              of the hit bank, or the miss request                                (or ``mr_valid`` high)
Q4     3      384 bits from the macros, bank select, write crossbar               edge 4, ops in the queue
R5     4      read crossbar, credit check                                         edge 5, rename output register
Out    5      ``rn_valid`` high                                                   edge 6, rename samples
=====  =====  ==================================================================  ================================

Latency is counted in clock edges, from the edge that samples the accepted
transfer (edge 0) to the edge at which rename first samples the ops. A hit
from a block of six or more instructions takes 6 edges. A block of fewer than
six instructions from an idle block takes 7, because its partial line holds
the block's first instruction, leaves the line builder in cycle 0 whatever
follows on the link, and is written into the FTQ at edge 1. The limit is 7,
so the margin is one edge for long blocks and none for short ones.

Decoder ops are sampled into ``uoc_dec_in`` at edge 0, written into the queue
at edge 1 and loaded into the output register at edge 2, so rename samples
them at edge 3 against the limit of 4. Both figures assume credits and nothing
older ahead in the queue. The macros' outputs are written straight into the
queue with no line register, which keeps Q4 to one cycle.

A line that goes to the decoder raises ``mr_valid`` at the edge that ends D3,
so a miss request is high in cycle 3 at the earliest. The decoder returns its
first beat in the cycle after acceptance at the earliest.

4 Control rules
===============

4.1 Lookup
----------

The lookup pointer looks up one line per cycle while the tag macros are free,
that is, not in a fill's tag-read or write cycle. The result (hit, way and
source) is stored in the line's FTQ entry. The hit rule is given in section
2.2.

4.2 Modes and hysteresis
------------------------

The block is in deliver mode or fill mode. The mode and a 4-bit hit count are
updated at each lookup result, in lookup order, and the mode at a line's
lookup fixes its source. H is the threshold in the configuration register in
the line's L1 cycle (section 4.11). The rule is given in the following table.

=======  ==============  =========  ==========================================================
Mode     Lookup result   Source     Next mode and count
=======  ==============  =========  ==========================================================
deliver  hit             cache      deliver, count 0
deliver  miss, H > 0     decoder    fill, count 0
deliver  miss, H = 0     decoder    deliver, count 0
fill     hit             decoder    count + 1, and deliver for the next lookup if the new count is H or more
fill     miss            decoder    fill, count 0
=======  ==============  =========  ==========================================================

Reset, a redirect flush and a code-write flush set deliver mode and count 0.
A configuration packet changes neither the mode nor the count. After H is
lowered below the current count, the next hit in fill mode returns the block to
deliver mode, so the count never passes 15.
With H = 0 the block never enters fill mode.

4.3 Order
---------

Lines reach rename in FTQ order. Two rules keep the paths in order:

* The first decoder line after cache lines raises its miss request only when
  every earlier cache line has been written into the queue. The request can
  be decided while the last cache line is in Q4, because ``mr_valid`` then
  rises at the edge that writes that line.
* The first cache line after decoder lines issues its data read only when
  every earlier decoder line has fully returned (its ``dec_last`` beat written
  into the queue) and the fill buffer is empty.

After a reset or a redirect flush, the first cache line is treated as the
first after decoder lines. This matters after a redirect, when complete fill
entries are still being written. A code-write flush needs no such rule,
because every line misses until a line requested after the flush is filled.
As a result a data read and a fill write never meet on a macro, and a cache
line and a decoder beat never write the queue in the same cycle.

4.4 Queue space
---------------

Decoder returns cannot be stalled, so space in the queue is reserved before a
line is requested. The checks use these quantities:

* held, the ops in the queue at the start of the cycle,
* departures, the ops loaded into the output register in this cycle,
* M, the op count of the line whose data read issued in the previous cycle,
* R, the op counts of raised miss requests less the decoder ops of those
  requests already written into the queue (ops still in the decoder or in
  ``uoc_dec_in``),
* n, the op count of the new line.

A miss request is raised only when R + held + M + n is at most ``UOQ_DEPTH``.
A data read is issued only when (held - departures) + M + R + n is at most
``UOQ_DEPTH``. R in the data-read check keeps a cache line from taking the
entries that decoder ops already on their way will need. ``uoc_deliver``
keeps held + M + R as one registered count, which each issued line raises by
its op count and departures lower, and takes departures from a registered
copy of the rename lanes.

In the hit stream, held and departures are both 6, M is 6 and R is 0, so the
check needs 12 entries and six ops per cycle hold at every depth from 16 to
32. The data path takes one line per cycle, so six ops per cycle need six-op
lines, which line joining gives for straight-line code.

4.5 FTQ and outstanding lines
-----------------------------

An FTQ entry is freed when its data read issues or when its miss request is
accepted. Accepted requests wait in an 8-entry outstanding-line FIFO that
holds the start PC, the op count and the fill-entry tag. A request is raised
only while the FIFO entries and the raised request number fewer than eight,
so at most eight requests are raised or outstanding. A pop in the same cycle
is not counted. Decoder beats belong to the oldest outstanding line, and its
``dec_last`` beat pops it at the edge that writes that beat into the queue.

A raised request stays on the port, unchanged, until it is accepted. Only a
redirect flush or reset withdraws it. A line is committed to the decoder path
as soon as its request is raised. The next request can be raised in the cycle
in which the current one is accepted, so ``mr_valid`` can stay high and
transfer a request in every cycle.

4.6 Fill and victim
-------------------

A fill entry is allocated when a miss request is raised for a line that missed
at lookup and matches neither fill entry (start PC and count). With no free
entry the line is not built. Lines that hit but went to the decoder in fill
mode are not built.

A fill entry is complete when its ``dec_last`` beat has been written into it.
For a ``dec_last`` beat on the port in cycle c, the entry is complete at edge
c+2 and its tag-read cycle is c+2 at the earliest. Complete entries are
written oldest first, and two of them take four cycles back to back. Each is
written in two cycles, and the lookup stalls in both, also for a fill that is
then dropped:

1. Tag-read cycle. All eight tag macros are read at the line's set.
2. Write cycle. If the line is already valid in an enabled way of the set, the
   fill is dropped. Otherwise one tag macro and the three data macros of the
   victim's bank are written, the valid bit is set at the end of the cycle,
   and the PLRU tree of the set is updated.

The candidates are the ways that are enabled and not masked. A way is masked
when a cache-sourced lookup result for the same set still waits in the FTQ for
its data read, so a fill never overwrites a line that is about to be read. The
mask is registered in the tag-read cycle from the FTQ and from that cycle's
lookup compare, whose result reaches the FTQ only at the edge that starts the
write cycle. When the tag-read cycle is the registered cycle of a redirect
(cycle k+1), the mask is empty, because the FTQ is emptied at edge k+2. The
victim is the lowest-numbered invalid candidate, else the PLRU victim among
the candidates. With no candidate, nothing is written. The valid bits and the
enables of the tag-read cycle are used for the duplicate check and the
victim. The valid bit is set under the enables of the write cycle, so a way
disabled in between never becomes valid.

4.7 Replacement
---------------

Each set has a 7-bit pseudo-LRU tree, reset to zero. Node 0 is the root, and
node n has children 2n+1 and 2n+2, as the following table shows.

====  ============  ==================================
Node  Ways below    Bit set on an access to way w
====  ============  ==================================
0     0 to 7        ~w[2]
1     0 to 3        ~w[1], when w[2] = 0
2     4 to 7        ~w[1], when w[2] = 1
3     0, 1          ~w[0], when w[2:1] = 0
4     2, 3          ~w[0], when w[2:1] = 1
5     4, 5          ~w[0], when w[2:1] = 2
6     6, 7          ~w[0], when w[2:1] = 3
====  ============  ==================================

A bit of 0 sends the victim search to the lower-numbered half. An access sets
the three bits on the way's path to point away from it. The victim search
starts at node 0 and, at each node, takes the side the bit points to if that
side holds a candidate, else the other side. The tree is updated on every data
read issue (the hit way) and every fill write (the victim), also for a read
issued in the cycle of a redirect, whose ops are dropped. A dropped fill does
not update it. The two never happen in one cycle. ``uoc_plru`` applies each
update from registers at the second edge after the read-issue or write cycle.
A victim is chosen no earlier than two cycles after the cycle of the previous
update, so the delay is never visible. For example, with a tree of zero and
every way a candidate the victim is way 0. After an access to way 0 the tree
is 0001011 (nodes 0, 1 and 3 set) and the victim is way 4.

4.8 Rename credits
------------------

Rename's input buffer holds 24 ops, and the credit counter resets to 24. Each
cycle the output register loads min(6, credits, held) ops, oldest first,
packed into lanes from 0, and one credit is spent per op. ``rn_credit``
returns 0 to 6 credits per cycle. The credit loop is four cycles: ops loaded
at edge n are sampled by rename at n+1 and freed at n+2, and the credit
returned then is sampled here at n+3 and spent at n+4. Six ops in each of four
cycles need 24 credits, so the counter has no margin for a slower rename.

4.9 Redirect flush
------------------

Every transfer on every link in the cycle in which ``flush_redirect`` is high
(cycle k) belongs to the old path and is dropped by its receiver. The raw port
clears the next state of ``fb_ready``, ``mr_valid`` and ``rn_valid`` and
blocks the outstanding-FIFO push at edge k+1. The registered flush then
empties, at edge k+2, the FTQ, the partial line, every lookup, the data
pipeline, the queue, the reservations and the outstanding FIFO. Fill entries
still waiting for ops are cancelled, and complete ones are still written. The
credit counter returns to 24. A configuration packet accepted in cycle k is
still applied.

The decoder and rename receive the same flush. The decoder returns no op of a
request accepted up to cycle k, and rename empties its buffer and returns no
credit for ops received up to cycle k.

4.10 Code-write flush
---------------------

``flush_code`` high in cycle k is sampled at edge k+1 and acts in cycle k+1.
In that cycle no data read issues and no miss request is raised. Every valid
bit is cleared at edge k+2, with priority over a fill's valid set at that
edge. Both fill entries are cancelled in every stage, their tag-read and write
cycles included, and every outstanding line stops being built.

A line is committed when its data read has issued or its miss request has been
raised. Lines committed by edge k+1 finish on their path and are not built.
Their lookup results and queue reservations are kept, and a raised request is
not withdrawn. Every other lookup result, in the FTQ or in flight, is
discarded, and those lines are looked up again from cycle k+2. No line is
delivered twice and none is lost. The partial line is kept. The mode returns
to deliver.

4.11 Configuration
------------------

A configuration packet takes no FTQ entry and leaves the line builder as it
is. The register loads at the edge that samples the packet (edge k+1 for a
packet in cycle k), also when a redirect is in cycle k. A lookup uses the
enables and H of its L1 cycle, so lookups issued in cycle k+1 or later (L2 in
cycle k+2 or later) use the new values, and the lookup compared in cycle k+1
still uses the old ones. It holds the way enables
(reset value 0xFF) and H (reset value 2). The valid bits of the ways that it
disables are cleared at edge k+2, with priority over a fill's valid set at
that edge, so a way that is enabled again never holds a second copy of a line.

4.12 Reset
----------

``rst_n`` is synchronous and active low, and ``uoc_flush`` retimes it once.
The raw port clears the next state of ``fb_ready``, ``mr_valid`` and
``rn_valid``, so no port offers or accepts a transfer while the logic behind
it is in reset. A transfer in the first cycle of reset is dropped by both
sides. Decoder beats and credits are ignored during reset. Reset leaves the
credit counter at 24, the mode at deliver with count 0, the enables at 0xFF,
H at 2, every valid bit and PLRU bit at zero, and the FTQ, partial line,
queue, FIFO and fill buffer empty.

A reset of this block alone acts on rename like a redirect flush. Rename
empties its input buffer and returns no credit for ops received up to and
including the last cycle of reset, so the counter and rename's buffer agree
when reset ends. The decoder drops every request across a reset.

5 Protocol models
=================

The control rules are checked in two Murphi models, run with rumur by
``make model`` outside CI, at the smallest size at which requests collide.

* ``model/murphi/uoc_message.m`` covers the FTQ, the two paths, the decoder
  link, both flushes and reset at message level. An unexpected message in any
  state is an error.
* ``model/murphi/uoc_pipeline.m`` covers L1 to Q4 cycle by cycle, with the
  valid bits, the fill buffer, the victim mask and the queue space counters,
  and a 16-entry queue.

The properties are delivery in order without a lost or repeated op, one copy
of a line in a set, no old code valid after a code write, reservations that
match the raised and outstanding ops, conserved credits, a queue within its
depth, no macro read and written in one cycle, and progress. Each
counterexample becomes a testbench case.

Progress is checked with a liveness property of rumur, which is met when a
state that satisfies it can be reached from every state that the run visits.
In the pipeline model it states that some choice of inputs, with no further
flush, brings every line in the FTQ, in flight and outstanding into the
queue, drains the queue and leaves the fill buffer idle. The flushes can stop for good in this pass only, because a
redirect would otherwise empty the paths and satisfy the property for a stuck
line. The liveness pass did not end within the limit at three keys (5,717,576
states in 151 s, then about 4,000 states proved per second), so ``make model``
runs the pipeline model twice: at three keys for the invariants and at two
keys for progress. With two keys both lines fit in the set, so the progress
pass never reaches a fill into a full set or the PLRU choice.

The sizes and results are given in the following table. The figures are from
one run of ``make model`` with rumur 2025.02.02 on four threads, which took
5 min 18 s in all. Each model file ends with a list of what it leaves out.

==========================  ==================================================  =========  =====
Model                       Size                                                States     Time
==========================  ==================================================  =========  =====
``uoc_message.m``           one set of 2 ways, 3 line keys, 2 FTQ lines, 2      3,342,408  146 s
                            fill entries, 2 outstanding lines, 3-op queue,
                            1 credit, H = 1, with the progress check
``uoc_pipeline.m``          one set of 2 ways, 3 keys, 2 FTQ lines, 16-entry    2,858,943  96 s
                            queue, six-op lines, four-op beats, H = 1
``uoc_pipeline.m``,         as above with 2 keys, and flushes that can stop     476,408    59 s
progress pass
==========================  ==================================================  =========  =====

Neither model covers the line builder, configuration packets or the PLRU
order, and the pipeline model has no reset. No run found a fault in the rules
above, and the progress pass found no state from which a line cannot reach
the queue. The property was seen to fail once, on a copy of the model in
which a fill entry is not freed after its write cycle. That copy keeps the
fill buffer busy, so no cache line after a decoder line is ever read, and
rumur reports the property violated after 189,890 states. Three
counterexamples showed timing that the rules must pin down, and each is now
a case in the testbench (runs ``queue``, ``fill`` and ``commit``):

* Both space checks read the held count and the reserved count as registered
  at the same edge. Read at different edges, a last decoder beat can be
  counted in neither and three lines can overfill a 16-entry queue.
* The victim of a fill is chosen with a mask that includes the lookup result
  written at the end of the fill's tag-read cycle, because a result written
  one cycle late would otherwise leave its way open to the fill.
* A miss request is not raised in the cycle in which an earlier cache line's
  data read issues, nor while that line is in Q4, unless the line's ops are
  counted in the space check.

The models also fixed the following rules. A complete fill entry takes the
tag macros ahead of the lookup. At a code-write flush the fill tag is cleared
in the request register and in every outstanding-line entry, including one
pushed at the edge of the flush. The decoder decodes a request at its
acceptance, so a request accepted before the flush cycle may carry old code.
A second request may be raised in the cycle after the first is accepted.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle 1.6 times as wide as it is high, sized for 48%
utilization at the floorplan. Utilization counts every flop at its scan-flop
area (``SDFHx1`` is 0.3645 um2 against 0.2916 for ``DFFHQNx1``), the tap cells
and the macros, over the core. Repair, hold buffers and the clock tree add to
it afterwards.

The macro area is fixed by the kit's abstracts:

* eight tag macros of 14.630 x 6.000 um, 702.2 um2,
* six data macros of 16.720 x 84.000 um, 8,426.9 um2,
* 9,129.1 um2 in all.

The core area is (A_cells + 9,129.1) / (0.48 - d), where d is the tap density
of a trial outline without macros. The core is set 2.16 um in from the
outline on every side, a whole number of rows, sites and M4 and M5 tracks, so
an outline of height h and width 1.6h satisfies (1.6h - 4.32)(h - 4.32) = core
area. The core is then rounded to the row (0.270 um) and site (0.054 um) grid.
The floorplan script computes all of this from the netlist at every run.

The plan's estimate and the built figures are compared in the following
table. The built column is printed by the floorplan stage of the committed
flow on the synthesized netlist of synth-2 (46,008 cells, 5,881 flops,
``UOQ_DEPTH`` 32). make-3 built the same floorplan database.

=========================  ==================  ======================
Figure                     Plan estimate       Built (make-3)
=========================  ==================  ======================
Cell area, scan-replaced   7,000 um2           6,381.8 um2
Trial tap density          not estimated       0.31%
Taps and end caps          not estimated       150.8 um2
Core area                  33,600 um2          32,516.3 um2
Outline (w x h)            237 x 148 um        233.712 x 146.070 um
Core (w x h)               233 x 144 um        229.392 x 141.750 um
Utilization                48%                 48.17%
Bumps (VDD, VSS)           15 (8, 7)           15 (8, 7)
=========================  ==================  ======================

The outline was fixed at RTL freeze. The rows kept in the data and compare
channels (section 6.2) added taps after that without changing the outline,
because the outline is set from the trial density. Before the closure flow
kept those rows, the taps took 86.2 um2 and utilization was 47.97%
(signoff-1). On eco-4's final database the cells and macros take 16,230 um2,
49.9% of the core (signoff-8).

6.2 Regions
-----------

Data flows from west to east. The rename ports are on the east edge and every
other port is on the west edge. The regions of the built floorplan are listed
in the following table, in outline coordinates (x from the west edge, y from
the south edge). The core runs from 2.16 to 231.55 um in x and from 2.16 to
143.91 um in y.

=====================  ================================  ======================================================
Region                 Place (um)                        Contents
=====================  ================================  ======================================================
Tag cluster            x 20.24 to 59.56, y 35.95 to      two columns of four tag macros at a 10.032 um pitch,
                       72.05                             ways 0 to 3 in the west column (MY) and ways 4 to 7 in
                                                         the east column (R0), facing the compare channel
Compare channel        x 34.87 to 44.93, y 35.95 to      tag compare of every way (inclusive region at
                       72.05                             legalization)
Data macro row         x 59.56 to 196.43, y 2.16 to      three pairs, D(k) mirrored (MY, pins east), a 12 um
                       86.16                             channel, D(k+3) unmirrored (R0, pins west)
West logic             x 2.16 to 59.56, outside the      line builder, FTQ, configuration, PLRU, valid bits,
                       tag cluster                       miss and delivery control, decoder input register
Band over the macros   x 59.56 to 196.43, y 88.16 to     bank select at each channel mouth, fill buffer (west
                       143.91                            part), queue storage and write crossbar
East strip             x 196.43 to 231.55 (35.12 wide)   read crossbar, rename output register, credit counter
=====================  ================================  ======================================================

The data pairs lie at x 59.62, 105.27 and 150.92 um (D0, D1, D2) with their
channels at x 76.34, 121.99 and 167.64 um. The pin-less backs of the pairs
abut each other and the east tag column, so no rows are left between them.
The floorplan script stops when the east strip would be narrower than 16 um.

The tag cluster lies 18 um in from the west core edge, between the VDD bump at
(25, 25) and the VSS bump at (25, 75), with its centre 4 um north of their
midpoint. The M9 lattice gives VSS one strap to VDD's two in that column, and
the offset balances the two rails' drop (drop run 6).

Each data pair's channel carries both banks' pins for ops 2k and 2k+1, so the
bank select and the write-data fan-out sit at the channel mouth. The data
macros' pins are on the M4 side that faces the channel and span 0 to 84 um of
its height. The tag macros share their address, and all 224 read bits converge
on the compare channel. Macros keep 2 um halos.

Soft blockages keep global placement out of every data channel over its whole
height and 6 um above the macro row (y 2.16 to 94.16 um), and out of 6 um at
each end of the compare channel. The data channels and the compare channel
still hold rows between the halos (8 and 6 um wide), each with a tap at both
ends, so the legalizer can put the repeaters of the nets to the lower macro
pins there. The compare of each way, which is the first three logic levels
behind the tag macros' read ports (281 cells), is moved into the compare
channel's rows and held there by an inclusive region during legalization.
Global placement does not see that region, because the placer diverged with
it (place-7). The other logic is placed without fences, so the contents column
gives the data flow's intent and not a constraint. Legalization keeps one free
site on each side of every cell, because droute-6 without that padding ended
its first pass with 41,093 violations against 22,620 for droute-7 with it.

6.3 Pins
--------

Every signal pin is a 0.192 x 0.024 um shape on M4 at the outline, spread
evenly within its group. The groups are given in the following table.

=====  =======================================================  =====  ==================
Edge   Ports                                                    Pins   Span in y (um)
=====  =======================================================  =====  ==================
West   ``clk``, ``rst_n``, ``fb_*`` (66), ``mr_*`` (51)         119    23.95 to 84.14
West   ``dec_*`` (261)                                          261    90.14 to 133.92
West   ``flush_*`` (2), ``scan_*`` (33)                         35     135.89 to 142.90
East   ``rn_op[191:0]``, ``rn_credit`` (3), ``rn_valid`` (6),    393    3.17 to 142.90
       ``rn_op[383:192]``
=====  =======================================================  =====  ==================

The west edge holds 415 signal pins and the east edge 393. The fetch-block
and miss-request pins sit beside the FTQ and the tag cluster. The decoder bus
enters level with the band above the data row, which carries it east to the
queue and the fill buffer. The rename valid and credit pins sit at mid-edge
(y 71.62 to 74.45 um) among the op lanes, so that their port registers join
the same clock-tree leaves as the op registers. At the bottom of the edge,
beside the data macros, they were clocked up to 110 ps late (cts-1). The west
pins span about 2,480 M4 tracks at the 0.048 um pitch, so they take about one
track in six.

6.4 Spare cells
---------------

Spare cells let a late logic fix be made by changing metal only (release
1.1). They stand in groups that ``flow/scripts/spares.tcl`` places and fixes
(placement status FIRM) before global placement, so that timing-driven
placement and legalization build around them. The mix of one group follows
the synthesized cell counts of the control units, in which AO21, NAND2, AND2,
OA21, INV and AOI21 lead, and adds a buffer and two flops for a fix that needs
a register. A group holds the cells given in the following table, all of the
LVT flavour.

==========  ============  =====  ==========================================
Function    Master        Cells  Use
==========  ============  =====  ==========================================
nand2       ``NAND2x1``   2      two-input gates
nor2        ``NOR2x1``    2
and2        ``AND2x2``    1
xnor2       ``XNOR2x2``   1      compare and parity
inv         ``INVx1``     2      inversion, or a delay as a pair
ao21        ``AO21x1``    1      and-or and or-and gates
oa21        ``OA21x2``    1
aoi21       ``AOI21x1``   1
oai21       ``OAI21x1``   1
buf         ``BUFx2``     1      repeater
dff         ``DFFHQNx1``  2      register, not a scan flop
tielo       ``TIELOx1``   1      ties every spare input
tiehi       ``TIEHIx1``   1      a constant one for a fix, output open
==========  ============  =====  ==========================================

Every input of a group's gates and the D pin of its flops are on the group's
tie net (``spare_gNN_lo``), and every spare output is open. A fix cuts an
input from the tie net and joins it to its new net, which is a change of metal
and vias only. The gates and ties are marked dont-touch, so that repair leaves
them as they are. The spare flops are plain ``DFFHQNx1`` cells in no scan
chain. A group takes two adjacent rows over about 4.6 um, with two free sites
between cells and at both ends for the legalizer's padding.

The 49 groups stand on an even grid in each standard-cell region, finer where
a late control fix is likeliest, as given in the following table. The west
logic holds the FTQ and the miss, flush and delivery control, and the east
strip holds the rename output and the read crossbar. A grid point over a macro or its halo is dropped.

=======================  ======  =================================
Region                   Groups  Grid
=======================  ======  =================================
West logic               17      3 x 7 points, 19.1 x 20.3 um
Compare channel          2       at 30% and 70% of its height
Band over the data row   10      5 x 2 points, 27.4 x 27.9 um
Data channels            6       two in each, at 25% and 70%
East strip               14      2 x 7 points, 17.6 x 20.3 um
=======================  ======  =================================

The CLK pin of every spare flop is on the core clock from the start, so the
tree builder takes the 98 spare flops as sinks like any other register and
each sits on a leaf net near it. A fix then joins only D and QN. The tree,
its balance and the clock checks of the released block already include them,
and an ECO changes no clock net. They add 98 of about 6,000 clock sinks
(1.6%), clocked every cycle, and their D is tied low, so they hold 0 after the
first edge. A clock pin tied low and joined to a leaf only in the ECO would
instead change that leaf's load and skew after sign-off.

The groups and their reach are reported by ``scripts/spare_report.py``
(``make spare-report``). The figures are given in section 11.

6.5 Decoupling cells
--------------------

Decoupling cells (``DECAPx1`` to ``DECAPx10``, LVT) are placed by
``flow/scripts/decap.py`` after global routing and its repairs and before
detailed routing, which then routes around them. Added after routing they can
break spacing to the wires. They go into the free sites beside the clock-tree
leaf buffers and the clock gates (within 1.0 and 0.5 um, in their own row and
the rows above and below), beside the queue's write and read crossbars (within
0.5 um, in their own row only, so that an ECO still finds free sites among
them) and in a 1 um band beyond the halo along each macro's pin edge. The
cells are fixed (FIRM), so that the ECO's legalizer works around them, and
the rest of the free area is filled with filler cells at the final stage.
Their count and area by region are written to
``build/flow/reports/decap.rpt`` and given in section 11.

7 Clocks and modes
==================

7.1 Modes
---------

There is one clock port. The chip's clock controller gives ``clk`` the core
clock in operation and the tester's 100 MHz shift clock during scan shift, so
the two are never present together and no crossing exists between them. The
modes are given in the following table.

=========  ============  ==========  ===============  =========================
Mode       SDC clock     Period      Case analysis    Uncertainty (setup, hold)
=========  ============  ==========  ===============  =========================
``func``   ``clk``       1.176 ns    ``scan_en`` 0    35 ps, 8 ps
``shift``  ``scan_clk``  10.0 ns     none             35 ps, 8 ps
=========  ============  ==========  ===============  =========================

Both modes are timed at SS (0.63 V, 100 C), TT and FF, with 5% OCV on cells
and nets. The macro Liberty models are typical-only, so their cell arcs take a
10% derate, and every figure that rests on them is an estimate. The external
delays are set against the mean clock arrival of the block's registers at
each corner, so they exclude the tree's insertion delay. Every register on a
port path must then lie within 5% of the period (58.8 ps) of that mean. In
shift mode every port has a 2.0 ns budget. The shift mode holds no port by
case analysis. The chip's test controller switches ``scan_en`` with the shift
clock running, a shift cycle ahead of the capture pulse, so its paths from the
port to every scan flop's SE pin and every clock gate's test enable are timed
at the shift clock, at SS and FF, within that budget (release 1.1; release
1.0 held ``scan_en`` at 1 in this mode and timed no transition of it). The
flow's own SDC leaves ``scan_en`` free, so that placement and repair also see
the shift paths and fix their hold, and times only its hold.

7.2 Clock tree
--------------

The clock is set at the clock-tree stage and its repair, and is not edited
after them.
The SRAM clock pins are first taken off the root net, and the builder then
works on the root net alone with ``BUFx8`` and ``BUFx12`` buffers. Every clock
gate is thereby a leaf of the tree and drives its registers directly (section
8). The two stages then do the following:

1. The trunk of the ungated registers is trimmed or extended until the mean
   clock arrival of the gated registers at SS lies within 8 ps of the
   ungated mean.
2. A leaf buffer more than 10 um from the centre of its flops is moved there.
3. Each SRAM gets a ``BUFx12`` of its own beside its clock pin, fed one level
   above the nearest leaf of the register tree. The early SRAM clock eases the
   50 ps hold at the SRAM inputs.
4. Sinks above 58 ps of clock slew at SS and more than 15 um from their
   driver get a ``BUFx4`` of their own. Port registers more than 48 ps late
   move one level up the tree, and those more than 48 ps early get ``BUFx2``
   delay stages. This step runs in the tree repair, before setup and hold
   repair.

The ECO on the routed database makes no clock edit. Its changed nets have no
parasitics in that session, and in make-3 its moves of eleven rename port
registers left them up to 80.1 ps from the mean and hold at -15.0 ps at FF.
The built tree is described in the following table.

=============================================  ==========  ==========  ==================
Figure                                         Built       Limit       Run
=============================================  ==========  ==========  ==================
Port registers from the flop mean, SS          50.9 ps     58.8 ps     signoff-8
Clock-pin slew, TT                             51.0 ps     60 ps       signoff-8
Flop skew, SS                                  91.0 ps     none        signoff-8
Gated minus ungated mean, SS / FF              +0.7 ps /   none        groute-10
                                               +0.4 ps
Clock gates (66 in the RTL)                    969         none        make-3, eco-4
Worst and 20th-worst gating check, SS          +11.4 ps,   0           eco-4 (flow
                                               +26.1 ps                extraction)
=============================================  ==========  ==========  ==================

8 Scan and clock gating
=======================

Every functional flop is a scan flop. The 98 spare flops of release 1.1
(section 6.4) are plain ``DFFHQNx1`` cells in no chain. ``SDFHx*`` has only
a QN output, so chains invert.
Every flop is on the rising edge, so no chain changes edge and no lock-up
latch is needed. The block has 5,881 flops (synth-2), against a pre-synthesis
estimate of about 5,600 at a queue of 24 entries. The 16 chains are stitched
after global placement. The flops are cut by height into 16 horizontal strips
of 367 or 368 flops (nine of 368), matched to the ``scan_in`` pins in order,
and each chain runs east along the lower half of its strip and back west
along the upper half, so both of its ends lie near its own ports. One pattern
shifts in 368 cycles, 3.68 us at 100 MHz. The shift simulation passed through
every chain of eco-4's final netlist (own-8).

Every register bank of 32 bits or more that is written under an enable sits
behind ``uoc_clock_gate`` (``ICGx1_ASAP7_75t_L`` in the RTL), whose test enable
is ``scan_en``. Placement spreads a bank along the bit lanes (a queue entry's
64 registers lie across about 135 x 95 um), so after placement each gate is
cloned once for every group of at most 16 of its registers within 40 um (half
perimeter). Each clone sits at its group's centre and drives the group
directly, an ``ICGx3`` for up to 6 registers and an ``ICGx5`` above. The
clones share the enable and the test enable, and equivalence proves them as
enables. The 66 gates of the RTL became 969 (make-3). Each enable now runs to
every clone of its gate, which costs the gating checks the wire that the gated
tree carried before.

Hold at FF is repaired with a 12 ps margin at the tree and at global route. A
scan hop at FF has about 28 ps of clock to output against 13 ps of hold time
and uncertainty, so a larger margin puts a buffer on nearly every hop. At
groute-10 the block had 4,205 hold buffers, with 1,611 scan inputs behind one.

The macro wrappers hold ``ce_in`` low while ``scan_en`` is high, so no macro
is read or written during shift. LVT is the main threshold. SLVT is used only
on paths that need it and stays at or below 25% of cells, which the project's
own script measures. The share was 0.9% of 55,095 cells in own-6, and the
check passed again in own-8.

9 Power grid and bumps
======================

9.1 Bumps
---------

Supply enters from bumps on a 50 um pitch, starting at (25, 25) um from the
outline's lower-left corner. A bump is VDD where its column and row indices
add to an even number, so (25, 25) is VDD, and VSS elsewhere. Each bump is a
16 x 16 um landing pad on M9, made of three 3.9 um M9 fingers, and must lie
inside the outline, so the number of columns is floor((w - 33) / 50) + 1 and
the number of rows floor((h - 33) / 50) + 1. With the outline at 1.6:1, five
columns and three rows hold for heights from 145.6 um to 176.9 um. The built
outline is 146.070 um high and 233.712 um wide, 0.71 um wider than the fifth
column needs, so the block has 15 bumps, eight VDD and seven VSS, listed in
the following table.

========  ===========  ===========  ===========  ===========  ===========
Row (y)   x 25         x 75         x 125        x 175        x 225
========  ===========  ===========  ===========  ===========  ===========
125       VDD          VSS          VDD          VSS          VDD
75        VSS          VDD          VSS          VDD          VSS
25        VDD          VSS          VDD          VSS          VDD
========  ===========  ===========  ===========  ===========  ===========

The pads are the block's only supply pins, and the sign-off IR run is fed
there and nowhere else. The pads of the column at x 225 um reach 1.4 um past
the core, so the M8 and M9 straps run out to the die edge.

9.2 Grid
--------

The grid is built down from the bumps. The rails alternate along every bump
row and column, so M9 and M8 carry interleaved straps of both nets. An M9
strap of one net stops 1.5 um short of every pad of the other net, and its
pieces are joined through M8. The straps are given in the following table.
Pitches are from one strap to the next strap of the same net.

=====  ==========  ==========  =========================================================
Layer  Width (um)  Pitch (um)  Placement
=====  ==========  ==========  =========================================================
M9     3.9         50          eight straps per 50 um: three fingers under each pad
                               column, at -6.05, 0 and +6.05 um from the bump centre,
                               and five between the columns, alternating nets
M8     2.0         6.25        16 straps per 50 um, alternating nets
M7     0.544       8.333       12 straps per 50 um, alternating nets
M6     0.288       5.4         pairs of VDD and VSS, 0.096 um apart
M5     0.12        5.4         pairs of VDD and VSS, 0.072 um apart
M1,    0.018       0.54        followpin rails on every row
M2
=====  ==========  ==========  =========================================================

The rails connect to M5 through a stacked via, and the macros take their
supply from M5 straps that cross their M4 pins. Over each tag macro a macro
grid adds M5 at a 1.8 um pitch and 0.16 um M6 at a 2.0 um pitch. The tag
cluster is the densest load (2.42 mW in each 88 um2 macro), and the denser
straps there spread its current over more V4 and V5 cuts (drop run 3). M8 and
M9 carry no signal.

Over the macro field the straps on M5 to M7 must leave at least 75% of the
tracks free, because the line buses and the write data run there. The
floorplan stage measures this and stops below the limit. The built grid
leaves the free tracks given in the following table (floorplan stage of
make-3).

=====  ==================  ====================
Layer  Over tag macros     Over data macros
=====  ==================  ====================
M5     80.3%               93.7%
M6     76.1%               85.4%
M7     86.9%               84.7%
=====  ==================  ====================

9.3 Power and drop limit
------------------------

The limit is 3% static drop per rail at 1.25 times the peak-workload power.
Static drop is linear in current, so the limit is 2.4% at the workload's own
power, which is about 15 mV at 0.63 V. The peak workload is a sustained hit
stream in which all eight tag macros and three data macros are read every
cycle and the queue is written and read six wide with random ops.

The requirement takes 4.0 mW for a data macro and 0.8 mW for a tag macro
accessed every cycle, 18.4 mW for the macros that the workload reads. The
kit's Liberty charges every macro 2.42 mW at 850 MHz whatever its clock enable
does (2 x 1.345 pJ per cycle and 0.13 mW of leakage). The sign-off therefore
adds 1.58 mW to each data macro, which brings all six to 4.0 mW, and nothing
to the tag macros, whose Liberty power is already above 0.8 mW. Macro power is
then 6 x 4.0 + 8 x 2.42 = 43.4 mW, and the drop figure is an upper bound. The
sign-off power check takes the logic's activity from the bench's workload run
over its sustained hit window only (the run's ``hit_window_start_ns`` and
``hit_window_end_ns``), in which every op bit is random.

The block is fed directly from its own bumps, so the whole 2.4% belongs to
this level. The grid was sized by drop runs against the whole 2.4%, without a
fixed split between layers. In drop run 4, with M8, M9 and V8 made ideal, the
drop fell from 1.50% to 0.70% on VDD and from 1.95% to 0.82% on VSS, so about
half of the drop at the tag cluster lies in the bump mesh. The results are
given in the following table. Every figure rests on the typical-only macro
models and is an estimate.

==============  ============================================  =========  =======  =======
Run             Database and activity                         Power      VDD      VSS
==============  ============================================  =========  =======  =======
drop run 10     closure flow's floorplan, toggle rate 0.2     65.36 mW   1.50%    1.68%
signoff-13      final database, hit window at TT              61.03 mW   1.53%    1.77%
signoff-13      final database, hit window at TT, x 1.00      61.03 mW   1.53%    1.77%
signoff-13      final database, hit window at TT, x 1.25      76.29 mW   1.91%    2.22%
==============  ============================================  =========  =======  =======

The first signoff-13 row is the sign-off ``ir`` check, and the two last rows
are ``make ir-scaled`` (OpenROAD's solver on the final database, fed at the
bump pads only, each instance's power from the sign-off power check), the
last step of ``make signoff``. It takes M8 and M9 at M7's sheet resistance
(0.401 ohm per square), as the sign-off check does, and its run at 1.00
reads the sign-off figures. At 1.25 times the power the drop is 1.91% and
2.22%, within the requirement's 3%.

Drop run 10 puts the worst VDD drop on tag way 3 and the worst VSS drop on tag
way 0, as signoff-13 does. The workload's power at SS is 58.47 mW
(signoff-13, ``make power-ss``), against 61.03 mW at TT.

10 Timing budgets
=================

10.1 Tag stage
--------------

The tag stage (L2) is the one-cycle path that the requirement fixes: tag read,
compare across eight ways and hit-way encode. Its budget at SS, derived
before layout, is shown in the following table in ps. The compare is 26 bits
wide, because the start slot and the op count are compared with the 20-bit
partial tag.

===============================================  ======
Item                                             ps
===============================================  ======
Period                                           1176
Setup uncertainty                                -35
OCV on the clock paths and flop setup            -55
Macro clock to output (218, with 10% derate)     -240
Wire and buffering into the compare channel      -40
26-bit compare with valid and enable             -150
Hit-way encode, mode, FTQ result write           -160
Slack (derivation)                               +496
===============================================  ======

The built path is shorter on slack than the derivation. At groute-10 (flow
SDC, global-route parasitics) the worst tag path into ``u_ftq`` had +279.3 ps,
and the worst of all 634 paths from a tag macro to a register had +47.4 ps.
Fencing the compare into its channel gained the worst tag path 29 to 79 ps
over make-2, while the path into ``u_ftq`` lost 27 ps.

The fill's write cycle repeats the macro read and the compare and adds the
victim select and the write enables of four macros. The following table
gives its derivation.

===============================================  ======
Item                                             ps
===============================================  ======
Period, uncertainty, OCV and setup               1086
Macro clock to output and wire                   -280
Duplicate compare                                -150
Victim select with mask                          -120
Write address and enables to four macros         -105
Macro setup                                      -50
Slack (derivation)                               +381
===============================================  ======

No run reported the write-cycle paths on their own. They are bounded only by
the block's worst setup slack at sign-off, +10.1 ps (signoff-8).

10.2 Line path
--------------

The line path (Q4) is wire-bound. Its 384 bits leave the channels at the
macro row's upper edge and reach every queue entry in the band, up to about
185 um away. At about 0.7 ps/um of repeated wire that is near 130 ps. The
following table gives the derivation before layout.

===============================================  ======
Item                                             ps
===============================================  ======
Period, uncertainty, OCV and setup               1086
Macro clock to output (with 10% derate)          -240
Channel wire to the mouth (up to 84 um)          -60
Bank select                                      -40
Wire across the band (up to 185 um)              -130
Write crossbar and entry enable                  -150
Slack (derivation)                               +466
===============================================  ======

The derivation did not hold. The placed line write of place-3 (data array to
queue, 1,634 endpoints) had +13.1 ps with ideal clocks, after repair to a
zero margin. Note that synthesis maps for the period and recovers area where
slack is left, so a placed slack does not show how much of the derivation
the path could have kept.

The placed slow-corner timing must come within 5% of the period before
routing is tried. place-3 met that with +6.7 ps, and place-11 of the
committed flow with +3.3 ps.

10.3 Port budgets
-----------------

The external delays of the ports are the specification's limits, taken from
the mean clock arrival of the block's registers (section 7.1). What they leave
inside the block is listed in the following table, before the 35 ps of setup
uncertainty and about 55 ps of OCV and setup.

=======================  ==========================  ========  ======  ===========================================
Interface                Ports                       External  Inside  First logic inside
=======================  ==========================  ========  ======  ===========================================
Fetch block, input       ``fb_valid``, ``fb_data``   530 ps    646 ps  line builder, FTQ write, ``fb_ready`` next
Fetch block, output      ``fb_ready``                530 ps    646 ps  port register
Miss request, output     ``mr_valid``, ``mr_pc``,    530 ps    646 ps  port register
                         ``mr_count``
Miss request, input      ``mr_ready``                530 ps    646 ps  request hold, FIFO push, FTQ free
Decoder                  ``dec_*``                   590 ps    586 ps  ``uoc_dec_in`` register
Flush                    ``flush_redirect``          640 ps    536 ps  handshake next state
Flush                    ``flush_code``              640 ps    536 ps  register
Reset                    ``rst_n``                   530 ps    646 ps  handshake next state, retiming register
Rename, output           ``rn_valid``, ``rn_op``     470 ps    706 ps  port register
Rename, input            ``rn_credit``               470 ps    706 ps  credit counter
Scan                     ``scan_in``, ``scan_out``   530 ps    646 ps  first and last flop of each chain
=======================  ==========================  ========  ======  ===========================================

Every output leaves from a register through a port buffer. The drivers are
``BUFx4_ASAP7_75t_L`` and the loads 10 fF. The raw ``flush_redirect`` gates
only the handshake registers, so that it stays off the queue pointers and the
space checks, and before layout it was taken as the longest input path. The
built block's worst setup path is a port path of another kind: in signoff-8
it runs from ``mr_ready`` through ``u_miss`` and ``u_deliver`` to a register
of ``u_ftq``, at +10.1 ps.

The minimum input delay is zero, so hold at FF on the input registers depends
on the clock tree's insertion delay, and hold buffers stand on the input
paths (one behind ``mr_ready`` in that same path). Their number on port paths
was not counted. The worst hold path at FF in signoff-8 runs from
``dec_op[176]`` to ``u_dec_in/beat_op[176]``, at +5.1 ps.

11 Sizes and margins
====================

The main sizes and their margins are given in the following table, with the
planned value, its derivation and the built value. Figures that rest on the
typical-only macro models are estimates.

======================  ==============  ===================================  ===================  ===================
Size                    Planned         Derivation                           Built                Margin as built
======================  ==============  ===================================  ===================  ===================
Hit latency             6 or 7 edges    section 3.2                          7 (signoff-13)       0 edges
Pass-through latency    3 edges         section 3.2                          3 (signoff-13)       1 edge
Hit ops per cycle       6               section 4.4                          6 (signoff-13)       none
Queue depth             16 to 32        hit stream needs 12 entries (4.4)    32                   20 entries
Rename credits          24              6 ops x 4-cycle loop (4.8)           24                   none
FTQ                     16 lines        3 cycles per line, 3 held free       16                   10 lines
                                        (2.1)
Tag stage slack         +496 ps         section 10.1                         +279.3 ps            the slack, estimate
                                                                             (groute-10)
Line path slack         +466 ps         section 10.2                         +13.1 ps (place-3)   the slack, estimate
Bumps                   15              section 9.1                          15                   0.71 um of width
Macro power for IR      43.4 mW         section 9.3                          43.4 mW              bound, 2.4 x
                                                                                                  18.4 mW
Drop limit              2.4%            3% / 1.25                            1.77% (signoff-13)   0.63 point
Utilization             48%             section 6.1                          48.17% (make-3)      none
Cells                   about 25,000    section 3.1                          46,006 (signoff-13), limit 100,000
                                                                             49,502 placed
======================  ==============  ===================================  ===================  ===================

The layout is closed with margins of its own on the sign-off reading of the
final database: setup at SS at least +10 ps, hold at FF at least +5 ps and
the worst signal slew at SS at most 300 ps (the limit is 320 ps). They cover
the step from one route of a netlist to another, which moved setup by 6 ps
and slew by 18 ps between two routes of the same netlist (signoff-5 and
signoff-6), and they ease no limit of the specification. The flow aims at
them with a 25 ps setup margin and a 270 ps slew aim at global route, and a
5 ps setup margin and a 288 ps slew aim in the ECO. The database of release
1.0 and that of the hit-latency repair read as the following table shows.

==================================  ============  ==========  ==========  ===========
Figure                              Margin        Limit       signoff-8   signoff-13
==================================  ============  ==========  ==========  ===========
Setup at SS, func                   +10 ps        0           +10.1 ps    +23.0 ps
Hold at FF, func                    +5 ps         0           +5.1 ps     +5.0 ps
Worst signal slew at SS             300 ps        320 ps      285.9 ps    270.5 ps
Port registers from the flop mean   none          58.8 ps     50.9 ps     42.5 ps
==================================  ============  ==========  ==========  ===========

In signoff-13 hold at FF (+4.96 ps) misses its margin by 0.04 ps, on a scan
path inside ``u_ftq``.

12 Verification
===============

The self-checking testbench is written from this specification and the
interface specification by an engineer who did not write the RTL. Its decoder
model makes each op as a 64-bit hash of the PC, a code version and the
serial number of the decoder return, so every op bit is random, a stale line
after a code-write flush shows as a wrong op, and an op read from the cache
can be told from one that passes through. Only the bench's map of the ops
that the model made gives an op's PC and version. Its
rename model has exactly the four-cycle credit loop. Its runs are listed in
the following table.

=========================  ===================================================================
Run                        Purpose
=========================  ===================================================================
``+test=workload``         sustained hit stream of blocks of eight sequential instructions, ``FIGURE hit_ops_per_cycle``
``+test=latency``          ``FIGURE hit_latency_cycles`` and ``FIGURE passthrough_latency_cycles``
``+test=redirect``         redirect in every stage, hit, miss and mixed paths, credit audit
``+test=code``             code-write flush alone and with a redirect at every offset
``+test=reset``            reset alone in mid-traffic, one-cycle and long pulses, full rename buffer
``+test=fill``             victim mask, fill write against the first data read, one set against a model, valid-bit clears of every set and of every way of set 0
``+test=config``           disable, refill and re-enable ways, packet in a redirect cycle, H counts
``+test=queue``            queue space with rename stalled, paced from one to six credits a cycle, and decoder ops in flight
``+test=alias``            lines whose PCs differ only in bits 47:31
``+test=commit``           code-write flush while a raised request waits for ``mr_ready``
``+test=random`` (two)     flushes, resets, configuration and stalls mixed, two seeds
=========================  ===================================================================

The project's own scripts cover the scan shift through every chain, a
four-state simulation after reset, utilization, the SLVT share, the outline
and pin sides, and the bump plan. The workload run is repeated at
``UOQ_DEPTH`` 16 and 32 by the project's own script, because the sign-off
testbench runs at the synthesized depth only.

In every measured hit window the scoreboard counts rename's credits at the
ports and requires each cycle to carry min(6, credits available) ops.

After a code-write flush in cycle k the scoreboard requires the new code for
every op that meets one of the following conditions. Any other op may carry
the old code, as the op of a committed line may.

* Its fetch block was accepted in cycle k-2 or later.
* More than ``UOQ_DEPTH`` + 6 ops were owed to rename ahead of it at the
  flush, which is more than a full queue and the rename output register hold.
* An op of a newer code version has already reached rename, because versions
  never fall along the op stream.
* It was read from the cache behind a decoder op that was taken after cycle
  k, because a cache line is read only after every earlier decoder line has
  returned.

The sign-off ``faults`` check plants each deliberate RTL fault of
``tests/faults`` in a copy of the project, and the named run must then fail.
The faults are listed in the following table.

===========================  ======================================================  ==========
Fault                        Broken rule                                             Run
===========================  ======================================================  ==========
``late_lookup_result``       the victim mask leaves out the lookup result written    ``fill``
                             at the edge that ends the fill's tag-read cycle
``victim_mask``              the fill victim is taken from every enabled way         ``fill``
``request_withdrawn``        a code-write flush withdraws a raised miss request      ``commit``
``committed_line_built``     a committed line keeps its fill tag and is built        ``commit``
``stale_head_result``        a code-write flush keeps the older cache-hit result     ``code``
                             of the line at the delivery head
``flush_keeps_way``          a code-write flush leaves the valid bits of way 7 set   ``fill``
===========================  ======================================================  ==========

The bench as it stood before the last two faults were written passed with
each of them. Its only general rule was the first condition above, and no
case filled a set to eight ways before a flush. ``stale_head_result`` now
fails by the last condition, and ``flush_keeps_way`` by the stale op and the
hit of the eighth line of set 0 after the flush.

13 RTL freeze
=============

The RTL was frozen at commit ``f2ef54c``, from which release 1.0 was
built. It was changed once since, at commit ``5111276``, in the line
builder of ``uoc_fetch_in`` (section 2.1), because a short block's line
waited behind a following packet and broke the hit latency. That change was
laid out and signed off in a new run of the whole flow (signoff-13,
release-6) rather than as an ECO. Every other file of ``rtl/`` and the
parameters of ``design.json`` are unchanged from ``f2ef54c``. A later
change to the RTL needs a reason from a report, a review finding or a
failing test. The die outline is 233.712 x 146.070 um (core 229.392 x
141.750 um, aspect 1.60:1).
