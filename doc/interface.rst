Tiznit-PME interface
====================

Tiznit-PME scans one reassembled payload stream for 1,536 signature pattern
bits (eight slices of ``PATTERN_BITS`` = 192 each) and reports every match
as a 64-bit record, followed by one packet-end record for each packet. This
page describes everything that you can see at the ports of ``pme_top``: the
ports, the payload and record streams, the AXI4-Lite register map, and the
outcome wherever two requests meet on one resource.

All sizes below are for the build as delivered (``PATTERN_BITS`` = 192,
eight slices). The record's pattern index keeps a stride of 256 for each
slice at every size. Bit 0 is the least significant bit of every field.

Ports
-----

Every output is driven from a flop and every input is captured in a flop at
the boundary. ``clk_axi`` is ``clk_core`` divided by two from the same root,
with rising edges aligned, so there is no asynchronous input.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Core clock, 1.0625 GHz (941 ps)
   * - ``clk_axi``
     - in
     - 
     - Register port clock, 531.25 MHz (1,882 ps), rising edges aligned
       with every second ``clk_core`` rising edge
   * - ``rst_core_n``
     - in
     - ``clk_core``
     - Synchronous active-low reset of the core domain
   * - ``rst_axi_n``
     - in
     - ``clk_axi``
     - Synchronous active-low reset of the register port
   * - ``in_valid``
     - in
     - ``clk_core``
     - Payload word valid
   * - ``in_ready``
     - out
     - ``clk_core``
     - Payload word accepted when ``in_valid`` and ``in_ready`` are both high
   * - ``in_data[127:0]``
     - in
     - ``clk_core``
     - Payload bytes; byte ``j`` is ``in_data[8j+7:8j]`` and byte 0 comes first
   * - ``in_keep[15:0]``
     - in
     - ``clk_core``
     - Byte enables; bit ``j`` enables byte ``j``
   * - ``in_sop``
     - in
     - ``clk_core``
     - First word of a packet
   * - ``in_eop``
     - in
     - ``clk_core``
     - Last word of a packet
   * - ``out_valid``
     - out
     - ``clk_core``
     - Record valid
   * - ``out_ready``
     - in
     - ``clk_core``
     - Record taken when ``out_valid`` and ``out_ready`` are both high
   * - ``out_record[63:0]``
     - out
     - ``clk_core``
     - Match or packet-end record (see `Records`_)
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[15:0]``
     - in, out, in
     - ``clk_axi``
     - Write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - ``clk_axi``
     - Write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - ``clk_axi``
     - Write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[15:0]``
     - in, out, in
     - ``clk_axi``
     - Read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - ``clk_axi``
     - Read data channel
   * - ``scan_en``
     - in
     - 
     - Scan shift enable; hold it low in functional mode
   * - ``scan_in[71:0]``
     - in
     - 
     - Scan chain inputs
   * - ``scan_out[71:0]``
     - out
     - 
     - Scan chain outputs; tied low in the RTL and connected by the scan
       insertion step

Scan chains 0 to 63 run through the slices, eight for each slice (chain
``8s+c`` is chain ``c`` of slice ``s``). Chains 64 to 70 hold the top's
``clk_core`` flops and chain 71 holds its ``clk_axi`` flops.

Clock skew between the ports
----------------------------

Paths run between the two clock domains with no synchronizer, and the
block's timing takes the rising edges of ``clk_core`` and ``clk_axi`` as
aligned at its ports. The chip's clock network must keep the skew between
the two ports within 25 ps at every corner, on-chip variation included. The
block's constraints add these 25 ps to the setup and hold uncertainty of
every path between the domains, so the block closes timing with that skew
in place. The paths lie inside the block and do not appear in its timing
model, so chip timing cannot check them, and the limit must be met by
construction of the two clock branches.

Payload input
-------------

A packet is a sequence of words, the last one marked by ``in_eop``. A word
carries up to 16 bytes. In a well-formed packet the byte enables of every
word are a prefix (ones from bit 0 upward), every word except the last has
all 16 bytes enabled, and the first word has ``in_sop`` set.

Each packet gets a 16-bit tag, counting from 0 after a core reset and
wrapping after 65,535. A packet's bytes are numbered by their position: byte
``j`` of word ``w`` of the packet is at offset ``16w + j``. Every packet
starts on a fresh eight-byte beat inside the engine.

