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

![Routed design of droute-4 (supply mesh and fill hidden)](runs/routed.png)

![Placed design, coloured by unit: queue blue, FTQ red, fill green, tag logic orange, PLRU light orange, macros grey](runs/placement.png)

The specification is `doc/plan.rst`, with the ports and their cycle-exact
behaviour in `doc/interface.rst`, the review table in `doc/design_review.rst`
and the integration notes in `doc/integration.rst`.

## Targets and results

The block is **not signed off**. The second full sign-off run (signoff-2,
both modes) ended with SIGNOFF FAIL on a route that had not converged. Figures
below come from the runs named in the last column (see `runs/runs.rst`).

| Target                                   | Limit                | Measured                              | Run            |
|------------------------------------------|----------------------|---------------------------------------|----------------|
| Core clock at SS, 5% OCV, extracted      | 1.176 ns, WNS >= 0   | -20.4 ps, 2 endpoints (fail)          | signoff-2      |
| Hold at FF, extracted                    | >= 0                 | +2.6 ps                               | signoff-2      |
| Port registers about the mean clock      | within 58.8 ps       | at most 51.3 ps                       | signoff-2      |
| Clock-pin slew at TT                     | <= 60 ps             | 82.8 ps on 2 pins (fail)              | signoff-2      |
| Hit ops per cycle (workload)             | >= 5.99              | 6.00                                  | signoff-2      |
| Hit latency                              | <= 7 cycles          | 7 (short block), 6 (full line)        | signoff-2      |
| Decoder pass-through latency             | <= 4 cycles          | 3                                     | signoff-2      |
| Cells                                    | about 50,000         | 46,008 synthesized, 54,921 routed     | signoff-2      |
| SLVT share                               | <= 25%               | 1.0%                                  | signoff-2      |
| Outline                                  | 1.6:1 at 48%         | 233.712 x 146.070 um, 47.97%          | place-6        |
| Static IR drop per rail (workload power) | <= 2.4%              | 1.51% VDD, 1.75% VSS (estimate)       | signoff-2      |
| Power, workload at TT                    | none                 | 56.1 mW, 43.5 of it macros (estimate) | signoff-2      |
| Signal layers                            | M1 to M7             | M2 to M7                              | droute-4       |
| Router violations                        | 0                    | 6,754 after the first repair pass     | droute-4       |

## Building

