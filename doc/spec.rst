Sebastopol-PSI specification
============================

``psi`` is the pulse search and segment-memory indexer of the deep-memory
oscilloscope acquisition ASIC. It takes the sample stream of one acquisition
channel, finds the pulses that match up to eight programmable rules, writes a
128-bit record for each qualified pulse to the memory controller and to an
on-chip record buffer, and keeps a time-ordered summary tree of the records so
that the host can read a zoomed pulse table without scanning memory. The block
is closed in IHP SG13G2 at a 115 MHz sample clock with OpenROAD-flow-scripts.
It contains about 31,000 standard cells and nine SRAM macros of the new SRAM
release.

What you see at the ports (formats, packets, registers, collisions and resets)
is fixed by the document "Sebastopol-PSI interface", and this specification
does not repeat it. Where the two seem to differ, the interface document
applies. The macros, their instances and their address mapping are given in
"Sebastopol-PSI memory map".

The block is implemented flat, as one level. At 31,000 cells and nine macros a
flat run fits the machine, and a hardened rule slice would add port budgets,
abstracts and antenna work between levels without a timing or runtime need.
``psi`` itself is the partition that chip integration receives.


Units
-----

``RULES`` is the sizing parameter. Eight rules are planned, and four to twelve
are accepted. The first synthesis sets ``RULES`` to the value whose cell count
comes nearest 31,000, and the README states that value.

.. list-table::
   :header-rows: 1
   :widths: 20 24 8 40 8

   * - Unit
     - Instance
     - Clock
     - Function
     - Cells
   * - sample input
     - ``u_sample_in``
     - smp
     - West input register, 44-bit clock count, segment marker, slot phase
     - 500
   * - rule slice
     - ``gen_rule[r].u_slice``
     - smp
     - Qualifier with two hysteresis levels and polarity, crossings, 4-bit
       interpolation, peak, width, amplitude and interval tests, ``rule_hit``,
       two-entry pending queue, the rule's own registers
     - 3,100 each
   * - record builder
     - ``u_record_builder``
     - smp
     - Oldest-first arbiter, sequence number, four-entry record FIFO, east
       output stage
     - 1,700
   * - record buffer
     - ``u_record_buffer``
     - smp
     - Four 512x64 macros, bank mux, read pipeline, SRAM input hold cells
     - 860
   * - index builder
     - ``u_index_builder``
     - smp
     - Open leaf, level-1 and level-2 accumulators, node writes, clear, epoch
     - 1,100
   * - index memory
     - ``u_index_memory``
     - smp
     - Two 512x64 leaf banks, one 256x64 upper macro, node registers,
       open-node bypass, hold cells
     - 750
   * - segment table
     - ``u_segment_table``
     - smp
     - Two 256x48 header macros, open-segment accumulator, empty-segment
       closing, hold cells
     - 510
   * - query engine
     - ``u_query_engine``
     - smp
     - Query decode, tree walk, record reads and checks, row formatting,
       trailer, header reads
     - 1,500
   * - control
     - ``u_control``
     - smp
     - Command decode, global registers, configuration bus, responses
     - 700
   * - host link
     - ``u_host_link``
     - host
     - Input skid, packet framer, two asynchronous FIFOs of 16 x 34 bits
     - 1,600

The units outside the slices come to 9,220 cells, so the block is about
9,220 + 3,100 x ``RULES`` cells: 34,020 at eight rules and 30,920 at seven.
The pending queues are charged to the slice because two 108-bit entries for
each rule are already 1,728 flops at eight rules, more than the builder's own
budget. These figures are estimates until the first synthesis.


Data flow and pipeline
----------------------

Sample path and rule slices
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every rule has its own levels, so every slice takes the whole 128-bit word.
The word is registered once at the west edge and reaches the slices through a
buffered spine in the next cycle. A pulse can span any number of words, and the
slice carries its leading crossing and running peak between words. Width and
interval saturate rather than wrap.

