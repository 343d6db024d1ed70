Integration notes
=================

ARETE-RALU is delivered to the switch as one hard block, ``ralu_top``, which you place eight times, once per
group of eight ports. The block contains one SLICER partition and four LANE partitions, each hardened on its own,
and the top level, which holds the result path, the APB registers and the clock root. Its ports, registers and
behaviour are given in the ARETE-RALU interface document, and its design in the ARETE-RALU specification.

The block is not signed off (see Open items). Every level is routed to GDS with extracted parasitics and has had
a whole sign-off run. Outline, pin and keep-out figures below come from run 2 of the runs table in
``runs/runs.rst``, whose floorplan later runs keep. Clock, timing and power figures come from the last run in that
table.

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout, and none is committed. ``make handoff`` copies the views
of every level into ``build/handoff/LEVEL/``. The table gives each view and where the flow writes it.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - File in ``build/handoff/LEVEL/``
     - Written by
   * - GDS
     - ``LEVEL.gds``
     - the GDS merge of the routed level (``make route-LEVEL``), the top with its partitions' layouts
   * - LEF
     - ``LEVEL.lef``
     - the abstract of the routed level (``make views-LEVEL``)
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models of the routed level with extracted wires, one session a corner, from constraints without
       ``set_driving_cell``
   * - Netlist
     - ``LEVEL.v``
     - the routed level without fill and taps
   * - SPEF
     - ``LEVEL.spef``
     - extraction of the routed level with the kit's rules, which hold one RC model for every corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - committed under ``constraints/``

The clock report of the top is ``build/ralu_top/reports/clock_budget_final.tsv`` (the port latency budgeted for
each partition instance beside its extracted arrival) and the latency table of ``make latency-table``
(``build/timing/latency_table.rst``). Every figure that involves the SRAMs rests on their typical-only views and is
an estimate.

Outline and pins
----------------

The die of run 2 is 375.624 x 250.560 um (aspect 1.499), with the core 1.08 um inside it on every side. The
block routes its signals on M1 to M7 and uses M8 and M9 for its power grid alone.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Ports
     - Edge
     - Position (run 2)
     - Layers
   * - ``ig_*``
     - west
     - y from 80 to 171 um, level with the SLICER's ingress pins
     - M4 and M6
   * - ``eg_*``
     - east
     - y from 73 to 178 um
     - M4 and M6
   * - ``clk``
     - north
     - x = 174.780 um
     - M5
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``rst_n``, ``scan_*``
     - north
     - x from 107 to 242 um, within 40 um of the centre column
     - M5 and M7
   * - ``VDD``, ``VSS``
     - bumps
     - see Power
     - M9

Clock
-----

One clock tree in the top drives the four LANE clock ports, the SLICER's clock port and the top's own flops
from the ``clk`` pin. The switch's spine must deliver the core clock at that pin, which is on M5 at the middle of
the north edge (x = 187.8 um on the die of run 2).

Every flop of the hierarchy aims at one arrival target, and each partition instance's port latency is budgeted as
that target less the partition's mean internal insertion, as the specification derives in section Clock
distribution.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity (slow corner)
     - Budget
     - Target
   * - Root to every flop (the arrival target)
     - 480 ps, each flop within 50 ps
     -
   * - Root to any flop or macro pin
     - at most 530 ps
     - at most 646 ps
   * - Skew over every flop and macro pin of the hierarchy
     - at most 100 ps
     - at most 120 ps

The insertion target of 646 ps matches the neighboring engines on the shared spine, so it counts from the ``clk``
pin. No figure of insertion or skew exists yet, because no level has a clock tree. The latency table (budget and
extracted insertion per partition instance, at flops and at macro pins, with the worst hold slack across each
boundary) will come with the first extracted run.

``apb_clk`` runs at 200 MHz, asynchronous to ``clk``, and has its own small tree in the centre column. Every path
between the two clocks passes a synchronizer, so the two clocks need no phase relation at the block's pins. In the
shift mode both clocks run at 100 MHz.

Port timing
-----------

The port delays of the block count from the mean clock arrival at the top's port registers, not from the ``clk``
pin. The constraints state this reference (``at_mean_arrival``), and sign-off checks the budgets and the skew at
those registers. Your side of each path therefore ends at the registers' mean arrival, about 480 ps after the clock
reaches the ``clk`` pin once the tree is built. For the ``ig_`` ports the port registers are the SLICER's ingress
registers, for ``eg_`` the top's egress registers, and for APB the bridge's ``apb_clk`` registers.

.. list-table::
   :header-rows: 1
   :widths: 30 14 22 34

   * - Ports
     - Clock
     - Delay (max, min)
     - Direction
   * - ``ig_valid``, ``ig_data``, ``ig_desc``, ``ig_last``
     - ``clk``
     - 430 ps, 0
     - input delay
   * - ``ig_ready``
     - ``clk``
     - 430 ps, 0
     - output delay
   * - ``eg_valid``, ``eg_data``, ``eg_desc``, ``eg_last``
     - ``clk``
     - 475 ps, 0
     - output delay
   * - ``eg_ready``
     - ``clk``
     - 475 ps, 0
     - input delay
   * - ``apb_p*``
     - ``apb_clk``
     - 2.0 ns, 0
     - input and output delay

