Kuching-ZVC microarchitecture
=============================

This note gives the units of each level and the signals between them. What is seen at
the block's ports is in the interface specification; this note adds only what the units
agree on inside. Every module is in its own file under ``rtl/``, named as the module.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``zvc_slice``
     - ports, admission and ordering, store tracker, reorder buffer slots, table ports,
       AXI4 channels, output register, status
   * - ``zvc_store_datapath``
     - zero detect, prefix sum, compactor, line assembly, sector packer
   * - ``zvc_load_datapath``
     - sector aligner and expander
   * - ``zvc_rob``
     - holding buffers, write and head-read schedule of the four sector macros
   * - ``zvc_rob_ram``
     - wrapper of one ``fakeram7_64x256`` with its BIST mux and collar

Control modules below ``zvc_slice`` (``zvc_slice_*``) are the slice's own choice.

Admission
~~~~~~~~~

Each stream has one port register. ``npu_st_ready`` and ``npu_ldreq_ready`` are high when
the port register is empty or its request moves on in the same cycle. Both depend only on
registered state, never on the inputs of the cycle.

A request at the head of a port register moves on (is admitted) when:

- its line matches no store tracker entry and no reorder buffer slot that is still in
  flight,
- the other port register holds no older request of the same line (a store and a load
  that arrived in the same cycle count the load as older),
- the resources it needs are free: a reorder buffer slot for a load, a tracker entry and
  space in the write path for a store.

The enable gates only ``ready``. A request already taken into a port register is
admitted when its line and resources allow, disabled or not, so a disabled slice always
drains to idle.

Entries made at admission are searched from the next cycle on. The second beat of a
store is never held by ordering, only by space. The architecture's ordering rules and the
message model describe the same rule.

Store datapath
~~~~~~~~~~~~~~

``zvc_store_datapath`` is a pipeline without stalls: the control admits a line only when
the write path has room for it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``in_valid``
     - in
     - 1
     - a half-line beat; at 16 lanes at most every second cycle
   * - ``in_last``
     - in
     - 1
     - 0 for values 0 to 31, 1 for values 32 to 63
   * - ``in_data``
     - in
     - 512
     - the beat as received
   * - ``in_side``
     - in
     - ``SIDE_W``
     - control's tag for the line, taken with the first beat
   * - ``out_valid``
     - out
     - 1
     - one stored line image, fixed latency after the second beat
   * - ``out_code``
     - out
     - 4
     - ZERO, 1 to 4, or RAW
   * - ``out_data``
     - out
     - 1024
     - bytes 0 to 127 as written to memory, zero after the last sector
   * - ``out_side``
     - out
     - ``SIDE_W``
     - the tag given with the line

The parameter ``SIDE_W`` is set by the instance. The latency is a localparam
``LATENCY`` of the module.

Load datapath
~~~~~~~~~~~~~

``zvc_load_datapath`` is a pipeline without stalls: the control reads a line out of the
reorder buffer only when the output register has room for it.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``in_valid``
     - in
     - 1
     - one line; at 32 lanes at most every second cycle, at 16 every fourth
   * - ``in_code``
     - in
     - 4
     - the line's code
   * - ``in_data``
     - in
     - 1024
     - the four sectors, sector k at bits ``256k+255:256k``; don't care for ZERO
   * - ``in_side``
     - in
     - ``SIDE_W``
     - control's tag
   * - ``out_valid``
     - out
     - 1
     - one half-line, the second one cycle (16 lanes: two cycles) after the first
   * - ``out_last``
     - out
     - 1
     - 0 for values 0 to 31, 1 for 32 to 63
   * - ``out_data``
     - out
     - 512
     - the half-line
   * - ``out_side``
     - out
     - ``SIDE_W``
     - the tag

Its latency from ``in_valid`` to the first ``out_valid`` is at most three cycles.

Reorder buffer
~~~~~~~~~~~~~~

