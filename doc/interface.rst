Sebastopol-PSI interface
========================

This document gives everything that you can see at the ports of ``psi``: the
ports and their timing, the host packets and registers, the record, node-word
and segment-header formats, and the outcome wherever two requests meet on one
address or resource. The testbench is written from this document alone.

Numbers are decimal unless written as ``0x`` hexadecimal. Bit 0 is the least
significant bit. ``RULES`` is the number of rule slices (the top-level
parameter, fixed by trial synthesis at the value that the README states).


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 8 50

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_smp``
     - in
     - 1
     -
     - west
     - Sample clock, 115 MHz (8.70 ns)
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - west
     - Sample-domain reset, active low
   * - ``smp_data``
     - in
     - 128
     - clk_smp
     - west
     - Sixteen 8-bit unsigned samples. Sample k is ``smp_data[8k+7:8k]``, and
       sample 0 is the earliest
   * - ``smp_valid``
     - in
     - 1
     - clk_smp
     - west
     - The word carries samples
   * - ``smp_seg``
     - in
     - 1
     - clk_smp
     - west
     - The word is the first word of a new segment (taken only with
       ``smp_valid``)
   * - ``rec_data``
     - out
     - 128
     - clk_smp
     - east
     - Record, in the format below
   * - ``rec_valid``
     - out
     - 1
     - clk_smp
     - east
     - A record is offered
   * - ``rec_ready``
     - in
     - 1
     - clk_smp
     - east
     - The memory controller takes the record
   * - ``clk_host``
     - in
     - 1
     -
     - north
     - Host clock, 100 MHz, asynchronous to ``clk_smp``
   * - ``rst_host_n``
     - in
     - 1
     - async
     - north
     - Host-domain reset, active low
   * - ``hin_data``
     - in
     - 32
     - clk_host
     - north
     - Command word
   * - ``hin_valid``
     - in
     - 1
     - clk_host
     - north
     - A command word is offered
   * - ``hin_ready``
     - out
     - 1
     - clk_host
     - north
     - The block takes the command word
   * - ``hout_data``
     - out
     - 32
     - clk_host
     - north
     - Response word
   * - ``hout_valid``
     - out
     - 1
     - clk_host
     - north
     - A response word is offered
   * - ``hout_ready``
     - in
     - 1
     - clk_host
     - north
     - The host takes the response word
   * - ``rule_hit``
     - out
     - RULES
     - clk_smp
     - south
     - One strobe for each rule, to the trigger unit
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - Scan shift enable. Low in functional operation
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - Scan test mode. Low in functional operation
   * - ``scan_in``
     - in
     - 8
     - shift
     - south
     - Scan chain inputs, chains 0 to 7
   * - ``scan_out``
     - out
     - 8
     - shift
     - south
     - Scan chain outputs, chains 0 to 7

Both handshakes (``rec_*``, ``hin_*``, ``hout_*``) follow the usual
valid/ready rule. A word is transferred at a rising edge where both valid and
ready are high. Once the block raises ``rec_valid`` or ``hout_valid``, it holds
the word and the valid high until the transfer, except when the domain behind
the port is reset. The block's ``hin_ready`` does not depend on
``hin_valid`` in the same cycle.

Every output is driven from a register, with at most a 2:1 multiplexer behind
it. Every input goes to a register at the port before it fans out.


Clock counts and timestamps
---------------------------

The block keeps a 44-bit clock count in the sample domain. It is cleared by
``rst_smp_n`` and advances by one at every ``clk_smp`` edge, whether or not a
word is valid. The first word that the block accepts after a reset has clock
count 0 (see `Resets`_).

A sample position is ``16 * t + k`` for sample ``k`` of the word with clock
count ``t``. A timestamp is 52 bits, ``{t[43:0], k[3:0], f[3:0]}``. The clock
count ``t`` and the sample index ``k`` name the first sample past the level,
and the fraction ``f`` places the crossing between that sample and the one
before it, by linear interpolation. The crossing therefore lies at sample
position ``16 * t + k - 1 + f / 16``, and the timestamp read as one number is
that position in sixteenths of a sample, plus 16.


