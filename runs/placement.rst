Placement timing: synthesis script, pipelining and repair
=========================================================

The first placements of the full block at ``RULES`` = 4 missed the 8.70 ns
sample clock by several nanoseconds at the slow corner. Three causes were
found in the paths and fixed in turn. All figures below are setup slack at
slow_1p08V_125C with ideal clocks, 0.25 ns uncertainty and 5% derates, and
placement parasitics.

Ripple chains from the area script
----------------------------------

With ``ABC_AREA = 1`` the 44-bit clock counters, the drop counters and the
width subtracts were mapped as chains of ``nor2``/``inv`` pairs, one stage per
bit. The worst path before repair, at commit 05ad532's RTL and the flow
settings of that time, ran 40 levels from ``u_sample_in.write_slot`` into a
queue's drop counter::

   u_sample_in.write_slot$_DFF_PN1_/Q    0.86
   ...
   _158656_/Y (sg13g2_o21ai_1)           12.43
   _158668_/Y (sg13g2_nor2_1)            13.78    carry chain, 0.15 to 0.3 ns a bit
   ...
   gen_rule[0].u_slice.u_queue.drop_count[2]/D   17.91   slack -9.83

The same RTL synthesized with ABC's speed script (``ABC_AREA = 0``) gave a
worst slack of -1.16 ns on the synthesized netlist against -5.86 ns, and
fewer cells (91,870 against 104,435 with ABC's buffers). The flow now uses
the speed script.

Long paths in the RTL
---------------------

A scratch ``repair_timing`` on that placement (build of the speed script,
RTL before pipelining) left -1.79 ns and showed paths of 25 to 40 levels in
the slice queues and pulse stage, the record builder, the index builder's
width extremes and the query engine's window conversion. They were pipelined
in commit 12366db, and the node registers were given their own SRAM read data
in d0b7a97, since the merged register had put a select between
``A_DOUT`` and the flop (macro access 6.65 ns, slack -1.79 ns).

Repair at placement
-------------------

``flow/scripts/place_repair.tcl`` now sizes and buffers the long paths after
detailed placement, as part of ``make place``, so that the clock tree starts
from met logic. It runs with ``scan_en`` and ``scan_mode`` free, as the flow
does, which also times the shift enable to every scan flop.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 16 22

   * - Run
     - WNS before repair (ns)
     - WNS after repair (ns)
     - TNS after (ns)
     - Worst after repair
   * - Area script, commit 05ad532 RTL
     - -9.83
     - not run
     -
     - drop counter carry chain
   * - Speed script, RTL before pipelining
     - -7.67
     - -1.79
     - -137.9
     - leaf SRAM read data into the merged node register
   * - Speed script, commit d0b7a97, scan held (sign-off's functional mode)
     - -4.38
     - -0.05
     - -0.06
     - index builder reset recovery
   * - Speed script, commit 98d11a5, scan free (flow mode)
     - -5.88
     - -0.47
     - -1,396
     - ``scan_en`` into scan enables (path delay group); clk_smp -0.46 at
       ``u_sample_in.spine_count[43]``
   * - Two repair passes, commit b214e34, scan free (flow mode)
     - -4.41
     - -0.13
     - -26.1
     - reset bypass recovery (path delay group); clk_smp -0.12 at
       ``u_record_builder.acc_seq[19]``

The last run's clk_smp endpoint was the upper half of the clock counter,
whose carry came from a 22-bit AND of the lower half. Commit 5f2ea60
registers that carry one edge ahead. At that commit one repair pass left
-0.54 ns (clk_smp -0.47 ns at ``u_query_engine.record[47]``), because the
first pass stops at the worst path. A second pass with a 0.1 ns margin over
every violating endpoint (commit 7d7a6db) gives, from a clean checkout at
b214e34::

   place_repair: before repair
   worst slack max -4.41
   tns max -41246.50
   place_repair: after repair
   worst slack max -0.13
   tns max -26.10

The worst clk_smp endpoint is then ``u_record_builder.acc_seq[19]`` at -0.12
ns, inside 5% of the period (0.44 ns).

What was not checked
--------------------

No clock tree has been built, so the slack of every row uses ideal clocks.
Hold was not repaired at placement. The ``scan_en`` paths in the flow mode
carry the full 4.35 ns input budget of a functional port into about 10,000
scan enable pins through the flow's fanout buffers. Sign-off holds
``scan_en`` by case analysis in ``func`` and times these paths in ``shift``,
against its 20 ns budget of the 40 ns period (run record "Fourth pass",
section "The scan enable in shift").
