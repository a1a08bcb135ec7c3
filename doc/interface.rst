=========================================
EoIB Gateway Forwarding Slice: Interface
=========================================

1. Ports
========

The slice ``eoib_slice`` has four AXI4-Stream ports of 256 data bits, two
clocks with their resets, and the scan ports. Byte 0 of a beat is
``tdata[7:0]``, and byte 0 is the first byte on the wire. Every multi-byte
field in a frame, a packet or a management operand is big-endian (network
order). The ports are listed in the following table.

.. list-table:: Top-level ports
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``eth_rx_tdata``
     - in
     - 256
     - Ethernet frame bytes from the MAC, FCS stripped
   * - ``eth_rx_tkeep``
     - in
     - 32
     - Byte enables. Ignored. The frame length comes from ``tuser``
   * - ``eth_rx_tuser``
     - in
     - 22
     - First beat only: bits 13:0 frame length in bytes, bits 21:14 virtual hub
   * - ``eth_rx_tlast``, ``eth_rx_tvalid``
     - in
     - 1
     - Last beat, beat valid
   * - ``eth_rx_tready``
     - out
     - 1
     - Beat accepted when ``tvalid`` and ``tready`` are both high
   * - ``eth_tx_tdata``, ``eth_tx_tkeep``
     - out
     - 256, 32
     - Ethernet frame bytes to the MAC. ``tkeep`` is all ones but on the last beat
   * - ``eth_tx_tuser``
     - out
     - 1
     - Asserted with ``tlast`` when the frame is bad. The MAC sends it with a corrupted FCS
   * - ``eth_tx_tlast``, ``eth_tx_tvalid``
     - out
     - 1
     - Last beat, beat valid
   * - ``eth_tx_tready``
     - in
     - 1
     - Ready from the MAC
   * - ``ib_rx_tdata``, ``ib_rx_tkeep``
     - in
     - 256, 32
     - InfiniBand packet bytes from the link layer, VCRC removed. ``tkeep`` is ignored
   * - ``ib_rx_tlast``, ``ib_rx_tvalid``
     - in
     - 1
     - Last beat, beat valid
   * - ``ib_rx_tready``
     - out
     - 1
     - Ready to the link layer
   * - ``ib_tx_tdata``, ``ib_tx_tkeep``
     - out
     - 256, 32
     - InfiniBand packet bytes to the link layer, which adds the VCRC
   * - ``ib_tx_tuser``
     - out
     - 1
     - Asserted with ``tlast`` when the packet is bad. The link layer ends it as a bad packet
   * - ``ib_tx_tlast``, ``ib_tx_tvalid``
     - out
     - 1
     - Last beat, beat valid
   * - ``ib_tx_tready``
     - in
     - 1
     - Ready from the link layer
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock (1.0 GHz) and its asynchronous active-low reset
   * - ``ref_clk``, ``ref_rst_n``
     - in
     - 1
     - Reference clock (156.25 MHz) and its asynchronous active-low reset
   * - ``test_mode``
     - in
     - 1
     - Scan test: bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chain inputs and outputs

Every output stream follows AXI4-Stream: once ``tvalid`` is high, the beat and
``tvalid`` hold until ``tready`` is seen high. On the last beat of a stream
``tkeep`` has its ones packed from bit 0, in steps of four bytes on ``ib_tx_``
and of one byte on ``eth_tx_``. The closing beat after a reset (section 7) is
the one exception.

The bytes past ``tkeep`` on the last beat are zero on ``ib_tx_``. On
``eth_tx_`` they are undefined, because they can hold the pad, the ICRC or
other bytes of the received packet, and the MAC must ignore them.

2. Frame and packet formats
===========================

2.1 Encapsulated packet
-----------------------

An Ethernet frame of ``L`` bytes becomes one InfiniBand UD SEND Only packet.
The packet is made of the fields in the following table, in order.

