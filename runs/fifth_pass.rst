Fifth pass: the four-state run on a new layout
==============================================

The layout of commit 053ea02 passed sign-off, but the project's four-state
run (``tests/four_state.py``) failed on it in two ways: ``scan_out[3]`` was
unknown in 10 cycles of functional traffic on the placed and the final
netlist, and from the clock-tree database on no response and no record left
the block at all in the zero-delay simulation. The RTL is unchanged since
053ea02. This pass shows the cause of each failure, mends the first in the
scan stitch and the second in the simulation, and builds the layout again
from an empty ``build/``.

Failure 1: a chain ending on SRAM read data
-------------------------------------------

The stitch took each chain's last flop by location. On the layout of
053ea02 it ended chain 3 on ``u_record_buffer.dout_hi_1[62]``, a bit of the
record read-data register. A query that reads a record address that has not
been written gives the SRAM model's unknown word, this register takes it, and
``scan_out[3]``, which shows the chain's last flop in functional mode, is
unknown in cycles 2,109 to 2,118 of the run's 7,899 ``clk_smp`` cycles.

Any chain end that SRAM read data can reach has the same fault. The stitch
(``flow/scripts/scan_stitch.tcl``) now searches forward from every SRAM macro
output through any cell input but a scan flop's SCD and SCE, and a chain
whose tail is reached, or is a synchronizer's first stage, takes instead the
unreached flop of its clock with the shortest way from the old tail through it
to the chain's ``scan_out`` port. On the placed database of 053ea02 the
search reaches 49,462 cells and 9,325 of the 10,274 scan flops. Chains 1 to 5
ended on reached flops (chain 3 had no unreached flop in its band) and now
end on ``u_sample_in.data_stage[100]``, ``[101]``, ``[102]``, ``[258]`` and
``u_control.marker_sticky``. The placement stage of the new layout made the
same five moves; the chain lengths are 1,339, 1,337, 1,341, 1,340, 1,341,
1,340, 1,340 and 896.

Failure 2: a zero-delay race behind the clock tree
--------------------------------------------------

In a zero-delay simulation each clock-tree buffer is one scheduling step at
the same time. ``u_control.held_arg[*]``, the held command argument that gives
configuration writes their register address, sits behind 24 cells of the
``clk_smp`` tree (seven delay buffers that CTS put ahead of its register
tree). ``u_host_link.cmd_word[*]``, which feeds it through one ``mux2``, sits
behind 20 (a clock gate and 19 buffers). Its new value therefore reached
``held_arg``'s D pin before ``held_arg``'s own edge in the simulation, and
``held_arg`` took bits of the next command word; the run then saw no record
and no strobe in any phase (8 failures). That the rules were left unconfigured
is inferred from this, not traced.

A race monitor generated from the netlist (``four_state_races.svh``) counts
every flop whose D pin changes in the time step of its clock edge. With the
kit's flop models as they are (``--clock-to-q 0``) it fires on the ``4_cts``
netlist of 053ea02 on ``held_arg`` bits 0, 3, 4, 5, 8 and 15 from 204.4 ns on,
and on no other flop. In time the same paths meet hold: on the final
database of 053ea02 with fast-corner parasitics, one corner loaded, the
slack is +0.354 ns for bit 0 (launch clock 1.297 ns, capture clock
1.410 ns), +0.330 ns for bit 8 and +0.367 ns for bit 9, and sign-off finds
no hold miss at any corner.

The mend is in the simulation: the run compiles a run-time copy of the kit's
cell models with a 0.1 ns delay on the output of each flop primitive (the nine
``ihp_dff*`` primitives; latches and clock gates unchanged), so each flop
takes the value from before its edge, as the hold checks show the netlist
does. The delay sets no value and hides no unknown one, and the monitor stays
in every run, where a race is a failure. On the netlists of ``4_cts``,
``5_2_route``, ``5_4_eco_1`` and ``6_final`` of 053ea02 the run then had no
race and 3,833 records, and failed only on ``scan_out[3]`` (failure 1). The
placed netlist had no race with or without the delay.

The new layout
--------------

The layout was built again from an empty ``build/`` with the new stitch,
with the stages through the ECO rounds at commit 6800eb1; the per-corner
rounds below came after. It took 2 hours 11 minutes on 8 threads to the end
of the four ECO rounds (detailed route and fill 35 minutes, the rounds 84).
Global route ended at -0.03 ns after repair (the repair's own estimate
+0.007 ns), with one hold endpoint left at -0.044 ns
(``u_record_builder.out_data_0[52]``, SCD). The rounds measured:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Round
     - Setup WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - 1, routed block
     - -1.946
     - -58.23
     - hold -0.106 ns, 50 slew and 13 capacitance violations
   * - 2
     - -0.552
     - -1.52
     -
   * - 3
     - -0.225
     - -0.51
     - ``u_query_engine.tag1_last``
   * - 4
     - -0.177
     - -0.18
     - ``u_query_engine.tag1_last``; +0.151 ns measured after the round's
       slow-stage moves

The four-state run on the new layout
------------------------------------

With the 0.1 ns delay the run passes on the placed netlist (self-test: the
clean run passes and the case with the response head left unreset is caught),
and on the netlists of ``4_cts``, ``5_2_route`` and the final block before
the per-corner rounds: 7,899 ``clk_smp`` and 6,872 ``clk_host`` cycles,
3,833 records, 3,836 ``rule_hit`` strobes, no unknown control output, and
the race monitor on all 10,274 flops with no race. With the kit's models as
they are (``--clock-to-q 0``) the run fails on this layout's ``4_cts`` and
final netlists in the same way as on the old one: races on ``held_arg`` bits
0, 3, 4, 5, 8 and 15 from 204.4 ns on, then no record and no strobe. So the
failing run fails before each mend and passes after both.

