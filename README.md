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

![Routed layout of the hit-latency repair (signoff-13's final picture, reduced by make routed-picture; supply mesh and fill hidden)](runs/routed.png)

The specification is `doc/plan.rst`, with the ports and their cycle-exact
behaviour in `doc/interface.rst`, the review table in `doc/design_review.rst`
and the integration notes in `doc/integration.rst`. The hand-off views are
in `views/` (`views/README.rst`).

## Targets and results

The signed-off block is the hit-latency repair: the RTL of commit
`5111276`, in which a short block's held line leaves the line builder in the
next cycle whatever follows on the link, laid out by the flow on `main`
(spare cells, decap cells and the scan-enable tree of release 1.1 in work).
Its run, hitlat-2, was `make final gds THREADS=12` from an empty build
folder, and signoff-13 was `make signoff THREADS=12 RELEASE=1` on the same
build: the own scripts, the views, the sign-off command with `--release`
(`SIGNOFF PASS`, 31 groups passed, nothing open, record passed), the drop
maps, the power check at SS and the drop at 1.00 and 1.25 times the
workload's power, every step passing (`runs/hitlat_first.rst`). The power
check takes the workload's sustained hit window with random op contents.
release-6, `make signoff THREADS=12 RELEASE=1` from a clean clone of
`3ce2982` with an empty build folder, passed every step in one sitting of
1 h 29 min and ended `SIGNOFF PASS`; all 18 of its stage results, from the
synthesis netlist to the GDS, are equal to hitlat-2's. The figures below
are the sign-off command's, on its extraction, from signoff-13, and
release-6 read the same. The commits after `3ce2982` change the metal-only
ECO stage, its configuration and the records only.

| Target                                   | Limit                | Measured                              | Run            |
|------------------------------------------|----------------------|---------------------------------------|----------------|
| Core clock at SS, 5% OCV, extracted      | 1.176 ns, WNS >= 0   | +23.0 ps (closure margin +10)         | signoff-13     |
| Hold at FF, extracted                    | >= 0                 | +4.96 ps (closure margin +5, missed by 0.04 ps) | signoff-13 |
| Port registers about the mean clock      | within 58.8 ps       | at most 42.5 ps (SS)                  | signoff-13     |
| Clock-pin slew at TT                     | <= 60 ps             | 37.2 ps                               | signoff-13     |
| Slew at SS                               | <= 320 ps            | 270.5 ps (closure aim 300)            | signoff-13     |
| Hit ops per cycle (workload)             | >= 5.99              | 6.00                                  | signoff-13     |
| Hit latency                              | <= 7 cycles          | 7, also after a configuration packet, packets of kinds 2 and 3, or joining blocks | signoff-13 |
| Decoder pass-through latency             | <= 4 cycles          | 3                                     | signoff-13     |
| Cells                                    | about 50,000         | 46,006 synthesized, 50,335 in the final netlist (decap and fill aside) | signoff-13 |
| SLVT share                               | <= 25%               | 0.7% of 50,335 cells                  | signoff-13     |
| Outline                                  | 1.6:1 at 48%         | 233.712 x 146.070 um                  | signoff-13     |
| Static IR drop per rail (workload power) | <= 2.4%              | 1.53% VDD, 1.77% VSS (estimate)       | signoff-13     |
| Static IR drop at 1.25 x workload power  | <= 3%                | 1.91% VDD, 2.22% VSS (estimate)       | signoff-13     |
| Power, hit window at TT / SS             | none                 | 61.03 / 58.47 mW, 43.5 of it macros (estimate) | signoff-13 |
| Signal layers                            | M1 to M7             | M2 to M7                              | signoff-13     |
| Router violations                        | 0                    | 0                                     | signoff-13     |
| LVS (shorts, opens)                      | 0                    | 0 shorts, 0 of 50,572 nets open       | signoff-13     |
| DRC markers (judged rules)               | 0                    | 0 (158 of 360 windows, four draws)    | release-6      |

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

Closed: the hit-latency repair, the sign-off power and drop over the
specified peak workload, and five corrections of the specification.

- The line builder emits a held line that holds a block's first instruction
  in the next cycle whatever follows on the link, so a hit from an idle
  block takes 6 edges for a block of six or more instructions and 7 for a
  shorter one (interface specification, sections 4.1 and 9; specification,
  sections 2.1 and 3.2). The latency case checks a short block followed by
  a configuration packet, by packets of kinds 2 and 3 and by one and two
  joining blocks, which gave 8 to 10 before the repair, and the remainder
  of a block of eight with kind 0 on the idle link. The reference model
  and its line-builder cases follow the same rule. The workload keeps 6.00
  ops per cycle at queue depths 16 and 32 (`tests/bench_depths.sh`).
- The sign-off power check takes the workload run's sustained hit window
  (1,726.7 to 3,137.9 ns), and every op bit is random (32.0 of 64 bits
  change per rename lane write, against 11.0 before). Power, drop and the
  bump plan's IR result are signoff-13's (specification 9.3 and 11,
  integration notes 6.2 and 6.3, `views/README.rst`).
- The clock-tree repair now holds clock-gate clock pins to the clock-pin
  slew limit and moves a far sink to a nearby leaf (`runs/hitlat_first.rst`,
  section 2).
- `make eco-metal` on release-6's database (metal-2) put two spare
  inverters in series into `u_miss/_207_` and a spare flop behind them,
  routed four nets in one pass with no DRT-1231 stop in 968 s, and kept
  setup at +23.0 ps and hold at +5.0 ps (flow reading). Its `[frozen]`
  sign-off, signoff-14, ended `SIGNOFF PASS` with 0 cells added or moved
  and 14 nets rerouted. A first attempt (metal-1), in which the flop read
  the net at its driver, gave hold -3.5 ps at FF.
- `.ci/run` passed on a clean clone of `5b53d07` (the signed-off design
  with the metal-only ECO's fix and the records of release-6) with an empty
  HOME in 782 s; the later commits change only the records, the README and
  the specification's section 13.

The RTL changed from the frozen `f2ef54c` only in `rtl/uoc_fetch_in.sv`
(`5111276`, specification, section 13). Nothing in the locked limits was
found to misstate the requirements.

Release 1.0 (tag `v1.0`, commit `4071fe3`) stays buildable from its tag and
keeps its release-5 sign-off, but it has the hit-latency fault above and
took power over the whole workload run. The databases and figures of
release 1.0 are in `runs/release_third.rst`.

Open:

- Release 1.1 (spare cells, decap cells, the timed scan-enable tree and a
  rehearsed metal-only ECO) is not tagged. The signed-off database carries
  the 49 spare groups (1.29% of the cell area, reach 19.4 um), 25,088 decap
  cells and the scan-enable tree, and release-6 and signoff-14 above are
  its clean-clone run and its metal-only rehearsal. The hold margin, the
  cause of the DRT-1231 stops and the review table's entries for release
  1.1 are not done.
- Hold at FF is +4.96 ps, 0.04 ps under the closure margin of +5 ps that
  release 1.0 kept (the requirements' bar of 0 is met). No further attempt
  was made.
- The sign-off DRC judges 72 of the die's 360 windows per draw. Four draws
  on this GDS (release-6's and seeds 2 to 4) covered 158 windows with no
  marker in the judged rules; the other 202 were not checked.
- The clock-pin slew failure of spare-1 (78.9 ps at TT) was read on a
  database that no longer exists, so whether it had the cause found in
  hitlat-1 was not shown.
- The clock-gating checks were not read again on this database.

Known weaknesses, found by the project's own probes and reading:

- Short sequential blocks now give lines of their own joined count (two
  blocks of two give one line of four), because each such block's line
  leaves in the next cycle. Code made of blocks of two to five
  instructions therefore fills the cache with shorter lines than before,
  and the hit stream of such code gives fewer ops per cycle. Blocks of six
  or more still give lines of six.
- Two of the 30 drawn mutants survive: a stuck term of the outstanding
  FIFO's empty flag, which matters only for a decoder beat with nothing
  outstanding (a beat that the decoder interface forbids), and the reset
  value of a PLRU root bit, which every fill rewrites before the tree is
  first read.
- Three branches of the FTQ (`rtl/uoc_ftq.sv` lines 177 to 181) are not
  reached. Each needs a data read issued in the cycle in which a miss
  request is accepted, which cannot happen: `make formal` (in CI) proves by
  k-induction on the whole block, with every input free, that `read_issue`
  and `request_accept` are never high together after reset.
- `u_dec_in` drops a decoder beat in the redirect cycle but not in the cycle
  after it, which the protocol forbids the decoder to use. Only an RTL
  assertion would catch such a beat.
- The default `DEPTH` of `uoc_uop_queue` and `uoc_deliver` is 24, while the
  top sets 32 (the sub-modules are never used at their default).
- The pipeline model's progress pass runs at two line keys, so it never
  reaches a fill into a full set or the PLRU choice. Neither Murphi model
  covers the line builder, configuration or the PLRU order. The reference
  model is timeless and the bench does not use it.
- The ECO's router, started on the routed database, stops once with
  DRT-1231 on a scan-enable pin of a net that the ECO did not touch
  (in hitlat-2 `u_uop_queue/g_entry[22].op[28]`, in every release 1.0 run
  `u_fill/g_entry[0].g_lane[1].stored_op[27]`); `eco_route.sh` clears that
  net and starts again. Why the pin has no access point in that session
  was not traced, so a metal-only ECO on this base may need the same
  second attempt.
- The ECO's repair sees changed nets without parasitics (wire-load models),
  which is why it makes no clock edit; its repeaters and hold buffers rest
  on the same estimate.
- A route must run to the end in one `detailed_route` session; a second
  session on a partly repaired database starts the initial pass again.
