=====================================
Capelin-UOC Interface Specification
=====================================

1 Ports
=======

Capelin-UOC connects to the branch predictor, the decoder and the flush logic
on its west edge and to rename on its east edge. Its ports are listed in the
following table. The budget is the external input or output delay in
functional mode, taken from the mean clock arrival of the block's registers,
and every port has 2.0 ns in shift mode. Every register on a port path lies
within 58.8 ps (5% of the period) of that mean. Every output is driven from a
register through a port buffer. ``scan_out`` is tied low in the RTL and is
driven by the last flop of its chain once the chains are stitched.

====================  ===  =====  ====  ======  ==========================================================
Name                  Dir  Width  Edge  Budget  Meaning
====================  ===  =====  ====  ======  ==========================================================
``clk``               in   1      west          core clock, the tester's shift clock in shift mode
``rst_n``             in   1      west  530 ps  synchronous reset, active low
``fb_valid``          in   1      west  530 ps  packet on ``fb_data``
``fb_data[63:0]``     in   64     west  530 ps  fetch block or configuration packet (section 3)
``fb_ready``          out  1      west  530 ps  the block takes a packet in this cycle
``mr_valid``          out  1      west  530 ps  miss request for one line
``mr_pc[47:2]``       out  46     west  530 ps  start PC of the requested line
``mr_count[2:0]``     out  3      west  530 ps  instructions in the line, 1 to 6
``mr_ready``          in   1      west  530 ps  the decoder takes the request in this cycle
``dec_valid``         in   1      west  590 ps  decoder beat, never stalled
``dec_count[2:0]``    in   3      west  590 ps  ops in this beat, 1 to 4, packed from lane 0
``dec_last``          in   1      west  590 ps  last beat of the oldest outstanding request
``dec_op[255:0]``     in   256    west  590 ps  op i in bits [64i+63:64i]
``flush_redirect``    in   1      west  640 ps  redirect flush
``flush_code``        in   1      west  640 ps  code-write flush
``rn_valid[5:0]``     out  6      east  470 ps  ops in lanes 0 to 5, thermometer from lane 0
``rn_op[383:0]``      out  384    east  470 ps  op of lane i in bits [64i+63:64i]
``rn_credit[2:0]``    in   3      east  470 ps  credits returned in this cycle, 0 to 6
``scan_en``           in   1      west  530 ps  scan enable, held at 0 in functional mode
``scan_in[15:0]``     in   16     west  530 ps  scan chain inputs (unread in RTL)
``scan_out[15:0]``    out  16     west  530 ps  scan chain outputs (tied low in RTL)
====================  ===  =====  ====  ======  ==========================================================

The drivers of the inputs are taken as ``BUFx4_ASAP7_75t_L`` and the loads of
the outputs as 10 fF. Every signal pin is on M4. The supply pins ``VDD`` and
``VSS`` are the 15 bump pads on M9 ("Capelin-UOC Specification", section
9.1).

2 Conventions
=============

Cycle k lies between clock edge k and edge k+1. A port transfer in cycle k is
sampled at edge k+1. A valid/ready link transfers in a cycle in which both are
high. PCs are byte addresses of four-byte instructions, carried as PC[47:2],
and PC arithmetic wraps modulo 2^48. Latency counts clock edges from the edge
that samples the transfer (edge 0) to the edge at which rename first samples
the ops, that is, the edge that ends the first cycle with ``rn_valid`` high
for them.

3 Fetch-block link
==================

The predictor offers a packet with ``fb_valid`` and holds it until
``fb_ready`` is high. The packet format is given in the following table.

=========  ================================================  ================================
Bits       Fetch block (kind 0)                              Configuration (kind 1)
=========  ================================================  ================================
[63:62]    2'b00                                             2'b01
[61:49]    reserved, ignored                                 reserved, ignored
[48:46]    instruction count minus 1 (0 to 7 for 1 to 8)     reserved, ignored
[45:12]    PC[47:14] of the first instruction                reserved, ignored
[11:8]     PC[13:10]                                         H, the hysteresis threshold
[7:0]      PC[9:2]                                           way enable, bit w for way w
=========  ================================================  ================================

Instruction i of a block is at PC + 4i, and a block may cross any alignment
boundary. Packets of kinds 2 and 3 are accepted and dropped. ``fb_ready`` is
high only when the FTQ has room for the two lines that one block can add. It
is not otherwise cycle-exact, except after reset and after a redirect
(sections 10 and 11).

4 Lines
=======

4.1 Line formation
------------------

