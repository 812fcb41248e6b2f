Second full pass: a clean checkout, the routed-database ECO, leaf clock buffers
==============================================================================

Clean checkout, ``make signoff`` (commit ac48000)
-------------------------------------------------

One uninterrupted ``make signoff`` ran in a fresh clone of commit ac48000 with
an empty ``build/``: synthesis, floorplan, placement, the clock tree with the
clock gates split by group, global and detailed routing, the ECO stage, fill,
GDS, the hand-off views, ``signoff run signoff/psi.toml`` and the project's
checks. It took about two hours at eight threads. The ECO stage of that commit
still stopped at the incremental route (``DRT-1010``) and kept the routed
database unrepaired, so these are the figures of the routed block as the
router left it.

Sign-off's verdict was ``SIGNOFF FAIL``: every failing check had its row in
``signoff/pending`` except ``record``, which compares the run with
``runs/signoff.csv``, recorded on the first full pass; setup, hold and wire
length had moved beyond its tolerances. The project's checks passed except
the listed cell-count miss.

.. list-table:: Sign-off of the clean-checkout run against the first full pass
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - First full pass (9aa88c4)
     - Clean checkout (ac48000)
   * - Setup, func, slow
     - -0.845 ns (``u_rb_hi_1/A_MEN``)
     - -1.359 ns (``u_rb_hi_1/A_MEN``), 136 endpoints
   * - Output setup, slow
     - -0.764 ns (``rec_data[57]``)
     - -0.402 ns (``rec_data[57]``), 13 endpoints
   * - Hold, slow / typ / fast
     - -0.480 / -0.388 / -0.326 ns
     - -0.065 / -0.040 / -0.056 ns (``smp_data`` into ``u_sample_in.word_data``)
   * - Port register skew, slow
     - 1.071 ns (59 of 394 over 0.5 ns)
     - 0.242 ns, none over
   * - Clock pin slew, typ
     - 728 ps on 163 pins
     - 226 ps on 33 pins (``u_record_buffer.hold_record[120]``)
   * - Slew and capacitance, slow
     - 59 slew pins, 10 capacitance pins
     - 67 slew pins (worst 3.66 ns on the record builder's gate enables), 16 capacitance pins (worst 396.9 fF on ``hold_record[54]/Q``)
   * - Power (workload, typ)
     - 100.0 mW
     - 98.7 mW (42.6 mW clock)
   * - IR drop, worse rail
     - 0.146%
     - 0.144% (1.73 mV, VDD)
   * - DRC, LVS, antennas
     - clean
     - clean (main rules)

Splitting the clock gates by group closed the port register skew: the record
builder's output registers, 1.07 ns late in the first pass, now lie within
0.25 ns of the port registers' mean at every corner. Hold fell to a few tens
of picoseconds at the sample inputs. Setup at the SRAM enables got worse: the
macros are clocked about 0.85 ns ahead of the registers for their input hold
(the SRAM input hold record), and the enable logic from
``u_sample_in.write_slot`` to ``u_rb_hi_1/A_MEN`` had no repair after
routing.

Routed-database ECO: why the changed nets could not be routed
--------------------------------------------------------------

The ECO stage extracted the routed block, repaired it, dropped the wires of
the changed nets and ran an incremental ``detailed_route``. Three scratch runs
on the routed database of the first full pass found the cause:

* A fresh session that only read the routed database and ran
  ``detailed_route`` started at 692 violations and converged; so did one that
  also ran ``global_route -start_incremental`` and ``-end_incremental``
  (692), and one that dropped the wires of the 3,173 nets with an extended
  point (1,555).
* The ECO session, which had run ``extract_parasitics`` first, stopped with
  ``DRT-1010`` (non-orthogonal wire) on 54 nets, all of them among those
  3,173; with those nets' wires dropped too it started at 664,496 violations
  (163,412 of minimum area on Metal2 alone) and did not converge.

Extraction rewrites the encoding of every net's wire in the database, and the
detailed router misreads wires so encoded. ``flow/scripts/eco_extract.tcl``
now extracts in a session of its own, and the repair session reads its
parasitics and never extracts before it routes.

With that, one round on the first full pass's routed block routed the 2,509
changed nets clean but took setup from -0.845 to -1.572 ns: the recovery
paths of the reset tree. ``repair_design`` had put ``sg13g2_buf_1`` buffers
on the reset tree that drove 0.27 and 0.33 pF once routed (``fanout13676``,
2.0 ns of slew), because with only the extracted parasitics loaded the
repairs timed the nets that they changed on wire load models (``EST-0027``).
The legalizer had also moved 861 existing cells, up to 229 um. The repair now
takes its estimates for changed nets from the global routes (``estimate_parasitics
-global_routing``, with the extraction read again over it for the nets that
nothing changes) and locks every unchanged cell while the new and resized
ones are legalized. On the same block one round then gave:

.. list-table:: One ECO round on the first full pass's routed block (scratch, six threads)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (extracted, sign-off corner scaling)
     - Before
     - Repair's own estimate
     - Routed again
   * - Setup WNS, slow
     - -0.845 ns
     - +0.018 ns
     - -0.510 ns (``rec_data[57]``; -0.35 ns inside the rule slices)
   * - Setup TNS
     - -52.7 ns
     - not taken
     - -9.05 ns
   * - Hold WNS
     - -0.480 ns
     - +0.050 ns
     - +0.019 ns
   * - Slew and capacitance pins
     - 59 and 12
     - not taken
     - 5 and 7
   * - Nets routed again
     -
     -
     - 1,056, clean after two antenna rounds

The gap between the repair's estimate and the routed extraction (up to
0.35 ns) is why the stage now runs two rounds, each measured by the next, with
a setup margin of 0.15 ns (``flow/eco.mk``). Scratch rounds on the clean
checkout's routed block (six threads):

