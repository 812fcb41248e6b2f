SRAM input hold at the first placement
=======================================

The 512x64 macro needs 1.05 ns of hold on ``A_DIN`` and ``A_BM`` and 0.85 ns
on ``A_ADDR`` at the slow corner, while a scan flop's clock-to-output is 0.26
to 0.45 ns. At the first full placement (``RULES`` = 4, ideal clocks) the SRAM
input pins measured as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Corner
     - Pins below zero
     - Worst (ns)
     - Total (ns)
   * - slow_1p08V_125C
     - 347
     - -0.645
     - -117
   * - fast_1p32V_m40C
     - 345
     - -0.265
     - not taken

Delay cells of about 0.17 ns would need roughly 600 to 700 cells on these
nets, and most of them would have to stand in the 70 um of rows in each
channel, next to the DOUT and bank-multiplexer registers that must sit at the
pin edges. An early clock at the macros by a designed offset of about 0.8 ns
clears every pin at both corners without cells, and moves the macros' read
data earlier, which widens the 1.4 ns that the read path keeps after the 6.65
ns access. It costs the same offset on paths into the macro pins: the record
address and hold registers sit at the pins, and the walk loop has about 1.7
ns of logic before its wires, so the cost is affordable.

The block therefore takes the early macro clock. ``flow/scripts/pre_cts.tcl``
takes the nine SRAM clock pins off the tree before it is built, and
``flow/scripts/sram_clock.tcl`` joins each, after the tree, to the buffered
``clk_smp`` net whose arrival plus 0.25 ps/um of wire to the macro comes
nearest the registers' mean arrival less 0.80 ns (at most 900 um away, and on
a net with fewer than 8 loads). The flow's hold repair then mends what is left
with delay cells. In the first full pass (the record "First full pass: clock
tree, routing, GDS and sign-off") the pins arrive 0.81 to 0.90 ns ahead of the
registers' mean at the slow corner and 0.31 to 0.48 ns ahead at the fast one.
Sign-off of the routed block, which the routed-database repair could not yet
change, counts 21 SRAM input pins below zero hold slack at slow (worst
-0.264 ns) and 13 at fast (worst -0.135 ns), from 347 and 345 with ideal
clocks at the first placement. The ECO's hold repair mends them on the
extraction (the same record, section "Routed-database ECO").
