# ARETE-RALU

ARETE-RALU is the multi-job reduction ALU of one eight-port group of an AI cluster switch. It sums, or takes the
maximum or minimum of, contributions to up to 64 concurrent collective jobs in FP32, BF16, FP8 (E4M3, E5M2) or
INT32, at 32 elements per cycle and 1.05 GHz, or 1.15 GHz in its faster speed grade. Packets arrive on a 1,024-bit
ingress stream, are decoded to FP32 or INT32 rows, accumulated row by row in SRAM, rounded back to the job's format
and sent on a 1,024-bit egress stream. Software sets up jobs over a 32-bit APB port. The block is built in ASAP7 as one SLICER partition, four LANE
partitions and the top, with 50 SRAM macros.

![Routed top level](doc/images/ralu_top_final.png)

The picture shows the routed top of release 1.3.1 (run 20, trial j, commit 8857dae), closed at 0.869 ns: the
SLICER column on the west beside the ingress port region, the 2 x 2 LANE array, the centre column with the keep-out
south of the middle channel, and the result path in the east column. The routed partitions are in
`doc/images/ralu_lane_final.png` and `doc/images/ralu_slicer_final.png`, the west margin in
`doc/images/ralu_top_margin.png`. Release 1.1.1's bridge change is pictured in `doc/images/ralu_top_bridge_before.png`
and `doc/images/ralu_top_bridge_after.png`.

Release 1.3.1 mends three defects of release 1.3's RTL: a packet right behind a dropped packet could take its first
row from it, a window write or an ABORT could let a later packet overtake a committed one on an accumulator row,
and the APB bridge could be split by a core reset. Its layout (run 20, commit 8857dae) gave `SIGNOFF PASS` at
every level under the configurations of both speed grades, 1.05 GHz and 1.15 GHz, whole and with `--release`, on
one build, and the project's own checks passed at both periods (run 21). Run 21 ran the steps of `make signoff` by
hand on the session's build; a `make signoff` from a clean clone is still to be run. See Release 1.3.1 below. Release 1.3, signed off in run 19, builds from commit 58116f8, and release 1.2, signed off in
run 16, from commit 8e2e446.

## Targets and results

The block has two speed grades on one layout: 1.05 GHz (0.952 ns), which `signoff/NAME.toml` judges, and 1.15 GHz
(0.869 ns), which `signoff/NAME_1150.toml` judges. Figures of release 1.3.1 come from the whole sign-off runs and
the project's checks of run 21 on the layout of run 20 (commit 8857dae), and the flow's own figures from run 20.
Those of release 1.3 come from its release run, run 19, on commit 58116f8. Where a figure does not depend on the
period, the grade's column says so.

| Target | Limit | Release 1.3.1 at 1.05 GHz (0.952 ns) | Release 1.3.1 at 1.15 GHz (0.869 ns) | Release 1.3 (run 19), 0.952 / 0.869 ns | Source |
|---|---|---|---|---|---|
| Sustained throughput, eight mixed jobs, 1 KB packets | at least 28 elements per cycle (7/8 of peak) | 32.0 | 32.0 | 32.0 | bench `workload`, sign-off bench check |
| Same-row reissue | at most 6 cycles | 6 | 6 | 6 | bench `same_row` |
| Format change | at most 1 bubble cycle | 0 | 0 | 0 | bench `format_change` |
| Power, the bench's workload | LANE 41.6 / 43.0, SLICER 12.7 / 13.5, top 194.3 / 201.7 mW at 0.952 / 0.869 ns (release 1.3's goals) | LANE 39.57, SLICER 12.35, top 187.32 mW (the top with its partitions) | LANE 40.86, SLICER 13.04, top 194.24 mW | LANE 39.55 / 40.83, SLICER 11.90 / 12.56, top 186.43 / 193.29 mW | sign-off power |
| Setup at SS, 5% OCV, extracted | WNS 0 | LANE +27.6, SLICER +21.9, top +99.6 ps; flat +103.8 ps | LANE +6.8, SLICER +1.1, top +16.6 ps; flat +20.8 ps | LANE +28.5 / +7.8, SLICER +29.4 / +8.6, top +126.1 / +43.1 ps; flat +105.4 / +22.4 ps | sign-off, flat timing |
| Hold at FF | 0 | LANE +8.1, SLICER +1.4, top +6.4 ps; flat +2.9 ps | LANE +8.1, SLICER +1.4, top +6.4 ps; flat +2.9 ps | LANE +5.1, SLICER +2.0, top +8.0 ps; flat +6.7 ps | sign-off, flat timing |
| Hold and setup after the timing ECO, both modes | at least 2 ps (specification, Timing ECO and late changes) | the ECO works at 0.869 ns | LANE +6.2 / +6.8, SLICER +2.3 / +2.3, top +16.4 / +6.5 ps (setup at SS / hold at FF, both modes) | LANE +7.9 / +4.8, SLICER +7.0 / +2.0, top +43.1 / +8.0 ps at 0.869 ns | flow ECO figures |
| Clock insertion, root to any flop or macro pin | at most 646 ps | 525.5 ps (SS), 321.2 ps (FF) | the same layout | 525.9 ps (SS), 312.0 ps (FF) | latency table |
| Skew over the hierarchy | at most 120 ps | 117.7 ps (SS), 90.7 ps (FF) | the same layout | 103.2 ps (SS), 74.1 ps (FF) | latency table |
| Hold buffers | under 7% of cell area | LANE 2.55%, SLICER 5.11%, top 5.37%; chip 4.18% | the same layout | LANE 2.36%, SLICER 5.57%, top 5.54%; chip 4.24% | layout check |
| SLVT share | at most 25% of cells | LANE 7.36%, SLICER 11.09%, top 2.20%; chip 5.60% | the same layout | LANE 6.99%, SLICER 7.93%, top 1.59%; chip 4.77% | layout check |
| Starting utilization per partition | 62% | LANE 61.86%, SLICER 61.84%, spares not counted | the same layout | LANE 61.86%, SLICER 61.79% | floorplan check |
| Spare cells | about 1 to 2% of standard-cell area | LANE 1.81%, SLICER 1.37%, top 1.52% | the same layout | LANE 1.84%, SLICER 1.41%, top 1.48% | flow figures, layout check |
| Plain channels between partitions | at most 12 um | 8.09 um between the LANEs, 7.78 um from the SLICER | the same layout | 8.09 and 7.78 um | layout check |
| Outline | LANE 10,600, SLICER 6,970, top 98,000 um2 | 10,405, 6,784.2, 96,119 um2 (the block's outline is release 1.2's) | the same layout | 10,405, 6,692.6, 96,119 um2 | sign-off goals |
| Static IR drop | 0.5% per partition, 2.0% top | LANE 0.338%, SLICER 0.473%, top 1.378% (fed at the bumps, partitions charged) | LANE 0.354%, SLICER 0.475%, top 1.423% | LANE 0.425% / 0.465%, SLICER 0.475% / 0.477%, top 1.377% / 1.422% | sign-off |
| Scan chains | at most 2,500 flops, one level each | LANE 1,084, SLICER 1,607, top 2,313; all 31 shift | the same layout | LANE 1,084, SLICER 1,600, top 2,313; all 31 shift | scan shift |
| DRC | no marker beyond the classes that the kit's own blocks break | 0 judged markers at every level | the same layout | 0 judged markers at every level | sign-off |
| LVS, router | no error, no router violation | 0 shorts, 0 opens and 0 router violations at every level; the kit has no LVS deck, and the sign-off command traces metal and vias to the cells' pins | the same layout | the same | sign-off |
| Sign-off | `SIGNOFF PASS` at every level | PASS at every level, also with `--release` | PASS at every level, also with `--release` | PASS at every level, also with `--release` | run 21, run 19 |

