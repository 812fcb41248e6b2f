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

The block therefore takes the early macro clock: the SRAM clock pins get a
branch of their own from the clock root, built after the tree and measured
against the flops' insertion delay at both corners, and any pin left below
zero is repaired with delay cells. This is not built yet, since the flow
stops at placement. Until it is, the figures above stand in the pending list
as ``sram_input_hold``.