The tools are the machine's: Yosys, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, rumur (Debian package,
for `make model` only) and the sign-off command `signoff`, which is the
project's sign-off. Only a `SIGNOFF PASS` of `signoff run
signoff/capelin_uoc.toml` counts as signed off.

| Command            | What it does                                                     |
|--------------------|------------------------------------------------------------------|
| `bash .ci/run`     | landing checks: lock, design, bench, coverage, mutants, pytest, lint, four-state check, flow through global placement with the floorplan and scan checks and `signoff run --early` |
| `make synth`       | ORFS synthesis                                                   |
| `make place`       | floorplan, power grid, scan replace, placement, scan stitch      |
| `make route`       | clock tree, repair, global and detailed route, final database    |
| `make views`       | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, bump plan |
| `make signoff`     | everything to GDS, then the own scripts and the sign-off command |
| `make lint`, `make picture` | Verilator lint, and the placement picture in runs/     |
| `make model`       | the two Murphi models (outside CI)                               |

Stages write to `build/`, each saving a database, and rerun when the content
of their inputs changes.

## Status

Figures are from the RTL of commit `f2ef54c` (frozen), the bench of commit
`985bd13`, the flow scripts of commit `be3edad` and the runs recorded in
`runs/` (the third pass is in `runs/route_third.rst`). Two later script
changes were not used by the recorded runs up to signoff-2: `a712cb5`
changes the delay-stage count of `flow/scripts/clock_fixes.tcl`, and
`e7deabe` moves design repair and the slew step after timing repair in
`flow/scripts/global_route.tcl`, which only groute-5 ran. Paths and power
that touch the SRAMs rest on the kit's typical-only macro views, so those
figures are estimates.

The RTL is frozen at `f2ef54c` (specification, section 13). The die outline
at freeze is 233.712 x 146.070 um, core 229.392 x 141.750 um.

Closed: the specification, interface and review table; the reference model;
the two Murphi models; the full RTL at `UOQ_DEPTH` 32; the independent bench
(12 runs, 100% lines, 98.5% branches, 28 of 30 and 20 of 20 mutants, in CI);
constraints for both modes; scan (16 chains of 367 and 368 flops, shift
simulation through every chain of the final netlist); the clock tree with the
SRAMs on the register tree and the port registers and far sinks fixed on the
tree; global route with no overflow; a routed database, GDS and two full
sign-off runs in both modes (signoff-1 and signoff-2, the latter recorded in
`runs/signoff.csv`). In signoff-2 lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
power, ir, corners, parasitics, sdc, constrained, exceptions and goals
passed, hold closed in both modes, and port skew and capacitance, which
failed in signoff-1, passed.

Open, each in `signoff/pending` with its figure:

- Routing. The recorded route was stopped after its first repair pass
  (`ROUTE_END_ITER=1`) so that a sign-off run fitted in the session
  (droute-4, 6,754 router violations, mostly
  M2 end-of-line rules, in the same places as in droute-3: above the data
  row and in the east strip, where the data macros' read and write data meet
  the queue and the fill logic). The LVS shorts (278) and the DRC markers
  (229 in 13 rules, in 72 of 360 windows) follow from it. The first two
  router passes took 1 h 28 min on 14 threads; a full route has not been run.
- Slack: -20.4 ps setup at SS on two writes into a data macro, whose write
  data crosses the macro field on a 53.7 fF wire.
- Clocks: two clock pins of one leaf net in the queue at 82.8 ps at TT
  against 60, after routing (46.7 ps at the tree stage).
- Electrical: 104 slew pins at SS (worst 548 ps against 320) on nets that
  cross the data-macro field and on `u_fill` and `u_deliver` nets that
  timing repair rerouted after the slew step at global route.

`make signoff` builds through the ECO stage and a full route, which neither
sign-off run's database had: both judged a route stopped after its first
repair pass (`ROUTE_END_ITER=1`) with no ECO, so `make signoff` has not been
run end to end. After the pending list was brought to signoff-2's figures,
a run of the six failing groups alone (`--only`) read OPEN for each; a full
run with that list has not been made. The hand-off views were written and
checked from the signoff-1 database only; they are not committed.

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
  request is accepted. A k-induction proof with SymbiYosys on `u_deliver`
  and `u_miss` with free inputs showed that the two never coincide; the
  proof was run once in a scratch folder and is not in the repository.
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
  crosses the data-macro field. Such nets carry the worst slew misses (548 ps
  against 320 in signoff-2) and the worst setup path. Sizing up their
  drivers (`flow/scripts/slew_fix.tcl`) ran before the last timing repair
  at global route in groute-4, which then left new misses behind it. Design
  repair and the slew step now run after timing repair; on the cts-4
  database that left no slew or capacitance miss at global route (groute-5,
  41 before), but groute-5 has not been routed. A repeater at a
  clear corner of such a net's path was tried and crashed both the
  legalizer (built with `insert_buffer`) and the global router's
  incremental update (built in the database); it is not in the flow.
- The ECO stage has only been tried on the global-route database. Whether
  its `detailed_route` on a routed database reroutes only the touched nets or
  the whole block, and how long that takes here, is not known.
- A second `detailed_route` session on the database that `ROUTE_END_ITER`
  leaves does not go on with the repair: a trial on six threads started the
  initial pass again ("Completing 10% with 0 violations" after 5.5 minutes,
  as in a fresh route) and was stopped there. A route must therefore run
  to the end in one session.
- The sign-off DRC ran on 72 of the die's 360 windows; the other windows
  were not checked in signoff-1 or signoff-2.
- Hold repair on the built tree stopped with `RSZ-0064` at -29.7 ps after
  1,797 buffers in cts-4 (cts-2 reached +2.4 ps on the same tree structure),
  on scan paths from the clock-gated trees, which reach their flops about
  75 ps before the register tree at FF. Global route then added 1,494 more.
  The cause of the difference to cts-2 has not been found.
- The free site beside each cell at legalization was meant to cut the M2
  end-of-line keep-outs; the router's first pass had as many as before
  (10,938 against 11,361), so it has not shown a gain. It stays in the flow
  as run for signoff-2.
- A placement density of 0.50 with heavier derating of M2 to M4 at global
  route was tried (place-5, groute-3) and gave 23% more wire and -843 ps
  after design repair; it was stopped and is not in the flow.
- The recorded runs place-6 to droute-4 were made in a build folder of their
  own (`FLOW_DIR=build/flow_y`), and the final stage, GDS and sign-off run
  on droute-4's database by hand, as for signoff-1.
