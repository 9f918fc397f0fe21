Interface specification
=======================

This document defines what is seen at the ports and control registers of
Kalimba-VPU (``kvpu_top``) and of its hardened cluster (``kvpu_cluster``).
The testbench and the reference model are written from it. Numbers are
decimal unless written with ``0x``. Word addresses count 32-bit words in a
cluster's local memory and 128-bit words in the shared memory.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 847 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_lite_n``
     - in
     - 1
     - async
     - control-register reset, active low
   * - ``op_valid``, ``op_ready``
     - in, out
     - 1, 1
     - clk
     - operation link handshake
   * - ``op_data``
     - in
     - 128
     - clk
     - decoded operation
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - clk
     - write address handshake
   * - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``, ``axi_awsize``, ``axi_awburst``
     - in
     - 4, 32, 8, 3, 2
     - clk
     - write address
   * - ``axi_awlock``, ``axi_awcache``, ``axi_awprot``
     - in
     - 1, 4, 3
     - clk
     - accepted and not used
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - clk
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - in
     - 128, 16, 1
     - clk
     - write data
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - clk
     - write response handshake
   * - ``axi_bid``, ``axi_bresp``
     - out
     - 4, 2
     - clk
     - write response
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - clk
     - read address handshake
   * - ``axi_arid``, ``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``
     - in
     - 4, 32, 8, 3, 2
     - clk
     - read address
   * - ``axi_arlock``, ``axi_arcache``, ``axi_arprot``
     - in
     - 1, 4, 3
     - clk
     - accepted and not used
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - clk
     - read data handshake
   * - ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``
     - out
     - 4, 128, 2, 1
     - clk
     - read data
   * - ``lite_awvalid``, ``lite_awready``, ``lite_awaddr``
     - in, out, in
     - 1, 1, 12
     - clk_lite
     - write address
   * - ``lite_wvalid``, ``lite_wready``, ``lite_wdata``, ``lite_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - clk_lite
     - write data
   * - ``lite_bvalid``, ``lite_bready``, ``lite_bresp``
     - out, in, out
     - 1, 1, 2
     - clk_lite
     - write response
   * - ``lite_arvalid``, ``lite_arready``, ``lite_araddr``
     - in, out, in
     - 1, 1, 12
     - clk_lite
     - read address
   * - ``lite_rvalid``, ``lite_rready``, ``lite_rdata``, ``lite_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - clk_lite
     - read data
   * - ``lite_irq``
     - out
     - 1
     - clk_lite
     - interrupt, active high, level
   * - ``lite_phase``
     - out
     - 1
     - clk
     - high in the clk cycle that ends on a rising edge of clk_lite
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - clk
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk
     - scan chains

The operation link and the AXI4 port follow the usual valid/ready rule: a
transfer takes place in each rising edge of ``clk`` at which valid and ready
are both high. The AXI4-Lite port does the same on ``clk_lite``. Every
output, ready signals included, comes from a register, and no input reaches
an output without a register between them.

``clk_lite`` is ``clk`` divided by two inside the subsystem. A master on the
AXI4-Lite port samples and drives the port on the rising edges of ``clk``
at the end of cycles in which ``lite_phase`` is high.

Operation format
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - mask
     - clusters that receive the operation, bit k for cluster k
   * - 7:4
     - class
     - 0 ALU, 1 MAC, 2 ACCRD, 3 LOAD, 4 STORE, 5 MOVE, 6 ENABLE, 7 LOOP,
       8 to 15 no operation
   * - 11:8
     - func
     - function within the class
   * - 15:12
     - rd
     - destination register
   * - 19:16
     - ra
     - source register A
   * - 23:20
     - rb
     - source register B
   * - 27:24
     - rc
     - source register C
   * - 30:28
     - type A
     - bit 2 signed, bits 1:0 size (0 32-bit, 1 16-bit, 2 8-bit, 3 taken as 32-bit)
   * - 33:31
     - type B
     - as type A
   * - 36:34
     - type out
     - as type A
   * - 37
     - sat
     - saturate the results of ADD, SUB and ADD3
   * - 46:38
     - literal
     - 9-bit literal, its use given per function
   * - 78:47
     - scalar
     - 32-bit scalar, address base or value
   * - 94:79
     - stride
     - 16-bit signed stride
   * - 127:95
     -
     - ignored