Setup and hold figures rest in part on the SRAMs' typical-only views and are estimates where a path touches an
SRAM, as are the SRAM clock pin figures and the SRAM power (1.5 mW each).

Runs are listed in `runs/runs.rst`, with the sign-off report lines of each run that decided something. Bench
figures come from the twelve bench runs on the RTL, which pass in the simulator and in Verilator, and in the
sign-off command's bench check at every level and at both periods.

## Release 1.3.1

Release 1.3.1 mends three defects of release 1.3's RTL, each with a test of the project's own that fails on
release 1.3 (design review rows D1 to D5), and keeps the ports, registers, port budgets, both speed grades and the
block's outline:

- A packet right behind a dropped packet took its row 0 from the dropped packet, whose first row unpack had already
  written into the same staging slot. The time-slicer now takes a staged pointer that stops at the first slot of a
  packet whose verdict is not yet known. Bench case `drop_reuse`.
- After a window write or an ABORT, a first contribution could overwrite an accumulator row that a last packet,
  held for result credits, had not yet read. A row is now held while any older packet in the issue window still
  has that accumulator row to issue, whatever its job and base (bench case `window_move`), and last packets start
  in commit order, without which the new hold could hang the time-slicer (bench case `last_order`).
- The APB bridge read the asynchronous core reset state at the same edge in several flops, which could leave a
  request high after the access had been answered with an error. The bridge now reads it through one more flop
  without a reset, its request is low outside the state that waits for the core, and the core's answer registers
  keep their value through a core reset. `make bridge-split` starts the bridge from every split state. Errors are
  now answered for every access whose access phase is first sampled up to the second `apb_clk` edge after `rst_n`
  rises (interface document, section APB registers).

`make order-trials` and `make bridge-trials` show each of these tests failing on a patch that takes its part back
to release 1.3, and CI runs them. The interface document and the specification also correct six statements that
were false of release 1.3 or left an outcome open.

Every level is laid out again (run 20 of `runs/runs.rst`, trial j, commit 8857dae). The scan outputs get a buffer
of their own where the chain's last flop also has a functional load, the result buffer's row gates join the top's
useful-skew groups, and the timing ECO may give a hold cell a faster buffer where a path misses the setup margin and
the cell's hold can pay for it. The GDS:

| Level | GDS (SHA-256) |
|---|---|
| `ralu_lane` | `c96669aa55b5edd653704c1eb05c38ec81304cc751095ac40620aa9732fc32e4` |
| `ralu_slicer` | `94065b2b252b7e4ff8d6cf02a0ec42334392f19e28f2bf95ce46dea801ab72fe` |
| `ralu_top` | `7cf4526783a92f4109604aa7abe61fcc7e8dfda3bfc88bc780db780e32f66c10` |

Run 21 ran the sign-off command whole on each configuration with `--record`, on the build of run 20, partitions
first, which wrote both grades' rows into `runs/signoff.csv`, and again with `--release`, where `record` compares
each figure with those rows:

| Configuration | Period | Whole run | `--release` | Setup SS / hold FF (ps) | Power (mW) | Drop |
|---|---|---|---|---|---|---|
| `ralu_lane` | 0.952 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | +27.6 / +8.1 | 39.57 | 0.338% |
| `ralu_lane_1150` | 0.869 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | +6.8 / +8.1 | 40.86 | 0.354% |
| `ralu_slicer` | 0.952 ns | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | +21.9 / +1.4 | 12.35 | 0.473% |
| `ralu_slicer_1150` | 0.869 ns | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | +1.1 / +1.4 | 13.04 | 0.475% |
| `ralu_top` | 0.952 ns | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | +99.6 / +6.4 | 187.32 | 1.378% |
| `ralu_top_1150` | 0.869 ns | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | +16.6 / +6.4 | 194.24 | 1.423% |

The project's own checks then ran on the same build: the floorplan and layout checks (hold buffers, SLVT per level and over the chip, keep-out, channels, chains,
spares), the extraction comparison (no difference in total capacitance at any level), flat timing and the latency
table at both periods, scan shift through all 31 chains, the hand-off port comparison (no difference at any port of
any level, in both modes, at both corners and both grades) and the hand-off trial at both grades (top +99.5 and
+16.5 ps of setup at SS, +6.4 ps of hold at FF, 3 of 3 spoiled copies caught), the four-state reset, the APB
trials, the order trials and the bridge bench with its trial, the LANE's unit bench and write trials, the power
breakdown of every configuration and of its bad inputs, the proofs of the surviving mutants (12 of 12) and their
bad inputs (4 of 4), the equivalence of the routed top with its RTL and the clock reports of both grades
(`doc/clock_report.rst`, `doc/clock_report_1150.rst`). All passed.

