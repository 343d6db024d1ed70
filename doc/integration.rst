Integration notes
=================

ARETE-RALU is delivered to the switch as one hard block, ``ralu_top``, which you place eight times, once per
group of eight ports. The block contains one SLICER partition and four LANE partitions, each hardened on its own,
and the top level, which holds the result path, the APB registers and the clock root. Its ports, registers and
behaviour are given in the ARETE-RALU interface document, and its design in the ARETE-RALU specification.

Release 1.3.1 delivers one layout at every level in two speed grades, which differ only in the core period at SS:
1.05 GHz (0.952 ns) and 1.15 GHz (0.869 ns), as the specification describes in section Speed grade 1.15 GHz. The
layout is closed at 0.869 ns, and the same GDS is judged at both grades, by ``signoff/NAME.toml`` at 0.952 ns and
by ``signoff/NAME_1150.toml`` at 0.869 ns, where NAME is ``ralu_lane``, ``ralu_slicer`` or ``ralu_top``. You take
the layout views as they are for either grade, and the constraints of the grade that you run the block at.

Release 1.3.1 is laid out in run 20 (commit 8857dae) and judged in run 21 of ``runs/runs.rst``: the sign-off
command gave ``SIGNOFF PASS`` at every level under the configurations of both grades on that build, whole and
with ``--release``, and the project's own checks passed at both periods. A ``make signoff`` from a clean checkout
is still to be run for this release. The figures below come from runs 20 and 21 unless they name
another run. Where the period changes a figure (port and partition budgets, slack, power and drop), both grades are
given. The outline, pins, keep-out, clock insertion and skew and the scan chains belong to the one layout and are
given once. Where a figure is an estimate, the text says so.

Changes in release 1.3.1
------------------------

Release 1.3.1 mends three defects of release 1.3's RTL and keeps its ports, registers, port budgets, both speed
grades and the block's outline. Every level is laid out again, so take all views from release 1.3.1's hand-off.
These changes concern you:

- A packet right behind a dropped packet no longer takes its first row from the dropped one, and a packet held for
  result credits keeps its accumulator rows in commit order after a window write or an ABORT. You may now move a
  job's window, or give an aborted job's rows to another job, at any time. Rows already committed keep the base
  that they committed with (interface document, section Where requests meet).
- The APB side sees a core reset one ``apb_clk`` edge later than before. Every access whose access phase is first
  sampled up to the second ``apb_clk`` edge after ``rst_n`` rises gets ``apb_pslverr``, and one first sampled at the
  third edge or later is carried out. An access waiting for the core when ``rst_n`` falls completes by the third
  edge after the fall. The minimum length of ``rst_n`` is unchanged (see Resets).
- The interface document now states a few outcomes that it left open: the JOB_WINDOW count after a close, a window
  write or an ABORT, the ignored bits of a window write, and that ``eg_valid`` may be low between the beats of a
  result packet.

Changes in release 1.3
----------------------

Release 1.3 cuts the power of the sustained workload, as the specification describes in section Power recovery
(release 1.3). The LANE no longer writes a row's last update back to its accumulator SRAMs, and the SLICER clocks
each job's state and each 32-bit group of an ingress entry through a clock gate of its own. The ports, the
registers, the port budgets, the resets and both speed grades are those of release 1.2.

Every level is synthesized and laid out again with the floorplan scripts of release 1.1, and every view is new, so
take all of them from release 1.3's hand-off. These changes concern you:

- The outline, the keep-out and the LANEs stand where they stood in release 1.2, but the pins are placed anew.
  The ingress descriptor pins lie further south, and most pins have moved within their edge's span (see Outline
  and pins).
- Overlapping job windows give a different wrong result (see Job windows).
- Each partition's Liberty views state the partition's own minimum clock period at each corner (see Minimum
  period of the partitions).
- The clock tree stage derives the top's useful-skew shifts from the paths of the layout it builds (see Clock).
- The reference registers of the hand-off SDC and the partitions' clock port budgets follow the new layout (see
  Port timing and Partition budgets).

Job windows
~~~~~~~~~~~