The latency from the sample word to ``rule_hit`` is fixed at 10 cycles
(``HIT_LATENCY`` in the package). The stages inside the slice may be split as
the slice needs, provided the two ends stay where the table puts them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - n
     - The west input register samples ``smp_data``, ``smp_valid`` and
       ``smp_seg``. The word is given its clock count
   * - n + 1
     - The slice registers the word at the end of the spine
   * - n + 2 to n + 9
     - Level compare, hysteresis prefix, crossing selection, interpolation,
       measurements and window tests
   * - n + 10
     - The ``rule_hit`` register in the slice loads, and the pin is high for
       the following cycle

The segment marker travels down the same stages as the word, so each pulse is
tagged at its end with the segment of the word that holds its trailing
crossing.

Disabling a rule forces its qualifier idle at once, but the slice clock runs
while anything is left in the slice. The slice clock gate closes only when the slice pipeline and its
pending queue are both empty. Closing it earlier would freeze entries in the
queue, and the oldest-first arbiter would then wait on a head that can never
be popped, which stops every record.

Records
^^^^^^^

All slices together can emit up to 2 x ``RULES`` qualified pulses in one cycle,
while records leave at one in every two cycles at most (57.5 million records
per second, 7.36 Gbit/s on the east port). The two-entry pending queue in each
slice absorbs the bursts. The arbiter in the record builder takes the oldest
pending pulse by end clock count, then the lower rule number, then queue order,
so records leave in the order in which their pulses ended. The index relies on
that order.

The record holds the trailing timestamp (``end_time``) and not the leading one.
The query's end-time check then uses the stored value directly. A width
saturates at 2^24 sixteenths, which is 65,536 clocks, so an end time
reconstructed from a leading time and a saturated width would fall outside the
leaf for every longer pulse.

The east output stage is a two-entry skid buffer with a 2:1 multiplexer in
front of the pins. Both entries and the multiplexer select are registers, so
``rec_data`` and ``rec_valid`` leave from registers through one multiplexer,
and ``rec_ready`` loads only the register at the port.

Memory slots
^^^^^^^^^^^^

The slot phase (``write_slot``) is a register in the sample input unit. It is
high in the first cycle after the synchronized sample reset releases and
toggles in every cycle after that. SRAM writes (records, leaves, upper nodes and
segment headers) are presented in cycles with ``write_slot`` high and take
place at the edge that ends the cycle (the write edge). Query read addresses
are presented in the other cycles and are latched at the read edge. A query
read therefore never waits for a write, and a read issued after a write to the
same address returns the new data.

A record can close a leaf, a level-1 node and a level-2 node at once. The leaf
goes to a leaf bank and the level-1 node to the upper macro in the record's
own write slot. The level-2 node is also in the upper macro, so it is held
pending and written in the next write slot that has no level-1 write, while
records are still accepted. Only a second level-2 close, while one is still
pending, stops record acceptance for one write slot. Each record closes at
most one node of each level, so one pending level-2 register and this stall
are enough.

A record of a later segment is also held while earlier empty segments are
being closed, at one header in each write slot.

Record read
^^^^^^^^^^^

A pulse-table read of a record takes exactly four cycles from the load of the
read address to the load of the record register. The firmware's query timing
fixes this figure, so the bank multiplexer that the rebanking adds must fit in
the existing stages.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 0 (write edge)
     - The query engine loads the read address (sequence bits 9:0) and checks
       that the record is among the last 1,024 accepted
   * - 1 (read edge)
     - Both macros of the bank latch the address. The sequence check is
       repeated at this edge
   * - 2
     - The DOUT registers in the macro channels load (access 6.4 to 6.6 ns at
       the slow corner)
   * - 3
     - The bank-mux output registers in the channels load
   * - 4
     - The record register at the query engine loads. Its end clock count is
       then checked against the leaf's span