The block cuts the instruction stream into lines of one to six instructions.
It holds at most one partial line (a start PC and a count of 1 to 5), whose
end PC is the start PC plus four times the count. In each cycle it acts as
follows:

1. A fetch block of n instructions at PC p is accepted and a partial line ends
   at p. The t = count + n instructions (2 to 13) are cut into lines of six
   from the partial line's start while at least six remain, and the rest (0
   to 5) becomes the new partial line. If the partial line holds the first
   instruction of a block and t is under six, the t instructions are emitted
   as one line instead.
2. A fetch block is accepted and no partial line ends at p. A held partial
   line is emitted as a line of its own, and the block is cut alone in the
   same way.
3. No fetch block is accepted, an FTQ entry is free at the start of the
   cycle, and the held partial line holds the first instruction of a block or
   no fetch block waits on the link (``fb_valid`` is low, or the packet is of
   kind 1, 2 or 3). A held partial line is emitted.
4. No fetch block is accepted and rule 3 does not apply: a fetch block waits
   with ``fb_ready`` low and the partial line holds no block's first
   instruction, or the FTQ is full. The partial line waits.

A partial line holds the first instruction of a block when the block that
left it emitted no line (a block of one to five instructions cut alone, or a
join with t under six). Such a line is written into the FTQ at the edge after
the block's sampling edge whatever follows on the link, as long as an FTQ
entry is free. The remainder of a block of six or more waits for the next
block, so straight-line blocks of eight give lines of six.

The partial line is discarded by a redirect flush and by reset, and kept by a
code-write flush. Every line reaches rename exactly
once, in the order in which it was cut, unless a redirect or reset drops it.

4.2 Key and hit
---------------

A line's key is its start PC and its op count (one op per instruction). The
set is PC[10:5], the start slot PC[4:2] and the partial tag PC[30:11]. Way w
of the set hits when its valid bit is set, bit w of the way enable is set and
its stored {count, slot, partial tag} equals the line's. PC[47:31] is not
compared, so lines whose start PCs differ only in those bits alias, and a hit
returns the ops stored for the other line.

5 Miss-request and decoder links
================================

5.1 Miss request
----------------

The block raises ``mr_valid`` with the start PC and op count of a line and
holds all three unchanged until the decoder sets ``mr_ready``. Only
``flush_redirect`` and ``rst_n`` withdraw a raised request (sections 10 and
11). A ``flush_code`` never withdraws one. A new request can be shown in the
cycle after an acceptance, so requests can transfer in consecutive cycles.
The raised request and the accepted requests whose ``dec_last`` beat has not
yet been sampled never number more than eight, and the block raises no
request that could overflow its queue, so the decoder needs no flow control
of its own.

5.2 Decoder beats
-----------------

The decoder answers every accepted request, in request order, with exactly
``mr_count`` ops, the fused ops of the instructions at ``mr_pc``,
``mr_pc`` + 4 and so on. A request's ops come in one or more beats of 1 to 4
ops, packed from lane 0, and its final beat carries ``dec_last``. A beat holds
the ops of one request only. The first beat may come in the cycle after
acceptance at the earliest, and any number of idle cycles may lie between
beats. The block cannot stall a beat.

The decoder drops every request accepted up to the cycle of a redirect flush
and every request across a reset, and returns no op of them. It is not told of
a code-write flush. Every request accepted in the cycle of a code-write flush
or later must be decoded from the written code.

6 Rename link
=============

The block sends up to six ops per cycle. ``rn_valid`` is a thermometer from
lane 0, and lane 0 holds the oldest op. Ops leave in program order across
cycles. Rename takes every op shown and has no ready signal. Flow control is
by credits:

* The block holds a credit counter, 24 at reset. One credit is spent for each
  op sent.
* Rename returns 0 to 6 credits per cycle on ``rn_credit`` as it frees its
  input buffer, which holds 24 ops. It never returns more credits than it has
  received ops since the last redirect or reset.
* A credit returned in cycle c is sampled at edge c+1 and can be spent on ops
  that are shown on ``rn_valid`` in cycle c+2.
* At each edge the block loads min(6, credits, ops held in its queue) ops into
  its output register and shows them in the following cycle.

The credit loop is four cycles. Ops shown in cycle n are sampled by rename at
edge n+1, freed in cycle n+2 with their credits returned in that cycle, and
the credits are spent again in cycle n+4. Six ops per cycle therefore need
exactly 24 credits, and the testbench's rename model keeps this timing.

At a redirect flush and at a reset of the block, rename empties its input
buffer and returns no credit for the ops it holds (sections 10 and 11).

7 Registers
===========

The registers that are visible in the block's behaviour are listed in the
following table. None of them can be read at a port.

