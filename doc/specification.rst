ARETE-RALU specification
========================

ARETE-RALU is the reduction engine of one eight-port group of the cluster switch. It sums contributions to up to
64 concurrent collective jobs, or takes their maximum or minimum, each job in its own format (FP32, BF16, FP8
E4M3, FP8 E5M2 or INT32). Packets from many contributors arrive on one 1,024-bit ingress stream. They are
decoded to rows of 32 elements of 32 bits, accumulated row by row in SRAM, and when the last contribution to a
chunk has been added the finished rows are rounded back to the job's format and leave on the 1,024-bit egress
stream. Software sets up the jobs over a 32-bit APB slave. The ports, the descriptor, the arithmetic and the
registers are described in the ARETE-RALU interface document, and what chip integration needs (views, clock,
resets, power and pins) in the ARETE-RALU integration notes.

The block is built in ASAP7 at 1.05 GHz as three hardened levels: one SLICER partition (``ralu_slicer``), four
copies of the LANE partition (``ralu_lane``) and the top (``ralu_top``), which holds the result path, the APB
registers and the clock root. The switch carries eight instances of the block. From release 1.2 the same layout
also serves a faster speed grade at 1.15 GHz (see Speed grade 1.15 GHz).

Data flow
---------

A row is 32 elements of 32 bits. LANE partition k holds elements 8k to 8k+7 of every row and carries a
256-bit slice of the decoded bus and of the result bus. One row issues per cycle, which gives the peak of 32
elements per cycle in every format. An ingress beat gives one row in FP32 and INT32, two in BF16 and four in
FP8, so narrow formats accept a beat every two or four cycles.

.. code-block:: text

   ig_ --> SLICER ------------------------------------------------------+
           ingress register, parse, unpack --dec_--> LANE0..3 staging   |
           queue, time-slicer ----------------iss_--> LANE0..3 ALU      |
                 ^                                    |  accumulator    |
                 |                                    res_              | iss_eg_
                 +---------------- crd_ ---------- top result path <----+
                                                      buffer, round, pack --> eg_

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Stage
     - Level
     - Work
   * - Ingress register
     - SLICER
     - Captures ``ig_``. The descriptor is valid on the first beat of a packet.
   * - Parse
     - SLICER
     - Reads and checks the job context on the first beat. At the last beat the packet commits (the context is
       updated and an entry is pushed into the queue) or is dropped.
   * - Unpack
     - SLICER
     - Splits each beat into 1, 2 or 4 rows and converts every element exactly to FP32 (INT32 passes). One row
       per cycle goes out on ``dec_`` into the staging SRAMs of all four LANEs.
   * - Time-slicer
     - SLICER
     - Picks one staged row per cycle from the four oldest committed packets and sends it on ``iss_``.
   * - Accumulate
     - LANE
     - Reads the staged row and the accumulator row, applies the operation and writes the accumulator row
       back. A row flagged last also leaves on ``res_``.
   * - Result path
     - top
     - Pairs ``res_`` with the issue sideband, buffers the row, rounds it to the job's format, packs rows into
       beats and drives ``eg_``.

Sizing
------

The sizing parameter is ``ALU_LANES`` in the package, the number of ALU lanes per LANE partition. The requirements
accept 4 to 8, and 8 is built. Only 4 and 8 are possible at all, because a 1,024-bit beat must split into whole
rows. The package sets the largest packet to 32 rows and the ports carry a 5-bit row index, so ``ALU_LANES`` = 4,
which needs 64 rows for a 1 KB FP8 packet, would first need wider row indices and new window sizes. The design is
never padded or cut to reach a cell count.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - ``ALU_LANES`` = 8 (built)
     - ``ALU_LANES`` = 4 (not built)
   * - Elements per row, and peak elements per cycle
     - 32
     - 16
   * - Staging and accumulator macros per LANE
     - 4 and 8
     - 2 and 4
   * - SRAM macros in the block
     - 50
     - 26
   * - Rows in a 1 KB packet (FP32, BF16, FP8)
     - 8, 16, 32
     - 16, 32, 64

Each LANE has four lane pairs. A lane pair owns one staging macro and two accumulator macros (rows 0 to 127 and
128 to 255), each 64 bits wide and holding elements 2p and 2p+1. The SLICER holds the context SRAM and the queue
SRAM. The two-port macro is the kit's ``fakeregfile_128x64`` (separate read and write clocks, write mask) and the
single-port one its ``fakeram7_64x28``. Both have abstract views and a typical Liberty only, so every figure that
rests on them is an estimate.

The first synthesis of each level (run 1 of the runs table in ``runs/runs.rst``) counted the cells at the slow
corner with the LVT and RVT flavors, at the 0.952 ns period. The top was synthesized with the partitions as black
boxes.

.. list-table::
   :header-rows: 1
   :widths: 14 9 17 12 10 10 9 9 10

   * - Level
     - Instances
     - Cells, estimate
     - Cells, run 1
     - Cell area (um²)
     - Macro area (um²)
     - Flops
     - Clock gates
     - Macros
   * - ``ralu_slicer``
     - 1
     - 50,000
     - 18,767
     - 3,058
     - 350
     - 6,399
     - 15
     - 1 x 64x28, 1 x 128x64
   * - ``ralu_lane``
     - 4
     - 60,000 each
     - 16,772 each
     - 2,480
     - 3,302
     - 4,334
     - 87
     - 12 x 128x64
   * - ``ralu_top``
     - 1
     - 25,000, about 45,000 with the result buffer
     - 46,243
     - 9,141
     - none
     - 23,195
     - 37
     - none

The block holds about 132,100 cells (18,767 + 4 x 16,772 + 46,243) against the 315,000 of the plan. The partitions
came out at 28% (LANE) and 38% (SLICER) of their estimates. The top is larger than its estimate, because its 16-row
result buffer alone holds 17,056 flops. ``ALU_LANES`` stays at 8, the largest accepted value and so the one nearest
the plan, and nothing was added to reach a size.

The planned sizes are corrected to these counts: about 19,000 cells for the SLICER, 17,000 for each LANE and
46,000 for the top, and the floorplan is sized from the synthesized areas (see Floorplan). The planned sizes
in the sign-off configurations stay as they are locked, as upper figures: ``cells`` is 120,000 in
``signoff/ralu_lane.limits.toml``, 100,000 in ``signoff/ralu_slicer.limits.toml`` and 50,000 in
``signoff/ralu_top.limits.toml``, and the measured counts lie below each of them.

Jobs, chunks and windows
------------------------

Each LANE has 256 accumulator rows, shared by all jobs. Software gives every active job a window of rows by
writing its base row (JOB_WINDOW). Packet row i of a job goes to accumulator row (base + i) mod 256, and a window
may wrap. Software must keep the windows disjoint and make each one as large as the job's largest packet. The
block does not check this. A window may be written, and an aborted job's rows given to another job, at any time.
Packets already committed keep the base that they committed with, and their rows issue before any later packet's
update of the same accumulator row.

The rows that a 1 KB packet needs set how many jobs fit at once:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Format
     - Rows per 1 KB packet
     - Jobs in 256 rows
     - Largest packet for 64 jobs
   * - FP32, INT32
     - 8
     - 32
     - 4 beats
   * - BF16
     - 16
     - 16
     - 2 beats
   * - FP8
     - 32
     - 8
     - 1 beat

All 64 jobs fit only with packets of at most four rows (64 x 4 = 256). The sustained workload of eight mixed
jobs with 1 KB packets needs at most 8 x 32 = 256 rows and fits in every mix of formats.

A job has at most one open chunk. Its state is split between flops and the context SRAM. The flops, with a
synchronous reset, hold what changes with every packet or must be cleared by a reset:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Per-job flop
     - Bits
     - Meaning
   * - window_valid
     - 1
     - Software has written a window and has not aborted the job since
   * - open
     - 1
     - A chunk is open
   * - received
     - 7
     - Contributions received to the open chunk, 0 to 64
   * - chunk high
     - 11
     - Bits 15 to 5 of the open chunk's number

The 64x28 single-port SRAM holds the static part of the entry:

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Written
   * - [7:0]
     - base row
     - by a window write
   * - [12:8]
     - chunk bits 4 to 0
     - when a chunk opens
   * - [15:13]
     - format
     - when a chunk opens
   * - [17:16]
     - operation
     - when a chunk opens
   * - [20:18]
     - beats minus one
     - when a chunk opens
   * - [27:21]
     - contributor count
     - when a chunk opens

The SRAM is read on the first beat of every packet and written only when a chunk of two or more contributors opens
or software writes a window. A chunk that opens and closes with the same packet needs no write. Writes come from
the commit register, which also serves as a one-entry bypass for the flops and the SRAM word. A packet of the same
job that follows before the write lands sees the committed values. The cost of the single port is given under
Pipelines. Because the count and the open flag are flops with a reset, a core reset closes every chunk, and no
random SRAM content after power-up or scan shift can be taken for an open chunk.

A packet commits at its last beat, never earlier, and until then its rows are not eligible to issue. At commit:

- If the job's chunk is not open, the packet is the first contribution. The chunk opens with the packet's
  chunk, format, operation, length and contributor count, the received count becomes 1, and its rows issue
  with the first flag and are written without reading the accumulator.
- Otherwise the received count goes up by one and the rows accumulate.
- If the received count reaches the contributor count, the packet is the last contribution. Its rows issue with
  the last flag and their results go to egress. The chunk closes at the commit. A contributor count of 1
  makes the first packet the last one too.

A contributor sends chunk c+1 of a job only after the result of chunk c has left egress, which is the rule that
the collective library keeps. A contribution to chunk c+1 that arrives while chunk c is still open is dropped
(``DROP_CHUNK``). One that arrives after chunk c has closed but before its last rows have issued opens chunk c+1,
and the time-slicer keeps its rows behind those of chunk c (see Time-slicer), which leaves the result of chunk c
undisturbed.

The LANE relies on one rule that follows from these: after a core reset or a row's last update, the next update
of that row is a first. A chunk closes at its last contribution's commit, so the job's next contribution opens a
new chunk and issues its rows with the first flag, and an abort or a new window leaves the next packet a first
too. The LANE therefore does not write a last update back to the accumulator. Its sum leaves on ``res_`` at the
same edge, and the row's next update reads nothing. This saves one write of each of the four accumulator macros
of a half for every finished row. An assertion in the LANE checks the rule in every simulation. The one case that
the rule does not cover is two jobs whose windows overlap, which software must not set up (see the interface
document, section Where requests meet).

Software can abort a job (ABORT). This clears window_valid, open and received at once, and window_valid is
checked again at commit. Packets of the aborted chunk that are still arriving are therefore dropped until software
writes the window again.

Drops
-----