.. list-table:: ECO rounds on the clean checkout's routed block (scratch, six threads)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (extracted, sign-off corner scaling)
     - Routed (ac48000)
     - After round 1
     - After round 2
   * - Setup WNS, slow
     - -1.359 ns
     - -0.932 ns (``u_leaf_1/A_ADDR[3]``)
     - -0.466 ns
   * - Setup TNS
     - -48.4 ns
     - -8.69 ns
     - -1.32 ns
   * - Hold WNS
     - -0.067 ns
     - +0.036 ns
     - +0.035 ns
   * - Slew and capacitance pins
     - 67 and 19
     - 4 and 13
     - 0 and 12
   * - Nets routed again
     -
     - 794
     - 114

The first attempt at round 2 stopped in ``repair_design`` with ``RSZ-0074``
("found route to 4 pins, expected 5" on a net that round 1 had changed): the
database keeps the global routes of round 1's session, which no longer reach
every pin of such a net. Later rounds now take their estimates from
placement; the round above ran so.

Leaf clock buffers far from their registers (tried, taken out)
--------------------------------------------------------------

The 33 clock pins over the typical-corner slew limit in the clean-checkout
run hang on leaf nets whose buffer the tree builder left at an H-tree branch
point: ``clkbuf_5_21_0_u_record_buffer.hold_clk`` stood at (1,604, 1,455) um
and drove four ``hold_record`` registers near (2,290, 950) um, 1,190 um of
wire from a leaf. Commit 2d22c47 moved each leaf buffer to the centre of its
registers (with its dummy loads) and cloned it for each further group of
registers more than 150 um from the rest: 146 buffers moved and 78 clones. At
the clock tree (placement parasitics) port register arrivals stayed within
-0.20 to +0.04 ns of the registers' mean at slow, register skew over all was
0.793 ns (0.737 before), and the worst clock slew at slow was at a moved
buffer's input (0.59 ns), not at a register. The global-route stage then
stopped: after 14 minutes of hold repair its incremental route ended with
``GRT-0116`` (congestion), where the same stage of ac48000 had routed with no
overflow. The change was taken out again (commit 0e3bb34), and the clock pin
slew stays open. Moving the buffers left their input wires as long as the
leaf wires had been; a repeater on those wires, or clusters built by the
tree builder itself, would be the next thing to try, judged at global route
first.

Sign-off after the ECO (commit 0e3bb34)
---------------------------------------

