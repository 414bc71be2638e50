Kuching-ZVC protocol models
===========================

The ordering of a slice rests on two rules. A slice keeps at most one request of a line
in flight, and the older of a store and a load waiting at the two port registers goes
first. The offset table adds a third, its bank pipeline, which must show every request
all earlier updates of its word. We checked both with Rumur before the RTL, in two small
Murphi models under ``model/``. The message model (``messages.m``) has the slice, the
table and AXI as processes that exchange messages. The bank pipeline model
(``bank_pipeline.m``) is one table bank, cycle by cycle.

``make model`` builds and runs both, then runs every variant listed below and fails if a
variant finds no counterexample. It runs outside CI and writes the checkers and their
logs to ``build/model/``. The generated C is compiled with ``cc -O2 -mcx16`` and the
default models run on four threads. Rumur comes from the Debian package ``rumur``
(v2025.02.02).

Message model
-------------

The model holds one slice with its two port registers, the store tracker, the reorder
buffer slots, the table and one AXI4 subordinate with its memory.

- The NPU presents a store (line and value) or a load (line) at an empty port register,
  or both in one cycle. A request is ordered when it is taken at the pins. A ghost copy
  of each line's last store gives the value that every load must return.
- Admission follows the rules of the microarchitecture (Admission), with one change
  described under Findings. A request is admitted when its line has nothing in flight in
  the tracker or in a reorder buffer slot, the other port register holds no older request
  of its line, and a slot or entry is free. One bit records which port register is older.
  A store and a load taken in one cycle count the load as older.
- A store sends its table update (tagged with its entry) and, unless it is ZERO, one AW
  and W message. Both go in either order. It leaves the tracker when its update is
  acknowledged and, if it wrote, its B has returned.
- A load sends a lookup tagged with its slot. A ZERO code completes the slot at once.
  Any other code sends an AR with the slot as ID. The load is delivered from the head
  slot only.
- The table performs lookups and updates in any order and answers in any order. It
  keeps no order between the requests of the slice.
- The subordinate performs reads and writes in any order against each other. Writes
  carry one ID, so their B responses return in the order of the AW.
- The register file can write ENABLE and TABLE_CLEAR. A clear starts once the slice is
  idle, sets every code to RAW and makes every line's expected value the raw bytes in
  memory.

Each stored value has its own code, so a load that combines the code of one store with
the memory of another decodes to a distinct garbage value. Every receiver asserts that
it expects the message that arrives (an acknowledgement, a B, a lookup response or R
data).

.. list-table:: Size of the message model
   :header-rows: 1

   * - Item
     - Size
   * - lines (symmetric)
     - 2
   * - store values
     - 3 and ZERO, given in turn
   * - reorder buffer slots
     - 2
   * - tracker entries
     - 2
   * - requests taken at the pins
     - 6
   * - register writes
     - 2

The model checks:

- data, a load returns the value of the last store of its line ordered before it,
- order, loads are delivered in the order they were taken,
- bounded wait, no request is admitted past an older waiting request of its line (a
  counter that must stay 0),
- unexpected messages, as above,
- deadlock. The request and register budgets make every run finite, and an idle slice
  keeps one empty rule enabled, so a state with no rule enabled is a deadlock. This
  covers a request that is never admitted, a store that is never released and a clear
  that never starts.

The model leaves out the two beats of a line, the datapaths, space in the write path,
the holding buffers of the reorder buffer, error responses, BIST (it acts on the slices as a clear does), other
slices, and resets. A read is one atomic access of the memory.

Bank pipeline model
-------------------

The model is one bank with two port queues of two entries each. The arbiter takes the
oldest entry of a queue that is meant for this bank, round-robin between the queues.
Entries for another bank stand for a busy bank and leave the queue at cycles chosen by
the checker, so a queue may issue past them. Each port may send lookups and updates, and
port p owns nibble p of both words. This is wider than the real split into a lookup port
and an update port, and it lets the model state its check by the order of one port.

.. list-table:: Timing of one request issued in cycle c
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - c
     - arbitrate
     - no issue while an update is in merge, because its write-back uses the next cycle
   * - c+1
     - read
     - SRAM read
   * - c+2
     - merge
     - read data returns and the pending write-back word replaces it when the words
       match. A lookup is answered. An update writes its nibble into the word.
   * - c+3
     - write back
     - SRAM write of an update, which is then acknowledged