A 32-bit word holds one 32-bit element, two 16-bit elements (element 0 in
bits 15:0) or four 8-bit elements (element 0 in bits 7:0). Below, ``sh`` is
literal bits 4:0, ``w`` is the element width of the type named, and an
element result is either wrapped modulo 2^w or, where saturation applies,
clamped to the range of the type (signed: -2^(w-1) to 2^(w-1)-1, unsigned:
0 to 2^w-1). An unused function code of any class is a no operation.

Lane state and enables
----------------------

Each lane holds sixteen 32-bit registers r0 to r15, a 96-bit accumulator, an
8-deep enable stack with its current enable bit, and its lane index i
(0 to LANES-1). The cluster holds the remaining element count ``remaining``
and a sticky error flag. A lane is active for an operation when its current
enable is 1 and i < ``remaining``. An inactive lane writes no register,
accumulator or memory word, and makes no memory access.

Registers and accumulators read as unknown after every ``rst_n`` assertion
until written, and memories are not reset. At reset every current enable is
1, every stack is empty, ``remaining`` is 0xFFFFFFFF and the error flag is
0.

Operations take effect in the order received, as if one completed before
the next began. The pipeline interlocks to keep this order (see Cluster
pipeline).

ALU (class 0)
-------------

All lanes compute; active lanes write the result to rd. Element-wise
functions work on elements of the type out size and signedness; type A and
type B are not used by the ALU. ``Bs`` is the 32-bit word B shifted left by
``sh``, with zeros in.

.. list-table::
   :header-rows: 1

   * - func
     - Name
     - Result
   * - 0
     - ADD
     - each element ``A + Bs``, saturated if sat, else wrapped
   * - 1
     - SUB
     - each element ``A - Bs``, saturated if sat, else wrapped
   * - 2
     - ADD3
     - each element ``A + B + C``, saturated if sat, else wrapped
   * - 3
     - SHR
     - 32-bit ``B >> sh``, arithmetic if type out is signed, else logical
   * - 4
     - ROT
     - 32-bit B rotated left by ``sh``
   * - 5
     - EXTRACT
     - bits ``pos+w-1:pos`` of B in the low bits, ``pos`` = literal 4:0,
       ``w`` = literal 8:5 plus 1; bits above bit 31 of B read 0; sign
       extended from bit w-1 if type out is signed, else zero extended
   * - 6
     - INSERT
     - ``(A & ~M) | ((B << pos) & M)``, M = ``(2^w - 1) << pos`` cut to 32
       bits, ``pos`` and ``w`` as for EXTRACT
   * - 7
     - LOGIC
     - bit k of the result is literal bit ``4*A[k] + 2*B[k] + C[k]``
   * - 8
     - MIN
     - each element the lesser of A and B
   * - 9
     - MAX
     - each element the greater of A and B
   * - 10
     - ABSDIFF
     - each element ``|A - B|`` taken exactly, then wrapped to w bits
   * - 11
     - MOVS
     - ``scalar + i * stride``, 32-bit, wrapped

MAC (class 1)
-------------

The MAC works in wide mode when type A size is 16 or 32 and in narrow mode
when it is 8. In wide mode the elements are the two 16-bit halves, whatever
the size of type A. Type B's size is not used. Elements of A take type A's
signedness and elements of B take type B's. Wide mode views the accumulator as two signed 40-bit fields, acc0
in bits 39:0 and acc1 in bits 79:40, and every wide write clears bits 95:80.
Narrow mode views it as four signed 24-bit fields, acc k in bits
24k+23:24k. Products are ``p k = A k * B k`` (two in wide mode, four in
narrow mode). Every accumulator write saturates to the signed range of its
field (-2^39 to 2^39-1, or -2^23 to 2^23-1). Only active lanes write.

.. list-table::
   :header-rows: 1

   * - func
     - Name
     - Result
   * - 0
     - MUL
     - acc k = p k
   * - 1
     - MAC
     - acc k = acc k + p k
   * - 2
     - DOT
     - acc0 = acc0 + sum of all p k; other fields unchanged
   * - 3
     - SAD
     - acc0 = acc0 + sum of ``|A k - B k|``; other fields unchanged
   * - 4
     - ACCSET
     - wide: acc0 = A * 2^s, acc1 = B * 2^s, A and B as signed 32-bit;
       narrow: acc k = A k * 2^s, A k as signed 8-bit; ``s`` = literal 3:0

