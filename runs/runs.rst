Runs
====

Each row is one flow run of every level at full size from a clean build. Setup slack (WNS / TNS) is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup uncertainty, clocks ideal until a clock tree
exists. Hold is given at the slow and the fast corner once a tree exists. Overflow is that of global routing before
repair, DRC the router's count on the final database. Area is the standard-cell area as a share of the core,
macros counted, at the last stage reached (placement in runs 1 and 2, the final database from run 3 on), with
the hold buffers' share of cell area. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS / TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 1
     - ralu_lane
     - placement
     - 0 / 0 (worst +42.4)
     - -6.6, before the tree
     - not routed
     - not routed
     - 67%
   * - 1
     - ralu_slicer
     - placement
     - 0 / 0 (worst +46.6)
     - -6.5, before the tree
     - not routed
     - not routed
     - 74%
   * - 1
     - ralu_top
     - placement
     - 0 / 0 (worst +79.7)
     - -6.4, before the tree
     - not routed
     - not routed
     - 65%
   * - 2
     - ralu_lane
     - placement
     - 0 / 0 (worst +42.4)
     - -6.6, before the tree
     - not routed
     - not routed
     - 67%
   * - 2
     - ralu_slicer
     - placement
     - 0 / 0 (worst +25.5)
     - -6.5, before the tree
     - not routed
     - not routed
     - 74%
   * - 2
     - ralu_top
     - placement
     - 0 / 0 (worst +96.8)
     - -6.4, before the tree
     - not routed
     - not routed
     - 65%
   * - 3
     - ralu_lane
     - GDS
     - +10.9 / 0
     - +33.4 / +6.6
     - 2 tracks
     - 0
     - 65.9%, hold 4.6%
   * - 3
     - ralu_slicer
     - GDS
     - -95.2 / -493
     - +3.3 / -3.3
     - 894 tracks
     - 0
     - 74.2%, hold 11.6%
   * - 3
     - ralu_top
     - GDS
     - +33.3 / 0
     - +19.8 / +0.9
     - 24 tracks
     - 17
     - 68.2%, hold 12.4%
   * - 4
     - ralu_lane
     - GDS
     - +3.2 / 0
     - +26.6 / +5.4
     - 4 tracks
     - 0
     - 65.9%, hold 4.1%
   * - 4
     - ralu_slicer
     - GDS
     - -14.1 / -1,089
     - +5.1 / +0.1
     - 653 tracks
     - 0
     - 76.7%, hold 11.8%
   * - 4
     - ralu_top
     - GDS
     - +29.8 / 0
     - +18.8 / +1.4
     - 28 tracks
     - 0
     - 68.6%, hold 15.3%
   * - 5
     - ralu_lane
     - GDS
     - +1.7 / 0
     - +32.0 / +10.2
     - 7 tracks
     - 0
     - 65.6%, hold 3.4%
   * - 5
     - ralu_slicer
     - GDS
     - -5.0 / -5
     - +19.7 / +4.9
     - 544 tracks
     - 0
     - 73.0%, hold 7.6%
   * - 5
     - ralu_top
     - GDS
     - -2,672 / -1,817,654
     - +34.1 / +10.7
     - none
     - 779,590
     - 73.7%, hold 1.2%
   * - 6
     - ralu_lane
     - GDS
     - +0.5 / 0
     - +32.9 / +10.3
     - 4 tracks
     - 0
     - 65.1%, hold 1.9%
   * - 6
     - ralu_slicer
     - GDS
     - -5.0 / -5
     - +26.2 / +4.9
     - 542 tracks
     - 0
     - 71.7%, hold 5.4%
   * - 6
     - ralu_top
     - placement (stopped)
     - -391.6 / -69,299
     - before the tree
     - not routed
     - not routed
     - 66%
   * - 7
     - ralu_lane
     - GDS
     - +9.6 / 0
     - +31.3 / +8.4
     - 6 tracks
     - 0
     - 64.8%, hold 1.2%
   * - 7
     - ralu_slicer
     - GDS
     - -26.3 / -950
     - 0.0 / +0.1
     - 544 tracks
     - 0
     - 71.0%, hold 4.4%
   * - 7
     - ralu_top
     - not run (stopped)
     - -
     - -
     - -
     - -
     - -
   * - 8
     - ralu_lane
     - GDS
     - +9.6 / 0
     - +31.3 / +8.4
     - 6 tracks
     - 0
     - 64.8%, hold 1.2%
   * - 8
     - ralu_slicer
     - GDS
     - +3.4 / 0
     - +12.8 / +0.3
     - 514 tracks
     - 0
     - 71.0%, hold 3.6%
   * - 8
     - ralu_top
     - GDS
     - +43.2 / 0
     - +30.4 / +10.3
     - 40 tracks
     - 0
     - 66.8%, hold 3.5%
   * - 9
     - ralu_lane
     - GDS
     - +11.0 / 0
     - +31.4 / +9.5
     - 4 tracks
     - 0
     - 64.9%, hold 1.5%
   * - 9
     - ralu_slicer
     - GDS
     - +9.9 / 0
     - +21.0 / +2.3
     - 1 track
     - 0
     - 69.8%, hold 2.7%
   * - 9
     - ralu_top
     - GDS
     - +45.5 / 0
     - +29.6 / +9.2
     - 52 tracks
     - 0
     - 65.5%, hold 3.7%
   * - 10
     - ralu_lane
     - GDS
     - +11.0 / 0
     - +31.4 / +9.5
     - 4 tracks
     - 0
     - 64.9%, hold 1.5%
   * - 10
     - ralu_slicer
     - GDS
     - +9.9 / 0
     - +21.0 / +2.3
     - 1 track
     - 0
     - 69.8%, hold 2.7%
   * - 10
     - ralu_top
     - GDS
     - +45.7 / 0
     - +28.3 / +8.8
     - 24 tracks
     - 0
     - 65.5%, hold 3.5%
   * - 11
     - ralu_lane
     - GDS
     - +11.0 / 0
     - +31.4 / +9.5
     - 4 tracks
     - 0
     - 64.9%, hold 1.5%
   * - 11
     - ralu_slicer
     - GDS
     - +9.9 / 0
     - +21.0 / +2.3
     - 1 track
     - 0
     - 69.8%, hold 2.7%
   * - 11
     - ralu_top
     - GDS
     - +45.7 / 0
     - +28.3 / +8.8
     - 24 tracks
     - 0
     - 65.5%, hold 3.5%

