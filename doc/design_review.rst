=========================
Capelin-UOC Design Review
=========================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults they could show. Each finding is listed in the following table
with its failing case, its severity, the fix made in the specification, and
the test or run of release 1.0 that covers it. Where the design as built
differs from the fix as first written, the fix column says what was built.
Section 3 gives where each named test or check runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With 16 credits and a four-cycle credit loop, six ops leave in each of
       two cycles, four in the third and none in the fourth, which is 4.0 ops
       per cycle.
     - serious
     - Rename's buffer and the credit count are 24, and the loop is specified.
     - ``+test=workload`` with the rename model's four-cycle loop, judged by
       the goal ``bench_hit_ops_per_cycle`` (at least 5.99) of the sign-off
       ``goals`` check, and the credit audits of ``+test=redirect``,
       ``+test=reset`` and ``+test=random``. signoff-9 recorded 6 ops per
       cycle.
   * - R2
     - After a return to deliver mode, a hit in way 6 of set S waits in the
       FTQ while an earlier line of S is filled. The tree changes only on
       delivery, so way 6 can be the victim, and the hit then sends the new
       line's ops as its own.
     - serious
     - A way named by a cache-sourced result that still waits for its data
       read is never a fill victim.
     - ``+test=fill``, which faults ``victim_mask`` and
       ``late_lookup_result`` must make fail, and the assertion "data read
       returned another line" of ``uoc_pipeline.m`` (``make model``)
   * - R3
     - A fill writes bank 1 in the cycle after the last decoder beat, in which
       the next cache line, also in bank 1, issues its data read.
     - serious
     - The first cache line after decoder lines also waits for an empty fill
       buffer.
     - ``+test=fill`` (fill writes against reads of the same bank), and the
       assertion "data macro read and written in one cycle" of
       ``uoc_pipeline.m`` (``make model``)
   * - R4
     - The redirect is registered, so the handshake outputs still show
       old-path transfers for a cycle. A stale miss request is accepted, its
       ops are built into the wrong line, and the ops that rename drops leak
       six credits per redirect until the block stops.
     - serious
     - Every transfer in the flush cycle is old-path. The raw port gates
       ``fb_ready``, ``mr_valid``, ``rn_valid`` and the outstanding-FIFO push,
       and the credit counter returns to 24 because rename empties its
       buffer.
     - ``+test=redirect`` (every stage of the hit, miss and mixed paths) with
       its credit audit after the redirects, and the invariant "credits
       conserved" of ``uoc_message.m`` (``make model``)
   * - R5
     - A line with four of its six decoder ops in the queue at a code-write
       flush is looked up again, misses and is requested again, so rename
       gets part of it twice. With both flushes together a complete fill
       could set a valid bit for old code.
     - serious
     - Lines whose data read has issued or whose request is out finish on
       their path and are not built. The valid-bit clear wins over every fill
       stage. C3 below extends the rule to raised requests.
     - ``+test=code`` and the scoreboard's check after every code-write
       flush, faults ``stale_head_result`` (fails ``code``) and
       ``flush_keeps_way`` (fails ``fill``), and the invariant "no old code
       valid after a code write" of ``uoc_message.m`` (``make model``)
   * - R6
     - ``rst_n`` is retimed, so the handshake outputs stay high for one cycle
       of internal reset, and a fetch block or miss request is taken and then
       wiped.
     - serious
     - The raw ``rst_n`` clears their next state. A transfer in the first
       reset cycle is dropped by both sides, and the decoder drops its
       requests across a reset.
     - ``+test=reset`` (one-cycle and longer pulses in mid-traffic, a
       transfer in the first reset cycle, an access in the first cycle
       after), resets in ``+test=random``, and the four-state reset check,
       which fails on any port that offers a transfer in reset
   * - R7
     - Line X is valid in way 3. Way 3 is disabled, X misses and is filled
       into way 4, and once way 3 is enabled again both ways hit and the
       encoder returns way 7.
     - serious
     - A configuration packet clears the valid bits of the ways it disables.
     - ``+test=config`` (ways disabled, refilled and enabled again with the
       same lines), and ``+test=fill``, which clears every set by disabling
       every way
   * - R8
     - With a line register and a registered count, the space check still
       sees three earlier lines, so 18 + 6 ops exceed 16 + 6 and one line in
       four waits, 4.5 ops per cycle at a 16-entry queue.
     - serious
     - The line register is removed and the check subtracts the cycle's
       departures, so the hit stream needs 12 entries.
     - ``+test=workload`` and ``+test=queue`` at the depth as built (32),
       ``tests/bench_depths.sh``, which repeats the workload at
       ``UOQ_DEPTH`` 16 and 32 (CI only), and ``uoc_pipeline.m`` with a
       16-entry queue (``make model``)
   * - R9
     - The IR budget counted macro power twice. Liberty already charges each
       macro 2.42 mW, and adding 4.0 and 0.8 mW on top gave 64 mW, about
       1.9 W/mm2, and 2.2 to 4.0% drop in M8 and M9 alone.
     - serious
     - 1.58 mW is added to each data macro only, so each is taken at 4.0 mW,
       and the tag macros keep their Liberty power. The mesh is sized from a
       first drop run, and the tag cluster lies between a VDD and a VSS bump.
     - Sign-off ``ir`` check, fed only at the bump pads, against 2.4% per
       rail, over the workload's sustained hit window with random ops, and
       the drop maps of both rails drawn after it. signoff-13 read 1.53% on
       VDD and 1.77% on VSS.
   * - R10
     - Bumps alternate along every column, so a VDD strap under x = 25 runs
       through the VSS pad at (25, 75).
     - serious
     - Both nets have interleaved M9 and M8 straps. A strap stops short of
       every pad of the other net, and its pieces are joined through M8.
     - Sign-off ``grid``, ``routing`` and ``lvs`` checks, and the bump-plan
       script. signoff-8 found no short and no open.
   * - R11
     - The queue moves the count by about 4,000 cells over 16 to 32 entries,
       so no depth reaches 50,000 cells (about 25,000 at 24 and 30,000 at
       32).
     - serious
     - The count is taken at the first synthesis, ``UOQ_DEPTH`` is set to
       come nearest, and the planned size is corrected to the count. Nothing
       is added to reach a size. As built, synth-1 counted 40,835 cells at
       depth 24, and ``UOQ_DEPTH`` is 32.
     - Sign-off ``size`` check on the synthesized netlist, with the depth
       chosen in synth-1 (``runs/synth_size.rst``). signoff-8 counted 50,053
       placed cells.
   * - R12
     - The hit latency had no defined count, and a monitor that sampled
       ``rn_valid`` at clock edges counted 7 for the planned hit path.
     - minor
     - Latency is counted in edges from acceptance to rename's first sample.
       Without the line register a hit takes 6 and the pass-through 3. As
       built, a block of fewer than six instructions from an idle block takes
       7, because its partial line holds the block's first instruction and
       leaves the line builder in the next cycle, whatever follows on the
       link (a packet of any kind, a joining block or nothing).
     - ``+test=latency``, which requires exactly 6 or 7 and 3, also for a
       short block followed by a configuration packet, by packets of kinds 2
       and 3, and by one and by two joining blocks of two, and whose
       ``FIGURE`` lines are judged by the goals
       ``bench_max_hit_latency_cycles`` (at most 7) and
       ``bench_max_passthrough_latency_cycles`` (at most 4). signoff-13
       recorded 7 and 3.
   * - R13
     - A redirect dropped configuration packets that waited in the FTQ.
     - minor
     - A configuration packet takes no FTQ entry and is applied at the next
       edge, also in a redirect cycle.
     - ``+test=config`` (way enables and H taken in the cycle of a redirect)
   * - R14
     - The tag macros were not held idle in scan shift.
     - minor
     - Both macro wrappers hold ``ce_in`` low while ``scan_en`` is high.
     - Scan shift simulation, which fails on any macro whose ``ce_in`` is
       not low while shifting
   * - R15
     - Utilization drifts from 48% as flops become scan flops and repair
       adds cells.
     - minor
     - 48% is held at the floorplan with the scan-flop area, and the final
       figure is recorded beside it.
     - Floorplan check (48 +- 1% of the core on the scan-replaced design),
       and the goal ``die_area_um2`` of the sign-off ``goals`` check
   * - R16
     - Lines whose PCs differ only in bits 47:31 alias, for example a kernel
       line and a user line with equal low bits.
     - minor
     - None in the tag, because the requirement fixes a 20-bit compare. The
       integration notes require ``flush_code`` on every change of
       translation regime, and the reference model reproduces the aliasing.
     - ``+test=alias`` (the alias, and its end at a code-write flush), and
       ``test_alias_in_upper_pc_bits`` of ``tests/test_model.py`` (CI
       only). For the chip's ``flush_code`` at every change of translation
       regime, none: that rule lies outside the block.
   * - N1
     - Blocks of seven or eight instructions gave four ops per cycle, because
       a line ended where its block ended.
     - not adopted
     - Lines were kept within one fetch block, so that the key did not span
       FTQ entries. Reversed by C1 (case 2 below).
     - ``+test=workload`` (blocks of eight instructions), as for case 2

