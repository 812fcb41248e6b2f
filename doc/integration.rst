Sebastopol-PSI integration notes
================================

``psi`` is delivered as one hard block in IHP SG13G2 for the acquisition ASIC,
one instance per channel, built with ``RULES`` = 4. The flow settings give a
die of 2,386.56 x 1,787.94 um (core 2,371.20 x 1,750.14 um). Six SRAM macros
stand in a column along the east side, the segment header pair on the north
edge and the upper tree macro on the south edge. Signals are routed on Metal2
to Metal5, the block's power grid uses Metal5 and TopMetal1, and TopMetal2 is
left to the chip. You can route TopMetal2 over the whole block. The outline is
final: the block closed timing on it (sign-off on the layout of commit 15ae4e1).

The block faces its neighbours on all four sides: the front end on the west,
the memory controller on the east, the host link on the north and the trigger
unit and the tester on the south. Port behaviour is given in the document
"Sebastopol-PSI interface". This note gives what you need to place, connect
and time the block in the chip.


Ports by side
-------------

Budgets are for the functional mode. They are the delay that the chip may use
outside the block, measured from the clock edge at the block's clock pin. The
minimum input delay is 0 ns on every port, and the block closes hold at its
port registers with that assumption. Timing is modelled with an
``sg13g2_buf_4`` driving each input and 20 fF on each output.

.. list-table:: West
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Outside budget
   * - ``clk_smp``
     - in
     - 1
     -
     - 115 MHz sample clock
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - Asynchronous assertion, 50% of the clock for release
   * - ``smp_data``
     - in
     - 128
     - clk_smp
     - Input delay 3.90 ns
   * - ``smp_valid``
     - in
     - 1
     - clk_smp
     - Input delay 3.90 ns
   * - ``smp_seg``
     - in
     - 1
     - clk_smp
     - Input delay 3.90 ns

.. list-table:: East
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Outside budget
   * - ``rec_data``
     - out
     - 128
     - clk_smp
     - Output delay 5.65 ns
   * - ``rec_valid``
     - out
     - 1
     - clk_smp
     - Output delay 5.65 ns
   * - ``rec_ready``
     - in
     - 1
     - clk_smp
     - Input delay 5.65 ns

.. list-table:: North
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Outside budget
   * - ``clk_host``
     - in
     - 1
     -
     - 100 MHz host clock, asynchronous to ``clk_smp``
   * - ``rst_host_n``
     - in
     - 1
     - async
     - Asynchronous assertion, 50% of the clock for release
   * - ``hin_data``
     - in
     - 32
     - clk_host
     - Input delay 4.35 ns
   * - ``hin_valid``
     - in
     - 1
     - clk_host
     - Input delay 4.35 ns
   * - ``hin_ready``
     - out
     - 1
     - clk_host
     - Output delay 4.35 ns
   * - ``hout_data``
     - out
     - 32
     - clk_host
     - Output delay 4.35 ns
   * - ``hout_valid``
     - out
     - 1
     - clk_host
     - Output delay 4.35 ns
   * - ``hout_ready``
     - in
     - 1
     - clk_host
     - Input delay 4.35 ns

.. list-table:: South
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Outside budget
   * - ``rule_hit``
     - out
     - 4
     - clk_smp
     - Output delay 3.50 ns
   * - ``scan_en``
     - in
     - 1
     - shift
     - Low in functional mode. In test, 50% of the shift clock
   * - ``scan_mode``
     - in
     - 1
     - static
     - Low in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - 50% of the shift clock
   * - ``scan_out``
     - out
     - 8
     - shift
     - 50% of the shift clock

``rule_hit`` has one bit for each of the four rules. The block keeps the remainder of each period for itself: 4.55 ns on the west, 2.80 ns on
the east, 5.35 ns on the north and 4.95 ns on the south, after the setup
uncertainty of 0.25 ns (``clk_smp``) or 0.30 ns (``clk_host``). Every input
goes to a register at the port, and every output leaves a register through at
most a 2:1 multiplexer, so a budget that you miss cannot be recovered inside
the block. Port registers on the east side sit next to their pins because the
east share is the smallest.

