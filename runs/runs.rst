Runs
====

Each row is one flow run of every level at full size from a clean build. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 30 ps of setup uncertainty, clocks ideal until a clock tree exists. Area is the placed
standard-cell area as a share of the core, macros counted. A record of each run that decided something follows
the table.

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
still gives run 1's outlines (LANE 65.3%, SLICER 70.0%), which signoff/pending lists.

Not yet run: clock trees, routing, extraction, power and IR drop, DRC and LVS, and the equivalence check.