Software must give every active job a window of accumulator rows that overlaps no other job's window, as in
earlier releases, and the block does not check it. From release 1.3 the LANE relies on the rule that the next
update of a row after its last update is a first, which reads nothing, so the last update is not written back.
Two jobs with overlapping windows break that rule. An update of the other job that is not a first then reads the
row as it stood before the last update, where release 1.2 read the sum that included it. Both jobs' results are
wrong, as before, and nothing stalls. In simulation the LANE's assertion of the last-update rule reports each
such update as an error with its row (``row N updated after its last update without a first``). The assertion is
armed by the first reset and is left out in synthesis. The interface document gives the outcome in section Where
requests meet.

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
       out, because a model would count the clock driver into every arc. A partition's models state its own
       minimum period of ``clk`` (see Minimum period of the partitions). The top's models read its partitions'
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
1 ps. It writes ``port_slack.txt`` and ``port_slack_1150.txt`` into each level's hand-off folder. In release 1.3.1
the two agree exactly at every port of every level, in both modes, at both corners and both grades (run 21), as
in release 1.3 (run 19).

``make handoff-check`` tries the hand-off as you would, once for each grade with that grade's files. It copies
``build/handoff`` into a fresh folder and times the top there in plain OpenSTA at SS and FF in both modes, from the
top's netlist, the kit's Liberty of the corner, the partitions' Liberty views, the corner's SPEF and the grade's
hand-off SDC. It fails on an error, on a warning from any file of the hand-off, on a loaded net without
parasitics, on a functional SDC whose ``clk`` period is not the grade's, and on negative slack that
``signoff/pending`` does not list. It then reads every level's GDS beside its LEF in KLayout and compares the
outline, every pin's layer, shapes and label, and the obstructions. It finishes by spoiling three copies (the top's
``clk`` pin moved 1 um in the LEF, an SDC line on a port that does not exist, and a functional SDC with the other
grade's period) and fails unless all three are caught.

In release 1.3.1 the trial read every file at both grades without a warning beyond the kit's own libraries, timed
the top at +99.5 ps (0.952 ns) and +16.5 ps (0.869 ns) of setup at SS and +6.4 ps of hold at FF in the functional
mode, matched every pin between GDS and LEF at every level (2,332 at the top, 555 in the LANE, 2,324 in the
SLICER) and caught the three spoiled copies (run 21), as release 1.3's did in run 19.

Minimum period of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the minimum-period check of ``clk`` in each partition's Liberty views gives the shortest period
that the partition itself meets at that corner. It is the larger of two figures: the period less the worst setup
slack of register paths, and the period less four times the worst setup slack of port paths, because a port path
keeps a quarter of the period inside the partition. The slack is that of the partition's whole constraints at
0.869 ns, driving cells included, timed on the extraction of the timing ECO, which matches the sign-off command's.
Each view's derivation is in ``LEVEL_sources.txt`` beside it. The partitions of release 1.3.1 give these minimum
periods, in ps (run 20):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Partition
     - SS
     - TT
     - FF
   * - ``ralu_lane``
     - 848.13 (registers)
     - 627.69 (ports)
     - 540.64 (ports)
   * - ``ralu_slicer``
     - 853.50 (ports)
     - 666.08 (ports)
     - 589.58 (ports)

The figure in parentheses is the kind of path that sets it. At SS the LANE is bound by register paths, which keep
20.87 ps of setup slack at 0.869 ns, and the SLICER by port paths, which keep 3.87 ps. The LANE's port paths keep
9.59 ps, which would allow 830.66 ps, and the SLICER's register paths 34.38 ps, which would allow 834.62 ps. A minimum period covers the partition's own paths under its
port budgets and nothing of the top's, and the block is signed off at 0.952 ns and 0.869 ns only.

The top's views keep the minimum periods that the model writer gives, because the derivation holds for one clock
and one port budget, and ``ralu_top_sources.txt`` says that they are not derived.

.. note::

   In release 1.2 both partitions' slow views gave 868.997 ps, the constraints' period less 4 ppm as the model
   writer wrote it, and not a limit of the partitions. At 0.869 ns a timer then read +0.003 ps at the top's
   ``u_lane0/clk``. If you still hold release 1.2's views, the views step gave 850.74 ps (LANE) and 860.68 ps
   (SLICER) at SS on run 16's partitions.

Outline and pins
----------------

The die is 383.616 x 250.560 um (aspect 1.531), with the core 1.08 um inside it on every side, as in release 1.2.
The block routes its signals on M1 to M7 and uses M8 and M9 for its power grid alone. The floorplan scripts, the
bump grid and the LANEs' outline and places are those of release 1.1. The SLICER's width follows its synthesized
cell area at 62% starting utilization and is 0.648 um narrower than in release 1.2, and the west margin takes the
difference, so the SLICER's channel to the LANEs is 7.78 um.