``make signoff`` at commit 0e3bb34 took the clean checkout's routed
database (the stage hashes of synthesis to routing matched, so those stages
were not redone), ran the ECO stage's two rounds, fill, GDS, the views and the
sign-off run. The two rounds gave exactly the figures of the scratch rounds
above at eight threads as at six (-0.932 then -0.466 ns). Sign-off's verdict
was ``SIGNOFF FAIL`` on ``record`` alone (the record still held the first
full pass), with slack, electrical and clocks open; the figures were then
recorded with ``signoff run signoff/psi.toml --record``. The project's checks
passed except the listed cell-count miss.

.. list-table:: Sign-off of the routed block before and after the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Unrepaired (ac48000)
     - After two ECO rounds (0e3bb34)
   * - Setup, func, slow
     - -1.359 ns, 136 endpoints, -46.7 ns in all
     - -0.466 ns (``leaf_word_0[29]`` to ``u_leaf_1/A_ADDR[3]``), 5 endpoints, -1.19 ns in all
   * - Output setup, slow
     - -0.402 ns, 13 endpoints
     - -0.095 ns (``rec_data[58]``), 2 endpoints
   * - Hold, slow / typ / fast
     - -0.065 / -0.040 / -0.056 ns
     - met at every corner
   * - Slew pins over, slow
     - 67
     - 0
   * - Capacitance pins over, slow / typ / fast
     - 16 / 9 / 3
     - 11 / 5 / 0 (worst 360.5 fF on ``hold_record[57]/Q``)
   * - Clock pin slew, typ
     - 226 ps on 33 pins
     - 222 ps on 33 pins
   * - Port register skew
     - 0.242 ns
     - 0.257 ns
   * - Placed cells, utilization
     - 65,438, 59.6%
     - 65,728, 59.7%
   * - Wire length
     - 4,636,422 um
     - 4,649,056 um
   * - Power (workload, typ), IR drop
     - 98.7 mW, 0.144%
     - 98.9 mW, 0.143%
   * - DRC, LVS, antennas
     - clean
     - clean (main rules)

The setup misses left are three of the leaf macros' address and enable pins
(-0.466, -0.349 and -0.292 ns), which lose the 0.85 ns by which the macros are clocked ahead of the registers for
their input hold, and two outputs of the low record half whose registers the
placer put in channel B; two registers miss by -0.086 and -0.0003 ns. The capacitance misses are mostly
``hold_record`` registers that drive the data pins of both macros of a pair.

Worst path after the ECO (sign-off, func, slow; clock buffers left out)::

   u_index_memory.leaf_word_0[29]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)      3.0137
   u_index_memory.leaf_word_0[29]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)        3.6852
   _101295_/Y (sg13g2_nor4_1)                                           4.0646
   _101297_/Y (sg13g2_nand4_1)        128.8 fF, slew 2.296              6.0442
   _101301_/Y (sg13g2_nand3b_1)                                         6.4692
   _101314_/X (sg13g2_and4_2)                                           7.0437
   _101330_/Y (sg13g2_nor2_1)                                           7.3144
   fanout2793/X (sg13g2_buf_2)                                          7.6315
   _101372_/X (sg13g2_mux2_1)                                           7.9634
   hold12783/X (sg13g2_dlygate4sd3_1)                                   8.6947
   _101374_/Y (sg13g2_nor2_1)                                           8.8288
   hold12784/X (sg13g2_dlygate4sd3_1)                                   9.4673
   _101376_/Y (sg13g2_a21oi_1)                                          9.5398
   hold12785/X (sg13g2_dlygate4sd3_1)                                  10.2577
   wire2570/X (sg13g2_buf_8)                                           10.4445
   hold12786/X (sg13g2_dlygate4sd3_1)                                  11.3083
   u_index_memory.u_leaf_1.u_macro/A_ADDR[3]                           11.7339
   u_index_memory.u_leaf_1.u_macro/A_CLK                               10.7486
   slack (VIOLATED)                                                    -0.4660

Four hold delay cells (2.9 ns) stand on this path, put there by hold repair
for the macro's address hold, and one ``sg13g2_nand4_1`` takes 1.98 ns to
drive 129 fF. The ECO's setup repair removes no buffers (buffer removal
stopped it on the first routed block), so the delay cells stay. Sizing that
gate up, and trading some of the delay cells against the macros' early clock,
are the next steps; neither has been run.
