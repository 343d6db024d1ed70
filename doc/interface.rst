Interface
=========

ARETE-RALU is seen by the switch as one block, ``ralu_top``. Contributions arrive as packets on a 1,024-bit
ingress stream, each with a 64-bit descriptor on its first beat. When the last contribution to a chunk has been
accumulated, the result leaves as one packet on the 1,024-bit egress stream. Software configures the jobs and
reads the status over a 32-bit APB slave. You can verify the block from what is given here together with the
rules for accepting and dropping packets in the ARETE-RALU specification, sections Jobs, chunks and windows and
Drops.

Clocks and resets
-----------------

The block has two clocks, which are asynchronous to each other. ``clk`` runs at 1.05 GHz (period 0.952 ns) and
clocks everything except the APB bridge's own side, which runs on ``apb_clk`` at 200 MHz. In scan shift both
run at 100 MHz.

``rst_n`` resets the core domain and ``apb_rst_n`` the APB side of the bridge. Both are active low and may
assert at any time, asynchronously to either clock. Each passes a two-flop synchronizer in its own domain. The
minimum lengths, and the cycles in which each domain leaves reset, are given in section Resets below.

Ports of ralu_top
-----------------

Every port except the clocks and resets is sampled or driven on the rising edge of the clock shown.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``ig_valid``
     - in
     - 1
     - ``clk``
     - Ingress beat offered
   * - ``ig_ready``
     - out
     - 1
     - ``clk``
     - Ingress beat accepted. Low from the cycle in which ``rst_n`` falls.
   * - ``ig_data``
     - in
     - 1024
     - ``clk``
     - Ingress beat
   * - ``ig_desc``
     - in
     - 64
     - ``clk``
     - Packet descriptor, read on the first beat of a packet only
   * - ``ig_last``
     - in
     - 1
     - ``clk``
     - Last beat of the packet
   * - ``eg_valid``
     - out
     - 1
     - ``clk``
     - Egress beat offered. Low from the cycle in which ``rst_n`` falls.
   * - ``eg_ready``
     - in
     - 1
     - ``clk``
     - Egress beat taken by the fabric
   * - ``eg_data``
     - out
     - 1024
     - ``clk``
     - Egress beat, zero while ``eg_valid`` is low (see Resets for the edges after ``rst_n`` falls)
   * - ``eg_desc``
     - out
     - 64
     - ``clk``
     - Result descriptor on the first beat of a packet, zero on every other beat
   * - ``eg_last``
     - out
     - 1
     - ``clk``
     - Last beat of the packet, zero while ``eg_valid`` is low (see Resets)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - AMBA APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address of a 32-bit register
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - Access complete. Wait states are inserted while an access crosses to the core domain.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - Access failed (unmapped address, or core domain in reset)
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - Scan chain outputs

``SCAN_CHAINS`` is 31 at the built size. Every chain stays inside one level and one clock domain and holds at most
2,500 flops. The chains are stitched in layout. In the RTL every ``scan_out`` bit is therefore 0 and ``scan_in``
is unused. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Bits
     - Chains
     - Package constant
   * - 9 to 0
     - top, ``clk``
     - ``SCAN_CHAINS_TOP_CORE`` = 10
   * - 10
     - top, ``apb_clk``
     - ``SCAN_CHAINS_TOP_APB`` = 1
   * - 14 to 11
     - ``u_slicer``
     - ``SCAN_CHAINS_SLICER`` = 4
   * - 18 to 15
     - ``u_lane0``
     - ``SCAN_CHAINS_LANE`` = 4
   * - 22 to 19
     - ``u_lane1``
     - ``SCAN_CHAINS_LANE`` = 4
   * - 26 to 23
     - ``u_lane2``
     - ``SCAN_CHAINS_LANE`` = 4
   * - 30 to 27
     - ``u_lane3``
     - ``SCAN_CHAINS_LANE`` = 4

Packet streams
--------------