The pins keep their edges, layers and the spans of the north side, but the pin placer places them anew with
every new netlist of the partitions. The ingress pins follow the SLICER's own ingress pins. In release 1.3.1 the
ingress data pins lie further south than in release 1.3 and the used descriptor pins north of them. Take every
position from release 1.3.1's LEF. The table gives the spans of release 1.3.1's routed top (run 20, trial i), with
release 1.3's for comparison.

.. list-table::
   :header-rows: 1
   :widths: 24 9 27 24 16

   * - Ports
     - Edge
     - Position (run 20, trial i)
     - Release 1.3 (run 18, trial d)
     - Layers
   * - ``ig_*``
     - west
     - y from 60.4 to 179.9 um (``ig_data`` 60.4 to 166.7, ``ig_desc[36:0]`` 169.2 to 179.9), level with the
       SLICER's ingress pins; the reserved ``ig_desc[63:37]`` anywhere on the west edge
     - y from 76.2 to 191.6 um (``ig_desc`` 76.2 to 103.0, ``ig_data`` 108.6 to 191.6)
     - M4 and M6
   * - ``eg_*``
     - east
     - y from 68.5 to 188.1 um
     - y from 68.9 to 188.5 um
     - M4 and M6
   * - ``clk``
     - north
     - x = 191.808 to 191.832 um, at the middle of the edge
     - the same
     - M5
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``rst_n``, ``scan_*``
     - north
     - x from 115.1 to 250.3 um, at least four tracks apart
     - the same span, other places within it
     - M5 and M7
   * - ``VDD``, ``VSS``
     - bumps
     - see Power
     - the same bumps
     - M9

Every data port has a buffer of its own next to it. The ingress buffers stand in the west margin between the die
edge and the SLICER, with the ingress hold padding. The SLICER stands 0.864 um further east than in release 1.2, so
the margin is as much wider.

Clock
-----

One clock tree in the top drives the four LANE clock ports, the SLICER's clock port and the top's own flops
from the ``clk`` pin. The switch's spine must deliver the core clock at that pin, which is on M5 at the middle of
the north edge (x = 191.808 to 191.832 um). The tree is the same at both grades.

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

The top's egress clock gates, ``u_egress.row_valid`` and the result buffer's read select are clocked later than
the tree's target on purpose (useful skew), because ``eg_ready`` reaches the egress stage enables through gates
that sit above subtrees of their own. From release 1.3 the clock tree stage derives the shifts from the paths of
the layout that it builds, as the specification describes in section Speed grade 1.15 GHz, Closing the period. It
moves each group later in steps of 5 ps while that helps the worse of its two sides, within three limits: the
skew over every flop and SRAM clock pin of the hierarchy within 110 ps, every port register within 5% of the
period of the mean less 10 ps (33.5 ps), and 5 ps of hold on every functional path. It then puts delay cells in
front of the chosen pins and writes what it read and chose to ``build/ralu_top/reports/cts_useful_skew.txt``. In
run 18, trial d, it chose these shifts for release 1.3's top, at SS:

.. list-table::
   :header-rows: 1
   :widths: 28 10 40 22

   * - Group
     - Shift chosen (ps)
     - What stopped it, 5 ps further
     - Shift the delay cells gave (ps)
   * - Row gate
     - 45
     - its two sides: the worse one would lose
     - 46.0, two cells
   * - Prepared gate
     - 55
     - its two sides: nothing more to gain
     - 54.1, three cells
   * - Quarter gates
     - 60
     - the skew of the hierarchy, 113.1 ps against 110 ps
     - 54.7 to 55.9, three cells each
   * - Beat gate
     - 55
     - the skew of the hierarchy, 110.4 ps
     - 55.4, three cells
   * - Output gate
     - 40
     - the port registers: ``u_egress.eg_data[0]`` 34.1 ps after the mean, against 33.5 ps
     - 37.6, two cells
   * - ``u_egress.row_valid``
     - 15
     - its hold from ``eg_ready``: 3.2 ps, against 5 ps
     - 21.7, one cell
   * - ``u_buffer.read_select``
     - 25
     - its two sides: the worse one would lose
     - 21.2 to 21.5, one cell each

