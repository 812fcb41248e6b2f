Sebastopol-PSI specification
============================

``psi`` is the pulse search and segment-memory indexer of the deep-memory
oscilloscope acquisition ASIC. It takes the sample stream of one acquisition
channel, finds the pulses that match up to ``RULES`` programmable rules, writes
a 128-bit record for each qualified pulse to the memory controller and to an
on-chip record buffer, and keeps a time-ordered summary tree of the records so
that you can read a zoomed pulse table without scanning memory. The block is
built in IHP SG13G2 at a 115 MHz sample clock with OpenROAD-flow-scripts. It is
built with ``RULES`` = 4, which gives about 59,000 logic cells in the first
synthesis, and it uses nine SRAM macros of the new SRAM release.

What you see at the ports (formats, packets, registers, collisions and resets)
is fixed by the document "Sebastopol-PSI interface", and this specification
does not repeat it. Where the two seem to differ, the interface document
applies. The macros, their instances and their address mapping are given in
"Sebastopol-PSI memory map".

The block is implemented flat, as one level. A flat run of about 50,000 logic
cells (the flow's own netlist) and nine macros fits the machine, and a hardened
rule slice would add port budgets, abstracts and antenna work between levels
without a timing or runtime need. ``psi`` itself is the partition that chip
integration receives.


Units
-----

``RULES`` sets the number of rule slices. The plan put the block at about
31,000 cells with seven or eight rules. Four to twelve rules are accepted, and
the value was to be the one whose cell count comes nearest 31,000.

The first synthesis, recorded in "First synthesis and the choice of RULES",
gave 59,199 logic cells at ``RULES`` = 4, about twice the plan. A slice came
out at about 10,200 cells, three times its planned 3,100, and the other units
together at about twice theirs. ``RULES`` = 4 is therefore the lowest accepted
value, and it is the one used, because it comes nearest 31,000. No logic was
removed to approach the plan. Meeting it would need a rework of the slice and
of the larger units, which has not been made.

The counts below are logic cells of the hierarchical synthesis at
``RULES`` = 4, with buffers and ties counted apart. They come from the RTL at
commit 76883d9, before the long paths were pipelined, so the units of today
carry some more flops.

.. list-table::
   :header-rows: 1
   :widths: 16 20 7 39 9 9

   * - Unit
     - Instance
     - Clock
     - Function
     - Planned
     - First synthesis
   * - sample input
     - ``u_sample_in``
     - smp
     - West input register, 44-bit clock count, segment marker, slot phase,
       delayed copies of the word for the slices
     - 500
     - 1,229
   * - rule slice
     - ``gen_rule[r].u_slice``
     - smp
     - Qualifier with two hysteresis levels and polarity, crossings, 4-bit
       interpolation, peak, width, amplitude and interval tests, ``rule_hit``,
       two-entry pending queue, the rule's own registers
     - 3,100 each
     - 10,170 each
   * - record builder
     - ``u_record_builder``
     - smp
     - Oldest-first arbiter, sequence number, four-entry record FIFO, east
       output stage
     - 1,700
     - 1,851
   * - record buffer
     - ``u_record_buffer``
     - smp
     - Four 512x64 macros, write hold register, bank mux, read pipeline
     - 860
     - 969
   * - index builder
     - ``u_index_builder``
     - smp
     - Open leaf, level-1 and level-2 accumulators, node writes, clear, epoch
     - 1,100
     - 2,537
   * - index memory
     - ``u_index_memory``
     - smp
     - Two 512x64 leaf banks, one 256x64 upper macro, node registers,
       open-node match and select
     - 750
     - 1,120
   * - segment table
     - ``u_segment_table``
     - smp
     - Two 256x48 header macros, open-segment accumulator, empty-segment
       closing
     - 510
     - 931
   * - query engine
     - ``u_query_engine``
     - smp
     - Query decode, window conversion, tree walk, record reads and checks,
       row formatting, trailer, header reads
     - 1,500
     - 4,681
   * - control
     - ``u_control``
     - smp
     - Command decode, global registers, configuration bus, responses
     - 700
     - 1,038
   * - host link
     - ``u_host_link``
     - host, smp
     - Port registers, packet framer, reset handshake, two asynchronous
       FIFOs of 16 x 34 bits
     - 1,600
     - 4,152
   * - reset synchronizers
     - ``u_rst_smp_sync``, ``u_rst_host_sync``
     - both
     -
     -
     - 12
   * - Total
     -
     -
     -
     - 31,000
     - 59,199

The flow's own flat synthesis gives 50,324 logic cells at ``RULES`` = 4,
because constants propagate across unit boundaries and equal registers merge.
Sign-off checks the size against that netlist.


Data flow and pipeline
----------------------

Timestamps
^^^^^^^^^^

A crossing's timestamp ``{t, k, f}`` names the first sample past the level
(clock count ``t``, sample ``k``), and the fraction ``f`` places the crossing in
the interval before it. The end clock count of a pulse is therefore the clock count of the
word that holds its trailing crossing. The record builder, the leaf index and
the node spans all use this one key.

Sample path and rule slices
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every rule has its own levels, so every slice takes the whole 128-bit word.
The word is registered once at the west edge and reaches the slices through a
buffered spine in the next cycle. A pulse can span any number of words, and the
slice carries its leading crossing and running peak between words. Width and
interval saturate rather than wrap.

The latency from the sample word to ``rule_hit`` is fixed at 10 cycles
(``HIT_LATENCY`` in the package). Stage s of the slice loads at edge n + s.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - n
     - The west input register samples ``smp_data``, ``smp_valid`` and
       ``smp_seg``. The word is given its clock count
   * - n + 1
     - Stage 1: level compares and the hysteresis prefix over the 16 samples
   * - n + 2
     - Stage 2: crossing positions, the first two of each kind
   * - n + 3 to n + 7
     - Stages 3 to 7: peak chain and the four interpolators. The samples
       around each crossing are selected in stages 3 and 4, and stages 6 and
       7 each make two restoring division steps of the 4-bit fraction
   * - n + 8
     - Stage 8: pulse end, with width, interval, peak and flags
   * - n + 9
     - Stage 9: window tests, queue insert and drops
   * - n + 10
     - Stage 10: the ``rule_hit`` register loads, and the pin is high for the
       following cycle

The segment marker travels down the same stages as the word, so each pulse is
tagged at its end with the segment of the word that holds its trailing
crossing.

A stall of ``rec_ready`` puts no bound on how far the newest segment runs ahead
of the segment that collects records, while the 8-bit tag repeats every 256
segments. Each pending pulse (in a rule's two places, the builder's pick
register and the record buffer's hold register) therefore carries a superseded
flag, set at the edge where the queue-stage segment moves 256 segments past its
tag. The segment table numbers segments with 10 bits. A tag without the flag
lies at most 255 segments behind the queue-stage segment, which gives its full
number. The open segment is closed by force once it is 256 segments behind as
well, so every distance in the table stays below 512. A forced header is never
read, because a newer segment has taken its address. A superseded record counts
in no header and moves the open segment's ``first`` past itself.

Disabling a rule forces its qualifier idle at once, but the slice clock runs
while anything is left in the slice. The slice clock gate closes only when the
slice pipeline and its pending queue are both empty. Closing it earlier would
freeze entries in the queue, and the oldest-first arbiter would then wait on a
head that can never be popped, which stops every record.

Records
^^^^^^^

All slices together can emit up to 2 x ``RULES`` qualified pulses in one cycle,
while records leave at one in every two cycles at most (57.5 million records
per second, 7.36 Gbit/s on the east port). The two-entry pending queue in each
slice absorbs the bursts. The arbiter takes the oldest pending pulse by end
clock count, then the lower rule number, then queue order, which is sample
order. Records therefore leave in the order in which their pulses ended, and
the index relies on that order. Every insert carries an arrival tag, and the
arbiter compares the tags.

The builder decides each queue pop one cycle ahead, into a register, and takes
the popped head into a pick register. It accepts at most one record in each
write slot. The drop counters add the drops of the previous cycle, so no
counter is on the insert path.

The record holds the trailing timestamp (``end_time``) and not the leading one.
The query's end-time check then uses the stored value directly. A width
saturates at 2^24 sixteenths, which is 65,536 clocks, so an end time
reconstructed from a leading time and a saturated width would fall outside the
leaf for every longer pulse.

The east output stage has two buffer places that feed two output registers,
read alternately. ``rec_data`` and ``rec_valid`` leave from registers through
one 2:1 multiplexer, and only the read select and the two output valid bits
see ``rec_ready``.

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
goes to a leaf bank and the level-1 node to the upper macro in the same write
slot. The level-2 node is also in the upper macro, so it is held pending and
written in the next write slot that has no level-1 write, while records are
still accepted. Only a second level-2 close, while one is still pending, stops
record acceptance for one write slot. Each record closes at most one node of
each level, so one pending level-2 register and this stall are enough.

The first record of a later segment is accepted and waits in the record
buffer's hold register while the earlier empty segments close, one header in
each write slot. The records after it are held until then. A header read in
that time counts the waiting record in its segment.

Query
^^^^^

The 52-bit window is converted once for each query, over two setup cycles,
into leaf-index bounds. The arm count is subtracted from one bound in each
cycle, and the difference is shifted by ``B`` in the next. The walk loop then
compares 10-bit node indices against those bounds instead of 52-bit spans.

The walk reads one node in every two cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - read edge
     - The leaf banks and the upper macro latch the node address
   * - write edge
     - Each macro's read data loads its own 64-bit node register (leaf 0,
       leaf 1, upper) with no logic in front. A fourth register loads the
       index builder's value of the node when the node is still open
   * - next read edge
     - The bank, level and open select, the bounds compare and the choice of
       the next address reach the macro address pins, which latch them

The select follows the four registers inside the walk loop. The per-unit timing
analysis at commit d0b7a97 gives about 1.7 ns of logic from a node register to
the macro pins. A node that is still open in the index builder (the open leaf,
level-1 or level-2 node, or a level-2 node whose write is pending) is read from
the fourth register.

The trailer's walk cycles and record-read latency come from counters in the
query engine, not from fixed figures. A walk step that waits for room in the
response path adds neither walk cycles nor latency.

Record read
^^^^^^^^^^^

A pulse-table read of a record takes exactly four cycles from the load of the
read address to the load of the record register.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - 0 (write edge)
     - The query engine loads the read address (sequence bits 9:0) and checks
       that the record is among the last 1,024 accepted
   * - 1 (read edge)
     - Both macros of the bank latch the address, and the sequence check is
       repeated
   * - 2
     - The DOUT registers in the macro channels load with no logic in front
       (access 6.4 to 6.6 ns at the slow corner)
   * - 3
     - The bank-mux registers in the channels load. The record's end clock
       count less the arm count is computed beside them for the span check
   * - 4
     - The record register at the query engine loads, with the result of the
       span check

The record buffer holds an accepted record in a register and writes it in the
next write slot, two cycles after acceptance.

Index clear
^^^^^^^^^^^

After every sample-domain reset and at every ``ARM`` the index builder writes
all 1,024 leaves and 144 upper nodes as empty. The two leaf banks are written
in parallel, so the leaves take 512 write slots and the upper nodes fit into the
same slots. The clear lasts 1,024 cycles (8.9 us), during which the index is
inactive and ``ARM`` and ``QUERY`` wait. ``A`` is the clock count of the cycle
after the last clear write. The clear after reset is needed because the epoch
register restarts at its reset value while the macros keep their contents, so
the nodes of the previous acquisition would otherwise read as valid.

Host link
^^^^^^^^^

``hin_data`` and ``hin_valid`` go straight into capture flops with no logic in
front. An earlier multiplexer in front of the port flop made the simulation of
the RTL take the word of the previous edge, so any port logic must follow the
capture flops.

Either reset closes the link through a handshake of levels, each crossing
through ``psi_sync``. The other side stops transfers, a word already offered
on ``hout_*`` completes, and each half of each FIFO then clears on its own
clock. Every level resets to the value that keeps the other side closed.
Command words still held ahead of a full command FIFO at a sample reset are
discarded, and their command is answered with ``ERROR`` code 1.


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
``psi_sram_256x48``) that ties the BIST inputs low and ``A_DLY`` high.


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
  of it through the handshake, completes a started response packet with abort
  words and sends the ``ERROR`` packets for outstanding commands.