Both streams use the usual valid and ready handshake. A beat transfers on a rising edge of ``clk`` at which
valid and ready are both 1. A packet is one to eight beats, and its last beat carries ``ig_last`` (or
``eg_last``). The first beat after reset, and the first beat after a beat with the last flag, starts a packet.

On ingress, ``ig_ready`` comes from a register, gated only by the reset, and never depends on ``ig_valid`` in the
same cycle. The block accepts beats while staging and queue space allow. Each dropped packet costs one unpack cycle,
so a stream of dropped packets can make ``ig_ready`` fall, but a drop never deadlocks the stream. On egress, once
``eg_valid`` is 1 the beat, its descriptor and its last flag stay unchanged until they transfer.

Descriptor
~~~~~~~~~~

The descriptor has the same layout on both streams. On ingress it is read only on the first beat of a packet.
On egress it is driven on the first beat of a result packet and is zero on the other beats.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Values
   * - [5:0]
     - job
     - 0 to 63
   * - [8:6]
     - format
     - 0 FP32, 1 BF16, 2 FP8 E4M3, 3 FP8 E5M2, 4 INT32. Codes 5 to 7 are unused and the packet is dropped.
   * - [10:9]
     - operation
     - 0 sum, 1 max, 2 min. Code 3 is unused and the packet is dropped.
   * - [13:11]
     - beats minus one
     - 0 to 7, for a packet of 1 to 8 beats (at most 1 KB)
   * - [29:14]
     - chunk
     - Chunk number of the contribution, 16 bits
   * - [36:30]
     - contributor count
     - Number of contributions to the chunk, 1 to 64. Values 0 and 65 to 127 are dropped.
   * - [63:37]
     - reserved
     - Ignored on ingress, zero on egress

The egress descriptor carries the job, format, operation, beats minus one, chunk and contributor count of the
finished chunk. Its packet has as many beats as each contribution had.

Element packing
~~~~~~~~~~~~~~~

An element of width W bits with index j in a beat occupies ``data[W*j+W-1 : W*j]``. Inside the block every
element becomes a 32-bit value, and 32 of them form a row. A beat therefore carries 1, 2 or 4 rows. Row r of a beat
holds elements 32r to 32r+31 of that beat. The row index in the packet is ``beat * rows_per_beat + r``, and a
packet has 1 to 32 rows.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 14 34

   * - Format
     - Element bits
     - Elements per beat
     - Rows per beat
     - Rows in a 1 KB packet
   * - FP32, INT32
     - 32
     - 32
     - 1
     - 8
   * - BF16
     - 16
     - 64
     - 2
     - 16
   * - FP8 E4M3, E5M2
     - 8
     - 128
     - 4
     - 32

Egress packing is the exact inverse. In BF16, egress beat i holds result rows 2i and 2i+1, and in FP8 rows 4i
to 4i+3.

Element arithmetic
------------------

Every result is defined bit for bit, and a testbench can compare it with a reference model. Each element is first
decoded to a 32-bit value, then combined with the chunk's partial result, and each finished element is encoded
back to the job's format.