With the cells in place the stage read 104.4 ps of skew over the hierarchy and the latest port register
(``u_egress.eg_desc[6]``) 30.0 ps after the mean. Since the shifts follow the layout's own paths, they change
with every build of the top, and the report of the build that you receive is the one that holds. In trial d's
latency table the egress registers behind the gates reach 525.9 ps at SS, within the insertion budget of 530 ps,
and the skew of the hierarchy is 103.2 ps, over its budget of 100 ps and within the target of 120 ps.

``make latency-table`` and ``make latency-table-1150`` write the latency table of each grade into
``build/timing`` and ``build/timing_1150``, from flat timing of the whole hierarchy as built, with every level's
extracted parasitics (max RC at SS, min RC at FF), and ``make clock-report`` writes the two tables as the clock
reports ``doc/clock_report.rst`` and ``doc/clock_report_1150.rst``. The hand-off carries them as
``build/handoff/clock_report.rst`` and ``build/handoff/clock_report_1150.rst``. For each instance at SS and FF a
table gives the port budget, the extracted arrival at the clock port, the internal insertion, the insertion at the
flops and at the SRAM clock pins, and the worst setup and hold slack across its boundary, and then the insertion
and skew over the whole hierarchy. The two grades' tables differ only in the setup slack across the boundaries. The
SRAM figures are estimates, because the SRAMs have typical views only. An excerpt of run 18, trial d, at
0.952 ns, means at SS in ps:

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 12 13 13 12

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
     - 475.1
     -
     - 130.2
     - 73.7
   * - ``u_lane0``
     - 297.1
     - 280.8
     - 196.4
     - 477.2
     - 429.5
     - 304.2
     - 89.1
   * - ``u_lane1``
     - 297.1
     - 277.6
     - 196.5
     - 474.1
     - 426.4
     - 240.5
     - 107.8
   * - ``u_lane2``
     - 297.1
     - 280.9
     - 196.4
     - 477.3
     - 429.6
     - 221.8
     - 84.1
   * - ``u_lane3``
     - 297.1
     - 278.0
     - 196.4
     - 474.4
     - 426.7
     - 181.8
     - 105.4
   * - ``u_slicer``
     - 294.0
     - 265.8
     - 187.8
     - 453.6
     - 466.6
     - 130.2
     - 73.7

Over every flop and SRAM clock pin of the hierarchy, the insertion in run 21 reaches 525.5 ps at SS
(``u_buffer.g_row[10].word[12]``) and 321.2 ps at FF, against 646 ps, and the skew is 117.7 ps at SS and 90.7 ps
at FF, against 120 ps. The earliest pin at SS is an accumulator SRAM clock pin of ``u_lane3`` (407.8 ps, an
estimate). The worst hold across a boundary at FF is 13.8 ps, between the top and ``u_slicer`` (``ig_data[232]``).
The SLICER's flops average 20.7 ps below the arrival target, and its SRAM clock pins 2.6 ps before its flops. The
table at 0.869 ns has the same insertion and skew.

``make flat-timing`` and ``make flat-timing-1150`` time the whole hierarchy flat at each grade, with every level's
extracted parasitics and the top's functional constraints. In run 21 the worst setup slack at SS is 103.8 ps at
0.952 ns and 20.8 ps at 0.869 ns, and the worst hold slack at FF is 2.9 ps at both. Paths through the SRAMs rest on
their typical views, so their slack is an estimate.

``apb_clk`` runs at 200 MHz, asynchronous to ``clk``, and has its own small tree in the centre column. Every path
between the two clocks passes a synchronizer, so the two clocks need no phase relation at the block's pins. In the
shift mode both clocks run at 100 MHz.

Port timing
-----------