A MUL, MAC or DOT in wide mode counts as two 16-bit multiply-accumulates
in each active lane.

Accumulator read-out (class 2)
------------------------------

Active lanes write rd with fields of the accumulator, each shifted right
arithmetically by ``sh`` and then clamped to the type out range (signed or
unsigned). The func field is not used.

.. list-table::
   :header-rows: 1

   * - type out size
     - Result
   * - 32
     - one 32-bit element from acc1 if literal bit 5 is 1, else from acc0
       (wide view)
   * - 16
     - element 1 from acc1, element 0 from acc0 (wide view)
   * - 8
     - element k from acc k (narrow view)

Loads and stores (classes 3 and 4)
----------------------------------

A cluster's local memory holds 2048 32-bit words at word addresses 0 to
2047. Each active lane computes one word address, taken modulo 2048:

.. list-table::
   :header-rows: 1

   * - func
     - Mode
     - Word address of lane i
   * - 0
     - strided
     - ``scalar + i * stride``
   * - 1
     - indexed (gather, scatter)
     - ``scalar + A``, A being the lane's own ra
   * - 2
     - indexed with lane index
     - ``((scalar + A) << L) | i``, L = log2(LANES) rounded up

A load writes the word to rd. A store writes rb to the word. Where lanes of
one store write the same word, the word ends with the value of the highest
numbered of them. Address bits 1:0 select the bank, bit 10 the macro and
bits 9:2 the row.

Block moves (class 5)
---------------------

A block move copies ``n`` = literal + 1 beats (1 to 512) between local and
shared memory. Beat k joins local words ``4*(R+k)`` to ``4*(R+k)+3``
(``R`` = scalar bits 10:2, the row index, taken modulo 512) with shared word
``S+k`` (``S`` = scalar bits 26:16, taken modulo 2048). Local word
``4*(R+k)+j`` is bits ``32j+31:32j`` of the shared word. func 0 copies local
to shared, func 1 shared to local. Lane enables do not apply.

The move takes effect in order with every older and younger local memory
operation of its cluster: older ones complete first, and a younger load or
store in which any lane's address lies in the move's local range waits until
the move has completed. A younger operation outside the range, and any ALU,
MAC or control operation, goes on during the move. A second move waits for
the first to complete. A move to shared memory is complete when every
write has been acknowledged. Without contention for the banks, a move
sustains one beat every 4 cycles of ``clk`` in either direction.

Enable stack (class 6)
----------------------

.. list-table::
   :header-rows: 1

   * - func
     - Name
     - Action in every lane
   * - 0
     - PUSH
     - push the current enable; new enable = old enable AND (A cond B)
   * - 1
     - ELSE
     - new enable = (top of stack) AND NOT (current enable)
   * - 2
     - POP
     - current enable = top of stack; pop
   * - 3
     - CLEAR
     - empty the stack, enable 1, clear the cluster's error flag

The condition is literal 2:0 on 32-bit A and B: 0 EQ, 1 NE, 2 LT signed,
3 GE signed, 4 LT unsigned, 5 GE unsigned, 6 true, 7 false. A PUSH to a full
stack (8 entries), and an ELSE or POP on an empty one, sets the error flag
and changes nothing else. The flag is seen as ``status_error`` and in the
ERROR register.

Loop control (class 7)
----------------------

func 0 (SETLEN) sets ``remaining`` to scalar. func 1 (NEXT) lowers it by
LANES, stopping at 0. Lane i is past the end of the array when
i >= ``remaining``.

Cluster pipeline
----------------

One operation issues per cycle through stages Q, I, R, E1, E2, E3 and W.
The register file is written only in W. The ALU rotates and masks its B
operand in E1 and adds or combines the three inputs in E2, so shift-and-add
takes one pass. Results are bypassed to R from E3 (ALU) and W (every class).

An operation in R waits, with a bubble sent into E1, while:

* an operation in E1 or E2 writes one of its source registers;
* a load or accumulator read-out in E3 writes one of its source registers;
* an ENABLE or LOOP operation is in E1.

