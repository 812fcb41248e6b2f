First full pass: clock tree, routing, GDS and sign-off
======================================================

The runs below took the placed block through the clock tree, global and
detailed routing, the routed-database ECO, fill and GDS. Setup slack is at
slow_1p08V_125C and hold slack at fast_1p32V_m40C unless a line says
otherwise, with 5% derates and the constraints' uncertainties. Figures are
the flow's own lines, quoted from its logs (``build/flow/logs``) and from
``tests/clock_report.py``.

Routing the designed floorplan
------------------------------

Global routing of the first placements on the designed floorplan stopped
with ``GRT-0116`` and 1,334 overflows. The congestion report's tiles of zero
capacity lay over ``u_rb_hi_1`` and ``u_rb_hi_0``: the placer had split the
record FIFO (``buffer_data_*``) and the output registers (``out_data_*``)
between the gap above the leaf pair, where all ``rec_*`` pins stood, and
channel B, and their nets crossed the macros. Widening the record channels
from 91 to 146 um alone did not clear it (the run was stopped while still
overflowing), and a region for the record builder stopped global placement
with ``GPL-0301``, since the placer treats a region as a fence. With each
half of ``rec_data`` pinned at the east mouth of the channel that holds its
half of the record buffer (commit b133fa2), placement keeps 59 of the 64
output registers of each half in its channel and global routing has no
overflow (``GRT-0096``: Metal2 49%, Metal3 48%, Metal4 22%, Metal5 17% of
capacity).

Clock tree: gated roots and fanout
----------------------------------

The first tree (flow of commit 7c348c5) met the flow's own checks after the
tree: setup +0.003 ns with placement parasitics, and hold repaired to the
0.05 ns margin with 1,129 buffers. Global routing then showed two faults.

* ``u_record_builder.u_out_gate_1`` (``sg13g2_slgcp_1``) drove its tree's
  root buffer 445 um away. With routed wires that net took 2.01 ns at the
  slow corner (1.47 ns at the fast one), so its registers were clocked 1.7 ns
  late::

     u_record_builder.u_out_gate_1.u_cell/GCLK (sg13g2_slgcp_1)         2.45
     clkbuf_0_u_record_builder.u_out_gate_1.gated_clk/X (sg13g2_buf_16)  4.46
     ...
     rec_data[58] (out)                                                  7.37
     slack (VIOLATED)                                                   -1.10

  Repair at global route left setup at -0.614 ns on ``rec_data[58]`` (50
  endpoints) and hold at -0.543 ns on ``out_data_1[91]``, after 29.5 minutes.
  Four gates drove root buffers 130 to 450 um away.
* ``tests/clock_report.py`` failed the tree: the root net of
  ``u_query_engine.count_clk`` drove all 16 leaf buffers of its H-tree, twice
  the Liberty fanout limit of 8.

The run was stopped before detailed routing. ``flow/scripts/clock_nets.tcl``
(commit 55d040e) now moves each gated root buffer that lies more than 50 um
from its gate beside the gate (12 in this tree), and splits any clock net
above fanout 8 under new clock buffers (2 here).

.. list-table:: Clock tree after the fix (``tests/clock_report.py`` on 4_cts.odb, placement parasitics)
   :header-rows: 1
   :widths: 14 10 10 10 10 10 10 10

   * - Clock
     - Corner
     - Registers
     - Mean arrival (ns)
     - Skew (ns)
     - Skew, middle 98% (ns)
     - Fanout
     - Worst slew (ns)
   * - clk_smp
     - slow
     - 9,312
     - 3.473
     - 0.646
     - 0.519
     - 8
     - 0.467
   * - clk_smp
     - fast
     - 9,312
     - 1.837
     - 0.540
     - 0.372
     - 8
     - 0.464
   * - clk_host
     - slow
     - 896
     - 1.176
     - 0.164
     - 0.157
     - 8
     - 0.172
   * - clk_host
     - fast
     - 896
     - 0.534
     - 0.088
     - 0.076
     - 8
     - 0.087

The nine SRAM clock pins arrive 0.81 to 0.90 ns ahead of the registers' mean
at the slow corner and 0.31 to 0.48 ns ahead at the fast one (the SRAM input
hold record). The port registers of the east side arrive from -0.28 to
+0.23 ns about the mean at the slow corner, where the first tree had them up
to +0.54 ns late.

Global route and repair
-----------------------

