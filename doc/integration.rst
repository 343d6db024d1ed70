Integration notes
=================

ARETE-RALU is delivered to the switch as one hard block, ``ralu_top``, which you place eight times, once per
group of eight ports. The block contains one SLICER partition and four LANE partitions, each hardened on its own,
and the top level, which holds the result path, the APB registers and the clock root. Its ports, registers and
behaviour are given in the ARETE-RALU interface document, and its design in the ARETE-RALU specification.

Release 1.2 delivers one layout at every level in two speed grades, which differ only in the core period at SS:
1.05 GHz (0.952 ns) and 1.15 GHz (0.869 ns), as the specification describes in section Speed grade 1.15 GHz. The
layout is closed at 0.869 ns, and the same GDS is signed off at both grades, by ``signoff/NAME.toml`` at 0.952 ns
and by ``signoff/NAME_1150.toml`` at 0.869 ns, where NAME is ``ralu_lane``, ``ralu_slicer`` or ``ralu_top``. You
take the layout views as they are for either grade, and the constraints of the grade that you run the block at.

Outline, pin, keep-out, clock, timing and power figures below come from run 16 of the runs table in
``runs/runs.rst``, the release run of release 1.2. Where the period changes a figure (port and partition budgets,
slack, power and drop), the figures of both grades are given. The outline, pins, keep-out, clock insertion and skew
and the scan chains belong to the one layout and are given once. Where a figure is an estimate, the text says so.

Hand-off views
--------------

Every view is built by ``make`` from a clean checkout, and none is committed. ``make handoff`` writes the views
of every level into ``build/handoff/LEVEL/``, and the port and clock budgets and the clock report of each grade
into ``build/handoff/``: ``budgets.rst`` and ``clock_report.rst`` at 1.05 GHz, ``budgets_1150.rst`` and
``clock_report_1150.rst`` at 1.15 GHz. The GDS, LEF, Liberty, netlist and SPEF are the layout's own and serve both
grades. The constraints come once for each grade, those of 1.15 GHz with ``_1150`` after the level's name. The
table gives each view and how the flow writes it.