A packet that fails a check is dropped instead of committed, and it leaves no state behind. Its staging rows are
released by rewinding the staging write pointer, it gets no queue entry, the job's context is unchanged, and
``sts_drop_valid`` pulses once with its job and cause. A drop costs one unpack cycle (see Pipelines) and never
deadlocks the stream.

Every check is made at the beat that ends the packet, against the job's state at that moment. That beat is the one
with ``ig_last``, or the descriptor's last beat for a packet that is too long. The window is also checked at the
first beat. When several checks fail, the first in the order below is the reported cause. Coding errors come first
because they make every other field unreliable, the window next because without it there is nothing to compare
with, then the packet's framing, and last the comparisons with the open chunk in field order.

.. list-table::
   :header-rows: 1
   :widths: 9 7 27 57

   * - Priority
     - Code
     - Cause
     - Condition
   * - 1
     - 1
     - ``DROP_FORMAT``
     - Format code 5, 6 or 7
   * - 2
     - 2
     - ``DROP_OP``
     - Operation code 3
   * - 3
     - 3
     - ``DROP_COUNT_RANGE``
     - Contributor count 0 or above 64
   * - 4
     - 4
     - ``DROP_NO_WINDOW``
     - window_valid is 0 at the first beat or at commit
   * - 5
     - 10
     - ``DROP_SHORT``
     - ``ig_last`` arrives before the descriptor's beat count
   * - 6
     - 11
     - ``DROP_LONG``
     - No ``ig_last`` on the descriptor's last beat. The rest of the packet up to ``ig_last`` is taken and
       discarded.
   * - 7
     - 5
     - ``DROP_CHUNK``
     - The chunk is open and any of the 16 chunk bits differ
   * - 8
     - 6
     - ``DROP_FORMAT_MISMATCH``
     - The chunk is open and the format differs
   * - 9
     - 7
     - ``DROP_OP_MISMATCH``
     - The chunk is open and the operation differs
   * - 10
     - 8
     - ``DROP_LENGTH_MISMATCH``
     - The chunk is open and the beat count differs
   * - 11
     - 9
     - ``DROP_COUNT_MISMATCH``
     - The chunk is open and the contributor count differs

Time-slicer
-----------

The queue SRAM (128 entries of 64 bits) holds one entry per committed packet: its descriptor, base row, first
staging slot and first and last flags. The staging ring has 128 slots in every LANE, allocated in arrival order
and freed when the oldest packet has issued all its rows.

The issue window is the four oldest committed packets. Each cycle the time-slicer issues at most one row, the
next row in order of the oldest window packet whose next row is eligible. A row is eligible when all of these
hold:

- Its packet has committed, and the row has been driven on ``dec_`` at least one cycle earlier by its own packet
  (the staged pointer has passed its slot). The staged pointer follows the staging write pointer, but stops at
  the first slot of a packet whose verdict is not yet known, so rows of a packet that is then dropped are never
  seen as staged.
- Its accumulator row has not issued in any of the previous five cycles.
- No older packet in the window has this accumulator row among the rows that it has still to issue.
- If its packet is last, a result credit is available, no older last packet in the window has rows still to
  issue, and no other last packet has issued some but not all of its rows.

The third condition keeps every update of one accumulator row in commit order, whatever job and base the packets
came with, which gives an FP sum exactly one correct result for a given ingress sequence. It compares the
accumulator rows themselves, so it still holds after a window moves or an aborted job's rows go to another job.
The same condition protects a result from an early next chunk. If the last packet of chunk c is held for want of
credits, a first contribution to chunk c+1, whose rows are written without reading the accumulator, waits behind
it row by row instead of overwriting rows that chunk c has not yet read. The last condition
keeps last packets from interleaving and starts them in commit order. The top packs result rows into egress beats
in arrival order, and the rows of two result packets must never mix. A last packet that started ahead of an older
one could also reach a row that the older one has still to issue, and the older one could then never start.

A format change between packets costs no issue cycle, because the issue logic does not depend on the format. The
requirements allow one, and the bench run ``+test=format_change`` measures none.

The window is refilled from the queue SRAM one entry per cycle, and the oldest packet retires in the cycle after
its last row issues. Its staging slots are freed then. A slot is therefore driven with a new row on ``dec_`` at
least two cycles after the last ``iss_`` of its previous row.

When ``eg_ready`` is low the result buffer fills and the credits run out, so last rows stop issuing. Only the
packets in the issue window can issue, and the window refills only as its oldest packet retires. Once the window
holds nothing but last packets held for credits and packets that have issued all their rows, no row issues at
all. Ingress goes on until staging or the queue is full, and then ``ig_ready`` falls. Nothing is lost or
reordered.

Pipelines
---------

Every partition input is captured in a register next to its port, and every partition output comes straight from
a register. Pipeline registers are clock-gated by their valid bits, and only the valid bits, pointers and
control state have a reset.

SLICER
~~~~~~

Edge E0 below is the edge at which a beat transfers on ingress. The ingress buffer holds three beats, because a
beat spends one cycle in parse and at least one in unpack, and ``ig_ready`` is a register that counts one more
beat in flight. ``ig_ready`` falls when the next beat would not fit.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register loaded
     - Work in the cycle before the edge
   * - E0
     - ingress entry
     - Beat, descriptor and last flag taken straight from the port
   * - E1
     - parse stage 2, context SRAM read
     - Parse stage 1 arbitrates between a control command and the beat, counts beats against the descriptor,
       samples the job's flops through the commit bypass, and reads the context SRAM for a first beat.
   * - E2
     - commit register, status pulses, first ``dec_`` row
     - Stage 2 checks the packet at its first and last beats and picks the drop cause, counts the contribution
       and forms the commit. Unpack converts the beat's first row.
   * - E3
     - job flops, context SRAM write, queue SRAM write
     - The commit updates the job and pushes the queue entry. A drop leaves both unchanged, and unpack rewinds
       the staging write pointer.
   * - E4
     - queue SRAM read
     - The time-slicer fetches the entry while its window has room
   * - E5
     - window entry
     - The fetched entry joins the issue window
   * - E6
     - ``iss_`` register
     - The first row of the packet issues, if it is eligible

For a multi-beat packet E0 is the edge of its last beat, because the commit waits for that beat. Unpack writes
one row per cycle into staging and may start a packet's rows before its commit. It does not start the next
packet until the verdict on the previous one is known. A drop can then rewind the write pointer to where the
dropped packet began. In a steady stream the verdict arrives in the same cycle as the next packet's first row,
and no cycle is lost. A drop costs one unpack cycle.

Every control command from the top (``CSR_WINDOW``, ``CSR_ABORT`` and ``CSR_READ``) is captured at the SLICER's
port and then takes parse stage 1 for one cycle, ahead of any beat, so beats wait for that cycle. A read takes
the slot too, because it samples the job's flops through the same commit bypass as a packet. A first beat also
waits in every cycle in which the commit register writes the context SRAM. Such a write follows a window
command, or a packet that opens a chunk of two or more contributions. A packet whose contributor count is 1 opens
and closes its chunk at the same commit and does not write the SRAM. Back-to-back one-beat packets that each open
a chunk of two or more contributions therefore parse at half rate, two packets in four cycles, and ``ig_ready``
falls once the ingress buffer is full (see Known limits). Longer packets and later contributions to an open chunk
lose nothing.

LANE
~~~~

Edge C below is the edge at which the SLICER drives a row on ``iss_``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register loaded
     - Work in the cycle before the edge
   * - C+1
     - stage 1 (``iss_`` port registers)
     - None in the LANE. The SLICER drives ``iss_`` from its own register.
   * - C+2
     - stage 2, SRAM reads
     - Compares the row in stage 1 with the row in stage 7 for forwarding. Reads the staging slot and, unless the
       row is first, the accumulator row in the macro half chosen by row bit 7. A forwarded row also captures the
       stage 7 result into its own stage 2 register, and its read data is later discarded.
   * - C+3
     - stage 3 operands
     - The read data are captured straight from the macros, and the forwarded value from its stage 2 register
   * - C+4
     - stage 4
     - Selects the accumulator operand, classifies both operands, and forms max, min, the integer sum and the
       special sums (NaN, infinity, signed zero). Orders the adder operands by magnitude.
   * - C+5
     - stage 5
     - Aligns the smaller significand with a sticky bit and adds or subtracts
   * - C+6
     - stage 6
     - Counts leading zeros down to the subnormal floor and normalizes
   * - C+7
     - stage 7 result
     - Rounds to nearest even, with overflow to infinity through the exponent carry
   * - C+8
     - accumulator write, ``res_`` register
     - Writes the result to the accumulator row, or for a last row to ``res_`` alone

A decoded row captured from ``dec_`` at edge X is written into the staging macros at edge X+1. The SLICER issues
a slot at least one cycle after it drove it on ``dec_``, and the staging read at C+2 therefore follows the
write.

Top result path
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register loaded
     - Work in the cycle before the edge
   * - C+1
     - sideband capture
     - ``iss_eg_*`` captured straight from the SLICER's port
   * - C+2 to C+9
     - sideband delay line
     - Eight stages carry the sideband to meet the result. Ahead of the first, the row's place in its egress beat
       and the first and last beat flags are derived from the format, the beat count and the row index.
   * - C+9
     - result capture
     - ``res_`` of the four LANEs captured and paired with the sideband
   * - C+10
     - result buffer row
     - The row and its sideband are written into the 16-row buffer
   * - C+11
     - egress row register, ``crd_valid``
     - The head row is read when the egress pipeline can take it, and its credit is returned
   * - C+12
     - rounding stage 1
     - Rounds each element to the job's format, completely for FP32, INT32 and BF16 and in a first step for FP8
   * - C+13
     - rounding stage 2, beat quarters
     - Finishes the FP8 rounding and places the row in its quarters of the beat (one, two or four rows per beat)
   * - C+14
     - ``eg_`` registers
     - Drives the beat once its last row has been placed, with its descriptor on the first beat and ``eg_last``
       on the last

The buffer holds unrounded rows with their 42 bits of sideband (1,066 bits a row), and rounding follows the
buffer. ``eg_ready`` reaches the stage enables through two gates. The egress pipeline moves one row per cycle
while ``eg_ready`` is high. A stage moves whenever the stage after it is free, so while ``eg_ready`` is low the
empty stages behind the buffer still fill. They hold at most one row each in the egress row register and
rounding stage 1, one beat in the beat quarters and one beat in the ``eg_`` registers. That is 4 rows of FP32 or
INT32, 6 of BF16 and 10 of FP8.

Accumulate loop
---------------