With the fixed tree (flow of commit 55d040e) the flow's repair after the tree
ended at setup +0.003 ns and inserted 1,053 hold buffers. Global routing had
no overflow. Repair at global route ended at setup +0.020 ns and hold
-0.035 ns (``u_record_buffer.u_rb_lo_0.u_macro/A_DIN[42]``, from -0.598 ns on
a scan path into ``u_record_buffer.dout_lo_1[43]``) with 33 more hold buffers,
and antenna repair cleared 172 violations with 74 jumpers. The stage took
11.5 minutes against 29.5 with the first tree.

Detailed route
--------------

The detailed router (eight threads) took 36 minutes, from 20,921 violations
after its first pass to none, and three rounds of antenna repair after it
(24, 4 and 1 nets) each routed the changed nets again to none. The routed
block has 65,735 nets.

Routed-database ECO
-------------------

``flow/scripts/eco.tcl`` extracts the routed block and repairs it. Its
trials on this block, in order:

* Read with both the flow's written SDC and the project's constraints, the
  timer crashed (``ORD-2018``, then signal 11 in
  ``enqueueRefPinInputDelays``). The stage now reads the project's
  constraints alone.
* On the extraction as written the flow read setup -0.588 ns and hold
  -0.397 ns, where sign-off read -0.845 and -0.480. Sign-off scales the
  extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast
  one; with the same scaling the stage's figures equal sign-off's: setup
  -0.845 ns (TNS -52.66 ns), hold -0.480 ns, 59 slew and 12 capacitance
  violations.