Sources are A, B and C for ALU operations other than MOVS, which has none; A
and B for MAC and PUSH; A for indexed loads; B, and A if indexed, for
stores. An operation counts as writing its destination for these waits
whether or not any of its lanes is active. ENABLE and LOOP operations act in
their first E1 cycle, so a stall that holds E1 does not repeat them. A
no-operation (an unused class or function code) is dropped as it enters the
queue and takes no pipeline slot. The dispatcher routes it like any other
operation, so one that names no enabled cluster is dropped and sets ERROR
bit 5, and one that is delivered sets the cluster's pending flag and shows
in STATUS. Counted from R, a dependent ALU operation therefore follows its
producer by three cycles (two bubbles), and a load's consumer follows the
load by four (load-to-use latency 4, three bubbles). A MAC followed by MAC
or ACCRD needs no wait, because the accumulate is done in one cycle in E3.

Memory operations are served in E2. Each bank grants one lane a cycle,
lowest lane first; while lanes remain, stages I to E2 hold and E3 gets a
bubble. A unit-stride access of 5 to 8 lanes takes two cycles. Each lane's
loaded word is kept in its return register from the cycle after its own
grant.

A block move's beat uses all four banks in one cycle, in which no lane is
granted. The lanes have priority, and the mover takes its cycle after at
most four waiting cycles. A move starts when its operation is in E2 and the
mover is idle; a second move waits in E2, holding stages I to E2, until the
first completes. The local addresses of a younger load or store are
compared in E1 with the whole row range of the move in E2, or else of the
running move (rows R to R+n-1, modulo 512). If any lane's address falls in
it, the operation waits in E2 until the move completes (for a move to shared
memory, until its last acknowledgement). A move from shared memory keeps
at most four reads in flight.

Cluster ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; reset, active low, synchronous, from the top's reset tree
   * - ``op_valid``, ``op_ready``, ``op_data``
     - in, out, in
     - 1, 1, 128
     - operations from the dispatcher
   * - ``smem_req_valid``, ``smem_req_ready``
     - out, in
     - 1, 1
     - shared-memory request handshake
   * - ``smem_req_write``, ``smem_req_addr``, ``smem_req_data``
     - out
     - 1, 11, 128
     - 1 for a write; shared word address; write data
   * - ``smem_rsp_valid``, ``smem_rsp_ready``, ``smem_rsp_data``
     - in, out, in
     - 1, 1, 128
     - response: read data, or an acknowledgement of a write
   * - ``status_busy``, ``status_error``
     - out
     - 1, 1
     - busy; sticky enable-stack error
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - scan

Cluster ports use a registered-ready handshake. A transfer is made in each
cycle in which valid is high. The sender may raise valid in cycle t+1 only
if ready was high in cycle t, so both signals come straight from registers
at both ends. Responses come back in the order of the requests.
A cluster's outputs ``op_ready``, ``smem_req_valid``, ``smem_rsp_ready``,
``status_busy`` and ``status_error`` are low from the third rising edge of
``clk`` after its ``rst_n`` falls until the reset is released, and while
``rst_n`` is low the cluster takes no operation or response.

``status_busy`` is low only when the queue and pipeline are empty, no block
move runs and every shared-memory write has been acknowledged. It rises 2
cycles after the cluster takes an operation, and no later than 4, because the top's
pending flag ignores busy for 6 cycles after each delivery. The top keeps a
six-entry operation queue at each cluster's pins and sends on credits for
it. Bits 127:95 of ``op_data`` reach the cluster as zero. A write
acknowledgement carries no defined data.

Shared memory
-------------

The shared memory holds 2048 128-bit words in eight banks. Bits 2:0 of the
word address select the bank and bits 10:3 the row. On the AXI4 port, byte
address ``a`` lies in word ``a[14:4]``, byte ``a[3:0]``.

Five masters share the banks: clusters 0 to 3 and the AXI4 port. Each bank
grants one request a cycle, round robin among masters. Only each master's
oldest request takes part in arbitration, and a bank grants it only when
its response has room at the master, so a master's own requests are
performed and answered in its order. A cluster's write is acknowledged once
it is written in its bank. The order of requests from different masters to
one word is free.

AXI4 port
---------

The port serves every burst type (FIXED, INCR, WRAP), lengths 1 to 256 and
sizes 1 to 16 bytes. Beat addresses follow the AXI4 rules; a WRAP burst
whose length is not 2, 4, 8 or 16 is served as INCR. A read beat returns the
whole 128-bit word. A write beat writes the bytes whose strobes are high. A
beat whose address has any of bits 31:15 set makes no access: a read beat
returns zero data with DECERR, and a write burst with such a beat ends with
DECERR. Other responses are OKAY; ``axi_awlock`` and ``axi_arlock`` are
ignored, so no response is EXOKAY.