The repeated check covers a record accepted at edge 0 itself. That record is
written into the same slot at edge 0, before the macro latches the address at
edge 1, and its end time can still lie in the span of a long leaf, so the
check at issue and the end-time check would both pass on the wrong record.

Tree walk
^^^^^^^^^

The walk reads one node in every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - read edge
     - The leaf banks and the upper macro latch the node address. The
       open-node select is registered
   * - write edge
     - The node registers load the macros' DOUT, or the index builder's
       accumulator when the select is set
   * - next read edge
     - Bank select, the 52-bit window compare of the node span against the
       query window and the choice of the next address reach the macro
       address pins, which latch them

The path from the node register through bank select and compare to the next
address closes in one cycle. A node that is still open in the index builder
(the open leaf, level-1 or level-2 node, or a level-2 node whose write is
pending) is read from the accumulator. Its select is registered at the read
edge, so the 2:1 multiplexer sits on the DOUT-to-register path and stays out of
the walk loop.

Index clear
^^^^^^^^^^^

After every sample-domain reset and at every ``ARM`` the index builder writes
all 1,024 leaves and 144 upper nodes as empty. The two leaf banks are written
in parallel, so the leaves take 512 write slots and the upper nodes fit into the
same slots. The clear lasts 1,024 cycles (8.9 us), during which the index is
inactive and ``ARM`` and ``QUERY`` wait. The clear after reset is needed because
the epoch register restarts at its reset value while the macros keep their
contents, so the nodes of the previous acquisition would otherwise read as
valid.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 8 20 38

   * - Macro
     - Count
     - Role
     - Address
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - record buffer
     - Sequence bits 8:0, bank by bit 9
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - index leaves
     - Leaf index bits 8:0, bank by bit 9
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - upper tree levels
     - Level 1 at 0 to 127, level 2 at 128 to 143
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 2
     - segment headers
     - Segment number

The 1,024x64 shape of the earlier release is withdrawn. The build removes it
from a run-time copy of the platform, so any reference to it fails. Each macro
is behind a wrapper (``psi_sram_512x64``, ``psi_sram_256x64``,
``psi_sram_256x48``) that ties the BIST inputs low and ``A_DLY`` high. The
memory map document gives the data mapping and the instance of every macro.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Clock
     - Source
     - Period, func
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_smp``
     - pin ``clk_smp``, west
     - 8.70 ns
     - 40 ns
     - 0.25 ns
     - 0.05 ns
   * - ``clk_host``
     - pin ``clk_host``, north
     - 10.0 ns
     - 40 ns
     - 0.30 ns
     - 0.05 ns

The two clocks are asynchronous in functional mode. In scan shift the tester
drives both pins at 25 MHz, and the SDC keeps the same two clock names. The
modes are ``func`` (``scan_mode`` and ``scan_en`` low) and ``shift``. OCV is 5%
early and late on cells and nets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Corner
     - Use
   * - slow_1p08V_125C
     - Setup and hold
   * - fast_1p32V_m40C
     - Hold. The SRAM models of this release are characterized at
       fast_1p32V_m55C, and that model is used at this corner
   * - typ_1p20V_25C
     - Power and static IR drop

Each domain has its own active-low reset (``rst_smp_n``, ``rst_host_n``),
asserted asynchronously and released through a two-flop synchronizer in the
domain (``u_rst_smp_sync``, ``u_rst_host_sync``). With ``scan_mode`` high the
synchronizers are bypassed, so the tester controls reset from the pin. The
outcome of each reset alone is given in the interface document, section
Resets. Inside the block it is implemented as follows.

* The sample reset clears every sample-domain register. The host link learns
  of it through a synchronizer, completes a started response packet with abort
  words and sends the ``ERROR`` packets for outstanding commands.
* The host reset clears the framer and, as described below, both crossing
  FIFOs. The sample domain sees it as a level through a synchronizer, flushes a
  query in flight and discards its rows.