.. list-table:: Encapsulated packet
   :header-rows: 1

   * - Field
     - Bytes
     - Content
   * - LRH
     - 8
     - VL, LVer 0, SL, LNH, DLID, PktLen, SLID
   * - GRH
     - 40
     - Flooded frames only (LNH 3)
   * - BTH
     - 12
     - OpCode 0x64, SE 0, M 0, PadCnt, TVer 0, P_Key, 0x00, DestQP, A 0, PSN
   * - DETH
     - 8
     - Q_Key, 0x00, SrcQP
   * - EoIB header
     - 4
     - 0xC0, 0x00, 0x00, virtual hub
   * - Payload
     - ``L``
     - The Ethernet frame from its destination MAC onwards, without FCS
   * - Pad
     - 0 to 3
     - Zero bytes up to a multiple of four (``PadCnt``)
   * - ICRC
     - 4
     - Section 2.3

Without a GRH the headers fill exactly one beat (32 bytes), so the payload
starts at byte 0 of the second beat. With a GRH they take 72 bytes, and the
payload starts at byte 8 of the third beat.

The LRH fields are packed as follows. Byte 0 holds VL in bits 7:4 and LVer in
bits 3:0. Byte 1 holds SL in bits 7:4 and LNH in bits 1:0 (2 for BTH next, 3
for GRH next). Bytes 2 and 3 are DLID. Bytes 4 and 5 hold PktLen in bits
10:0, which counts 4-byte words from the LRH to the ICRC inclusive. Bytes 6
and 7 are SLID.

BTH byte 1 holds SE in bit 7, M in bit 6, PadCnt in bits 5:4 and TVer in bits
3:0. BTH byte 8 holds A in bit 7. The other BTH and DETH fields fill whole
bytes.

The GRH holds IPVer 6 in the top four bits of byte 0, TClass 0 and FlowLabel
0, PayLen (bytes from the end of the GRH to the end of the ICRC), NxtHdr
0x1B, HopLmt 0xFF, SGID from the ``SGID`` registers and DGID. DGID bytes 0 to
7 are ``MGID_PREFIX``, bytes 8 to 14 are zero, and byte 15 is the virtual hub.

2.2 Field sources
-----------------

A lookup hit on {virtual hub, destination MAC} sends the frame unicast. A
miss, or a destination MAC whose group bit (bit 0 of byte 0) is set, floods
it. The fields come from the sources in the following table.

.. list-table:: Header field sources
   :header-rows: 1

   * - Field
     - Unicast
     - Flood
     - Management response
   * - LNH
     - 2
     - 3
     - 2
   * - DLID
     - Entry LID
     - Hub multicast LID
     - Request SLID
   * - SLID
     - ``LOCAL_LID``
     - ``LOCAL_LID``
     - ``LOCAL_LID``
   * - P_Key
     - Hub P_Key
     - Hub P_Key
     - 0xFFFF
   * - DestQP
     - Entry QPN
     - 0xFFFFFF
     - Request SrcQP
   * - Q_Key
     - Entry Q_Key
     - Hub Q_Key
     - 0x80010000
   * - SrcQP
     - ``DATA_QPN``
     - ``DATA_QPN``
     - 0x000001
   * - PSN
     - Data packet count
     - Data packet count
     - Request PSN
   * - VL, SL
     - ``SL_VL``
     - ``SL_VL``
     - ``SL_VL``
   * - Word at the EoIB header
     - EoIB header
     - EoIB header
     - Command word

The data packet count starts at 0 after ``rst_n`` and increases by one, modulo
2^24, for every data packet that starts on ``ib_tx_``.

2.3 ICRC
--------

The ICRC is the Ethernet CRC-32 (polynomial 0x04C11DB7, initial value
0xFFFFFFFF, bits taken least significant first, result inverted) computed over
every byte of the packet from LRH byte 0 to the last pad byte. Before the
calculation the variant fields are replaced by ones: the VL field (LRH byte 0,
bits 7:4), the GRH TClass, FlowLabel and HopLmt, and BTH byte 4. The
resulting 32-bit value is appended least significant byte first, as the
Ethernet FCS is. The CRC-32 of zlib gives the same value.

