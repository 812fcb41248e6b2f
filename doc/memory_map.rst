Sebastopol-PSI memory map
=========================

``psi`` stores its records, its summary tree and its segment headers in nine
single-port SRAM macros of the new IHP SG13G2 SRAM release. The record buffer
and the index leaves are banked on pairs of 512x64 macros, because the 1,024x64
shape is withdrawn. The record bank multiplexer sits in its own register stage
inside the four-cycle read. All nine macros are clocked by ``clk_smp``.

Every macro sits inside a wrapper (``psi_sram_512x64``, ``psi_sram_256x64`` or
``psi_sram_256x48``) whose macro instance is ``u_macro``. The wrapper ties the
BIST inputs low and ``A_DLY`` high. Every write is a full word.


Macros
------

.. list-table::
   :header-rows: 1
   :widths: 28 25 17 30

   * - Wrapper instance
     - Macro
     - Size (um)
     - Contents
   * - ``u_record_buffer.u_rb_lo_0``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Record bits 63:0, bank 0
   * - ``u_record_buffer.u_rb_lo_1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Record bits 63:0, bank 1
   * - ``u_record_buffer.u_rb_hi_0``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Record bits 127:64, bank 0
   * - ``u_record_buffer.u_rb_hi_1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Record bits 127:64, bank 1
   * - ``u_index_memory.u_leaf_0``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Leaf nodes 0 to 511
   * - ``u_index_memory.u_leaf_1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Leaf nodes 512 to 1,023
   * - ``u_index_memory.u_upper``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - Level-1 and level-2 nodes
   * - ``u_segment_table.u_hdr_lo``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - Header bits 47:0 (trigger count)
   * - ``u_segment_table.u_hdr_hi``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - Header bits 95:48 (first record and count)

The full path of a macro adds ``.u_macro`` to the wrapper instance, for example
``u_record_buffer.u_rb_lo_0.u_macro``. The floorplan places the macros by these
names. The record, node-word and segment-header formats are those of the
document "Sebastopol-PSI interface".


Record buffer
-------------

The buffer holds the last 1,024 accepted records. A record with the 20-bit
sequence number ``s`` is stored in slot ``s[9:0]``:

* bank ``b = s[9]``
* address ``s[8:0]`` in both ``u_rb_lo_b`` (record bits 63:0) and ``u_rb_hi_b``
  (record bits 127:64)

An accepted record is held in a register and both macros of the bank are
written together in the next write slot, two cycles after acceptance. Both are
read together by a query. The record of
sequence number ``0x12345`` is in slot ``0x345``, so it lies at address
``0x145`` (325) of ``u_rb_lo_1`` and ``u_rb_hi_1``. It is overwritten by the
record of sequence number ``0x12745``.

A record ``s`` is on chip while ``seq_next - s`` (modulo 2^20) is between 1 and
1,024, where ``seq_next`` is the sequence number that the next record will get
(``RECORD_COUNT``).

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Access
     - Slot
     - Source
   * - Write
     - write
     - Record accepted by the record builder
   * - Read
     - read
     - Query record read, sequence bits 9:0 from the query engine


Index leaves
------------

Leaf ``i`` (0 to 1,023) holds the records whose end clock count ``t`` lies in
``[A + i * 2^B, A + (i + 1) * 2^B)``, so ``i = (t - A) >> B``. The leaf word is
stored in bank ``i[9]`` at address ``i[8:0]``:

* leaves 0 to 511 in ``u_leaf_0`` at address ``i``
* leaves 512 to 1,023 in ``u_leaf_1`` at address ``i - 512``

The walk reads both banks at the same address. Each bank's read data loads its
own node register, and the bank is selected after the registers in the walk
loop. For example leaf 700 is at address 188 of ``u_leaf_1``.


Upper tree levels
-----------------

Both upper levels share ``u_upper``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Nodes
     - Node of leaf ``i``
     - Address
   * - 1
     - 0 to 127
     - ``j = i >> 3``
     - ``j`` (0 to 127)
   * - 2
     - 0 to 15
     - ``m = i >> 6``
     - ``128 + m`` (128 to 143)

Addresses 144 to 255 are not used. Leaf 700 belongs to level-1 node 87
(address 87) and level-2 node 10 (address 138). The macro's read data loads the
upper node register, beside the two leaf node registers and the register that
holds the value of an open node.

A leaf and a level-1 node that close together are written in the same write
slot, because they are in different macros. A level-2 node that closes at the
same time is held pending until the next write slot with no level-1 write.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Access
     - Slot
     - Source
   * - Write
     - write
     - Closed leaf, level-1 or pending level-2 node, and the index clear
   * - Read
     - read
     - Tree walk

The clear writes an empty word with the current epoch to every leaf and upper
node, after every sample-domain reset and at every ``ARM``. The two leaf banks
are cleared in parallel, 512 write slots in all, and the 144 upper nodes are
written in the first 144 of those slots. The first cycle after the sample reset
is a write slot, so the clear after reset starts at once.


Segment headers
---------------

Segment ``n`` (0 to 255) is stored at address ``n`` of both header macros. The
96-bit header is split by field, so that the trigger count can be written when
the marker arrives while an earlier segment is still collecting records.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Macro
     - Macro bits
     - Header bits
     - Field
   * - ``u_hdr_lo``
     - 43:0
     - 43:0
     - ``trigger``
   * - ``u_hdr_lo``
     - 47:44
     - 47:44
     - zero
   * - ``u_hdr_hi``
     - 19:0
     - 67:48
     - ``first``
   * - ``u_hdr_hi``
     - 43:20
     - 91:68
     - ``count``
   * - ``u_hdr_hi``
     - 47:44
     - 95:92
     - zero

``u_hdr_lo`` is written in the first write slot after the marker word is
accepted. At most one marker arrives in every two words, so one write slot per
marker is enough. ``u_hdr_hi`` is written when the segment closes. A
``SEGMENT`` read takes both macros at address ``n`` in one read slot. For the
segment that is collecting records, the first record and count come from the
running values in the segment table instead of ``u_hdr_hi``.

For a later segment that a marker has opened while an earlier one is still
collecting records, a read returns count 0 and the next sequence number, as the
interface document, section Segment header, gives.


Withdrawn 1,024x64 shape
------------------------

The new release withdraws ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (784.48 x
336.46 um), although the installed kit still carries it. The build therefore
never reads the installed platform directly. It copies the platform and the
kit's SRAM library into a run-time directory under ``build/``, which is not
part of the checkout, and a script deletes every view of the withdrawn shape
from that copy:

* the LEF abstract, the GDS and the CDL netlist
* the Liberty models at the three corners
* the Verilog model
* its entry in the platform's list of SRAM macros

Synthesis, the flow and the memory wrappers point only at that copy, so an
RTL or flow reference to the withdrawn shape fails the build at the first step
that looks it up. A test case that refers to the withdrawn shape is kept for
this check, and no run of it is recorded yet. For the target that makes the
copy, see the Makefile targets.