* Neither reset clears a register in the other domain asynchronously. Each half
  of a crossing FIFO learns of the other side's reset through a synchronizer,
  stops transfers, lets a word already offered on ``hout_*`` complete, and
  clears its own half on its own clock. ``hin_ready`` reopens only when both
  halves of each FIFO have cleared. The abort words and ``ERROR`` packets that
  follow a sample reset are produced by the host framer itself.

The FIFO halves release through their own synchronizers, which ``scan_mode``
bypasses as well. The only signals that cross between the domains are the FIFO
pointers (Gray coded) and these reset requests, all through ``psi_sync``.


Floorplan
---------

Outline
^^^^^^^

The core is a rectangle of about 4:3 with a utilization of 53% at the
floorplan, counting standard cells after scan insertion and macros, as the
sign-off utilization figure does.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Each (um)
     - Count
     - Area (um2)
   * - 512x64 macro
     - 784.48 x 191.34
     - 6
     - 900,614
   * - 256x64 macro
     - 784.48 x 118.78
     - 1
     - 93,181
   * - 256x48 macro
     - 596.48 x 118.78
     - 2
     - 141,700
   * - Standard cells after scan (first estimate)
     -
     -
     - 733,000
   * - Total
     -
     -
     - 1,868,495

At 53% the core must be 1,868,495 / 0.53 = 3,525,000 um2, and a 4:3 rectangle
of that area is 2,168 x 1,626 um. The core is set to 2,160 x 1,620 um, which
gives 53.4%. The first synthesis fixes the cell area, and the core is scaled
again from it.

Macro column
^^^^^^^^^^^^

Every macro has its pins on its bottom edge and blocks Metal1 to Metal4.
Metal5 runs horizontally and TopMetal1 vertically, so no signal can cross a
macro strip from north to south. The macros are therefore placed in facing
pairs, and the logic that serves a pair sits in the channel between them.

* Facing macros (pin edge to pin edge) stand 90 um apart. That is a 10 um
  keep-out at each pin edge and 70 um (18 rows) of standard cells.
* Back-to-back macros stand 20 um apart.
* All remaining macro edges that face rows have a 40 um halo. An edge on the
  core boundary needs none.

The record buffer is paired by data half. Channel A holds both banks of bits
63:0 and channel B both banks of bits 127:64, so the bank multiplexer is local
to its channel and only the 64 multiplexer outputs leave it, through the
channel's west mouth. The leaf banks face channel L. The east column stacks,
from the north edge:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - Height (um)
     - Notes
   * - ``u_rb_lo_0``
     - 191.34
     - R0, pins south
   * - channel A
     - 90
     - DOUT and bank-mux registers and hold cells of bits 63:0
   * - ``u_rb_lo_1``
     - 191.34
     - MX, pins north
   * - gap
     - 20
     - back to back
   * - ``u_rb_hi_0``
     - 191.34
     - R0, pins south
   * - channel B
     - 90
     - The same for bits 127:64
   * - ``u_rb_hi_1``
     - 191.34
     - MX, pins north
   * - gap and east output stage
     - 20 + 162
     - Output stage and the 130 ``rec_*`` pins
   * - ``u_leaf_0``
     - 191.34
     - R0, pins south
   * - channel L
     - 90
     - Node registers of the leaf banks
   * - ``u_leaf_1``
     - 191.34
     - MX, pins north

Six macros (1,148.04 um), three channels (270 um) and two 20 um gaps (40 um)
make 1,458.04 um. The remaining 161.96 um of the 1,620 um core height widens the
second gap into a band of 182 um for the east output stage. After the two 40 um
halos the band has 102 um of rows over the 784 um width, about 80,000 um2, and
the skid buffer needs about 18,000 um2 of it (260 scan flops of 68.9 um2). The
130 ``rec_*`` pins on two horizontal layers at every second track (0.84 um)
need about 55 um of edge, well inside the band.