Pulse qualification
-------------------

Each rule has its own two levels, its polarity and its windows (see
`Registers`_). Every rule sees every valid sample word.

Hysteresis
^^^^^^^^^^

For a positive rule the rule compares each sample ``x`` with ``level_hi`` and
``level_lo`` and keeps a state bit ``s``:

* ``x >= level_hi`` sets ``s`` (active)
* ``x < level_lo`` clears ``s`` (inactive)
* otherwise ``s`` keeps its value

For a negative rule (polarity 1) the comparison is mirrored: ``x <= level_lo``
sets ``s`` and ``x > level_hi`` clears it. The block implements this as the
positive rule on ``y = 255 - x`` with the levels ``H = 255 - level_lo`` and
``L = 255 - level_hi``. In what follows ``y``, ``H`` and ``L`` stand for ``x``,
``level_hi`` and ``level_lo`` of a positive rule. Program ``level_lo <=
level_hi``.

``s`` runs through the samples in order. Samples of words with ``smp_valid``
low are skipped, and the state is carried over them. After reset and when a
rule is enabled, ``s`` is inactive and the sample before the first one is taken
as ``y = 0``.

Crossings
^^^^^^^^^

A leading crossing is at the first sample ``P`` with ``s`` active after a sample
with ``s`` inactive. A trailing crossing is at the first sample ``P`` with
``s`` inactive after a sample with ``s`` active. ``P - 1`` is the previous
processed sample. For sample 0 of a word that is the last sample of the previous
valid word, whatever the gap.

The crossing's timestamp is ``{t, k, f}``, where ``t`` and ``k`` locate ``P``
and

* leading: ``f = min(15, floor(16 * (H - y[P-1]) / (y[P] - y[P-1])))``
* trailing: ``f = min(15, floor(16 * (y[P-1] - L) / (y[P-1] - y[P])))``

The numerator never exceeds the denominator, and the denominator is at least 1.

A rule reports at most two leading and two trailing crossings in one word,
counted in sample order. A third or later crossing of either kind in the word is
lost. A pulse whose leading or trailing crossing is lost produces no record, no
strobe and no interval update, and the record of the rule's next kept pulse
carries the ``LOST`` flag.

Pulse measurements
^^^^^^^^^^^^^^^^^^

A pulse runs from a leading crossing to the next trailing crossing and may span
any number of words.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Field
     - Definition
   * - end time
     - Timestamp of the trailing crossing
   * - width
     - End time minus the leading crossing's timestamp, in sixteenths,
       saturating at ``0xFFFFFF`` (flag ``WIDTH_SAT``, set only when the true
       value exceeds ``0xFFFFFF``)
   * - peak
     - Raw sample value ``x`` at the extreme of the pulse: the largest ``x``
       of the samples with ``s`` active for a positive rule, the smallest for a
       negative rule
   * - interval
     - This pulse's leading timestamp minus the previous pulse's leading
       timestamp, in sixteenths, saturating at ``0xFFFFFF`` (flag
       ``INTERVAL_SAT``, set only when the true value exceeds ``0xFFFFFF``).
       The previous pulse is the last pulse of the rule that reached its
       trailing crossing without a lost crossing, qualified or not.
       With no previous pulse since reset or enable, the interval is
       ``0xFFFFFF`` with flag ``NO_PREV`` and without ``INTERVAL_SAT``

A pulse qualifies when all three windows hold, bounds included:
``width_min <= width <= width_max``, ``amp_min <= peak <= amp_max`` and
``interval_min <= interval <= interval_max``.

Rule-hit strobe
^^^^^^^^^^^^^^^

Let edge ``n`` be the ``clk_smp`` edge at which the block samples a word. If at
least one pulse of rule ``r`` ends in that word and qualifies,
``rule_hit[r]`` is high in the one cycle that follows edge ``n + 10``. Two
qualifying pulses in one word give one strobe and two records. The strobe does
not depend on whether the record is later dropped.


