Kuching-ZVC interface
=====================

Kuching-ZVC sits between the NPU and one HBM3E stack. Each of its four slices takes
128-byte lines of 64 BF16 activations from the NPU, stores them compressed through its
own AXI4 manager, and returns them on load, bit-exact. The top holds the offset table
with the size of every stored line, the register port and memory BIST. This document
gives what is seen at the ports and registers. Where two requests can meet on one line
or resource it gives the outcome, or says that the order is free.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - 1.2 GHz (833 ps). NPU streams, AXI4 managers, table, register file and BIST.
   * - ``clk_cfg``
     - 100 MHz, asynchronous to ``clk_core``. Register port pins only.
   * - ``rst_core_n``
     - Reset of the ``clk_core`` domain, low active. It is also the ARESETn of the
       four AXI4 interfaces.
   * - ``rst_cfg_n``
     - Reset of the ``clk_cfg`` domain, low active.
   * - ``scan_clk_top``, ``scan_clk_s0`` to ``scan_clk_s3``
     - 250 MHz scan clocks, used only while ``scan_mode`` is 1.
   * - ``scan_mode``
     - 1 in shift and capture. Selects the scan clocks and bypasses the reset
       synchronizers.
   * - ``scan_en``
     - 1 in shift only.
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - Scan chains. Chains 0 to 7 are the top's, chains 8+8s to 15+8s are slice s.

Both resets may be asserted at any time, independently of each other and of the
clocks' state. Each is taken through a two-flop synchronizer on its own clock, for
assertion as well as release. A reset is therefore *taken* at the second rising edge of
its clock after the pin falls, and *released* at the second rising edge after the pin
rises. Every output of the domain changes only after a clock edge, so the NPU and the
memory controller never see an output change between edges.

Every ``ready`` and ``valid`` output of the domain, and ``reg_ack`` for ``rst_cfg_n``, is
low from the first edge after the one at which the reset is taken until the first edge
after the one at which it is released. These outputs come from flops next to the pins, so
they meet their output budgets. Transfers complete normally up to and including the edge
after the reset is taken, and are then discarded with everything else in flight. From the
next edge on, no transfer completes until the reset has been released. ``reg_ack`` may
fall one edge earlier. While ``scan_mode`` is 1 the reset pins bypass the synchronizers.
The domain's ``ready`` and ``valid`` outputs are then low after the first pulse of its
scan clock, and ``reg_ack`` follows ``rst_cfg_n`` at once.

Line format
-----------