The accumulator SRAMs are read at edge C+2 and written at edge C+8, six edges later. A row issued again at C+k is
read at C+2+k, which must not come before the write at C+8. Hence k is at least 6. The SLICER enforces this by
keeping the accumulator rows of its last five issues, and a row that matches one of them is not eligible.

At k = 6 the read falls on the edge of the write, and the macro's read of a word written at the same edge returns
unusable data. The LANE therefore compares, in the cycle before C+8, the row in stage 1 with the row in stage 7. On
a match the SRAM read still takes place, but its data is neither captured nor selected. The stage 7 result, which
is the value being written, is captured into a register at C+8 instead. That value joins the read data at stage 3
through its own register and the operand select. Issues at C+7 and later read the SRAM normally, because the write
has landed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Issue of the same row
     - Read edge
     - Operand
   * - C+1 to C+5
     - C+3 to C+7
     - Never issued (the SLICER holds the row)
   * - C+6
     - C+8 (with the write)
     - Forwarded stage 7 result
   * - C+7 and later
     - C+9 and later
     - Accumulator SRAM

A same-row update therefore reissues within six cycles, and the sustained rate of a single row is one update in
six cycles. The bench run ``+test=same_row``, in which 64 one-beat packets update the same accumulator row,
measures a reissue distance of 6 cycles.

Credit round trip
-----------------

Only last rows need a place in the top's result buffer. The SLICER starts with 16 credits, takes one for each
last row that it issues and gets one back for each cycle in which ``crd_valid`` is 1. A credit captured at an
edge can be used for an issue at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Level
     - Register on the path of one last row and its credit
   * - C
     - SLICER
     - ``iss_`` register, credit taken
   * - C+1
     - LANE
     - stage 1 (port registers)
   * - C+2
     - LANE
     - stage 2 and SRAM read
   * - C+3 to C+7
     - LANE
     - stages 3 to 7
   * - C+8
     - LANE
     - ``res_`` register
   * - C+9
     - top
     - result capture
   * - C+10
     - top
     - result buffer row
   * - C+11
     - top
     - egress row register and ``crd_valid`` register
   * - C+12
     - SLICER
     - credit input register
   * - C+13
     - SLICER
     - ``iss_`` register of the next last row that uses the credit

A credit is thus out of use for 13 cycles when egress is ready, and 13 credits sustain one last row per cycle. The
buffer has ``RESULT_ROWS`` = 16 rows, the round trip plus three. While egress stalls, rows already issued keep
arriving, and credits come back only for the rows that the empty stages behind the buffer still take (see Top result
path). From an empty pipeline with ``eg_ready`` held low, 20 one-row FP32 results therefore issue. The three spare
credits let the SLICER ride out an egress stall of up to three cycles at the full rate of last rows without losing
an issue cycle. The credits also bound the buffer. At most 16 last rows are ever in flight or stored, and the buffer
never overflows, whatever ``eg_ready`` does.

A row that leaves the buffer still passes the two rounding stages, the beat quarters and the output register.
These hold at most one beat each and move only when the next stage is free. They need no credits of their
own.

Throughput
----------

In every format one row of 32 elements issues per cycle, which is the peak of 32 elements per cycle. Ingress
keeps up because a beat gives one row in FP32 and INT32 and is accepted every cycle, and gives two or four rows in
BF16 and FP8 and is accepted every second or fourth cycle.

Three things could cost issue cycles in the sustained workload (eight mixed-format jobs with 1 KB packets). The
requirements allow a format change to cost one idle cycle, and the time-slicer loses none. Even with one at every
packet, the shortest 1 KB packet (eight FP32 rows) would issue in at least 8 of 9 cycles, 28.4 elements per cycle
against the required seven eighths of peak (28). The five-cycle same-row rule costs nothing there, because two
packets of one job are at least eight rows apart and packets of other jobs fill the gaps. Last rows need credits,
and the 16-row result buffer covers the round trip (see Credit round trip), which lets one last row issue every
cycle. The bench run ``+test=workload`` measures 32.0 elements per cycle on the RTL (20,480 elements in 640
cycles, with 37 format changes between packets), and ``+test=format_change`` measures no idle cycle at a format
change.

The same-row rule does limit a job that runs alone with packets shorter than six rows. Its rows then issue at most
every sixth cycle per accumulator row, which is the cost of the fixed accumulate loop. Packets of other jobs in
the issue window fill the idle cycles, but a last packet does not start before every older last packet has issued
all its rows (see Time-slicer), so a held last packet also holds the last packets of other jobs behind it.

Resets
------

The core domain (``clk``) and the APB side of the bridge (``apb_clk``) each have their own reset. Both resets are
asynchronous and active low at the top, and each passes a two-flop synchronizer in its own domain, which asserts
at once and releases on the second clock edge after the reset rises. Every other flop has a synchronous reset or
none.

