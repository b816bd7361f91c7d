# Capelin-UOC

Capelin-UOC is the micro-op cache with fetch-target queue of one core of a
high-end Arm server chip. Fetch blocks from the branch predictor are cut into
lines of up to six micro-ops, looked up in an eight-way tag array and
delivered from six data macros into a 32-entry micro-op queue that feeds
rename six ops per cycle. Lines that miss are requested from the decoder,
whose ops pass through to the queue and are built into new lines by a
two-entry fill buffer. The block is one flat level, `capelin_uoc`, in ASAP7
at 850 MHz with eight `fakeram7_64x28` tag macros and six `fakeram_256x128`
data macros, and a power grid built down from the bump map.

![Routed design of droute-5 (supply mesh and fill hidden)](runs/routed.png)

![Placed design, coloured by unit: queue blue, FTQ red, fill green, tag logic orange, PLRU light orange, macros grey](runs/placement.png)

The specification is `doc/plan.rst`, with the ports and their cycle-exact
behaviour in `doc/interface.rst`, the review table in `doc/design_review.rst`
and the integration notes in `doc/integration.rst`.

## Targets and results

The routed design of the fifth pass passed the sign-off command: the full
run signoff-5, in both modes on the routed design after its ECO (eco-2),
ended `SIGNOFF PASS` with an empty pending list. The requirements count a
block as signed off only when one `make signoff` run from a clean checkout
gives `SIGNOFF PASS` and the own scripts pass. No such run has completed
yet (make-2 reached the routed and extracted database, see Status), so the
block is **not yet signed off**. Figures below come from the runs named in
the last column (see `runs/runs.rst`).

| Target                                   | Limit                | Measured                              | Run            |
|------------------------------------------|----------------------|---------------------------------------|----------------|
| Core clock at SS, 5% OCV, extracted      | 1.176 ns, WNS >= 0   | +7.3 ps                               | signoff-5      |
| Hold at FF, extracted                    | >= 0                 | +6.3 ps                               | signoff-5      |
| Port registers about the mean clock      | within 58.8 ps       | at most 41.3 ps                       | signoff-5      |
| Clock-pin slew at TT                     | <= 60 ps             | 47.9 ps                               | signoff-5      |
| Slew at SS                               | <= 320 ps            | 301.9 ps                              | signoff-5      |
| Hit ops per cycle (workload)             | >= 5.99              | 6.00                                  | signoff-5      |
| Hit latency                              | <= 7 cycles          | 7 (short block), 6 (full line)        | signoff-5      |
| Decoder pass-through latency             | <= 4 cycles          | 3                                     | signoff-5      |
| Cells                                    | about 50,000         | 46,008 synthesized, 54,985 placed     | signoff-5      |
| SLVT share                               | <= 25%               | 1.0% of 54,985 cells                  | own-5          |
| Outline                                  | 1.6:1 at 48%         | 233.712 x 146.070 um, 47.97%          | place-6        |
| Static IR drop per rail (workload power) | <= 2.4%              | 1.51% VDD, 1.75% VSS (estimate)       | signoff-5      |
| Power, workload at TT                    | none                 | 56.1 mW, 43.5 of it macros (estimate) | signoff-5      |
| Signal layers                            | M1 to M7             | M2 to M7                              | eco-2          |
| Router violations                        | 0                    | 0                                     | eco-2          |
| LVS (shorts, opens)                      | 0                    | 0 shorts, 0 of 55,813 nets open       | signoff-5      |
| DRC markers (judged rules)               | 0                    | 0 in 72 of 360 windows (about 197 in eight draws) | signoff-5 and seeds 2-8 |

## Building

