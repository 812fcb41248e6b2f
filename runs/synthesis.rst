First synthesis and the choice of RULES
=======================================

``psi`` is sized by ``RULES``, the number of rule slices. The plan in the
Sebastopol-PSI specification, section Units, puts the block at
9,220 + 3,100 x ``RULES`` cells and leaves ``RULES`` (4 to 12) to the first
synthesis: the value whose count comes nearest 31,000 cells.


How the count was made
----------------------

``tests/count_cells.sh`` synthesizes the sources that design.json lists with
Yosys 0.69 and counts the IHP standard cells under each instance of the top.
It maps as the flow does, with the settings that it reads from flow/config.mk:
the slang front end, the ABC area script (``ABC_AREA = 1``), the slow library
(``LIB_FILES``), an 8,700 ps target and the platform's dont-use list, all from
the run-time platform copy under build/platform. Unlike the flow it keeps the
hierarchy, so that each unit can be counted. Buffers and tie cells are counted
apart, as sign-off's ``logic_cells`` figure does, and the nine SRAM macros are
not cells. Run it from the repository root::

   tests/count_cells.sh 4 build/count_cells/rules_4

A run takes about 80 s on one thread and writes the table to ``cells.txt`` in
its folder, with the flattened netlist ``psi.v`` beside it. Its total agrees
with Yosys's own hierarchy statistics to the cell.

The flow's own synthesis (``do-yosys`` with flow/config.mk, flat) was run too,
at ``RULES`` = 4 and 8, because its netlist is the one that sign-off's size
check reads.


Cells by unit
-------------

Logic cells of the hierarchical synthesis, with buffers and ties aside. Flops
are part of the logic cells and are also given alone.

.. list-table::
   :header-rows: 1
   :widths: 30 12 11 11 11 11

   * - Unit
     - Planned
     - RULES = 4
     - RULES = 7
     - RULES = 8
     - Flops at 8
   * - ``gen_rule[r].u_slice``, each
     - 3,100
     - 10,170
     - 10,172
     - 10,125
     - 1,156
   * - ``u_sample_in``
     - 500
     - 1,229
     - 1,230
     - 1,229
     - 864
   * - ``u_record_builder``
     - 1,700
     - 1,851
     - 3,303
     - 3,545
     - 673
   * - ``u_record_buffer``
     - 860
     - 969
     - 969
     - 969
     - 535
   * - ``u_index_builder``
     - 1,100
     - 2,537
     - 2,546
     - 2,554
     - 352
   * - ``u_index_memory``
     - 750
     - 1,120
     - 1,120
     - 1,120
     - 64
   * - ``u_segment_table``
     - 510
     - 931
     - 943
     - 954
     - 102
   * - ``u_query_engine``
     - 1,500
     - 4,681
     - 4,614
     - 4,547
     - 663
   * - ``u_control``
     - 700
     - 1,038
     - 1,024
     - 1,112
     - 227
   * - ``u_host_link``
     - 1,600
     - 4,152
     - 4,125
     - 4,132
     - 1,484
   * - ``u_rst_smp_sync``, ``u_rst_host_sync``
     -
     - 12
     - 12
     - 12
     - 4
   * - Total
     - 34,020 at 8
     - 59,199
     - 91,093
     - 101,175
     - 14,216
   * - Buffers and ties
     -
     - 3,982
     - 5,940
     - 6,463
     -

Every flop maps to ``sg13g2_dfrbpq_1``, whose scan twin is
``sg13g2_sdfrbpq_1``. One slice divides as follows at ``RULES`` = 4:

.. list-table::
   :header-rows: 1
   :widths: 44 14

   * - Part of ``gen_rule[r].u_slice``
     - Logic cells
   * - four interpolators (``gen_crossing[*].u_lead``, ``u_trail``)
     - 3,034
   * - peak (``u_peak``)
     - 1,951
   * - pulse measurement (``u_pulse``)
     - 1,322
   * - pending queue (``u_queue``)
     - 1,146
   * - qualifier (``u_qualifier``)
     - 1,093
   * - slice registers and glue
     - 1,002
   * - configuration (``u_config``)
     - 610

The flow's flat netlist has fewer logic cells, because constants and unused
outputs propagate across unit boundaries and equal registers merge:

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16

   * - RULES
     - Logic cells
     - Flops
     - ABC buffers
   * - 4
     - 50,324
     - 9,389
     - 54,312
   * - 8
     - 83,336
     - 13,839
     - 89,508

The ABC buffers are removed at the floorplan (``REMOVE_ABC_BUFFERS = 1``). On an
earlier version of the RTL, the hierarchical count at ``RULES`` = 8 gave 95,343
logic cells with the speed script against 103,358 with the area script (both
on the typical library), so the choice of ABC script does not change the
outcome below.


RULES
-----

The counts fit 17,200 + 10,500 x ``RULES`` logic cells in the hierarchical
synthesis and 17,300 + 8,250 x ``RULES`` in the flat one. A slice is 3.3 times
its planned size and the other units together about twice theirs, so no value
in the accepted range comes near 31,000:

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 18

   * - RULES
     - Hierarchical
     - Flat
     - Flat against 31,000
   * - 4
     - 59,199
     - 50,324
     - 1.6 times
   * - 7
     - 91,093
     - about 75,100 (fit)
     - 2.4 times
   * - 8
     - 101,175
     - 83,336
     - 2.7 times
   * - 12
     - about 143,000 (fit)
     - about 116,300 (fit)
     - 3.8 times

Both counts give ``RULES`` = 4, the lowest accepted value, and the block still
has 1.6 to 1.9 times the planned 31,000 cells. No logic was added or removed to move
the count. The count meets the plan only if the slice and the larger units
(query engine, host link, index builder) are reworked, which is a change to the
RTL and to the plan and is not made here.


What follows for the layout
---------------------------

The locked ``cells`` of the specification is 62,000, and the sign-off size
check allows 1.5 times that, 93,000 logic cells, in the flow's netlist.
``RULES`` = 4 (50,324) and ``RULES`` = 8 (83,336) are both inside it, and the
flat fit puts the limit at ``RULES`` = 9.

The planned core is 2,160 x 1,620 um (3.50 mm2) with 1.135 mm2 of macros, and
the plan asks for 53% utilization at the floorplan with scan flops counted.
Areas below are the typical Liberty areas of the flow's netlist without its
ABC buffers.

.. list-table::
   :header-rows: 1
   :widths: 12 22 24 16

   * - RULES
     - Cell area (um2)
     - With scan flops (um2)
     - Utilization
   * - 4
     - 829,000
     - 965,000
     - 60%
   * - 8
     - 1,302,000
     - 1,503,000
     - 75%

Scan adds 14.5 um2 a flop (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1``). The
clock tree, hold buffers and repair add more after placement, so even
``RULES`` = 4 starts above the planned 53% in the planned core.


What was not checked
--------------------

The flat count at ``RULES`` = 7 and 12 is a straight-line fit through the runs
at 4 and 8. The RTL was still being completed during the runs, and the unit
figures moved by up to a few hundred cells between its versions. The figures
above are from the last version run.