Every level's views are written from its own build folder, and the clock budgets from the top's
``reports/clock_budget_final.tsv``. ``LEVEL_sources.txt`` beside the views names the database that each view was
written from.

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
       the level's constraints at the layout stages' period of 0.869 ns with every ``set_driving_cell`` line taken
       out, because a model would count the clock driver into every arc. The top's models read its partitions'
       models of the same corner.
   * - Netlist
     - ``LEVEL.v``
     - the routed level without fill and taps
   * - SPEF
     - ``LEVEL_max.spef`` (SS), ``LEVEL_min.spef`` (FF)
     - extraction of the routed level's DEF for each RC corner by OpenROAD's extractor, with the kit's rules and
       via resistances, as the ECO stage and the sign-off command extract (``flow/extract_rc.tcl``). The kit's
       rules hold one RC model, so the two files carry the same values.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` at 1.05 GHz and ``LEVEL_1150_MODE_CORNER.sdc`` at 1.15 GHz, for the modes
       ``func`` and ``shift`` and the corners ``slow`` and ``fast``
     - the committed constraints read by the timer on the routed level at that corner with the grade's core period
       (``CORE_PERIOD_PS``) and written flat (``flow/handoff_sdc.tcl``). A file ``..._references.tsv`` beside each
       gives the clock arrival at each reference pin.

The hand-off SDC reads in a plain OpenSTA session with nothing else installed. The committed constraints place
the port delays with a command that only the sign-off installation has, so they cannot be read at integration.
The hand-off files carry the result instead: every port delay names its reference pin (``-reference_pin``), the
register nearest the mean clock arrival, which the timer then follows with the layout's own clock tree. Sign-off
picks that register in a session for each corner, and so there is one file for each corner. The two files of a
grade differ only in their reference pins, and the files of the two grades only in the core period and the delays
that follow from it. Times are in ps and capacitances in fF.

``make handoff-ports`` times every port of every level at SS and FF in both modes and at both grades, once under
the committed constraints and once under the hand-off ones, in the same OpenSTA session setup (the level's
netlist, the SPEF of the corner and the corner's Liberty), and fails where a port's slack differs by more than
1 ps. It writes ``port_slack.txt`` and ``port_slack_1150.txt`` into each level's hand-off folder. In run 16 the two
agree exactly at every port of every level, at both grades. The hold figures are the same at both grades, and so
are the partitions' shift-mode figures. At the top the shift mode's core paths are also bounded by the core period,
so its setup figures follow the grade.

.. list-table::
   :header-rows: 1
   :widths: 14 9 9 18 18 18 14

   * - Level
     - Mode
     - Ports
     - Worst port setup at 0.952 ns, SS and FF (ps)
     - Worst port setup at 0.869 ns, SS and FF (ps)
     - Worst port hold, SS and FF (ps)
     - Largest difference (ps)
   * - ``ralu_lane``
     - func
     - 551
     - 30.5, 108.6
     - 9.8, 87.8
     - 36.4, 6.8
     - 0.000
   * - ``ralu_lane``
     - shift
     - 551
     - 2293.8, 2369.5
     - 2293.8, 2369.5
     - 45.2, 12.7
     - 0.000
   * - ``ralu_slicer``
     - func
     - 2,320
     - 23.1, 109.4
     - 2.4, 88.7
     - 19.8, 2.1
     - 0.000
   * - ``ralu_slicer``
     - shift
     - 2,320
     - 2301.1, 2380.9
     - 2301.1, 2380.9
     - 23.0, 5.7
     - 0.000
   * - ``ralu_top``
     - func
     - 2,327
     - 101.2, 245.4
     - 18.2, 162.4
     - 30.0, 8.4
     - 0.000
   * - ``ralu_top``
     - shift
     - 2,327
     - 202.4, 320.4
     - 119.4, 237.4
     - 30.0, 6.4
     - 0.000

These sessions read the hand-off SPEF, which is the sign-off command's extraction, but they pick their reference
registers in OpenSTA sessions of their own, so their slack is close to sign-off's and not always equal to it.

``make handoff-check`` tries the hand-off as you would, once for each grade with that grade's files. It copies
``build/handoff`` into a fresh folder and times the top there in plain OpenSTA at SS and FF in both modes, from the
top's netlist, the kit's Liberty of the corner, the partitions' Liberty views, the corner's SPEF and the grade's
hand-off SDC. It fails on an error, on a warning from any file of the hand-off, on a loaded net without
parasitics, on a functional SDC whose ``clk`` period is not the grade's, and on negative slack that
``signoff/pending`` does not list. It then reads every level's GDS beside its LEF in KLayout and compares the
outline, every pin's layer, shapes and label, and the obstructions. It finishes by spoiling three copies (the top's
``clk`` pin moved 1 um in the LEF, an SDC line on a port that does not exist, and a functional SDC with the other
grade's period) and fails unless all three are caught.

In run 16 the trial read every file at both grades without a warning beyond the kit's own libraries (30 a
session), found no loaded net without parasitics, matched all 2,332 pins of the top, 555 of the LANE and 2,324 of
the SLICER between GDS and LEF, and caught the spoiled copies. Its slack, in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Mode
     - Setup SS, 0.952 ns
     - Setup SS, 0.869 ns
     - Hold SS
     - Setup FF, 0.952 ns
     - Setup FF, 0.869 ns
     - Hold FF
   * - func
     - 101.2
     - 18.2
     - 23.1
     - 245.4
     - 162.4
     - 7.2
   * - shift
     - 202.4
     - 119.4
     - 26.0
     - 320.4
     - 237.4
     - 6.4

Outline and pins
----------------

The die is 383.616 x 250.560 um (aspect 1.531), with the core 1.08 um inside it on every side. The block routes
its signals on M1 to M7 and uses M8 and M9 for its power grid alone. Release 1.2 keeps the outlines, floorplan and
pin placement of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Ports
     - Edge
     - Position (run 16)
     - Layers
   * - ``ig_*``
     - west
     - y from 103.6 to 191.6 um, level with the SLICER's ingress pins; the reserved ``ig_desc[63:37]``
       anywhere on the west edge
     - M4 and M6
   * - ``eg_*``
     - east
     - y from 68.3 to 187.9 um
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
the north edge (x = 191.808 to 191.832 um in run 16). The tree is the same at both grades.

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

From release 1.2 the top's egress clock gates, ``u_egress.row_valid`` and the result buffer's read select are
clocked later than the tree's target on purpose (useful skew, specification, section Speed grade 1.15 GHz). The
clock tree stage sets the row, prepared, quarter and beat gates 60 ps later, the output gate 20 ps, ``row_valid``
40 ps and the read select 30 ps, and in run 16 they moved by 54 to 59, 20, 39 and 22 ps at SS. The egress
registers behind those gates reach up to 532.9 ps at SS, so the insertion and the skew of the hierarchy exceed
their budgets of 530 ps and 100 ps. Both stay within their targets.

``make latency-table`` and ``make latency-table-1150`` write the latency table of each grade into
``build/timing`` and ``build/timing_1150``, from flat timing of the whole hierarchy as built, with every level's
extracted parasitics (max RC at SS, min RC at FF), and ``make clock-report`` writes the two tables as the clock
reports ``doc/clock_report.rst`` and ``doc/clock_report_1150.rst``. The hand-off carries them as
``build/handoff/clock_report.rst`` and ``build/handoff/clock_report_1150.rst``. For each instance at SS and FF a
table gives the port budget, the extracted arrival at the clock port, the internal insertion, the insertion at the
flops and at the SRAM clock pins, and the worst setup and hold slack across its boundary, and then the insertion
and skew over the whole hierarchy. The two grades' tables differ only in the setup slack across the boundaries. The
SRAM figures are estimates, because the SRAMs have typical views only. An excerpt of run 16, means at SS in ps:

.. list-table::
   :header-rows: 1
   :widths: 11 11 10 10 10 12 12 12 12

   * - Instance
     - Port budget
     - Port arrival
     - Internal
     - Flops
     - SRAM pins (estimate)
     - Worst setup across, 0.952 ns
     - Worst setup across, 0.869 ns
     - Worst hold across
   * - top
     - 480.0 at its flops
     -
     -
     - 480.8
     -
     - 133.7
     - 50.7
     - 54.3
   * - ``u_lane0``
     - 304.8
     - 287.3
     - 189.4
     - 476.7
     - 437.5
     - 242.5
     - 159.5
     - 83.9
   * - ``u_lane1``
     - 304.8
     - 280.8
     - 189.4
     - 470.2
     - 430.9
     - 223.6
     - 140.6
     - 84.8
   * - ``u_lane2``
     - 304.8
     - 287.5
     - 189.3
     - 476.8
     - 437.6
     - 217.8
     - 134.8
     - 93.7
   * - ``u_lane3``
     - 304.8
     - 280.9
     - 189.4
     - 470.3
     - 431.1
     - 207.5
     - 124.5
     - 82.6
   * - ``u_slicer``
     - 273.8
     - 249.8
     - 211.0
     - 460.8
     - 447.5
     - 133.7
     - 50.7
     - 54.3

Over every flop and SRAM clock pin of the hierarchy, the insertion in run 16 reaches 532.9 ps at SS
(``u_egress.beat_desc[10]``) and 315.5 ps at FF, against 646 ps, and the skew is 105.8 ps at SS and 75.6 ps at
FF, against 120 ps. The earliest pin at both corners is an accumulator SRAM clock pin of ``u_lane1`` (427.1 ps at
SS, an estimate). The worst hold across a boundary at FF is 11.8 ps, between the top and ``u_slicer``
(``ig_desc[12]``), at both grades.

``make flat-timing`` and ``make flat-timing-1150`` time the whole hierarchy flat at each grade, with every level's
extracted parasitics and the top's functional constraints. In run 16 the worst setup slack at SS is 106.1 ps at
0.952 ns and 23.1 ps at 0.869 ns, and the worst hold slack at FF is 5.7 ps at both grades. Paths through the SRAMs
rest on their typical views, so their slack is an estimate.

``apb_clk`` runs at 200 MHz, asynchronous to ``clk``, and has its own small tree in the centre column. Every path
between the two clocks passes a synchronizer, so the two clocks need no phase relation at the block's pins. In the
shift mode both clocks run at 100 MHz.

Port timing
-----------

The port delays of the block count from the clock arrival at a reference register, not from the ``clk`` pin. The
reference is the top's register nearest the mean arrival over the top's own registers of that clock, and sign-off
checks the budgets and the skew at those registers. Every flop of the hierarchy aims at one arrival, so the same
reference stands for the SLICER's ingress registers, which capture ``ig_``. Your side of each path therefore ends
at that arrival, about 481 ps after the clock reaches the ``clk`` pin at SS. The hand-off SDC names the reference
as ``-reference_pin`` on every port delay. In run 16 the references were these, the same at both grades:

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
     - ``u_buffer.g_row[9].word[760]$_DFF_P_/CLK``
     - 480.8
   * - func
     - ``ig_``, ``eg_``
     - FF
     - ``u_buffer.g_row[2].word[622]$_DFF_P_/CLK``
     - 285.2
   * - func, shift
     - ``apb_p*``
     - SS
     - ``u_apb_bridge.request_addr[2]$_DFFE_PP_/CLK``
     - 60.1
   * - func, shift
     - ``apb_p*``
     - FF
     - ``u_apb_bridge.request_addr[4]$_DFFE_PP_/CLK``
     - 36.3
   * - shift
     - ``ig_``, ``eg_``, core ``scan_``
     - SS
     - ``u_registers.u_drop_count.count[27]$_DFF_P_/CLK``
     - 468.3
   * - shift
     - ``ig_``, ``eg_``, core ``scan_``
     - FF
     - ``u_registers.u_drop_count.count[0]$_DFF_P_/CLK``
     - 274.2

Arrivals are midway between early and late, with the extracted top and its partitions' views. The register can
change with every run, so take it from the SDC of the run you integrate.

The port delays are the same at both grades, so the time left inside the block for a port path shrinks with the
period. The table gives the delays and the time that the block keeps in the functional mode, before the 30 ps of
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 14 14

   * - Ports
     - Clock
     - Delay (max, min)
     - Direction
     - Inside, 0.952 ns
     - Inside, 0.869 ns
   * - ``ig_valid``, ``ig_data``, ``ig_desc``, ``ig_last``
     - ``clk``
     - 430 ps, 0
     - input delay
     - 522 ps
     - 439 ps
   * - ``ig_ready``
     - ``clk``
     - 430 ps, 0
     - output delay
     - 522 ps
     - 439 ps
   * - ``eg_valid``, ``eg_data``, ``eg_desc``, ``eg_last``
     - ``clk``
     - 475 ps, 0
     - output delay
     - 477 ps
     - 394 ps
   * - ``eg_ready``
     - ``clk``
     - 475 ps, 0
     - input delay
     - 477 ps
     - 394 ps
   * - ``apb_p*``
     - ``apb_clk``
     - 2.0 ns, 0
     - input and output delay
     - 3.0 ns
     - 3.0 ns

Every port is driven or loaded in the constraints as a BUFx4 cell of the kit and 4 fF. ``ig_ready`` and
``eg_valid`` are gated by the raw ``rst_n`` after their registers and are timed as outputs like the others. The
scan ports are bounded by one core period in the functional mode and timed against their clocks, with a budget
of 2.5 ns, in the shift mode.

Sign-off also holds the clock of every port register within 5% of the period of the mean arrival (47.6 ps at
0.952 ns, 43.5 ps at 0.869 ns). In run 16 the latest of the top's 1,101 core port registers at SS is
``u_egress.row_valid``, 27.7 ps after the mean, and none is over the bound at either grade.

Partition budgets
-----------------

Every partition port is registered next to it. Each partition keeps 25% of the period for its side of a boundary
path, and its constraints give the other 75% to the outside, counted from the clock arrival at its own reference
register. The minimum delay of every port is 0. In the shift mode the period is 10 ns at both grades, so the
partitions keep 2.5 ns there.

.. list-table::
   :header-rows: 1
   :widths: 14 32 10 11 11 11 11

   * - Partition
     - Port groups
     - Direction
     - Outside (max), 0.952 ns
     - Inside, 0.952 ns
     - Outside (max), 0.869 ns
     - Inside, 0.869 ns
   * - ``ralu_lane``
     - ``dec_*``, ``iss_*``, ``rst_n``, ``scan_in``
     - input
     - 714 ps
     - 238 ps
     - 651.75 ps
     - 217.25 ps
   * - ``ralu_lane``
     - ``res_*``, ``scan_out``
     - output
     - 714 ps
     - 238 ps
     - 651.75 ps
     - 217.25 ps
   * - ``ralu_slicer``
     - ``ig_*`` (data), ``crd_*``, ``csr_*``, ``rst_n``, ``scan_in``
     - input
     - 714 ps
     - 238 ps
     - 651.75 ps
     - 217.25 ps
   * - ``ralu_slicer``
     - ``ig_ready``, ``dec_*``, ``iss_*``, ``sts_*``, ``scan_out``
     - output
     - 714 ps
     - 238 ps
     - 651.75 ps
     - 217.25 ps

Each partition instance's clock port gets the arrival target (480 ps at SS) less its partition's mean internal
insertion, as the top's tree was built in run 16. These budgets belong to the tree and are the same at both
grades.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 20 22

   * - Instance
     - Internal insertion (ps)
     - Port latency budget (ps)
     - Port arrival, tree (ps)
     - Port arrival, extracted (ps)
   * - ``u_lane0``
     - 175.2
     - 304.8
     - 299.7
     - 294.7
   * - ``u_lane1``
     - 175.2
     - 304.8
     - 301.8
     - 288.1
   * - ``u_lane2``
     - 175.2
     - 304.8
     - 310.1
     - 294.8
   * - ``u_lane3``
     - 175.2
     - 304.8
     - 305.5
     - 288.2
   * - ``u_slicer``
     - 206.2
     - 273.8
     - 274.7
     - 251.6

The top's own flops aim at the target directly (480 ps budget, 480.8 ps extracted mean in run 16). The whole
budget file of each grade, with the reference register and its arrival for every port group of every level, mode
and corner, is ``build/handoff/budgets.rst`` at 1.05 GHz and ``build/handoff/budgets_1150.rst`` at 1.15 GHz
(``scripts/handoff_budgets.py``).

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
corner (0.7 V) on the sustained workload, which runs at the grade's period.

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

The sign-off command's power and drop figures of run 16 on the sustained workload, each partition from its own run
of the same build and grade, and the top's total with its partitions:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 12 12

   * - Level
     - Power at 0.952 ns
     - Power at 0.869 ns
     - Drop at 0.952 ns
     - Drop at 0.869 ns
     - Drop limit
   * - ``ralu_lane``, each
     - 44.3 mW
     - 45.8 mW
     - 0.393%
     - 0.430%
     - 0.5%
   * - ``ralu_slicer``
     - 13.9 mW
     - 14.7 mW
     - 0.475%
     - 0.477%
     - 0.5%
   * - ``ralu_top``, its own cells
     - 16.6 mW
     - 17.7 mW
     -
     -
     -
   * - ``ralu_top`` with its partitions
     - 207.6 mW
     - 215.8 mW
     - 1.541%
     - 1.596%
     - 2.0%

The block draws 297 mA on each rail at 0.7 V at 1.05 GHz and 308 mA at 1.15 GHz. The worst drop of the top and
that of a partition add to at most 2.02% at 0.952 ns and 2.07% at 0.869 ns, against 2.5%.

Every SRAM is charged at 1.5 mW, because the SRAM views carry no internal power. That charge is an estimate, and
so are the power and drop figures. The SRAMs' share does not change with the clock.

Keep-out
--------

The switch's thermal and voltage monitor sits in a 45 x 45 um keep-out, at x 160.236 to 205.236 um and y 71.128
to 116.128 um in run 16, south of the die's middle (y 125.28 um) in the centre column. The block puts no cells in it
and no wires on M1 to M7, and its 5 um halo holds no rows. Obstructions on M1 to M7 cover it, in the layout and in
the LEF abstract. Only the M8 and M9 power straps cross it, as the requirements allow. The routed top of run 16
has no cell and no M1 to M7 wire in it (``make check-layout``).

Scan
----

The block has full scan. ``scan_en`` selects the shift mode, in which ``clk`` and ``apb_clk`` both run at 100 MHz
at both grades and every clock gate is open. ``scan_in`` and ``scan_out`` are 31 bits wide, one bit per chain, and
every chain stays in one level and one clock domain. The index map is in the interface document, section Ports of
ralu_top.

.. list-table::
   :header-rows: 1
   :widths: 30 15 25 30

   * - Level and domain
     - Chains
     - Bits
     - Flops per chain (run 16)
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
flop of the chain. In run 16 all 31 chains shifted correctly, every flop in its listed place, and at every level a
copy with one link cut failed that chain alone.

Late changes
------------

Every level holds spare cells for a change in metal alone, and the flow has an ECO stage for such changes
(specification, sections Spare cells and Timing ECO and late changes). ``make eco-LEVEL ECO_CHANGE=FILE
ECO_KIND=metal`` writes the changed database, GDS, netlist, SPEF and views into ``build/eco/NAME/LEVEL`` from the
routed level, which stays as it was.

In run 16 the LANE holds 489 spare cells, the SLICER 478 and the top 1,764, in groups on a pitch of 13 um. Small
groups also sit in the SRAM pin channels. No cell lies farther from a group than 12.07 um in the LANE (11.91 um
inside its SRAM pin channels), 11.80 um in the SLICER and 12.22 um at the top.

The timing ECO, the last layout stage of every level, times both modes at both corners. In run 16 it changed cells
in the SLICER alone (35 cells added, 3 resized and 1 moved, 92 nets routed again), and the LANE's and the top's
ECO changed nothing. ``[frozen]`` therefore stands only in the SLICER's two sign-off configurations, since the
sign-off command refuses a start that is the final layout itself.

Release 1.1.1 was a change in metal alone, the APB bridge fix ``apb_abandoned`` (interface document, section
Abandoned transfers). It was made on release 1.1's routed top with two spare cells of group 140, and it left every
cell, the fill, the clock tree, the pins and the outline in place. Only six nets were wired again, on M1 to M4, and
M5 to M9 with every via above V3 were unchanged, so the change touched seven masks (M1 to M4, V1 to V3). The
partitions were release 1.1's. Every view of ``ralu_top`` was written from ``build/eco/apb_abandoned/ralu_top``
and the partitions' views from their own folders of release 1.1. The change, with its RTL and bench patches in
``eco/apb_abandoned``, builds from commit 1a0f5ed with ``make signoff``.

From release 1.2 the fix is in the RTL, and the layout is new at every level, so the folder ``eco/apb_abandoned``
and its steps are no longer part of the build. The table below is kept as the record of release 1.1.1's hand-off.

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
- The sign-off DRC runs the kit's deck on a sample of windows of the die (in run 16, 203 of 1,014 at the top,
  36 of 121 in the LANE and 36 of 88 in the SLICER), and does not judge the markers of the rules that the kit's own
  blocks break too (in run 16, 297,301 markers in 15 rules at the top, 17,893 in 12 in the LANE and 21,593 in 11 in
  the SLICER). The runs of both grades give the same counts.
- The kit has no antenna rules, so no antenna check was made.
- The drop analysis is static, at the typical corner, on one workload. Dynamic drop, electromigration and current
  density are not judged.
- The kit's extraction rules hold one RC model, so the max and min RC parasitics are the same.
- Crosstalk and signal integrity were not analyzed.
- The block's timing views are used as given at the top, and its flat timing is checked by ``make flat-timing``
  and ``make flat-timing-1150`` only at the two corners SS and FF.

Open items
----------

Release 1.2 is the layout of run 16. The sign-off command's whole runs of that layout gave ``SIGNOFF PASS`` at
every level under the configurations of both grades, and ``signoff/pending`` lists nothing. Their worst slack over
both modes, in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Setup SS, 0.952 ns
     - Setup SS, 0.869 ns
     - Hold FF, 0.952 ns
     - Hold FF, 0.869 ns
   * - ``ralu_lane``
     - +29.4
     - +8.7
     - +7.3
     - +7.3
   * - ``ralu_slicer``
     - +22.3
     - +1.6
     - +1.9
     - +1.9
   * - ``ralu_top``
     - +101.2
     - +18.2
     - +7.2
     - +7.2

These weaknesses of release 1.2 remain open, and none of them is a sign-off failure:

- The SLICER's margins at 0.869 ns are thin. The sign-off command reads +1.6 ps of setup at SS and +1.9 ps of hold
  at FF, on the ingress entries' port paths, where the ECO's own timing read +2.4 ps and +2.2 ps. Any change of the
  SLICER's placement can take them away.
- The partitions' slow Liberty views of release 1.2 (``ralu_lane_slow.lib``, ``ralu_slicer_slow.lib``) give the
  ``clk`` pin a minimum period of 868.997 ps. That is the constraints' period less 4 ppm, as the model writer gives
  it, and not a limit of the partitions. At 0.869 ns the sign-off command's minimum-period check at the top
  therefore reads +0.003 ps at ``u_lane0/clk``, against +83.0 ps at 0.952 ns, and your timer will read the same
  margin. The views step now writes each partition's own minimum period at every corner, the larger of two
  figures: the period less the worst setup slack of register paths, and the period less four times the worst
  setup slack of port paths, because a port path keeps a quarter of the period inside the partition. The slack is
  that of the partition's whole constraints, driving cells included, in the views step's own timing, and each
  view's derivation stands in ``LEVEL_sources.txt``. On run 16's routed partitions the views step gives these
  minimum periods, in ps, which you can use with release 1.2's views:

  .. list-table::
     :header-rows: 1
     :widths: 20 20 20 20

     * - Partition
       - SS
       - TT
       - FF
     * - ``ralu_lane``
       - 850.74 (registers)
       - 625.46 (ports)
       - 513.84 (ports)
     * - ``ralu_slicer``
       - 860.68 (ports)
       - 729.84 (registers)
       - 656.71 (registers)

  At SS the LANE's register paths keep 18.26 ps of slack at 0.869 ns, and the SLICER's ingress port paths 2.08 ps.
  The sign-off command reads +1.6 ps on those SLICER paths, which would make its minimum period 862.6 ps, so allow
  for the difference between the two timers.
- The useful-skew shifts at the top are fixed settings of the clock tree stage (``CTS_USEFUL_SKEW``), read from the
  paths of run 16. A changed netlist or placement of the top needs them read again from its own paths, within the
  skew target and the 5% bound on the port registers' clocks.
- The equivalence check of the routed netlist with the RTL takes neither copied clock gates at the top nor rebuilt
  logic in the LANE within CI's time, so those two levers of timing closure are left out. The SLICER and the top
  rebuild logic in setup repair, and their checks end within a minute.
- Five mutants of the sign-off command's draw survive: mutants 90 and 91 of the LANE, 20 and 100 of the SLICER
  and 1 of the top. Each is proved to change no output of the block in any cycle after reset in functional mode
  (``make proofs``), and they are counted as survivors all the same.
- The bench of the APB fix gives the transfer at the ready edge write data that differs from the abandoned
  transfer's in bit 31 too, but no check reads that bit there.
- A metal-only ECO routes globally up to its top layer, but the detailed router keeps its whole range, which the
  partitions' pin access needs. The stage's wiring check and the sign-off ``frozen`` table catch a wire above the
  top layer, and nothing else keeps the router from one.
- Figures that rest on the SRAMs' stand-in views are estimates: the slack of paths through an SRAM, the SRAM clock
  pin figures, and the power and drop, as listed above.
