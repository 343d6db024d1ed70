# ARETE-RALU

ARETE-RALU is the multi-job reduction ALU of one eight-port group of an AI cluster switch. It sums, or takes the
maximum or minimum of, contributions to up to 64 concurrent collective jobs in FP32, BF16, FP8 (E4M3, E5M2) or
INT32, at 32 elements per cycle and 1.05 GHz. Packets arrive on a 1,024-bit ingress stream, are decoded to FP32 or
INT32 rows, accumulated row by row in SRAM, rounded back to the job's format and sent on a 1,024-bit egress stream.
Software sets up jobs over a 32-bit APB port. The block is built in ASAP7 as one SLICER partition, four LANE
partitions and the top, with 50 SRAM macros.

![Routed top level](doc/images/ralu_top_final.png)

The picture shows the routed top (run 7): the SLICER column on the west, the 2 x 2 LANE array, the centre column
with the keep-out south of the middle channel, and the result path in the east column. The routed partitions are
in `doc/images/ralu_lane_final.png` and `doc/images/ralu_slicer_final.png`.

The design is **not signed off**. Every level is routed to GDS and has had a whole run of the sign-off command;
what still fails is listed in `signoff/pending` with its figure and cause.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, eight mixed jobs, 1 KB packets | at least 28 elements per cycle | 32.0 | bench `workload`, RTL |
| Same-row reissue | at most 6 cycles | 6 | bench `same_row`, RTL |
| Format change | at most 1 bubble cycle | 0 | bench `format_change`, RTL |
| Setup at SS, 5% OCV, extracted | WNS 0 | LANE +9.6, SLICER +3.4, top +43.2 ps (flow); flat +14.5 ps | run 8 |
| Hold at SS and FF | 0 | FF: LANE +8.4, SLICER +0.3, top +10.3 ps; flat +3.1 ps | run 8 |
| Clock insertion, root to any flop or macro pin | at most 646 ps | 497.2 ps (SS), 291.0 ps (FF) | run 8, latency table |
| Skew over the hierarchy | at most 120 ps | 97.6 ps (SS), 59.6 ps (FF) | run 8, latency table |
| Hold buffers | under 7% of cell area | LANE 1.2%, SLICER 3.6%, top 3.5% | run 8 |
| SLVT share | at most 25% of cells | 0% at every level | run 8 |
| Starting utilization per partition | 62% | LANE and SLICER within 62 +- 1% (floorplan check passes) | run 8 |
| Plain channels between partitions | at most 12 um | 8.0 and 8.1 um | run 8 |
| Static IR drop | 2.5% (0.5% per partition, 2.0% top) | partitions pass their 0.5%; top VSS 8.47%, at ingress hold buffers in the west margin (open) | run 8, sign-off |
| Scan chains | at most 2,500 flops, one level each | LANE 1,084, SLICER 1,600, top 2,313 | run 8 |
| Sign-off | `SIGNOFF PASS` at every level | LANE PASS, SLICER PASS; top passes 24 checks and fails ir, drc (M7 straps over the maximum width), electrical (33 unbuffered ports), one shift hold path (-2.7 ps) and levels, listed in `signoff/pending` | run 8 |

Setup and hold figures rest in part on the SRAMs' typical-only views and are estimates where a path touches
an SRAM. The figures come from the flow and sign-off runs of commit 990bb1e (run 8 of `runs/runs.rst`).

Runs are listed in `runs/runs.rst`, with the sign-off report lines of each run that decided something. Bench
figures come from the twelve bench runs on the RTL, which pass in the simulator and in Verilator, and in the
sign-off command's bench check at every level. Figures that rest on the SRAMs' typical-only views (macro clock
pins, paths into and out of SRAMs, SRAM power) are estimates.

## RTL freeze

The RTL is frozen at commit 7596f17, whose last change (the SLICER's ingress clock-gate enable) answered a setup
miss of run 3. From there on an RTL change needs a reason from a report, a review or a failing test, named in its
commit and in `runs/runs.rst`. Coverage (90% of lines and branches, 100% measured) and mutants run in CI.

## Building and testing

The test command is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks at every level and, beside them,
the flow at full size through detailed routing and GDS at every level. Then come the early sign-off runs on each
placed level, the floorplan and scan check (`scripts/check_floorplan.py`), the routed check of router violations,
wiring and slack at both corners (`scripts/check_route.py`), the layout targets on the routed levels
(`scripts/check_layout.py`: hold buffers, SLVT, keep-out, channels, chains) and the equivalence of each level's
routed netlist with its RTL. Each check fails unless `signoff/pending` lists the miss. CI closes with a count of
passed and failed steps.

`make signoff` rebuilds every level to GDS with its views and hand-off files, runs the sign-off command whole on
each level, partitions first, and then the project's own checks: the floorplan and layout checks, flat timing
across the hierarchy at the slow and fast corners (`make flat-timing`), the clock latency table
(`make latency-table`), the scan shift simulation through every chain (`make scan-shift`) and the four-state reset
simulation (`make xprop`). It runs outside CI.

Other targets: `make route` (every level to GDS), `make views` (partition abstracts and timing views, one corner a
session), `make handoff` (GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in
`build/handoff/`), `make equiv-LEVEL`, `make check-floorplan-LEVEL`, `make check-layout-LEVEL`, `make pictures`.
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
| `tb/` | the top-level testbench, the LANE unit bench, the scan shift and four-state benches, cell models for them |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | floorplan, power grid, scan, placement, clock tree, routing, views and timing scripts and settings; tool command lines and hooks |
| `scripts/` | CI and sign-off drivers, the floorplan, routed and layout checks, the scan shift and four-state drivers |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, the run records and the sign-off record (`runs/signoff.csv`) |