* The host reset clears the framer and its halves of the crossing FIFOs. The
  sample domain learns of it through the handshake, clears its halves, flushes
  a query in flight and discards its rows.
* Neither reset clears a register in the other domain asynchronously.
  ``hin_ready`` reopens only when both halves of each FIFO have cleared. The
  abort words and ``ERROR`` packets that follow a sample reset are produced by
  the host framer itself.

The only signals that cross between the domains are the FIFO pointers (Gray
coded) and the handshake levels, all through ``psi_sync``.


Floorplan
---------

Outline
^^^^^^^

The die is about 4:3, and the core is sized for 53% utilization at the
floorplan, counting standard cells after scan insertion and macros, as the
sign-off utilization figure does. The macros take 1,135,495 um2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Floorplan
     - Core (um)
     - Die (um)
     - Utilization
   * - First floorplan at ``RULES`` = 4, before the long paths were pipelined
       (977,178 um2 of cells)
     - 2,323.20 x 1,716.12
     - 2,338.56 x 1,753.92
     - 53.0%
   * - Flow settings after the pipelining (1,042,679 um2 of cells at the
       floorplan)
     - 2,371.20 x 1,750.14
     - 2,386.56 x 1,787.94
     - 52.5%

The plan's first estimate (2,160 x 1,620 um) assumed 31,000 cells and was
replaced by these figures.