Every port is driven or loaded in the constraints as a BUFx4 cell of the kit and 4 fF. ``ig_ready`` and
``eg_valid`` are gated by the raw ``rst_n`` after their registers and are timed as outputs like the others. The
scan ports are bounded by one core period in the functional mode and timed against their clocks, with a budget
of 2.5 ns, in the shift mode.

Resets
------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB side of the bridge. Both are active low and may assert
at any time, asynchronously to either clock. Each passes a two-flop synchronizer in the block, so you need not
synchronize them, but each must stay low for its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum time low
   * - ``rst_n``
     - 8 ``clk`` cycles and 4 ``apb_clk`` cycles, whichever is longer (20 ns at the specified clocks)
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles and 4 ``clk`` cycles, whichever is longer (20 ns at the specified clocks)

The specification derives these lengths in section Resets. The minimum for ``apb_rst_n`` holds at the specified
clocks. If you run the clocks at another ratio, check it against the condition given there.

A core reset forces ``ig_ready`` and ``eg_valid`` low from the cycle ``rst_n`` falls and cuts an egress packet
short without ``eg_last``. The fabric's receiver must therefore be reset with the core domain. ``eg_data``,
``eg_desc`` and ``eg_last`` may hold the last beat for three ``clk`` edges after ``rst_n`` falls, while
``eg_valid`` is already low, so the receiver must ignore them whenever ``eg_valid`` is low. After ``rst_n`` rises
the block leaves reset at the fifth ``clk`` edge, and the first ingress beat can transfer at the sixth. Software
must write the job windows again after a core reset. While the core is in reset, every APB access completes with
``apb_pslverr`` after at most two wait states.

Power
-----

The supply is 0.63 V at the slow corner. The static drop limit of 2.5% per rail is shared out: 0.5% inside each
partition, from its M6 supply pins, and 2.0% in the top, from the bumps. The drops add along the path from bump to
cell. The limit counts from the bumps.

The block is fed from VDD and VSS bumps with 16 um pads, each rail on a 40 um grid and VSS half a pitch off VDD in
both directions:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Bump centres (um, from the die's lower left corner)
     - Count on the run 2 die
   * - VDD
     - x = 20 + 40i, y = 20 + 40j
     - 9 x 6 = 54
   * - VSS
     - x = 40 + 40i, y = 40 + 40j
     - 9 x 6 = 54

Under each pad the bump feeds three M9 straps of its rail, 6.4 um apart, at three points each. M9 runs vertically
and M8 horizontally over the whole die. The grid below M8 and the straps in each partition are given in the
specification, section Power grid and IR drop. Every SRAM is charged at 1.5 mW (an estimate) in the drop analysis,
and the top's analysis charges each partition instance with its own workload power. No power or IR-drop run has
been made yet.

Keep-out
--------

The switch's thermal and voltage monitor sits in a 45 x 45 um keep-out, at x 152.244 to 197.244 um and y 71.128
to 116.128 um in run 2, south of the die's middle (y 125.28 um) in the centre column. The block puts no cells in it
and no wires on M1 to M7, and its 5 um halo holds no rows. Obstructions on M1 to M7 cover it. Only the M8 and M9
power straps cross it, as the requirements allow. No signal route has been checked against it yet, because no level
is routed.

Scan
----

The block has full scan. ``scan_en`` selects the shift mode, in which ``clk`` and ``apb_clk`` both run at 100 MHz
and every clock gate is open. ``scan_in`` and ``scan_out`` are 31 bits wide, one bit per chain, and every chain
stays in one level and one clock domain. The index map is in the interface document, section Ports of ralu_top.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Level and domain
     - Chains
     - Bits
     - Flops per chain (run 2)
   * - top, ``clk``
     - 10
     - 9 to 0
     - 2,312 or 2,313
   * - top, ``apb_clk``
     - 1
     - 10
     - 62
   * - ``u_slicer``
     - 4
     - 14 to 11
     - 1,600
   * - ``u_lane0`` to ``u_lane3``
     - 4 each
     - 18 to 15, 22 to 19, 26 to 23, 30 to 27
     - 1,083 or 1,084

A full load takes 2,313 shift cycles, 23.1 us at 100 MHz. ``scan_en`` must be 0 in functional operation. The
chains are stitched by location after placement and again by leaf clock net after the clock tree, so their order
is only in ``build/LEVEL/scan_chains.txt`` and may change with every run. ``make scan-shift`` shifts a pattern
through every chain of every level, the top flat with its partitions, and checks it at ``scan_out``. In run 8 every
chain shifts correctly end to end, but the listing of the top's own chains does not give the routed netlist's flop
order, so for those chains take the order from the netlist until that is mended (``signoff/pending``).

Open items
----------

What still fails sign-off is listed in ``signoff/pending`` with its figure and cause, and the run records give the
report lines. The block is not signed off.
