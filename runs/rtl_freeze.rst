RTL freeze
==========

The RTL is frozen at ``37e0fbb``. That is the RTL that both levels went through clock
tree, routing, ECO and GDS with in this pass, and that the slice's recorded sign-off and
the top's sign-off runs read. From now on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The outlines that the floorplan stage derives from this RTL (see the plan, "Outlines at
RTL freeze"):

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Die area
     - Utilization at the floorplan
   * - Slice
     - 173.3 x 207.9 um, 1.2:1
     - 36,026 um2
     - 46% of the core, cells and the four ROB macros
   * - Top
     - 820.8 x 229.0 um
     - 187,930 um2
     - the table column's own cells at 50% of its free area

The runs of this pass found no fault that calls for an RTL change. Their open items are
in timing (the top's test modes) and are listed in ``signoff/pending``.