Macro column
^^^^^^^^^^^^

Every macro has its pins on its bottom edge and blocks Metal1 to Metal4.
Metal5 runs horizontally and TopMetal1 vertically, so no signal can cross a
macro strip from north to south. The macros are therefore placed in facing
pairs, and the logic that serves a pair sits in the channel between them.

* Facing macros (pin edge to pin edge) stand at least 90 um apart. That is a
  10 um keep-out at each pin edge and 70 um (18 rows) of standard cells. The
  record buffer's pairs stand at least 140 um apart, because at 91 um the west
  mouth of channel B overflowed in global routing and nets were pushed over
  the macros.
* Back-to-back macros stand at least 20 um apart.
* All remaining macro edges that face rows have a 40 um halo. An edge on the
  core boundary needs none.
* Each macro top is moved down onto a grid 0.8 um above a multiple of 6.9 um,
  where its pins line up with the channel rows, so the record channels come
  out at 146 to 147 um, channel L at 91.58 um and the back-to-back gap at
  22.56 um.

The record buffer is paired by data half. Channel A holds both banks of bits
63:0 and channel B both banks of bits 127:64, so the bank multiplexer is local
to its channel and only the 64 multiplexer outputs leave it, through the
channel's west mouth. The leaf banks face channel L. Soft placement blockages
keep the west mouth of each channel free for its wires (60 um outside the halo,
40 um inside). The east column reads, from the north edge:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Item
     - Height (um)
     - Notes
   * - ``u_rb_lo_0``
     - 191.34
     - R0, pins south, top on the core edge
   * - channel A
     - 146.14
     - DOUT and bank-mux registers, record FIFO and output registers of bits
       63:0, and the ``rec_data[63:0]`` pins
   * - ``u_rb_lo_1``
     - 191.34
     - MX, pins north
   * - gap
     - 22.56
     - back to back
   * - ``u_rb_hi_0``
     - 191.34
     - R0, pins south
   * - channel B
     - 146.76
     - The same for bits 127:64, with ``rec_valid`` and ``rec_ready``
   * - ``u_rb_hi_1``
     - 191.34
     - MX, pins north
   * - gap
     - 195.06
     - Rows for general logic between the two halos
   * - ``u_leaf_0``
     - 191.34
     - R0, pins south
   * - channel L
     - 91.58
     - Node registers of the leaf banks
   * - ``u_leaf_1``
     - 191.34
     - MX, pins north, bottom on the core edge