The core reset reaches its flops through a fixed chain of registers, the same length for every level.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Clock edge after ``rst_n`` falls
     - Effect
   * - none (at once)
     - ``ig_ready`` and ``eg_valid`` are forced low at the top's ports, the synchronizer output falls, and the
       APB side's synchronized copy of the core reset falls
   * - 1
     - The top registers the synchronized reset (the partitions' ``rst_n`` ports). On the APB side, the first
       ``apb_clk`` edge loads the bridge's copy of the core reset state.
   * - 2
     - The top registers it again for its own flops, and each partition registers it at its port
   * - 3
     - Every synchronous-reset flop of every level is cleared, the egress registers included. Until this edge
       ``eg_data``, ``eg_desc`` and ``eg_last`` may still hold the last beat while ``eg_valid`` is already low.

On release the same chain runs in the other direction. The synchronizer releases at the second edge after
``rst_n`` rises, and every level leaves reset together at the fifth. No row can therefore arrive at a level that
is still in reset or leave one that has already restarted. ``ig_ready`` rises after that fifth edge, and the first
beat can transfer at the sixth.

A core reset alone clears the ingress buffer, staging, the queue and the issue window, every row in the LANE
pipelines and the result path, the credits (back to 16), every job's window, open chunk and count, DROP_STATUS and
the counters. The contents of the SRAMs and of the data registers are left as they are, which is safe because
nothing reads them without a valid bit or a window. An egress packet is cut short, and the fabric's receiver is
reset with the core domain. The APB side keeps running. The synchronized copy of the core reset on that side is
cleared straight from ``rst_n``, so the bridge reads it only through one more ``apb_clk`` flop without a reset, and
every flop of its handshake sees the same value at an edge. While the bridge sees the core in reset it answers
every access with ``apb_pslverr`` without waiting for the core, after at most two wait states, and drops any
request in progress. Its request is low in every state but the one that waits for the core, and from the second
``apb_clk`` edge after ``rst_n`` falls. An access that is waiting for the core when ``rst_n`` falls completes by the
third ``apb_clk`` edge after the fall, with ``apb_pslverr`` unless the core's answer reached the bridge first. That
answer is kept through the reset, because the core's answer registers have no reset. An access whose ``apb_pready`` is already 1 when ``rst_n`` falls completes with its normal answer at the next edge.
The APB side answers with an error every access whose access phase is first sampled up to the second ``apb_clk``
edge after ``rst_n`` rises, which is later than the core leaves reset at the specified clock ratio. An access
first sampled at the third edge after the rise, or later, is carried out.

An APB reset alone clears the bridge's APB side. The bridge registers its synchronized reset once. Its state
machine is cleared at the second ``apb_clk`` edge after ``apb_rst_n`` falls and runs again from the fourth edge
after it rises. The core side is not reset. An access whose request has already reached it is completed there, a
write takes effect, and the core drops its acknowledge once it sees the request low. The bridge starts a new
request only while it sees the acknowledge low, and an acknowledge still high from the old access holds a new
access back. The minimum length below makes sure that the old access has finished by the time the bridge runs
again.

The minimum lengths follow from what each reset must clear. Below, Tclk is the ``clk`` period (0.952 ns) and
Tapb the ``apb_clk`` period (5.0 ns).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - What must be cleared
     - Bound on the reset's length
   * - Core flops of every level
     - None. The synchronizer stretches even a short pulse to at least two edges, and the flops clear at the third.
   * - Stream ports
     - ``rst_n`` low for at least 3 Tclk. The raw reset holds ``ig_ready`` low until the registered reset takes
       over at the second edge, and ``eg_valid`` low until the egress registers clear at the third. A shorter
       pulse could let the SLICER take a beat as it enters reset, or let a stale egress beat reappear for a cycle.
   * - A request from the bridge, at a core reset
     - ``rst_n`` low for at least 2 Tapb - Tclk (9.05 ns), rounded up to two ``apb_clk`` cycles. The bridge's copy
       of the core reset state falls at the first ``apb_clk`` edge after ``rst_n`` falls, the bridge drops its
       request at the second, and the core's request synchronizer needs two ``clk`` edges to show it low. That
       must happen by the fourth ``clk`` edge after ``rst_n`` rises, because the core's state machine runs again at
       the fifth. Otherwise the core would carry out an access that the bridge has already answered with an
       error.
   * - An access in progress on the core side, at an APB reset
     - ``apb_rst_n`` low for at least 10 Tclk - 2 Tapb, which is below zero at the specified clocks. The bridge
       can raise a last request at the first ``apb_clk`` edge after ``apb_rst_n`` falls and drops it at the
       second. The longest access, a JOB_WINDOW read, raises the core's acknowledge at the ninth ``clk`` edge after
       that request and drops it at the tenth, once the core sees the request low. The bridge runs again at the
       fourth ``apb_clk`` edge after the reset rises, at least 3 Tapb after the rise. The acknowledge must be low
       by then, because one caught at that edge would complete the bridge's next access with the old answer. One
       caught earlier only holds the next access back until it falls.

The specified minimum lengths cover these bounds with margin. At the 1.15 GHz speed grade (Tclk = 0.869 ns) the
bound at a core reset becomes 9.13 ns, still within two ``apb_clk`` cycles, and the bound at an APB reset stays
below zero, so the same lengths hold.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum time low
   * - ``rst_n``
     - 8 ``clk`` cycles and 4 ``apb_clk`` cycles, whichever is longer
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles and 4 ``clk`` cycles, whichever is longer

Note that the bound on ``apb_rst_n`` depends on the ratio of the clocks. At the specified clocks the bridge's own
release takes longer than the core's slowest answer. At other ratios 10 Tclk - 2 Tapb must be checked against the
specified length. With both clocks at 100 MHz it would ask for 8 cycles, but no APB access runs in the shift mode.

The bench runs ``+test=reset_core``, ``+test=reset_apb`` and ``+test=reset_both`` apply each reset alone and both
together at these minimum lengths, in mid-traffic and in every cycle of an APB transfer, and make an access in the
first cycle after each reset ends.

Modes and scan
--------------

The block has two modes.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Mode
     - ``clk``
     - ``apb_clk``
     - Case analysis
   * - func
     - 0.952 ns (1.05 GHz)
     - 5.0 ns (200 MHz)
     - ``scan_en`` = 0
   * - shift
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - ``scan_en`` = 1

At the 1.15 GHz speed grade ``clk`` runs at 0.869 ns in the func mode, and the other clocks stay as they are.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes, with 5% OCV on cells and nets and 10% on the
SRAMs, which have a typical view only.

Every functional flop has a synchronous reset or none, which makes every flop except the synchronizers a scan
flop. Synthesis maps the flops to plain cells, and each is swapped for its scan twin after the floorplan. The
chains are stitched by location after a first global placement, so that placement sees their wires, and stitched
again after the clock tree: flops are grouped by the leaf clock net that drives them, the groups follow one another
along a serpentine path, and the flops of a group follow their placement. A shift link between flops of one leaf
sees almost no skew and little derate, because their clock paths are common up to that leaf, so it needs no hold
buffer. Stitched by location alone, neighbours sat on different clock-gate branches, and in run 4 nearly every shift
link at the top needed a hold buffer (15.3% of the top's cell area). Clock gates are the kit's ICG cells with their SE
pin on ``scan_en``, and every gated clock runs during shift. A chain stays in one level and one clock domain and
holds at most 2,500 flops. The chain counts are fixed in the package, and the lengths below are those of run 2 in
the runs table.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Level and domain
     - Chains
     - Package constant
     - Scan flops, run 2
     - Longest chain, run 2
   * - Top, ``clk``
     - 10
     - ``SCAN_CHAINS_TOP_CORE``
     - 23,123
     - 2,313
   * - Top, ``apb_clk``
     - 1
     - ``SCAN_CHAINS_TOP_APB``
     - 62
     - 62
   * - SLICER
     - 4
     - ``SCAN_CHAINS_SLICER``
     - 6,400
     - 1,600
   * - LANE, each
     - 4
     - ``SCAN_CHAINS_LANE``
     - 4,334
     - 1,084

The top's core domain was first given eight chains. Its 23,123 scan flops, nearly all in the result path (the result
buffer alone holds 17,056), filled them to 2,890 each in run 1, over the limit, and the package now
gives it ten. The six flops of the reset synchronizers and the four of the APB handshake synchronizers stay out of
the chains. A full load of the longest chain takes 2,313 shift cycles, 23.1 us at 100 MHz.

The ports of the chains and their index map are given in the ARETE-RALU interface document, section Ports of
ralu_top.

Floorplan
---------

The die is a rectangle of about 3:2, long side east-west, with ingress pins on the west edge, egress pins on the
east edge and APB pins on the north edge. The LANEs form a 2 x 2 array, the SLICER fills a column on the west and
the top's result path a column on the east. A centre column between the LANE pairs holds the APB bridge, the
registers and the reset synchronizers under the clock root at its north end, and the monitor keep-out in its
southern half.

Every figure in this section comes from run 2 in the runs table, the first run in which each outline was sized
from its synthesized cells after the scan swap. The scripts derive every size from the netlist and the views of the
partitions, so later runs will move these figures.

.. code-block:: text

               APB, reset and scan pins (x 107 to 242 um), clock root at x = 174.8 um
   y=250.6 +---------------------------------------------------------+-------------+
           | north edge channel: dec_ to LANE1, res_ from LANE0      |             |
   y=231.3 |  +------+  +--------------+ control +--------------+    |             |
           |  |      |  | LANE0 (R0)   |   box   | LANE1 (R0)   |    |             |
           |  |      |  | macros at S  |         | macros at S  |    | east column |
   y=129.2 |  |SLICER|  +--------------+         +--------------+    | result path |
           |  |      |  middle channel, clock branches west and east |             |
   y=121.1 |  |      |  +--------------+ +-----+ +--------------+    |             |
           |  |      |  | LANE2 (MX)   | |keep-| | LANE3 (MX)   |    |             |
           |  |      |  | macros at N  | |out  | | macros at N  |    |             |
           |  |      |  |              | +-----+ |              |    |             |
   y=19.1  |  +------+  +--------------+         +--------------+    |             |
           | south edge channel: dec_ to LANE3, res_ from LANE2      |             |
   y=0     +---------------------------------------------------------+-------------+
   x (um)  0  5.2  37.4 45.4        147.3       202.2         304.1               375.6
           ingress pins on the west edge                   egress pins on the east edge

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - Run 2
     - Derivation
   * - LANE
     - 101.952 x 102.060 um
     - Cells after the scan swap (2,796 um²) and the footprints of the twelve register files (3,371 um²) at 62%
       give a core of 9,947 um², square, but no narrower than the macro block (84.5 um). Starting utilization
       61.86%.
   * - SLICER
     - 32.184 x 212.220 um
     - As tall as two LANEs and the middle channel, less the core margins. Cells after the scan swap (3,527 um²)
       and the two memories (369 um²) at 62% over that height give the width. Starting utilization 61.77%.
   * - Die height
     - 250.560 um
     - Two core margins of 1.08 um, two edge channels of 18 um, two LANEs and the middle channel of 8.1 um,
       250.38 um, rounded up to whole rows
   * - Die width
     - 375.624 um, aspect 1.499
     - Core margins, a west margin of 4 um (12 um from run 9 on, see below), the SLICER, its channel of 8 um, two
       LANEs, the centre column and the east column, rounded up to the site grid
   * - Centre column
     - 54.864 um
     - The keep-out of 45 um with a 5 um halo on each side
   * - East column
     - 70.416 um
     - The top's cells after the scan swap (10,823 um²) at 62% over the core height, 70.27 um before rounding
   * - Channels between partitions
     - 7.992 um (SLICER to LANE column), 8.088 um (middle channel)
     - Plain channels, below the specification's 12 um
   * - Edge channels
     - about 18 um each
     - Between the LANEs and the north and south die edges, to be checked against the top's global route

The partitions are placed at fixed points, with their lower left corners on the routing grid of the top so that
their pins fall on the top's tracks:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20

   * - Instance
     - Lower left corner (um)
     - Orientation
   * - ``u_slicer``
     - (5.184, 19.008)
     - R0
   * - ``u_lane0``
     - (45.360, 129.216)
     - R0
   * - ``u_lane1``
     - (202.176, 129.216)
     - R0
   * - ``u_lane2``
     - (45.360, 19.068)
     - MX
   * - ``u_lane3``
     - (202.176, 19.068)
     - MX

Inside a LANE the twelve register files stand in two rows of six along its south edge, which faces the middle
channel in the northern copies. The southern copies are mirrored (MX), so their files face the middle channel too.
The files form three groups, each two files wide and two high. The two files of a row in a group share a pin-access
channel of 10 um, the west one mirrored (MY) with its pins on its east edge and the east one with its pins on its
west edge, so that a pair shares its channel and its address wires. The groups are 2.16 um apart, and the middle
group's channel lies under the clock pin. The plan had put the twelve files side by side in one row of 136 um. At
the synthesized size a LANE is only 102 um wide, so they stand in two rows. The LANE's data pins lie in a band of
30 um at the end next to the die edge, inputs on its west edge and outputs on its east edge, all on M4 so that the
mirrored copies keep them on the top's tracks. Its clock pin is at the middle of the edge that faces the middle
channel, on M5.

The SLICER's queue memory stands in its south-west corner and its context memory in its north-west corner, both
mirrored so that their pins face east into the logic across a channel of at least 10 um. Every beat fans out to
both ends of the column, so the middle of the column is left to the north-south wires, and the ingress pins enter
there, in the middle of its west edge. Their region is 133 um long (8 pins to the micron), about the length of
column that the three ingress entries fill (y 75 to 200 um). The pin placer packs them at 12 to the micron in the
part of it nearest their registers, y 85 to 173 um in run 9, so the input nets run across the column to their
registers. In run 8 the region was 88 um long and centred (y 62 to 150 um), the nets to the entries north of it
ran along the column, and global routing overflowed by 675 tracks at the north end of the pins. The decoded slices for LANE0 and LANE2 leave the
north and south ends of its east edge and cross the 8 um channel, those for LANE1 and LANE3 leave its north and
south edges into the edge channels. The control and status ports face the middle channel from the middle of its
east edge, beside its clock pin on M4.

In the top, soft blockages keep the standard cells out of the channels and out of the centre column, except for a
box of 30 um under the clock root that holds the APB bridge, the registers and the reset synchronizers. The
result path fills the east column. The ingress pins sit on the west edge level with the SLICER's own ingress pins,
the egress pins on the east edge (y from 73 to 178 um in run 2), and the APB, reset and scan pins on the north edge
within 40 um of the centre column, at least four tracks apart.

The west margin between the die edge and the SLICER is the ingress port region. Each of the 1,063 ingress
inputs that reach the SLICER (1,024 data bits, the 37 used descriptor bits, ``ig_valid`` and ``ig_last``) and
``ig_ready`` has a top buffer there, and hold repair pads the ingress paths there, since the port's minimum input
delay of 0 ns counts from the mean clock arrival. Run 8 placed about 1,200 hold cells in the old 4 um margin, about
one a bit. The pins stand 12 to the micron over some 88 um of the edge (y 104 to 192 um in run 9), so each micron
of that band holds about 12 port buffers (0.087 um² each) and 12 hold cells (about 0.08 um² each), 2.0 um² in all,
which needs only 4 um of width at half the row space. The width is set by routing instead. Every ingress net now drops from its M4 or M6
track to its buffer's pins on M1 and climbs again, and with all buffers at the middle of an 8 um margin the first
pass of detailed routing in run 9 left 33,800 violations there. So the margin is 12 um wide, and placement puts
neighbouring buffers at four points across it, a fifth of the way apart, after which that pass left no cluster of
violations in it. One M5 supply pair runs down the margin 4.2 um from the core edge, with a via stack to M8 at
every M8 strap, and the cells farthest from it sit 7 um away on the rails. The die grows by 8 um to 383.6 um. The
reserved descriptor inputs 37 to 63 end at their port pins, because nothing reads them.

The keep-out is 45 x 45 um, at x 152.244 to 197.244 um and y 71.128 to 116.128 um. The die's middle is at y
125.28 um, so the keep-out lies south of it and below the middle channel, clear of the southern LANEs' pin bands.
Obstructions cover it on M1 to M7, and its halo holds no rows. In the power grid of run 2 only M8 and M9 straps
cross it. No bus needs to pass through it, because the southern buses run in the south edge channel and the clock
reaches the southern LANEs from the middle channel.

The partitions route on M1 to M6 and have their supply pins on M6. The top routes on M1 to M7, and over a
partition only on M7, which is vertical. M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

Every level carries groups of spare cells, so that a later change of its logic can be made in the metal and via
layers alone. A group holds one cell of each kind below, all of the RVT flavor. Spares sit idle for the life of
the part, so they take the flavor with less leakage than LVT, and SLVT, which the leakage budget limits, is not
used. The weak xp cells are left out because the flow bars them, and the drives below are checked against the
wires that a change needs.

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 44

   * - Kind
     - Cell
     - Area (um²)
     - Use
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 0.058
     - Inversion, a repeater, or the select inverter of the mux
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 0.073
     - A repeater or a small delay
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 0.087 each
     - Two-input gates
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 0.117 each
     - An enable or a qualifier merged into a gate
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - 0.131
     - With the group's inverter, a 2:1 mux
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 0.365
     - A register, which can join a scan chain
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 0.044
     - Holds every input of the group low

A group takes 1.08 um², in two rows of about 2.2 um when it is added. The kit's library has no multiplexer cell,
so the mux is built from the AO22 and the inverter: the select drives A2 and the inverter, the inverter drives B2,
and the two data inputs go to A1 (taken when the select is 1) and B1. A change that needs both a mux and an
inverter takes the inverter from a neighbouring group. The flop is the scan flop, because every register of the
design is on a scan chain. Its SE and SI are tied low, so it acts as a plain flop, and like every SDFH cell it has
only the inverted output QN. Its clock pin is tied low and it is on no clock tree and no chain. A change that uses
it moves CLK in metal to the nearest leaf net of the clock tree, which is the output of the clock buffer or clock
gate that drives the registers the change extends, and may stitch it into a chain between two flops of that leaf
net, with SE on ``scan_en``.

Every input of a group is on the net of its own tie cell, ``spare_GROUP_low``, and every output is left without a
net. Instances are named ``spare_GROUP_KIND`` (``spare_12_nand2``, ``spare_12_tie``), so that a change file finds
them by pattern, and placement lists each one with its group's place in ``build/LEVEL/spares.txt``. The spares and
their tie nets are under dont_touch, so that no repair resizes, buffers or removes them. The flop is under
dont_touch too. A dont_touch spare flop has been seen to stop the tree builder, but with its clock pin on the tie
net the tree stage ran through at every level. The spares have no timed path, since every input is constant and no
flop has a clock. The sign-off command's structure check finds nothing in them (an open output has no net, and a tied
input is read), so they need no ``[[allow]]`` entry, and an entry that matches no finding fails that check.