Open items of release 1.3.1 (`signoff/pending` lists the first):
- The equivalence of the LANE's routed netlist with its RTL (`make equiv-ralu_lane`, a CI step) gave no answer
  within its hour (INCONCLUSIVE after 2,684 s, no relation found between the registers, the 256 `res_data`
  registers open), where release 1.3's LANE was proved in under a minute. The sign-off command's `equiv` and `rtl`
  checks pass on the same netlist. CI counts the step as open while `signoff/pending` lists `equiv_ralu_lane`.
- `make signoff` from a clean clone has not been run for this release. Run 21 ran its steps by hand on the build
  that run 20 made from an empty folder in this session.
- The SLICER keeps 1.1 ps of setup at SS at 0.869 ns and 1.4 ps of hold at FF in the sign-off command, and its
  ingress entries' flops are clocked up to 38 ps before the mean at SS and after it at FF, which narrows the window
  between the ingress port budget and hold.
- The skew over the hierarchy is 117.7 ps at SS, within the 120 ps target but over the clock plan's budget of
  100 ps.
- SLICER mutant 99 (the valid bit of the oldest window entry stuck at 1 in its retire term) survives the draw and
  is proved to change no output (`make proofs`). The SLICER's mutant caught only by the extra benches stays a
  survivor at a release, as in release 1.3.
- The top's pins follow the new SLICER's pins: the ingress data pins moved south against release 1.3 (see the
  integration notes, section Outline and pins). The outline and the clock pin are unchanged.
- The `CTS_SLVT_GATES` option of the clock tree stage is set by no level; the layout check forbids SLVT clock cells.
- The top's Liberty views keep the minimum periods that the model writer gives, and the locked
  `tb/unit/ralu_alu_lane_tb.sv` lacks a timescale, as in release 1.3.

## Release 1.3

Release 1.3 cuts the power of the sustained workload at every level and both grades by more than its goals ask, 10%
of the part that the design controls (the SRAMs' fixed 1.5 mW charges left out), and keeps the function, both speed
grades, the block's outline and the other targets of release 1.2 (specification, section Power recovery (release
1.3)).

Run 19 built the layout from commit 58116f8 with `make signoff` in a clean clone, `build/` linked to an empty
folder. Its GDS are byte for byte those of run 18, trial d, on which release 1.3 was closed. Each configuration ran
whole with `--record`, which wrote both grades' rows into `runs/signoff.csv`, and again with `--release`, where
`record` compares each figure with those rows:

| Configuration | Period | Whole run | `--release` |
|---|---|---|---|
| `ralu_lane` | 0.952 ns | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `ralu_lane_1150` | 0.869 ns | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `ralu_slicer` | 0.952 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `ralu_slicer_1150` | 0.869 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `ralu_top` | 0.952 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `ralu_top_1150` | 0.869 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |

| Level | GDS (SHA-256) |
|---|---|
| `ralu_lane` | `c2aabc688da5863558156f85dca6f35588fb4af240984fc7277b1d3048b508c7` |
| `ralu_slicer` | `a811a082df4807107944006555c37c0396740b4421ffe992f4dde8245ce25533` |
| `ralu_top` | `4c96c13a01bf7ff3c84e40bad15a2e527d86f3a448ad59e1f5c4285ff9d4761a` |

The project's own checks then ran on the same build and passed: the floorplan and layout checks (hold buffers,
SLVT per level and over the chip, keep-out, channels, chains, spares), the extraction comparison (no difference in
total capacitance at any level), flat timing and the latency table at both periods, scan shift through all 31
chains, the hand-off port comparison (no difference at any port of any level, in both modes, at both corners and
both grades) and the hand-off trial at both grades (top +126.1 and +43.1 ps of setup at SS, +8.0 ps of hold at FF,
3 of 3 spoiled copies caught), the four-state reset, the APB trials, the LANE's unit bench and write trials, the
power breakdown of every configuration and of its bad inputs, the proofs of the surviving mutants (12 of 12), the
equivalence of the routed top with its RTL and the clock reports of both grades (`doc/clock_report.rst`,
`doc/clock_report_1150.rst`). `signoff/pending` is empty. `make signoff` took 236 min 29 s.

Workload power, the sign-off command's `power_mw` in run 19 (mW), the top counting each partition with its own
whole run of the grade:

| Level | Release 1.2 (run 16), 0.952 / 0.869 ns | Release 1.3 (run 19), 0.952 / 0.869 ns | Goal, 0.952 / 0.869 ns |
|---|---|---|---|
| LANE | 44.26 / 45.84 | 39.55 / 40.83 | 41.6 / 43.0 |
| SLICER | 13.87 / 14.71 | 11.90 / 12.56 | 12.7 / 13.5 |
| Top with its partitions | 207.57 / 215.80 | 186.43 / 193.29 | 194.3 / 201.7 |