Reads and writes are independent. Each keeps its own arrival order; the
order between them is free. Read data of one burst returns in order, and
bursts return in the order received. A write burst's response is sent once
every beat of it has been written. A read that starts after a write's B
response sees that write. A write with only some strobes high reads the
word and writes it back merged, and no other master writes the bank between
the two. It waits until the earlier beats of its burst have been written. A
beat with no strobe high makes no access. ``axi_wlast`` is not used: the
beats of a burst are counted from AWLEN. A burst runs on across 4 KB
boundaries.

Without contention for the shared banks, the port sustains one beat every
3.5 cycles of ``clk`` (two in seven) for reads, and for the beats of a
write burst with every strobe high. Reads and writes in progress together
share that rate. Write bursts are served one at a time. After a burst's
last beat the port waits until every beat has been written and the
response is loaded, and only then starts the next burst. In a run of write
bursts with every strobe high, a burst of n beats therefore takes 7 cycles
for each two beats, 6 for a last odd beat and 5 more, so one-beat writes
follow each other every 11 cycles. With only some strobes high each beat
takes 18 cycles, and a burst of n beats takes 18n + 2. The added cycles
of the writes also count beside reads, so one-beat reads and writes in
pairs take 12 cycles a pair, while pairs of 64-beat bursts keep one beat
every 3.5 cycles.

Control registers
-----------------

32-bit registers on the AXI4-Lite port, at byte offsets; address bits 1:0
are ignored. Reads of other offsets return 0 and writes to them are
ignored; every response is OKAY. Bits outside the listed fields read 0 and
ignore writes. Write strobes select the bytes written.
Counters and the registers marked *clk* run on ``clk``, are reset by
``rst_n`` and are read through the synchronous path to ``clk_lite``; the
others run on ``clk_lite`` and are reset by ``rst_lite_n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B56_0504
     - 0x4B56_0000 + LANES * 0x100 + 4
   * - 0x004
     - CTRL
     - RW
     - 0xF
     - 3:0 cluster enable. An operation goes only to named clusters that are
       enabled; one that names none of them is taken and dropped, and sets
       ERROR bit 5. The dispatcher applies the value in force when the
       operation leaves the link buffer, so a write also acts on operations
       already taken that wait there.
   * - 0x008
     - STATUS
     - RO, clk
     - 0
     - 3:0 cluster k busy or pending; 4 an operation waits in the
       dispatcher; 5 the AXI4 port has a burst in progress
   * - 0x00C
     - ERROR
     - W1C, clk
     - 0
     - 3:0 cluster k reported an enable-stack error; 4 an AXI4 DECERR was
       sent; 5 an operation was dropped
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - 2:0 enables for IRQ_STATUS bits
   * - 0x014
     - IRQ_STATUS
     - W1C, clk
     - 0
     - 0 STATUS 5:0 fell to all zero; 1 an ERROR bit was set; 2 DECERR sent
   * - 0x018
     - COUNT_CLEAR
     - WO
     -
     - writing 1 to bit 0 clears every counter, and reads return 0
   * - 0x020
     - COUNT_OPS
     - RO, clk
     - 0
     - operations taken from the link
   * - 0x024
     - COUNT_BUSY
     - RO, clk
     - 0
     - cycles with any STATUS 3:0 bit high
   * - 0x028
     - COUNT_AXI_READ
     - RO, clk
     - 0
     - read beats sent on R
   * - 0x02C
     - COUNT_AXI_WRITE
     - RO, clk
     - 0
     - write beats taken on W
   * - 0x030
     - COUNT_SMEM
     - RO, clk
     - 0
     - cluster shared-memory requests granted

``lite_irq`` is high while any bit of IRQ_STATUS and IRQ_ENABLE is high in
both. A cluster's pending flag is set when an operation is delivered to it
and cleared once the cluster has reported busy and then idle, so STATUS
never shows a cluster idle while an operation to it is in flight. Counters
are 32 bits and wrap. An operation and an R beat are counted at the second
rising edge of ``clk`` after their transfer, and a W beat at the third. A
busy cycle is counted at the edge that ends it, and a cluster's
shared-memory request at the second edge after the one at which it is
granted. An event whose counting edge is the one at which a clear takes
effect is not counted. A W1C write clears only bits whose event does not
recur in the same cycle.