A line is 64 BF16 values, 128 bytes. Value *i* is zero only when all its 16 bits are
zero, so -0.0 (``16'h8000``) is a nonzero value. The line with *N* nonzero values is
stored as follows.

.. list-table::
   :header-rows: 1

   * - N
     - Stored form
     - Code
     - Sectors written and read
   * - 0
     - nothing is written
     - ZERO (``4'hF``)
     - 0
   * - 1 to 60
     - bitmap and packed values
     - ceil((8 + 2N) / 32), ``4'h1`` to ``4'h4``
     - 1 to 4
   * - 61 to 64
     - the 128 bytes unchanged
     - RAW (``4'h0``)
     - 4

The packed form holds the 64-bit bitmap in bytes 0 to 7, bit *i* set when value *i* is
nonzero (bit *i* is bit *i* mod 8 of byte *i*/8). Byte 8 on holds the nonzero values in
lane order, each little-endian, and the rest of the last sector is zero. A sector is 32
bytes. The size boundaries are at N = 12 and 13 (1 and 2 sectors), 28 and 29, 44 and
45, 60 and 61.

Codes ``4'h5`` to ``4'hE`` are never written. A load that finds one reads the line as
RAW.

Line *k* of slice *s* lives at byte address ``BASE[s] + 128 k``. Only its first sectors
are written. The block saves bandwidth, not capacity.

NPU streams
-----------

Each slice has one store stream, one load request stream and one load data stream. All
three follow the valid/ready rules of AXI4-Stream: a transfer completes at a rising edge
of ``clk_core`` with ``valid`` and ``ready`` both high. Once ``valid`` is high it stays
high, with its payload unchanged, until the transfer completes. ``ready`` depends on no
input of the same cycle, and may be low for any number of cycles.

Data beats are 512 bits. Value *i* of a half-line occupies bits ``16i+15:16i``. The
first beat of a line carries values 0 to 31 and the second values 32 to 63.

.. list-table:: Ports of slice s (prefix ``npuS_``)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``st_valid``, ``st_ready``
     - in, out
     - 1, 1
     - store beat handshake
   * - ``st_line``
     - in
     - 13
     - line index, taken from the first beat
   * - ``st_data``
     - in
     - 512
     - half-line
   * - ``st_last``
     - in
     - 1
     - 0 on the first beat of a line, 1 on the second
   * - ``ldreq_valid``, ``ldreq_ready``
     - in, out
     - 1, 1
     - load request handshake
   * - ``ldreq_line``
     - in
     - 13
     - line index
   * - ``ld_valid``, ``ld_ready``
     - out, in
     - 1, 1
     - load data beat handshake
   * - ``ld_line``
     - out
     - 13
     - line index of the request that the beat answers
   * - ``ld_data``
     - out
     - 512
     - half-line
   * - ``ld_last``
     - out
     - 1
     - 0 on the first beat of a line, 1 on the second

A store must send its two beats in order, first beat with ``st_last`` 0. A beat with
``st_last`` 1 that does not follow a first beat, or two first beats in a row, break the
protocol and their outcome is undefined. Load data returns in request order, two beats
for every request.

At 32 lanes each slice moves one line every two cycles in each direction, which is the
full rate of the streams (one beat a cycle). With ``LANES`` at 16 it is one line every
four cycles.

Ordering of one slice
---------------------

Requests of one slice are ordered by their *acceptance*. A store is accepted in the
cycle in which its first beat completes at the pins, and a load in the cycle in which
its request completes. When a store and a load are accepted in the same cycle, the load
is ordered first. A load returns the data of the last store of its line that was ordered
before it, or, if there is none since the table was last initialized, the 128 bytes in
memory at the line's address, unchanged.

To keep that order, the slice keeps at most one request of a line in flight. A store is
in flight from its acceptance until its table update is acknowledged and, if it wrote
memory, its write response has returned. A ZERO store is in flight until its table
update is acknowledged. A load is in flight from its acceptance until its data is in the
reorder buffer, or until its table lookup returns ZERO.

Each stream has a register at its port. A request whose line has an earlier request in
flight, or an older request waiting at the other stream's port, waits in that register,
and the stream's ``ready`` stays low until it moves on. A waiting store therefore holds
back every later load of its line, and is accepted into flight after a bounded wait: it
waits for the requests of its line that were ordered before it, and for nothing else.
Requests of different lines never wait for each other, except for space.

.. list-table:: Requests that meet on one line of one slice
   :header-rows: 1

   * - Case
     - Outcome
   * - store, then load (any later cycle)
     - the load returns the store's data. It waits at its port until the store is out of flight.
   * - load, then store
     - the load returns the older data. The store waits until the load's data is in the buffer.
   * - store and load accepted in the same cycle
     - the load is first and returns the older data.
   * - store, store
     - the second waits. A later load returns the second store's data.
   * - store A, load L, store B
     - L returns A's data. B waits for L, L waits for A.
   * - load, load, store
     - both loads return the older data, in request order.
   * - load X1 in flight, store X waiting, load X2 presented
     - X2 waits behind the store and returns its data.
   * - ZERO store, then load
     - the load returns 64 zeros once the ZERO store's update is acknowledged.
   * - ZERO store between two written stores
     - each store is released by its own acknowledgement and write response.

Different slices never share lines. If two slices' base addresses make their regions
overlap, the order of their accesses to the common memory is free and the data read is
undefined.

AXI4 managers
-------------

Each slice has one AXI4 manager, with 512-bit data and 40-bit addresses, prefix
``axiS_``. Only the signals below are present. The subordinate must assume AxLOCK
normal, AxCACHE ``4'b0011``, AxPROT ``3'b000`` and AxQOS 0.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
     - Values
   * - AW
     - ``awvalid awready awid[5:0] awaddr[39:0] awlen[7:0] awsize[2:0] awburst[1:0]``
     - AWID is always 0, AWSIZE 6 (64 bytes), AWBURST INCR, AWLEN 0 or 1
   * - W
     - ``wvalid wready wdata[511:0] wstrb[63:0] wlast``
     - strobes cover whole sectors
   * - B
     - ``bvalid bready bid[5:0] bresp[1:0]``
     - BID must be 0
   * - AR
     - ``arvalid arready arid[5:0] araddr[39:0] arlen[7:0] arsize[2:0] arburst[1:0]``
     - ARID is the reorder buffer slot, ARSIZE 6, ARBURST INCR, ARLEN 0 or 1
   * - R
     - ``rvalid rready rid[5:0] rdata[511:0] rresp[1:0] rlast``
     -

A store of a line with code 1 or 2 writes one beat at ``BASE + 128k`` (strobes on bytes 0
to 31, or 0 to 63). Codes 3 and 4 and RAW write two beats, strobes on the whole first
beat and on bytes 0 to 31 or 0 to 63 of the second. W beats follow their AW in order, and
a W beat may go out before its AW. Writes use one ID, so write responses return in order.

A load reads one beat for codes 1 and 2 and two beats for codes 3, 4, RAW and the unused
codes. A ZERO line issues no read. Read responses of different IDs may return in any
order and may interleave beat by beat. The beats of one burst return in order.

A response other than OKAY is reported and otherwise treated as OKAY: the store is
released, and the load's line is delivered from the data returned. Its slice's bit in
``AXI_ERR`` is set.

The slice accepts read and write responses at full rate whenever it has space. It keeps
``rready`` low only while the holding buffers of the reorder buffer are full, and
``bready`` is always high outside reset.

Latency covered at full rate
----------------------------

The reorder buffer has 64 slots and the store tracker 32 entries. Loads keep full rate
while the AXI read latency (AR handshake to the first R beat) is at most 100 cycles at 32
lanes and 200 cycles at 16 lanes. Stores keep full rate while the write latency (last W
beat to B) is at most 40 cycles at 32 lanes and 100 cycles at 16 lanes. Longer latencies
are served correctly at a lower rate.

A load's latency is at most 11 cycles when the line is at the head of the reorder buffer
and ``ld_ready`` is high. It is counted from the ``clk_core`` edge at which the first R
beat is transferred to the edge at which the first ``ld_data`` beat is transferred.

Offset table
------------

The top keeps a 4-bit code for every line of every slice, 32,768 codes in eight banks of
256 words of 64 bits. Line *k* of slice *s* is in bank ``(k[2:0] + 2s) mod 8``, word
``{s, k[12:7]}`` and nibble ``k[6:3]``.

A store's update is a read-modify-write of its word, and a load's lookup a read.
Forwarding inside each bank makes every request see all earlier updates of its word from
the same port. Lookups and updates of one slice are not ordered against each other in the
table, and need not be, because a slice keeps at most one request of a line in flight.
Slices never share a word.

The table is initialized to RAW (all words zero) after every core reset, after a table
clear and after BIST. Initialization takes 256 cycles, and no NPU stream is ready while
it runs.

Register port
-------------

The register port runs on ``clk_cfg`` and is registered at its pins. It uses a
four-phase handshake.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - request, held high until ``reg_ack`` is high, then low. ``reg_req`` may stay high
       any number of cycles after ``reg_ack`` rises.
   * - ``reg_ack``
     - out
     - 1
     - acknowledge, high after the access is done, low after ``reg_req`` falls
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - byte address; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high and held until the next access completes

``reg_write``, ``reg_addr`` and ``reg_wdata`` must be stable from the rising edge of
``clk_cfg`` at which ``reg_req`` is first seen high until ``reg_ack`` is seen high. A new
request may start once ``reg_ack`` has been seen low. With the core domain out of reset
and the table not being initialized, ``reg_ack`` is high after the third rising edge of
``clk_cfg`` that follows the one at which ``reg_req`` is first seen high. Reads of unmapped
addresses return 0, and writes to them are ignored but acknowledged.

The register file lives in ``clk_core``. The access is performed there only while the
core domain is out of reset and the table is not being initialized, so an access during
either completes after it.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - ``0x00``
     - CTRL
     - [3:0] ENABLE, [8] TABLE_CLEAR, [9] BIST_START
     - RW, W1, W1
     - 0
     - ENABLE bit s enables slice s. Writing 1 to TABLE_CLEAR or BIST_START requests the
       operation; the bit reads 1 until the operation has ended.
   * - ``0x04``
     - STATUS
     - [3:0] IDLE, [8] INIT_BUSY, [9] BIST_BUSY, [10] BIST_DONE
     - RO
     - ``0xF``
     - IDLE bit s is 1 when slice s holds no request. BIST_DONE is set when BIST ends and
       cleared when it starts.
   * - ``0x08``
     - BIST_FAIL
     - [7:0] banks 0 to 7, [8+4s+k] sector macro k of slice s
     - RO
     - 0
     - result of the last BIST, one bit a macro, cleared when BIST starts
   * - ``0x0C``
     - AXI_ERR
     - [3:0] write error of slice s, [11:8] read error of slice s
     - W1C
     - 0
     - set by a B or R response other than OKAY, at most four ``clk_core`` cycles after
       the response's handshake. A new error wins over a W1C write of its bit in the
       same cycle.
   * - ``0x10 + 8s``
     - BASE_LO[s]
     - [31:7] address bits 31:7
     - RW
     - 0
     -
   * - ``0x14 + 8s``
     - BASE_HI[s]
     - [7:0] address bits 39:32
     - RW
     - 0
     -
   * - ``0x30 + 4s``
     - STORE_LINES[s]
     - [31:0]
     - RO
     - 0
     - stores of slice s released, counted modulo 2^32
   * - ``0x40 + 4s``
     - LOAD_LINES[s]
     - [31:0]
     - RO
     - 0
     - loads of slice s delivered (second beat taken), modulo 2^32
   * - ``0x50``
     - TABLE_INDEX
     - [12:0] line, [17:16] slice
     - RW
     - 0
     - a write starts a read of that line's code
   * - ``0x54``
     - TABLE_DATA
     - [3:0] code, [31] VALID
     - RO
     - 0
     - VALID is cleared by a write to TABLE_INDEX and set when the code has been read

Bits not listed read 0, and writes to them are ignored.

BASE registers may be changed only while their slice is disabled and idle. The slice
takes BASE when it accepts a request, so a change at another time leaves the address of
requests near it undefined. The table keeps the codes of lines stored at the old base, so
software clears the table, or stores every line again, after moving a base.

Enabling and disabling a slice
------------------------------

A slice whose ENABLE bit is 0 accepts no new request: its ``st_ready`` and
``ldreq_ready`` are low. It stops at a line boundary: a store whose first beat was
accepted still takes its second beat. Everything accepted is completed: writes are sent
and answered, and loads are delivered, as fast as the NPU takes them. The slice is idle
(STATUS.IDLE) when it holds nothing at all: no request at its ports' registers or in
flight, no data in the reorder buffer or the output register, and no table request or
response pending. A disabled slice that the NPU does not drain never becomes idle.

Table clear and BIST
--------------------

A request for a table clear or for BIST acts as a disable of every slice while it is
pending and running. The operation starts once all four slices are idle and the table
has no request left. A clear writes RAW to every word (256 cycles). BIST runs March C-
on all 24 macros, records a fail bit for each, and then initializes the table. Slices
then accept requests again as their ENABLE bits say. Because the codes are lost, every
line reads as RAW afterwards, as it does after a core reset.

The two operations run one at a time. A request of either while one is pending or
running is ignored, and the bit of the ignored operation reads 0. If both bits are
written in one access, BIST is taken. BIST_BUSY is 1 while the march runs, and the
table initialization that follows it shows only in CTRL.BIST_START, because register
accesses wait while the table is initialized.

A read of the table through TABLE_INDEX can meet updates of the same word. It returns
the code that the line had at some cycle between the write of TABLE_INDEX and the
setting of VALID; which one is free. A read requested while the march or a table
initialization runs is made after it ends.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_core_n`` alone
     - All four slices, the table, the register file and BIST return to their reset
       state. Every request in flight and every beat not yet delivered is discarded. The
       AXI4 subordinates reset with the block. After release the table is initialized,
       the slices stay disabled until ENABLE is written, and every line reads as RAW.
       An access of the register port that is pending at the reset is performed once the
       initialization has ended; one that was performed just before the reset may be
       performed a second time. ``reg_ack`` stays high until ``reg_req`` falls.
   * - ``rst_cfg_n`` alone
     - ``reg_ack`` goes low at the edge at which the reset is taken and ``reg_rdata`` one
       edge later. An access in progress may or may not be
       performed; the requester must start it again. The core domain is not disturbed:
       slices, table and register contents keep their state.

Test protocol
-------------

``scan_mode`` is 1 for the whole test. In shift (``scan_en`` 1) the top's chains take
``scan_clk_top`` and slice s takes ``scan_clk_sS``, each 4 ns, rising at 0, 0.8, 1.6, 2.4
and 3.2 ns of the period. Every capture pulse is preceded and followed by one scan period
in which no scan clock pulses, and ``scan_en`` changes only in those periods. In each
capture only one level's scan clock pulses, so no path between levels is launched and
captured by clocks from different chip routes. Chains are 0 to 7 in the top and 8 to 39
in the slices, balanced within each level; their lengths and order are in the scan chain
description written by the flow.