Against release 1.2 the part that the design controls (the power less the SRAMs' fixed charges) falls by 18.0% in a
LANE at both grades, 18.1% and 18.4% in the SLICER, and 15.9% and 16.0% over the block with its partitions (0.952 /
0.869 ns), against the 10% asked. Breakdown before (run 17, on run 16's reports) and after (run 19) at 0.952 ns
(`make power-breakdown`, mW):

| Group | LANE, release 1.2 | LANE, release 1.3 | SLICER, release 1.2 | SLICER, release 1.3 | Top's own cells, release 1.2 | Top's own cells, release 1.3 |
|---|---|---|---|---|---|---|
| SRAM clock pins (accesses and SRAM leakage) | 20.94 | 16.22 | 0.58 | 0.58 | in the partitions | in the partitions |
| SRAM fixed charges | 18.00 | 18.00 | 3.00 | 3.00 | 75.00 (the partitions') | 75.00 (the partitions') |
| Clock tree buffers | 1.10 | 1.13 | 2.29 | 2.01 | 3.16 | 2.69 |
| Clock gates | 0.61 | 0.58 | 0.10 | 0.19 | 0.05 | 0.05 |
| Useful-skew delay cells | none | none | none | none | 0.06 | 0.06 |
| Flops | 2.27 | 2.26 | 4.86 | 3.19 | 6.31 | 6.36 |
| Hold buffers | 0.10 | 0.10 | 0.41 | 0.37 | 0.65 | 0.91 |
| Port buffers | 0.09 | 0.09 | 0.64 | 0.56 | 0.45 | 0.39 |
| Combinational logic | 1.15 | 1.17 | 1.98 | 2.00 | 5.96 | 5.89 |
| Sum (`power_mw`; the top's own cells alone) | 44.26 | 39.55 | 13.87 | 11.90 | 16.64 | 16.35 |

At 0.869 ns the groups grow with the clock and keep their order (run 19): LANE 40.83 mW (SRAM clock pins 17.13),
SLICER 12.56 mW (flops 3.45, tree 2.19), the top's own cells 17.40 mW. Every configuration's table is in
`build/power/NAME.rst` after `make power-breakdown`.

What changed:
- LANE: a row's last update is not written back to the accumulator. Its sum leaves on `res_data` at the same
  edge, and the row's next update is a first, which reads nothing (specification, sections Jobs, chunks and
  windows and Power recovery; interface document, section Where requests meet, for overlapping windows). An
  assertion in the LANE checks the rule in every simulation, armed by the first reset. Per kind of update, from the
  SRAM's 2.69 pJ for each enabled port cycle, in one LANE:

  | Update | Accumulator accesses, release 1.2 | Release 1.3 | Saving |
  |---|---|---|---|
  | first, not last | 4 writes | 4 writes | none |
  | later | 4 reads, 4 writes | 4 reads, 4 writes | none |
  | last, not first | 4 reads, 4 writes | 4 reads | 10.76 pJ |
  | first and last | 4 writes | none | 10.76 pJ |

  Every update also writes and reads the four staging macros. In the workload 760 of a LANE's 968 updates are
  last ones, which saves 4.7 mW in each LANE at 0.952 ns. A workload with more contributions per chunk saves less.
- SLICER: each of the 64 jobs' state flops has a clock gate of its own, opened by a commit to that job. Each ingress
  entry has a gate for each 32-bit group of its beat, in place of one gate for the entry, which took the SLICER's
  hold buffers from 7.67% of its cell area (job gates alone) to 5.57%. The tree builder no longer copies the
  SLICER's gates.
- Top: the clock tree stage derives the useful-skew shifts from the paths that it reads, within the hierarchy's
  skew, the port registers' window and the hold of each path, and writes what it read and chose to
  `cts_useful_skew.txt`. The block keeps release 1.2's outline (383.616 x 250.56 um): the SLICER is 0.648 um
  narrower, and the top's west margin takes the difference.
- The partitions' timing views state each partition's own minimum clock period at each corner.
- `drops_all_jobs`, an extra bench in every configuration, drops a packet of every job between two contributions of
  its open chunk. It catches SLICER mutant 21, a job's state loaded on a drop, which the twelve runs miss. The
  command takes at most twelve runs in the design file, so this one does not count at a release.

Layout figures of run 19 (the targets table above gives them all): the layout is closed at 0.869 ns, and its timing
ECO ends at LANE +7.9 / +4.8 ps, SLICER +7.0 / +2.0 ps and top +43.1 / +8.0 ps (setup at SS / hold at FF, both
modes). Over the hierarchy at SS, insertion is 525.9 ps and skew 103.2 ps, within the insertion budget of 530 ps and
the targets of 646 and 120 ps. The top's latest core port register stands 29.6 ps after the mean of its port
registers at SS, against 5% of the period (47.6 / 43.5 ps). The block keeps release 1.2's outline (383.616 x 250.56
um); the SLICER's channel to the LANEs is 7.78 um.

Open items of release 1.3, as weaknesses rather than failures (none fails a check; `signoff/pending` is empty):
- SLICER mutant 21 is caught only by the extra bench, which the command does not count at a release, so it stays a
  survivor there. The other four survivors are proved to change no output (LANE 90 and 91, SLICER 99, top 0;
  `formal/README.rst`).
- The SLICER's hold margin at FF is thin (+2.0 ps in the command at both grades), and its context SRAM's clock pin
  stands after the flops' mean, outside the clock plan's window of 40 ps before it (a plan budget).
- The skew over the hierarchy, 103.2 ps at SS, is within the 120 ps target but 3.2 ps over the clock plan's budget
  of 100 ps.
- The top's ports follow the partitions' pins, and the SLICER's new netlist moved its pins: against release 1.2,
  most of the top's pins moved, the ingress descriptor pins furthest (y 76.2 to 103.0 um in place of 103.6 to
  110.1 um). The outline and the clock pin are unchanged. Integrators need release 1.3's LEF, and holding release
  1.2's pin positions is open.
- The top's Liberty views keep the minimum periods that the model writer gives, and no check of the project
  compares them with the top's own paths.
- The LANE's unit bench of release 1.0 (`tb/unit/ralu_alu_lane_tb.sv`, locked) fails in the simulator for want of
  a timescale. No target runs it.

## Release 1.2

Release 1.2 adds a speed grade: the core at 1.15 GHz, a period of 0.869 ns at SS (specification, section Speed
grade 1.15 GHz). One layout is built at every level and closed at 0.869 ns, and the same GDS is signed off twice:
by the release 1.1 configurations (`signoff/NAME.toml`, 0.952 ns) and by the grade's (`signoff/NAME_1150.toml`,
0.869 ns). The constraints of both grades are one set of files whose only difference is the core period
(`CORE_PERIOD_PS`). The APB fix of release 1.1.1 is in the RTL, and the bench is release 1.1.1's.

Run 16 built the layout from commit 8e2e446 with `make signoff` in a clean clone, `build/` linked to an empty
folder. Each configuration ran whole with `--record`, which wrote both grades' rows into `runs/signoff.csv`, and
then again with `--release`.