Records
-------

Every qualifying pulse becomes a record, unless it is dropped. Each rule holds
two pulses waiting for the record builder. The builder takes the oldest pulse,
by the clock count of its end time, then by lower rule number, then by sample
order. Records therefore leave in the order in which their pulses ended, at the
word's resolution. A pulse that finds its rule's two places full is dropped,
the rule's drop counter counts it, and the record of the rule's next kept
pulse carries the ``DROP`` flag. Whether a pulse that arrives in the cycle in
which the builder frees a place is kept or dropped is left to the
implementation. The testbench checks the drop accounting, not the cycle.

The builder accepts at most one record in every second cycle (the write slots,
see `Memory slots`_). An accepted record receives the next 20-bit sequence
number (0 after reset, wrapping), is written to the on-chip record buffer, is
passed to the index and to the segment table, and enters a four-entry output
FIFO towards ``rec_*``. When that FIFO is full the builder accepts nothing. A
long stall of ``rec_ready`` therefore keeps at most ``4 + 2 * RULES + 1``
pulses: the four in the output FIFO, two in each rule's places and one in the
builder's pick register. The stream on ``rec_*`` is exactly the accepted
records in sequence order.

Record format
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Contents
   * - 51:0
     - ``end_time``
     - Timestamp of the trailing crossing
   * - 75:52
     - ``width``
     - In sixteenths of a sample
   * - 83:76
     - ``peak``
     - Raw sample value
   * - 107:84
     - ``interval``
     - In sixteenths of a sample
   * - 111:108
     - ``rule``
     - Rule number
   * - 119:112
     - ``segment``
     - Segment number of the word that holds the trailing crossing
   * - 127:120
     - ``flags``
     - Bit 0 ``DROP``, bit 1 ``LOST``, bit 2 ``WIDTH_SAT``, bit 3 ``NO_PREV``,
       bit 4 ``INTERVAL_SAT``, bits 7:5 zero

The leading timestamp is ``end_time - width`` unless ``WIDTH_SAT`` is set.
``DROP`` and ``LOST`` report events since the rule's previous kept pulse and
are cleared once reported. They mark a gap just before the flagged record.


Segments
--------

Segment 0 is open from reset, with trigger count 0. A valid word with
``smp_seg`` high opens the next segment (numbers wrap at 256), and its clock
count is that segment's trigger count. A marker in the next valid word after a
marker word is ignored (words with ``smp_valid`` low do not count) and sets the status bit ``MARKER_IGNORED``.
A marker word is any valid word with ``smp_seg`` high, so a run of marker words
opens one segment.
Segments must be at least two words long.

A pulse belongs to the segment of the word that holds its trailing crossing.
Segment ``n``'s header is closed when the first record of a later segment is
accepted, or, for a segment with no records, once no pulse of segment ``n`` or
earlier can still arrive (its later marker has passed the slices and no such
pulse waits in the builder). A stall of ``rec_ready`` can leave any number of
segments waiting to close. Each of the newest 256 segments still reads its own
header. An older segment, whose number a newer one has taken, is left without a
header, and its records leave on ``rec_*`` in sequence as usual.

Segment header
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Contents
   * - 43:0
     - ``trigger``
     - Clock count of the marker word
   * - 47:44
     - zero
     -
   * - 67:48
     - ``first``
     - Sequence number of the segment's first record. For an empty segment,
       the sequence number that the next record will get
   * - 91:68
     - ``count``
     - Records of the segment, saturating at ``0xFFFFFF``
   * - 95:92
     - zero
     -

A read of a segment that has not closed returns its trigger count with the
``first`` and ``count`` that stand at the read. These are the running values for
the segment that collects records, counting every record accepted before the
read. A later segment reads count 0 with the next sequence number, or count 1
with its first record's sequence number once that record has been accepted
while earlier segments close. A read of a segment that has not been opened
since reset returns an undefined header.


Summary tree
------------