The AXI4-Lite port handles one write and one read at a time, and takes at
most one transfer on each channel in two ``clk_lite`` cycles. A write is
performed when both its address and data have been taken, and its response
follows. A write to a register on ``clk`` takes effect in the ``clk`` cycle
in which ``lite_phase`` is high.

ERROR bits 3:0 are set when a cluster's ``status_error`` rises, so a W1C
write clears them while the cluster's own flag stays set (an ENABLE CLEAR
operation clears that flag). ERROR bit 4 and IRQ_STATUS bit 2 are set at the
second rising edge of ``clk`` after a DECERR response is handed over on R or
B. ERROR bit 5 is set at the edge after the dispatcher drops an operation
that names no enabled cluster. The dropped operation is still taken from the
link in the cycle in which it is offered, counted in COUNT_OPS and never
seen by a cluster. An operation on an idle link that is taken at rising edge
t is dropped at edge t+2 and sets bit 5 at edge t+3. IRQ_STATUS bit 0 is set
when STATUS bits 5:0 go from non-zero to all zero, and bit 1 by every event
that sets an ERROR bit, also when that bit is already set. STATUS bit 4 is
high while any operation waits in the link buffer, dropped ones included. It
rises at the first rising edge of ``clk`` after the link takes an operation
and falls at the first edge after the dispatcher passes the last waiting one
on or drops it. Bit 5 is high while any AXI4 address is queued or a burst is
active or its R or B response is pending, and write data taken ahead of its
address does not set it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - Effect
   * - ``rst_n`` alone
     - ``op_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready``
       are low and ``axi_bvalid`` and ``axi_rvalid`` are low. Operations
       and bursts in flight are dropped, the clusters and the dispatcher
       return to their reset state, and the counters, STATUS, ERROR and
       IRQ_STATUS read their reset values. ``clk_lite``, ``lite_phase``
       and the AXI4-Lite port keep running, and CTRL and IRQ_ENABLE keep
       their values. Shared and local memory contents are kept but may be
       damaged by writes cut short.
   * - ``rst_lite_n`` alone
     - ``lite_awready``, ``lite_wready`` and ``lite_arready`` are low and
       ``lite_bvalid``, ``lite_rvalid`` and ``lite_irq`` are low. A Lite
       transaction in flight is dropped, so a W1C write that has not yet
       acted clears nothing. CTRL and IRQ_ENABLE return to their reset
       values, which the core uses at once. The core keeps running, and
       ERROR, IRQ_STATUS and the counters keep their values and events,
       including ERROR bit 5 for operations dropped during the reset.
   * - both
     - everything above; ``clk_lite`` runs at the ``clk`` rate while both
       are asserted so that the Lite domain resets.

Each reset is asserted asynchronously and released through a two-stage
synchronizer and a three-stage reset pipeline. Ready and valid outputs go
low at the fourth rising edge of their domain's clock after the reset input
falls, the edge at which the logic behind them enters reset. A port accepts
its first transfer no later than 8 cycles of its clock after its reset input
rises.

The data, identifier and response outputs of a channel are defined only
while its valid is high. After a reset they may be unknown until the first
transfer on that channel (``axi_bid``, ``axi_bresp``, ``axi_rid``,
``axi_rdata``, ``axi_rresp``, ``axi_rlast``, ``lite_rdata``, and the
cluster's ``smem_req_write``, ``smem_req_addr`` and ``smem_req_data``).
Every valid, ready, status and interrupt output, and ``lite_phase``, is
known from the fourth rising edge of its domain's clock after the reset is
asserted.

Contention outcomes
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - lanes of one operation on one local bank
     - served one a cycle, lowest lane first; equal store addresses keep
       the highest lane's data
   * - block mover and lanes on local banks
     - lanes first; the mover gets a cycle after at most four waiting
       cycles; program order holds as in Block moves
   * - five masters on one shared bank
     - round robin; order among masters free; each master in its own order
   * - AXI4 read and write on one address
     - order free unless the read starts after the write's response
   * - partial-strobe AXI4 write and a cluster write on one word
     - atomic: the merged write is performed as if alone
   * - Lite access during ``rst_n``
     - served; core registers read reset values; CTRL writes take effect
   * - counter clear and a counted event at one edge
     - the clear wins
   * - W1C write of an ERROR or IRQ_STATUS bit and the setting of that bit
       in one cycle
     - the setting wins; the bit stays set