Words that break the rules are still accepted and scanned as follows:

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Case
     - Outcome
     - Counter
   * - Enables that are not a prefix, or a partial word without ``in_eop``
       (an ``in_eop`` word with no enabled byte keeps the rules)
     - Only the enabled bytes are scanned. A byte whose enable is low is
       skipped, so the pattern state passes over it, and it still takes its
       offset.
     - ``ERR_KEEP``
   * - ``in_sop`` missing on the first word, or set on a later word
     - Ignored. Packet boundaries follow ``in_eop`` alone.
     - ``ERR_SOP``
   * - Packet with no enabled byte (for example one word with
       ``in_sop``, ``in_eop`` and ``in_keep`` = 0)
     - The packet gets a tag and a packet-end record with length 0 and
       count 0.
     - ``ERR_EMPTY``

Each counter counts words (``ERR_KEEP``, ``ERR_SOP``) or packets
(``ERR_EMPTY``), saturates at 2\ :sup:`32`-1 and is cleared by a core reset.

``in_ready`` is low during a core reset, stays low after it until software
sets ``CONTROL.SCAN_ENABLE``, and falls when that bit is cleared. It also
falls when the engine is full (see `Flow control`_). Clearing
``SCAN_ENABLE`` stops only the input. Words already taken are scanned, and
their records still leave.

On both streams, once valid is high it stays high, with the data unchanged,
until the transfer is taken. A core reset is the only exception.

Records
-------

Records leave on ``out_record`` in byte order. For each packet, every match
record of that packet comes before the packet's end record, and the end
record comes before any record of the next packet. Matches that end on the
same byte come out in ascending pattern index. No match is ever dropped.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Match record
     - Packet-end record
   * - 63
     - 0
     - 1
   * - 62:56
     - 0
     - 0
   * - 55:40
     - Packet tag
     - Packet tag
   * - 39:16
     - Offset of the byte on which the pattern ends
     - Packet length: the number of enabled bytes
   * - 15:11
     - 0
     - Match count, bits 15:11
   * - 10:0
     - Pattern index: slice times 256 plus the pattern bit
     - Match count, bits 10:0

The offset and the length saturate at 16,777,215 (2\ :sup:`24`-1), so every
match at offset 16 MiB or later reports 16,777,215. Such records still leave
in true byte order. The match count is the
number of match records of the packet and saturates at 65,535. For a packet
that keeps the enable rules, the length equals the offset of its last byte
plus one.

A pattern that ends on a byte reports a match there when every earlier byte
of the pattern was in the same packet, in order and enabled. Matches never
span packets.

Flow control
------------

``out_ready`` may be held low for any time. The engine then holds its
records. When its storage fills, ``in_ready`` falls, and no record is lost.
The broadcast of beats to the slices stops when any of these holds:

- a slice's beat queue has no room (the broadcast waits for credits from
  every slice);
- the beat starts a packet, and eight packets that were broadcast still
  wait for their end record to be formed;
- the newest beat is 496 beats ahead of the frontier, the oldest position
  for which the merge has not yet formed every record.

A record is formed when it leaves the merge for the two-entry output stage,
whose records are complete. While the broadcast waits, the input buffer and
the gearbox fill, and then ``in_ready`` falls. So with ``out_ready`` low and
no match, the engine takes the eight packets whose end records are not
formed, two more whose end records wait in the output stage, and what the
input buffer and the gearbox hold. For packets of 64 bytes that is about 42
words.

With ``out_ready`` high and sparse matches, the engine takes one eight-byte
beat in every core cycle for packets of nine bytes or more. Packets of one
beat (1 to 8 bytes) are held by the eight-packet limit above to about 0.87
beats a cycle. Without contention, the record of a match on the last byte
of a word is valid on ``out_record`` at most 14 ``clk_core`` edges after
the edge that accepts the word.

Register port
-------------

The port is AXI4-Lite with a 16-bit byte address and 32-bit data. Bits 1:0
of an address are ignored. The port takes a write when it has both the
address and the data, and a read when no write is waiting, and it serves one
access at a time. A write is waiting once both its address and its data are
valid. When a write and a read are both waiting, the write goes
first. Every ready is registered, so a transfer is accepted one ``clk_axi``
cycle after its valid is first seen, at the earliest.