Each record channel holds 192 flops (two DOUT registers of 64 bits and one
bank-mux register), about 13,200 um2 against 54,900 um2 of rows, so it fills to
about 24% before the hold cells are added.

The column with its west halo is 824.5 um wide, which leaves a west region of
1,335.5 x 1,620 um. If the core from the first synthesis is too short for the
column, the leaf pair moves to the north edge beside the record buffer.

Placement
^^^^^^^^^

::

   north edge:  hin_*, hout_*, clk_host, rst_host_n (west of the headers)
   west edge:   smp_*, clk_smp, rst_smp_n (along the spine)
   east edge:   rec_* (at the output stage)

   +----------------------------------+-----------------------------+
   | host link   u_hdr_lo (R0)        | u_rb_lo_0 (R0)              |
   | control     channel H            | channel A (bits 63:0)       |
   |             u_hdr_hi (MX)        | u_rb_lo_1 (MX)              |
   | s   rule slice 0                 | u_rb_hi_0 (R0)              |
   | p   rule slice 1                 | channel B (bits 127:64)     |
   | i   ...                          | u_rb_hi_1 (MX)              |
   | n   rule slice RULES-1           | east output stage           |
   | e   record builder               | u_leaf_0 (R0)               |
   |     query engine, index builder  | channel L (leaf nodes)      |
   |             u_upper (MX)         | u_leaf_1 (MX)               |
   +----------------------------------+-----------------------------+

   south edge:  rule_hit (under the slices), scan ports

The rule slices are bands across the west two thirds, with the sample spine
along the west edge so that the word reaches every band in one cycle. The
``rule_hit`` pins are on the south edge below the slices. The segment header
pair faces channel H near the north edge. The upper macro lies on the south
edge with its pins facing north, next to the west mouth of channel L, where
the walk logic sits.

The west region less the header pair and the upper macro with their halos
offers about 1,780,000 um2 of rows. With the channels and the output band the
rows total about 2,060,000 um2, so the standard cells fill them to about 36%.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Pins
     - Count
   * - west
     - ``smp_data``, ``smp_valid``, ``smp_seg``, ``clk_smp``, ``rst_smp_n``
     - 132
   * - east
     - ``rec_data``, ``rec_valid``, ``rec_ready``
     - 130
   * - north
     - ``hin_*``, ``hout_*``, ``clk_host``, ``rst_host_n``
     - 70
   * - south
     - ``rule_hit``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``RULES`` + 18

Signals are routed on Metal1 to Metal5. TopMetal2 belongs to the chip.


Timing budgets
--------------

Budgets are at the slow corner with OCV and scan flops. A port path inside the
block gets the period less the setup uncertainty and the budget that the
requirements give to the outside.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Boundary
     - Period
     - Outside
     - Inside
     - Inside path
   * - West, ``smp_*`` in
     - 8.70 ns
     - 3.90 ns
     - 4.55 ns
     - Pin to the input register
   * - East, ``rec_*`` in and out
     - 8.70 ns
     - 5.65 ns
     - 2.80 ns
     - Skid register to pin, pin to ``rec_ready`` register
   * - North, ``hin_*``, ``hout_*``
     - 10.0 ns
     - 4.35 ns
     - 5.35 ns
     - Pin to register, register to pin
   * - South, ``rule_hit``
     - 8.70 ns
     - 3.50 ns
     - 4.95 ns
     - Slice register to pin, about 1.5 mm
   * - Scan ports in shift
     - 40 ns
     - 20 ns (50%)
     - 19.70 to 19.75 ns
     -
   * - Other ports in func
     - own clock
     - 50%
     - 50% less uncertainty
     -