``zvc_rob`` holds the four ``zvc_rob_ram`` instances (sector 0 to 3). Beat 0 of a line
carries sectors 0 and 1 and goes to pair A (macros 0 and 1), beat 1 carries sectors 2 and
3 and goes to pair B. Cycles alternate between write cycles, in which each pair takes one
beat from its holding buffer, and read cycles, in which the head line is read.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1, 1
     - a returned beat; ``wr_ready`` is registered (low while its pair's holding buffer
       could overflow)
   * - ``wr_slot``, ``wr_beat``, ``wr_data``
     - in
     - 6, 1, 512
     - slot, beat number within the line, data
   * - ``wr_done``, ``wr_done_slot``, ``wr_done_beat``
     - out
     - 1, 6, 1
     - the beat is in its macros and a head read will return it
   * - ``rd_valid``, ``rd_ready``
     - in, out
     - 1, 1
     - read of a head line; taken in a read cycle
   * - ``rd_slot``, ``rd_pairs``, ``rd_side``
     - in
     - 6, 2, ``SIDE_W``
     - slot, pairs to enable (01 for codes 1 and 2, 11 for two-beat lines, 00 for ZERO)
   * - ``rd_out_valid``, ``rd_out_data``, ``rd_out_side``
     - out
     - 1, 1024, ``SIDE_W``
     - the line, two cycles after ``rd_valid`` and ``rd_ready``; pairs not read are zero
   * - ``idle``
     - out
     - 1
     - holding buffers empty
   * - ``bist_*``
     - in, out
     -
     - as at the slice's ports

A pair's holding buffer takes beats at one a cycle and drains one every two cycles. A
read with ``rd_pairs`` 00 enables no macro and still returns its side band with the same
latency, so a ZERO line keeps its place.

Load latency budget
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - R beat into the slice's R register
     - 1
   * - holding buffer and write cycle
     - 2
   * - second beat of the line, one cycle behind
     - 1
   * - completion seen, head read issued in a read cycle
     - 1
   * - macro read and its register
     - 2
   * - aligner and expander
     - 3
   * - output register
     - 1
   * - total
     - 11

Table client
------------

Each slice has two table ports, both valid/ready with registered ``ready`` from the top.

- Lookup: ``tbl_lk_valid``, ``tbl_lk_ready``, ``tbl_lk_line``, ``tbl_lk_tag`` (the slot).
  The response ``tbl_lk_rsp_valid``, ``tbl_lk_rsp_tag``, ``tbl_lk_rsp_code`` comes once
  for each lookup, in any order, and cannot be refused.
- Update: ``tbl_up_valid``, ``tbl_up_ready``, ``tbl_up_line``, ``tbl_up_code``,
  ``tbl_up_tag`` (the tracker entry). The acknowledgement ``tbl_up_ack``,
  ``tbl_up_ack_tag`` comes once for each update, at its write-back, in any order.

The top holds a short queue for each of the eight ports. A bank takes requests with
round-robin over the queues, and a queue may issue past a head that waits for a busy
bank, but never past an older request to the same bank.

Configuration and BIST
----------------------

- ``cfg_enable`` is the slice's effective enable: its ENABLE bit, low while a clear, a
  BIST or an initialization is pending or running.
- ``cfg_base`` is held static while the slice is not idle.
- ``cfg_idle`` is registered. ``cfg_st_done``, ``cfg_ld_done``, ``cfg_err_wr`` and
  ``cfg_err_rd`` are one-cycle pulses, one for each event.
- BIST: while ``bist_run`` is 1 the collars own the macros. ``bist_we`` writes and
  ``bist_re`` reads and compares address ``bist_addr`` of all four macros with the word
  ``{256{bist_data}}``. A mismatch sets that macro's sticky ``bist_fail`` bit at most four
  cycles after the command. ``bist_clear`` clears the bits. The controller starts BIST
  only with the slice idle.

Top
---

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``zvc_top``
     - four slices, clock muxes, reset synchronizers, scan port routing
   * - ``zvc_table``
     - crossbar, eight bank pipelines, initialization, register read port
   * - ``zvc_table_queue``
     - queue of one slice port (four requests) with a response slot reserved for each
       request taken, so that a response that the slice cannot refuse always has room
   * - ``zvc_bank``
     - arbitrate, read, merge with forwarding, write back
   * - ``zvc_table_ram``
     - wrapper of one ``fakeram_256x64`` with its BIST mux
   * - ``zvc_reg_port``
     - ``clk_cfg`` pin registers and the handshake crossing
   * - ``zvc_regfile``
     - registers, counters, clear and BIST sequencing
   * - ``zvc_bist``
     - March C- over the eight banks and the sixteen sector macros
   * - ``zvc_clock_mux``, ``zvc_reset_sync``, ``zvc_sync``
     - wrappers of the clock muxes, reset synchronizers and two-flop synchronizers