The drives follow from the longest net that a change must run from a spare. The pitch below puts a group within
13 um of every logic cell, and from there the net may spread to a few loads beside that cell, so the local net is
taken as 26 um with four loads of 1 fF, 8.5 fF with the platform's signal wire estimate of 0.173 fF/um. The
specification sets no slew limit of its own, and the constraints set none, so the limit is the library's
320 ps. From the slow corner's tables, with an input slew of 80 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Cell (SS, RVT)
     - Slew at 8.5 fF (ps)
     - Delay at 8.5 fF (ps)
     - Wire at 320 ps, four loads (um)
   * - ``INVx2``, ``BUFx2``
     - 76, 66
     - 59, 71
     - 235, 234
   * - ``NAND2x1``, ``NOR2x1``
     - 138, 132
     - 93, 86
     - 103, 107
   * - ``AOI21x1``, ``OAI21x1``
     - 136, 137
     - 89, 89
     - 106, 105
   * - ``AO22x1``
     - 127
     - 105
     - 105
   * - ``SDFHx1`` (clock to QN)
     - 134
     - 153
     - 104

Every x1 cell drives four times the local net within the limit, so no larger drive is needed. The inverter and
buffer are x2, because they also serve as repeaters on a net that a change lengthens, up to about 230 um.

The groups stand on a grid. The farthest that a logic cell may lie from the middle of a group, by Manhattan
distance, is 13 um, which keeps every level within a budget of 1 to 2% of its other standard cells (see the table
below). On a square grid of pitch p every point of a square is within p/2 + p/2 = p of its middle, so the pitch is
13 um (``SPARE_PITCH``). Placement (``flow/spares.tcl``) cuts each core into equal squares no larger
than the pitch and puts a group in the middle of each. A middle on a macro or its halo, on a blockage (the
keep-out, and at the top the channels and the ingress port region, which the floorplan keeps for routing and port
buffers), in the SRAM pin channel of 10 um in front of a macro's pin edge, or off the rows moves to the nearest free
place within half a pitch. It is dropped where there is none, or where another group already stands within half a
pitch. One more group goes to the centroid of each part of the control logic, found by its registers' names
(``SPARE_CONTROL``), or to the free place nearest to it:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Control logic
   * - Top
     - APB bridge (``u_apb_bridge``), registers (``u_registers``), result read-out (the result buffer's selects
       and the capture's issue and stage registers), egress packer (``u_egress`` valid, position and beat flags)
   * - SLICER
     - Parse (``u_parse``), issue window (``u_issue`` packet entries and progress), time-slicer (``u_issue``
       history, issue, credit and queue registers)
   * - LANE
     - Row control (``stage1_row`` to ``stage7_row``), forwarding (``stage2_forward``, ``stage3_select_forward``),
       write enables (the staging write, read selects and stage 7 valid and last)

Where the centroid lies deeper than three pitches inside a partition, as the read-out's does in the top, the group
goes beside the part's register nearest to the centroid. At the top, the first change expected is a fix of the APB bridge (ARETE-RALU interface document, section Abandoned
transfers), so groups also stand at half the pitch over the box that the bridge's cells take after global
placement. Last, while a logic cell outside the blockages and pin channels lies farther than nine tenths of the
pitch from every group, a group is added within that reach of the farthest such cell, where it reaches most of the
others. The groups go in after the scan chains are stitched and the design is placed globally, before repair, and
the detailed placement that follows legalizes them. Legalization moved some groups in the top and the SLICER by a
few microns, more than the last tenth of the pitch, so once the placement is legal, a cell that lies farther than the pitch from every group gets
a group in the same way, and the rows are legalized again.

Whole groups stay out of the SRAM pin channels. The LANE's register file pins are sensitive to any change of
placement: of the trial placements with spares in run 12, two ended with three router markers at a register file
pin, one with groups in the channels and one without, and a group at the forwarding centroid in the middle channel
took all three of the router's retries. With all groups kept out, the cells in the LANE's channels lay up to
51 um from a group. The channels are therefore covered in the same way by small groups of a tie cell, ``inv``,
``buf``, ``nand2`` and ``nor2`` (0.35 um², ``SPARE_CHANNEL_KINDS``), which keep 4 um clear of the pin edge that the
channel faces (``SPARE_CHANNEL_CLEARANCE``). The LANE's channels are 10 um wide with pins on both sides, so its
small groups stand in the middle 2 um. The channels' ends and the 1.8 um between the pin rows of two stacked
register files alone would leave cells up to about 21 um from a group. On a build at 952 ps the LANE took 15 small
groups, the SLICER 2, and both routed with no router marker and no wiring fault. The placement report
(``reports/place_spares.txt``) gives the farthest logic cell from a group outside the channels, inside them and
over all (``farthest_cell_um``).

Spares are not counted in the starting utilization, which is measured at the floorplan before they exist and
still holds the 62% target, and the outlines do not change. The flow reports their count and area apart from the
logic (``spare_cells``, ``spare_area_um2`` and ``spare_pct`` in the stage figures), and the floorplan and layout
checks hold each level to whole groups and the small ones in the channels, tied inputs, open outputs, a share of 1
to 2% of the other standard cells and the reach above, inside the channels too. The groups of run 13, the release run of release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 14 16 18

   * - Level
     - Groups (grid, control, bridge, cover)
     - Cells
     - Area (um²)
     - Share of the other cells, routed
     - Farthest logic cell, pin channels (um)
   * - LANE
     - 47 (34, 3, 0, 10)
     - 423
     - 50.7
     - 1.64% of 3,095 um²
     - 11.7, 50.7
   * - SLICER
     - 53 (47, 3, 0, 3)
     - 477
     - 57.2
     - 1.39% of 4,111 um²
     - 12.3, 16.0
   * - Top
     - 192 (135, 4, 5, 48)
     - 1,728
     - 207.2
     - 1.54% of 13,415 um²
     - 12.6, none

Clock distribution
------------------

One clock tree in the top drives every partition's clock port and the top's own flops. Its root is the ``clk``
pin at the middle of the north edge, where the switch's spine delivers the clock. A trunk runs down the centre
column to the middle channel and branches west and east along it to the four LANE clock ports, the SLICER's port
on its east edge and the taps of the east column. The keep-out lies in the straight path from the root to the
southern LANE pair. The southern pair is mirrored for that reason, so that its clock ports face the middle
channel and no branch crosses or skirts the keep-out.

The ``clk`` pin is on M5 at the middle of the die's north edge (x = 187.8 um on the die of run 2), inside the
centre column, so the trunk runs straight down from it. The clock ports are on the edges that face the middle channel: the
LANEs' at the middle of their south (R0) or north (MX) edges, at x = 96.348 um and 253.164 um and y = 129.216 um
and 121.128 um, and the SLICER's at the middle of its east edge, at (37.368, 125.148) um. Measured along the
axes, the LANE ports are about 200 to 220 um from the root and the SLICER's port about 275 um.

Every cell of every clock tree, the clock gates included, is of one threshold flavor (LVT). In run 4 the tree mixed
LVT clock gates with RVT buffers, and because the two flavors slow down by different factors between the fast and
the slow corner, a branch could be early at one corner and late at the other relative to the mean arrival that the
port budgets count from. The SLICER's ingress registers were 40 ps early at the slow corner and late at the fast
one, which cost setup and added hold buffers on the same paths. Each partition's internal insertion, which the top
budgets against, is measured from the first cell behind its clock port, so that the driving cell that the
partition's own constraints place on that port is not counted twice.