The heights are those of the flow settings. The gap above the leaf pair takes
what the 1,750.14 um core height leaves, and the floorplan stops with an error
if fewer than 40 um of rows remain outside the halos. Each half of the record
stream leaves at the east mouth of the channel that holds its half of the
record buffer, because the record FIFO feeds both the SRAM write data and the
output registers. With all ``rec_*`` pins in the gap, the placer split the
FIFO between the gap and channel B, and global routing overflowed where their
nets crossed ``u_rb_hi_1`` (1,334 overflows).

Placement
^^^^^^^^^

::

   north edge:  hin_*, hout_*, clk_host, rst_host_n (west of the headers)
   west edge:   smp_*, clk_smp, rst_smp_n (whole edge)
   east edge:   rec_data[63:0] at channel A, rec_data[127:64], rec_valid
                and rec_ready at channel B
   south edge:  rule_hit, scan ports (west of u_upper)

   +------------------------------------------+---------------------------+
   | host link     u_hdr_lo (R0)              | u_rb_lo_0 (R0)            |
   | control       channel H                  | channel A (bits 63:0)     |
   |               u_hdr_hi (MX)              | u_rb_lo_1 (MX)            |
   | s  rule slice 0                          | u_rb_hi_0 (R0)            |
   | p  rule slice 1                          | channel B (bits 127:64)   |
   | i  ...                                   | u_rb_hi_1 (MX)            |
   | n  rule slice RULES-1                    | gap                       |
   | e  record builder, index builder         | u_leaf_0 (R0)             |
   |    query engine                          | channel L (leaf nodes)    |
   |                          u_upper (MX)    | u_leaf_1 (MX)             |
   +------------------------------------------+---------------------------+

