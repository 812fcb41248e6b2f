Fourth pass: the segment-table mend in a new layout
===================================================

The segment table compared 8-bit segment numbers by the sign of their
difference. Behind a stall of ``rec_ready`` with 128 or more empty segments
waiting it never closed them, and with 256 or more it counted a later segment's
records into an older header. The mend (commit 813413e) numbers segments with
10 bits inside the table, flags every pending pulse once its segment falls 256
behind the queue stage, and closes the open segment by force at that distance,
so the distances stay below 512 for a stall of any length. The shift
constraints stopped holding ``scan_en`` at 1 in the same commit, so that its
paths are timed in ``shift``. Both changes need a new layout, built from an
empty ``build/``.

Tests before and after
----------------------

The backpressure and segments bench runs carry the new stalls. On the RTL of
commit 056bf12 they failed, on 813413e and later they pass::

   backpressure, old RTL:
   ERROR ... segment 132 train: 4 of 101 pulses recorded and rule 0 DROPS 98,
             expected all 101 and DROPS 1
   ERROR ... record 8 of segment 132 left 275 cycles after its word, the first left after 15
   ERROR ... open segment 22 header first 7 count 0, expected 7 and 1 to 2
   segments, old RTL (run with +max_errors=5000 to reach every variant):
   ERROR ... segment 1 header first 0 count 7, expected 7 and 0        (300 empty segments)
   ERROR ... segment 1 header first 0 count 108, expected 7 and 101    (255 empty segments)
   ERROR ... segment 1 header first 0 count 7, expected 7 and 0        (600 empty segments)

The reference model placed a record by its 8-bit number alone, the same fault.
It now takes the newest segment opened at or before the record's word, and a
model test with 256 empty segments between two pulses fails without that.

The first layout: the header read path
--------------------------------------

The layout of commit 813413e reached global route at -0.79 ns and the routed
block at -1.62 ns (``eco: before`` of round 1). Three ECO rounds did not move
it, and round 4 measured -2.31 ns, so the run was stopped there. Every
failing endpoint was a bit of ``u_query_engine.record`` that loads the header
read data::

   u_record_buffer.hold_record[113]/Q                               3.513
   ... 10-bit distance compare of the header read path ...
   _100126_/X (sg13g2_xor2_1)                                       9.383
   _100128_/Y (sg13g2_a221oi_1)   0.155 pF   3.036 slew    2.417   11.800
   wire2145/X (sg13g2_buf_8)                                0.685   12.538
   u_query_engine.record[104]/D                                     12.671
                                                 slack (VIOLATED)   -1.661

The mend had put 6.3 ns of logic (the held record's full segment number, its
distance from the open segment, the compare with the read address's newest
segment, the count select) in front of the wire that crosses the die from the
segment table to the query engine. Nothing that those values depend on
changes at the read edge except a marker, so commit 053ea02 loads the selects,
the first and the count into registers at that edge, and the data cycle only
muxes them with the macro word. A marker at the read edge that takes the read
address opens a segment with no record yet, which then reads the next
sequence number and count 0.

The second layout
-----------------

The layout of commit 053ea02, again from an empty ``build/``, took 2 hours 27
minutes to GDS on 8 threads. Global route ended at -0.10 ns after repair. The
routed block started the ECO stage at -2.58 ns, now on the path from the header
macro's read data to the query engine (``u_hdr_hi/A_DOUT[26]`` at 7.70 ns,
then an ``a21oi_1`` and a ``nor2_1`` driving 0.27 and 0.16 pF of wire across
the die at 3.4 and 1.6 ns of slew), the kind of long weak-driver net that the
ECO stage's targeted moves buffer. The rounds measured:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Round
     - Setup WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - 1, routed block
     - -2.582
     - -70.03
     - ``u_query_engine.record[106]``
   * - 2
     - -0.513
     - -7.09
     -
   * - 3
     - -0.322
     - -1.29
     - ``rec_data[58]``
   * - 4
     - -0.307
     - -0.31
     - before the slow-stage moves of the last round, which estimated +0.134
   * - Sign-off, final block
     - +0.137
     - 0
     - func, slow corner

The scan enable in shift
------------------------

With the case analysis gone, the first sign-off run failed setup in
``shift`` at every corner (-11.94 ns at slow, 10,403 endpoints): the path from
``scan_en`` with its ``clk_smp`` budget into the test enables and scan
enables of the ``clk_host`` domain, and the reverse, fell under the 20 ns
bounds that the shift constraints give the clock crossings, behind the
port's own 20 ns input delay. Those bounds are meant for register paths
between the domains. The shift constraints now bound each scan control's
other-clock copy by the 40 ns shift period instead, and sign-off's
constrained check passes with it (a false path there left the crossings
unbounded and failed it). On the same database::

   scan_en, setup, slow:  +9.41 ns  (gen_rule[1].u_slice.u_queue.u_gate_0/SCE, own clock)
                          +8.06 ns  (u_command_fifo.gen_entry[0].u_gate/SCE, other clock's copy)
   scan_en, hold, fast:   +0.51 ns  (u_record_builder.out_data_0[91]/SCE)

The flow still leaves ``scan_en`` free in its functional constraints, with
setup false and hold repaired, so these hold paths were repaired before
sign-off saw them.

What failed or was not checked
------------------------------

The four-state run (``tests/four_state.py``) fails and is listed. On the
placed netlist chain 3 now ends on ``u_record_buffer.dout_hi_1[62]``, which
holds the SRAM model's unknown word after a query reads an unwritten record
address, so ``scan_out[3]`` is unknown in 10 cycles of traffic. On the
netlists of ``4_cts``, ``5_2_route``, ``5_4_eco_1`` and ``6_final`` no response
and no record leaves in the zero-delay simulation at all, while sign-off's
equivalence check of the final netlist and its gate-level bench runs pass.
The break comes with the clock tree, which fits the kit's flop models losing
bits behind a clock-tree buffer in Icarus until Q has a delay; that was not
shown in this pass. The kit's extra DRC rules
were not run on this GDS. The bench reaches neither branch of the header
read for a marker at the read edge.