Run 1, first synthesis and placement
------------------------------------

The first synthesis at 0.952 ns counted the levels at the slow corner with LVT and RVT cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Macro area (um2)
     - Flops
     - Clock gates
   * - ralu_lane (each)
     - 16,772
     - 2,480
     - 3,302
     - 4,334
     - 87
   * - ralu_slicer
     - 18,767
     - 3,058
     - 350
     - 6,399
     - 15
   * - ralu_top (partitions as black boxes)
     - 46,243
     - 9,141
     - 0
     - 23,195
     - 37

The block comes to about 132,100 cells (18,767 + 4 x 16,772 + 46,243) against the plan's 315,000. ``ALU_LANES`` stays at 8, the largest
accepted value and so the one nearest the plan, and the planned partition sizes are corrected from these counts.
Nothing was padded.

Every level placed with positive worst slack, so the placed-timing target of the trial netlist (WNS of -48 ps or
better) was met at the first attempt. Two faults showed in the floorplan check. The top's 23,123 core scan flops
filled the package's eight core chains to 2,890 flops each, over the limit of 2,500:

.. code-block:: text

   [ralu_top] scan chains over the limit: clk has 23123 scan flops, which need 10 chains of at most 2500,
   but SCAN_CHAINS_TOP_CORE is 8

The partitions started at 65.3% (LANE) and 69.9% (SLICER) utilization against 62%, because their outlines were
sized from the area before the scan swap. The SLICER also showed congestion in the placer's probe (57% of the die
asking for more than detailed routing can fill, up to 138%) until ingress was moved to the middle of its west
edge and the SRAMs to its corners, after which no gcell edge was short of tracks.

Run 2, ten core chains and outlines sized after the scan swap
-------------------------------------------------------------

The package now gives the top ten core chains (2,312 or 2,313 flops each) and the partition outlines are sized
from the area after the scan swap. The floorplan check passes at every level (LANE 61.86%, SLICER 61.77%
starting utilization), and placement keeps positive slack. The top's die is 375.6 x 250.6 um (aspect 1.50),
with channels of 8.0 and 8.1 um.

The settings that sized the outlines after the scan swap in run 2 are not committed yet, so the committed flow
still gave run 1's outlines (LANE 65.3%, SLICER 70.0%) at the time. They were committed with run 3.

Not run in run 2: clock trees, routing, extraction, power and IR drop, DRC and LVS, and the equivalence check.

Run 3, first routed pass
------------------------

Every level went through clock tree, global and detailed routing, extraction and GDS, with the partition outlines
sized after the scan swap. The LANE routed clean (no router violation, slow setup WNS +10.9 ps, hold +33.4 ps slow
and +6.6 ps fast). A whole sign-off run of that LANE failed only where the flow was still wrong: 2 supply pins of
the SRAM clock buffers added by the clock tree stage were on no net (global_connect ran before they existed), and
25 ports reached the SRAMs with no buffer.

.. code-block:: text

   fail pins: 2 supply pins are on no net of their kind ... sram_clock_buffer/VDD, sram_clock_buffer/VSS
   fail port_buffers: 25 ports meet logic with no buffer or pad between: dec_slot[0], dec_slot[1], ...

The placement step took the buffers off every port whose net met a block, which was meant for the top's buses
into the partitions but also matched the register files. The SLICER missed setup by 95 ps on one path group:

.. code-block:: text

   Startpoint: ig_valid (input port clocked by clk)
   Endpoint: clone_2_u_ingress_g_entry_1__u_gate_u_icg (rising clock gating-check end-point clocked by clk)
    714.00 1007.25 ^ input external delay
   -69.01  996.59   library setup time
            -95.23   slack (VIOLATED)

The port's budget leaves 238 ps after the mean clock arrival, and the ingress clock gates sit about 150 ps early in
the tree with 69 ps of enable setup, so no layout can close it. The top had 17 router violations, all at the north
edge on M7, where signal pins stood on the M7 power straps that ran out to the die edge. Hold buffers came to
4.6% of cell area in the LANE, 11.6% in the SLICER and 12.4% at the top (23,239 buffers), against the target of
under 7%. A count by endpoint at the top showed 14,719 of them on the SI pins of the result buffer and most of the
rest on other SI pins: chain neighbours stitched by location sit on different clock-gate branches, and each shift
link then sees their skew and the 5% derate on both clock paths.

Fixes that followed: the ingress gate enables leave out ``ig_valid`` (RTL), ``global_connect`` before every saved
stage, port buffers kept except where a port runs straight into a partition, M7 straps ending at the core, and the
``clk`` pin moved to the middle of the north edge.

Run 4, fixes of run 3
---------------------