Each access except those to ``STATUS`` is carried out in the core domain,
and the response (``axi_bvalid`` or ``axi_rvalid``) follows only after the
core domain has acted. ``axi_bresp`` and ``axi_rresp`` are OKAY (0) or
SLVERR (2).

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x504D_0100
   * - 0x0004
     - ``PARAMS``
     - RO
     - Bits 8:0 ``PATTERN_BITS``, bits 15:12 number of slices (8)
   * - 0x0008
     - ``CONTROL``
     - RW
     - Bit 0 ``SCAN_ENABLE``. Cleared by a core reset.
   * - 0x000C
     - ``STATUS``
     - RO, W1C
     - Bit 0 ``CORE_RESET``: set by every core reset and by an AXI reset,
       cleared by writing 1. Bit 1 ``SCANNING`` (RO): ``SCAN_ENABLE`` is
       set and the core is out of reset. Bit 2 ``CLEAR_BUSY`` (RO): a
       table clear is running.
   * - 0x0010
     - ``COMMAND``
     - WO
     - Bits 1:0 operation, bits 10:8 slice, bits 23:16 byte value. A write
       starts the operation (see `Commands`_). A read returns 0 with OKAY.
   * - 0x0014
     - ``READ_SELECT``
     - RW
     - Bits 1:0 target (0 table, 1 mask ``B``, 2 mask ``E``), bits 6:4
       lane, bits 10:8 slice, bits 23:16 byte value
   * - 0x0018
     - ``PACKETS``
     - RO
     - Packets whose last beat has been sent to the slices, wrapping. While
       the broadcast waits, that can be well after the last word was taken.
   * - 0x001C
     - ``MATCHES``
     - RO
     - Match records taken on ``out_record``, wrapping
   * - 0x0020
     - ``ERR_KEEP``
     - RO
     - Words whose enables break the rules
   * - 0x0024
     - ``ERR_SOP``
     - RO
     - Words whose ``in_sop`` is wrong
   * - 0x0028
     - ``ERR_EMPTY``
     - RO
     - Packets with no enabled byte
   * - 0x002C
     - ``REJECTS``
     - RO
     - Beats read again because a slice's match register was busy, summed
       over the slices, wrapping
   * - 0x0040 to 0x005C
     - ``STAGING0`` to ``STAGING7``
     - RW
     - 256-bit staging register; ``STAGINGw`` holds bits ``32w+31:32w``
   * - 0x0080 to 0x009C
     - ``READ0`` to ``READ7``
     - RO
     - Word ``w`` of the entry that ``READ_SELECT`` names

The counters are cleared by a core reset. Bits not named in ``CONTROL``,
``STATUS``, ``PARAMS`` and ``READ_SELECT`` read as 0 and ignore writes. A
write to a read-only register or to an unmapped offset has no effect and
returns SLVERR; a read of an unmapped offset returns 0 with SLVERR.
``axi_wstrb`` selects the bytes that a write changes in ``CONTROL``,
``READ_SELECT`` and the staging register. A write to ``COMMAND`` or
``STATUS`` needs all four strobes, and otherwise has no effect and returns
SLVERR.

Tables and masks
~~~~~~~~~~~~~~~~

Each slice holds a character-position table of 256 entries, one for each
byte value, and two masks. Bit ``i`` of a table entry is 0 when the byte
value may stand at pattern bit ``i``. Bit ``i`` of the boundary mask ``B``
is 0 at the last bit of each pattern, and bit ``i`` of the report mask
``E`` is 1 at the last bit of each pattern. A pattern of ``n`` bytes takes
``n`` consecutive bits of one slice, and its first byte takes the lowest.
Unused bits have table bits of 1 and ``B`` and ``E`` bits of 0. ``B`` must
be 0 there, because a state bit of 1 passed on from an unused bit would
block the pattern that follows it. The no-match value of a table entry is
all ones.

Bits ``PATTERN_BITS`` and above of every entry and mask are not used. They
are stored in the tables, read back as written, and read back as 0 from the
masks.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Op
     - Name
     - Action
   * - 0
     - ``WRITE_ENTRY``
     - Writes the staging register into the entry of the byte value in the
       named slice, in all eight lane copies at once
   * - 1
     - ``WRITE_B``
     - Writes the staging register into the slice's mask ``B``
   * - 2
     - ``WRITE_E``
     - Writes the staging register into the slice's mask ``E``
   * - 3
     - ``CLEAR_TABLES``
     - Sets every entry of every slice to all ones, one byte value at a
       time in all slices at once. Each byte value waits for every slice to
       confirm the write, so the clear takes about 1,300 core cycles. A
       slice that is reading a beat again can hold a byte value one cycle
       more, so the clear ends within 1,550 core cycles.
       ``CLEAR_BUSY`` is high until it ends. The slice and byte value
       fields are ignored.

A write to ``COMMAND`` while ``CLEAR_BUSY`` is set, and a write to
``READn`` or a read of ``READn`` with ``READ_SELECT`` out of range (target
3), has no effect and returns SLVERR. The write response of ``COMMAND``
follows once the entry or mask has been written, and for ``CLEAR_TABLES``
once the clear has started.

A read of ``READn`` reads word ``n`` of the named lane copy of a table
entry, or word ``n`` of a mask (the lane field is then ignored), at the
time of the read. A ``READn`` read while ``CLEAR_BUSY`` is set is carried
out once the clear has ended.