| Configuration | Period | Whole run | `--release` |
|---|---|---|---|
| `ralu_lane` | 0.952 ns | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `ralu_lane_1150` | 0.869 ns | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `ralu_slicer` | 0.952 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `ralu_slicer_1150` | 0.869 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `ralu_top` | 0.952 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| `ralu_top_1150` | 0.869 ns | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |

| Level | GDS (SHA-256) |
|---|---|
| `ralu_lane` | `e8bd0401cf8d99ce0e38e1d2fcfb8c3c1fc19a5bd6b0ca9ba5cce777f7578c2e` |
| `ralu_slicer` | `ff0ecabff2aac241cb43061c3c0c59d0d427a5346ed02ebecaeb79c9faf98549` |
| `ralu_top` | `6d5fa00fbb433fe15544dc006be2f98405e44b83f5028ddc59b634f5b38b342f` |

The project's own checks then ran on the same build and passed: the floorplan and layout checks (hold buffers,
SLVT per level and over the chip, keep-out, channels, chains, spares), the extraction comparison, flat timing and
the latency table at both periods, scan shift through all 31 chains, the hand-off port comparison and the hand-off
trial at both grades, the four-state reset, the APB trials, the proofs of the surviving mutants, the equivalence of
the routed top with its RTL and the clock reports of both grades (`doc/clock_report.rst`,
`doc/clock_report_1150.rst`). `signoff/pending` is empty.

What limited each level at 0.869 ns, and what closed it:
- LANE: the staging registers that capture the decoded input ports, whose setup at SS and hold at FF leave a
  narrow window, and the `scan_in` port paths. SLVT on the ALU stages, hold repair by buffers alone, and a clock
  tree bounded to 15 ps of skew closed it (run 15).
- SLICER: the ingress entries, with 26 to 60 ps between setup at SS and hold at FF. The same levers, the ECO's
  buffer at the data pin of a register that hold repair leaves short, and setup repair that rebuilds logic, which
  brought its hold buffers from 7.57% to 6.68% of cell area (run 16). Its margins stay thin.
- Top: `eg_ready`, which arrives 475 ps after the reference register's clock at both grades, into the enables of
  the egress clock gates, which are clocked about 110 ps before their registers. It missed by 40.3 ps at the end of
  run 15. Useful skew closed it: the row, prepared, quarter and beat gates are clocked 60 ps later, the output gate
  20 ps, `row_valid` 40 ps and the result buffer's read select 30 ps, with setup repair that rebuilds logic (run
  16). The skew over the hierarchy and the port registers' skew bound the shifts. The kept port buffers are locked
  from the clock tree on, and setup repair may take SLVT buffers there (run 15).

Faults of the flow mended in this layout:
- The timing ECO times both modes, `func` and `shift`, each with its 2 ps margins.
- Placement writes its scan listing apart (`scan_chains_place.txt`), so scan shift always reads the tree stage's.
- Each level's `[frozen]` table follows what its ECO did and is the same at both grades. The SLICER's ECO changed
  cells and has the table. The LANE's and the top's changed nothing and have none.
- The notes beside the hand-off views name the database that they were written from.
- Small spare groups sit in the SRAM pin channels. The farthest cell from a group is 12.07 um in the LANE (11.91 um
  inside its pin channels, against 50.7 um in release 1.1), 11.80 um in the SLICER and 12.22 um at the top, against
  a pitch of 13 um (run 16).
- The gate-level simulations model the SLVT cells too. Scan shift stopped on them until then (run 16).

Open items of release 1.2, as weaknesses rather than failures:
- The SLICER's margins at 0.869 ns are thin, +1.6 ps of setup at SS and +1.9 ps of hold at FF: any change of its
  placement can take them away.
- The useful skew is a fixed list of clock pins and shifts (`CTS_USEFUL_SKEW` in `flow/ralu_top.mk`), read from
  run 16's paths. A changed netlist needs them read again, and two targets bound them: the skew over the hierarchy
  (105.8 ps of 120) and the port registers' skew at 0.869 ns.
- The equivalence check takes neither copied clock gates at the top nor rebuilt logic in the LANE within CI's
  time, so those two levers are left out of the flow.
- Five mutants survive, each proved unable to change an output (LANE 90 and 91, SLICER 20 and 100, top 1).
- A metal-only ECO routes globally up to its top layer, but the detailed router keeps its whole range, which the
  partitions' pin access needs.
- Figures that rest on the SRAMs' stand-in views are estimates (`doc/integration.rst`, What was not checked),
  among them the SLICER's drop, whose worst point is its context SRAM.

## Release 1.1.1

Release 1.1.1 fixes the APB bridge in metal on release 1.1's routed top. A transfer whose setup phase is sampled
at the `apb_pready` edge of an abandoned transfer is now carried out with its own address, direction and write
data, where release 1.1 carried it out with the abandoned transfer's (interface document, section Abandoned
transfers). The bridge loads its request registers in FINISH as well (`eco/apb_abandoned/rtl.patch`), and
`eco/apb_abandoned/README.rst` describes the change, its bench patch and its trials.

Release 1.1.1 builds from commit 1a0f5ed: run `git checkout 1a0f5ed`, then `make signoff`. That commit holds the
folder `eco/apb_abandoned`, the change's sign-off configuration and the make, CI and sign-off steps that apply the
change to release 1.1's top. Main holds the work of the speed grade, whose RTL contains the fix and whose layout
is new, so the metal change no longer applies there and has left its build. The trials that the partial fixes
fail are kept against the RTL as `make apb-trials`.