The header pair is centred on the north edge of the logic west of the record
buffer. The upper macro lies on the south edge just west of the leaf pair, with
its pins facing north towards the walk logic at the west mouth of channel L.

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

Signals are routed on Metal2 to Metal5. TopMetal2 belongs to the chip.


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
     - Output register to pin, pin to the ``rec_ready`` registers
   * - North, ``hin_*``, ``hout_*``
     - 10.0 ns
     - 4.35 ns
     - 5.35 ns
     - Pin to register, register to pin
   * - South, ``rule_hit``
     - 8.70 ns
     - 3.50 ns
     - 4.95 ns
     - Slice register to pin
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
clock insertion delay to the output registers is part of that figure. That is
why the output registers of each half sit in its channel next to its pins. The minimum input
delay is 0 ns on every port. Port drivers are ``sg13g2_buf_4`` and loads are
20 fF.

Inside the block a register-to-register path gets 8.70 - 0.25 = 8.45 ns in the
sample domain and 9.70 ns in the host domain. The macro access (6.9 ns with 5%
derating, from the kit's Liberty model of the 512x64 macro at
slow_1p08V_125C) leaves about 1.15 ns for wire and setup, so every DOUT pin
drives one register in the channel next to it, with no gate in front. The DOUT
pins drive at most 64 fF.

Timing closure is met. Placement showed long paths in the slices, the
builder, the index and the query engine, and the pipelining described above
was made for them. The routed block needed four rounds of repair on the routed
database and one more at each of the slow and fast corners; after them the
sign-off run on the layout of commit 15ae4e1 met setup at the slow corner by
+0.064 ns, hold at every corner (worst +0.050 ns, fast) and the port register
skew, in both modes. The figures of each run
belong to its run record.

``psi`` is one flat block with no partitions, so its timing is signed off
flat, in one piece, and flat timing across a hierarchy of hardened blocks
does not apply to it.

SRAM input hold
^^^^^^^^^^^^^^^

Hold on the macro inputs binds at the slow corner, not the fast one. At slow
the 512x64 macro needs 1.05 ns of hold on ``A_DIN`` and ``A_BM`` and 0.85 ns on
``A_ADDR``, against a derated clock-to-Q of 0.26 to 0.45 ns for a scan flop.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Corner
     - Failing SRAM input pins
     - Worst hold slack
     - Clocks
   * - slow_1p08V_125C
     - 325
     - -0.58 ns
     - ideal
   * - fast_1p32V_m40C
     - 331
     - -0.24 ns
     - ideal