=================  =====  =======  =====================================  ====================================
Register           Width  Reset    Written by                             Acts on
=================  =====  =======  =====================================  ====================================
Way enable         8      0xFF     configuration packet, bits [7:0]       hit rule, fill candidates
H                  4      2        configuration packet, bits [11:8]      mode switch back to deliver
Credit counter     5      24       -1 per op sent, + ``rn_credit``        ops shown on ``rn_valid``
Mode               1      deliver  lookup results (section 8.2)           source of each line
Hit count          4      0        hits in fill mode                      mode switch back to deliver
=================  =====  =======  =====================================  ====================================

The cache state that a reference model must track consists of the tag of
every way and set (64 sets x 8 ways), a valid bit for each, and a 7-bit
pseudo-LRU tree per set. Reset clears the valid bits and the trees. Tags have
no reset value.

8 Cache behaviour
=================

8.1 Lookup order
----------------

Lines are looked up one per cycle in the order in which they were cut, except
in the two cycles of each fill (section 8.4), when the lookup stalls. The mode
at a line's lookup fixes its source. A lookup uses the way enable and H in
force in the cycle in which it is issued, one cycle before its tag compare.

8.2 Modes
---------

The mode and the hit count change at each lookup result as the following
table gives.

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
A configuration packet changes neither. After H is lowered below the count,
the next hit in fill mode returns the block to deliver mode, so a lower H
never lengthens fill mode.

8.3 Order and queue space
-------------------------

Lines reach rename in the order in which they were cut. The first line sent to
the decoder after cache lines is requested only when every earlier cache line
is in the queue. The first cache line after decoder lines, and the first cache
line after a reset, a redirect or a code-write flush, is read only when every
earlier decoder line has fully returned and no fill is pending.

The queue holds ``UOQ_DEPTH`` ops (16 to 32, 32 by default). A miss request is
raised only when the ops in the queue, the ops of earlier requests not yet in
the queue, the ops of a line being read from the cache and the new line fit
in ``UOQ_DEPTH``. A cache line is read only when the ops left in the queue
after this cycle's sending, the line being read in this cycle, the ops of
requests not yet in the queue and the new line fit in ``UOQ_DEPTH``. No op is
ever lost or sent twice.

8.4 Fill
--------

A fill entry (two in all) is allocated when a request is raised for a line
that missed at lookup and matches neither fill entry by start PC and count.
With both entries in use, or for a line that hit in fill mode, the line is not
built, and its ops only pass through. A complete entry is written oldest
first, in a tag-read cycle and then a write cycle. For a ``dec_last`` beat
transferred in cycle c, the tag-read cycle is c+2 at the earliest, the write
cycle follows it, and lookups issued from cycle c+4 can hit the new line. Two
complete entries take four cycles back to back. The fill acts as follows:

* If the line is valid in an enabled way of its set, nothing is written.
* Otherwise the victim is the lowest-numbered invalid candidate, else the
  pseudo-LRU victim among the candidates. The candidates are the enabled ways
  that no line waiting for its cache read in the same set has hit. With no
  candidate, nothing is written.
* The victim's tag and data are written, its valid bit is set at the end of
  the write cycle, and its tree is updated.

The valid bits and way enables of the tag-read cycle are used. A line waits
for its cache read from the cycle of its tag compare, so the compare in the
tag-read cycle itself counts. When the tag-read cycle is cycle k+1 of a
redirect in cycle k, no line counts as waiting, because all of them are
dropped.

8.5 Pseudo-LRU
--------------

Each set's tree has seven bits. Node 0 is the root, node n has children 2n+1
and 2n+2, node 1 covers ways 0 to 3, node 2 ways 4 to 7, and nodes 3 to 6 the
pairs (0, 1), (2, 3), (4, 5) and (6, 7). A bit of 0 points the victim search
at the lower-numbered half. An access to way w sets node 0 to ~w[2], node
1 + w[2] to ~w[1] and node 3 + w[2:1] to ~w[0]. The victim search starts at
node 0 and, at each node, takes the side the bit points to if that side holds
a candidate, else the other side.

A tree is updated when a data read of a hit in its set issues (with the hit
way), also in the cycle of a redirect, whose ops are dropped, and when a fill
writes its set (with the victim). A fill that writes nothing leaves the tree
as it is. With a tree of zero and every way a candidate the victim is way 0.
After an access to way 0 the tree holds nodes 0, 1 and 3 set and the victim
is way 4.

9 Performance
=============

The testbench prints three figures, defined in the following table. An idle
block has an empty FTQ, queue and fill buffer, deliver mode and 24 credits.