The LANE's whole sign-off run passed every check but two: ``electrical`` (``scan_out[3]``, which scan stitching
connects straight to the last flop) and ``record`` (no row in ``runs/signoff.csv`` yet). The SLICER's whole run
passed all but ``electrical`` and ``slack``:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst clone_5_u_issue_u_iss_gate_u_icg/SE 0.366 ns (at most 0.32)
   fail setup/func/SS: -0.02241 ns (at least 0), ig_data[244] to u_ingress.g_entry[1].data_q[244]$_DFF_P_/D;
        778 of 12974 endpoints miss, by 4.73 ns in all

The functional constraints hold ``scan_en`` at 0, so repair never sized its net, and the cloned clock gates added
loads to it. The ingress paths carry two to four hold buffers each, because an input with a minimum delay of 0 from
the mean arrival sees the 5% derate on the whole clock path of its capturing flop. The ingress flops also came out
40 ps early at the slow corner but late at the fast corner: their branch runs through an LVT clock gate and RVT
buffers, and the reference branch through other cells, so the two scale differently between the corners.

The top's whole run failed ``electrical`` (281 SE pins over the slew limit; 913 ports without a buffer, which the
repair had taken away or turned into inverters), ``slack`` in shift mode (the shift constraints still named chain
8 as the APB chain, from the time of eight core chains) and ``ir``:

.. code-block:: text

   fail drop/VSS: 2.2256 % (at most 2), 15.6 mV at u_lane0 (96.336, 179.316)

The top's power analysis charged each partition with its own run's workload power (43.9 mW a LANE, 13.9 mW the
SLICER) at its supply pins, as the second review's case 3 asks. Hold buffers rose to 15.3% at the top, and the
top's own flops reached 516 ps against the 480 ps arrival target with no delay cells.

Fixes that followed: scan chains stitched again after the tree by leaf clock net, every port buffered and kept
through repair (scan ports again after the second stitch), the scan enable repaired for slew with its paths
untimed, one threshold flavor (LVT) for every clock tree cell and clock gate, the APB chain index corrected in
the shift constraints, and the top's M7 straps at 0.8 um every 7.2 um instead of 0.544 um every 10.8 um.

Run 5, stitching by leaf and one clock flavor
---------------------------------------------

The chains were stitched again after the tree by leaf clock net, every clock tree cell and clock gate was LVT,
and every port was buffered. Shift links stopped needing hold buffers: the LANE's share fell to 3.4% and the
SLICER's hold buffers were now almost all on its ingress inputs (1,770 chains into ingress D pins, 3,795 of its
3,874 hold buffers), at 7.58% of cell area. The LVT tree cut the partitions' insertion by about a fifth (LANE flops
181 ps against 220 ps at the slow corner). At the top, the buffers of the ingress ports found no room in the
4 um margin between the west edge and the SLICER and were placed far from both ends; the buses then detoured, and
the top ended with 779,590 router markers and -1,282 ps of setup at the fast corner.

Run 6, delay cells for hold
---------------------------

Hold repair may now use the kit's delay cells (HB1xp67 to HB4xp67), which give about 1.7 times the delay of a
buffer of the same area and are otherwise barred with the other weak cells. Hold buffers fell to 1.93% of cell
area in the LANE and 5.40% in the SLICER. The LANE's whole sign-off run read setup 2 ps worse than the flow:

.. code-block:: text

   fail setup/func/SS: -0.002089 ns (at least 0), dec_data[53] to staging_write_data[53]$_DFF_P_/D;
        28 of 9854 endpoints miss, by 0.02437 ns in all

The flow's repair now aims 10 ps above zero (``SETUP_SLACK_MARGIN``). The top placed with -391.6 ps on the
ingress buses for the cause of run 5 and was stopped; ports that run straight into a partition have no top buffer
again.

Run 7, port buffers kept through repair
---------------------------------------

Port buffers were kept through repair (set as don't touch) at every level. The LANE closed at +9.6 ps with 487 hold
buffers (1.24%), but the SLICER lost 26 ps on its flop-to-output-port paths, whose kept BUFx2 port buffers could
no longer be resized:

.. code-block:: text

   u_unpack.dec_data_q[973]$_DFF_P_ -> dec_data[973]   -26.33 ps

The buffers are kept only at the top, where repair had taken most of them away, and in the LANE, whose routing
with free port buffers left six router markers at a register file's pins in a trial of run 8. The run was
stopped before the top.

Run 8, every level routed clean
-------------------------------

Run 8 is the flow of commit 990bb1e with the top's root delay nets renamed (commit d7fb5e0), from a clean build.
Every level routes with no router violation and no wiring fault, setup and hold are met at both corners in the
flow, and hold buffers are 1.2% (LANE), 3.6% (SLICER) and 3.5% (top) of cell area. The whole sign-off runs of the
two partitions pass:

.. code-block:: text

   SIGNOFF PASS ralu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ralu_slicer: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Flat timing of the assembled hierarchy with every level's SPEF gives +14.5 ps setup at the slow corner and +3.1 ps
hold at the fast corner, the worst hold on ``ig_data[902]`` into the SLICER's ingress registers. The latency
table passes:

.. code-block:: text

   slow: insertion 399.6 to 497.2 ps, skew 97.6 ps
   fast: insertion 231.4 to 291.0 ps, skew 59.6 ps
   LATENCY TABLE PASS

The earliest pin is the SLICER queue SRAM's write clock, so the skew is an estimate. Port budgets and extracted
arrivals at the partition clock ports (slow corner):

.. list-table::
   :header-rows: 1

   * - Instance
     - Internal insertion (ps)
     - Port budget (ps)
     - Extracted port arrival (ps)
     - Delay cells
   * - ``u_lane0`` to ``u_lane3``
     - 164.6
     - 315.4
     - 292.1 to 300.0
     - 8 each
   * - ``u_slicer``
     - 168.6
     - 311.4
     - 276.9
     - 5
   * - top flops
     - -
     - 480.0 at the flops
     - 460.1 (mean)
     - 5

The four-state reset check passes on the routed top and on the RTL. The scan shift simulation passes on every
chain end to end, but the in-chain check failed on the top's own chains in a build of run 8 whose top two flow
runs had written at once (see ``signoff/pending``). The top's whole sign-off run follows in the next section.

RTL freeze
----------

The RTL is frozen at commit 7596f17. Its last change took ``ig_valid`` out of the SLICER's ingress clock-gate
enable after run 3's setup miss of 95 ps on that enable. The bench, mutants (LANE 30/30 and 18/20, SLICER 29/30
and 19/20, top 29/30 and 19/20) and coverage (100% of lines and branches at every level) passed on it, and both
partitions signed off on it in run 8. Later RTL changes need a reason from a report, a review or a failing test.