To load a pattern set, write the eight staging words and then
``WRITE_ENTRY`` for each byte value and slice, or run ``CLEAR_TABLES`` and
write only the entries that differ from all ones. Load ``B`` and ``E`` the
same way. Then set ``SCAN_ENABLE``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Table write or read against the scan of the same slice
     - The access takes the slice's table port for one cycle, after
       waiting at most one cycle for it whatever the output does, and the
       scan of that slice waits one cycle. Every beat read from the table after
       the write sees the new entry. A beat that is read again after a
       reject reads the entry again. So beats taken before the write's
       request was sent may see either value, and words taken at or after
       the first ``clk_core`` edge that samples ``axi_bvalid`` high see the
       new one.
   * - Mask write against the scan
     - The mask changes between two beats. Beats taken after the response
       use the new mask; earlier beats may use either.
   * - Changing a pattern during traffic
     - Write ``E`` with the pattern's bits cleared, change the entries,
       then write ``E`` again. While its bits of ``E`` are clear the
       pattern reports nothing. The engine does not fence a change against
       packets in flight: a packet that is open at a slice while its
       entries change keeps its state, so a match of the changed pattern
       in that packet may come from old and new entries. Every packet whose
       first word is taken after the response of the last entry write is
       scanned with the new entries alone. To rule out a mixed match, set
       ``E`` again only after such a packet has come out, which the
       record's consumer sees and the register port cannot.
   * - Two AXI accesses to one register
     - They are served one at a time; a write waiting at the same edge as a
       read goes first, so the read returns the written value.
   * - A command during traffic
     - Takes effect as above; records are neither lost nor reordered.
   * - A command while ``CLEAR_BUSY`` is set
     - No effect, SLVERR.

Resets
------

Both resets are synchronous and active low. Hold ``rst_core_n`` low for at
least two whole ``clk_axi`` cycles (four ``clk_core`` cycles). Hold
``rst_axi_n`` low for at least one ``clk_axi`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Outcome
   * - Core reset alone, in mid-packet or in a match burst
     - The payload path, the slices' pipelines, state, masks and match
       storage, the tags, the counters, ``SCAN_ENABLE``, ``READ_SELECT``
       and the staging register are cleared, and every record not yet taken is dropped. The
       tables keep their contents. ``in_ready`` and ``out_valid`` are low
       from the first ``clk_core`` edge that samples ``rst_core_n`` low
       until software sets ``SCAN_ENABLE`` again. ``STATUS.CORE_RESET`` is set.
   * - Core reset during ``CLEAR_TABLES``
     - The clear stops. It runs through the byte values in ascending order,
       so the entries below some byte value are cleared and the others keep
       their contents, with the entry at that value in either state. Run
       the clear again and load the tables before you set ``SCAN_ENABLE``.
   * - Core reset during an AXI transfer
     - An access whose done the AXI side sees at or before the edge at
       which it first sees the reset completes with OKAY, and its effect stays where the reset does not
       clear it (a table entry). Any other access completes with SLVERR.
       Registers and masks are cleared by the reset anyway, but the tables
       are not. After SLVERR on ``WRITE_ENTRY``, the addressed entry of each
       selected slice may hold its old or its new value, each slice on its
       own. Write such entries again (or run ``CLEAR_TABLES`` and load the
       tables again) before you set ``SCAN_ENABLE``. A transfer whose
       handshake falls at an edge where the AXI side sees the core in reset
       completes with SLVERR and never reaches the core. The AXI side sees
       the core in reset at each ``clk_axi`` edge at which the top's core
       reset register is asserted, that is from the first ``clk_axi`` edge
       after the first ``clk_core`` edge that samples ``rst_core_n`` low.
       A ready raised before then can still complete a handshake at that
       edge, with SLVERR. While it sees the core in reset, the AXI side
       raises no ready.
   * - AXI reset alone
     - Clears the AXI side only. A transfer whose response has not been
       sent is abandoned, and its response is discarded. A write whose
       address and data were both accepted before the reset edge takes
       effect; any other has not. An access that the core side is still
       carrying out (a table read or write in the slices) runs to its end,
       and the AXI side raises no ready until it has ended, so the next
       transfer gets its own response. ``STATUS.CORE_RESET`` is set.
       Scanning goes on.
   * - Access in the first cycle after a reset ends
     - After an AXI reset, a transfer presented in the cycle after the
       first ``clk_axi`` edge that samples ``rst_axi_n`` high is taken and
       carried out, once the core side has ended any abandoned access. After a core reset, the AXI side
       raises its readys at the first ``clk_axi`` edge at which it sees the
       core out of reset, and takes the transfer at the next edge; the
       access is then carried out.
   * - Payload in the first cycle after a core reset
     - Not accepted; ``in_ready`` rises only after ``SCAN_ENABLE`` is set.