``ARM`` starts an acquisition's index. The tree has 1,024 leaves. Leaf ``i``
holds the records whose end clock count ``t`` lies in
``[A + i * 2^B, A + (i + 1) * 2^B)``, where ``A`` is the arm count that the
``ARM`` response returns and ``B`` is ``INDEX_SHIFT`` at the arm. Level-1 node
``j`` (0 to 127) summarizes leaves ``8j`` to ``8j + 7``, and level-2 node ``m``
(0 to 15) summarizes level-1 nodes ``8m`` to ``8m + 7``. A record with
``t < A`` is not indexed. The first record with a leaf index of 1,024 or more
sets ``INDEX_FULL`` and stops the index until the next arm, while records still
stream.

Node word
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Contents
   * - 19:0
     - ``first``
     - Sequence number of the node's first record
   * - 34:20
     - ``count``
     - Records under the node, saturating at 32,767
   * - 35
     - ``epoch``
     - Acquisition epoch. A node whose epoch differs from the current one
       reads as empty
   * - 49:36
     - ``width_min``
     - Smallest width under the node, rounded down
   * - 63:50
     - ``width_max``
     - Largest width under the node, rounded up

A node with count 0 is empty, and its other fields are zero. Widths are held
as a 4-bit exponent ``e`` (bits 13:10) and a 10-bit mantissa ``m`` (bits 9:0),
meaning ``m * 2^e``. A width below 1,024 has ``e = 0`` and ``m`` equal to the
width. A larger width ``w`` has ``e = msb(w) - 9`` and ``m = w >> e`` for the
minimum, and for the maximum ``m`` is rounded up, with ``m = 1024`` carried
into ``e + 1, m = 512``.

Clear
^^^^^

After every sample-domain reset and at every ``ARM``, the index writes all
1,024 leaves and 144 upper nodes as empty with the current epoch. This takes
512 write slots. While it runs the index is inactive, and ``ARM`` and ``QUERY``
commands wait. ``ARM`` toggles the epoch, takes ``B``, runs the clear, and
then sets ``A`` to the clock count of the cycle after the last clear write and
activates the index. The response is sent then.


Host packets
------------

Commands and responses are packets of 32-bit words. The first word is a header,
and ``len`` payload words follow it.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Contents
   * - 31:28
     - ``type``
     - Packet type
   * - 27:24
     - ``len``
     - Payload words that follow, 0 to 15
   * - 23:0
     - ``arg``
     - Argument

Commands
^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 8 20 60

   * - Command
     - type
     - len, arg
     - Action and response
   * - ``WRITE``
     - 0x1
     - 1, address
     - Writes the payload word to the register. Response ``ACK``
   * - ``READ``
     - 0x2
     - 0, address
     - Response ``DATA`` with the register's value
   * - ``ARM``
     - 0x3
     - 0, 0
     - Aborts a running query, clears and arms the index. Response ``ARMED``
   * - ``QUERY``
     - 0x4
     - 4, zoom
     - Pulse table of a window. Payload: window start bits 51:32 (in bits
       19:0), window start bits 31:0, window end bits 51:32, window end bits
       31:0. Zoom (bits 1:0 of ``arg``): 0 records, 1 leaves, 2 level-1 nodes,
       3 level-2 nodes. Response rows, then ``TRAILER``
   * - ``SEGMENT``
     - 0x5
     - 0, segment number
     - Response ``HEADER``

A header with another type, or with a ``len`` that the type does not take, is
answered with ``ERROR`` (code 2) once its ``len`` payload words have arrived.
``WRITE`` and ``READ`` take all 24 ``arg`` bits as the address. A ``WRITE`` or
``READ`` to an address that the register map does not list is answered with
``ERROR`` (code 3), and the write has no effect. Bits of ``arg`` and of the
``QUERY`` window words that a command does not use are ignored.