Pins are placed as follows. ``smp_*`` run along the whole west edge. On the
east edge ``rec_data[63:0]`` sit at the mouth of channel A, between the upper
pair of record buffer macros, and ``rec_data[127:64]``, ``rec_valid`` and
``rec_ready`` at the mouth of channel B, between the lower pair. The host pins
are on the north edge west of the header pair, and ``rule_hit`` and the scan
ports on the south edge west of the upper macro. ``hin_data`` and ``hin_valid`` go straight into capture flops, so you
see only a flop input and its wire on those pins.

The Liberty views of the block carry its clock insertion delay, so that the
chip can balance its clock tree to the port registers.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Clock
     - Functional
     - Scan shift
     - Notes
   * - ``clk_smp``
     - 8.70 ns
     - 40 ns
     - Setup uncertainty 0.25 ns, hold 0.05 ns
   * - ``clk_host``
     - 10.0 ns
     - 40 ns
     - Setup uncertainty 0.30 ns, hold 0.05 ns

The two clocks are asynchronous in functional mode, and the block crosses
between them only through its own synchronizers. In scan shift the tester
drives both clock pins at 25 MHz.

Each reset is active low, asserted asynchronously and released through a
two-flop synchronizer inside the block. You can assert either reset alone. The
block then behaves as the interface document, section Resets, describes, and
no port accepts a transfer while the logic behind it is in reset. With
``scan_mode`` high the synchronizers are bypassed and both resets act directly
from the pins.


Scan
----

The block contains full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Shift clock
     - Contents
   * - 0 to 6
     - ``clk_smp``
     - Sample-domain registers
   * - 7
     - ``clk_host``
     - Host-domain registers

No chain changes clock. In shift mode set ``scan_mode`` and ``scan_en`` high
and drive both clocks at 25 MHz. ``scan_en`` also enables every clock gate.
In the final netlist (layout of commit 15ae4e1) chains 0 to 6 hold 1,337 to
1,341 flops each and chain 7 holds 896, 10,274 in all; no chain ends on a
register that SRAM read data reaches, so ``scan_out`` is never unknown in
functional operation after reset; the flow's scan report
(``scan_chains.txt``) gives their order. The SRAM macros are not in the chains, and their BIST
ports are tied off inside the block.


Power
-----

The block has one supply, with ``VDD`` and ``VSS`` as its supply pins. Both are
vertical TopMetal1 straps over the whole core. Join them from horizontal
TopMetal2 straps of the chip where those cross them. The SRAM supplies
(``VDD!``, ``VDDARRAY!`` and ``VSS!``) are connected inside the block.

The block's fill carries no decoupling cells. It uses ``sg13g2_fill_1`` and
``sg13g2_fill_2`` only, without the ``sg13g2_decap_4`` and ``sg13g2_decap_8``
of the platform's default fill, so you must plan the block's decoupling in the
chip.

Strap pitch and feed points
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The block's TopMetal1 pins are 2.2 um wide and stand every 75.6 um on each
net, with centres from x = 26.58 um (``VSS``) and x = 64.38 um (``VDD``). They
run from y = 30.02 to 1,780.60 um. Coordinates are measured from the lower left
corner of the block.

Run horizontal TopMetal2 straps of each net across the block at the pitch
below, at least 2.2 um wide, and join every strap to each TopMetal1 pin of its
net that it crosses. The first strap is given by its centre.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 20 16 20

   * - Net
     - Chip layer
     - Pitch (um)
     - First strap (um)
     - Straps
     - Feed points
   * - ``VDD``
     - TopMetal2
     - 75.60
     - 37.80
     - 24
     - 744
   * - ``VSS``
     - TopMetal2
     - 75.60
     - 75.60
     - 23
     - 736

The pitch is that of the block's TopMetal1 pins and of the kit's reference
grid, so your straps and the block's pins form a square mesh. On the workload
of the power analysis the block draws 96.3 mW, or about 80 mA at 1.20 V (sign-off
on the layout of commit 15ae4e1), which is about 3.5 mA a strap, and a 2.2 um TopMetal2 strap
(14.5 mOhm per square) drops about 7 mV across the block even when it is fed
from its two ends only.