Run 8, the top's whole sign-off run
-----------------------------------

The top's whole run of run 8 passes 24 checks and fails five, each listed in ``signoff/pending``:

.. code-block:: text

   fail port_buffers: 33 ports meet logic with no buffer or pad between: ig_data[568], ig_data[798],
        ig_desc[37], ig_desc[38], ig_desc[39] and 28 more
   fail hold/shift/FF: -0.0027 ns (at least 0), scan_in[21] to u_lane1/scan_in[2]; 1 of 48658 endpoints miss
   fail drop/VSS: 8.4734 % (at most 2), 59.3 mV at hold38149 (3.915, 139.86)
   fail rule/M6.W.2: 361 of 'Max. vertical width of M6 : 640nm' at (359.71, 118.08) in ralu_top ...
   fail rule/M7.W.2: 86 of 'Max. horizontal width of M7 : 640nm' at (355.88, 123.08) in ralu_top ...
   fail ralu_slicer: no run of its own has judged this GDS; see 'signoff help levels'
   fail ralu_lane: no run of its own has judged this GDS; see 'signoff help levels'

The power analysis did not charge the partitions: its drop script gives ``u_lane0`` to ``u_lane3`` and
``u_slicer`` 0 W, because the partitions' own runs had judged another build's GDS (the levels failure below), and
the figure above leaves out the partitions' 271 mA on each rail. It sits at the ingress hold buffers that repair has placed
in the 4 um west margin beside the SLICER. A strap pair does run down that margin, but its VSS strap has no via
stack to M8 (pdngen left it out without a warning), so its rails are fed only from the ends of the margin. The margin needs straps of its own, or must be kept free of cells with the hold
padding of the ingress ports moved to the SLICER's side of its pins. The unbuffered ports and the shift hold path
are the ports that run straight into a partition, which run 5 showed cannot take a buffer in that margin either.

The DRC markers come from run 8's wider M7 straps: 0.8 um is over the kit's maximum width of 0.64 um for M7,
and the via stacks under the straps leave M6 pads of the same width. The straps must go back to at most 0.64 um
at the 7.2 um pitch, which no run has tried yet. The ``levels`` failure is one of bookkeeping: the partitions were
signed off on one build of run 8 and the top on a second, clean build of the same commit, whose GDS files differ
only in their header dates. The partitions' whole runs must be repeated on the top's build. The figures of each
whole run are written to ``runs/signoff.csv`` by the sign-off command (``signoff run --record``).

Run 9, the top's port region and grid, and the flow timed as sign-off times it
--------------------------------------------------------------------------------

Run 9 answers the top's five open items of run 8 and the margins that run 8 gave away. Its changes, each named in
its commit:

- RTL. The SLICER's ``ig_desc`` and ``iss_eg_desc`` ports carry the 37 used descriptor bits only. Run 8's
  electrical report listed ``ig_desc[37]`` to ``ig_desc[63]`` as ports with no buffer, and the SLICER ignored
  them. The reserved inputs now end at the top's ports, listed as unread there. The bench passes at the SLICER and
  the top.
- Top floorplan. The west margin is a port region 12 um wide with an M5 supply pair. Every port that runs straight
  into a partition keeps a top buffer, placed on the line from the port to the partition's pin.
- Top grid. M7 straps are 0.544 um wide every 5.76 um, M8 straps 1.8 um wide every 5.6 um, and the power grid
  stage fails on an M5 strap without a via stack to M8. The sign-off drop analysis is fed at the 486 bump points of
  each rail.
- Flow. Stages behind the tree price the wires before they read the constraints, because the port budgets pick
  their reference register as the constraints are read. Hold repair keeps the setup margin, the routed repair
  also runs where setup is under its margin and repairs hold to 2 ps, and the SLICER leaves hold to the tree stage
  and the extracted wires.
- SLICER. Ingress pins stand 8 to the micron over the 133 um of its ingress entries, and its SRAM clock window is
  40 ps.
- GDS without timestamps.

The first builds of run 9 (an exploratory build folder, top only after the partitions) failed in three ways before
the top routed clean:

.. list-table::
   :header-rows: 1

   * - Top build
     - Margin and port buffers
     - Result
   * - a
     - 8 um, no soft blockage in the margin
     - placement pulled 3,292 of the top's cells into the margin (305 result-capture flops among them),
       global-route overflow 203 tracks, mostly in the north edge channel; routed with 2 violations
   * - b
     - 8 um, soft blockage back, every buffer at the margin's middle
     - first detailed-routing pass 33,795 violations, 2,522 of them M7 shorts in the margin, rising to 302,534;
       stopped at pass 15 with 79,723
   * - c
     - 12 um, buffers at four points across it
     - first pass 14,132 violations, none clustered in the margin; routed to one short on M6 between two M7 scan
       pins two tracks apart at the north edge. The routed repair undid each of its three rounds because each left
       a second marker there, so hold at FF stayed at -4.1 ps
   * - d
     - as c, north pins at least four tracks apart
     - no router violation, setup +48.1 ps at SS, hold +9.3 ps at FF

The grid was sized at the power grid stage, each partition charged at its run 8 power (44.1 mW a LANE, 13.6 mW
the SLICER) and the top's 15.6 mW spread over its taps, with the drop solver of the open tools. The widths below
are all legal, and the worst rail is given:

.. list-table::
   :header-rows: 1

   * - M7 (width / pitch, um)
     - M8 (width / pitch, um)
     - Fed at
     - Worst drop
   * - 0.8 / 7.2 (run 8)
     - 1.6 / 10
     - M9 straps
     - 1.90% (VSS)
   * - 0.544 / 7.2
     - 1.6 / 10
     - M9 straps
     - 1.95% (VSS)
   * - 0.544 / 3.6
     - 1.6 / 10
     - M9 straps
     - 1.49% (VSS)
   * - 0.544 / 5.4
     - 1.8 / 5.6
     - M9 straps
     - 0.95% (VSS), but 18 M5 straps had no via stack to M8 under M7 straps
   * - 0.544 / 5.76
     - 1.8 / 5.6
     - M9 straps
     - 1.18% (VSS), every M5 strap joined
   * - 0.544 / 5.76
     - 1.8 / 5.6
     - bump points
     - 1.34% (VSS), 1.19% (VDD): ``make grid-drop``

An M8 pitch of 5.0 um with 0.7 um spacing read a little better but breaks the spacing that M8 wires over 1 um wide
need. A scratch sign-off run of the power and drop checks on build d, with the partitions charged at their run 8
power, read 1.54% (10.8 mV) fed at the bumps, and failed only on the pending row of run 8, which it asked to
remove.

Two clean builds of commit a8ebbce (the CI run and the first whole run below) gave the same GDS bytes at every
level (SHA-256 ``7711cfe6f5fc2bc6...`` LANE, ``18cef61330d4f487...`` SLICER, ``cc38acc1416b4824...`` top). CI on
a clean clone of that commit: 20 passed, 0 failed, 15 min 53 s.

The flow's figures of run 9 are in the table above. The SLICER's global-route overflow fell from 675 tracks
before repair and 514 after in run 8 to one track, and its SRAM clock pins now land 6 to 14 ps before its flops'
mean. Setup at SS is +11.0 ps (LANE), +9.9 ps (SLICER) and +45.5 ps (top), hold at FF +9.5, +2.3 and +9.2 ps.

Run 9, whole sign-off runs
--------------------------

``make signoff`` ran from a clean clone of commit a8ebbce (build folder empty), the partitions first. Both
partitions signed off:

.. code-block:: text

   SIGNOFF PASS ralu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ralu_slicer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

LANE setup +11.2 ps at SS and hold +10.0 ps at FF; SLICER setup +12.2 ps and hold +0.9 ps, against +0.011 ps
setup in run 8. (``lock`` is not applicable in a clone that stands alone, CI and the working checkout run it.)

The top failed, but only one of its failures was real:

.. code-block:: text

   FAIL  ir           fail pending/*: nothing fails under the pending row ralu_top:ir: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row ralu_top:slack: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row ralu_top:electrical: remove the row
   FAIL  levels       fail pending/*: nothing fails under the pending row ralu_top:levels: remove the row
   open  drc          fail rule/M6.W.2: 756 of 'Max. vertical width of M6 : 640nm' at (359.71, 173.88) ...
                      fail rule/V7.M7.EN.1: 161 of 'Min. enclosure of V7 by M7 on at least two opposite sides ...
   SIGNOFF FAIL ralu_top (not signed off): 23 passed; failed: ir, slack, electrical, levels; open: drc

The four stale rows of run 8 were cleared from ``signoff/pending`` in commit ca90065, after this run's clone was
taken: those checks now pass. The drop is 1.54% (10.8 mV) fed at the bumps, with the partitions charged at their
own runs' power (189.6 mW in all); worst setup +45.5 ps at SS, worst hold +0.3 ps (shift mode, FF).

The DRC markers sit at the via stacks from M5 up to the 1.8 um M8 straps. Each stack was as tall as the strap,
so its M6 pad was 1.7 um across M6's direction, over the 0.64 um that M6.W.2 allows, and its V7 array had one row
more than its V6 array, so the end cut of V7 had no M7 around it. Run 8's 361 M6.W.2 markers had the same cause;
its record put them on the M7 width. The stacks now hold seven rows of cuts (commit 94c9666). On the whole grid of
the power grid stage, M1 to M4 left out, the kit's deck then finds no M6.W.2 and no V7.M7.EN.1 marker, where the
grid of this run gave 1,870 M6.W.2 markers. ``make grid-drop`` reads 1.23% VDD and 1.54% VSS with the shorter
stacks, 0.2 points more on VSS.

Run 10, the release run
-----------------------

Run 10 is ``make signoff`` from a clean clone of commit 94c9666 (release 1.0), with ``build/`` linked to an empty
folder. It took 4,802 s (80 min) and ended with no failed step:

.. code-block:: text

   signoff: PASS flow
   signoff: PASS bumps
   signoff: PASS ralu_lane
   signoff: PASS ralu_slicer
   signoff: PASS ralu_top
   signoff: PASS floorplan
   signoff: PASS layout
   signoff: PASS flat-timing
   signoff: PASS latency-table
   signoff: PASS scan-shift
   signoff: PASS handoff-ports
   signoff: PASS handoff-check
   signoff: PASS xprop
   signoff: failed steps: none

The sign-off command's verdicts, each level run whole on the same build, partitions first, with ``--record``:

.. code-block:: text

   SIGNOFF PASS ralu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ralu_slicer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ralu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - LANE
     - SLICER
     - Top
   * - Setup slack, worst mode and corner (ps)
     - +11.2
     - +12.2
     - +45.5
   * - Hold slack, worst mode and corner (ps)
     - +10.0
     - +0.9
     - +4.0 (shift, FF)
   * - Static drop
     - 0.34%
     - 0.47%
     - 1.54% (10.8 mV), partitions charged at 189.6 mW
   * - Power on the workload (mW)
     - 44.1
     - 13.1
     - 205.5 in all
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Die area (um2)
     - 10,405
     - 6,830
     - 96,119

The project's own checks of the same build: flat timing +12.4 ps setup at SS and +5.1 ps hold at FF (worst across
a boundary: 12.8 ps hold from ``ig_data[101]`` into the SLICER at FF); the latency table 486.9 ps most insertion
and 45.6 ps skew at SS, 296.6 ps and 48.6 ps at FF (``doc/clock_report.rst``); hold buffers 1.46%, 2.70% and
3.51%; SLVT 0%; all 31 scan chains shift, and a cut link fails only its chain; the hand-off SDC matches the
committed constraints at every port (0.000 ps); the integration trial times the top at SS and FF in both modes
from the hand-off folder alone (worst hold 6.3 ps, shift, FF) and catches both spoiled inputs; and the four-state
reset simulation passes.

CI on a clean clone of the same commit passed (20 passed, 0 failed, 17 min 36 s), and its build gave the same GDS
bytes at every level as the release run: SHA-256 ``7711cfe6f5fc2bc6...`` (LANE), ``18cef61330d4f487...`` (SLICER),
``3b87f43b5d9c7898...`` (top). The partitions' GDS equal run 9's, whose layout they share.

Each level was then run with ``--release`` in the same clone and build, into folders of their own:

.. code-block:: text

   SIGNOFF PASS ralu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ralu_slicer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ralu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Weaknesses that the run shows, none of them a failure: the SLICER's hold at FF is +0.9 ps at sign-off, although
the flow's routed repair aims at 2 ps (the next record gives the cause); the top's shift hold at FF is +4.0 ps. Two mutants survive
in the top's mutant draw (a reset value stuck at 1 in a LANE ALU stage register, and the APB bridge's idle
condition stuck at 1), within the check's bars but not yet caught by a test. ``lock`` is not applicable in a clone
that stands alone; CI and the working checkout run it. DRC ran on 203 of the top's 1,014 windows.

Run 10, the SLICER's hold margin at FF
--------------------------------------

In run 10 the sign-off command reads the SLICER's worst hold at FF as +0.9 ps (+0.887 ps), and the flow's final
stage read +2.3 ps (+2.27 ps) on the same layout. Both report the same path in functional mode. It runs from the
ingress port ``ig_data[15]`` through its port buffer ``input109`` and the delay cell ``hold5894`` into
``u_ingress.g_entry[2].data_q[15]$_DFF_P_``. Shift mode gives the same path and slack at sign-off. The port's
minimum input delay of 0 counts from the budgets' reference register, so the check sets that register's early clock
against the late clock of the capturing flop, with 5% derates on both, 8 ps of hold uncertainty and no
reconvergence credit. The final database of run 10 was timed again on 2026-12-25, in the sign-off command's timer
and in the flow's timer, with one ingredient swapped at a time.

The lines below are from run 10's reports. The sign-off command reports in ns and the flow in ps:

.. code-block:: text

   sign-off command, func, FF (ns)
                       0.0217    0.0028    0.1051 ^ u_ingress.g_entry[2].data_q[475]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.1051 v input external delay
        2    4.0388    0.0136    0.0132    0.1189 v input109/Y (BUFx2_ASAP7_75t_L)
        2    1.2400    0.0145    0.0295    0.1484 v hold5894/Y (HB2xp67_ASAP7_75t_R)
                       0.0231    0.0035    0.1349 ^ u_ingress.g_entry[2].data_q[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.1429   clock reconvergence pessimism
                                 0.0047    0.1476   library hold time
                                           0.0009   slack (MET)

   flow, final stage, fast corner (ps)
      3.34  105.81 ^ u_ingress.g_entry[2].data_q[360]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.00  105.81 v input external delay
     13.93  120.29 v input109/Y (BUFx2_ASAP7_75t_L)
     29.55  149.85 v hold5894/Y (HB2xp67_ASAP7_75t_R)
      3.56  135.06 ^ u_ingress.g_entry[2].data_q[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      4.63  147.69   library hold time
              2.27   slack (MET)

Cause
~~~~~

The gap of 1.38 ps between the final stage and sign-off comes almost entirely from the parasitics. The flow's timer
uses the router's own extraction, in the routed repair and in the final report. That extraction gives the SLICER's
nets 8.5% more capacitance in total than the sign-off command's extraction of the same DEF, and 13% more on the
median net, with resistance within 2%. The kit has one set of extraction rules, so the sign-off command uses one
SPEF at all three corners. With the reference register held at ``data_q[360]``, the sign-off command's lighter wires
bring the reference register's early clock 1.01 ps sooner and make the port path 0.73 ps faster. Most of the port
path's share is the port buffer, whose output net reads 3.21 fF at sign-off against 3.69 fF in the flow. The
required time falls by only 0.08 ps. Picked again on the lighter wires, the reference register moves to
``data_q[692]``, which gives back 0.37 ps, so the wires cost the path 1.29 ps in all. The flow's mean flop insertion
at FF was 115.6 ps in run 10, and the sign-off command's mean over its 6,400 register clock pins was 114.9 ps.

The rest of the gap, 0.09 ps, is the reference register's corner set. The final stage holds the slow and the fast
corner in one session, and the port budgets then take the register nearest the mean at both corners. The sign-off
command's session holds FF alone and takes ``data_q[475]``. Libraries, derates, the SRAM views, the second reading
of the SPEF and reconvergence credit change nothing on this path. Given the same wires and corners, the two timers
agree to within 0.01 ps.

The margin of 2 ps was never reached in the first place. The route stage reads the constraints on placement
estimates, before there are routed wires, and in the re-timing its port budgets count from
``u_issue.g_packet[2].entry_q[33]``. Against that register the routed repair kept its first round at +0.55 ps and
undid the other two, and its log says that it ended short of both targets and held back at ends where more hold
padding would have cost the setup margin. After fill the route stage read +0.6 ps. The final stage reads the
constraints again on extracted wires, takes ``data_q[360]`` and reads the same wires as +2.27 ps, the figure in the
table of runs.

Slack of the path at FF in the re-timing of run 10 on 2026-12-25. Each row swaps one ingredient of the sign-off
command's session for the flow's, and is timed in the sign-off command's timer unless it names the flow's:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Slack (ps)
   * - Sign-off command's session, reproduced (run 10: +0.887)
     - ``u_ingress.g_entry[2].data_q[475]``
     - +0.887
   * - The flow's cell libraries (the sign-off command's copies of the sequential views differ at the clock gates)
     - ``data_q[475]``
     - +0.887
   * - SPEF read once, before the constraints, as the flow does
     - ``data_q[475]``
     - +0.887
   * - Reconvergence credit off (neither timer credits the 3.5 ps that the shared clock root spreads)
     - ``data_q[475]``
     - +0.887
   * - SRAM derate of 5% for 10% (same constraints in both, and the path meets no SRAM)
     - ``data_q[475]``
     - +0.887
   * - Slow and fast corners in one session
     - ``data_q[692]``
     - +0.973
   * - Slow and fast corners, reference held at ``data_q[475]``
     - ``data_q[475]``
     - +0.887
   * - The router's extraction (run 10's final SPEF), FF alone
     - ``u_unpack.dec_data_q[919]``
     - +3.511
   * - The router's extraction, reference held at ``data_q[475]``
     - ``data_q[475]``
     - +2.455
   * - The router's extraction and both corners, the final stage's session
     - ``data_q[360]``
     - +2.262
   * - The flow's timer, the final stage's way (run 10: +2.27)
     - ``data_q[360]``
     - +2.265
   * - The flow's timer with the sign-off command's SPEF, FF alone
     - ``data_q[238]``
     - +0.885
   * - The flow's timer, the route stage's way (run 10: +0.6)
     - ``u_issue.g_packet[2].entry_q[33]``
     - +0.614
   * - The route stage's way with the sign-off command's SPEF
     - ``u_issue.g_packet[2].entry_q[33]``
     - -0.654

From the final stage's session to the sign-off command's, in the re-timing of 2026-12-25:

.. list-table::
   :header-rows: 1

   * - Step
     - Reference's early clock (ps)
     - Port to D (ps)
     - Required (ps)
     - Slack (ps)
   * - The final stage's session (``data_q[360]``)
     - 105.827
     - 44.151
     - 147.716
     - +2.262
   * - The sign-off command's SPEF (``data_q[360]`` held)
     - 104.816
     - 43.420
     - 147.634
     - +0.602
   * - The reference picked again, both corners (``data_q[692]``)
     - 105.187
     - 43.420
     - 147.634
     - +0.973
   * - FF alone, the sign-off command's session (``data_q[475]``)
     - 105.101
     - 43.420
     - 147.634
     - +0.887

The difference reaches beyond this path. Of the 3,982 functional FF hold endpoints under 20 ps in both the final
stage's session and the sign-off command's (re-timing of 2026-12-25), the flow reads the median 0.35 ps better and
the worst 2.15 ps better (``ig_data[21]`` into ``u_ingress.g_entry[2].data_q[21]$_DFF_P_``, +5.52 ps against
+3.37 ps). Nine endpoints are under 2 ps at sign-off and none in the flow. For setup the heavier wires make the flow
pessimistic instead. In run 10 the flow read +9.9 ps at SS, and the sign-off command read +12.2 ps.

Next layout release
~~~~~~~~~~~~~~~~~~~

No setting of the flow removes the difference between the two extractions, but how the routed repair is set up is
the flow's choice, and three changes follow from this record:

- Run the routed repair in a session that reads the constraints after extraction, as the final stage does, so that
  the repair and the final report count the port budgets from the same reference register.
- Raise ``ROUTED_HOLD_MARGIN`` to 4.5 ps, the present 2 ps plus the largest gap measured (2.15 ps), and name the
  extraction as the reason in the common settings. The reference registers that its present comment names account
  for 0.09 ps here.
- Check the routed repair's log for a margin that it did not reach, and raise ``ROUTED_REPAIR_ROUNDS`` where rounds
  ran out. In run 10 three rounds ended short of both the setup and the hold target.

Picking the reference at the fast corner alone in the flow would not help. With the router's wires it takes
``u_unpack.dec_data_q[919]`` and reads +3.51 ps, further from sign-off.

Not checked
~~~~~~~~~~~

Only the functional mode's FF hold was bisected. Shift mode has the same worst path and the same sign-off figure in
run 10, but it was not timed again. The SS corner was not bisected (hold +21.0 ps in the flow against +21.2 ps at
sign-off in run 10). The two extractions were not compared with a field solver, and the sign-off command's reading
stands as the judge. None of the three changes was tried, so their cost in hold cells and in ingress setup slack is
unknown. That cost may be real, because 44 ingress endpoints have under 20 ps of setup at SS at sign-off in run 10.
The kit has no FF view of the SRAMs, so no corner view could be swapped in. The LANE and the top were not examined.

Run 11, release 1.0.1
---------------------

Run 11 checks release 1.0.1, which adds tests and proofs for the six mutants that survived release 1.0's draws and
changes no RTL, constraint or layout script. First the sign-off command's function checks ran at every level on
the new benches, each into a folder of its own, against run 10's build (``-D build=``), whose layout inputs are
the same (``signoff run signoff/LEVEL.toml --only function``; LANE and top on commit c4bc507, SLICER on 839ed7c,
with the same bench):

.. code-block:: text

   ralu_lane:   PASS design, coverage, bench, mutants, gatesim
                all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
                control 90 % (at least 70), 18 of 20 caught; survivors 90, 91
   ralu_slicer: PASS design, bench, coverage, gatesim, mutants
                all 96.667 % (at least 85), 29 of 30 caught; survivor 20
                control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent); survivor 100
   ralu_top:    PASS design, bench, coverage, gatesim, mutants
                all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); survivor 1
                control 100 % (at least 70), 20 of 20 caught (1 set aside); 110 caught by test=apb

Coverage stayed at 100% of lines and branches at every level (LANE 244 and 68, SLICER 456 and 171, top 1,068 and
362). The bench's twelve runs took 3.8 s together in Verilator.

.. list-table::
   :header-rows: 1

   * - Survivor of run 10
     - Where it differs from the design
     - Answer in release 1.0.1
   * - LANE 90, stage 7 clock gate enable of ALU lane 6 stuck at 1
     - The lane's result register in cycles without a valid row at stage 7, which no reader uses
     - Proved to change no output (``make proofs``); stays a survivor
   * - LANE 91, ``stage4_add`` of ALU lane 3 stuck at 1
     - As for 90
     - Proved; stays a survivor
   * - Top 1, ``stage4_add`` of ``u_lane3``'s ALU lane 6, its reset statement's value stuck at 1 (in the
       command's netlist the register holds 1 from the first edge)
     - As for 90
     - Proved, in both readings; stays a survivor
   * - SLICER 100, the oldest issue window entry's valid bit stuck at 1 in ``retire``
     - Nowhere: no state after reset has an entry done but not valid
     - Proved; stays a survivor
   * - SLICER 20, the reset's priority over a commit of job 55 in its window-valid flop
     - For one cycle inside a core reset that lasts one clock edge, which the top's reset path never gives
     - Proved at the parse and on the reset path; stays a survivor. ``+test=reset_core`` now checks every job's
       window through a core reset, which a copy of the parse without one job's clear fails
   * - Top 110, the APB bridge's idle condition stuck at 1 in the load of ``request_addr``
     - ``apb_prdata`` of a later read (or ``apb_pready`` of a held read), after the bus changes under a pending
       request
     - Caught by ``+test=apb``

``make proofs`` passed its 16 jobs in about two minutes, and ``make proofs-bad`` saw every bad input fail with a
counterexample (formal/README.rst gives the jobs).

Then ``make signoff`` ran from a clean clone of commit d16367f with ``build/`` linked to an empty folder. It took
4,322 s (72 min) and ended with no failed step:

.. code-block:: text

   signoff: PASS flow
   signoff: PASS bumps
   signoff: PASS ralu_lane
   signoff: PASS ralu_slicer
   signoff: PASS ralu_top
   signoff: PASS floorplan
   signoff: PASS layout
   signoff: PASS flat-timing
   signoff: PASS latency-table
   signoff: PASS scan-shift
   signoff: PASS handoff-ports
   signoff: PASS handoff-check
   signoff: PASS xprop
   signoff: failed steps: none

The sign-off command's verdicts, each level run whole on the same build, partitions first, with ``--record``, and
then with ``--release`` into folders of their own:

.. code-block:: text

   SIGNOFF PASS ralu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ralu_slicer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ralu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   --release:
   SIGNOFF PASS ralu_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ralu_slicer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ralu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The GDS of every level is byte for byte release 1.0's: SHA-256 ``7711cfe6f5fc2bc6...`` (LANE),
``18cef61330d4f487...`` (SLICER) and ``3b87f43b5d9c7898...`` (top), as in run 10. Every layout figure of run 10 was
read again unchanged: setup +11.2, +12.2 and +45.5 ps, hold +10.0, +0.9 and +4.0 ps, drop 0.34%, 0.47% and
1.54%. Flat timing gave +12.4 ps setup at SS and +5.1 ps hold at FF, and the latency table and
``runs/signoff.csv`` were written again unchanged. The mutant lines of the whole runs equal those of the function
runs above.

CI on a clean clone of commit e73fae9, with an empty HOME, passed 21 steps with none failed in 13 min 53 s, the
proofs step among them (111 s), and its build gave the same GDS bytes at every level. The weaknesses that remain are listed in the README's section on release 1.0.1.