Its release run is run 14 of `runs/runs.rst`: `make signoff` from a clean clone with `build/` linked to an empty
folder, whose second pass ran on commit 0cd37b9 in 77 min (the first pass, on 95df68d, did not build the patched
sources that the change's configuration names). The partitions and the base top are rebuilt as release 1.1 and
checked against its GDS hashes, and the change runs on that top.

| Configuration | Sign-off (whole run) | `--release` | GDS (SHA-256) |
|---|---|---|---|
| `ralu_lane` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed | `63029682...`, release 1.1's |
| `ralu_slicer` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | `5a822b8a...`, release 1.1's |
| `ralu_top` (release 1.1's top) | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | `101a31f5...`, release 1.1's |
| `ralu_top_apb_abandoned` (the top handed off) | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed | `457971f5...` |

- Spares. The change uses `spare_140_aoi21` and `spare_140_inv`, about 2 um from the bridge's OR gate, and leaves
  1,726 of the top's 1,728 spare cells free (every other group whole, and seven cells of group 140).
- Metal. No cell is added, removed, resized or moved, and the fill stays. Six nets are wired again on M1 to M4, and
  M5 to M9 and every via above V3 are held, so the change touches seven masks (M1 to M4, V1 to V3). The sign-off
  command's `frozen` check holds base layers, ports, pins, pin order, outline, clock tree and the layers from M5
  up, and the configuration's goals bound the added, removed, resized and moved cells at 0 and the rerouted nets
  at 6.
- Equivalence. The change's routed netlist is equivalent to the patched RTL (`make equiv-eco-apb_abandoned`, and
  the command's `equiv` against the patched synthesis and `rtl`). Release 1.1's routed top is not.
- Tests. `+test=apb` runs the transfer at the ready edge after an abandoned read and an abandoned write, and the
  neighbouring cases. It fails on release 1.1's RTL and on six partial fixes (`make eco-trials-apb_abandoned`).
  On the patched sources all twelve bench runs, 100% of lines and branches and 29 of 30 mutants pass, and the one
  survivor, top mutant 1, is proved on them as before (`make proofs-eco-apb_abandoned`).

| Top, run 14 | Release 1.1.1 (`ralu_top_apb_abandoned`) | Release 1.1 (`ralu_top`) |
|---|---|---|
| Setup at SS (func, shift) | +31.6, +161.3 ps | +31.6, +161.3 ps |
| Hold at FF (func, shift) | +8.5, +5.3 ps | +8.5, +5.3 ps |
| Flat timing, setup SS / hold FF | +21.1 / +8.3 ps | +21.1 / +8.3 ps |
| Clock insertion and skew over the hierarchy at SS | 502.3 / 60.8 ps | 502.3 / 60.8 ps |
| Drop | 1.54% | 1.54% |

Open, as weaknesses rather than failures:

- Bit 31 of the write data differs between the abandoned transfer and the one at the edge in the bench, but no
  check reads it there. The JOB_WINDOW write keeps bits 7 to 0, and the bridge loads the write data as one register.
- The detailed router keeps its whole layer range in a metal-only ECO, since the partitions' pins need the upper
  layers. The stage's own wiring check and the `frozen` table catch any wire above M4, but nothing keeps the router
  from one.
- The notes beside the top's views (`views/source_*.txt`) name `build/ralu_top/final.odb` as their source, though
  the views are written from the change's database, because the view script names that path.
- The open items of release 1.1 stay, but for the abandoned transfer, which this release closes.

## Release 1.1

Release 1.1 is the layout that its release run, run 13 of `runs/runs.rst`, built from commit 34f3b5e with
`make signoff` in a clean clone, `build/` linked to an empty folder. It changes no RTL. Its layout is new at every
level: spare cells, and a timing ECO as the last layout stage. The commits after 34f3b5e change documents and the
hand-off trial's script, which failed in the run on the spares' open outputs and passed on the same build once
corrected (commit 34b9214). Every other check of the run passed.

| Level | Sign-off (whole run) | `--release` | GDS (SHA-256) |
|---|---|---|---|
| `ralu_lane` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed | `63029682...` |
| `ralu_slicer` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | `5a822b8a...` |
| `ralu_top` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | `101a31f5...` |

| Level | Spare groups | Spare cells | Spare area (um2) | Share of the other standard cells |
|---|---|---|---|---|
| `ralu_lane` | 47 | 423 | 50.7 | 1.64% |
| `ralu_slicer` | 53 | 477 | 57.2 | 1.39% |
| `ralu_top` | 192 | 1,728 | 207.2 | 1.54% |

What changed since release 1.0.1:

- Spare cells. Every level holds groups of nine RVT cells (INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1,
  the scan flop SDFHx1 and a TIELO), on a 13 um grid and at the control logic, with extra groups over the top's APB
  bridge (specification, section Spare cells). Their inputs are tied, their outputs open, and they are kept out of
  repair and the scan chains. The sign-off command finds nothing to list in them, and it fails an `[[allow]]`
  entry that matches no finding, so the configurations hold none for them.
- ECO stage. `flow/eco.tcl` edits a routed and filled database through a change file under `eco/`, or repairs it
  (specification, section Timing ECO and late changes). It extracts with OpenROAD's extractor, which matches the
  sign-off command's extraction exactly (`make check-extraction`), where the router's own read 8 to 10% heavier. A
  timing ECO is the last layout stage of every level. A metal-only kind refuses any cell change, and
  `make eco-LEVEL` writes a later change into a folder of its own. No change file is committed yet.
- SLICER hold at FF: +0.9 ps in release 1.0.1, +2.5 ps now, after the ECO added 157 cells and resized 102.
  The LANE and the top met the ECO's margins as routed, and their ECO changed nothing.
- Tests. `+test=backpressure` now sends chunk c+1 early while `eg_ready` is held low (design review, row L1), and
  `+test=apb` checks the write data's load through the results of two jobs whose windows would share rows under a
  wrong base.

Open, as weaknesses rather than failures:

- `[frozen]` stands only in the SLICER's configuration. The LANE's and the top's ECO leave the route stage's
  database byte for byte as it was, and the sign-off command refuses a start that is the final layout itself. The
  route check of each level fails where an ECO change and a `[frozen]` table do not come together.
- The ECO's 2 ps hold margin does not cover the shift mode, which the ECO does not time. At sign-off the top's
  worst hold at FF (+5.3 ps) is a shift-mode port path, 3.0 ps under the ECO's functional figure, and the LANE's
  (+5.6 ps) a port path 0.9 ps under it, whose budget counts from another reference register.
- Five mutants survive, each proved unable to change an output (LANE 90 and 91, SLICER 20 and 100, top 1). Two
  forms of the APB bridge's write data load stay unseen, since only a master that breaks APB could tell them apart
  (design review, row M6).
- An APB transfer whose setup phase is sampled at the `apb_pready` edge of an abandoned transfer repeats the
  abandoned one. The top's spares near the bridge are sized for that fix in metal, which this release does not make.
- The cells in the LANE's SRAM pin channels lie up to 50.7 um from a spare group, since groups in those channels
  left router markers at a register file pin. Any change of the LANE's placement can bring such markers back.
- A placement that runs again and writes the same database leaves the scan listing of placement in place of the
  tree stage's; the scan shift then fails until the tree stage runs again. A clean build is not affected.
- Figures that rest on the SRAMs' stand-in views are estimates (`doc/integration.rst`, What was not checked).

## Release 1.0.1

Release 1.0.1 is commit d16367f. It changes no RTL, constraint or layout script, and its layout is release 1.0's:
its release run, run 11 of `runs/runs.rst` (`make signoff` from a clean clone with `build/` linked to an empty
folder, 4,322 s), gave the same GDS bytes at every level as release 1.0 (SHA-256 `7711cfe6...` LANE, `18cef613...`
SLICER, `3b87f43b...` top).

| Level | Sign-off (whole run) | `--release` | Mutants, all | Mutants, control | Survivors |
|---|---|---|---|---|---|
| `ralu_lane` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed | 30 of 30 | 18 of 20 | 90, 91 |
| `ralu_slicer` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed | 29 of 30 | 19 of 20 | 20, 100 |
| `ralu_top` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | 29 of 30 | 20 of 20 | 1 |

The project's own checks of the run pass, as in release 1.0, and `make proofs` passes all 16 of its jobs. CI on a clean
clone of the release's documents (commit e73fae9, empty HOME) passed 21 of 21 steps in 13 min 53 s and built the
same GDS bytes.

What changed since release 1.0:

- Tests. `+test=apb` now changes the bus of a held read and of a dropped write after their first access cycle,
  which catches the top's mutant 110 (the APB bridge's address load). The interface document states what the block
  does with such a transfer (section Abandoned transfers). `+test=reset_core` now checks that a core reset takes
  the window of every one of the 64 jobs.
- Proofs. The other five survivors are proved to change no output of the block in any cycle after reset in
  functional mode (`make proofs`, `formal/README.rst`, a CI step). The design review names each one (rows M1 to
  M6).
- Records. The cause of the SLICER's thin hold margin at FF is in `runs/runs.rst` (Run 10, the SLICER's hold
  margin at FF). The integration notes give the release run's figures and what is open now, and the targets table
  says what the DRC and LVS checks ran on.