The first sign-off run: port budgets and one SRAM input
-------------------------------------------------------

``signoff run`` on the final block after round 4 failed two checks (28
passed). Setup was met (+0.064 ns, slow).

* ``slack``: hold -0.005 ns at the fast corner in both modes, on
  ``scan_in[2]`` to ``u_sample_in.word_data[58]``/SCD, while round 4 had
  measured +0.050 ns on the same path. The port budgets take their reference
  register from the constraints' ``at_mean_arrival``, the register nearest
  the mean clock arrival. The ECO rounds read the constraints before the
  parasitics and with both corners loaded, so the register came from
  arrivals without wires; sign-off reads the parasitics first and times each
  corner in a session of its own. Read in the rounds' order, the fast corner
  took ``u_index_builder.open_leaf_index[0]`` and gave +0.050 ns; read in
  sign-off's order it took ``u_record_builder.buffer_data_0[71]``, whose
  fast arrival is about 56 ps earlier, and gave -0.005 ns. Only input port
  paths were under the margin that way.
* ``electrical``: slew 0.5958 ns at ``u_segment_table.u_hdr_lo.u_macro/A_DIN[1]``
  against its 0.5952 ns limit at the slow corner, behind the X1 scan flop
  ``u_segment_table.latest_count[1]`` and a long wire. The rounds had
  counted it as their one slew violation each time; their ``repair_design``
  times the net on its own estimate, which put it under the limit.

The ECO stage therefore gained two rounds after the fourth, each with one
corner alone and the parasitics read before the constraints
(``flow/scripts/eco_corner.tcl``): at slow, a driver whose load pins' slew
is above 90% of the limit gets the next larger drive where hold allows; at
fast, hold is repaired to the flow's 0.05 ns margin.

A first form of this stage repaired hold at fast alone; its sign-off run
passed the slack check and failed the electrical one on the same pin, which
the first run had failed too and which had been missed in reading it. The
stage was then given the slow round and run again from the routed database
of round 4.

The two rounds took 23 minutes (commit 15ae4e1)::

   eco corner: slow: before setup WNS 0.063 ns, hold WNS 0.108 ns, 0 hold violations,
               1 slew violations, 4 pins above 0.90 of their slew limit
   eco corner: slow: u_segment_table.u_hdr_lo.u_macro/A_DIN[1] at 0.5958 of 0.5952 ns:
               u_segment_table.latest_count[1] sg13g2_sdfrbpq_1 -> sg13g2_sdfrbpq_2,
               hold slack 0.718 -> 0.471 ns
   eco corner: slow: wire3558/A at 2.3423 of 2.5074 ns: sg13g2_o21ai_1 has no larger drive
   eco corner: slow: u_record_builder.u_out_gate_1.u_cell_upper/GATE at 2.2673 of 2.5074 ns:
               sg13g2_nor2b_2 has no larger drive
   eco corner: slow: after setup WNS 0.063 ns, hold WNS 0.108 ns, 0 hold violations,
               0 slew violations, 3 pins above 0.90 of their slew limit
   eco corner: fast: reference pin of clk_smp, u_record_builder.buffer_data_0[71]/CLK
   eco corner: fast: before setup WNS 1.678 ns, hold WNS -0.005 ns, 1 hold violations
   eco corner: fast: 2 nets to route again (2 hold buffers)
   eco corner: fast: after setup WNS 1.678 ns, hold WNS 0.050 ns, 0 hold violations

The two pins left above 90% of their slew limit have no larger drive in the
library and are under the limit.

Sign-off of the final block
---------------------------

``signoff run signoff/psi.toml --record`` on the final block of commit
15ae4e1: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and record
not applicable)::

   setup/func/slow        +0.064 ns  u_record_builder.out_read to rec_data[52]
   setup/shift/slow       +9.85 ns   scan_en to a clk_host SCE pin
   hold, worst            +0.050 ns  fast, u_segment_table.latest_count[37] to
                                     u_sample_in.count_now[25]/SCD (both modes)
   hold/func/slow         +0.149 ns  an SRAM A_DIN input
   port register skew     0.473 ns
   clock pin slew         109 ps at most
   power                  96.3 mW (41.2 mW clock, 2.7 mW macros), typical, workload run
   IR drop                0.141% (1.69 mV) on VDD, 0.120% (1.44 mV) on VSS
   coverage               99.2% lines, 98.6% branches
   mutants                4 survivors, as before

``tests/signoff.sh`` on the same build: the command again gives SIGNOFF PASS
(31 checks, with the record check), and of the project's checks the
floorplan, targets, grid current, scan shift, four-state and clock report
pass; the cell count against its estimate fails as listed (47,358 logic
cells against 31,000), so the script ends OPEN. The four-state run on the
final netlist: 7,899 ``clk_smp`` and 6,872 ``clk_host`` cycles, 3,833
records, no unknown control output, no race on 10,274 flops, 130 s. The
clock report gives a mean register arrival of 3.115 ns on ``clk_smp`` and
1.173 ns on ``clk_host`` at slow, and the SRAM clock pins 0.74 to 0.97 ns
ahead of the registers' mean at slow and 0.33 to 0.41 ns at fast.

What was not checked
--------------------

The kit's extra DRC rules were not run on this GDS. The bench still reaches
neither branch of the header read for a marker at the read edge. The ECO
rounds still choose the port budgets' reference registers as before; the
corner rounds time hold at fast and slew at slow as sign-off does, and do
not repair setup.