The partitions reach different internal insertion. A LANE's tree drives its flops and, through the clock gates of
the SRAM wrappers, 24 macro clock pins. The SLICER's tree spreads its flops over a tall, narrow outline and drives
only three macro clock pins. Equal port latencies would therefore leave the SLICER's flops ahead of the LANEs', and
the top's own flops could not repair a spread between partitions. So every flop of the hierarchy aims at one
arrival target, and each partition instance's port latency is budgeted as the target less that instance's mean
internal insertion. The top then delivers a different latency to the SLICER than to the LANEs, and its own flops
aim at the target directly. This is the static compensation described in Serial Command Link Distribution Card for
the ADF system, section 2.1 (one static delay per destination brings every channel into one window) and section 9
(an independent clock delay for each port). Section 7 of the same document shows the cost of a destination's own
distribution delay, which must be known and allowed for at the sender. ADF-2 Production Readiness Review, section
SCLD Timing and Control, describes the same arrangement seen from the receiving cards.

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Segment (slow corner)
     - Budget
     - Kind
   * - Root to every flop (the arrival target)
     - 480 ps, each flop within 50 ps of it
     - plan budget
   * - Root to a partition clock port
     - 480 ps less the instance's mean internal insertion
     - per instance
   * - Partition port to its flops
     - at most 300 ps
     - plan budget
   * - LANE port to its SRAM clock pins
     - from 60 ps before the LANE flops' mean to that mean
     - plan budget
   * - SLICER port to its SRAM clock pins
     - from 40 ps before the SLICER flops' mean to that mean
     - plan budget
   * - Root to any flop or macro pin
     - at most 530 ps (budget), 646 ps (target)
     - target from the requirements
   * - Skew over every flop and macro pin of the hierarchy
     - at most 100 ps (budget), 120 ps (target)
     - target from the requirements

The budgets follow from the target. A spread of 50 ps on either side of 480 ps gives a latest arrival of 530 ps,
which leaves 116 ps below the insertion target of 646 ps for derates and extraction, and a spread of 100 ps
against the skew target of 120 ps. The target cannot be much lower, because the farthest port (the SLICER's,
263 um from the root) must still be reached, and its flops after the partition's own insertion of up to 300 ps.

The SRAM clock pin window comes from the accumulate loop, which reads and writes the accumulator SRAMs every
cycle. A macro clock that arrives early gives its read data more time to reach the operand registers and adds hold
margin at the macro's inputs, but takes the same time from the setup of its address and write data. A late macro
clock costs both the read path and hold, and hold buffers on some of the 210 pins of every macro would crowd its
pin-access channel. So the window lies on the early side, and 60 ps is the most that the write setup is planned
to give. Note that a flop 50 ps late and a macro pin 60 ps early would be 110 ps apart, above the 100 ps skew
budget. The skew budget governs. A LANE whose macro pins arrive the full 60 ps early must therefore keep its flops
within 40 ps above the target. Both budgets lie within the 120 ps target.

The SLICER's queue and context SRAMs are outside the accumulate loop, and an early clock buys them little, so
their window is 40 ps and their clock pins aim at 25 ps before the SLICER flops' mean. With the LANE's 60 ps window
the queue's write clock arrived at 399.6 ps in run 8, the earliest pin of the hierarchy and 80 ps before the target.

The latency table (``make latency-table``, written to ``build/timing/latency_table.rst``) reports, for every
partition instance, the budgeted port latency, the extracted insertion at flops and at macro pins at the slow and
fast corners, and the worst hold slack across the boundary, and checks insertion and skew over the whole hierarchy
against 646 ps and 120 ps. Skew there is the spread of the arrivals midway between early and late. Figures that
touch an SRAM clock pin rest on the typical-only SRAM views and are estimates. The table of the last run is in the
run records.

``apb_clk`` has its own small tree in the centre column, and it has no latency budget toward ``clk`` because
every path between the two clocks passes a synchronizer.

Timing budgets
--------------

Every partition port is registered inside the partition, and each boundary path runs from a register in one level
to a register in another. The period of 952 ps is shared out as follows. Each partition keeps 25% (238 ps) for its
own part of the path, between its port and its port register. Its constraints therefore set input and output
delays of 75% of the period (714 ps), counted from the mean clock arrival at its port registers. The remaining 50%
(476 ps) is for the top's route between the partitions and for the clock mismatch between the two instances. With
every flop aimed at one target, that mismatch is bounded by the skew budget, and the top's route keeps the rest.
At the 1.15 GHz speed grade the same shares apply to 869 ps (see Speed grade 1.15 GHz, Budgets).

The top's own ports follow the requirements.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Ports
     - Clock
     - Delay
     - Left inside the block
   * - ``ig_*`` inputs, ``ig_ready``
     - ``clk``
     - 430 ps
     - 522 ps less uncertainty, to or from the SLICER's ingress registers
   * - ``eg_*`` outputs, ``eg_ready``
     - ``clk``
     - 475 ps
     - 477 ps less uncertainty, to or from the top's egress registers
   * - ``apb_p*``
     - ``apb_clk``
     - 2.0 ns
     - 3.0 ns less uncertainty

The top's port delays count from the mean clock arrival at the top's port registers, not from the root. For the
``ig_`` ports these registers are the SLICER's ingress registers, for ``eg_`` the top's egress registers, and for
APB the bridge's ``apb_clk`` registers. Counting from the root would charge the 480 ps insertion to the port path
and leave no time at all. The reference is therefore stated in the constraints and checked at sign-off.
``ig_ready`` and ``eg_valid`` are the only ports with logic after their registers, the gates that force them low
from the cycle ``rst_n`` falls, and they are timed as outputs like the others.

The top is finally timed flat, with extracted parasitics of every level, and the budgets above are checked once
more on the assembled design.

Timing ECO and late changes
---------------------------

The last layout stage of every level is a timing ECO on the routed and filled database (``flow/eco.tcl``). The
route stage's own repair times the wires with the router's extraction, which reads them 8.0% (LANE), 8.6% (SLICER)
and 10.2% (top) heavier in total capacitance than the sign-off command's extraction of the same layout (run 11's
final layouts). The ECO stage therefore writes the routed layout as DEF and extracts it with OpenROAD's extractor,
the kit's rules (first and only model) and the via resistances of the kit's RC settings (``flow/extract_rc.tcl``).
On run 11's layouts, and again in the release run of release 1.1 (run 13), that extraction equals the sign-off
command's in total capacitance and resistance at every level (0.00%). The stage reads it at both corners before the constraints, so that the port budgets pick their
reference register on extracted wires. It times both modes in one session, the functional constraints and the
shift constraints (``ECO_SDC_FILES``) each at both corners, so that every repair and every check below sees all
four. ``make check-extraction`` compares the final SPEF of each level with the
sign-off command's and fails above 1% of total capacitance.

A round of the stage removes the fill, repairs setup and then hold without moving any cell, puts back every cell
that the repair moved, locks all cells that it did not add or resize, legalizes the rest, destroys the wires of
every net whose pins changed, routes those nets again within an incremental session and refills the rows. It then
extracts again and times the round. The stage stops once both modes meet the margins below at both corners, after at most
``ECO_ROUNDS`` rounds (3). Where it ends short, it fails, unless ``signoff/pending`` lists the miss under
``eco_margin_LEVEL``. Where the ECO changes a level's layout, the level's sign-off configurations hold a
``[frozen]`` table against the route stage's database, so that the sign-off command shows that the ECO only resized
cells and added buffers. A level that meets the margins as routed has no table, because its ECO stage leaves the
route stage's database as it is, and the command refuses a start that is the final layout itself. Both grades'
configurations of a level carry the same table.

Margins
~~~~~~~

The margins cover the differences between the ECO's timing and the sign-off command's timing of the same layout.
With the same extraction, three differences are left.

- Hold between the registers of one level is the same inside the flat hierarchy as in the level alone. In flat
  timing of run 11's layouts with this extraction, the worst hold path between registers of each level differs from
  that level's own figure by at most 0.05 ps at FF and SS (LANE 10.0 against 9.97 ps at FF, SLICER 4.3 against 4.29
  ps, top 8.6 against 8.61 ps). Paths that cross a partition boundary have 12.8 ps or more at FF in flat timing,
  where the partition alone reads its port paths against the budgets.