Decoding is exact:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Format
     - Decoded 32-bit value
   * - FP32, INT32
     - The element unchanged, NaN payloads included
   * - BF16
     - ``{element, 16'h0000}``, NaN payloads kept
   * - FP8 E4M3
     - Bias 7, no infinity. S.1111.111 is NaN, the largest magnitude is 448, and subnormals are m x 2^-9. The
       exact FP32 value, and NaN gives ``32'h7fc00000``.
   * - FP8 E5M2
     - Bias 15. Exponent 31 with mantissa 0 is infinity, with any other mantissa NaN, and subnormals are
       m x 2^-16. The exact FP32 value, infinity gives the FP32 infinity of the same sign, and NaN gives
       ``32'h7fc00000``.

The integer datapath is used for INT32 and the floating-point datapath for every other format. For each element,
``a`` is the decoded value of the contribution and ``b`` the partial result of the chunk:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Case
     - Result
   * - First contribution
     - ``a``, bits unchanged
   * - FP sum
     - IEEE 754 binary32 ``b + a``, round to nearest even, subnormal inputs and outputs kept. An exact zero sum is
       +0, except that (-0) + (-0) is -0. Every NaN result, from a NaN input or from infinities of opposite
       sign, is ``32'h7fc00000``.
   * - FP max, FP min
     - IEEE 754-2019 maximum and minimum. A NaN in either operand gives ``32'h7fc00000``. -0 is taken as less
       than +0. Otherwise the larger (or smaller) operand, with its bits unchanged.
   * - INT32 sum
     - Two's complement sum, wrapping
   * - INT32 max, INT32 min
     - Signed comparison

Contributions to one element are combined in the order in which their packets commit, which is the order in
which they finished arriving on ingress. An FP sum therefore has exactly one correct result for a given ingress
sequence.

Each element of a finished row is encoded by the job's format:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Format
     - Encoded element
   * - FP32, INT32
     - The 32 bits unchanged
   * - BF16
     - Round to nearest even from FP32. Overflow rounds to infinity, and NaN gives ``16'h7fc0``.
   * - FP8 E4M3
     - Round to nearest even, subnormals kept in steps of 2^-9. Saturating. Any magnitude that rounds above
       448, infinity included, gives the sign with ``7'h7e`` (448). NaN gives ``8'h7f``.
   * - FP8 E5M2
     - Round to nearest even, subnormals kept in steps of 2^-16. Saturating. Any magnitude that rounds above
       57344, and infinity of either sign, give the sign with ``7'h7b`` (57344). NaN gives ``8'h7e``.

Note that with one contributor an FP32 or INT32 result repeats its input bit for bit, NaN payloads included,
whereas BF16 and FP8 results return every NaN as the format's canonical code.

Egress order
------------

No beat of another packet comes between the beats of a result packet, and its rows keep their order. ``eg_valid``
may be low between its beats, because a BF16 or FP8 beat takes two or four issue cycles. The chunks of one job leave
in the order in which they close. The order between result packets of different jobs is free. It depends on the
time-slicer and on the state of the result credits. A testbench must therefore match each egress packet to the
oldest expected packet of its job and must not assume an order between jobs.

APB registers
-------------

The registers live in the core domain. The bridge carries every access across by a request and acknowledge
handshake. An access therefore takes wait states and completes with ``apb_pready``. Addresses are byte addresses of
32-bit words. An access to any address not listed, an unaligned address included, completes with ``apb_pslverr`` = 1
and ``apb_prdata`` = 0 and has no effect. A write to a read-only register completes without error and has no effect.
Every access whose access phase is first sampled while the core domain is in reset, or up to the second ``apb_clk``
edge after ``rst_n`` rises, completes without waiting for the core, after at most two wait states, with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and has no effect. This holds for ID and CONFIG too. An access first
sampled at the third edge after the rise, or later, is carried out. An access that is waiting for the core when
``rst_n`` falls completes by the third ``apb_clk`` edge after the fall, the same way unless the core's answer
reached the bridge first. An access whose ``apb_pready`` is already 1 when ``rst_n`` falls completes with its normal
answer at the next edge.

At the specified clocks an access completes after five wait states, and a JOB_WINDOW read, which waits for the
SLICER's answer, after six. The bench run ``+test=reset_core`` measures five for an ID read.

.. list-table::
   :header-rows: 1
   :widths: 11 14 9 14 52

   * - Address
     - Register
     - Access
     - Reset value
     - Fields and side effects
   * - 0x000
     - ID
     - RO
     - 0x5241_4C55
     - Block identity ("RALU")
   * - 0x004
     - CONFIG
     - RO
     - 0x0104_1008
     - [7:0] ``ALU_LANES`` (8), [15:8] ``RESULT_ROWS`` (16), [23:16] ``LANE_PARTITIONS`` (4), [31:24] version 1
   * - 0x008
     - DROP_STATUS
     - RO, W1C
     - 0
     - [31] valid, [13:8] job and [3:0] cause of the first drop since the register was last cleared. Writing 1
       to bit 31 clears it. Later drops leave it unchanged while bit 31 is set.
   * - 0x00C
     - DROP_COUNT
     - RO, clear on write
     - 0
     - Dropped packets. Any write clears it. Wraps at 2^32.
   * - 0x010
     - PACKET_COUNT
     - RO, clear on write
     - 0
     - Committed packets. Any write clears it. Wraps at 2^32.
   * - 0x014
     - ROW_COUNT
     - RO, clear on write
     - 0
     - Issued rows. Any write clears it. Wraps at 2^32.
   * - 0x018
     - EGRESS_COUNT
     - RO, clear on write
     - 0
     - Result packets completed (beats with ``eg_last`` transferred). Any write clears it. Wraps at 2^32.
   * - 0x020
     - ABORT
     - WO
     - 0
     - Writing [5:0] = job aborts that job (see Where requests meet). Bits 31 to 6 are ignored. Reads
       return 0.
   * - 0x400 + 4 x job
     - JOB_WINDOW
     - RW
     - 0
     - A write of [7:0] = base gives the job a window of accumulator rows from base, closes its chunk and clears
       its count. Bits 31 to 8 are ignored. A read returns [31] window valid, [30] chunk open, [22:16]
       contributions received to the open (or last) chunk, 0 after a window write or ABORT, and [10:0] chunk bits
       15 to 5 of the open (or last) chunk. The other bits read 0.

The cause codes in DROP_STATUS are those of the ARETE-RALU specification, section Drops. A JOB_WINDOW read is
answered from the per-job flops. The base row and the low chunk bits, which are held in the context SRAM,
cannot be read back.

Abandoned transfers
~~~~~~~~~~~~~~~~~~~

The bridge takes the address, direction and write data of a transfer at the first rising edge of ``apb_clk`` at
which ``apb_psel`` and ``apb_penable`` are both 1. From that edge the transfer is carried out as it was taken,
whatever the bus does before ``apb_pready``. A master that is reset while ``apb_rst_n`` stays high, or one that
abandons an access, may drop ``apb_psel`` and ``apb_penable``, or change ``apb_paddr``, ``apb_pwrite`` and
``apb_pwdata``, before that. The transfer then completes with the address, direction and data of its first access
cycle, and no other register is touched. ``apb_pready`` is 1 for one cycle at the same edge as for a transfer held
to the end, with that transfer's ``apb_pslverr`` and ``apb_prdata``, whether or not ``apb_psel`` is still 1. A
setup phase that ends without an access phase has no effect and gets no ``apb_pready``.

After an abandoned transfer, the next setup phase must not be sampled before the edge that follows its
``apb_pready`` pulse. A master that breaks this rule meets the outcomes below, in which E is the ``apb_clk`` edge at
which the abandoned transfer's ``apb_pready`` is 1. Release 1.1.1 changes one of them: the bridge also takes the
address, direction and write data at E + 1, while its request to the core is low. A master must not rely on any
of these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Next transfer
     - Release 1.1
     - Release 1.1.1
   * - Setup phase sampled at E + 1, access phase from E + 2 (the first that APB allows)
     - Carried out as issued
     - Carried out as issued
   * - Setup phase sampled at E, access phase from E + 1
     - Carried out with the abandoned transfer's address, direction and write data
     - Carried out as issued
   * - Setup phase sampled at E, bus idle at E + 1
     - No effect and no ``apb_pready``
     - No effect and no ``apb_pready``
   * - Setup phase sampled at E - 1, access phase at E
     - Completes at E with the abandoned transfer's ``apb_pslverr`` and ``apb_prdata``, and has no effect
     - Same as release 1.1
   * - Setup phase sampled at E - 2, access phase at E - 1 and at E
     - Completes at E with the abandoned transfer's ``apb_pslverr`` and ``apb_prdata``, and has no effect
     - Same as release 1.1

A transfer that is carried out takes the usual wait states from its access phase. The bench run ``+test=apb``
changes the bus after the first access edge of a read that is held to the end and of a write that is dropped.
Release 1.1.1's bench also runs every row of the table, the second one after an abandoned read and after an
abandoned write.

Where requests meet
-------------------

This section gives the outcome wherever two requests reach one accumulator row, job, chunk, register or stream
in the same or nearby cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Two updates of one accumulator row
     - The second row issues at least six cycles after the first. At exactly six cycles its read falls in the
       write of the first. The LANE then takes the written value instead of the SRAM's output, and no update is
       lost. A same-row update waits at most six cycles. After a last update the row is not written, and the
       row's next update is a first, which reads nothing.
   * - Two jobs whose windows overlap
     - Not checked. Software must keep windows disjoint. Rows in the overlap receive both jobs' updates in
       issue order, except that a row's last update is not written back. An update of the other job that is not
       a first then reads the row as it stood before that last update. Both results are wrong, but nothing
       stalls. In simulation the LANE's assertion of the last-update rule fails.
   * - Two packets of one job back to back
     - The second packet reads the job's context before the first packet's commit has been written. A one-entry
       bypass gives it the committed values, and it is checked against the chunk as the first packet left it.
   * - A first beat and a write of the context SRAM
     - The SRAM has one port. It is written when a packet opens a chunk of two or more contributions and when
       JOB_WINDOW is written. A first beat that needs the port in the cycle of the write waits one cycle.
       Back-to-back one-beat packets that all open chunks are therefore taken at half rate, and ``ig_ready``
       falls when the ingress buffer fills.
   * - Contributions to one chunk
     - The packet that brings the received count to the contributor count is the last. Its rows produce the
       result and the chunk closes at its commit. A further packet with the same chunk number that arrives after
       the close finds no open chunk and opens the chunk again as a first contribution. The collective library
       must send chunk c+1 of a job only after the result of chunk c has left egress.
   * - Chunk c+1 of a job sent before the result of chunk c has left egress
     - While chunk c is open, a packet of chunk c+1 is dropped with ``DROP_CHUNK``. Once chunk c has closed, the
       first packet of chunk c+1 opens it, and its rows wait behind the rows of chunk c row by row, also while the
       last packet of chunk c waits for result credits with ``eg_ready`` low. Chunk c+1 therefore leaves the
       result of chunk c unchanged, and the two results leave in chunk order. The bench run
       ``+test=backpressure`` sends chunk c+1 while ``eg_ready`` is held low.
   * - An APB command and ingress traffic
     - Every ABORT, JOB_WINDOW write and JOB_WINDOW read holds the parsing of beats for one cycle, whatever their
       job. A JOB_WINDOW write also takes the context SRAM port one more time, as above.
   * - ABORT or JOB_WINDOW write, and packets of the job
     - A packet whose last beat transfers before the APB access starts is handled under the old state. A packet
       whose last beat transfers after the access completes is handled under the new state. For a packet whose
       last beat falls during the access, either outcome is possible.
   * - JOB_WINDOW write while a packet of the job is between its first and last beat
     - The write closes the chunk, clears the count and sets the new base. The packet is checked at its last
       beat against the job's state after the write. It therefore becomes the first contribution of a new chunk
       in the new window. If the job had no window at the packet's first beat, the packet is dropped with
       ``DROP_NO_WINDOW``.
   * - ABORT and packets between their first beat and commit
     - Window-valid is cleared by the abort and checked again at commit, and such a packet is dropped with
       ``DROP_NO_WINDOW``. Later packets of the job are dropped with the same cause until software writes the
       job's window again.
   * - ABORT and rows already committed
     - Committed packets are not recalled. Their rows issue and accumulate, and if one of them was the chunk's
       last, its result still leaves on egress.
   * - JOB_WINDOW write or ABORT, and rows that are committed but not yet issued
     - A window may be moved, or an aborted job's rows given to another job, at any time. Committed rows keep
       the base that they committed with, and they issue before any later packet's update of the same
       accumulator row, whatever its job.
   * - JOB_WINDOW read and a commit of the same job
     - The read returns the job's state either before or after that commit. The order is free.
   * - Egress backpressure
     - While ``eg_ready`` is low the result buffer fills, and once its 16 credits are taken no last row issues.
       Only the four oldest committed packets can issue, and they are replaced only as the oldest finishes. Once
       the packets held for credits block the oldest place, the others issue what they can and then no row
       issues at all. Ingress goes on until staging or the queue is full, and then ``ig_ready`` falls. No beat is
       lost or reordered, and traffic resumes when ``eg_ready`` rises.
   * - A drop in the same cycle as a DROP_STATUS clear
     - The clear takes effect and the new drop is recorded. Bit 31 then reads 1 with that drop's job and cause.
   * - A drop, commit, issue or egress in the same cycle as a write to its counter
     - The counter is cleared and the event in that cycle is counted. It then reads 1.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

A core reset alone (``rst_n`` low) forces ``ig_ready`` and ``eg_valid`` low from the cycle ``rst_n`` falls.
An egress packet in progress is cut short without ``eg_last``, and the fabric's receiver is reset with the core
domain. Every packet in staging or the queue, every row in the LANE pipelines and every row in the result buffer
is discarded. Every job loses its window and its open chunk, the credits return to 16, and DROP_STATUS and the
counters read 0. Software must write the windows again before traffic resumes. ``eg_data``, ``eg_desc`` and
``eg_last`` are zero while ``eg_valid`` is low, except that for the first three ``clk`` edges after ``rst_n`` falls
they may still hold the last beat, because the egress register clears only through the synchronized reset. The
receiver must ignore them while ``eg_valid`` is low. The APB side keeps running and
answers accesses with ``apb_pslverr`` as described under APB registers.

After ``rst_n`` rises, every level of the core leaves reset together at the fifth ``clk`` edge. ``ig_ready``
rises after that edge. A beat offered in the first cycle after the reset ends transfers at the sixth edge.

An APB reset alone (``apb_rst_n`` low) clears the bridge's APB side. An access in progress is abandoned. If its
request had already reached the core side, the core still carries it out. A write issued just before an APB
reset may or may not take effect, and software must read the register back to know. The core domain, its
registers and the packet streams are not disturbed. ``apb_pready`` is low from the second ``apb_clk`` edge after
``apb_rst_n`` falls until the reset ends. An access that starts right after the reset ends completes normally,
with extra wait states, once the bridge runs again at the fourth ``apb_clk`` edge after ``apb_rst_n`` rises.

``rst_n`` must stay low for at least 8 ``clk`` cycles and at least 4 ``apb_clk`` cycles. ``apb_rst_n`` must stay
low for at least 4 ``apb_clk`` cycles and at least 4 ``clk`` cycles. The specification, section Resets, derives
these lengths.

Partition ports
---------------

This section is for integration. The top instantiates one SLICER (``u_slicer``) and four LANEs (``u_lane0`` to
``u_lane3``) and routes their buses without registers between them. Every partition input is captured in a
register next to its port, and every partition output comes straight from a register. The top captures
``iss_eg_*``, ``res_*`` and ``sts_*`` in its own input registers and launches ``crd_*`` and ``csr_*`` from
registers. Each partition's ``rst_n`` is the synchronized core reset, registered once more in the top, and is
registered again inside the partition.

Cycle C below is the cycle in which the SLICER's output register drives a row on ``iss_``.

.. list-table:: SLICER to LANE and top
   :header-rows: 1
   :widths: 26 10 64

   * - Port
     - Width
     - Function
   * - ``dec_valid[k]``
     - 4 x 1
     - Decoded row for staging, one copy per LANE
   * - ``dec_slot[7k+6:7k]``
     - 4 x 7
     - Staging slot of the row (equal in all copies)
   * - ``dec_data[256k+255:256k]``
     - 4 x 256
     - Elements 8k to 8k+7 of the decoded row, for LANE k
   * - ``iss_valid[k]``
     - 4 x 1
     - Row issued to LANE k (all copies equal)
   * - ``iss_slot[7k+6:7k]``
     - 4 x 7
     - Staging slot to read
   * - ``iss_row[8k+7:8k]``
     - 4 x 8
     - Accumulator row, (base + row index) mod 256
   * - ``iss_op[2k+1:2k]``
     - 4 x 2
     - Operation
   * - ``iss_int[k]``
     - 4 x 1
     - Integer datapath (INT32)
   * - ``iss_first[k]``
     - 4 x 1
     - First contribution. The accumulator is written without being read.
   * - ``iss_last[k]``
     - 4 x 1
     - Last contribution. The result also leaves on ``res_``.
   * - ``iss_eg_valid``
     - 1
     - Valid in exactly the cycles in which a last row is on ``iss_``
   * - ``iss_eg_index``
     - 5
     - Row index in the packet
   * - ``iss_eg_desc``
     - 64
     - Egress descriptor of the chunk, reserved bits 0
   * - ``sts_drop_valid``, ``sts_drop_job``, ``sts_drop_cause``
     - 1, 6, 4
     - One pulse per dropped packet, with its job and cause
   * - ``sts_accept_valid``
     - 1
     - One pulse per committed packet
   * - ``sts_issue_valid``
     - 1
     - One pulse per issued row
   * - ``sts_rd_valid``, ``sts_rd_data``
     - 1, 32
     - Answer to ``CSR_READ``, within 4 cycles of the command, in the JOB_WINDOW read layout

.. list-table:: Top to SLICER, and LANE to top
   :header-rows: 1
   :widths: 26 10 64

   * - Port
     - Width
     - Function
   * - ``crd_valid``
     - 1
     - One result-buffer credit returned in each cycle in which it is 1
   * - ``csr_valid``, ``csr_cmd``
     - 1, 2
     - Command pulse: ``CSR_WINDOW`` (1), ``CSR_ABORT`` (2), ``CSR_READ`` (3)
   * - ``csr_job``, ``csr_base``
     - 6, 8
     - Job of the command, and the base row for ``CSR_WINDOW``
   * - ``res_valid``
     - 1
     - LANE result row (only for rows issued with ``iss_last``)
   * - ``res_data``
     - 256
     - Elements 8k to 8k+7 of the result row, before encoding

The timing between the levels is fixed as follows:

- The LANE captures ``iss_`` at edge C+1 and drives ``res_`` from edge C+8 (``LANE_LATENCY`` = 7 after its
  input register). The top captures ``iss_eg_*`` at edge C+1 and ``res_*`` at edge C+9 and pairs them eight
  edges apart.
- The SLICER drives a slot on ``iss_`` at least one cycle after it drove that slot on ``dec_``, and drives a new
  row into a slot at least two cycles after the last ``iss_`` of the slot's previous row.
- A row issued in cycle C is issued again no earlier than cycle C+6.
- The SLICER starts with ``RESULT_ROWS`` (16) credits after reset, takes one for each last row that it issues,
  and gets one back for each cycle with ``crd_valid`` = 1. A credit may be used in the cycle after the edge that
  captures it. The top raises ``crd_valid`` once for each row that leaves its result buffer.
- Every partition port has input and output delays of 75% of the period (714 ps) from the mean clock arrival
  at the partition's port registers. The remaining quarter of the period is the partition's own part of each
  boundary path.
- The top's own port delays (ingress 430 ps, egress 475 ps, APB 2.0 ns) count from the mean clock arrival at
  the top's port registers. For ``ig_`` these are the SLICER's ingress registers.
