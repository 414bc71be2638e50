RTL read differently by the sign-off front end
==============================================

The first mutation run at the top stopped before any mutant: with no mutant on, every run
but shift failed on the RTL as the sign-off's front end reads it, while all twelve passed
in both simulators.

::

   ERROR mutants  with no mutant on, run test=workload of zvc_tb does not pass on the RTL
                  as Yosys reads it: ERROR slice 1 line 3782 beat 0: written byte 2 is 00,
                  expected fd (code 4)

We read the RTL the same way (read_slang, proc, flatten, the same optimizations), wrote
it out and ran the testbench on it. Two constructs were read wrongly:

- the write of the first beat's bitmap into ``first_bitmap[index * LANES +: LANES]`` in
  the sector packer lost chunk 1, so bytes 2 and 3 of every stored line were zero;
- the nibble select and merge ``word[4*merge_nibble_q +: 4]`` in the bank pipeline
  returned wrong codes, so loads read the wrong number of beats.

Both are now loops over constant slices. A differential run of the store datapath (400
random lines, RTL against the front end's reading) went from 400 mismatches to none, and
all twelve runs pass on the front end's reading of the whole top.

.. list-table::
   :header-rows: 1

   * - Reading of the RTL
     - Runs passing before
     - Runs passing after
   * - simulators
     - 12 of 12
     - 12 of 12
   * - sign-off front end
     - 1 of 12
     - 12 of 12