===============================  ==================================================================  =====================
Figure                           Measured as                                                         Limit
===============================  ==================================================================  =====================
``hit_ops_per_cycle``            ops shown on ``rn_valid`` per cycle over at least 1,000 cycles of   at least 5.99
                                 a sustained hit stream of six-op lines (workload run)
``hit_latency_cycles``           latency of a fetch block whose first line hits, from an idle        at most 7
                                 block
``passthrough_latency_cycles``   latency of a decoder beat, from an idle queue with credits          at most 4
===============================  ==================================================================  =====================

From an idle block, a hit takes exactly 6 edges for a block of six or more
instructions and 7 for a shorter block, whatever follows the block on the
link. A decoder beat takes exactly 3 edges. The first miss request for a
fetch block sampled at edge 0 is high in cycle 3 at the earliest. The block
reads one line per cycle, so shorter lines give proportionally fewer ops.

10 Reset
========

``rst_n`` is low in cycles a to b-1, so b is the first cycle with ``rst_n``
high. A pulse of one cycle is enough. The block retimes ``rst_n`` once, and its
internal state is reset at edges a+2 to b+1. The cycle-exact behaviour is
given in the following table.

=================  ====================================================  ============================================
Port or link       During reset                                          First transfer after reset
=================  ====================================================  ============================================
Fetch block        a transfer in cycle a is dropped by both sides,       cycle b+1 (``fb_ready`` high)
                   ``fb_ready`` low in cycles a+1 to b
Miss request       a transfer in cycle a is dropped by both sides,       ``mr_valid`` high in cycle b+5 at the
                   ``mr_valid`` low in cycles a+1 to b                   earliest
Decoder            beats in cycles a to b are ignored                    cycle b+1 (no request is outstanding)
Rename ops         ops in cycle a are dropped by rename, ``rn_valid``    ``rn_valid`` high in cycle b+9 at the
                   low in cycles a+1 to b                                earliest (decoder path)
Rename credits     credits in cycles a to b are ignored                  cycle b+1
=================  ====================================================  ============================================

After reset the credit counter is 24, the mode is deliver with count 0, the
way enable is 0xFF, H is 2, every valid bit and tree bit is zero, and the
FTQ, partial line, queue, outstanding requests and fill entries are empty. A
configuration packet in cycle a is dropped with the rest.

A reset of this block alone is seen by rename as a redirect. Rename empties
its input buffer and returns no credit for ops received up to and including
cycle b-1, so its free space is 24 ops when the counter restarts at 24. The
decoder drops every request across the reset. A ``flush_redirect`` in cycle b
holds ``fb_ready`` low in cycle b+1, and the first fetch block is then taken
in cycle b+2. A ``flush_code`` during reset or in cycle b has no visible
effect. A reset during a flush wins over it.

11 Redirect flush
=================

The redirect flush is taken in the cycle in which ``flush_redirect`` is high
(cycle k). Its cycle-exact behaviour is given in the following table.

=============  ================================================================================
Cycle or edge  Behaviour
=============  ================================================================================
cycle k        every transfer on every link is old-path and dropped by its receiver: the fetch
               block, the miss request, the decoder beat, the ops on ``rn_valid`` and the
               credits. A configuration packet in cycle k is still applied
cycle k+1      ``fb_ready``, ``mr_valid`` and ``rn_valid`` are low, credits are ignored, the
               decoder sends no beat, and no cache read issues, so no tree is updated
edge k+2       the FTQ, the partial line, every lookup, the queue and every outstanding request
               are emptied, fill entries still waiting for ops are cancelled, the credit
               counter is 24 and the mode is deliver
cycle k+2      ``fb_ready`` is high, unless ``rst_n`` is low or ``flush_redirect`` high in
               cycle k+1
cycle k+6      earliest ``mr_valid`` of the new path, for a fetch block accepted in cycle k+2
=============  ================================================================================

Fill entries that are complete at edge k+1 (their ``dec_last`` beat
transferred in cycle k-1 or earlier) are still written. The first cache read
of the new path waits until they are. Rename empties its input buffer in
cycle k and returns no credit for ops received up to cycle k. The decoder
returns no op of a request accepted up to cycle k. A redirect in two
consecutive cycles acts twice, and ``fb_ready`` is then high in cycle k+3.

12 Code-write flush
===================

The code-write flush is taken in the cycle in which ``flush_code`` is high
(cycle k). The chip has written the code before that cycle. Transfers in
cycle k are not dropped, and ``fb_ready`` is not affected. The behaviour is
given in the following table.

