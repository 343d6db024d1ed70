Integration notes
=================

ARETE-RALU is delivered to the switch as one hard block, ``ralu_top``, which you place eight times, once per
group of eight ports. The block contains one SLICER partition and four LANE partitions, each hardened on its own,
and the top level, which holds the result path, the APB registers and the clock root. Its ports, registers and
behaviour are given in the ARETE-RALU interface document, and its design in the ARETE-RALU specification.

Outline, pin, keep-out, clock, timing and power figures below come from run 13 of the runs table in
``runs/runs.rst``, the release run of release 1.1. Release 1.1.1 (run 14) delivers the same partitions and the same
top with six nets changed in metal (section Late changes), and run 14 read the same figures on it. Where a figure
is an estimate, the text says so.

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout, and none is committed. ``make handoff`` writes the views
of every level into ``build/handoff/LEVEL/`` and the port and clock budgets of every level into
``build/handoff/budgets.rst``. The table gives each view and how the flow writes it.

Every level's views are written from its own build folder, and the clock budgets from the top's
``reports/clock_budget_final.tsv``. Release 1.1.1 handed off the top as the metal-only change ``apb_abandoned``
left it, with every view of ``ralu_top`` written from ``build/eco/apb_abandoned/ralu_top`` and the partitions'
views from their own folders of release 1.1. That hand-off builds from commit 1a0f5ed (section Late changes).

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - File in ``build/handoff/LEVEL/``
     - Written by
   * - GDS
     - ``LEVEL.gds``
     - the GDS merge of the routed level (``make route-LEVEL``); the top's holds its partitions' layouts
   * - LEF
     - ``LEVEL.lef``
     - the abstract of the routed level, in the session of its slow views (``make views-LEVEL``). It has every
       signal pin, the ``VDD`` and ``VSS`` pins (M6 straps in a partition, M9 straps at the top), and
       obstructions over the whole outline on every layer the level uses, so the keep-out is covered on M1 to M7.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models of the routed level with extracted wires (``flow/views.tcl``), one session a corner, from
       the level's constraints with every ``set_driving_cell`` line taken out, because a model would count the
       clock driver into every arc. The top's models read its partitions' models of the same corner.
   * - Netlist
     - ``LEVEL.v``
     - the routed level without fill and taps
   * - SPEF
     - ``LEVEL_max.spef`` (SS), ``LEVEL_min.spef`` (FF)
     - extraction of the routed level's DEF for each RC corner by OpenROAD's extractor, with the kit's rules and
       via resistances, as the ECO stage and the sign-off command extract (``flow/extract_rc.tcl``). The kit's
       rules hold one RC model, so the two files carry the same values.
   * - SDC
     - ``LEVEL_MODE_slow.sdc``, ``LEVEL_MODE_fast.sdc`` for the modes ``func`` and ``shift``
     - the committed constraints read by the timer on the routed level at that corner and written flat
       (``flow/handoff_sdc.tcl``). ``LEVEL_MODE_CORNER_references.tsv`` gives the clock arrival at each
       reference pin.

The hand-off SDC reads in a plain OpenSTA session with nothing else installed. The committed constraints place
the port delays with a helper that only the sign-off installation has, so they cannot be read at integration.
The hand-off files carry the result instead: every port delay names its reference pin (``-reference_pin``), the
register nearest the mean clock arrival, which the timer then follows with the layout's own clock tree. Sign-off
picks that register in a session for each corner, and so there is one file for each corner. The two files differ
only in their reference pins. Times are in ps and capacitances in fF.