The block's IR analysis places an ideal source at every crossing in the table
and at no other point. A finer pitch can only lower the block's drop, but at a
coarser pitch the block's figure no longer holds.

IR-drop share
^^^^^^^^^^^^^

Static IR drops of the block and of the chip add at the cells. The block's
share is at most 3% on each rail (36 mV at 1.20 V), from ideal sources at the
feed points above to every cell and macro pin. The drop from the pads to those
feed points, in the chip's TopMetal2 grid and above, is the chip's share and is
not part of the block's figure. You must keep it within the chip's own budget,
at the TopMetal2 pitch given above. The block's own drop in that analysis is
0.141% (1.69 mV) on the worse rail (sign-off on the layout of commit 15ae4e1). The current at
each feed point is not given here; the total above, spread over the 744 ``VDD``
feed points, is about 0.11 mA a point on average.


Hand-off views
--------------

``make views`` writes the views below into ``build/views`` from the final
database. Each timing view is written by an OpenROAD session of its own,
since with several corners loaded the fast view takes the slow corner's
clock-to-output, and each reads the SPEF of its own corner. Read with the
typical SPEF, as the views before commit b7be892 were, the fast view's
clock-to-output on ``rec_data`` was about 75 ps longer than with the fast one,
which would hide that much hold at the top, and the slow view's about 140 ps
shorter. The timing views come from the final constraints without
their port drivers (``set_driving_cell``), because the timing model would
count a port's driver into every arc; apply your own drivers at the top. The
views carry the block's own clock insertion delay (mean arrival at the
registers 3.115 ns on ``clk_smp`` and 1.173 ns on ``clk_host`` at
slow_1p08V_125C, from the project's clock report with the slow corner's
parasitics on the layout of commit 15ae4e1); the source
latency is yours.

The abstract LEF from OpenROAD has no antenna values, so
``flow/scripts/lef_antenna.py`` adds them from the final database: on each
input pin the sum of the gate areas of the cells that the pin reaches inside
the block (``ANTENNAGATEAREA``, 0.11 to 2.90 um2), and on each output pin the
diffusion area of its driver (``ANTENNADIFFAREA``, 0.30 to 2.83 um2), as the
cell LEF gives them. The metal inside the block is not given. Your antenna
check and repair then see the gates behind the block's inputs; without the
values they would pass a long top-level wire into an input that breaks the
kit's ratio.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Contents
     - File
   * - GDS
     - Layout of the block with the SRAM macros
     - ``6_final.gds``
   * - LEF
     - Abstract with pins, their antenna areas, Metal1 to Metal5 blockages
       and the TopMetal1 supply straps
     - ``psi.lef``
   * - Liberty
     - Timing model of the block at slow_1p08V_125C, fast_1p32V_m40C and
       typ_1p20V_25C
     - ``psi_slow.lib``, ``psi_fast.lib``, ``psi_typ.lib``
   * - Netlist
     - Verilog netlist after scan insertion and routing
     - ``6_final.v``
   * - SPEF
     - Extracted parasitics of the routed block for each corner: the
       capacitance scaled by 1.12 at slow_1p08V_125C and by 0.88 at
       fast_1p32V_m40C (maximum and minimum RC), unscaled at typ_1p20V_25C,
       as sign-off times them
     - ``6_final_slow.spef``, ``6_final_fast.spef``, ``6_final_typ.spef``
   * - SDC
     - The ``func`` constraints of the final database without port drivers;
       the source constraints of both modes are ``flow/sdc/psi_func.sdc``
       and ``flow/sdc/psi_shift.sdc``
     - ``6_final_views.sdc``

The views come from the final database on which ``signoff run
signoff/psi.toml`` gave SIGNOFF PASS (layout of commit 15ae4e1), with
setup, hold and the port register skew met at every corner in both modes,
and on whose final netlist the project's four-state reset run passes. One
project target stays open, the cell count against its estimate, so the
block is not signed off on every target of the requirements; the README
gives the status.

The memory map of the block is in the document "Sebastopol-PSI memory map".