The port delays of the block count from the clock arrival at a reference register, not from the ``clk`` pin. The
reference is the top's register nearest the mean arrival over the top's own registers of that clock, and sign-off
checks the budgets and the skew at those registers. Every flop of the hierarchy aims at one arrival, so the same
reference stands for the SLICER's ingress registers, which capture ``ig_``. Your side of each path therefore ends
at that arrival, about 480 to 500 ps after the clock reaches the ``clk`` pin at SS. The hand-off SDC names the reference
as ``-reference_pin`` on every port delay, and ``..._references.tsv`` beside each SDC gives its arrival, midway
between early and late, with the extracted top and its partitions' views. The register can change with every run,
so take it from the SDC of the run you integrate. In release 1.3.1 the functional reference at SS,
``u_buffer.g_row[1].word[764]``, is reached 497.3 ps after the ``clk`` pin, and the APB reference,
``u_apb_bridge.apb_prdata[11]``, 53.7 ps after ``apb_clk``, at both grades (run 21). In release 1.3 they were 473.0 ps
and 53.2 ps.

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
0.952 ns, 43.5 ps at 0.869 ns). In release 1.3 the sign-off command reads the latest of the 1,101 core port
registers, ``u_egress.eg_data[402]``, 29.6 ps after the mean at SS (504.6 against 475.0 ps), at both grades (run
19), where release 1.2's latest stood 27.7 ps after it.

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
insertion, as the top's tree was built in run 18, trial d. These budgets belong to the tree and are the same at both
grades. With the new partitions they differ from release 1.2's (304.8 ps for a LANE, 273.8 ps for the SLICER).

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 20 22

   * - Instance
     - Internal insertion (ps)
     - Port latency budget (ps)
     - Port arrival, tree (ps)
     - Port arrival, extracted (ps)
   * - ``u_lane0``
     - 182.9
     - 297.1
     - 293.6
     - 287.4
   * - ``u_lane1``
     - 182.9
     - 297.1
     - 295.7
     - 284.2
   * - ``u_lane2``
     - 182.9
     - 297.1
     - 303.9
     - 287.5
   * - ``u_lane3``
     - 182.9
     - 297.1
     - 299.4
     - 284.6
   * - ``u_slicer``
     - 186.0
     - 294.0
     - 287.8
     - 266.5

The top's own flops aim at the target directly (480 ps budget, 497.4 ps extracted mean in run 21). The whole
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
``apb_pslverr`` after at most two wait states, and so does every access whose access phase is first sampled up to
the second ``apb_clk`` edge after ``rst_n`` rises.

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

The table gives the sign-off command's power on the sustained workload, each partition from its own run of the
grade, in run 21, against release 1.3's (run 19). The top's figures are the command's, each partition counted with
its own whole run of the grade.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Power at 0.952 ns
     - Power at 0.869 ns
     - Release 1.3, 0.952 ns
     - Release 1.3, 0.869 ns
   * - ``ralu_lane``, each
     - 39.57 mW
     - 40.86 mW
     - 39.55 mW
     - 40.83 mW
   * - ``ralu_slicer``
     - 12.35 mW
     - 13.04 mW
     - 11.90 mW
     - 12.56 mW
   * - ``ralu_top`` with its partitions
     - 187.32 mW
     - 194.24 mW
     - 186.43 mW
     - 193.29 mW

The SLICER draws 0.45 mW more than in release 1.3 at 0.952 ns, with the mends' logic and a new layout, and stays
under release 1.3's goal of 12.7 mW. The static drop is 0.338% in the LANE and 0.473% in the SLICER at 0.952 ns,
0.354% and 0.475% at 0.869 ns, against 0.5%, and the top's 1.378% and 1.423%, against its share of 2.0%. The worst
drops of the top and a partition add to 1.898% at 0.869 ns, against 2.5%.

Every SRAM is charged at 1.5 mW, because the SRAM views carry no internal power. That charge is an estimate, and
so are the power and drop figures. The SRAMs' share does not change with the clock.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Release 1.3 takes power from the LANE's accumulator writes and the SLICER's clock pins, as the specification
derives in section Power recovery (release 1.3):

- A LANE does not write a row's last update back to its accumulator. Each SRAM port draws 1.345 pJ on each clock
  edge, so a skipped write saves 10.76 pJ in each LANE, 43.0 pJ over the block for each finished row. The saving
  therefore depends on your traffic. In the sustained workload 760 of a LANE's 968 updates are last ones. Chunks
  with more contributions save less, and a contributor count of 1 saves the most. The skip rests on the rule that
  the next update of a row after a core reset or after its last update is a first, which software keeps as long as
  job windows do not overlap (see Job windows).
- The SLICER's 64 job state sets, 1,280 flops, each have a clock gate opened by a commit to their job or by the
  core reset, and hold still between their job's packets. Each ingress entry's beat has a clock gate for each group
  of 32 bits, which drives its flops with no buffer between. The clock tree copies none of the SLICER's gates,
  because copies only add clock-pin power.
- The top has no lever of its own. Its clock gates change only through the RTL and are never copied, and its
  egress gates keep their place in the tree.