A lookup therefore takes one bank cycle and an update two. Codes are 2 bits and each
port writes its codes in turn (1, 2, 3), so a lost or stale code shows as a different
value. Each port sends four requests.

The model checks:

- every lookup returns the code of the latest update to its nibble sent before it by its
  own port,
- no update is lost, so the SRAM equals the expected words whenever the bank is idle,
- every request is answered exactly once (a lookup by its response, an update by its
  acknowledgement),
- round-robin, a queue with an issuable request is passed at most once,
- bounded wait, an issuable request waits at most three cycles. This also rules out
  deadlock.

With two queues the wait bound of three cycles is exact, and the model fails at two.
Round-robin lets every other queue issue at most once ahead of a request and an update
holds the bank for two cycles, so at a bank's eight queues the wait is at most 16 cycles.
The model does not check that size. It also leaves out initialization, the clear, BIST,
the register read port, and requests that cross between ports of the two kinds.

Decisions
---------

These points are not fixed by the specification and were decided for the models. The RTL
must keep to them or the models must be changed with it.

- A request already in its port register is admitted while the slice is disabled. Only
  the pins stop taking requests.
- The age of the two port registers is one bit, set when the second request arrives.
  Admission needs nothing more.
- A store may send its table update and its AW in either order.
- The table needs no order between a slice's lookups and updates, because the slice never
  has a lookup and an update of one line outstanding together.
- An update is acknowledged at its write-back. A request sent after the acknowledgement
  reads the written SRAM and needs no forwarding.
- A request that arrives in a queue can be issued from the next cycle.
- The arbiter stalls a cycle whenever an update is in merge. This is the only stall, and
  forwarding from the write-back register is the only bypass.

Results
-------

.. list-table:: Runs of the default models
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
     - Result
   * - message
     - 28,575,584
     - 132,423,664
     - 97 s
     - 1.7 GB
     - no error
   * - bank pipeline
     - 5,315,184
     - 31,674,372
     - 105 s
     - 0.2 GB
     - no error

Both ran on four threads. One request fewer cuts a run by a factor of five to ten. The
message model at five requests took 20 s (6.2 million states) and the bank pipeline model
at three requests a port took 10 s (0.6 million states).

Counterexamples
---------------

Each variant flips one design-rule constant at the top of its model. ``make model`` runs
them on one thread, so each trace is a shortest one.

.. list-table:: Variants
   :header-rows: 1

   * - Variant
     - Failing check
     - Trace
     - Rule that fixes it
   * - ``OLDER_FIRST`` false (a load always goes first)
     - bounded wait
     - store of X taken, load of X taken later, load admitted first
     - older of the two port registers goes first (case 1)
   * - ``SEARCH_TRACKER`` false
     - data
     - store of X taken and admitted, load of X taken and admitted, lookup finds RAW,
       load returns the old line
     - one request of a line in flight (case 2)
   * - ``SEARCH_ROB`` false
     - data
     - ZERO store and load of X in one cycle, load admitted, store admitted and its
       update performed before the lookup, load returns zeros
     - one request of a line in flight (case 3)
   * - ``ZERO_TAKES_B`` true
     - deadlock
     - ZERO store of X admitted and acknowledged, then waits for a B that never comes
     - a ZERO store is released by its acknowledgement alone (case 4)
   * - ``RELEASE_ON_ACK`` true
     - unexpected message
     - written store acknowledged and released, then its B arrives
     - a written store waits for its B (case 5)
   * - ``ADMIT_WHEN_DISABLED`` false
     - deadlock
     - store of X taken, ENABLE cleared and TABLE_CLEAR written, store never admitted,
       clear never starts
     - admission does not depend on enable (case 6)
   * - ``FORWARD`` false
     - lookup data
     - update of word 0, lookup of word 0 on the same port in the next cycle reads the
       SRAM before the write-back
     - forward the pending write-back word (case 7)
   * - ``OLDEST_FIRST`` false
     - lookup data
     - the other port keeps the bank busy, one port queues an update then a lookup of
       word 0, and the lookup is issued first
     - never issue past an older request to the same bank (case 8)
   * - ``ROUND_ROBIN`` false
     - round-robin
     - both ports send lookups every cycle, port 1 is passed twice
     - round-robin (case 9)
   * - ``UPDATE_STALL`` false
     - SRAM read and write in one cycle
     - update issued, lookup issued two cycles later, its read meets the write-back
     - stall while an update is in merge (case 10)