Open, as weaknesses rather than failures:

- The SLICER's hold at FF is +0.9 ps at sign-off, where the flow read +2.3 ps. The router's extraction reads the
  wires about 8.5% heavier than the sign-off command's, and the routed repair counts the port budgets from a
  reference register picked on placement estimates, so it never reached its 2 ps margin. The record names the
  changes for the next layout release; none is made in this one.
- Five mutants survive, each proved unable to change an output: LANE 90 and 91 (an ALU lane's stage 7 clock gate
  enable and stage 4 add flag stuck at 1), SLICER 20 (a window-valid flop's reset priority, which only a reset of
  one clock edge would show) and 100 (an issue window valid bit stuck at 1 in `retire`), and top 1 (the stage 4 add
  flag of one ALU lane stuck at 1). A mutant of the APB bridge's write data load alone would survive every bench,
  because a window base cannot be read back.
- An APB transfer whose setup phase is sampled at the `apb_pready` edge of an abandoned transfer repeats the
  abandoned one. Only a master that breaks the APB protocol meets it.
- No bench run sends the next chunk of a job early while `eg_ready` is held low (design review, row L1).
- Figures that rest on the SRAMs' stand-in views are estimates (`doc/integration.rst`, What was not checked).

## Release 1.0

Release 1.0 is commit 94c9666. Its release run is run 10 of `runs/runs.rst`: `make signoff` from a clean clone
with `build/` linked to an empty folder, 4,802 s (80 min) in all.

| Level | Sign-off (whole run) | `--release` |
|---|---|---|
| `ralu_lane` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `ralu_slicer` | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `ralu_top` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |

The project's own checks of that run pass: bump feed points, floorplan and layout checks, flat timing, the clock
latency table (`doc/clock_report.rst`), scan shift through all 31 chains, the hand-off port comparison, the
integration trial of the hand-off views and the four-state reset simulation. Two clean builds of the commit (the
release run and CI) gave the same GDS bytes at every level.

Closed in this release: the top's drop (1.54% against 8.47% in run 8), its DRC (no marker, against 917 in run 9),
every port buffered, shift hold at the ports, one build judged at every level, the SLICER's setup margin (+12.2 ps
against +0.011 ps), its congestion (1 track of global-route overflow against 675) and the skew (45.6 ps against
97.6 ps). Nothing is listed in `signoff/pending`. Open at release 1.0, as weaknesses rather than failures:
the SLICER's hold margin at FF (+0.9 ps at sign-off), six mutants that survived the draws of the three levels
(release 1.0.1 answers each) and the figures that rest on the SRAMs' stand-in views.

## RTL freeze