The figures come from the first placement, made with ideal clocks at
``RULES`` = 8 before ``RULES`` was set. At ``RULES`` = 4 the count was 347 pins
at slow (worst -0.645 ns) and 345 at fast (worst -0.265 ns). Delay cells
(``sg13g2_dlygate4sd3_1``, 0.54 to 0.71 ns each at slow) would need rows at the
pin edges, where the DOUT and bank-multiplexer registers must stand. The macro
clocks are therefore taken early by a designed offset of about 0.8 ns: the
SRAM clock pins are joined after the tree to an upper level of it, and delay
cells mend any pin left below zero. The offset also widens the read path's
margin after the macro access, and it is taken from the paths into the macro
pins, which start at registers beside the pins or, in the walk loop, after
about 1.7 ns of logic. In the first full pass the SRAM clock pins arrived 0.81
to 0.90 ns ahead of the registers' mean at slow, and the routed block had 21
SRAM input pins below zero hold slack at slow (worst -0.264 ns) and 13 at fast
(worst -0.135 ns). In the final block (layout of commit 15ae4e1) they arrive
0.74 to 0.97 ns ahead at slow and 0.33 to 0.41 ns ahead at fast (the project's
clock report), and the routed-database repair has mended the hold of every
SRAM input: sign-off finds no hold miss at any corner.


Test, clock gating and power
----------------------------

The flow inserts full scan with eight chains. Chains 0 to 6 hold the sample
domain registers and chain 7 the host domain registers, so no chain changes
clock and no lockup latch is needed. No chain ends on the first stage of a
synchronizer, nor on a register that SRAM read data reaches through logic or
other registers: the read data of a word never written is arbitrary, and in
functional mode ``scan_out`` shows the chain's last register. A chain whose
last register by location is such a one ends instead on the nearest
register of its clock that the read data does not reach. ``scan_en`` drives the test enable of every clock gate, and
``scan_mode`` bypasses the reset synchronizers.

Clock gates are ``sg13g2_slgcp_1`` inside ``psi_clock_gate``. They sit on most
wide register groups (configuration banks, pending queues, the record FIFO, the
record buffer's hold, DOUT and bank-mux registers, the index accumulators and
node registers, the query engine's registers, the host FIFOs), and on each rule
slice while its rule is disabled and drained.

The power grid uses the Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps. Metal5 stripes run over each macro to reach its Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). The block's supply pins are
its TopMetal1 straps, and the chip joins them from TopMetal2. Strap widths
follow from the DC current limits in the technology LEF.

Static IR drop must stay within 3% on each rail, which is 36 mV at the
typical 1.20 V supply. The analysis feeds the grid only where the chip's
TopMetal2 straps will cross it: the integration notes give the strap pitch
(75.6 um) and the feed points, and ``flow/scripts/feed_points.py`` writes them
into the sign-off configuration. The current in each grid segment is checked
against the technology's DC limits from the IR report by
``tests/check_em.py``.


Status
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - State
   * - RTL
     - Complete, ``RULES`` = 4
   * - Testbench
     - All 12 runs pass, on the RTL and the netlists, in the sign-off run on
       the layout of commit 15ae4e1. See "Sebastopol-PSI design review" for coverage and the
       mutants that survive
   * - Synthesis
     - First synthesis made at commit 76883d9 (59,199 logic cells in the
       hierarchical count, 50,324 in the flow's netlist)
   * - Floorplan and placement
     - Made
   * - Clock tree, routing, GDS
     - Made; after four rounds of repair on the routed database and one at
       each of the slow and fast corners, setup, hold, slew, capacitance and
       the port register skew are met at every corner in both modes
       (sign-off on the layout of commit 15ae4e1)
   * - IR drop, DRC, LVS
     - Run by sign-off on the routed block: they pass
   * - Cell count
     - 47,358 logic cells in the final block against the estimate of about
       31,000, at the lowest accepted ``RULES``; listed as open