For example, the east port leaves 8.70 - 0.25 - 5.65 = 2.80 ns, and the
clock insertion delay to the skid registers is part of that figure. That is why
the east output stage sits in the band next to its pins. The minimum input
delay is 0 ns on every port. Port drivers are ``sg13g2_buf_4`` and loads are
20 fF.

Inside the block a register-to-register path gets 8.70 - 0.25 = 8.45 ns in the
sample domain and 9.70 ns in the host domain.

.. list-table::
   :header-rows: 1
   :widths: 30 12 40 18

   * - Path
     - Budget
     - Estimate
     - Margin
   * - Macro access to DOUT register
     - 8.45 ns
     - 6.9 ns access with 5% derating, 0.4 ns wire and setup
     - 1.15 ns
   * - Macro access through open-node bypass to node register
     - 8.45 ns
     - As above, plus a 2:1 multiplexer (0.3 ns)
     - 0.85 ns
   * - Walk loop, node register to macro address
     - 8.45 ns
     - 0.5 clock to Q, 0.8 select, 1.5 compare, 1.2 next address, 0.8 wire
     - 3.65 ns before derating and skew
   * - Sample register to slice compare and hysteresis
     - 8.45 ns
     - 1.2 spine, 0.8 compare, 1.2 prefix
     - 5.25 ns

The access figures come from the kit's Liberty model of the 512x64 macro at
slow_1p08V_125C. The other figures are planning estimates and are checked at the
first placement. The DOUT pins drive at most 64 fF, so the DOUT registers must
sit in the channel next to the pins.

SRAM input hold
^^^^^^^^^^^^^^^

Hold on the macro inputs binds at the slow corner, not the fast one. At slow
the 512x64 macro needs 1.05 ns of hold on ``A_DIN`` and ``A_BM`` and 0.85 ns on
``A_ADDR``, against a derated clock-to-Q of 0.26 to 0.45 ns for a scan flop.
The shortest launch then needs 1.05 + 0.05 - 0.26 = 0.84 ns of added delay on
the data and mask nets and 0.64 ns on the address nets. About 420 nets are
affected. Two repairs are possible:

* about 450 delay cells (``sg13g2_dlygate4sd3_1``, 0.54 to 0.71 ns each at
  slow) on the SRAM input nets, with rows kept free for them at the pin edges
* macro clocks that arrive early by a designed offset of at least 0.84 ns.
  The offset is added to the DOUT margin (1.15 ns) and taken from the paths
  into the macro, which leaves the walk loop 7.61 ns instead of 8.45 ns

The choice is decided at the first placement. Either way, hold is repaired at
both the slow and the fast corner.


Test, clock gating and power
----------------------------

The flow inserts full scan with eight chains. Chains 0 to 6 hold the sample
domain registers and chain 7 the host domain registers, so no chain changes
clock and no lockup latch is needed. No chain ends on the first stage of a
synchronizer. ``scan_en`` drives the test enable of every clock gate, and
``scan_mode`` bypasses the reset synchronizers.

Clock gates are ``sg13g2_slgcp_1`` inside ``psi_clock_gate``. They sit on the
configuration banks, the pending queues, the record FIFO, the index
accumulators, the query engine, and on each rule slice while its rule is
disabled and drained.

The power grid uses the Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps. Metal5 stripes run over each macro to reach its Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). The block's supply pins are
its TopMetal1 straps, and the chip joins them from TopMetal2. Strap widths
follow from the DC current limits in the technology LEF.

Static IR drop must stay within 3% on each rail, which is 36 mV at the
typical 1.20 V supply. The analysis feeds the grid only where the chip's
TopMetal2 straps will cross it. That pitch and the feed points are not yet
decided, and the integration notes carry them when the power-grid work sets
them. The current in each grid segment must be checked against the
technology's DC limits from the IR report.


Status
------

No synthesis, placement or testbench run has been made for this
specification yet. Cell counts, the standard cell area and the path estimates
are planning estimates. The macro figures come from the kit's Liberty and LEF
views of the SRAM macros.
