# ARETE-RALU

ARETE-RALU is the multi-job reduction ALU of one eight-port group of an AI cluster switch. It sums, or takes the
maximum or minimum of, contributions to up to 64 concurrent collective jobs in FP32, BF16, FP8 (E4M3, E5M2) or
INT32, at 32 elements per cycle and 1.05 GHz. Packets arrive on a 1,024-bit ingress stream, are decoded to FP32 or
INT32 rows, accumulated row by row in SRAM, rounded back to the job's format and sent on a 1,024-bit egress stream.
Software sets up jobs over a 32-bit APB port. The block is built in ASAP7 as one SLICER partition, four LANE
partitions and the top, with 50 SRAM macros.

![Placed top level](doc/images/ralu_top_place.png)

The picture shows the placed top (run 2): the SLICER column on the west, the 2 x 2 LANE array, the centre column
with the keep-out south of the middle channel, and the result path in the east column.

The design is **not signed off**. It has been synthesized and placed at every level; clock trees, routing, GDS and
the sign-off runs are still open (see `signoff/pending`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, eight mixed jobs, 1 KB packets | at least 28 elements per cycle | 32.0 | bench `workload`, RTL |
| Same-row reissue | at most 6 cycles | 6 | bench `same_row`, RTL |
| Format change | at most 1 bubble cycle | 0 | bench `format_change`, RTL |
| Setup at SS, 5% OCV | WNS 0 | 0 at every level (placement, ideal clocks) | run 2 |
| Hold at SS and FF | 0 | not measured (no clock tree yet) | |
| Clock insertion root to any flop or macro pin | at most 646 ps | not measured | |
| Skew over the hierarchy | at most 120 ps | not measured | |
| Hold buffers | under 7% of cell area | not measured | |
| SLVT share | at most 25% of cells | 0% (synthesis) | run 1 |
| Starting utilization per partition | 62% | LANE 65.3%, SLICER 70.0% (outlines sized before the scan swap; open) | CI placement of this commit |
| Plain channels between partitions | at most 12 um | 8.0 and 8.1 um | run 2 |
| Static IR drop | 2.5% (0.5% per partition, 2.0% top) | not measured | |
| Scan chains | at most 2,500 flops, one level each | LANE 1,084, SLICER about 1,600, top 2,313 | run 2 |

Runs are listed in `runs/runs.rst`. Bench figures come from the twelve bench runs on the RTL, which pass in
the simulator and in Verilator, and in the sign-off command's bench check at every level.

## Building and testing

The test command is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at every level, the flow at full size through
placement, the early sign-off runs on the placed partitions (the top's needs partition views not built yet), the floorplan and scan check (`scripts/check_floorplan.py`) and the
equivalence check (not yet: the flow has no equivalence target, and CI says so), and closes with a count of passed and failed steps.

Other targets: `make place` (every level through placement), `make synth-LEVEL`, `make place-LEVEL`,
`make check-floorplan-LEVEL`, `make pictures`. Stages are redone when the content of their inputs changes.
Build results go to `build/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` at every level is
signed off. The synthesis, place and route, simulation and equivalence tools, their versions and which step each
runs are described in `tools/README.rst`. OpenROAD draws the pictures, and Verilator builds the bench as the
sign-off command does.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the SRAM simulation models (`rtl/macros/`) |
| `tb/` | the top-level testbench and the LANE unit bench |
| `model/` | the bit-exact Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | floorplan, power grid, scan, placement scripts and settings; tool command lines |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and run records |