``make power-breakdown`` groups the workload power of each configuration's sign-off run by kind of cell and by unit
(SRAM accesses and fixed charges, clock tree buffers, clock gates, flops, hold buffers, port buffers and logic)
into ``build/power/NAME.rst``, one table for each of the six configurations (``scripts/power_breakdown.py``).
Run 17 in ``runs/runs.rst`` gives release 1.2's breakdown, which set the levers.

Keep-out
--------

The switch's thermal and voltage monitor sits in a 45 x 45 um keep-out, at x 160.236 to 205.236 um and y 71.128
to 116.128 um, south of the die's middle (y 125.28 um) in the centre column, as in release 1.2.
The block puts no cells in it and no wires on M1 to M7, and its 5 um halo holds no rows. Obstructions on M1 to M7
cover it, in the layout and in the LEF abstract. Only the M8 and M9 power straps cross it, as the requirements
allow. In run 21 the layout check of the routed top (``make check-layout``) found none of its 228,424 instances
inside the keep-out and none of 3,295,078 signal pieces on M1 to M7, the closest 0.228 um outside.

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
     - Flops per chain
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
     - 1,607
   * - ``u_lane0`` to ``u_lane3``
     - 4 each
     - 18 to 15, 22 to 19, 26 to 23, 30 to 27
     - 1,083 or 1,084

A full load takes 2,313 shift cycles, 23.1 us at 100 MHz. ``scan_en`` must be 0 in functional operation. The
chains are stitched by location after placement and again by leaf clock net after the clock tree, so their order
is only in ``build/LEVEL/scan_chains.txt`` and may change with every run. ``make scan-shift`` shifts a pattern
through every chain of every level, the top flat with its partitions, and checks it at ``scan_out`` and at every
flop of the chain. In run 21 all 31 chains of release 1.3.1 shifted with the lengths above, and a copy with one link
cut was caught on that chain alone.

Late changes
------------

Every level holds spare cells for a change in metal alone, and the flow has an ECO stage for such changes
(specification, sections Spare cells and Timing ECO and late changes). ``make eco-LEVEL ECO_CHANGE=FILE
ECO_KIND=metal`` writes the changed database, GDS, netlist, SPEF and views into ``build/eco/NAME/LEVEL`` from the
routed level, which stays as it was.

In release 1.3.1 the LANE holds 508 spare cells, the SLICER 478 and the top 1,764, in groups on a pitch of 13 um
(run 20). Small groups also sit in the SRAM pin channels. No cell lies farther from a group than 12.03 um in the
LANE (11.77 um outside its SRAM pin channels), 12.02 um in the SLICER (11.49 um outside) and 12.36 um at the top.

The timing ECO, the last layout stage of every level, times both modes at both corners. In release 1.3.1 it changed
the SLICER in two rounds (21 cells, then one more, two of them hold cells given a faster buffer) and the top in one
(one cell). The LANE's ECO changed nothing. ``[frozen]`` therefore stands in the SLICER's and the top's sign-off
configurations, since the sign-off command refuses a start that is the final layout itself.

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
- The sign-off DRC runs the kit's deck on a sample of windows of the die (36 of 121 in the LANE, 36 of 88 in the
  SLICER and 203 of 1,014 at the top in run 21), and does not judge the markers of the rules that the kit's own
  blocks break too (17,217 markers in 12 rules in the LANE, 22,761 in 11 in the SLICER and 289,727 in 16 at the
  top).
- The kit has no antenna rules, so no antenna check was made.
- The drop analysis is static, at the typical corner, on one workload. Dynamic drop, electromigration and current
  density are not judged.
- The kit's extraction rules hold one RC model, so the max and min RC parasitics are the same.
- Crosstalk and signal integrity were not analyzed.
- The block's timing views are used as given at the top, and its flat timing is checked by ``make flat-timing``
  and ``make flat-timing-1150`` only at the two corners SS and FF.

Open items
----------

Release 1.3.1 passes the sign-off command at every level and grade, whole and with ``--release`` (run 21). A
``make signoff`` from a clean checkout is still to be run. The
sign-off command's worst slack over both modes, in ps:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Setup SS, 0.952 ns
     - Setup SS, 0.869 ns
     - Hold FF, 0.952 ns
     - Hold FF, 0.869 ns
   * - ``ralu_lane``
     - +27.6
     - +6.8
     - +8.1
     - +8.1
   * - ``ralu_slicer``
     - +21.9
     - +1.1
     - +1.4
     - +1.4
   * - ``ralu_top``
     - +99.6
     - +16.6
     - +6.4
     - +6.4