* ``repair_timing`` stopped with ``RSZ-0074`` ("found route to 1 pins,
  expected 6" on ``net8450``) inside buffer removal, with the incremental
  global route and after a full one, and with signal 11 without a global
  route. Without buffer removal, ``repair_design`` and the setup and hold
  repairs ran: setup came to -0.135 ns (``rec_data[57]`` alone) and hold to
  the 0.05 ns margin with 391 buffers, and 2,509 nets had to be routed again.
* The incremental detailed route then refused the kept wires of 55 nets
  (``DRT-1010``, non-orthogonal wire, for example on ``hout_data[26]`` and
  ``scan_out[4]``), although the two of them read back from the routed
  database (``hout_data[26]`` and ``net1760``) have orthogonal wires there;
  the cause is not found. Routing every signal net again took about 35 minutes, antenna
  repair included, and gave setup -1.732 ns (TNS -219 ns, on the recovery
  paths of the rule configuration
  registers from ``u_rst_smp_sync``), hold -0.096 ns, 7 slew and 10
  capacitance violations: worse setup than before the repair.

The stage therefore keeps the routed database unrepaired when the
incremental route stops, and says so in its log (``eco: the routed database
is kept unrepaired``). The repair itself works; what is missing is a way to
route its 2,509 changed nets while the other wires stay as they are.

Sign-off of the first full pass
-------------------------------

``signoff run signoff/psi.toml --record`` on the routed, unrepaired block
(flow of commit 9aa88c4) judged every group in both modes at the three
corners in 22 minutes on eight jobs, with the kit's extra DRC rules left out.
Its verdict is SIGNOFF OPEN: 26 checks pass, and slack, clocks and
electrical fail, each under its pending row. An earlier whole run on the same
GDS (flow of commit 08651c5, which differs only in the ECO stage's ending),
with the extra rules and with the pending rows of the placement stage still in
place, gave the same figures. The failing items:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Figures (sign-off's lines)
   * - slack
     - setup func slow -0.845 ns, ``u_index_memory.node_select[0]`` to
       ``u_record_buffer.u_rb_hi_1.u_macro/A_MEN``, 175 of 21,153 endpoints;
       output setup -0.764 ns at ``rec_data[57]``, 15 of 170; hold -0.480 ns
       (slow), -0.388 (typ), -0.326 (fast), ``u_record_buffer.dout_lo_1[39]``
       to ``u_record_builder.out_data_1[61]/SCD``, in both modes. Setup at
       typ and fast and in shift mode is met (+0.663, +1.446, +12.799 ns)
   * - electrical
     - slew at slow: 59 pins over 2.507 ns (worst 2.99 ns); capacitance over
       300 fF: 10 pins at slow, 4 at typ, 1 at fast (worst 420.7 fF on
       ``u_record_buffer.hold_record[53]/Q``)
   * - clocks
     - port register skew 1.071 ns (slow), 0.890 (typ), 0.732 (fast) against
       0.5 ns: ``u_record_builder.out_data_1`` registers at 4.03 ns against a
       mean of 2.959 ns, 59 of 394 port registers over; clock pin slew at
       typical 728 ps against 150 ps on 163 of 10,208 pins

Main figures of that run (``runs/signoff.csv`` holds those that the record
check compares): 66,052 placed cells, cell area 1,351,724 um2 (59.9% of the
core with the SRAMs), 4.78 m of wire, no router or DRC violation, static IR
drop 1.76 mV (0.146%) on the worse rail, 100.0 mW at the workload's activity
(43.8 mW of it in the clock network), clock insertion 2.959 ns at slow.

Everything else passed: structure, crossings, placement, parasitics,
corners, equivalence, antennas, grid, constraints and exceptions, gate-level
simulation of the bench runs, power, macros, routing, RTL against netlist,
mutants (90%, control 95%), coverage (99.1% of lines, 98.8% of branches),
static IR drop at the 1,480 feed points, LVS, and the kit's main DRC rules
with no marker. In the earlier run the kit's extra DRC rules ran as well and
found no marker either; that check took 100 minutes (5,991 s).

The project's own checks on the same final database (``tests/signoff.sh``'s
list, run one by one): floorplan targets pass; the targets check passes all
but the cell estimate (47,780 logic cells against 31,000, a listed miss);
``tests/check_em.py`` finds no grid segment over its DC limit on sign-off's
IR report; ``tests/scan_shift.py`` shifts all eight chains of the final
netlist in stitch order (1,330 to 1,331 flops on chains 0 to 6, 896 on chain
7); ``tests/four_state.py`` leaves no control output unknown after reset; and
``tests/clock_report.py`` passes (fanout at most 8 with antenna diodes aside;
it first failed a leaf net that antenna repair had given 16 diodes).

Worst setup path (sign-off, func, slow)::

   u_index_memory.node_select[0]$_DFF_PN1_/CLK              3.098
   u_index_memory.node_select[0]$_DFF_PN1_/Q                3.477
   _102749_/X (sg13g2_mux2_1, 197 fF)                       7.643
   _165824_/X (sg13g2_and2_2, 349 fF)                       8.812
   _165829_/X (sg13g2_or2_2, 339 fF)                       10.457
   u_record_buffer.u_rb_hi_1.u_macro/A_MEN                 11.232
   required (A_CLK 10.713, uncertainty, setup)              10.387
   slack                                                    -0.845

Diagnosis for the next pass:

* The macro enables and the output multiplexer drive 200 to 350 fF with
  single-drive cells across the record channels; the ECO's repair mends them
  once its changed nets can be routed incrementally.
* The record builder's two entries (``buffer_data_*``, ``out_data_*``) each
  have one clock gate for all 128 bits, so each gated tree spans channels A
  and B and comes out 1.07 ns late with 728 ps leaf slew. One gate for each
  half (a clone of the gate in the flow, which leaves the function alone)
  would keep each tree in its channel.
* Bits 52 to 59 of the low half's registers are placed in channel B, 470 um
  from their pins, which gives the ``rec_data[57]`` output miss.

Next pass: clock gates split by group
-------------------------------------

``flow/scripts/clock_gates.tcl`` (sourced by the clock tree's entry hook)
gives a clone of a clock gate, with the gate's own inputs, to the upper group
of its registers wherever the registers' rows leave a gap of more than 150 um,
and puts each gate at the centre of its group. On the placed database of the
full pass it split 13 gates, among them the record builder's four entry
gates, the record buffer's DOUT gate (128 and 128 registers, 449 um apart)
and six of the query engine and segment table. It was judged at the clock
tree and global route in a scratch build; no routed or signed-off run has
been made with it.

.. list-table:: East port registers against the registers' mean, ``tests/clock_report.py`` on 4_cts.odb (placement parasitics)
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Tree
     - Corner
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew, all registers (ns)
   * - full pass (one gate per entry)
     - slow
     - -0.281
     - -0.086
     - +0.232
     - 0.646
   * - gates split
     - slow
     - -0.195
     - -0.165
     - +0.044
     - 0.737
   * - full pass (one gate per entry)
     - fast
     - -0.081
     - +0.084
     - +0.357
     - 0.540
   * - gates split
     - fast
     - -0.086
     - -0.037
     - -0.004
     - 0.394

With the split gates the flow's repair after the tree ended at setup
+0.005 ns with 925 hold buffers (1,053 before), and global routing had no
overflow, with setup +0.006 ns after repair. Hold repair at global route
started from 514 endpoints (worst -0.284 ns, on ``u_rb_hi_1/A_DIN[35]``) and
had reached -0.219 ns after 30 rounds when the scratch run was stopped. The
port register skew that sign-off measures comes from the routed wires, so
the split is judged only once a routed block has been signed off with it.