2 Second review
===============

A second review of the plan and the requirements found four more cases. All
four held for the plan. They are listed in the following table with the
changes C1 to C4 that fix them and the test or run of release 1.0 that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Rename is stalled with 24 ops in its buffer, so the credit counter is
       0. A reset of the block alone sets the counter to 24 while rename
       still holds its 24 ops, so up to 24 new ops overflow its buffer, and
       the old ops' credits later take the counter above 24.
     - serious
     - C2. Rename treats ``rst_n`` like a redirect. It empties its buffer and
       returns no credit for ops received up to the last cycle of reset.
     - ``+test=reset`` with rename's buffer full and a credit audit after
       each reset, and the invariant "credits conserved" of
       ``uoc_message.m`` across its reset step (``make model``)
   * - 2
     - Straight-line code sent as blocks of eight instructions is cut into
       lines of six and two. The data path takes one line per cycle, so the
       rate is four ops per cycle, and a third of the line storage is empty.
     - serious
     - C1. Lines join sequential fetch blocks and end only at six
       instructions, at a predicted-taken branch, when no block is waiting,
       or in the cycle after a block whose first instruction they hold. The
       FTQ holds lines. This reverses N1.
     - ``+test=workload`` (blocks of eight instructions) against the goal
       ``bench_hit_ops_per_cycle``, and
       ``test_line_joining_of_straight_line_blocks`` of
       ``tests/test_model.py`` (CI only). signoff-9 recorded 6 ops per
       cycle.
   * - 3
     - ``mr_valid`` is high for line A with ``mr_ready`` low when
       ``flush_code`` comes. The flush discards A's result and looks A up
       again, but the request stays on the port and is accepted, so A is
       requested and delivered twice.
     - serious
     - C3. A line is committed once its request is raised. The request is
       held until accepted, its lookup result and reservation are kept, and
       only its fill entry is cancelled.
     - ``+test=commit`` with ``mr_ready`` low at the flush, which faults
       ``request_withdrawn`` and ``committed_line_built`` must make fail,
       and ``uoc_message.m`` (``make model``)
   * - 4
     - With ``UOQ_DEPTH`` 24, rename stalled and 18 ops held, the last
       decoder line (four ops) has fully returned but its ops are still in
       the input register. The next cache line (six ops) passes the check
       18 + 0 + 6 = 24, the decoder ops then make 22, and the cache line
       needs 28 entries, so four ops are lost.
     - serious
     - C4. The data-read check also counts decoder ops that are reserved but
       not yet written into the queue.
     - ``+test=queue`` (a cache line behind a decoder line whose ops are
       still in the input register, and the space counters against a beat
       in flight), and the assertion "micro-op queue overflow" of
       ``uoc_pipeline.m`` (``make model``)