These weaknesses of release 1.3.1 remain open. None of them fails a check of the sign-off command:

- The project's own equivalence check of the LANE's routed netlist with its RTL gives no answer within its hour
  (``signoff/pending`` lists it as ``equiv_ralu_lane``). The sign-off command's ``equiv`` and ``rtl`` checks pass on
  the same netlist at both grades.

- The SLICER's margins are thin: +1.1 ps of setup at SS at 0.869 ns and +1.4 ps of hold at FF in the sign-off
  command. Both lie on the ingress entries' port paths, where hold and setup share a window of a few tens of ps
  (specification, section Speed grade 1.15 GHz, Port paths), and where an entry's flops are clocked up to 38 ps
  before the mean at SS and after it at FF (run 20). Any change of the SLICER's placement can take them away.
- One of the SLICER's three SRAM clock pins lies outside the plan's window of 40 ps before the mean of its flops
  (specification, section Clock distribution) at the final stage: the flow reports ``SRAM clock pins in window 2
  of 3`` in ``build/ralu_slicer/reports/final_summary.txt``, where the clock tree stage had all three inside. The
  SLICER meets timing with it, but those figures rest on the SRAM's typical-only view and are estimates.
- The skew over the hierarchy is 117.7 ps at SS, within the 120 ps target but 17.7 ps over the clock plan's budget
  of 100 ps.
- The top's port registers stand up to 32.4 ps from the mean at SS (``u_egress.prepared_valid``, early), against
  5% of the period (47.6 ps at 0.952 ns, 43.5 ps at 0.869 ns).
- The equivalence check of the routed netlist with the RTL takes neither copied clock gates at the top nor rebuilt
  logic in the LANE within CI's time, so those two levers of timing closure are left out. The SLICER and the top
  rebuild logic in setup repair, and their checks end within a minute.
- Five mutants of the sign-off command's draw survive at a release: mutants 90 and 91 of the LANE, 21 and 99 of the
  SLICER and 0 of the top, numbered as in the draw (``formal/README.rst``). Four of them (LANE
  90 and 91, SLICER 99 and top 0) are proved to change no output of the block in any cycle after reset in
  functional mode (``make proofs``), and they are counted as survivors all the same. SLICER mutant 21 lets job 61's
  state flops load on the commit of a dropped packet, so that a packet of job 61 dropped while its chunk is open
  counts as a contribution and the chunk's result is wrong or never leaves. No run of the locked bench drops a
  packet of job 61 while its chunk is open. The case ``drops_all_jobs`` catches it and runs in every configuration
  as an extra bench, which counts for the mutant draw. The sign-off command takes at most twelve bench runs in the
  design file and does not count an extra bench at a release, so there mutant 21 stays a survivor (design review,
  row P6). In run 21's whole runs, on release 1.3.1's RTL, the LANE's draw left 90 and 91, the SLICER's draw 99,
  with 21 caught by ``drops_all_jobs`` alone (96.7% of the SLICER's draw by the design's own bench), and the top's
  draw 0.
- The locked unit bench of the ALU lane, ``tb/unit/ralu_alu_lane_tb.sv``, does not run in the simulator, because
  it uses time literals without a timescale. No make target runs it, and the ALU lane is checked by the top-level
  bench and the LANE's own unit bench of the skipped write (``make lane-rule``).
- The bench of the APB fix gives the transfer at the ready edge write data that differs from the abandoned
  transfer's in bit 31 too, but no check reads that bit there.
- A metal-only ECO routes globally up to its top layer, but the detailed router keeps its whole range, which the
  partitions' pin access needs. The stage's wiring check and the sign-off ``frozen`` table catch a wire above the
  top layer, and nothing else keeps the router from one.
- The top's Liberty views keep the minimum periods that the model writer gives, and no check of the project
  compares them with the top's own paths.
- Figures that rest on the SRAMs' stand-in views are estimates: the slack of paths through an SRAM, the SRAM clock
  pin figures, and the power and drop, as listed above.

Release 1.3 closes two open items of release 1.2. The useful-skew shifts at the top are no longer fixed settings
read from one run's paths, since the clock tree stage derives them from the layout it builds (see Clock). The
partitions' Liberty views state their own minimum period instead of the constraints' period less 4 ppm (see
Minimum period of the partitions).
