Floorplan and grid runs
=======================

The floorplan went through the runs below before the block placed with no
global-route overflow. Each run took the flow through detailed placement and,
where named, a global-route trial on the placed database with the flow's
capacity margins (0.65 on Metal2, 0.5 on Metal3, 0.15 above).

Grid
----

The first grid stopped with ``PDN-0179 Unable to repair all channels``. The
Metal5 core straps had been offset by 1.09 um, which puts an offset on the
strap's edge rather than its centre, and the straps overlapped the rails' via
stacks. The straps now sit mid-row, 0.78 um clear of the via pads. The next
run stopped with ``PDN-0178`` in the 40 um gap between the upper macro and
the lower leaf bank, where rail pieces reached no TopMetal1 strap of their net.
The project's tapcell script now cuts the rows under halos and keep-outs.
``check_power_grid`` is clean on VDD and VSS on every later run.

SRAM Liberty
------------

Placement stopped at repair with ``RSZ-0169`` (max capacitance of ``A_DOUT``
"unreasonably small 0.000pF"). The platform's SRAM Liberty gives
``max_capacitance`` as 6.4e-14 in a library whose unit is the picofarad. The
flow takes the SRAM LEF, Liberty and GDS from the run-time copy of the kit's
SRAM library instead, which gives 0.064 pF, as sign-off reads it.

Channel mouths and east pins
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Run
     - Change
     - Overflow
     - Worst place
   * - ``RULES`` = 8, first
     - core 2,613 x 1,958 um for 53%
     - 375
     - channel B west mouth
   * - with mouth blockages
     - soft blockages over the three channel mouths
     - 413
     - same
   * - with lower ``rec_*`` pins
     - ``rec_*`` in the south half of the east gap
     - 100
     - same
   * - ``RULES`` = 4
     - ``rec_*`` over the whole gap between the halos, blockages kept
     - 20
     - channel B mouth
   * - same, without blockages
     - blockages removed
     - 223
     - channels B and L
   * - ``RULES`` = 4, core resized
     - core 2,371.20 x 1,750.14 um, 52.5% at the floorplan
     - 0
     -

With ``rec_*`` pins near the top of the east gap the record FIFO was drawn
into channel B, and its nets ran round the west edge of ``RB_HI_1`` through
the channel's mouth. Spreading the pins over the gap moved the FIFO to the
east edge. The soft blockages keep the placer's cells out of the mouths,
which cut the overflow from 223 to 20 in the side-by-side runs. The core was
resized three times as the RTL grew, because the check holds the floorplan to
53% within 3 points.

Power estimate
--------------

An IR analysis at placement, at the typical corner with 0.1 input activity,
no clock tree and the grid fed at every TopMetal1 pin, gave 87 mW, 3.8 mV
(0.32%) on VDD and 2.1 mV (0.17%) on VSS. It is an estimate only: the feed
points where the chip's TopMetal2 straps cross the block are not fixed yet,
and no workload activity was used.