3 Where the coverage runs
=========================

The release run of release 1.0 is release-5, ``make signoff THREADS=12
RELEASE=1`` from a clean clone of commit ``4071fe3``; release-1 to
release-4 were the same command on earlier commits and gave the same
figures (``runs/release_first.rst``, ``runs/release_second.rst``,
``runs/release_third.rst``). It builds the flow to GDS, runs the project's
own scripts, builds the views, runs the sign-off command with
``--release``, draws the drop maps, runs the power check at SS and solves
the grid at 1.00 and 1.25 times the workload's power. The kinds of coverage named in the tables run as given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Named as
     - What runs
     - Where
   * - ``+test=NAME``
     - The self-checking testbench with that plusarg (``design.json``), in
       the sign-off ``bench`` check on the RTL and the ``gatesim`` check on
       the synthesized and final netlists
     - release-5, and the ``bench`` check also in CI
   * - fault ``NAME``
     - ``tests/faults/NAME.patch``, planted in a copy of the project by the
       sign-off ``faults`` check. Its ``[[fault]]`` entry names the bench run
       that must then fail.
     - release-5
   * - Sign-off checks (``ir``, ``grid``, ``routing``, ``lvs``, ``size``,
       ``goals``)
     - Groups of ``signoff run signoff/capelin_uoc.toml --release``. The
       goals are those of ``signoff/capelin_uoc.limits.toml``.
     - release-5
   * - Scan shift simulation
     - ``scripts/scan_shift_sim.py`` through all 16 chains
     - release-5 on the final netlist, CI on the stitched netlist
   * - Four-state reset check
     - ``scripts/xcheck_reset.py`` (Icarus)
     - release-5 and CI
   * - Floorplan check
     - ``scripts/check_floorplan.py``
     - release-5 and CI (``make ci-flow``), both on the stitched placement
   * - Bump-plan script
     - ``scripts/bump_plan.py``
     - release-5 on the final database, CI on the floorplan
   * - Drop maps
     - ``make drop-maps`` from the node voltages of the ``ir`` check
     - release-5
   * - Drop at 1.25 times the workload's power
     - ``make ir-scaled`` on the final database, the last step of
       ``make signoff``
     - release-5
   * - ``tests/bench_depths.sh``, ``tests/test_model.py``
     - Workload at ``UOQ_DEPTH`` 16 and 32, and the reference model's tests
     - CI only
   * - ``uoc_message.m``, ``uoc_pipeline.m``
     - Murphi models in ``model/murphi/``, run by ``make model``
     - outside CI and release-5

The figures quoted in the tables are from signoff-8 and signoff-9 on the
database of eco-4 (``runs/make_third.rst``, ``runs/signoff.csv``); release-4
and release-5 gave the same figures, and signoff-10 and signoff-11, the
``--record`` runs on their databases, wrote the same record. ``make signoff`` does not run the Murphi models, so the
results that cover R2 to R5, R8 and cases 1, 3 and 4 are those given in
section 5 of the specification. Every finding has a test or
check in release-5 or in CI, except the integration rule of R16, which the
chip must keep. The 16-entry queue of R8 is run only in CI and by the
pipeline model, because the sign-off testbench runs at the depth as built.
