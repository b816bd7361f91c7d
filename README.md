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

![Routed layout of release 1.0 (release-5's final picture, reduced by make routed-picture; supply mesh and fill hidden)](runs/routed.png)

The specification is `doc/plan.rst`, with the ports and their cycle-exact
behaviour in `doc/interface.rst`, the review table in `doc/design_review.rst`
and the integration notes in `doc/integration.rst`. The hand-off views are
in `views/` (`views/README.rst`).

## Targets and results

Release 1.0 is built from commit `4071fe3`, which tag `v1.0` marks. Its
release run, release-5, was `make signoff THREADS=12 RELEASE=1` from a
clean clone of `4071fe3` with an empty build folder, in one sitting of
3 h 15 min: the flow to GDS with its ECO, the own scripts, the views, the
sign-off command with `--release` (`SIGNOFF PASS`, 30 groups passed,
nothing open, the record check passed), the drop maps, the power check at
SS and the drop at 1.00 and 1.25 times the workload's power, and every step
passed. signoff-11, the `--record` run on release-5's database, wrote a
`runs/signoff.csv` byte for byte equal to the committed one.
The figures below are on the sign-off command's extraction; each was read
in release-5 and is equal in release-1 to release-4, and release-4 and
release-5 are equal in every stage from synthesis to the GDS
(`runs/release_third.rst`, `runs/release_second.rst`,
`runs/release_first.rst`). The commits after `4071fe3` change only records
and documents. Tag `v1.0` was first on `c9aa4e3` (release-2's landing),
then on `9207884` (release-4's records).

| Target                                   | Limit                | Measured                              | Run            |
|------------------------------------------|----------------------|---------------------------------------|----------------|
| Core clock at SS, 5% OCV, extracted      | 1.176 ns, WNS >= 0   | +10.1 ps (closure margin +10)         | release-5      |
| Hold at FF, extracted                    | >= 0                 | +5.1 ps (closure margin +5)           | release-5      |
| Port registers about the mean clock      | within 58.8 ps       | at most 50.9 ps (SS)                  | release-5      |
| Clock-pin slew at TT                     | <= 60 ps             | 51.0 ps                               | release-5      |
| Slew at SS                               | <= 320 ps            | 285.9 ps (closure aim 300)            | release-5      |
| Hit ops per cycle (workload)             | >= 5.99              | 6.00                                  | release-5      |
| Hit latency                              | <= 7 cycles          | 7                                     | release-5      |
| Decoder pass-through latency             | <= 4 cycles          | 3                                     | release-5      |
| Cells                                    | about 50,000         | 46,008 synthesized, 50,053 placed     | release-5      |
| SLVT share                               | <= 25%               | 0.9% of 50,053 cells                  | release-5      |
| Outline                                  | 1.6:1 at 48%         | 233.712 x 146.070 um                  | release-5      |
| Static IR drop per rail (workload power) | <= 2.4%              | 1.52% VDD, 1.76% VSS (estimate)       | release-5      |
| Static IR drop at 1.25 x workload power  | <= 3%                | 1.91% VDD, 2.20% VSS (estimate)       | release-5      |
| Power, workload at TT / SS               | none                 | 57.65 / 55.72 mW, 43.5 of it macros (estimate) | release-5 |
| Signal layers                            | M1 to M7             | M2 to M7                              | release-5      |
| Router violations                        | 0                    | 0                                     | release-5      |
| LVS (shorts, opens)                      | 0                    | 0 shorts, 0 of 51,049 nets open       | release-5      |
| DRC markers (judged rules)               | 0                    | 0 (216 of 360 windows, twelve draws)  | release-3 to -5 |

## Building

The tools are the machine's: Yosys, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, ImageMagick (for
`make routed-picture` only), rumur (Debian package,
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
| `make routed-picture` | after `make signoff`: the final stage's picture, reduced, as runs/routed.png (ImageMagick) |
| `make formal`      | k-induction proof that a data read never meets a miss accept     |
| `make model`       | the two Murphi models and the pipeline model's progress pass (outside CI) |
| `make pdn-drop`    | static drop of the floorplan's power grid at the workload's power |
| `make ir-scaled`   | last step of `make signoff`: drop of the grid as built at 1.00 and 1.25 times the sign-off power check's instance power |

Stages write to `build/`, each saving a database, and rerun when the content
of their inputs changes.

## Status

Release 1.1 is in work and is not signed off. Release 1.0 is the released
block, built from tag `v1.0` (commit `4071fe3`), and every figure in the
table above is release 1.0's. The flow on `main` now builds release 1.1 from
the same RTL, and a clean clone of `main` no longer rebuilds release 1.0's
database; `git checkout v1.0` does. Release 1.1 adds, against 1.0:

- 49 spare-cell groups of 17 cells (90.7 um2, 1.39% of the cell area), placed
  and fixed before global placement, each input on its group's tie, outputs
  open, the two flops of each group on the clock tree from the start; the
  reach from the control units' cells to the nearest spare of each function
  is at most 20.1 um at placement (`make spare-report`, specification
  section 6.4),
- decap cells beside the clock-tree leaves, clock gates, queue crossbars and
  macro pin edges, ahead of detailed routing (23,659 cells, 2,339.1 um2 in
  spare-1; specification section 6.5),
- a four-level scan-enable tree from the west port in place of repair's
  chain of `BUFx24` (5 to 26 levels, up to 2.17 ns at SS in release 1.0),
  and a shift mode that times the `scan_en` transition at the shift clock
  instead of holding it by case analysis (`make scan-enable-report`),
- `make eco-metal`, a metal-only ECO rehearsal stage with its own sign-off
  configuration (`signoff/capelin_uoc_eco_metal.toml`, `[frozen]`).

Its first full run, spare-1 (`runs/release11_first.rst`), routed with 0
violations, and its ECO route (rerun alone after the out-of-memory killer
stopped it beside a second router) routed in one pass with no DRT-1231
stop. Its final stage reads setup +6.6 ps and hold +1.1 ps in the flow's
own timing, so both closure margins (+10 and +5 ps) are missed, against
+10.1 and +5.1 ps in release 1.0. The scan-enable tree reaches its 6,862
pins in 4 to 6 levels, at most 378 ps at SS, with 114 ps of slew. The sign-off command
(`--release`) on it ended `SIGNOFF FAIL` on `clocks` (clock-pin slew at TT
78.9 ps against 60, cause not read), besides `rebuilt` and `record`, which
hold release 1.0's views and record. Open for release 1.1: the clock-pin
slew, the closure margins, DRC draws, the views and `runs/signoff.csv` again,
the release run from a clean clone and tag `v1.1`, and the metal-only
rehearsal on release 1.1's own database (so far only on a scratch base from
release 1.0, where it routed in one pass and passed every sign-off check but
`record`). The sign-off command's `structure` and `equiv` checks passed with
the spares on a placed database, with no entry. `.ci/run` passed on a clean
clone of `66eb14f` (the flow of release 1.1 as landed) with an empty HOME in
1,311 s; the later commits change only records and the README.

Release 1.0. Figures are from the RTL of commit `f2ef54c` (frozen), the flow
of commit `4071fe3` and the runs recorded in `runs/` (`runs/release_third.rst`
for the release run release-5, the record run signoff-11, the drop runs
ir-3 and ir-4 and the DRC draws). `.ci/run` passed on a clean clone of
`23c6cc2` (the records of release-5) with an empty HOME in 1,193 s; the
later commits change only the README.

Closure with margin: closed. A clean clone of `4071fe3` ran the whole
`make signoff` in one sitting of 3 h 15 min (release-5, beside DRC draws;
release-2 took 2 h 0 min alone) and ended `SIGNOFF PASS` with every own
script passing; the closure margins are met (setup +10.1 ps, hold +5.1 ps,
slew 285.9 ps). Five clean-clone builds (release-1 to release-5) gave the
same sign-off figures, and release-3 to release-5 are equal in every stage
from synthesis to the GDS.

Hand-off and release: release 1.0. The views of the release database are
committed with `[[rebuilt]]` entries, which release-5 held equal to the
views it built, and the drop maps of both rails are in `views/`, equal to
release-5's. `runs/signoff.csv` is the record that signoff-9 first wrote;
signoff-10 and signoff-11, the `--record` runs on release-4's and
release-5's databases, wrote it again byte for byte, and release-5's `--release` run compared with it and passed.
The drop at 1.25 times the workload's power is the last step of `make
signoff`: 1.91% VDD and 2.20% VSS against 3% in release-5, with M8 and M9
at the sheet resistance that the sign-off ir check uses. The integration
notes, the specification and interface as built and the review table name
the release runs.

The RTL is frozen at `f2ef54c` (specification, section 13). The die outline
at freeze is 233.712 x 146.070 um, core 229.392 x 141.750 um, within the
locked die-area goal. Nothing in the locked limits was found to misstate
the requirements.

Closed: the specification, interface and review table; the reference model;
the two Murphi models, the pipeline model with a progress pass; the full
RTL at `UOQ_DEPTH` 32; the independent bench (12 runs, 100% lines, 98.5%
branches, 28 of 30 and 20 of 20 mutants, in CI), whose scoreboard checks
every cache read after a code-write flush; six deliberate faults, each
caught by the run that its `[[fault]]` entry names; constraints for both
modes; scan (16 chains of 367 and 368 flops, shift simulation through every
chain of the final netlist); the power grid's drop run as `make pdn-drop`;
the closure flow's database signed off with the closure margins
(signoff-8 and signoff-9). `make formal` (in CI) proves by k-induction
that a data read is never issued in the cycle in which a miss request is
accepted. The drop run's 5 to 6% difference from the sign-off ir check
(ir-2) is traced to the resistance of M8 and M9 (ir-3), and `make signoff`
now runs the drop at 1.25 times the power with the sign-off check's figure.

Open:

- The clock-gating checks: 969 checks, worst +11.4 ps and 20th worst
  +26.1 ps at SS on the final database (flow extraction); the FTQ gates'
  enables from `fb_data` run to every clone of their gate.
- Setup and hold sit 0.1 ps above their closure margins.
- The sign-off DRC judges 72 of the die's 360 windows per draw. Twelve
  draws on the release GDS (release-3's to release-5's, which are equal)
  covered 216 windows with no marker in the judged rules; the other 144,
  most of them over the data-macro field and along the south edge, which
  the draws rarely take, were not checked.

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
  top sets 32 (the sub-modules are never used at their default).
- The pipeline model's progress pass runs at two line keys, where both
  lines fit in one set, so it never reaches a fill into a full set or the
  PLRU choice (three keys did not finish in five minutes). Neither model
  covers the line builder, configuration or the PLRU order. The reference
  model is timeless and the bench does not use it.
- The scan enable is buffered as a chain of about 22 `BUFx24` cells.
- The ECO's router, started on the routed database, stops once with
  DRT-1231 on a scan-enable pin (`u_fill/g_entry[0].g_lane[1].stored_op[27]`)
  of a net that the ECO did not touch, in every run so far (eco9-1, make-3,
  eco-4, release-1 to release-5); `eco_route.sh` clears that net and starts again, which costs about
  12 minutes. Why the pin has no access point inside the router's tile only
  in that session was not traced.
- The ECO's repair sees changed nets without parasitics (wire-load models),
  which is why it no longer edits the clock (`runs/make_third.rst`,
  section 4); its repeaters and hold buffers rest on the same estimate.
- A second `detailed_route` session on the database that `ROUTE_END_ITER`
  leaves does not go on with the repair: a trial on six threads started the
  initial pass again and was stopped there. A route must therefore run to
  the end in one session.
- A placement density of 0.50 with heavier derating of M2 to M4 at global
  route was tried (place-5, groute-3) and gave 23% more wire and -843 ps
  after design repair; it was stopped and is not in the flow.
- Hold repair stopped with `RSZ-0064` on one scan input in cts-4 and cts-5.
  A fresh session on cts-5's database repaired that endpoint in its first
  pass, so the tree stage now estimates parasitics again before hold repair.
  No later run stopped there, but the mechanism inside the repair was not
  traced.