=============  ================================================================================
Cycle or edge  Behaviour
=============  ================================================================================
cycle k+1      no cache read issues and no miss request is raised, so ``mr_valid`` is high in
               cycle k+2 only if it was high in cycle k+1 and not accepted
edge k+2       every valid bit is cleared, both fill entries are cancelled in every stage,
               outstanding lines stop being built, the mode is deliver, and every lookup
               result of a line that is not committed is discarded
cycle k+2      lookups start again at the oldest line that is not committed
cycle k+5      earliest newly raised ``mr_valid``
=============  ================================================================================

A line that is not committed needs ``flush_code`` low in the three cycles
before its read or request, so while ``flush_code`` is high in every second or
third cycle no line leaves, and delivery resumes when the flushes stop.

A line is committed when its cache read issued in cycle k or earlier, or when
its miss request was raised by edge k+1 (``mr_valid`` high for it in cycle
k+1, or accepted earlier). A committed line finishes on its path and is not
built. A raised request stays on the port until the decoder accepts it, and
its line is sent once. A line that was written into the FTQ at edge k-1 or
later (from a fetch block accepted in cycle k-2 or later) is never committed.

The outcome seen by rename is this. Every line is sent exactly once and in
order. After the flush, the lines sent form a run of committed lines, which
may carry the old code, followed by lines that carry code decoded from
requests accepted in cycle k or later. No line of the old code is ever
written into the cache after edge k+1, and none stays valid after edge k+2.

13 Configuration change
=======================

A configuration packet transferred in cycle k loads the way enable and H at
edge k+1, also when a redirect is in cycle k. Lookups issued in cycle k+1 or
later (tag compare in cycle k+2 or later) use the new values. The lookup whose
compare is in cycle k+1 still uses the old way enable and the old H. A lookup
result made earlier stands, so a line that hit in a way that is then disabled
is still read from that way.
The valid bits of the ways that the packet disables are cleared at edge k+2.
Way enable 0x00 is allowed: every lookup then misses and nothing is filled.

14 Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is
given in the following table.

==================================  ============================================================================
Requests                            Outcome
==================================  ============================================================================
Fill write and lookup, same set     The lookup stalls in the fill's tag-read and write cycles. A lookup whose tag
                                    compare is in the tag-read cycle or earlier sees the set before the fill.
                                    Later lookups see the new line.
Fill write and cache read           Never in one cycle, by the order rule of section 8.3.
Fill victim and a waiting hit       The way of the waiting hit is not a candidate, so its line is read intact.
Same line missing twice             One fill entry at most. The second request passes through and is not built.
                                    A line that misses again after its fill entry is freed may get a new entry,
                                    and that fill is dropped at its write cycle. Both requests are sent to
                                    rename in order. An entry is free for a new allocation from the cycle after
                                    its write cycle.
Two complete fill entries           Written oldest first.
Fill valid set and a clear          A clear at the same edge by a code-write flush or a configuration packet
                                    wins.
Cache read and fill, tree update    Never in one cycle, so no order is needed.
Lookup and tree update, same set    The lookup does not read the tree. The order is free.
Queue write and queue read          In one cycle both act. The read sees only ops held at the start of the cycle.
Cache line and decoder beat         Never written into the queue in one cycle, by the order rule.
Redirect and fill, waiting for      Cancelled at edge k+2. A beat in cycle k is dropped, so an entry whose last
ops                                 beat comes in cycle k is cancelled.
Redirect and fill, complete,        Written. The first cache read of the new path waits for it.
tag-read or write cycle
Code-write flush and fill, any      Cancelled. A valid bit set by a fill at edge k+1 or k+2 is cleared at edge
stage                               k+2. Only lines requested after the flush are filled later.
Redirect and code-write flush,      Both act. Nothing of the old path is sent after cycle k, no fill is written,
same cycle                          and every valid bit is cleared at edge k+2.
Code-write flush and a pending      The request is held until accepted, its line is sent once from the decoder
miss request                        and is not built.
Redirect and a pending miss         Withdrawn: ``mr_valid`` is low in cycle k+1. A request accepted in cycle k
request                             is dropped by both sides.
Configuration and lookup            Section 13.
Configuration and fill              The enables of the fill's tag-read cycle choose the victim and the
                                    duplicate. A valid bit set in a just-disabled way is cleared at edge k+2.
Configuration and redirect, same    The packet is applied.
cycle
Configuration and reset, cycle a    The packet is dropped.
Configuration and code-write        Both act, independently.
flush, same cycle
Reset and a transfer                Section 10.
Reset and a flush, same cycle       The reset wins.
Credits and ops sent, same cycle    Both act on the counter at the same edge.
==================================  ============================================================================