The tools are the machine's: Yosys, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, rumur (Debian package,
for `make model` only) and the sign-off command `signoff`, which is the
project's sign-off. Only a `SIGNOFF PASS` of `signoff run
signoff/capelin_uoc.toml` counts as signed off.

| Command            | What it does                                                     |
|--------------------|------------------------------------------------------------------|
| `bash .ci/run`     | landing checks: lock, design, bench, coverage, mutants, pytest, lint, four-state check, FTQ proof, flow through global placement with the floorplan and scan checks and `signoff run --early` |
| `make synth`       | ORFS synthesis                                                   |
| `make place`       | floorplan, power grid, scan replace, placement, scan stitch      |
| `make route`       | clock tree, repair, global and detailed route, final database    |
| `make views`       | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, bump plan |
| `make signoff`     | everything to GDS, then the own scripts and the sign-off command |
| `make lint`, `make picture` | Verilator lint, and the placement picture in runs/     |
| `make formal`      | k-induction proof that a data read never meets a miss accept     |
| `make model`       | the two Murphi models (outside CI)                               |

Stages write to `build/`, each saving a database, and rerun when the content
of their inputs changes.

## Status

Figures are from the RTL of commit `f2ef54c` (frozen), the bench of commit
`985bd13` and the runs recorded in `runs/` (the fifth pass is in
`runs/route_fifth.rst`). The design of signoff-5 comes from place-6 and cts-4
(flow scripts of `be3edad`), groute-5 (`flow/scripts/global_route.tcl` of
`e7deabe`), droute-5 (`flow/scripts/detail_route.tcl` of `4ce43e4`) and the
ECO eco-2 on droute-5's database (`flow/scripts/eco.tcl`, `slew_fix.tcl`
and `extract.tcl` of `998e9d8`), with `flow/scripts/final.tcl` and
`flow/scripts/gds.py` run on it. The final stage was run again with the
via resistances of `flow/scripts/via_res.tcl` added; its DEF and netlist
were identical. The delay-stage count of `flow/scripts/clock_fixes.tcl`
(`a712cb5`) came after cts-4; eco-2 used it.

The RTL is frozen at `f2ef54c` (specification, section 13). The die outline
at freeze is 233.712 x 146.070 um, core 229.392 x 141.750 um.

Closed: the specification, interface and review table; the reference model;
the two Murphi models; the full RTL at `UOQ_DEPTH` 32; the independent bench
(12 runs, 100% lines, 98.5% branches, 28 of 30 and 20 of 20 mutants, in CI);
constraints for both modes; scan (16 chains of 367 and 368 flops, shift
simulation through every chain of the final netlist); the clock tree with the
SRAMs on the register tree and the port registers and far sinks fixed on the
tree; global route with no overflow; a detailed route to zero violations
(droute-5, 3 h 16 min on 14 threads); an ECO on the routed database that
gave the two slow clock pins a buffer, sized 45 drivers and put 16
repeaters on long nets, routed again to zero violations (eco-2, 1 h 52 min
on 14 threads); GDS; and a full sign-off run in both modes on it
(signoff-5, `SIGNOFF PASS`, recorded in `runs/signoff.csv`). The own
scripts passed on the same netlist and database (own-5): scan shift through
all 16 chains, the four-state reset check, SLVT share, bump plan and the
floorplan check. `make formal` (in CI) proves by k-induction that a data
read is never issued in the cycle in which a miss request is accepted.

Open:

- `make signoff` has not rebuilt the level end to end, so the block is not
  signed off. The databases and GDS of eco-2 and signoff-5 were not kept
  (build results are not committed). From a clean clone of `b60eeb1`,
  `make signoff` (make-2, `runs/make_second.rst`) ran synthesis to detailed
  route in 4 h 5 min on 14 threads: no overflow, 0 router violations, and
  on its own extraction setup -14.2 ps at SS and hold +2.9 ps at FF, which
  the sign-off command read as well (pre-2, with 74 slew pins over the
  limit at SS and the clock checks passed; routing, DRC in the default
  draw and LVS passed on a GDS of it). It was stopped at the start
  of its ECO stage before landing, since the ECO and the sign-off steps
  take about 2 h 35 min more. Dry runs of the ECO
  on that database reach +6.8 ps setup and +6.3 ps hold with no pin over
  288 ps, after the slew step was moved ahead of setup repair
  (`fcc7c5f`); these are estimates until the ECO has rerouted and the
  sign-off command has run. The whole of `make signoff` takes about seven
  hours on 14 threads.
- The sign-off DRC judges 72 of the die's 360 windows per draw. Eight
  draws (signoff-5 and seeds 2 to 8) found no marker and covered about 197
  windows; the other windows have not been checked.
- The hand-off views are not committed; `make views` writes them. They
  were written and checked from signoff-5's database (views-2).

Known weaknesses, found by the project's own probes and reading:

- Two of the 30 drawn mutants survive: a stuck term of the outstanding
  FIFO's empty flag, which matters only for a decoder beat with nothing
  outstanding (a beat that the decoder interface forbids), and the reset
  value of a PLRU root bit, which every fill rewrites before the tree is
  first read. The third survivor of the first landing (a term of the
  departure count in `u_deliver`) is now caught by the per-cycle lane check
  of the paced rename phase in `+test=queue`.
- Three branches of the FTQ (`rtl/uoc_ftq.sv` lines 177 to 181) are not
  reached. Each needs a data read issued in the cycle in which a miss
  request is accepted, which cannot happen: `make formal` (in CI) proves by
  k-induction on the whole block, with every input free, that `read_issue`
  and `request_accept` are never high together after reset. A second task
  in the same file proves a false property and must fail. The proof does
  not show that a hit read is reachable on the whole block, since bounded
  model checking stops short of a full miss, fill and hit; the bench's hit
  runs reach it.
- `u_dec_in` drops a decoder beat in the redirect cycle but not in the cycle
  after it, which the protocol forbids the decoder to use. Only an RTL
  assertion would catch such a beat.
- The default `DEPTH` of `uoc_uop_queue` and `uoc_deliver` is 24, while the
  top sets 32.
- The bench's Murphi-derived cases for the late lookup result, the victim
  mask and the raised request at a code-write flush have not been seen to
  fail against a faulty design. A stale cache read after a code-write flush
  is caught in general only for blocks accepted in the last two cycles before
  it, and otherwise only by the directed held-queue case.
- The pipeline model has no progress pass, and neither model covers the line
  builder, configuration or the PLRU order. The reference model is timeless
  and the bench does not use it.
- The scripts of the power grid's drop runs are not in the repository, so
  `make` cannot rebuild those figures. The sign-off `ir` check replaces them.
- The crossings entries use the scheme `other` and are taken on their reason
  alone. The scan enable is buffered as a chain of about 22 `BUFx24` cells.
- Placement puts the tag array's valid bits and compare north-west of the tag
  cluster, not in its compare channel.
- The 12 um data channels hold no rows, so repair cannot buffer a net that
  crosses the data-macro field. Such nets carried the worst slew misses
  (548 ps against 320 in signoff-2) and the worst setup path of the
  unfinished routes. Design repair and the slew step run after timing
  repair at global route, which left no slew or capacitance miss there
  (groute-5); after the full route, sign-off still found 59 slew pins at SS
  (signoff-3), so the global-route estimate of these nets is optimistic by
  up to about 50 ps of slew. The ECO mends them on the routed database: a
  repeater at the free corner of such a net's path, placed with
  `insert_buffer` before legalization, legalized within 5.8 um (eco-2). At
  global route the same repeater had crashed the legalizer, and built in
  the database the global router's incremental update; the global-route
  stage still does not place one.
- The ECO's `detailed_route` visits every tile of the block in its first
  pass, even for a few rerouted nets (35 minutes on 14 threads in eco-2),
  and the new wires left 3,488 violations there that three repair passes
  removed. An ECO on the routed database therefore costs about 1 h 50 min.
- The ECO's slew step aims at 288 ps on estimated new wires; signoff-5's
  worst slew at SS is 301.9 ps, 18 ps under the limit, on
  `u_data_array/place5210/A`, on a net whose cells the ECO did not change.
- A second `detailed_route` session on the database that `ROUTE_END_ITER`
  leaves does not go on with the repair: a trial on six threads started the
  initial pass again ("Completing 10% with 0 violations" after 5.5 minutes,
  as in a fresh route) and was stopped there. A route must therefore run
  to the end in one session; a full one took 3 h 16 min on 14 threads
  (droute-5).
- Hold repair on the built tree stopped with `RSZ-0064` at -29.7 ps after
  1,797 buffers in cts-4 (cts-2 reached +2.4 ps on the same tree structure),
  on scan paths from the clock-gated trees, which reach their flops about
  75 ps before the register tree at FF. Global route then added 1,494 more.
  The cause of the difference to cts-2 has not been found.
- The free site beside each cell at legalization was meant to cut the M2
  end-of-line keep-outs; the router's first pass had as many as before
  (10,938 against 11,361), so it has not shown a gain. It stays in the flow
  as run for droute-5.
- A placement density of 0.50 with heavier derating of M2 to M4 at global
  route was tried (place-5, groute-3) and gave 23% more wire and -843 ps
  after design repair; it was stopped and is not in the flow.
- The recorded runs place-6 to droute-4 were made in a build folder of their
  own (`FLOW_DIR=build/flow_y`), groute-5 and droute-5 in another, and the
  final stage, GDS and sign-off runs on each routed database by hand, as for
  signoff-1. The stamps of `make` do not match these runs (cts-4 predates
  `a712cb5`), so `make` would rebuild from the tree's repair stage on.