2.4 Decapsulation
-----------------

A packet on ``ib_rx_`` is a data packet when its DestQP is ``DATA_QPN`` or
0xFFFFFF, and a management request when its DestQP is 0x000001. It is dropped
and counted in ``DECAP_DROP_HEADER`` when any of these checks fail, unless the
``ib_rx_`` buffer forced it to its PktLen (see below):

- LVer is 0, LNH is 2 or 3, and with a GRH IPVer is 6 and NxtHdr is 0x1B;
- OpCode is 0x64 and TVer is 0;
- DestQP is one of the three above;
- a data packet's EoIB header byte 0 is 0xC0;
- the Ethernet frame left after the headers, pad and ICRC is 14 to 4,092
  bytes long (data), or the operand field is complete (management).

A data packet is dropped and counted in ``DECAP_DROP_PKEY`` when its hub is
disabled or when its P_Key does not match the hub's. Two P_Keys match when
their bits 14:0 are equal and nonzero and at least one of them has bit 15
set. A management request must carry P_Key 0xFFFF and Q_Key 0x80010000, or it
is dropped and counted in ``DECAP_DROP_HEADER``.

The frame of an accepted data packet leaves on ``eth_tx_`` cut-through. Its
last beat is held until the ICRC has been checked. A failed ICRC asserts
``eth_tx_tuser`` on that beat and counts in ``DECAP_ICRC_ERRORS``. A
management request whose ICRC fails is dropped with the same count.

A packet that the ``ib_rx_`` buffer forced to its PktLen (section 6) counts
once in ``DECAP_BAD`` when it finishes, whatever its kind and whichever check
it fails. It never counts in ``DECAP_DROP_HEADER``, ``DECAP_DROP_PKEY`` or
``DECAP_ICRC_ERRORS``. A forced data packet that passes the header and P_Key
checks is forwarded with ``eth_tx_tuser`` asserted on its last beat and also
counts in ``DECAP_FRAMES``. A forced packet that fails a check is dropped, and
so is every forced management request.

Only a data packet with a good ICRC, not forced to length, whose source MAC
has its group bit clear, is learned, and only while ``CONTROL.LEARN`` is set.
The learn carries the key {hub, source MAC} and the packet's SLID, DETH SrcQP
and DETH Q_Key.

A packet that fails several checks counts once, in the first of
``DECAP_BAD``, ``DECAP_DROP_HEADER`` and ``DECAP_DROP_PKEY``.

3. Encapsulator behaviour
=========================

The frame length ``L`` and hub come from ``eth_rx_tuser`` on the first beat.
Frames are handled in arrival order, as the following table gives.

.. list-table:: Ingress frame handling
   :header-rows: 1

   * - Case
     - Action
     - Counter
   * - ``L`` below 14 or above ``MAX_FRAME``
     - Frame dropped, beats discarded up to ``tlast``
     - ``ENCAP_DROP_LENGTH``
   * - Hub multicast LID is 0
     - Frame dropped
     - ``ENCAP_DROP_HUB``
   * - ``tlast`` before ``L`` bytes
     - Zero bytes appended up to ``L``, packet marked bad
     - ``ENCAP_BAD``
   * - ``tlast`` after ``L`` bytes
     - Bytes past ``L`` discarded up to ``tlast``, packet marked bad
     - ``ENCAP_BAD``
   * - Destination is a group MAC, or a miss
     - Flooded with a GRH
     - ``ENCAP_FLOODS``
   * - Otherwise
     - Sent unicast
     - 

Every packet sent on ``ib_tx_`` counts in ``ENCAP_PACKETS``, management
responses aside. A bad packet carries a correct ICRC over its bytes as sent
and is marked with ``ib_tx_tuser``. The mark travels with the packet through
the ``ib_tx_`` buffer. A frame that fails several checks counts once, in the
first of ``ENCAP_DROP_LENGTH``, ``ENCAP_DROP_HUB`` and ``ENCAP_BAD``.

