==================================================
EoIB Gateway Forwarding Slice: Microarchitecture
==================================================

1. Conventions
==============

Every unit runs on ``clk`` unless stated. Control registers reset
synchronously from ``rst``, the active-high output of the ``clk`` domain's
``reset_sync``. Registers that hold beat data are not reset and are loaded
through a ``clock_gate`` whose test enable is ``scan_en``. Byte vectors keep
byte 0 in bits 7:0, as on the ports. Shared constants and the index function
are in ``rtl/eoib_defs.vh``. ``WAYS`` is a parameter of ``eoib_slice``,
``mac_table`` and ``table_engine`` (6 in this design, range 6 to 8).

2. Data flow
============

The encapsulator runs ``eth_rx_`` to ``ib_tx_``:
``stream_ingress``, ``encap_parse``, ``mac_table``, ``encap_header``,
``encap_align`` with ``icrc_generate``, ``packet_buffer`` and
``stream_egress``. The decapsulator runs ``ib_rx_`` to ``eth_tx_``:
``stream_ingress``, ``packet_buffer`` (forcing PktLen), ``decap_parse``,
``decap_align`` with ``icrc_check``, and ``stream_egress``. ``mgmt`` takes
management requests from ``decap_parse``, holds the registers and counters,
drives ``table_engine`` for table operations and hands responses to
``encap_header``. ``age_timebase`` runs on ``ref_clk`` and delivers a tick to
``table_engine``.

3. Internal interfaces
======================

The signals between units are given in the following tables. A
``valid``/``ready`` pair transfers when both are high at a clock edge. A
signal without ``ready`` is a one-cycle pulse.

3.1 Stream wrappers
-------------------

``stream_ingress`` holds the port register and a skid buffer. Its inner side
is ``out_valid``, ``out_ready``, ``out_data[255:0]``, ``out_keep[31:0]``,
``out_user[USER_WIDTH-1:0]``, ``out_last``. Its port ``tready`` is the
registered ready ANDed with the inverted ``rst``, and an input ``hold``
(table initialization) keeps it low. With ``START_GATE`` set, as on
``eth_rx_``, the wrapper follows ``tlast`` and lets a first beat through
only when the input ``start_open`` was high in the cycle before last, and
never in the cycle after another first beat. ``encap_parse`` takes the beat
in the cycle after the edge that transfers it, two cycles after the
``start_open`` that admitted it. ``stream_egress`` holds the output
register. Its inner side is ``in_valid``, ``in_ready``, ``in_data``,
``in_keep``, ``in_user``, ``in_last``, and it sends the closing beat after
``rst``.

3.2 Lookup (``encap_parse`` to ``mac_table``)
---------------------------------------------

.. list-table:: Lookup interface
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``lookup_valid``
     - 1
     - Request, registered in ``encap_parse``. Never refused
   * - ``lookup_key``
     - 56
     - {hub, MAC}, MAC byte 0 in bits 47:40
   * - ``lookup_index``
     - 9
     - Index of the key
   * - ``result_valid``
     - 1
     - Registered result, exactly three cycles after ``lookup_valid``
   * - ``result_hit``, ``result_lid``, ``result_qpn``, ``result_qkey``
     - 1, 16, 24, 32
     - Matching entry. ``result_hit`` is 0 on a miss
   * - ``result_hub``
     - 64
     - Hub entry of the key's hub

3.3 Hub read (``decap_parse`` to ``mac_table``)
-----------------------------------------------

``hub_req_valid``, ``hub_req_ready``, ``hub_req_number[7:0]`` ask for a hub
entry. A hub request takes the hub bank ahead of a new lookup, whose hub entry
is then read one cycle later straight into ``result_hub``, so the lookup
latency does not change. ``hub_req_ready`` is low only in the cycle after a
lookup lost the bank and while the engine holds it. The entry is returned on
``hub_rsp_valid`` and ``hub_rsp_entry[63:0]`` exactly two cycles after the
transfer.

3.4 Encapsulator stages
-----------------------