``make handoff-ports`` times every port of every level at SS and FF in both modes, once under the committed
constraints and once under the hand-off ones, in the same OpenSTA session setup (the level's netlist, the SPEF of
the corner and the corner's Liberty), and fails where a port's slack differs by more than 1 ps. In the release run
(run 13) the two agree exactly at every port:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Level
     - Mode
     - Ports
     - Worst port setup, SS and FF (ps)
     - Worst port hold, SS and FF (ps)
     - Largest difference (ps)
   * - ``ralu_lane``
     - func
     - 551
     - 11.8, 110.5
     - 34.5, 5.7
     - 0.000
   * - ``ralu_lane``
     - shift
     - 551
     - 2278.7, 2372.0
     - 34.7, 7.9
     - 0.000
   * - ``ralu_slicer``
     - func
     - 2,320
     - 16.5, 110.9
     - 20.8, 2.3
     - 0.000
   * - ``ralu_slicer``
     - shift
     - 2,320
     - 2298.2, 2384.3
     - 19.9, 7.0
     - 0.000
   * - ``ralu_top``
     - func
     - 2,327
     - 32.9, 209.8
     - 31.2, 8.5
     - 0.000
   * - ``ralu_top``
     - shift
     - 2,327
     - 161.3, 294.4
     - 25.8, 3.6
     - 0.000

These sessions read the hand-off SPEF, which is the sign-off command's extraction, but they pick their reference
registers in OpenSTA sessions of their own, so their slack is close to sign-off's and not always equal to it.

``make handoff-check`` tries the hand-off as you would. It copies ``build/handoff`` into a fresh folder and times
the top there in plain OpenSTA at SS and FF in both modes, from the top's netlist, the kit's Liberty of the
corner, the partitions' Liberty views, the corner's SPEF and the hand-off SDC. It fails on an error, on a warning
from any file of the hand-off, on a loaded net without parasitics and on negative slack that ``signoff/pending``
does not list. It then reads every level's GDS beside its LEF in KLayout and compares the outline, every pin's
layer, shapes and label, and the obstructions. It finishes by spoiling two copies (the top's ``clk`` pin moved
1 um in the LEF, and an SDC line on a port that does not exist) and fails unless both are caught.

In the release run (run 13, with the check's script corrected for the spares' open outputs, as the run record
says) the trial read every file without a warning beyond the kit's own libraries (20 a session), found no loaded
net without parasitics, matched all 2,332 pins of the top, 555 of the LANE and 2,324 of the SLICER between GDS and
LEF, and caught both spoiled copies. Its slack, in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - 32.9
     - 31.2
     - 209.8
     - 8.5
   * - shift
     - 161.3
     - 25.8
     - 294.4
     - 3.6

Outline and pins
----------------

The die is 383.616 x 250.560 um (aspect 1.531), with the core 1.08 um inside it on every side. The block routes
its signals on M1 to M7 and uses M8 and M9 for its power grid alone.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Ports
     - Edge
     - Position (runs 10 and 13)
     - Layers
   * - ``ig_*``
     - west
     - y from 103.6 to 191.6 um, level with the SLICER's ingress pins; the reserved ``ig_desc[63:37]``
       anywhere on the west edge
     - M4 and M6
   * - ``eg_*``
     - east
     - y from 68.0 to 187.6 um
     - M4 and M6
   * - ``clk``
     - north
     - x = 191.808 to 191.832 um, at the middle of the edge
     - M5
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``rst_n``, ``scan_*``
     - north
     - x from 115.2 to 250.3 um, at least four tracks apart
     - M5 and M7
   * - ``VDD``, ``VSS``
     - bumps
     - see Power
     - M9

Every data port has a buffer of its own next to it. The ingress buffers stand in the 12 um west margin between the
die edge and the SLICER, with the ingress hold padding.

Clock
-----

One clock tree in the top drives the four LANE clock ports, the SLICER's clock port and the top's own flops
from the ``clk`` pin. The switch's spine must deliver the core clock at that pin, which is on M5 at the middle of
the north edge (x = 191.808 to 191.832 um in run 13, as in run 10, whose floorplan it shares).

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
pin.

The clock report is ``doc/clock_report.rst``, which ``make clock-report`` writes from flat timing of the whole
hierarchy as built, with every level's extracted parasitics (max RC at SS, min RC at FF). The committed report is
that of release 1.1.1, the top after the change ``apb_abandoned`` with the partitions of release 1.1. ``make
latency-table`` gives the same table in ``build/timing`` and leaves the report as it is. For each instance at SS and
FF it gives the port budget, the extracted arrival at the clock port, the internal insertion, the insertion at the
flops and at the SRAM clock pins, and the worst setup and hold slack across its boundary, and then the insertion and
skew over the whole hierarchy. The SRAM figures are estimates, because the SRAMs have typical views only. An excerpt
of the release run (run 13), means at SS in ps:

.. list-table::
   :header-rows: 1
   :widths: 13 13 13 13 13 15 10 10

   * - Instance
     - Port budget
     - Port arrival
     - Internal
     - Flops
     - SRAM pins (estimate)
     - Worst setup across
     - Worst hold across
   * - top
     - 480.0 at its flops
     -
     -
     - 483.2
     -
     - 45.7
     - 51.5
   * - ``u_lane0``
     - 316.1
     - 305.1
     - 176.2
     - 481.3
     - 452.6
     - 246.3
     - 79.2
   * - ``u_lane1``
     - 316.1
     - 299.0
     - 175.9
     - 474.9
     - 446.2
     - 152.0
     - 83.6
   * - ``u_lane2``
     - 316.1
     - 304.5
     - 176.4
     - 480.9
     - 452.2
     - 258.9
     - 109.7
   * - ``u_lane3``
     - 316.1
     - 297.5
     - 175.9
     - 473.4
     - 444.7
     - 130.7
     - 101.5
   * - ``u_slicer``
     - 302.2
     - 287.7
     - 182.8
     - 470.5
     - 457.9
     - 45.7
     - 51.5

Over every flop and SRAM clock pin of the hierarchy, the insertion in run 13 reaches 502.3 ps at SS and 307.1 ps at
FF, against 646 ps, and the skew is 60.8 ps at SS and 57.4 ps at FF, against 120 ps. The worst hold across a
boundary at FF is 11.6 ps, between the top and ``u_slicer`` (``ig_data[906]``).

``apb_clk`` runs at 200 MHz, asynchronous to ``clk``, and has its own small tree in the centre column. Every path
between the two clocks passes a synchronizer, so the two clocks need no phase relation at the block's pins. In the
shift mode both clocks run at 100 MHz.

Port timing
-----------

The port delays of the block count from the clock arrival at a reference register, not from the ``clk`` pin. The
reference is the top's register nearest the mean arrival over the top's own registers of that clock, and sign-off
checks the budgets and the skew at those registers. Every flop of the hierarchy aims at one arrival, so the same
reference stands for the SLICER's ingress registers, which capture ``ig_``. Your side of each path therefore ends
at that arrival, about 483 ps after the clock reaches the ``clk`` pin at SS. The hand-off SDC names the reference
as ``-reference_pin`` on every port delay. In the release run (run 13) the references were these:

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 44 20

   * - Mode
     - Ports
     - Corner
     - Reference pin
     - Arrival (ps)
   * - func
     - ``ig_``, ``eg_``
     - SS
     - ``u_buffer.g_row[10].word[401]$_DFF_P_/CLK``
     - 483.1
   * - func
     - ``ig_``, ``eg_``
     - FF
     - ``u_egress.prepared_value[21][7]$_DFF_P_/CLK``
     - 289.3
   * - func, shift
     - ``apb_p*``
     - SS
     - ``u_apb_bridge.apb_prdata[24]$_DFFE_PP_/CLK``
     - 54.7
   * - func, shift
     - ``apb_p*``
     - FF
     - ``u_apb_bridge.request_addr[1]$_DFFE_PP_/CLK``
     - 32.7
   * - shift
     - ``ig_``, ``eg_``, core ``scan_``
     - SS
     - ``u_registers.u_packet_count.count[17]$_DFF_P_/CLK``
     - 475.0
   * - shift
     - ``ig_``, ``eg_``, core ``scan_``
     - FF
     - ``u_registers.u_drop_count.count[25]$_DFF_P_/CLK``
     - 275.7

Arrivals are midway between early and late, with the extracted top and its partitions' views. The register can
change with every run, so take it from the SDC of the run you integrate.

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

Partition budgets
-----------------

Every partition port is registered next to it. Each partition keeps 25% of the period for its side of a boundary
path, and its constraints give the other 75% to the outside, counted from the clock arrival at its own reference
register. The minimum delay of every port is 0. The table holds in both modes, with the shift period of 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 36 14 18 18

   * - Partition
     - Port groups
     - Direction
     - Outside, func (max)
     - Inside, func
   * - ``ralu_lane``
     - ``dec_*``, ``iss_*``, ``rst_n``, ``scan_in``
     - input
     - 714 ps
     - 238 ps
   * - ``ralu_lane``
     - ``res_*``, ``scan_out``
     - output
     - 714 ps
     - 238 ps
   * - ``ralu_slicer``
     - ``ig_*`` (data), ``crd_*``, ``csr_*``, ``rst_n``, ``scan_in``
     - input
     - 714 ps
     - 238 ps
   * - ``ralu_slicer``
     - ``ig_ready``, ``dec_*``, ``iss_*``, ``sts_*``, ``scan_out``
     - output
     - 714 ps
     - 238 ps

Each partition instance's clock port gets the arrival target (480 ps at SS) less its partition's mean internal
insertion, as the top's tree was built in the release run (run 13):

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 20 22

   * - Instance
     - Internal insertion (ps)
     - Port latency budget (ps)
     - Port arrival, tree (ps)
     - Port arrival, extracted (ps)
   * - ``u_lane0``
     - 163.9
     - 316.1
     - 309.1
     - 310.9
   * - ``u_lane1``
     - 163.9
     - 316.1
     - 311.2
     - 304.6
   * - ``u_lane2``
     - 163.9
     - 316.1
     - 319.5
     - 310.5
   * - ``u_lane3``
     - 163.9
     - 316.1
     - 314.9
     - 303.1
   * - ``u_slicer``
     - 177.8
     - 302.2
     - 306.8
     - 289.8

The top's own flops aim at the target directly (480 ps budget, 483.2 ps extracted mean in run 13). The whole
budget file, with the reference register and its arrival for every port group of every level, mode and corner,
is ``build/handoff/budgets.rst`` (``scripts/handoff_budgets.py``).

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

The static drop limit of 2.5% per rail is shared out: 0.5% inside each partition, from its M6 supply pins, and 2.0%
in the top, from the bumps. The drops add along the path from bump to cell. The drop is judged at the typical
corner (0.7 V) on the sustained workload.

The block is fed from VDD and VSS bumps with 16 um pads, each rail on a 40 um grid and VSS half a pitch off VDD in
both directions:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Rail
     - Bump centres (um, from the die's lower left corner)
     - Count
   * - VDD
     - x = 20 + 40i, y = 20 + 40j
     - 9 x 6 = 54
   * - VSS
     - x = 40 + 40i, y = 40 + 40j
     - 9 x 6 = 54

Under each pad the bump feeds three M9 straps of its rail, 6.4 um apart, at three points each. These 486 points of
each rail are where the sign-off analysis feeds the grid (``signoff/ralu_top.bumps.toml``). M9 runs vertically and
M8 horizontally over the whole die. The grid below M8 and the straps in each partition are given in the
specification, section Power grid and IR drop.

On the sustained workload each LANE draws about 44 mW, the SLICER about 13 mW and the top's own cells about 16 mW,
some 205 mW in all, 293 mA on each rail at 0.7 V (run 13; the partitions' figures come from their own sign-off
runs of the same build). Every
SRAM is charged at 1.5 mW, which is an estimate, since the SRAM views carry no internal power. The drop figures of
each level are in the run records.

Keep-out
--------

The switch's thermal and voltage monitor sits in a 45 x 45 um keep-out, at x 160.236 to 205.236 um and y 71.128
to 116.128 um in run 13, south of the die's middle (y 125.28 um) in the centre column. The block puts no cells in it
and no wires on M1 to M7, and its 5 um halo holds no rows. Obstructions on M1 to M7 cover it, in the layout and in
the LEF abstract. Only the M8 and M9 power straps cross it, as the requirements allow. The routed top of run 13
has no cell and no M1 to M7 wire in it (``make check-layout``).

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
     - Flops per chain (run 13)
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
through every chain of every level, the top flat with its partitions, and checks it at ``scan_out`` and at every
flop of the chain. In the release run (run 13) all 31 chains shift correctly, every flop in its listed place, and a
copy with one link cut fails that chain alone.

Late changes
------------

Every level holds spare cells for a change in metal alone, and the flow has an ECO stage for such changes
(specification, sections Spare cells and Timing ECO and late changes). ``make eco-LEVEL ECO_CHANGE=FILE
ECO_KIND=metal`` writes the changed database, GDS, netlist, SPEF and views into ``build/eco/NAME/LEVEL`` from the
routed level, which stays as it was.

Release 1.1.1 was such a change, the APB bridge fix ``apb_abandoned`` (interface document, section Abandoned
transfers). It was made in metal on release 1.1's routed top with two spare cells of group 140, and it left every
cell, the fill, the clock tree, the pins and the outline in place. Only six nets were wired again, on M1 to M4, and
M5 to M9 with every via above V3 were unchanged, so the change touched seven masks (M1 to M4, V1 to V3). The
partitions are release 1.1's. The change, with its RTL and bench patches in ``eco/apb_abandoned``, builds from
commit 1a0f5ed with ``make signoff``. From release 1.2 on the fix is in the RTL and the layout is new, so that folder
and its steps are no longer part of the build.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Hand-off file
     - Release 1.1.1 against release 1.1 (the hand-off of run 14 against that of run 13)
   * - ``ralu_top.gds``
     - Changed: the six nets on M1 to M4 and V1 to V3
   * - ``ralu_top.v``
     - Changed: the two spare cells' connections and two new nets
   * - ``ralu_top_max.spef``, ``ralu_top_min.spef``
     - Changed: the six nets
   * - ``ralu_top.lef``, ``ralu_top_*_*.sdc``
     - Unchanged, byte for byte
   * - ``ralu_top_*_*_references.tsv``
     - Written again: the APB ports' reference register (``u_apb_bridge.apb_prdata[24]``) is reached 0.01 ps
       later (54.69 ps at SS)
   * - ``ralu_top_slow.lib``, ``ralu_top_typical.lib``, ``ralu_top_fast.lib``
     - Written again from the changed top, with table values that differ from release 1.1's in the last digits
   * - Every ``ralu_lane`` and ``ralu_slicer`` file
     - Unchanged, but for the date line of the SPEF
   * - ``budgets.rst``
     - Written again from the changed top's clock budgets, with the APB reference 0.01 ps later

What was not checked
--------------------

These checks were not made, or were made only in part, and you should allow for them:

- The SRAM views are the kit's stand-ins, with typical timing only and no layout. Paths into and out of the SRAMs
  are timed at SS and FF from the typical view with a 10% derate, their clock pin figures are estimates, and their
  power is charged at 1.5 mW each. The GDS holds empty cells for them, so DRC and LVS see their pins and
  obstructions only.
- The sign-off DRC runs the kit's deck on a sample of windows of the die (in run 13, 203 of 1,014 at the top, 36 of 121 in
  the LANE and 36 of 88 in the SLICER), and does not judge the markers of the rules that the kit's own blocks break
  too (in run 13, 295,352 markers in 16 rules at the top, 18,068 in 11 in the LANE, 22,148 in 12 in the SLICER).
- The kit has no antenna rules, so no antenna check was made.
- The drop analysis is static, at the typical corner, on one workload. Dynamic drop, electromigration and current
  density are not judged.
- The kit's extraction rules hold one RC model, so the max and min RC parasitics are the same.
- Crosstalk and signal integrity were not analyzed.
- The block's timing views are used as given at the top, and its flat timing is checked by ``make flat-timing``
  only at the two corners SS and FF.

Open items
----------

The block signed off is release 1.1.1 (commit 1a0f5ed): its release run (run 14) gave ``SIGNOFF PASS`` at every
level and on the changed top, also with ``--release``. The layout of release 1.2, which this folder's build makes,
has had no release run yet, and ``signoff/pending`` lists the SLICER's timing ECO ending 0.6 ps short of its own 2 ps
hold margin at 0.869 ns (run 15). These weaknesses of release 1.1.1 remain open, and none of them is a sign-off
failure; the ECO of release 1.2 times the shift mode beside the functional one, and its spare groups cover the LANE's
SRAM pin channels:

- The timing ECO of release 1.1.1 repaired hold to 2 ps in the functional mode only. At sign-off the top's worst
  hold at FF is +5.3 ps on a shift-mode port path, 3.0 ps under the ECO's own figure, and the LANE's is +5.6 ps on
  a port path whose budget counts from another reference register than in the ECO's session.
- ``[frozen]`` stands in the SLICER's sign-off configuration alone, since the LANE's and the top's ECO changed
  nothing and the command refuses a start equal to the final layout.
- Five mutants of the sign-off command's draw survive: mutants 90 and 91 of the LANE, 20 and 100 of the SLICER
  and 1 of the top. Each is proved to change no output of the block in any cycle after reset in functional mode
  (``make proofs``), and they are counted as survivors all the same.
- The bench of the APB fix gives the transfer at the ready edge write data that differs from the abandoned
  transfer's in bit 31 too, but no check reads that bit there.
- A metal-only ECO routes globally up to its top layer, but the detailed router keeps its whole range, which the
  partitions' pin access needs. The stage's wiring check and the sign-off ``frozen`` table catch a wire above the
  top layer, and nothing else keeps the router from one.
- In release 1.1.1, cells in the LANE's SRAM pin channels lie up to 50.7 um from a spare group.
- Figures that rest on the SRAMs' stand-in views are estimates, as listed above.