The RTL is frozen at commit 7596f17, whose last change (the SLICER's ingress clock-gate enable) answered a setup
miss of run 3. From there on an RTL change needs a reason from a report, a review or a failing test, named in its
commit and in `runs/runs.rst`. Commit eb41458 took the reserved descriptor bits off the SLICER's ports, after run 8's
electrical report listed them as ports with no buffer. Release 1.1.1's bridge fix, release 1.3's power levers
(design review rows P1 and P5) and release 1.3.1's mends (rows D1 to D5, commits 731d8c4 and 47c44c8) followed,
each with a bench run that fails without it. Coverage and mutants run in CI.

The sign-off command's function checks of release 1.1 (run 13 of `runs/runs.rst`) gave these figures, the same as
those of release 1.0.1 (run 11). The bars
are the command's: 90% of lines and of branches, 26 of the 30 mutants drawn over all modules and 14 of the 20 drawn
in control logic.

| Level | Lines | Branches | Mutants, all | Mutants, control | Survivors |
|---|---|---|---|---|---|
| `ralu_lane` | 100% (244 of 244) | 100% (68 of 68) | 30 of 30 | 18 of 20 | 90, 91 |
| `ralu_slicer` | 100% (456 of 456) | 100% (171 of 171) | 29 of 30 | 19 of 20 | 20, 100 |
| `ralu_top` | 100% (1,068 of 1,068) | 100% (362 of 362) | 29 of 30 | 20 of 20 | 1 |

Each of the five survivors is proved to change no output of the block in any cycle after reset in functional mode
(`make proofs`, `formal/README.rst`), and stays counted as a survivor. The design review gives each with its reason
(rows M1 to M5).

## Building and testing

The test command is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at every level under the release 1.1
configurations (`signoff/NAME.toml`), and lock, design and bench under the 1.15 GHz grade's
(`signoff/NAME_1150.toml`), whose bench runs at 0.869 ns. Beside them runs the flow at full size through detailed
routing and GDS at every level, closed at the grade's 0.869 ns. Then come the early sign-off runs on each placed
level under both grades' configurations, the floorplan and scan check (`scripts/check_floorplan.py`), the routed check of router violations,
wiring and slack at both corners (`scripts/check_route.py`), the layout targets on the routed levels
(`scripts/check_layout.py`: hold buffers, SLVT, keep-out, channels, chains) and the equivalence of each level's
routed netlist with its RTL, and the check of the sign-off configuration's bump feed points against the top's grid
(`make check-bumps`). Each check fails unless `signoff/pending` lists the miss. CI also runs the formal proofs of
the surviving mutants (`make proofs`, described in `formal/README.rst`), which fail on any failed or undecided
proof. Beside the benches it runs the APB trials (`make apb-trials`), in which `+test=apb` must pass on the RTL
and fail on the bridge of release 1.1 and on six partial fixes of it. Their patches, in `tests/cases/apb_trials/`,
are written from the RTL by `make apb-trial-patches`. It runs the order trials (`make order-trials`), in which the
bench cases `drop_reuse`, `window_move` and `last_order` must pass at both grades and each fail on a patch that takes
its part of the SLICER back (`tests/cases/order_trials/`, written by `make order-trial-patches`), and the bridge
bench (`make bridge-split`), which starts the APB bridge from every split state that a core reset can leave and
sweeps the reset's edges, and must fail on release 1.3's bridge (`make bridge-trials`). It also runs the LANE's unit bench of the skipped last write
(`make lane-rule`), which passes with the last-update rule kept and fails on the LANE's assertion alone with it
broken, the trials of that skip (`make p1-trials`), in which the workload, formats and jobs64 runs must fail on
five patches that drop other writes too and the unit bench on those and two more, and the power breakdown script on its two bad inputs
(`make power-breakdown-bad`). CI closes with a count of passed and failed steps.

`make signoff` rebuilds every level to GDS with its views and the hand-off files, checks the bump feed points, and
runs the sign-off command whole on each level under both grades' configurations, partitions first, all on that one
build, recording both grades' figures in `runs/signoff.csv`, then all six again with `--release`: the LANE and the
SLICER of each grade side by side, then each top alone, as memory allows (a partition's run peaked at about 11 GB
and a top's at about 29 GB of the machine's 48 GiB in the stopped start at f0ec6e6, so four partitions or two tops
at once would run out). Beside those runs come the project's own checks, one after
another: the floorplan and layout checks, the comparison of each
level's final SPEF with the sign-off command's extraction (`make check-extraction`), flat timing across the
hierarchy at the slow and fast corners at both periods (`make flat-timing`, `make flat-timing-1150`), the clock
latency table (`make latency-table`, `make latency-table-1150`), the
scan shift simulation through every chain (`make scan-shift`), the comparison of the hand-off SDC with the committed
constraints at every port (`make handoff-ports`), the integration trial of the hand-off views (`make
handoff-check`), the four-state reset simulation (`make xprop`), the APB trials (`make apb-trials`), the order trials
and the bridge bench with its trial (`make order-trials`, `make bridge-split`, `make bridge-trials`), the LANE's
unit bench and write trials (`make lane-rule`, `make p1-trials`), and the workload power of every configuration
grouped by kind of cell and by unit (`make power-breakdown`, into `build/power/`). Last come
the equivalence of the routed top with its RTL and `make clock-report`, which writes `doc/clock_report.rst` from the
top's latency table. It runs outside CI.

Other targets: `make route` (every level to GDS, its last layout stage the timing ECO), `make eco-LEVEL
ECO_CHANGE=FILE ECO_KIND=metal` (a change file on a routed level, into `build/eco/NAME/LEVEL`), `make
eco-spare-link-LEVEL` (the metal-only ECO on a routed level with the spare link of `tests/cases/eco_spare_link/`,
which changes no function), `make views` (partition abstracts and timing views, one corner a session), `make
handoff` (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff/`), `make grid-drop`
(drop estimate of the top's grid at the power grid stage), `make equiv-LEVEL`, `make check-floorplan-LEVEL`, `make
check-layout-LEVEL`, `make pictures`, `make proofs-bad` (each formal proof on a bad input, which must fail).
Stages are redone when the content of their inputs changes. Build results go to `build/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every level is
signed off. The synthesis, place and route, simulation and equivalence tools, their versions and which step each
runs are described in `tools/README.rst`. OpenROAD draws the pictures, KLayout merges the GDS, and Verilator builds
the bench as the sign-off command does.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM simulation models (`rtl/macros/`) |
| `tb/` | the top-level testbench, the LANE unit bench, the APB bridge bench, the scan shift and four-state benches, cell models for them |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `formal/` | formal proofs that the surviving mutants change no output, and the bad inputs that each proof must reject |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | floorplan, power grid, scan, placement, clock tree, routing, views and timing scripts and settings; tool command lines and hooks |
| `scripts/` | CI and sign-off drivers, the floorplan, routed and layout checks, the scan shift and four-state drivers, the bench trials and the writer of their patches |
| `tests/cases/` | the bench's case files, the APB, order and bridge trial patches (`apb_trials/`, `order_trials/`, `bridge_trials/`) and the spare link change of the metal-only ECO check (`eco_spare_link/`) |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, the run records and the sign-off record (`runs/signoff.csv`) |