``encap_parse`` passes ``lookup_words[9:0]`` (PktLen less one) and
``lookup_pad[1:0]`` beside each lookup, and keeps the payload beats in a
queue of six beats that ``encap_align`` empties (``payload_valid``,
``payload_take``, ``payload_data``, ``payload_last``, ``payload_bad``).
``encap_header`` turns each lookup result into a frame record
(``frame_valid``, ``frame_take``, ``frame_drop``, ``frame_flood``,
``frame_last_index``, ``frame_last_words``) with its header beats
(``header_beat0``, ``header_beat1``, ``header_tail``), and a management
response into two response beats (``response_valid``, ``response_take``,
``response_beat0``, ``response_beat1``). ``frame_take`` also returns a lookup
credit to ``encap_parse``. ``encap_header`` tells ``encap_parse`` whether the
result of the cycle floods (``result_flood``) and tells ``encap_align`` that a
result arrives in the next cycle (``result_next``). ``encap_align`` holds
``icrc_generate`` and feeds the ``ib_tx_`` buffer.

3.5 Encapsulator intake
-----------------------

The lookup issues in the cycle in which ``encap_parse`` takes a frame's first
beat, and its result is registered four cycles later, which is the earliest
start of the packet in ``encap_align``. The payload queue takes the next
frame's first beat while the current payload is still queued, so that the
next result is ready when the current packet ends, and a packet of ``n``
beats then follows the previous one after ``max(3, n)`` cycles.

``encap_parse`` decides two cycles ahead whether the next first beat may
cross ``eth_rx_``. It raises ``start_open`` when every condition of the
following table holds for a take two cycles later.

.. list-table:: Conditions for a first beat
   :header-rows: 1

   * - Condition
     - Purpose
   * - Every beat of the previous frame taken, room in the payload queue
     - The first beat is taken in the cycle after the edge that transfers it
   * - No first beat taken in the two cycles before
     - Three-cycle lookup slot
   * - Backlog at most 6 cycles at the take
     - The packet starts on ``ib_tx_`` within 10 cycles of the transfer
       (8 stages and 2 of waiting)
   * - Fewer than three lookups outstanding
     - Frame queue of ``encap_header``
   * - No management response waiting
     - The response gets its gap in ``encap_align``
   * - ``drain_due`` low
     - No beat in the ``ib_tx_`` buffer leaves ahead of the packet

The backlog is the number of cycles until ``encap_align`` has sent every
packet already admitted. A frame adds the beats of its packet, starting no
earlier than four cycles after its take. While its lookup is out it counts
as flooded, and a unicast result removes its one or two GRH beats. Two
registers hold the count for either outcome and the result selects one,
and the comparison for each outcome is registered, so the path to the
``eth_rx_`` ready register has no adder. A hub drop is counted as a packet,
which is never less than the payload beats that ``encap_align`` discards.

``encap_align`` stalls while the ``ib_tx_`` buffer drains or is full
(``in_ready`` of the buffer low). It also stands still while the frame in
hand waits for a payload beat that has not yet crossed ``eth_rx_``, or a
dropped frame waits for a beat to discard, which it reports to
``encap_parse`` on ``payload_wait``. In either case every admitted packet
leaves one cycle later. The backlog therefore holds in such a cycle, and a
frame added in it counts one cycle more. A frame taken in such a cycle does
not pass the next decision. The banks take the beats written while
``ib_tx_`` stalls, so idle input cycles during a stall would otherwise be
counted as sent, and the drain that follows leaves the count short.

The ``ib_tx_`` buffer raises ``drain_due`` while it drains, and while it
holds beats and its output is ready, which is the cycle before the drain
starts. ``drain_due`` comes from flip-flops alone (the buffer's count and
drain state and the skid register of ``ib_tx_``). While ``ib_tx_`` stalls
with the buffer holding beats, ``drain_due`` stays low, so that frames are
still taken and the banks absorb the stall. Once ``ib_tx_tready`` returns,
the gate stays shut until the buffer is empty and no longer draining.

A frame is sent within 10 cycles when ``ib_tx_tready`` is high at every edge
from two edges before the transfer of its first beat on ``eth_rx_`` to the
transfer of its packet's first beat on ``ib_tx_``. A stall at the edge just
before the transfer comes after the decision. A stall at the edge before
that is seen by the decision, which then lets the frame in for the banks to
absorb. In both cases, and for a frame taken while ``ib_tx_`` stalls, the
packet waits for the drain.

``encap_align`` starts a waiting frame ahead of a response. A response starts
only when no frame record waits and ``result_next`` is low, so it never
delays an admitted frame, and it waits at most for the frames admitted before
``encap_parse`` saw it.