We also broke each check once by hand, to see it fail. Turning off forwarding and
lookups together failed "update lost" after two updates of word 0 from the two ports in
consecutive cycles. Dropping the acknowledgement failed "request not answered", and
answering a lookup twice failed the exactly-once assertion. Delivering the youngest
done slot failed "load delivered out of order", and a wait bound of two failed "request
waited too long".

Findings
--------

The models showed two places where the specification is wrong or unclear.

- The microarchitecture (Admission) admits a request only while the slice is enabled.
  The interface specification (Enabling and disabling a slice) says that everything
  accepted is completed and the slice becomes idle, and (Table clear and BIST) a clear
  starts only once every slice is idle. A store taken into its port register and then
  held, for example behind an in-flight load of its line, is never admitted once
  TABLE_CLEAR or BIST_START is written. The slice never becomes idle, so the clear never
  starts and the enable never returns. No register write can undo it. With ENABLE
  cleared alone the slice stays busy until it is enabled again. The models admit a
  request already in its port register regardless of enable, and then pass.
- The interface specification (Offset table) says that the order of a slice's table
  accesses is that of its requests. That holds within one port only. A lookup sent a
  cycle after an update of the same word, on the other port, is issued first when the
  update waits in its queue behind an older request to the bank and round-robin favours
  the lookup port. The slice does not rely on the order, because of the one-in-flight
  rule, and the message model passes with a table that keeps no order at all.

Bench cases
-----------

Line numbers are of slice 0. Lines 40 and 48 share bank 0 and word 0 (nibbles 5 and 6),
and line 41 is in bank 1. Unless stated, line 40 holds a known packed line P, every
response is OKAY and the NPU takes load data at once.

1. Store waiting behind a load. The read of a load X1 of line 40 is held 50 cycles. A
   store S of line 40 (new line Q) is taken two cycles after X1, and loads X2, X3 and X4
   of line 40 follow, one every four cycles. X1 returns P. The AW of S is issued before
   the AR of X2, and X2 to X4 return Q.
2. Load right behind a store. A store of line 40 with 64 nonzero values (RAW) is taken in
   cycles 0 and 1, and a load of line 40 is taken in cycle 2. The load returns the
   stored line and its AR follows the store's B. Repeat with a ZERO store, where the load
   returns zeros and issues no AR.
3. Store and load in one cycle. A ZERO store and a load of line 40 are taken in the same
   cycle. The load returns P, and a second load taken afterwards returns zeros. Repeat
   with store A of 60 values, load L, then store B of 5 values on line 40, with a write
   latency of 40 cycles. L returns A, and the AW and table update of B follow L's R.
4. ZERO store alone. A ZERO store of line 40 with no other traffic issues no AW, is
   counted in STORE_LINES and leaves STATUS.IDLE at 1. A load of line 40 then returns
   zeros. Repeat with written stores of lines 41 and 42 around a ZERO store of line 40.
   Each is released and each line loads back its own data.
5. B long after the acknowledgement. A store of line 40 with 10 nonzero values gets its B
   60 cycles after the AW, while its table update is acknowledged at once. A load of line
   40 taken right after the store issues its AR only after the B and returns the new line.
6. Clear while a request waits. As case 1, and TABLE_CLEAR is written while S waits at
   its port. S is admitted after X1's data is in, its B returns, the clear then runs and
   CTRL.TABLE_CLEAR reads 0 again. A load of line 40 afterwards returns the 128 bytes in
   memory. Repeat with ENABLE cleared instead of a clear, where STATUS.IDLE must rise
   after S is released.
7. Two updates of one word. At the table ports, slice 0 sends updates of line 40 (code 2)
   and line 48 (code 3) in consecutive cycles. After both acknowledgements, lookups of 40
   and 48 return 2 and 3. At the NPU, stores of lines 40 and 48 in consecutive line slots
   load back correctly. A lookup of line 40 sent in the cycle after its update's
   acknowledgement returns the new code.
8. Queue order. At the table ports, with bank 0 kept busy by other slices, the update
   port of slice 0 sends updates of line 40 with code 2 and then code 3. A lookup after
   both acknowledgements returns 3.
9. Round-robin. All eight ports send requests to bank 0 every cycle. A port with a
   waiting request is granted before any other port is granted twice, and no request
   waits more than 16 cycles.
10. Read against write-back. An update of line 40 is sent and, two cycles after it is
    taken by the bank, a lookup of line 48 is sent, so that its read would fall in the
    update's write-back cycle. The lookup returns the right code, and the table RAM
    never sees a read and a write in one cycle.