Responses
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 8 20 60

   * - Response
     - type
     - len, arg
     - Payload
   * - ``TRAILER``
     - 0x8
     - 4, status
     - Node reads; record reads; walk cycles; bits 7:0 longest record-read
       latency in cycles (0 with no record read), bits 15:8 zero and bits 31:16
       off-chip records, saturating at 65,535. Status 0 complete,
       1 aborted by ``ARM``, 2 index not armed
   * - ``ACK``
     - 0x9
     - 0, address
     -
   * - ``DATA``
     - 0xA
     - 1, address
     - Register value
   * - ``ARMED``
     - 0xB
     - 2, 0
     - Arm count ``A`` bits 43:32 (in bits 11:0), bits 31:0
   * - ``HEADER``
     - 0xC
     - 3, segment number
     - Header bits 95:64, 63:32, 31:0
   * - ``NODE``
     - 0xD
     - 2, level and index
     - Node word bits 63:32, 31:0. ``arg`` bits 17:16 give the level (0 leaf,
       1, 2) and bits 9:0 the node index
   * - ``RECORD``
     - 0xE
     - 4, sequence number
     - Record bits 127:96, 95:64, 63:32, 31:0
   * - ``OFFCHIP``
     - 0x7
     - 2, leaf index
     - First word: the leaf's first sequence number in bits 19:0. Second
       word: records of the leaf that are not on chip in bits 15:0, the leaf's
       count in bits 30:16
   * - ``ERROR``
     - 0xF
     - 0, code
     - 1 aborted by a reset, 2 bad command, 3 bad address

Every command gets exactly one final response: ``ACK``, ``DATA``, ``ARMED``,
``HEADER``, ``TRAILER`` or ``ERROR``. ``NODE``, ``RECORD`` and ``OFFCHIP``
rows come only before a ``TRAILER``. Commands are carried out in the order of
arrival, and a command's response is complete before the next command's
response begins. The only exception is ``ARM`` as the next command after a
running ``QUERY``: the query stops after its current row, its ``TRAILER``
carries status 1, and the ``ARMED`` response follows. Otherwise the query
completes. A ``QUERY`` while the index is not armed gets ``TRAILER`` status 2,
also with an ``ARM`` directly behind it.

Pulse table
^^^^^^^^^^^

