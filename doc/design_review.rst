Design review
=============

The plan of ARETE-RALU was reviewed against the requirements before design work, and a second time after the
interface between the levels was frozen. Each row below gives a case that failed on the plan as it then stood,
the change now in the specification, and the bench run or flow run that covers the case. Bench runs are named by
their plusarg (for example ``+test=drops``), and all twelve pass on the RTL. Flow runs are numbered as in the runs
table (``runs/runs.rst``): run 1 is the first synthesis and placement of every level, and run 2 the placement with
ten core chains in the top and the outlines sized after the scan swap. A run marked planned does not exist yet,
and its row stays open until it passes.

Rows R1 to R18 come from the first review and rows S1 to S5 from the second. Rows L1 to L4 are faults of the plan
that came up with the RTL, the testbench and the first flow runs, with the changes that settled them. Rows M1 to M6
are the mutants that survived the sign-off command's mutant draw in release 1.0 (run 10), each with the test that
now catches it or the proof that it can change no output of the block. A proved mutant stays a survivor in the
command's count, because the design and the draw are never changed to remove one. Row A1 is the fault that release
1.1.1 fixes, and rows E1 to E7 are the faults found when the plan of that fix was reviewed: its test, its metal
change and its sign-off set-up. Rows G1 to G4 are the faults found when the plan of the 1.15 GHz speed grade of
release 1.2 was reviewed, in which one layout is closed at 0.869 ns and signed off at both grades. Their rows name
the checks that cover them, and the release run of release 1.2 gives the results. Rows P1 to P4 are the faults found
when the plan of release 1.3's power recovery was reviewed, and rows P5 and later are the changes that the power
breakdown of release 1.2's layout (run 17) called for, each with the report that called for it. The release run of
release 1.3 (run 19) gives their results: every check that their rows name passed at both grades. Rows D1 to D3
are the defects of release 1.3's RTL that release 1.3.1 mends. Row D4 is the fault that the locked bench found in
the first form of the mend of D3, and row D5 the fault that the review of the mends found in the first form of the
mend of D2.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A packet whose ``ig_last`` comes before or after its descriptor length, or a core reset in mid-packet,
       updated the job context and issued rows at the first beat. The chunk was corrupted and the staging ring
       hung.
     - serious
     - A packet commits at its last beat. Its rows are not eligible before then, and a dropped packet rewinds
       the staging write pointer.
     - ``+test=drops`` (short and long packets, each followed by good traffic of the job) and
       ``+test=reset_core`` (reset inside a packet)
   * - R2
     - A contribution was counted, then a core reset struck before its rows issued. The stored count made the
       resent chunk close one contribution early on top of the previous chunk's rows. After power-up and scan
       every entry was random.
     - serious
     - Window-valid, open and the received count are per-job flops with a synchronous reset. The context SRAM
       keeps only static fields.
     - ``+test=reset_core`` (reset with chunks open, chunks resent in full). Every bench run applies both
       resets at their minimum lengths from the simulator's start state. Gate-level runs from a random start
       state, planned.
   * - R3
     - The 28-bit context entry had no room for the open chunk's length and contributor count, and contributions
       of different lengths or counts were accepted. Count 0 and unused codes were not dropped.
     - serious
     - The entry holds base row, chunk low bits, format, operation, length and count. Every mismatch, count 0
       or above 64 and every unused code is a drop cause.
     - ``+test=drops``, one case per cause, checking the counter, the sticky status and later traffic of the
       job
   * - R4
     - An 8-row result buffer against a credit round trip of 13 to 15 cycles held jobs with one or two
       contributors to 57 to 85% of peak. With ``eg_ready`` low the in-order staging ring stopped ingress
       after three packets.
     - serious
     - The result buffer holds the round trip plus three rows (16). The round trip is derived register by
       register, and the backpressure behaviour is restated.
     - ``+test=credits`` (contributor counts 1 and 2), ``+test=workload`` (sustained rate) and
       ``+test=backpressure`` (``eg_ready`` held low in mid-traffic)
   * - R5
     - The single-port context SRAM needed a read and a write per packet, so one-beat packets ran at half rate,
       and a second packet of the same job read the count before the first wrote it.
     - serious
     - The SRAM is read per packet and written only when a chunk opens or a window is written. A packet waits
       one cycle on a conflict, and a bypass covers a following packet of the same job.
     - ``+test=credits`` (back-to-back one-beat packets of one job and of two alternating jobs)
   * - R6
     - At 1.4 to 1.8 W/mm² with bumps 50 um apart, each feeding its strap at one point, the top's static drop
       came to 2.4 to 3.1% against its 2.0% share.
     - serious
     - Bumps on a 40 um grid per rail, each feeding the M9 strap at several points under its pad. SRAM clocks
       are gated by their enables. Strap widths and pitches follow the first power run. The 0.5% and 2.0%
       split stands.
     - Static IR-drop run of every level after the first full pass, with the power density of each level
       recorded, planned. The bumps and straps are in place in run 2.
   * - R7
     - With the SLICER abutting LANE0 and LANE2, their decoded slices had no route, because over a partition
       the top has only M7, which is vertical.
     - serious
     - A vertical channel of at most 12 um separates the SLICER from the LANE column, and the edge channels
       span the SLICER column.
     - Floorplan check of channel widths, run 2 (7.992 um and 8.088 um). Global route of the top without
       overflow, planned.
   * - R8
     - Equal port latencies with partition insertions of 200 ps (SLICER) and 300 ps (LANE) put the SLICER's
       flops 100 ps ahead of the LANEs' before macros and derates.
     - serious
     - One arrival target (480 ps) for every flop. Each instance's port latency is the target less its
       partition's mean internal insertion.
     - Latency table run after extraction (budget and extracted insertion per instance at flops and macro
       pins, skew over the hierarchy), planned. No level has a clock tree yet.
   * - R9
     - The ``iss_`` sideband lacked the packet length and contributor count, which the top needs to
       build ``eg_desc`` and place ``eg_last``.
     - minor
     - The sideband carries the whole egress descriptor and the row index.
     - ``+test=formats``. Every bench run checks each egress descriptor and ``eg_last``.
   * - R10
     - A packet of a job that was never configured used a random base row and overwrote another job's rows.
     - minor
     - Window-valid resets to 0, and a packet without a window is dropped.
     - ``+test=drops`` (job without a window, then its window and good traffic)
   * - R11
     - A 136 x 118 um LANE holds the cell estimate at about 66%, not 62%.
     - minor
     - The LANE size is taken from the synthesized cells after the scan swap, with the macros counted.
     - Floorplan check of starting utilization, run 2 (LANE 61.86%, SLICER 61.77%). Run 1, sized before the scan
       swap, started at 65.3% and 69.9% and failed it.
   * - R12
     - At ``ALU_LANES`` = 4 a 1 KB FP8 packet needs 64 rows, so three FP8 jobs overflow 256 rows.
     - minor
     - Windows and the workload's job mix follow ``ALU_LANES``. Only 8 is built, and the package caps a
       packet at 32 rows, and 4 would first need new row-index widths.
     - ``+test=workload`` at the built lane count (32.0 elements per cycle)
   * - R13
     - Sixty-four jobs with 1 KB packets need up to 2,048 accumulator rows.
     - minor
     - The specification states that all 64 jobs fit only with packets of at most four rows.
     - ``+test=jobs64`` (64 jobs of four-row packets in windows of four rows)
   * - R14
     - Because the partitions register their reset, ``ig_ready`` stayed high for two edges after the core reset
       asserted, and two beats were lost.
     - minor
     - ``ig_ready`` is forced low at the top's port from the cycle ``rst_n`` falls.
     - ``+test=reset_core`` (reset asserted while ``ig_valid`` is high in mid-packet)
   * - R15
     - A core reset cut an egress packet without ``eg_last``.
     - minor
     - None in the design. The fabric's receiver is reset with the core domain, as the interface states.
     - ``+test=reset_core`` (reset while a long result packet leaves egress)
   * - R16
     - A late packet of an aborted chunk reopened it, and the job's next chunk was then dropped as a mismatch.
     - minor
     - Late packets of an aborted chunk are dropped (see S2 for the mechanism).
     - ``+test=drops`` (abort with a contribution still to come)
   * - R17
     - The kit's flow settings exclude ``SDF*`` and ``ICG*`` cells, which left no scan flop or clock
       gate to use.
     - minor
     - The flow lifts the exclusion for the scan flops and clock gates that it uses.
     - Run 1, in which synthesis leaves the scan flops out and the layout stages swap them in, with the kit's
       clock gates kept from the RTL. Run 2, with the chains stitched at every level.
   * - R18
     - Each two-port macro has about 210 pins on one M4 edge. Macros about 3 um apart leave too few tracks and
       no room for hold buffers.
     - minor, not shown
     - Each macro faces a pin-access channel sized for its pins and hold buffers.
     - Placement of the LANE, run 2, with a 10 um channel shared by each pair of register files. The LANE
       routes with no router violation from run 3 on.
   * - S1
     - Two last packets issued their rows alternately, and rows of two egress packets arrived interleaved at the
       result buffer and were packed into each other's beats.
     - serious
     - A last packet issues only while no other last packet has issued some but not all of its rows. Last
       packets therefore never interleave.
     - ``+test=same_row`` drives the case exactly (P, L1 and L2 back to back, in FP32 and in FP8), and a bench
       assertion fails on any egress packet whose rows come from two packets. With the rule taken out of a copy
       of the RTL the run fails. ``+test=workload``, ``+test=jobs64`` and ``+test=backpressure`` also send
       many last packets of different jobs side by side.
   * - S2
     - A packet that passed its window check at the first beat, with the abort arriving before its last beat,
       committed and reopened the aborted chunk.
     - minor
     - An abort clears window-valid, and window-valid is checked again at commit.
     - ``+test=drops`` (abort between the beats of a packet)
   * - S3
     - The top's IR analysis had no stated load for the partitions, so their current, SRAMs included, could be
       left out of the top's share.
     - serious
     - The top's analysis charges each partition instance with its own workload power, its SRAMs included.
     - The top's whole sign-off run (run 4) charged each LANE with the 43.9 mW and the SLICER with the 13.9 mW
       of its own run, at its supply pins, and read 2.23% on VSS, over the top's 2.0%. Run 8's analysis gave the
       partitions no power, because their runs had judged another build's GDS, and read 8.47% at hold buffers in
       the west margin, whose VSS strap had no via stack to M8. Run 9 builds and judges every level once, feeds
       the analysis at the bump points and has M7 and M8 sized from the drop budget (specification, Power grid
       and IR drop). Its whole run of the top is in the run records.
   * - S4
     - Only 5 of the 16 chunk bits were stored, so a packet of chunk c+32 matched open chunk c and was summed
       into it.
     - serious
     - The 11 high chunk bits are per-job flops, and all 16 bits are compared.
     - ``+test=drops`` (chunk numbers that differ in one low or one high bit)
   * - S5
     - The top's port delays had no stated clock reference. With about 480 ps of insertion the ingress
       and egress budgets could be read from two points almost half a period apart.
     - serious
     - Top port delays count from the mean clock arrival at the top's port registers. The constraints and the
       interface description (section Partition ports) state it.
     - The top's constraints (``constraints/ralu_top_func.sdc``) count the port delays from the mean arrival.
       The top's whole sign-off runs (run 4 on) time the ports from the mean arrival, with the clock tree
       built.
   * - L1
     - Chunk c+1 of a job was sent before the result of chunk c had left egress. Its first packet committed
       while the last packet of chunk c waited for result credits, issued first and wrote its rows without
       reading them, over rows that the last contribution to chunk c had not yet read.
     - serious
     - A packet is not eligible while an older packet of the same job in the issue window has unissued rows at
       or below its row index. The first packet of chunk c+1 then waits behind the last packet of chunk c row by
       row.
     - ``+test=backpressure``, after its case, sends chunk c+1 early while ``eg_ready`` is held low, once with no
       credit and once with two credits left for the last packet of chunk c. ROW_COUNT during the stall shows
       chunk c+1 behind chunk c row by row, and both results must leave correct and in order. With the rule taken
       out of a copy of the RTL the run fails. ``+test=workload``, ``+test=same_row`` and ``+test=credits`` send
       the next chunk early with ``eg_ready`` high.
   * - L2
     - The top's core domain had eight scan chains for 23,123 scan flops, 2,890 a chain against the limit of
       2,500.
     - serious
     - ``SCAN_CHAINS_TOP_CORE`` is 10, which makes ``SCAN_CHAINS`` 31 and moves the scan index map.
     - Run 1 (floorplan check failed), run 2 (ten chains of 2,312 or 2,313 flops)
   * - L3
     - The interface promised ``eg_data``, ``eg_desc`` and ``eg_last`` at zero whenever ``eg_valid`` is low, but
       the egress register clears through the synchronized reset, three ``clk`` edges after ``rst_n`` falls,
       while ``eg_valid`` is forced low at once.
     - minor
     - None in the design. The interface states that the three signals may hold the last beat for those three
       edges, and the receiver ignores them while ``eg_valid`` is low.
     - ``+test=reset_core`` (core reset during an egress packet, checking zero from the third edge)
   * - L4
     - The interface promised that an APB access during a core reset completes at once, but the bridge needs two
       ``apb_clk`` edges to see the access and answer it.
     - minor
     - None in the design. The interface states at most two wait states, with ``apb_pslverr`` and
       ``apb_prdata`` = 0.
     - ``+test=reset_core`` (accesses during a core reset, at most two wait states)
   * - M1
     - LANE draw, mutant 90: the stage 7 clock gate enable of ALU lane 6 stuck at 1
       (``rtl/lane/ralu_alu_lane.sv``, line 466). The lane's result register loads in every cycle.
     - none
     - None needed. The extra loads come only in cycles without a valid row at stage 7, and every reader of the
       stage 7 result (accumulator writes, forwarding, ``res_data``) is closed in those cycles while ``scan_en``
       is 0. No output or later state differs. Stays a survivor.
     - ``make proofs``: jobs ``alu_lane90``, ``lane_readers`` and ``lane_lane`` (``formal/README.rst``)
   * - M2
     - LANE draw, mutant 91: ``stage4_add`` of ALU lane 3 stuck at 1 (line 240). Its stage 5 and 6 add registers
       and its result register load in every cycle.
     - none
     - None needed. The add and direct flags and their data registers reload with every valid operation, so
       the result differs only in cycles without a valid row, which no reader uses. Stays a survivor.
     - ``make proofs``: ``alu_lane91``, ``lane_readers``, ``lane_lane``
   * - M3
     - Top draw, mutant 1: the value of the reset statement of ``u_lane3.g_alu[6].u_alu.stage4_add`` stuck at
       1 (line 241). In the command's mutated netlist the register holds 1 from the first edge on, as in M2.
     - none
     - None needed, for the reason of M2. The reading in which only the reset value is 1 is proved too. The top
       drives the LANEs' ``scan_en`` from its own port, so no output of the top differs. Stays a survivor.
     - ``make proofs``: ``alu_top0``, ``alu_top0_reset``, ``lane_lane``. In the draw of release 1.3 the same
       change is top mutant 0
   * - M4
     - SLICER draw, mutant 100: the valid bit of the oldest issue window entry stuck at 1 in ``retire``
       (``rtl/slicer/ralu_slicer_issue.sv``, line 154), so that ``retire`` is that entry's ``done`` alone.
     - none
     - None needed. No state after a reset has an entry that is done but not valid, so the mutated ``retire``
       equals the design's in every cycle. Stays a survivor.
     - ``make proofs``: ``issue_issue``, ``issue_slicer99``. In the draw of release 1.3 the same change is SLICER
       mutant 99
   * - M5
     - SLICER draw, mutant 20: the reset no longer takes priority in the load of job 55's window-valid flop
       (``rtl/slicer/ralu_slicer_parse.sv``, line 468). A commit of job 55 in the commit register at the first
       edge of a core reset sets the flop instead of clearing it.
     - none
     - None needed. The commit register is itself cleared at that edge, so the next edge of the reset clears the
       flop again, and the top's reset synchronizer and registers hold the SLICER's reset low for at least two
       edges. The difference lasts one cycle inside a reset and reaches no output. Stays a survivor. The
       ``reset_core`` run now checks that a core reset takes the window of every one of the 64 jobs, which a copy
       of the parse with one job's clear removed fails.
     - ``+test=reset_core`` for every job's window. The window reset proof (parse miter and reset path) covered
       it up to release 1.2. In release 1.3 each job's flops have a block and a clock gate of their own (row P5),
       no level draws this mutant any more, and the proof is retired (``formal/README.rst``)
   * - M6
     - Top draw, mutant 110: the bridge's idle condition stuck at 1 in the load of ``request_addr``
       (``rtl/top/ralu_apb_bridge.sv``, line 55). The captured address follows the bus while a request is
       pending.
     - minor
     - None in the design. The interface now states that a transfer completes with the address, direction and
       data of its first access cycle, whatever the bus does before ``apb_pready`` (section APB registers,
       Abandoned transfers). A window base cannot be read back, so ``+test=apb`` also checks the write data's
       load through the results of two jobs whose windows would share rows under a wrong base. Two forms of that
       load stay unseen at the specified clocks: one that loads while the first access is not yet seen, and one
       that loads on the falling edge of ``apb_clk``, both while a compliant master holds the data.
     - ``+test=apb`` (a held read and a dropped write whose bus changes after the access edge); caught in the
       function run of release 1.0.1. Release 1.1: the load condition of ``request_wdata`` stuck at 1, loaded in
       IDLE alone or inverted fails ``+test=apb`` on a copy of the RTL
   * - A1
     - A transfer whose setup phase is sampled at the ``apb_pready`` edge of an abandoned transfer is carried out
       with the abandoned transfer's address, direction and write data. A master that is reset while
       ``apb_rst_n`` stays high, and starts again at once, writes a register that it never addressed.
     - minor
     - Release 1.1.1: the bridge also loads its request registers in FINISH, where the request is low
       (``eco/apb_abandoned/rtl.patch``), made in metal on release 1.1's top from one spare AOI21 and one spare
       inverter (``eco/apb_abandoned/change.tcl``). The interface document gives the outcome of this case and
       of its neighbours in both releases (section Abandoned transfers).
     - Patched ``+test=apb``, which fails on release 1.1's RTL; ``make equiv-eco-apb_abandoned``; the
       ``ralu_top_apb_abandoned`` sign-off run (release 1.1.1, commit 1a0f5ed). From release 1.2 on, the fix is in
       the RTL and ``+test=apb`` is a bench run of the locked bench
   * - E1
     - A fix that loads address and direction in FINISH but leaves the write data to IDLE writes the register at
       the edge with the abandoned transfer's data. A window base cannot be read back, so a test that only reads
       the registers back passes it.
     - serious
     - The transfer at the edge carries the complement of the abandoned transfer's address and data, and the
       bench sees the data through its effect: two jobs whose windows would share rows under a wrong base.
       Six partial fixes are kept as trials, each loading a different part of the payload in FINISH.
     - ``make apb-trials``: release 1.1's bridge and all six partial fixes fail ``+test=apb``, and the RTL passes.
       Release 1.1.1 ran the same trials on its patched sources (``make eco-trials-apb_abandoned``)
   * - E2
     - The load condition reaches 22 hold muxes. An x1 spare that drove the whole select with its wire would
       exceed the library's 320 ps slew limit at SS, though it passes a check against the drive table's four
       loads.
     - serious
     - The spare AOI21 drives only the existing first buffer of the select's tree, and the spare INVx2 drives
       only the AOI21. The metal ECO reports the driver, loads and worst slew of every net that it touched at
       both corners (``reports/eco_net_slews.tsv``).
     - The ECO's slew report; the ``ralu_top_apb_abandoned`` electrical check
   * - E3
     - The stage destroyed the whole wire of every net whose pins changed, and the router may move neighbours, so
       a change that joined a net wired on M5 or above could not hold those layers.
     - serious
     - The join points are nets wired on M1 to M4 in release 1.1. The metal ECO keeps the wires of nets that only
       gained pins, routes its nets globally up to M4, and fails where another net's wiring or a wire above M4
       changed (``flow/eco_wiring.py``). The sign-off configuration holds M5 to M9 and V4 to V9, and bounds the
       rerouted nets by the trial's count.
     - The ``ralu_top_apb_abandoned`` frozen check with its layers, and its goal on ``nets_rerouted``
   * - E4
     - The frozen start named a database, where the other sign-off configurations read the flow's layouts as DEF.
     - minor
     - ``start`` is release 1.1's ``final.def`` of the top, as the same build rebuilds it.
     - The ``ralu_top_apb_abandoned`` frozen check
   * - E5
     - The plan counted 45 payload registers, where synthesis keeps 22 (the write data bits that no register
       holds are gone).
     - minor
     - The change file finds the 22 registers by name, checks that each holds through a mux whose select comes
       from the one tree that it re-drives, and stops on any other count.
     - The ECO's log (``22 payload registers hold through the select's tree``)
   * - E6
     - Two of the neighbouring cases of the plan were the same transfer, and the setup phase alone at the edge,
       which must start no request, was missing.
     - minor
     - The cases are setup one edge after the ready edge, access at the edge, setup two edges before it, and
       setup alone at it, each in the interface document with its outcome in both releases.
     - Patched ``+test=apb``, which checks that the ready edge fell where each case needs it
   * - E7
     - Top mutant 1 is proved unable to change an output, so no test can catch it if it is drawn again on the
       patched copy.
     - minor
     - The existing proofs run on the patched copy.
     - ``make proofs-eco-apb_abandoned`` in release 1.1.1, and ``make proofs`` on the RTL, which holds the fix from
       release 1.2 on
   * - G1
     - The lock still covered ``rtl/`` and release 1.1's bench. Moving the APB fix into ``rtl/``, or any retiming,
       therefore failed the lock check of every configuration and of CI, and the steps of release 1.1.1, which
       patch the base sources, compare their hashes and run the trials on them, failed on the new sources.
     - serious
     - ``rtl/`` is no longer locked, and the locked bench is the patched bench of release 1.1.1. The fix is in
       ``rtl/top/ralu_apb_bridge.sv``. ``eco/apb_abandoned`` and its make steps have left main's build, and release
       1.1.1 builds from commit 1a0f5ed. The trials are kept, written against the new RTL.
     - ``signoff lock`` in the configurations of both grades. ``make apb-trials`` (CI step ``apb.trials``), which
       ends with TRIALS PASS only when the RTL passes ``+test=apb`` and all 7 trial sources fail it
   * - G2
     - Synthesized at 0.869 ns, the netlist grows. The SLICER's die has only 140 um² left under its locked area
       goal and already starts at the edge of 62 ± 1%, so about 2% more SLICER cells fail either the goals
       or the starting utilization.
     - serious
     - Synthesis stays at 0.952 ns (``SYNTH_CORE_PERIOD_PS``), so the outlines and the area goals hold. The 83 ps
       are closed after the floorplan with SLVT cells on their LVT footprints, sizing and placement.
     - Floorplan check of starting utilization, and the ``goals`` check in the configurations of both grades
   * - G3
     - Both configurations of a level judge the one layout that the timing ECO leaves. A configuration without a
       ``[frozen]`` table fails the route check once the ECO changes a cell, and one whose table starts from the
       route database fails ``frozen`` once the ECO changes nothing, because the start is then the final layout.
     - minor
     - Each level's ``[frozen]`` table follows from what the ECO did to its layout, and is the same in the
       configurations of both grades.
     - ``frozen`` in the configurations of both grades, at every level
   * - G4
     - The bench and the ``power`` check run the workload at the design file's period. A grade configuration that
       named ``designs/NAME.json`` (0.952 ns) would run the workload 9.6% slower than its 0.869 ns constraints and
       fail ``power``, which leaves the grade's drop without a figure.
     - minor
     - Every level has a design file of the grade, ``designs/NAME_1150.json``, with ``clk`` at 0.869 ns, which its
       grade configuration names.
     - ``power`` and ``ir`` in the grade's configurations
   * - G5
     - At 0.869 ns ``eg_ready``, which arrives 475 ps after the reference register's clock at both grades, missed
       the egress clock gates' enables by up to 40.3 ps, since each gate sits above a subtree of its own and is
       clocked about 110 ps before its registers. Shifting the gates' clocks later also shifts their registers,
       which two targets bound: the skew over every flop and SRAM clock pin of the hierarchy, and a port
       register's clock within 5% of the period of the mean.
     - serious
     - The clock tree stage shifts the row, prepared, quarter and beat gates by 60 ps, the output gate, whose
       registers drive ``eg_data``, by 20 ps, ``row_valid`` by 40 ps and the read select by 30 ps, and reads the
       constraints again so that the budgets' reference register is chosen among the moved clocks.
     - ``clocks`` and ``slack`` in the configurations of both grades, and ``make latency-table`` at both periods
   * - P1
     - The levers of the plan missed most of the LANE's power. Each SRAM port draws 1.345 pJ on each clock edge,
       and the workload makes about 12,400 port accesses in a LANE: four staging writes, four staging reads and four
       accumulator writes for each of its 968 rows, and four accumulator reads for 200 of them. That is about
       19.3 mW, against 5.3 mW of standard cells (run 17), so the goal's 2.66 mW cannot come from the cells alone.
     - serious
     - A row's last update is not written back to the accumulator. Its sum leaves on ``res_`` at the same edge, and
       the row's next update is a first, which reads nothing. The specification states the rule (section Jobs,
       chunks and windows), an assertion in the LANE checks it, and the interface document restates the outcome of
       overlapping windows (section Where requests meet). In the workload 760 of a LANE's 968 updates are last
       ones. The README gives the saving for each kind of row.
     - ``power`` at every level and grade. The twelve bench runs, in which the LANE's assertion checks the rule.
       ``make lane-rule``, whose LANE bench checks in every cycle that a write is skipped only for a last update, and
       fails on the assertion alone when the rule is broken. ``make p1-trials``, in which five patches that also
       drop writes of other updates fail the workload, formats and jobs64 runs
   * - P2
     - Moving or copying the top's clock gates repeats release 1.2's failures. With copied gates the top's
       equivalence check gave no answer in 46 minutes, and an egress gate moved up the tree is clocked earlier,
       while its enable meets 0.869 ns only with a shift of 60 ps that cannot grow (123.6 ps of skew at 70 ps, and
       the port registers 44.5 ps from the mean at 60 ps on the output gate).
     - serious
     - At the top, clock gates change only through the RTL and its wrappers, never by copying in the flow, and the
       egress gates keep their place in the tree.
     - The top's equivalence check in CI. ``slack`` and ``clocks`` at 0.869 ns, and ``make latency-table``
   * - P3
     - Leakage at the typical corner is about 5 nW for an SLVT inverter and 0.05 nW for an RVT one. The LANE's
       standard cells leak 0.022 mW in all (run 17), under 1% of its goal, while a higher threshold costs setup at
       0.869 ns.
     - minor
     - A higher threshold is not used as a power lever.
     - The breakdown's ``leakage_power_mw`` and its standard-cell leakage in the run record
   * - P4
     - The SLICER's hold buffers were 285 um², 6.68% of 4,266.55 um² of cells. Cutting more than about 195 um² of
       other cells without removing hold buffers takes the share past 7%.
     - minor
     - Every trial of a SLICER lever reads its hold share, and the runs record it.
     - The layout check of hold buffers at every run
   * - P5
     - The SLICER's 1,280 per-job state flops (window valid, open, received count and chunk high of 64 jobs) are
       clocked in every cycle, although each set loads only on a commit to its job. ``u_parse`` drew 1.81 mW, of
       which 0.003 mW was switching (run 17).
     - serious
     - Each job's flops have a clock gate of their own, opened by a commit to that job or by reset. Only
       chunk high keeps a load enable.
     - ``power`` of the SLICER and the top at both grades. The twelve bench runs, the mutant draw and the proofs
   * - P6
     - SLICER mutant 21 of release 1.3's draw: ``commit_state_write_q`` stuck at 1 in the clock gate enable of job
       61's state flops, which then load on a dropped packet's commit, so that the drop counts as a contribution
       and the job's result never leaves. The bench's ``drops`` run drops packets of 20 jobs only, and the mutant
       survived the twelve runs. With a gate for each job, a drawn mutant usually hits a single job.
     - minor
     - The case ``drops_all_jobs`` (``model/gen_cases.py``) drops a packet with a wrong chunk number on every one of
       the 64 jobs between the two contributions of its open chunk, and idles 16 cycles before the second. The
       command takes at most twelve runs in the design file, so the case runs as an extra bench of every
       configuration, which counts for the mutant draw but not at a release. At a release mutant 21 therefore
       stays a survivor in the command's count.
     - The extra bench ``+test=drops_all_jobs`` in every configuration's mutant and coverage checks, which catches
       mutant 21 on the watchdog (no egress for 5,000 cycles, 63 of 64 results)
   * - P7
     - The SLICER's outline follows its synthesized cells at 62% starting utilization, and the top's die follows
       the SLICER's width. With the job and ingress gates and fewer load-enable muxes, the SLICER's core came out
       0.648 um narrower, and the top's die with it, which changes the outline that chip integration places.
     - serious
     - The top holds release 1.2's die width (``DIE_WIDTH``, 383.616 um), and its west margin takes what the
       partitions leave. The SLICER keeps its own 62% start, so its outline is new, and its channel to the LANEs is
       7.78 um.
     - The top's floorplan check (outline, channels) and the ``goals`` check of the die area
   * - D1
     - A one-beat E4M3 packet dropped for want of a window, right behind five FP8 packets that keep unpack behind
       ingress, wrote its first row into slot s before its drop rewound the write pointer. The next packet, already
       committed and in the issue window, also starts at slot s, and its row 0 issued in the cycle in which the
       write pointer had passed s, so the LANE read the dropped packet's row. Random traffic with 30% bad packets
       showed the slip on about 40% of seeds.
     - serious
     - The time-slicer takes a staged pointer in place of the write pointer. It stops at the first slot of a
       packet whose verdict is not yet known and is registered in unpack (specification, section Time-slicer).
     - The bench run ``+test=drop_reuse``, which fails on release 1.3's unpack (``make order-trials``)
   * - D2
     - After a window write that moved job 6 up by s rows, or an ABORT and a window of job 8 on the same rows, the
       first contribution of the next chunk wrote accumulator row base + s + i without reading it, before the last
       packet of chunk c, held for credits with ``eg_ready`` low, had updated that row. The time-slicer held a packet
       only behind older packets of the same job at the same row index.
     - serious
     - A row is held while any older packet in the issue window still has that accumulator row to issue, whatever
       its job and base (specification, sections Jobs, chunks and windows, and Time-slicer).
     - The bench run ``+test=backpressure +case=window_move``, which fails on release 1.3's time-slicer (``make
       order-trials``)
   * - D3
     - The core reset state on the APB side falls asynchronously with ``rst_n``, and the bridge read it at the same
       edge in its state, request and response flops. Resolved differently, they left the state in RESPOND with the
       request high: the core carried out a window write answered with ``apb_pslverr`` after the reset, and its
       acknowledge then stayed high, so the next access never completed.
     - serious
     - The bridge reads the core reset state through one more ``apb_clk`` flop without a reset, and its request is
       low in every state but the one that waits for the core. The sign-off crossing entry of ``rst_n`` names the
       reset synchronizers alone, and a second entry the core reset state. The error window and the bound on the
       length of ``rst_n`` are restated at the new edges (specification, section Resets).
     - ``make bridge-split``, which starts the bridge from every split state and sweeps the reset edges, and fails
       on release 1.3's bridge (``make bridge-trials``)
   * - D4
     - With the bridge seeing the core reset up to one ``apb_clk`` cycle late, an ID read interrupted by a core reset
       completed without error and with ``apb_prdata`` = 0 (bench run ``+test=reset_core`` at 0.869 ns, offsets 26
       and 28). The core's reset had cleared its answer while the bridge still took the acknowledge raised before
       it.
     - serious
     - The core's answer registers have no reset, so the answer of an access acknowledged before a core reset
       outlives it.
     - The bench run ``+test=reset_core`` at both grades
   * - D5
     - With the credits taken, job 6's last packet h on row 4 held, an early chunk c+1 packet j of job 6 on row 4,
       and then an ABORT of job 6 and a packet k of job 8 on rows 0 to 7: once ``eg_ready`` rose, h issued, j was
       held for five cycles by the same-row hazard, and k, also last, started at row 0. k's row 4 then waited for
       j, which could never start while k had started, and no row issued again. Release 1.3 passed this input.
     - serious
     - Last packets start in commit order: a last packet is not eligible while an older last packet in the window
       has rows still to issue (specification, section Time-slicer).
     - The bench run ``+test=backpressure +case=last_order``, which fails on the time-slicer without the rule
       (``make order-trials``)