3.6 Decapsulator stages
-----------------------

``decap_parse`` holds ``icrc_check`` and passes beats to ``decap_align`` with
``out_first``, ``out_last``, ``out_grh`` and ``out_length[11:0]`` (frame
length). The ICRC verdict follows on ``end_valid`` and ``end_bad``, and
``decap_align`` holds the last frame beat until it arrives.

A beat passes three registers in ``decap_parse``, which are given in the
following table. The hub beat is the first beat without a GRH and the third
with one, where it is also the first payload beat. Its hub entry arrives two
cycles after the request, when the beat reaches the route register, so the
forward decision never waits at line rate.

=========== ==================================================================
Register    Function
=========== ==================================================================
front       Hub request, sent once while the hub beat waits here
middle      Feeds ``icrc_check``, whose verdict comes two cycles after the last beat leaves
route       Header checks, field capture, forward decision, beats to ``decap_align``
=========== ==================================================================

Two skid entries sit in front of the front register, and ``in_ready`` is
high while at least one is free. A one-cycle wait anywhere behind them is
therefore absorbed without any beat going to the ``ib_rx_`` buffer banks.
Up to three hub responses wait in a queue, one for each packet with a beat
in the three registers. A packet behind a management request waits in the
route register until ``mgmt`` takes the request, and leaves in that cycle.

A packet that the buffer forced to its PktLen counts in ``DECAP_BAD`` when
it finishes, whatever its kind, and in no drop or ICRC counter.

3.7 Learn (``decap_parse`` to ``table_engine``)
-----------------------------------------------

``learn_valid`` (pulse), ``learn_key[55:0]``, ``learn_lid[15:0]``,
``learn_qpn[23:0]``, ``learn_qkey[31:0]``. The engine never refuses a learn.
It queues, discards or drops it by the rules of the interface specification.

3.8 Management operations (``mgmt`` to ``table_engine``)
--------------------------------------------------------

.. list-table:: Management operation interface
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``op_valid``, ``op_ready``
     - 1, 1
     - One operation; ``mgmt`` waits for ``done_valid`` before the next
   * - ``op_code``
     - 3
     - The management opcode: 3 to 7
   * - ``op_entry``
     - 128
     - Table entry (write, delete), layout as in the table
   * - ``op_index``, ``op_way``
     - 9, 3
     - Table read
   * - ``op_hub``, ``op_hub_entry``
     - 8, 64
     - Hub write and read
   * - ``done_valid``
     - 1
     - Pulse when the operation has been applied
   * - ``done_status``
     - 2
     - 0 done, 1 key not found, 2 bad way
   * - ``done_entry``, ``done_age``
     - 128, 2
     - Entry and counter read
   * - ``done_index``, ``done_way``
     - 9, 3
     - Where a write or delete went
   * - ``done_hub_entry``
     - 64
     - Hub entry read

3.9 Management request and response
-----------------------------------

``decap_parse`` hands a request to ``mgmt`` only after its ICRC has passed:
``req_valid``, ``req_ready``, ``req_slid[15:0]``, ``req_qpn[23:0]`` (DETH
SrcQP), ``req_psn[23:0]``, ``req_word[31:0]`` and ``req_operands[223:0]``.
``mgmt`` hands the response to ``encap_header`` as ``rsp_valid``,
``rsp_ready``, ``rsp_dlid[15:0]``, ``rsp_qpn[23:0]``, ``rsp_psn[23:0]``,
``rsp_word[31:0]`` and ``rsp_operands[223:0]``. Word and operands are byte
vectors.

3.10 Configuration and events
-----------------------------

``mgmt`` drives ``cfg_learn``, ``cfg_age``, ``cfg_local_lid[15:0]``,
``cfg_data_qpn[23:0]``, ``cfg_max_frame[11:0]``, ``cfg_age_period[23:0]``,
``cfg_sl[3:0]``, ``cfg_vl[3:0]``, ``cfg_mgid_prefix[63:0]`` and
``cfg_sgid[127:0]`` (byte vectors for the last two) from its registers.
Every counter of the register map is fed by a one-cycle event pulse from its
unit, named ``event_`` and the counter in lower case (``event_encap_packets``).
``event_aged_out`` is a count (``[4:0]``) of entries cleared in that cycle.