The query's window is ``[start, end)`` in timestamp units. Send a window with
``start < end``. For any other window the rows and the trailer are free. A
node overlaps the window when its span (from its first leaf's start to its last
leaf's end, shifted to timestamp units) starts before ``end`` and ends after
``start``.
The query walks the tree from level 2 down to its zoom level, in ascending node
order, and descends only into nodes that overlap and are not empty.

* Zoom 1 to 3: one ``NODE`` row for each non-empty, overlapping node at that
  level (level = zoom - 1).
* Zoom 0: for each non-empty, overlapping leaf, the query reads the leaf's
  records from ``first`` to ``first + count - 1``. A record is on chip when its
  sequence number is among the last 1,024 accepted, both when the read is
  issued and when the memory latches the address, and when its end clock count
  lies in the leaf's span after the read. Each on-chip record whose end time
  lies in the window gives a ``RECORD`` row. A leaf with records that are not
  on chip gives an ``OFFCHIP`` row after its ``RECORD`` rows, and you read those
  records from the memory controller by sequence number.

A node that is still open in the index (the open leaf, level-1 or level-2 node,
or a level-2 node whose write is pending) is read from the index's running
values, so a query of the latest window during acquisition sees every record
accepted at least two cycles before the node is read. Such a read counts as a
node read.

The trailer counts every node read and every record read. Node reads are the
overlapping level-2 nodes, and below them the overlapping children of every
non-empty node above the zoom level. A leaf count saturates at 32,767, so a
leaf with more records returns its first 32,767 only. Each read takes two
cycles, so walk cycles are twice the reads when the response FIFO never fills.
Records that are no longer on chip are read too and give no row, so a zoom-0
query of a full leaf can send no word for up to about 65,000 sample clocks
(0.57 ms) before its ``OFFCHIP`` row. Host software must allow for this in its
response time-out.
Walk cycles run from the cycle in which the first read address is loaded and
do not count cycles in which the walk waits for room in the response path. The
record-read latency is counted from the load of the read address to the load
of the record register, and is 4 cycles.


Registers
---------

Registers are in the sample domain and are cleared by ``rst_smp_n``. They are
not affected by ``rst_host_n``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Contents (reset value)
   * - 0x000
     - ``ID``
     - RO
     - ``0x50534900 + RULES``
   * - 0x001
     - ``STATUS``
     - RO
     - Bit 0 ``ARMED``, bit 1 ``CLEARING``, bit 2 ``INDEX_FULL``, bit 3
       ``MARKER_IGNORED`` (sticky), bit 4 ``QUERY_BUSY`` (reads 0 over the
       host link, because a ``READ`` is carried out after any query ahead of
       it)
   * - 0x002
     - ``RULE_ENABLE``
     - RW
     - One bit for each rule (0)
   * - 0x003
     - ``INDEX_SHIFT``
     - RW
     - Bits 4:0, ``B`` for the next arm (0)
   * - 0x004
     - ``RECORD_COUNT``
     - RO
     - Bits 19:0, sequence number of the next record
   * - 0x005
     - ``ARM_COUNT_LO``
     - RO
     - ``A`` bits 31:0
   * - 0x006
     - ``ARM_COUNT_HI``
     - RO
     - ``A`` bits 43:32
   * - 0x007
     - ``SEGMENT``
     - RO
     - Bits 7:0, number of the newest segment opened by a marker
   * - 0x100 + 16r
     - ``LEVELS``
     - RW
     - Bits 7:0 ``level_lo`` (0), bits 15:8 ``level_hi`` (0), bit 16 polarity
       (0)
   * - 0x101 + 16r
     - ``WIDTH_MIN``
     - RW
     - Bits 23:0 (0)
   * - 0x102 + 16r
     - ``WIDTH_MAX``
     - RW
     - Bits 23:0 (``0xFFFFFF``)
   * - 0x103 + 16r
     - ``AMPLITUDE``
     - RW
     - Bits 7:0 ``amp_min`` (0), bits 15:8 ``amp_max`` (``0xFF``)
   * - 0x104 + 16r
     - ``INTERVAL_MIN``
     - RW
     - Bits 23:0 (0)
   * - 0x105 + 16r
     - ``INTERVAL_MAX``
     - RW
     - Bits 23:0 (``0xFFFFFF``)
   * - 0x106 + 16r
     - ``DROPS``
     - RO
     - Bits 15:0, pulses dropped, saturating

Unused bits read as 0. Addresses ``0x100 + 16r`` exist for ``r < RULES``.

Enable and disable
^^^^^^^^^^^^^^^^^^

Enabling a rule (its bit going from 0 to 1) clears its open pulse, its
hysteresis state and its previous pulse. The rule acts on every word sampled
after its ``ACK`` appears on ``hout_data``. Words sampled between a
``RULE_ENABLE`` write and its ``ACK`` may be processed with the old or the new
enable. Disabling a rule forces its qualifier idle at once. A pulse open at
that moment is discarded. Pulses that had ended still pass through the rule's
pipeline, strobe and wait for the builder as usual. A pulse has ended once the
word that holds its trailing crossing has been sampled. The rule's clock stops
only when its pipeline and its two places are empty. Pending ``DROP`` and
``LOST`` reports are kept across a disable and an enable.

A limit written while its rule is enabled applies to every pulse that ends in
a word sampled after the ``ACK``. A pulse whose trailing crossing is in flight
when the write lands may be judged on the old or the new value.

A ``LEVELS`` write to an enabled rule applies from the first word sampled after
its ``ACK`` and keeps the hysteresis state. The fraction of the first crossing
after it, and the peak of a pulse that is open across a change of polarity, are
free.


Memory slots
------------

A phase bit toggles at every ``clk_smp`` edge from the release of the sample
reset. In a write slot the SRAMs are written (records, leaves, upper nodes,
segment headers), and in the other cycles the query reads them. A record is
accepted only in a write slot, so at most one record is accepted in every two
cycles. A query read never waits for a write, and a read that is issued after a
write to the same address returns the new data.

A record can close a leaf, a level-1 node and a level-2 node at once, and the
upper memory holds both levels. The leaf and the level-1 node are written in the
record's slot and the level-2 node waits for the next write slot with no
level-1 write, while records are still accepted. Only if a second level-2 node
closes while one is pending does the builder accept no record in that slot.
The first record of a later segment is accepted while earlier empty segments
are being closed, one header in each write slot, and the records after it are
held until they have closed.


Collisions and their outcome
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Record write and query read of one record address
     - Writes take write slots and reads take the others. A read issued after
       the write returns the new record
   * - Query read of a record that a newer record overwrites before the
       memory latches the address
     - The sequence check is repeated at the latch edge, and the record counts
       as not on chip
   * - Query read of an open or pending node
     - The index's running values are returned, never the stale memory word
   * - ``ARM`` during a query
     - The query stops after its current row with ``TRAILER`` status 1, then
       ``ARMED`` follows
   * - ``ARM`` or ``QUERY`` during a clear
     - The command waits until the clear has finished
   * - Two closing level-2 nodes
     - The second stalls record acceptance for one write slot
   * - Pulse arriving at a full rule while the builder frees a place
     - Kept or dropped, either way counted correctly (order free)
   * - Limit written while a pulse is tested
     - Old or new value (order free), as above
   * - ``READ`` of a counter that changes in the same cycle
     - Old or new value (order free)


Resets
------

Each domain has its own reset. Assertion is asynchronous. Release is
synchronous through two flops in the domain, which ``scan_mode`` bypasses.

Sample-domain reset
^^^^^^^^^^^^^^^^^^^

``rst_smp_n`` clears the clock count, the rules, pending pulses, the record
FIFO, the sequence number, the index and its accumulators, the segment state
and every register. ``rec_valid`` is low during the reset, and the block
ignores every word up to and including the one sampled at the second
``clk_smp`` edge with ``rst_smp_n`` high. The word sampled at the third such
edge is the first one accepted, with clock count 0. The clear of the index
then runs (see `Clear`_) with epoch 0, and the index stays inactive until the
next ``ARM``, so a ``QUERY`` before it gets ``TRAILER`` status 2.

On the host side, a sample-domain reset aborts every command that has not
received its final response header. A response packet that has been started
on ``hout_*`` is completed with words ``0xF0000001``. Then each aborted command,
including one whose words are still arriving on ``hin_*`` (its remaining words
are taken and discarded), gets one ``ERROR`` packet with code 1
(``0xF0000001``), unless the padded packet was its final response. These words
come from the host side and do not wait for the FIFOs. ``hin_ready`` falls
within three ``clk_host`` cycles after ``rst_smp_n`` is asserted and stays low
until both halves of each crossing FIFO are out of reset, and rises within 12
``clk_host`` cycles after both resets have been released. A command whose first
word is taken before ``hin_ready`` falls is aborted in the same way, so it gets
exactly one final response.

Host-domain reset
^^^^^^^^^^^^^^^^^

``rst_host_n`` clears the host framer and both crossing FIFOs. Configuration,
acquisition, records and the index carry on. A query in flight is aborted and
its rows are discarded in the sample domain. ``hin_ready`` and ``hout_valid``
are low during the reset. ``hin_ready`` rises no earlier than the third
``clk_host`` edge with ``rst_host_n`` high, and a word offered in the first
cycle in which ``hin_ready`` is high is taken. A partly received command is
dropped.

Crossing FIFOs
^^^^^^^^^^^^^^

Each crossing FIFO (commands towards the sample domain, responses towards the
host) holds 16 words of 34 bits. A reset of either domain clears both halves
of both FIFOs without an asynchronous path into the other domain. The other
domain learns of the reset through a synchronizer, stops transfers, lets a
word already offered on ``hout_*`` complete, and then clears its half on its
own clock. The ports reopen when both halves have cleared.