- The ECO holds both corners in one session, and the sign-off command one corner a session. The port budgets then
  count from another reference register. On the SLICER's worst port path of run 10 this moved the slack by 0.09 ps
  (``runs/runs.rst``, Run 10, the SLICER's hold margin at FF).
- The reference register is picked again in every session, on whatever wires that session reads. Between the route
  stage's session, on placement estimates, and the final stage's, on extracted wires, it moved the SLICER's worst
  port path by 1.7 ps in run 10.

The hold margin is 2 ps (``ECO_HOLD_MARGIN``). It covers the last term, which is the largest difference seen
between two sessions that read the same layout, with the first two on top. In the release run of release 1.1
(run 13) the second term was larger than on the path of run 10: the LANE read 0.9 ps less hold at FF at sign-off
than in the ECO's session, on a port path. The top read 3.0 ps less, on a port path of the shift mode, which the
ECO did not time then. Both stayed above 2 ps at sign-off. From release 1.2 the ECO holds the shift mode to the same margins.
The setup margin is 2 ps too
(``ECO_SETUP_MARGIN``), for the same terms. The earlier stages keep their own, larger setup margins (10 ps, 20 ps at
the SLICER), since they repair on estimates. The sign-off target of the release is hold of at least 2 ps at FF at
every level.

Late changes
~~~~~~~~~~~~

A later change on a released level runs the same script with a change file. ``make eco-LEVEL ECO_CHANGE=FILE
ECO_KIND=metal`` runs it on the level's ``final.odb``, which stays as it was, and writes the new database, netlist,
SPEF, GDS and, for a partition, the timing and abstract views into ``build/eco/NAME/LEVEL``. A change file names every object by query and uses these commands.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Change
   * - ``eco_resize INSTANCES MASTER``
     - Gives the instances another cell with the same pins.
   * - ``eco_swap_pins INSTANCE PIN PIN``
     - Swaps the nets of two like pins.
   * - ``eco_insert_buffer NET MASTER ...``
     - Buffers a net, with the options of ``insert_buffer``.
   * - ``eco_spare MASTER NEAR``
     - Returns the name of the free spare of that cell nearest to an instance or a point.
   * - ``eco_connect INSTANCE/PIN NET``
     - Connects a pin, of a spare for instance, to a net, taking it off its tie.
   * - ``eco_net NAME``
     - Creates a net, such as the output of a spare.
   * - ``eco_disconnect INSTANCE/PIN``
     - Leaves a pin open.

A metal-only ECO (``ECO_KIND=metal``) keeps the fill and every cell in place. It stops with an error if the change
adds, removes, resizes or moves any cell, so that only spare cells and pin swaps can carry it, and the base layers
stay as they are. Each mask that the change touches is a new mask, so the metal-only kind also keeps every wire
that it can:

- It keeps the wires of a net that only gained pins and lets the router join the new pins to them. Only nets that
  lost a pin, and new nets, are routed from scratch.
- It routes globally up to ``ECO_TOP_LAYER`` (M4 for the APB fix of release 1.1.1), so that the changed nets take
  M1 to M4 and their vias. The detailed router keeps its full layer range, because the partitions' pins need the
  upper layers for access. A detailed route capped at M3 stopped with no access point on 4,879 of them
  (``runs/runs.rst``, Run 14, trial 3).
- After routing it compares the wiring of every net with the start (``flow/eco_wiring.py``). It fails where a net
  whose pins it did not touch, or any wire above ``ECO_TOP_LAYER``, changed. The change's sign-off configuration
  then holds the layers above in its ``[frozen]`` table.
- It reports the driver, loads and worst slew of every net that it touched at both corners
  (``reports/eco_net_slews.tsv``), so that a spare's drive is judged on the net's real load.

Choose join points on nets that are wired on ``ECO_TOP_LAYER`` and below in the released layout. A timing ECO
(``ECO_KIND=timing``) may add, resize and place cells, and repairs hold and setup to the margins above. A change
that alters function also needs its RTL and bench changes as patches on a copy of the sources, a synthesis of the
patched RTL, its own sign-off configuration with a ``[frozen]`` table against the released layout, and a proof that
its routed netlist equals the patched RTL. The APB bridge fix of release 1.1.1 was such a change. Its folder
``eco/apb_abandoned`` and the make rules for these steps are at commit 1a0f5ed, and from release 1.2 on the fix is
in the RTL.

``make eco-spare-link-LEVEL`` runs the metal-only kind on any routed level with a change that joins the inverter
and the buffer of one spare group by a new net, up to M4. It alters no function, and it shows on each new layout
that the metal-only kind routes a change within its layers and leaves the wiring of every other net as it was.

Power grid and IR drop
----------------------

The static drop limit of 2.5% per rail is shared between the levels, because the drop in the top and the drop
inside a partition add along the same path from bump to cell. Each partition may use 0.5% from its M6 supply pins
to its cells, and the top 2.0% from the bumps to the partitions' pins and to its own cells. The drop is judged at
the typical corner's 0.7 V, where 2.0% is 14 mV.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Layer
     - Partitions
     - Top
   * - M1, M2
     - rails, 0.018 um, on every row
     - rails, 0.018 um, on every row
   * - M5
     - straps 0.12 um wide, pitch 4.32 um, running on over the register files
     - straps 0.12 um wide, pitch 8.64 um, ending at the core, one pair in the west margin
   * - M6
     - straps 0.288 um wide, pitch 4.32 um, which are the supply pins
     - none, because M6 would touch the partitions' signal pins and carries buses in the edge channels
   * - M7
     - not used
     - straps 0.544 um wide, pitch 5.76 um, ending at the core, which reach the partitions' M6 supply pins through
       vias where they cross them
   * - M8
     - not used
     - straps 1.8 um wide, 1.0 um apart, pitch 5.6 um, reached from M5 through stacked vias and from M7
   * - M9
     - not used
     - three straps of 1.6 um under each bump column, 6.4 um apart

The top is fed from VDD and VSS bumps with 16 um pads, each rail on a 40 um grid and VSS half a pitch off VDD in
both directions. VDD bumps sit at x = 20 + 40i um and y = 20 + 40j um, VSS bumps at x = 40 + 40i um and y = 40 +
40j um, 54 of each. Each bump feeds its three M9 straps at three points each, nine points under the pad. The
sign-off analysis is fed at exactly these 486 points of each rail, which ``signoff/ralu_top.bumps.toml`` lists and
``make check-bumps`` compares with the grid as built. The memories join the straps above them through their supply
bars on M4.

Every SRAM is charged at 1.5 mW, on top of its Liberty clock power. The activity comes from the sustained workload
run. The top's analysis charges each partition instance with its own run's workload power, its SRAMs included. In
run 8 a LANE drew 44.1 mW (63 mA at 0.7 V), the SLICER 13.6 mW (19.4 mA) and the top's own cells 15.6 mW
(22.3 mA), 294 mA in all on each rail, about 5.4 mA a bump.

The widths follow from the LANEs, which draw 63 mA each over about 10,400 um², or 6.1 uA/um². That current
enters a LANE's M6 pins from the M7 straps that cross them and reaches the M7 straps from the M8 straps above. M8
carries it sideways to the M9 straps under the bump columns, which stand 40 um apart per rail, so M8 dominates the
top's share of the drop. An M8 strap of width w every p um carries 6.1 p uA per um of its length over a span of
up to 27 um between the outer M9 straps of two columns, and drops 6.1 p x 27² / 8 x 0.401 / w uV at mid-span (M8
at 0.401 ohm a square). With the first grid (1.6 um every 10 um) that is 1.4 mV. Halving the pitch and widening
the strap to 1.8 um, the widest that still needs only one cut row and keeps the 1.0 um spacing that wires over
1 um wide need, cuts it to 0.6 mV and doubles the via stacks into every LANE. M7 is at the kit's widest legal
strap width of 0.544 um (its width table stops there, and M7.W.2 caps it at 0.64 um). Its pitch of 5.76 um is two
thirds of the M5 pitch, so that no M7 strap lies over an M5 strap. pdngen leaves out the via stack from M5 to M8
under an M7 strap without a warning, and the power grid stage now fails on any M5 strap without one. Over a LANE,
each M7 strap is fed every 5.6 um by M8, so its own drop stays below 0.2 mV. The via stacks from M5 to M8 hold
seven rows of cuts, so that their M6 pads stay within M6's maximum width of 0.64 um across its direction and their
V6 and V7 arrays have the same rows.

The hand estimate leaves out how the analysis spreads a partition's current over its pins, so the figures of the
grid come from the sign-off runs. Run 8's grid (M7 0.8 um every 7.2 um, M8 1.6 um every 10 um) broke M7.W.2 and
read 8.47% on VSS, at ingress hold buffers in the old 4 um west margin, whose VSS strap had no via stack to M8. The
grid above was chosen from drop estimates of the power grid stage of run 9 with every partition charged at its
run 8 power (``make grid-drop``). M8 at 1.8 um every 5.6 um took the worst drop from 1.95% to about 1%, and feeding
at the bump points instead of the whole M9 straps added 0.2 to 0.4 points, to 1.19% on VDD and 1.34% on VSS. The
stacks of seven rows add 0.2 points on VSS (1.54%). The sign-off analysis of run 9, with the partitions charged at
their own runs' power, read 1.54% (10.8 mV) with the taller stacks. The sign-off figures of each run are in the run
records.

Speed grade 1.15 GHz
--------------------

From release 1.2 the block has a second speed grade, in which the core runs at 1.15 GHz, a period of 0.869 ns at
SS, 0.63 V and 100 C. Every other target is the same in both grades.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - Both grades
   * - Uncertainty and derates
     - 30 ps for setup and 8 ps for hold, 5% OCV, and 10% on the SRAMs, whose views are typical only
   * - Other clocks
     - ``apb_clk`` at 5 ns, scan shift at 10 ns
   * - Top port delays
     - ingress 430 ps, egress 475 ps, APB 2.0 ns
   * - Clock tree
     - insertion of at most 646 ps, skew of at most 120 ps
   * - Cells
     - hold buffers under 7% of cell area, SLVT at most 25% of each level's cells
   * - Floorplan
     - 62% starting utilization in each partition, plain channels of at most 12 um
   * - Static IR drop
     - 2.5% per rail, shared as 0.5% in each partition and 2.0% in the top
   * - Scan
     - chains of at most 2,500 flops, each within one level
   * - Bench
     - 32 elements per cycle, at least seven eighths of peak sustained, a same-row reissue within 6 cycles and at
       most one bubble cycle per format change

One layout is built at every level, and it is closed at 0.869 ns. The same GDS is signed off under both grades,
by ``signoff/NAME.toml`` at 0.952 ns and by ``signoff/NAME_1150.toml`` at 0.869 ns, where NAME is ``ralu_lane``,
``ralu_slicer`` or ``ralu_top``. Each grade configuration includes its own locked limits
(``signoff/NAME_1150.limits.toml``) and names its own design file (``designs/NAME_1150.json``, with ``clk`` at
0.869 ns), because the bench and the power check run the workload at the design file's period. The top's grade
configuration takes each partition's power and verdict from that partition's grade run. Both configurations of a
level judge the same ``route.def`` and ``final.def``, so they carry the same ``[frozen]`` table, set from what the
timing ECO did to that layout.

The constraints of both grades are one set of files, and the core period is their only difference. They read it
in picoseconds from ``CORE_PERIOD_PS``, which is 869 in the grade's configurations and in the layout stages. If
you leave it unset, the constraints take 952. Synthesis keeps 952 (``SYNTH_CORE_PERIOD_PS``), so that its netlist
fits the 62% start in the outlines of release 1.1. A netlist synthesized at 0.869 ns has more cell area, and the
SLICER's outline has almost no room left under its die-area goal. The outlines, the floorplan, macro and pin
placement and the structure of the clock tree are therefore those of release 1.1, and the die-area goals stand in
both grades' limits.

Budgets
~~~~~~~

The budgets follow from the period with the shares of Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Budget
     - Release 1.1 (0.952 ns)
     - Grade (0.869 ns)
   * - Partition's own share of a boundary path (25%)
     - 238 ps
     - 217 ps
   * - Top's route and instance clock mismatch (50%)
     - 476 ps
     - 435 ps
   * - Ingress, port to the SLICER's registers, less uncertainty
     - 492 ps
     - 409 ps
   * - Egress, top's registers to the port, less uncertainty
     - 447 ps
     - 364 ps
   * - Static drop of the SLICER, LANE and top
     - 0.47%, 0.37%, 1.54%
     - at most 0.52%, 0.41%, 1.69%

A partition keeps a quarter of 869 ps, 217 ps, for its own part of a boundary path, and its constraints set input
and output delays of 652 ps (75%) from the mean clock arrival at its port registers. The top keeps the other half,
435 ps, for its route between the partitions and the clock mismatch between the two instances. An ingress path has
869 - 430 - 30 = 409 ps from the port to the SLICER's ingress registers, and an egress path 869 - 475 - 30 =
364 ps from the top's egress registers to the port. The drop of each level is scaled from release 1.1 by the
frequency ratio of 1.096. That is an upper bound, because the SRAMs' 1.5 mW is fixed and only the power of the
cells rises with the clock.

Closing the period
~~~~~~~~~~~~~~~~~~

The 83 ps between the two periods are closed after the floorplan, where repair does not count in the starting
utilization. The levers are taken in this order:

1. Threshold voltage. An SLVT cell goes on a path that misses setup, on the same footprint as its LVT twin.
   Synthesis maps to LVT and RVT only, and the layout stages add the SLVT libraries, in which setup repair may swap
   a logic cell or a flop for its SLVT twin. SLVT buffers, delay cells and clock gates are barred, so hold repair,
   slew repair and the clock tree never use SLVT, and the spare cells stay RVT. At the top only, setup repair may
   also take SLVT buffers (``SETUP_SLVT_CELLS``), since its port paths are chains of buffers. The partitions keep
   them barred: on their port paths SLVT buffers shortened the hold side at FF, and the SLICER's ECO then ended
   1.2 ps short of its hold margin in run 15. The layout check counts the SLVT share of each level, and of the
   chip, against 25%, without fill, decaps and taps, and fails where a hold cell, a spare or a clock cell is SLVT.
2. Sizing, buffering and placement, judged on the paths at placement. Setup repair rebuilds no cones of logic in
   the LANE, whose equivalence check of the routed netlist then had no answer after 30 minutes (run 15), and no
   level copies its clock gates, which kept the top's check from an answer in 46 minutes. The SLICER's and the
   top's setup repair do rebuild logic (``SETUP_REBUILD_LOGIC``), and their checks end in 35 s and 9 s (run 16).
   Without it more of the SLICER's ingress paths needed hold buffers, 7.57% of its cell area against 6.68% with
   it, and the top's paths from ``eg_ready`` were about 20 ps longer.
3. Useful skew, within the insertion and skew targets, where the register at the other end of a failing path has
   slack to spare. The SRAM paths have about 600 ps of slack at 0.869 ns and give little. At the top, ``eg_ready``
   arrives 475 ps after the reference register's clock in both grades and reaches the egress stage enables through
   the egress clock gates, which sit above subtrees of their own and so are clocked about 110 ps before their
   registers. ``CTS_USEFUL_SKEW`` names the groups of clock pins that may move later (the row, prepared, quarter,
   beat and output gates, ``row_valid`` and the result buffer's read select) and the largest shift of each. After
   the tree is built and slew and load are repaired, the clock tree stage reads the setup slack at SS of the paths
   that end at each group and of those that start from it, and the hold slack of both at every corner. It moves
   each group later in steps of 5 ps while that helps the worse of its two sides, and takes along the groups that
   the shift would leave short of setup or hold. Three limits stop a group: the skew over every flop and SRAM clock
   pin of the hierarchy within 110 ps (the target of 120 ps less half a delay cell and the gap between the
   estimate and the latency table), every port register within 5% of the period of the mean less 10 ps, and 5 ps
   of hold on every functional path. The stage then puts delay cells in front of the chosen pins, reads the
   constraints again, so that the port budgets' reference register is chosen among the moved clocks, and writes
   what it read and chose to ``cts_useful_skew.txt``. It fails when the cells put the skew past 120 ps or a port
   register past 5% of the period. Release 1.2 used fixed shifts read from run 16's paths, which a changed netlist
   would need read again. On release 1.3's layout the stage chose 45 ps for the row, prepared, quarter
   and beat gates, bound by the hierarchy's skew, 35 ps for the output gate, bound by the registers that drive
   ``eg_data``, 10 ps for ``row_valid``, bound by its hold from ``eg_ready``, and 30 ps for the read select, where
   its two sides balance (run 18).
4. RTL retiming inside the existing pipeline. Logic may move between stages, but the number of stages, the cycle
   in which each port is driven and sampled, the accumulate loop (read at C+2, write at C+8, forwarding at a
   reissue distance of 6) and the depth of the result path stay as they are. A retiming goes into the design
   review with the path that called for it.

Port paths
~~~~~~~~~~

At 0.869 ns the port paths of a partition, into the SLICER's ingress entries and the LANE's staging registers,
leave 26 to 60 ps between setup at SS and hold at FF. In run 15 the SLICER's 3,186 ingress endpoints, timed on the
route database with the ECO's extraction, had a window of 26.1 ps at the least, 32.6 ps at the 5th percentile and
45.5 ps at the median. Delay added for hold at FF is paid again at SS, and a delay cell costs about three times at
SS what it gives at FF, a buffer about twice. The layout is set up for that window at every level:

- Hold repair takes buffers alone at every level (``HOLD_DELAY_CELLS`` is ``none``).
- The partitions' trees are built with a skew bound of 15 ps (``CTS_MAX_SKEW``). The flops of several ingress
  entries share a port's input buffer, and a late flop of one entry needs hold delay that an early flop of another
  then misses setup by.
- The route stage repairs hold to 6 ps (``ROUTED_HOLD_MARGIN``), because hold at FF reads about 3.5 ps better in
  the router's extraction than in the ECO's, which matches the sign-off command's.
- The kept port buffers are locked in place from the clock tree stage on. At the top, the repairs after the tree
  pushed them 40 um along the port region west of the SLICER in run 15, and global routing overflowed there by
  7,300 tracks. With the buffers locked the overflow was 294.

IR drop
~~~~~~~

In the release run of release 1.2 (run 16) the drop read 0.430% in the LANE, 0.477% in the SLICER and 1.596% at
the top at 0.869 ns (0.393%, 0.475% and 1.541% at 0.952 ns), each within its share, so the grid is release 1.1's.
The LANE's figure lies above the scaled estimate of the table above, which held only for release 1.1's cells: the
new layout's SLVT cells and hold buffers draw more. The SLICER's worst point is at the context SRAM, whose 1.5 mW
does not change with the clock. The figures rest on the estimated SRAM power and are estimates.

Power recovery (release 1.3)
----------------------------

The switch's power budget is set for eight RALU instances, and release 1.2 drew more than release 1.1. Release
1.3 keeps the function, both speed grades, the outline and every other target of release 1.2, and cuts the power of
the sustained workload by at least 10% of the part that the design controls. Each SRAM's fixed charge of 1.5 mW
(18 mW in a LANE, 3 mW in the SLICER, 75 mW over the block) is left out of that 10%. The figure is the sign-off
command's ``power_mw``: the final netlist with its extracted parasitics at the typical corner, on the whole
``+test=workload`` run at the design file's period, and at the top with each partition's own run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Release 1.2, 0.952 ns
     - Goal, 0.952 ns
     - Release 1.2, 0.869 ns
     - Goal, 0.869 ns
   * - ``ralu_lane``
     - 44.26 mW
     - at most 41.6 mW
     - 45.84 mW
     - at most 43.0 mW
   * - ``ralu_slicer``
     - 13.87 mW
     - at most 12.7 mW
     - 14.71 mW
     - at most 13.5 mW
   * - ``ralu_top`` with its partitions
     - 207.57 mW
     - at most 194.3 mW
     - 215.80 mW
     - at most 201.7 mW

The breakdown of release 1.2's layout (run 17) set the levers. In a LANE the SRAM accesses drew 19.29 mW and the
standard cells 5.32 mW at 0.952 ns, so the LANE's goal of 2.66 mW less cannot come from the cells alone. In the
SLICER the flops drew 4.86 mW, nearly all of it at their clock pins, and 1,280 of them hold the 64 jobs' state and
were clocked in every cycle. The top's own cells drew 16.64 mW beside its partitions.

Accumulator writes
~~~~~~~~~~~~~~~~~~

A row's last update is not written back to the accumulator (section Jobs, chunks and windows). Each SRAM port
draws 1.345 pJ on each clock edge, 2.69 pJ for each enabled cycle, and an update of one LANE writes the four macros
of one half. The saving therefore depends only on the kind of row:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Kind of update
     - SRAM accesses in a LANE, release 1.2
     - Release 1.3
     - Saving in a LANE
   * - First, not last
     - 4 staging writes, 4 staging reads, 4 accumulator writes
     - the same
     - none
   * - Later, neither first nor last
     - as above, and 4 accumulator reads
     - the same
     - none
   * - Last, not first
     - 4 staging writes, 4 staging reads, 4 accumulator reads, 4 accumulator writes
     - no accumulator write
     - 10.76 pJ (25%)
   * - First and last (a contributor count of 1)
     - 4 staging writes, 4 staging reads, 4 accumulator writes
     - no accumulator write
     - 10.76 pJ (33%)

A row of the block spans the four LANEs, so each finished row saves 43.0 pJ. In the workload 760 of a LANE's 968
updates are last ones, which gives 4.71 mW less in each LANE at 0.952 ns. A workload with more contributions per
chunk saves less, and one with a contributor count of 1 saves the most.

Clock gates of the SLICER
~~~~~~~~~~~~~~~~~~~~~~~~~

Each job's state flops have a clock gate of their own, opened by a commit to that job or by the core reset, so
that they hold still between their job's packets. Each ingress entry's beat is split into 32 groups of 32 bits,
each with its own gate, in place of one gate for the entry. The gates then drive their flops directly. With one
gate an entry, the entry's 1,062 flops sat three buffer levels below it, and with the job gates alone the hold
repair of the ingress ports took 7.67% of the cell area. The tree builder does not copy the SLICER's gates, since
each drives at most 32 flops apart from the decoded-row gate, and copies only add clock-pin power.

With these gates and without the job flops' load-enable muxes, the SLICER's cells fill 62% of a core 0.648 um
narrower than in release 1.2. The block keeps release 1.2's outline of 383.616 x 250.56 um, which chip integration
places: the top's die width is set (``DIE_WIDTH``), and its west margin grows from 12.0 to 12.648 um. The LANEs and
the centre and east columns stand where they stood, and the SLICER's channel to the LANEs is 7.78 um once the
partition snaps to the routing grid.

Levers not taken
~~~~~~~~~~~~~~~~

Leakage at the typical corner is negligible (the LANE's standard cells leak 0.022 mW), so a higher threshold is not
a power lever. The top's clock gates change only through the RTL and its wrappers and are never copied in the flow,
because the equivalence check gave no answer on copied gates in release 1.2, and the egress gates keep their place
in the tree.

Result
~~~~~~

In the release run of release 1.3 (run 19) the workload drew 39.55 / 40.83 mW in a LANE, 11.90 / 12.56 mW in the
SLICER and 186.43 / 193.29 mW over the block with its partitions, at 0.952 / 0.869 ns. Less the SRAMs' fixed
charges, that is 18.0% below release 1.2 in a LANE at both periods, 18.1% and 18.4% in the SLICER and 15.9% and
16.0% over the block. Every other target of release 1.2 stands at both grades on the same layout.

Known limits
------------

The built design has these limits.

- Back-to-back one-beat packets that each open a chunk of two or more contributions parse at half rate, because
  each opening writes the single-port context SRAM and the next first beat must wait for the port. Longer packets,
  later contributions and packets with a contributor count of 1 run at full rate.
- A job that runs alone with packets of fewer than six rows updates each accumulator row at most once in six
  cycles, which is the fixed accumulate loop. Packets of other jobs in the issue window fill the idle cycles, but a
  last packet does not start before every older last packet has issued all its rows.
- The block does not check that job windows are disjoint or large enough. Rows in an overlap receive the updates
  of both jobs.
- The base row and the low chunk bits of a job live only in the context SRAM and cannot be read back over APB.
- The minimum length of ``apb_rst_n`` holds only where 10 Tclk - 2 Tapb stays below it (see Resets). At the
  specified clocks that is always the case.