Throughput is one frame every three cycles for unicast frames of length 60,
which take two beats on ``eth_rx_`` and three on ``ib_tx_``. Lengths 61 to 92
take four beats on ``ib_tx_``. At line rate lengths 61 to 75 therefore hold
``eth_rx_tready`` low for part of the time. Latency from the edge that
transfers the first beat on ``eth_rx_`` to the edge that transfers the first
beat on ``ib_tx_`` is at most 10 cycles when ``ib_tx_tready`` is high at every
edge from the second edge before the first of these to the second. The slice
holds ``eth_rx_tready`` low rather than take a first beat that it could not
send within that bound, and while the ``ib_tx_`` buffer drains after
backpressure. First beats are taken at least three cycles apart, and a frame
whose packet has ``n`` beats takes ``max(3, n)`` cycles while ``ib_tx_``
accepts.

4. MAC table
============

4.1 Organization
----------------

The table holds ``WAYS`` ways (6) of 512 entries, 3,072 entries in all. The 9-bit index is a fold of
the 56-bit key ``k = {hub[7:0], mac[47:0]}``, where ``mac[47:40]`` is the
first MAC byte on the wire::

   index = k[8:0] ^ k[17:9] ^ k[26:18] ^ k[35:27] ^ k[44:36] ^ k[53:45] ^ {7'b0, k[55:54]}

Each way has two banks. Index bit 8 selects the bank and bits 7:0 its
address. An entry is 128 bits, laid out as the following table gives. An
entry whose LID is 0 is empty. A cleared entry is all zeros.

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
   * - 127:120
     - Virtual hub
   * - 119:72
     - MAC
   * - 71:56
     - LID
   * - 55:32
     - QPN
   * - 31:0
     - Q_Key

The age word at address ``a`` holds the 2-bit counter of the entry of way
``w`` and index ``{b, a}`` in bits ``2(2w+b)+1 : 2(2w+b)``. The hub entry is 64
bits: multicast LID in 63:48, P_Key in 47:32 and Q_Key in 31:0. A hub whose
multicast LID is 0 is disabled.

4.2 Operations
--------------

The table engine is the only writer of the tables. It takes operations from
one queue of eight entries, in the order in which they were accepted: learns
from the decapsulator, table writes, deletes and reads from management, and
aging steps. A learn can be accepted ahead of a management operation of an
earlier packet while that operation waits for room in the queue, so the order
of such a pair is free. The effect is that of applying them one at a time in
that order.
A learn or a management write first reads every way at its index and the age
word, then writes:

- the way that holds the key, else the lowest empty way, else the way with the
  lowest age counter (the lowest way among equals);
- the entry, only if it is new or changed, with its counter set to 3;
- the age word, only if the counter was not already 3.

At most one way holds a key. A learn is discarded before the queue, and
counted nowhere, when a learn or table write in the queue, executing or not,
carries the same 128 bits (key, LID, QPN and Q_Key) and neither an aging step
nor a learn, table write or table delete at the same index has been accepted
after it. Applied in its turn, a discarded learn with a nonzero LID would have found its entry
in place with counter 3 and written nothing. A learn equal to an older one is
therefore kept whenever an operation in between could evict the key or lower
its counter. Any other learn that finds the queue full is dropped and counted
in ``LEARN_DROPS``.

A learn that finds its key in a way whose LID, QPN or Q_Key differs from its
own is a station move. It rewrites the entry as any other learn does, and in
register revision 0x01 it also counts in ``STATION_MOVES``. No other operation
counts there: not a learn that finds its entry with equal data, not a learn of
a new key (into an empty way or over the way that it evicts), not a learn
discarded before the queue or dropped on a full queue, and not a management
table write, delete or read. The entry is compared as the learn finds it when
it is applied in its turn, so these cases follow:

- A learn that restores an entry after a ``TABLE_WRITE`` changed its LID, QPN
  or Q_Key counts, because the data differ.
- A learn after an aging step or a ``TABLE_DELETE`` cleared the key is the
  learn of a new key and does not count.
- A learn with equal data that finds the entry's counter below 3, because
  aging steps have lowered it, writes the age word alone. It counts in
  ``LEARNS`` and not in ``STATION_MOVES``.
- The decapsulator does not check the SLID, so a data packet with SLID 0 is
  learned with LID 0. Such a learn writes an entry with LID 0, which is empty.
  When it finds its key, the data differ, so it counts as a move and the key
  leaves the table. When it does not, it writes the empty entry into the
  lowest empty way, or over the way with the lowest counter, whose entry is
  then lost, and it does not count. Either way it counts in ``LEARNS``,
  unless it repeats a queued learn and is discarded, and it sets the way's
  counter to 3, and the aging sweep later counts that way in
  ``AGED_OUT`` when the counter reaches 0.

A move that meets a write clearing ``STATION_MOVES`` is kept, as section 5.2
gives for every counter.

An aging step is queued once every ``AGE_PERIOD`` ticks of the time base
while ``CONTROL.AGE`` is set. It reads the next age word, in address order,
decrements every nonzero counter, writes the word back and clears every entry
whose counter reached 0, counting each in ``AGED_OUT``. The first step after
``rst_n`` visits address 0. The time base ticks every 16 periods of
``ref_clk`` (102.4 ns). The phase of the ticks after ``ref_rst_n`` is free.

Lookups have priority over the engine on each bank half. A lookup and an
operation of the engine on the same entry can meet in one cycle: the lookup
then returns the entry either as it was or as it is written, and the order is
free.

4.3 Initialization
------------------

After ``rst_n`` is released the engine clears every address of every table
bank, the age bank and the hub bank, in 256 cycles. Both ingress ports hold
``tready`` low until that is done, and management requests wait.

5. Management
=============

5.1 Requests and responses
--------------------------

Management requests are InfiniBand UD SEND Only packets to QP 0x000001, with
or without a GRH. The 4-byte word in the place of the EoIB header is the
command word, and the 28 bytes after it are the operands. The packet is
therefore 64 bytes without a GRH (PktLen 16). Bytes after the operand field,
before the pad and ICRC, are ignored.

The command word holds the opcode in byte 0, a tag in byte 1, the status in
byte 2 (0 in a request) and 0 in byte 3. Each request that passes the checks
of section 2.4, has a good ICRC and was not forced to its PktLen gets exactly
one response, in request order, on ``ib_tx_``. The response has the
headers of section 2.2, the command word with the status filled in, and the
28 operand bytes of the request with the results written into them.
Responses leave between data packets, ahead of the next frame. A
``REG_WRITE`` acts on every frame and packet that arrives after its response
has left on ``ib_tx_``, and earlier ones can see the old or the new value. The status
values are 0 (done), 1 (key not found) and 2 (unknown opcode or address). The
opcodes are listed in the following table, with operand byte offsets.

.. list-table:: Management opcodes
   :header-rows: 1

   * - Opcode
     - Name
     - Request operands
     - Response operands
   * - 0x01
     - ``REG_READ``
     - 0: register address
     - 4 to 7: register value
   * - 0x02
     - ``REG_WRITE``
     - 0: register address, 4 to 7: value
     - As the request
   * - 0x03
     - ``TABLE_WRITE``
     - 0 to 15: entry (hub, MAC, LID, QPN, Q_Key)
     - 16 and 17: index, 18: way written
   * - 0x04
     - ``TABLE_DELETE``
     - 0 to 6: hub and MAC
     - 16 and 17: index, 18: way cleared (status 1 and way 0 if none)
   * - 0x05
     - ``TABLE_READ``
     - 16 and 17: index, 18: way
     - 0 to 15: entry, 19: age counter
   * - 0x06
     - ``HUB_WRITE``
     - 0: hub, 8 to 15: hub entry
     - As the request
   * - 0x07
     - ``HUB_READ``
     - 0: hub
     - 8 to 15: hub entry

An entry in the operands is the 16 bytes of the table entry of section 4.1,
byte 0 holding bits 127:120. A hub entry is its 8 bytes, byte 8 holding bits
63:56. ``TABLE_WRITE`` with LID 0 acts as ``TABLE_DELETE``. ``TABLE_DELETE``
clears the entry and its age counter. A ``TABLE_READ`` of a way at or above
``WAYS`` returns status 2. Index bits 15:9 are ignored.

5.2 Registers
-------------

Registers are 32 bits wide, at the byte addresses in the following table. A
write to a read-only register, or to an address that is not listed, returns
status 2 and changes nothing. A read of an address that is not listed
returns status 2, and bytes 4 to 7 of its response are undefined. Bits
outside a register's fields read as 0, and writes to them are ignored. A
write of any value to a counter clears it, and a read leaves it unchanged.
Counters wrap at 2^32.

An event that a counter takes in the same cycle as the write that clears it
is kept, so the counter restarts from the count of that cycle (1, or for
``AGED_OUT`` the number of entries that the aging step cleared) instead of 0.
This holds for every counter. Every event is therefore counted exactly once,
either in the value that the clear discards or in the count that follows it.

The register map has two revisions, which ``ID`` bits 7:0 give. Revision 0x00
is that of releases 1.0 to 1.2, and revision 0x01 that of release 1.3. Revision 0x01 adds ``STATION_MOVES`` at 0x1D, which
revision 0x00 does not list, so there a read or write of 0x1D returns status
2. The revisions differ in nothing else.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0xE01B0600 (revision 0x00), 0xE01B0601 (revision 0x01)
     - Bits 15:8 hold ``WAYS`` (6), bits 7:0 the revision
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000003
     - Bit 0 ``LEARN``, bit 1 ``AGE``
   * - 0x02
     - ``LOCAL_LID``
     - RW
     - 0x00000000
     - Bits 15:0: SLID of every packet sent
   * - 0x03
     - ``DATA_QPN``
     - RW
     - 0x00000002
     - Bits 23:0: the slice's data QP. Must not be 0x000001
   * - 0x04
     - ``MAX_FRAME``
     - RW
     - 0x000005EA
     - Bits 11:0: longest frame accepted, in bytes. A write of any value above 4,092 stores 4,092
   * - 0x05
     - ``AGE_PERIOD``
     - RW
     - 0x00010000
     - Bits 23:0: ticks between aging steps. 0 acts as 1
   * - 0x06
     - ``SL_VL``
     - RW
     - 0x00000000
     - Bits 3:0 VL, bits 7:4 SL
   * - 0x08, 0x09
     - ``MGID_PREFIX``
     - RW
     - 0xFF12401B, 0x00000000
     - DGID bytes 0 to 3 and 4 to 7 of flooded packets
   * - 0x0C to 0x0F
     - ``SGID``
     - RW
     - 0
     - SGID bytes 0 to 15 of flooded packets, four to a register
   * - 0x10
     - ``ENCAP_PACKETS``
     - RC
     - 0
     - Data packets sent on ``ib_tx_``
   * - 0x11
     - ``ENCAP_FLOODS``
     - RC
     - 0
     - Of those, flooded
   * - 0x12
     - ``ENCAP_DROP_LENGTH``
     - RC
     - 0
     - Frames dropped for length
   * - 0x13
     - ``ENCAP_DROP_HUB``
     - RC
     - 0
     - Frames dropped on a disabled hub
   * - 0x14
     - ``ENCAP_BAD``
     - RC
     - 0
     - Frames forced to their length
   * - 0x15
     - ``DECAP_FRAMES``
     - RC
     - 0
     - Frames sent on ``eth_tx_``, forced packets included
   * - 0x16
     - ``DECAP_DROP_PKEY``
     - RC
     - 0
     - Packets dropped on P_Key or a disabled hub, forced packets excepted
   * - 0x17
     - ``DECAP_DROP_HEADER``
     - RC
     - 0
     - Packets dropped on a header check, forced packets excepted
   * - 0x18
     - ``DECAP_ICRC_ERRORS``
     - RC
     - 0
     - Forwarded data packets and management requests whose ICRC failed, forced packets excepted
   * - 0x19
     - ``DECAP_BAD``
     - RC
     - 0
     - Packets forced to their PktLen by the ``ib_rx_`` buffer, each counted once whether forwarded or dropped
   * - 0x1A
     - ``LEARNS``
     - RC
     - 0
     - Learns that wrote an entry or an age word, station moves included
   * - 0x1B
     - ``LEARN_DROPS``
     - RC
     - 0
     - Learns dropped on a full queue
   * - 0x1C
     - ``AGED_OUT``
     - RC
     - 0
     - Entries cleared by aging
   * - 0x1D
     - ``STATION_MOVES``
     - RC
     - 0
     - Revision 0x01 only. Learns that found their key with a different LID, QPN or Q_Key (section 4.2)

In the first word of ``MGID_PREFIX`` and of ``SGID``, bits 31:24 hold the
lowest-numbered byte.

6. Buffers and backpressure
===========================

Each direction has a buffer of 256 beats. The ``ib_tx_`` buffer holds
encapsulated packets and the ``ib_rx_`` buffer received ones. Beats bypass the
banks while a buffer is empty and its output accepts. When the output stalls,
beats go to the banks, and the buffer then drains ahead of new input, which
waits. Backpressure on either output never loses or reorders a beat. The
``ib_rx_`` buffer starts at most one packet every three cycles at its output,
also while it drains after ``eth_tx_`` backpressure, which paces learns to
the rate at which the table engine applies them. A stream of packets shorter
than three beats therefore holds ``ib_rx_tready`` low for part of the time.

The ``ib_rx_`` buffer forces every packet to the PktLen in its LRH: beats past
PktLen are discarded up to ``tlast``, and a packet whose ``tlast`` comes early
is padded with zero beats. Such a packet is marked bad. A PktLen of 0 is
taken as one beat.

7. Resets
=========

``rst_n`` and ``ref_rst_n`` are asserted asynchronously and released
synchronously inside the slice, each alone. The effect of each is given in
the following table.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Every ``clk`` control register, counter, register and buffer pointer returns to its reset value. The tables are cleared (section 4.3). Ticks from the time base are ignored until the clearing ends
   * - ``ref_rst_n``
     - The time base stops, so aging pauses. One extra tick can follow, when the toggle flip-flop returns to 0

A reset cuts any frame in progress. The reset is captured asynchronously and
then passes two plain flip-flops, so that the control logic and the ingress
``tready`` gates see it together as an ordinary timed ``clk`` signal. Counting
the first rising edge of ``clk`` after ``rst_n`` falls as edge 1, ``tready``
of both ingress ports is low after edge 2, so no transfer takes place at edge
3 or later. A beat transferred at edge 1 or 2 belongs to a frame that the
reset cuts, like every beat in flight. An egress port can still transfer
beats of the cut frame up to edge 3, and shows no beat after that until its
closing beat. ``tready`` stays low while ``rst_n`` is
low and until the tables are cleared. The first transfer can take place at
the 262nd edge after ``rst_n`` rises (four edges of release, 256 of clearing
and two through the ready registers). The first beat accepted
afterwards starts a frame. A sender cut off in mid-frame must end that frame
on its side. After
``rst_n`` each egress port sends one closing beat before its first frame: one
byte (``tkeep`` 0x00000001), with ``tlast`` and ``tuser[0]`` set, so that a
frame cut off by the reset is ended as bad downstream.

8. Port adapter bit order
=========================

The four streams lie on the south edge, from west to east: ``ib_tx_``,
``eth_rx_``, ``eth_tx_``, ``ib_rx_``. Within each group the signals run west
to east in the adapter's order: byte lanes 0 to 31, each as ``tdata`` bits
8i to 8i+7 followed by ``tkeep[i]``, then ``tlast``, ``tuser`` from bit 0
up, ``tvalid`` and ``tready``. The clocks, resets and scan ports lie on the
west edge.