3.11 Buffer
-----------

``packet_buffer`` has the inner stream ``in_valid``, ``in_ready``,
``in_data``, ``in_last``, ``in_bad`` and ``out_valid``, ``out_ready``,
``out_data``, ``out_keep``, ``out_last``, ``out_bad``. The read side rebuilds
``out_last`` and ``out_keep`` from the PktLen in the first beat. Parameter
``FORCE_LENGTH`` makes the write side force each packet to its PktLen. A bad
bit for each of the 256 addresses is kept in flip-flops beside the banks, so
that ``out_bad`` holds on a packet that went through the banks. The
``ib_rx_`` instance starts at most one packet every three cycles at its
output, so that learns never arrive faster than the engine applies them,
also while the banks drain after ``eth_tx_`` backpressure. While the buffer
is empty a first beat waits at the input for its start. Otherwise it is
written to the banks and waits as it is read out.

3.12 Time base
--------------

``age_timebase`` counts ``ref_clk`` to 16, toggles a flip-flop at each wrap,
and passes the toggle through ``sync_bit`` into ``clk``. Its output ``tick``
is a one-cycle ``clk`` pulse at each change of the synchronized toggle.

4. Table engine
===============

4.1 Queue input
---------------

``table_engine`` accepts at most one operation per cycle into a stage
register, in the order of priority learn, management operation, aging step.
The stage pushes the operation into the tail slot of the eight-slot queue in
the next cycle. A learn that finds the queue full there is dropped and counted
in ``LEARN_DROPS``, and so is a learn that arrives while the stage holds
another operation. A management operation or an aging step that finds the
queue full waits in the stage, which keeps ``op_ready`` low meanwhile, so
neither waits behind a stream of learns.

Each slot holds the operation, its kind and its 9-bit index, which is
computed before the stage. The clock gate of slot ``s`` is enabled by
``stage_valid``, ``tail[s]`` and the inverted ``slot_valid[s]``, three
register outputs, so the enable meets the gate's earlier clock with one gate
of logic.

4.2 Discarded learns
--------------------

A learn is compared with every slot in the cycle it arrives. It is discarded
when a slot holds a learn or a management write of the same key and equal
LID, QPN and Q_Key, and that slot's repeat flag is still set. The flag is set
when the learn or write is accepted and cleared when a later learn, write or
delete at the same index, or any later aging step, is accepted. Such an
operation could evict the key or lower its counter, and the repeat would then
change the table. A discard therefore never changes the result of applying
the accepted learns one at a time in order. The interface specification,
section 4.2, states the same rule.

4.3 Pipeline
------------

An operation is issued, compared and then written. At most two operations
are in flight, and they have different age addresses, so that the effect is
that of applying them one at a time in queue order. The stages are given in
the following table for an operation issued in cycle ``t``.

======= ========================================================================
Cycle   Action
======= ========================================================================
t       Issue. Table read of the index's half (learn, write, delete, read) and
        age read (every kind). A table read needs a cycle without a lookup
t+1     Compare in the ways. The age word is registered in the engine
t+2     Decision from the way results and the age word. Table and age writes,
        when the banks allow, and the operation leaves the queue
======= ========================================================================

The next operation may issue from cycle ``t+1`` on, while the head compares
or waits to write. A read takes the table and age banks ahead of a write. The
head then waits, but for one cycle at most on account of reads, because a
third operation cannot issue while two are in flight. The next compare overwrites the way results and the
age word, so in that cycle the head's decision (write enables, age word, way,
counter and aged count) is loaded into hold registers and used until the head
leaves the queue. Hub operations run alone once the pipeline is empty, as
before. Lookups keep their priority on every bank half (specification,
section 5.3).

With a lookup and a learn in every three-cycle slot, the learn uses one cycle
of the age bank for its read and one for its write, and the third cycle is
left for aging steps and management operations. A learn that writes a new
entry in the half of the slot's lookup still takes all three cycles of that
half (specification, section 5.4).

``mac_table`` takes the key of an engine read on ``engine_read_key[55:0]``
and the data of the engine compare on ``engine_compare_data[71:0]``, because
a read, a compare and a write of different operations can fall in one cycle.
``engine_table_entry`` carries only the entry written, and
``engine_table_select`` is registered when a table read issues.
