Delphinus-BSI interface
=======================

Delphinus-BSI takes the range-Doppler power maps of a beam sweep on one 128-bit stream, integrates
each beam over its revisits and runs a two-dimensional cell-averaging CFAR detector on the result.
It asks for beams on a 4-bit beam port and returns detections, status and end-of-beam records on one
64-bit stream. A tester reaches the memory BIST through an IEEE 1149.1 test access port.

This document gives everything that can be seen at the ports of ``bsi_top`` and at the ports of the
hardened partition ``bsi_partition``. Bit ranges are written ``[high:low]``, values in hexadecimal
with a ``0x`` prefix, and a cycle is one period of ``clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 941.18 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``stream_valid``, ``stream_ready``
     - in, out
     - 1, 1
     - ``clk``
     - Input stream handshake
   * - ``stream_data``
     - in
     - 128
     - ``clk``
     - Input beat: packet headers, dwell data and configuration
   * - ``beam_valid``, ``beam_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Beam request handshake
   * - ``beam_id``
     - out
     - 4
     - ``clk``
     - Requested beam, 0 while ``beam_valid`` is low
   * - ``det_valid``, ``det_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Output record handshake
   * - ``det_data``
     - out
     - 64
     - ``clk``
     - Output record, 0 while ``det_valid`` is low
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1 each
     - ``tck``
     - Test access port, 25 MHz
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - Test data out, changes on the falling edge of ``tck``, 0 outside Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - 1
     - async
     - Test logic reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - ``clk``
     - Scan shift enable and scan test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 68 each
     - ``clk``
     - Scan chains. Chain 8p+c is chain c of partition p, chains 64 to 67 are the top's

Every handshake follows the usual valid/ready rules. A transfer happens on a rising edge of ``clk``
at which both valid and ready are high. Once valid is high it stays high, with its data unchanged,
until the transfer. Ready may rise and fall at any time and never depends on valid in the same cycle.

Input stream
------------

Beats
~~~~~

The stream carries two kinds of packet, a dwell and a configuration packet. Each packet starts with
a header beat. Every beat is split into eight 16-bit fields. Field k holds bits ``[16k+15:16k]``, and
its top four bits ``[16k+15:16k+12]`` are its reserved nibble. A header beat holds the marker value
``0xA`` in bits ``[15:12]``, the reserved nibble of field 0. Every other beat holds zero in all eight
reserved nibbles, so a data beat can never be mistaken for a header.

Dwell
~~~~~

A dwell is one header beat followed by 512 data beats and carries one beam's power map of 256 range
bins by 16 Doppler bins. Cell k of a data beat is the 12-bit unsigned power in bits ``[16k+11:16k]``.
Data beat i (counting from 0 after the header) holds Doppler bin ``i / 32`` and range bins
``8·(i mod 32)`` to ``8·(i mod 32) + 7``, with range bin ``8·(i mod 32) + k`` in cell k.

.. list-table:: Dwell header
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - Beam identifier
   * - ``[7:4]``
     - Zero
   * - ``[11:8]``
     - Packet type, ``0x1``
   * - ``[15:12]``
     - Marker, ``0xA``
   * - ``[23:16]``
     - Sequence number of the beam transfer that requested this dwell
   * - ``[127:24]``
     - Zero

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is one header beat followed by three body beats. It sets the codebook (the
beam used in each of the 16 slots of a sweep), the revisit count R and a CFAR scale for each slot.
Every bit that no field below uses must be zero.

.. list-table:: Configuration header
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - R − 1, so R is 1 to 16
   * - ``[7:4]``
     - Zero
   * - ``[11:8]``
     - Packet type, ``0x2``
   * - ``[15:12]``
     - Marker, ``0xA``
   * - ``[127:16]``
     - Zero

.. list-table:: Configuration body, field k of each beat (k = 0 to 7)
   :header-rows: 1

   * - Beat
     - Bits ``[3:0]``
     - Bits ``[7:4]``
     - Bits ``[11:8]``
     - Bits ``[15:12]``
   * - 1
     - ``codebook[2k]``
     - ``codebook[2k+1]``
     - zero
     - zero
   * - 2
     - ``scale[k]`` bits ``[3:0]``
     - ``scale[k]`` bits ``[7:4]``
     - zero
     - zero
   * - 3
     - ``scale[k+8]`` bits ``[3:0]``
     - ``scale[k+8]`` bits ``[7:4]``
     - zero
     - zero

A scale is an unsigned 5.3 fixed-point number, so ``0x20`` is 4.0 and the range is 0 to 31.875.

Framing
~~~~~~~

Packets are framed by counting beats. After a reset, and after a malformed packet, the intake hunts.
It discards beats until one holds the marker in bits ``[15:12]`` and then decodes that beat as a
header. At a packet boundary the next beat must be a well-formed header.

A beat at a packet boundary is malformed when bits ``[15:12]`` are not ``0xA``, when its type is
neither ``0x1`` nor ``0x2``, or when a bit that must be zero is set. The intake then emits one
status record (code 2), discards the beat and hunts. Beats discarded in a hunt emit no record. A
beat with the marker ends the hunt and is decoded as a header at a packet boundary, so a malformed
one emits its code 2 record and the intake goes on hunting.

A configuration body beat with a bit set that must be zero is also malformed. The packet is then
discarded whole, nothing of it is applied, one status record (code 2, reason 4) is emitted and the
beat itself is examined again as the first beat of the hunt, so a header that follows a truncated
packet is not lost. The reserved nibbles of dwell data beats are not checked.

Configuration
~~~~~~~~~~~~~

A configuration packet is collected in a staging register. Its third body beat moves the whole
packet into the shadow registers in one step, so a frame never runs with a mix of old and new
fields. The scheduler copies the shadow into the active set when it issues the first beam of a new
frame (see the beam port below for when a beam is issued). A packet therefore applies to the first
frame whose first beam is issued after the packet's last beat has reached the shadow (a fixed
transport delay of a few cycles after the beat is accepted). If two packets arrive within one
frame, the later one wins. Beams issued before the copy keep the configuration they were issued
under, because each issued beam carries its slot, visit and scale with it.

After ``rst_n`` the active and shadow sets hold the identity codebook (``codebook[s] = s``), R = 1 and
every scale at ``0x20`` (4.0).

Beam port and sweep order
-------------------------

A frame is R sweeps over the 16 slots. The scheduler issues beams in this order: for visit v from 0
to R − 1, for slot s from 0 to 15, beam ``codebook[s]``. The visit with v = R − 1 is the slot's last
visit. The frame after it starts at slot 0, visit 0, with the active set copied from the shadow.

Each transfer on the beam port has a sequence number. The first transfer after ``rst_n`` has number
0 and each transfer adds one, modulo 256. A BIST does not restart the count. Upstream answers each
transfer with one dwell whose header carries that beam and that sequence number, in transfer order.
After ``rst_n`` upstream restarts its own count at 0 and discards every dwell it still holds.

The scheduler issues beams ahead of the port, and they are offered in issue order. At most three
beams are issued but not yet transferred, the one offered on the port included. A beam that has no
beam waiting ahead of it is offered two cycles after it is issued. At most four beams are issued but
not yet retired at the intake (see below), so at most four transfers are outstanding, that is,
transferred but not yet retired. ``beam_valid`` stays low while four are outstanding, from the start
of a BIST until its end, and during reset. A beam already issued is offered and stays offered until
it is taken, even when a BIST is requested, so a BIST waits for ``beam_ready``. ``beam_id`` is 0
while ``beam_valid`` is low.

Dwell header check
~~~~~~~~~~~~~~~~~~

The intake keeps the outstanding transfers in an expected-beam queue, oldest first. Each entry holds
sequence number, beam, slot, visit, last-visit flag and scale. For a well-formed dwell header with
sequence number q, let d = (q − head) mod 256, where head is the oldest entry's number, and let n be
the number of entries.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - n > 0, d < n, beam equals entry d's beam
     - The d older entries are retired as missed. Entry d is retired and the dwell is accepted.
   * - n > 0, d < n, beam differs
     - The d older entries are retired as missed. Entry d is retired, the dwell is dropped, status
       code 1 reason 1
   * - n > 0, d ≥ 128
     - Older than every outstanding transfer. Dropped, no entry retired, status code 1 reason 2
   * - otherwise (n = 0, or n ≤ d < 128)
     - No such transfer is outstanding. Dropped, no entry retired, status code 1 reason 3

A dropped dwell's 512 data beats are consumed and discarded. When one header retires several
entries, their events follow queue order. For one entry, whether a header or the time-out retires
it, the slot close comes before the entry's status record. Retiring an entry returns its credit to
the scheduler, so a lost dwell never holds the queue. An accepted dwell's entry is retired when its
header is checked, before its data beats, so a bank stall on the data does not hold its credit. If
the queue is not empty and the intake has waited 4096 cycles for a dwell header without being
offered one (cycles in which it is at a packet boundary or hunting, is not stalled by its own flow
control, and either sees no valid beat or discards the beat), the oldest entry is retired as missed
and status code 5 is emitted. This frees the block when every outstanding dwell has been lost.

Integration
~~~~~~~~~~~

The sums of slot s live in bank ``s mod 8`` of every partition. For each slot the intake keeps an open
flag and a count of accepted visits, both cleared at reset, when the slot closes and at the start of a
BIST. The first accepted dwell of a closed slot is written as it is and opens the slot. Each later
accepted dwell of an open slot is read, added with 16-bit saturation and written back. The flag is set
by the accepted header, not by the visit number, so a dropped first visit never leaves a later visit
adding onto old sums. Since 16 × 4095 = 65,520, saturation cannot be reached from legal input.

Slot close
~~~~~~~~~~

A slot closes when the entry of its last visit is retired, whether its dwell was accepted, dropped or
missed. If the dwell was accepted, the close follows the dwell's last data beat on the same ordered
path to the partitions, so each partition starts its pass only after its integrator's last write. In
the other cases the close is sent at once. A slot closed with at least one accepted visit is detected
(a pass runs in all eight partitions). A slot closed with none gets no pass and status code 3.

Flow control
~~~~~~~~~~~~

The intake accepts a beat on every cycle of a dwell unless one of these holds, and then holds
``stream_ready`` low:

* the intake is checking a dwell header, which takes two cycles after the header, and longer when
  the check retires missed entries or drops the dwell;
* the beat's target partition has no free input FIFO entry (a close needs one in every partition);
* the dwell just accepted would write a bank whose previous pass has not finished in all partitions;
* at a packet boundary or while the intake hunts, the merger's event queue has fewer than 8 free
  entries (one packet adds at most five events), and the header time-out then does not count
  either;
* the intake must insert a slot close or a status beat in this cycle;
* ``rst_n`` is in effect, or the intake has stopped for a BIST (see Test access port and BIST).

The intake's two-entry input buffer takes beats whenever it has room, and these rules act when a
beat is decoded. A rule that acts at a packet boundary therefore lets up to two beats of the next
packet (its header and first beat) in before ``stream_ready`` falls. They wait in the buffer and are
decoded when the stall ends. For example, with ``det_ready`` low and a stream of dwells that are
dropped, fourteen headers are decoded, the fifteenth header and its first data beat are taken, and
``stream_ready`` is low while the second data beat is offered.

A dwell costs 513 beats and two cycles of header check, plus one cycle when a close follows it. A
back-to-back stream therefore runs at 516 cycles a dwell at R = 1 (515.25 at R = 4), and upstream
sees at most 520 cycles a dwell while the output keeps up.

Output stream
-------------

Every record is one 64-bit word on ``det_data``. Bits ``[63:60]`` give its kind. Fields not listed are 0.

.. list-table:: Detection record, kind ``0x1``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[59:56]``
     - Slot
   * - ``[55:52]``
     - Beam, from the tag of the slot's last visit
   * - ``[51:44]``
     - Range bin, 0 to 255
   * - ``[43:40]``
     - Doppler bin, 0 to 15
   * - ``[39:24]``
     - CUT, the integrated sum of the cell under test
   * - ``[21:0]``
     - S, the sum of the training cells

.. list-table:: End-of-beam record, kind ``0x2``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[59:56]``
     - Slot
   * - ``[55:52]``
     - Beam
   * - ``[20:16]``
     - Visits accepted, 1 to 16
   * - ``[12:0]``
     - Detections of this pass, over all partitions

.. list-table:: Status record, kind ``0x3``
   :header-rows: 1

   * - Code ``[59:56]``
     - Meaning
     - Other fields
   * - 1
     - Dwell dropped
     - ``[55:52]`` header beam, ``[51:44]`` header sequence number, ``[43:40]`` reason: 1 beam
       differs, 2 sequence number too old, 3 no such transfer outstanding
   * - 2
     - Malformed packet
     - ``[43:40]`` reason: 1 no marker at a packet boundary, 2 unknown type, 3 header bit set that
       must be zero, 4 configuration body bit set that must be zero. ``[31:0]`` bits ``[31:0]`` of
       the offending beat. When several reasons apply, the record gives the first of 1, 2 and 3
   * - 3
     - Slot closed with no accepted visit
     - ``[55:52]`` slot, ``[51:48]`` beam of the last visit
   * - 4
     - BIST started, frame abandoned
     - ``[15:0]`` the slots that were open (had accepted visits) and were abandoned
   * - 5
     - Dwell timed out
     - ``[55:52]`` slot, ``[51:48]`` beam, ``[47:40]`` sequence number of the retired entry

CFAR detection
~~~~~~~~~~~~~~

The window is 7 by 7 cells around the cell under test (CUT), with a guard of one cell and two
training cells on each side. Doppler wraps modulo 16. Range does not wrap. Cells beyond range bins 0
and 255 are left out, so the training count N is 40, except for range bins 0, 1 and 2 (22, 26, 33)
and 253, 254 and 255 (33, 26, 22). With S the sum of the training cells that exist, a cell is
detected when ``8 · CUT · N > scale · S``, computed exactly (CUT · N · 8 fits in 25 bits and
scale · S in 30).

Record order
~~~~~~~~~~~~

The merger handles events in the order in which the intake produced them: slot closes and status
records. For a slot with a pass it forwards that slot's detection records from all eight partitions
and then emits its end-of-beam record, which ends the slot. A status record is emitted when it
reaches the head of the event queue, so it never falls inside a slot's records. Within one
partition, detection records follow the sweep order: range group g from 0 to 7 (global range bins
32p + 4g to 32p + 4g + 3 for partition p), then Doppler bin 0 to 15, then range bin upward. Between
partitions the order of records within a slot is free.

The output carries one record a cycle. While a pass produces more records than the output can take
in the time of its dwells (520 · R − 1 on average, less the status records of that time), the block
throttles the input stream and loses nothing. With ``det_ready`` held low the merger stops, then the
partitions' detection FIFOs fill and their CFAR engines stall. The bank of an unfinished pass then
stops the next dwell that would write it, and the event queue stops headers, so the input stalls
with nothing lost.

Test access port and BIST
-------------------------

The TAP follows IEEE Std 1149.1 with a 4-bit instruction register. Capture-IR loads ``0b0101``.
Test-Logic-Reset, entered by ``trst_n`` or by five TCK cycles with ``tms`` high, selects IDCODE.
All registers shift least significant bit first.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - ``0b0001``
     - IDCODE
     - 32-bit identification register, value ``0x1B510001`` (version 1, part ``0xB510``, the
       manufacturer field left 0 for the chip's assignment, bit 0 set)
   * - ``0b0100``
     - TESTREG
     - 66-bit test register
   * - ``0b1111`` and every unused code
     - BYPASS
     - 1-bit bypass register, captures 0

.. list-table:: Test register
   :header-rows: 1

   * - Bit
     - Capture-DR
     - Update-DR
   * - 0
     - The start level now held
     - Sets the start level
   * - 1
     - BIST done
     - Ignored
   * - ``[65:2]``
     - Fail flags, bit 8p + b + 2 for bank b of partition p, 0 while done is 0
     - Ignored

A BIST runs March C− (⇕w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇕r0, all-zero and all-one words) on every
bank, one bank of each partition at a time, and leaves every bank at zero. It starts on a rising
edge of the start level as seen through the synchronizer in the core clock domain. A start level
that is already high when ``rst_n`` ends does not start one. Done falls when a BIST starts and rises
when it has finished in all partitions. It then stays high, with the fail flags, until the next BIST
starts or ``rst_n``. A tester writes start 1, polls until done reads 1, reads the fail flags and
writes start 0 before the next run.

On a start the scheduler stops issuing new beams, but a beam already offered stays offered until it
is taken. The intake goes on taking packets as usual until every issued beam has been taken at the
beam port, so with ``beam_ready`` held low a BIST never starts, even with no traffic. The core
honours a start at a packet boundary or while the intake hunts, at the first such point once every
issued beam has been taken. The intake learns this a few cycles after the last transfer, because the
level crosses the beam port's skid buffer and the spine, so a dwell header offered in the cycle after
that transfer is still decoded, and one offered 8 or more cycles after it is not. The intake then stops decoding beats. Its input buffer may already hold
up to two beats of the next packet (see Flow control), which wait there until the BIST is over.
Every closed slot's pass finishes in all partitions and drains through the merger. No pass is
discarded. The intake then emits status code 4, flushes the expected-beam queue and clears every
slot's open flag and count. The banks are then tested. When done rises, a new frame starts at slot
0, visit 0, with the shadow configuration, and traffic resumes. Sums of the interrupted frame are
lost. A dwell whose beam was issued before the BIST and whose header is decoded after the intake
stops, including a header held in the input buffer, is dropped (status code 1, reason 2 or 3).

Resets
------

``rst_n`` resets the core clock domain. It passes a two-flop synchronizer and is then distributed as
a synchronous reset, to every partition with the same latency. It must stay low for at least 16
cycles. Counting rising edges of ``clk`` from the first one that samples ``rst_n`` low as edge 1,
``stream_ready``, ``beam_valid`` and ``det_valid`` are low from edge 3 on, for as long as the reset
lasts, and the logic behind them is in reset from the same edge. Counting again from the first edge
that samples ``rst_n`` high, the top's logic runs from edge 3 on, and the three ports may be high
from that edge. A beat offered in that first cycle is accepted if ``stream_ready`` is high and is
decoded as the first beat of a hunt. Dwell data beats need input FIFO credits, which each partition
returns once its own reset ends, a few cycles later.

A core reset in mid-traffic abandons everything in flight: the dwell being received, the expected
queue, every pass and every record not yet transferred. A running BIST is abandoned, done and the fail
flags clear, and the banks hold no defined data (the first dwell of every slot then writes). The TAP
and the start level are not affected.

``trst_n`` resets the TCK domain alone, asynchronously: the TAP goes to Test-Logic-Reset, the
instruction becomes IDCODE and the start level becomes 0. Traffic is not disturbed and a running
BIST runs to completion. Its done flag and fail flags can be read afterwards. A start edge that the
core sees while a BIST waits for its boundary, drains or runs is ignored. The TAP works from the
first rising edge of ``tck`` after ``trst_n`` rises. Entering Test-Logic-Reset through ``tms``
leaves the start level unchanged, so ``trst_n`` must be held low at power-up. Otherwise the start
level keeps whatever value it powered up with, and if that is 1, the tester's first write of 1
makes no start edge.

Partition ports
---------------

``bsi_partition`` is hardened once and placed eight times. Every port is registered inside the
partition. Partition p owns global range bins 32p to 32p + 31 and has a lower
neighbour p − 1 and an upper neighbour p + 1. Partition 0 ties off its lower halo and partition 7 its
upper halo, selected by ``part_index``. A tied-off halo side sends no halo words, waits for no
credits and ignores its inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - Clock and synchronous reset, active low. ``rst_n`` must stay low for at least 16 cycles
   * - ``part_index``
     - in
     - 3
     - Static partition number p
   * - ``in_valid``, ``in_ctrl``, ``in_data``
     - in
     - 1, 1, 128
     - Stream beat from the spine. ``in_ctrl`` marks a control beat
   * - ``in_credit``
     - out
     - 1
     - One pulse for each input FIFO entry freed
   * - ``det_valid``, ``det_data``
     - out
     - 1, 64
     - Detection link to the merger
   * - ``det_credit``
     - in
     - 1
     - One pulse for each merger buffer entry freed
   * - ``halo_lo_out_valid``, ``halo_lo_out_data``
     - out
     - 1, 64
     - Halo words to the lower neighbour
   * - ``halo_lo_out_credit``
     - in
     - 1
     - Credit from the lower neighbour
   * - ``halo_lo_in_valid``, ``halo_lo_in_data``
     - in
     - 1, 64
     - Halo words from the lower neighbour
   * - ``halo_lo_in_credit``
     - out
     - 1
     - Credit to the lower neighbour
   * - ``halo_hi_*``
     -
     -
     - The same six ports for the upper neighbour
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - Scan, eight chains
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts March C− on the eight banks
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 8
     - Done level and one fail flag for each bank, as for the test register

Stream link
~~~~~~~~~~~

A data beat (``in_ctrl`` = 0) carries the eight cells of one dwell data beat in the same places. The
intake writes a tag into the reserved nibbles, which reach the partition as follows. Bits ``[15:12]``
hold the slot, ``[31:28]`` the Doppler bin, ``[47:44]`` the value ``{first, 0, j[1:0]}``, and the
other five nibbles are zero. Here j is the beat's place among the partition's four beats of that
Doppler row, so the beat holds local range bins 8j to 8j + 7 (word groups 2j and 2j + 1), and first
is set for the first accepted dwell of the slot (write without reading). A partition sees only its
own beats, 64 per dwell.

A control beat (``in_ctrl`` = 1) is a slot close and reaches all eight partitions. Bits ``[3:0]`` hold
``0x1``, ``[7:4]`` the slot, ``[11:8]`` the beam, ``[19:12]`` the scale and ``[24:20]`` the count of
accepted visits. Other bits are zero. Only slots with at least one accepted visit send one.

The input FIFO holds 8 beats. The top's credit counter for each partition resets to zero, and the
partition returns its 8 credits, one pulse a cycle, once its own reset has ended.

Bank layout
~~~~~~~~~~~

Slot s lives in bank ``s mod 8`` at address ``{s[3], doppler[3:0], group[2:0]}``. Word group g holds
local range bins 4g to 4g + 3 in its four 16-bit fields, bin 4g in bits ``[15:0]``.

Passes and halo exchange
~~~~~~~~~~~~~~~~~~~~~~~~

A close beat queues a pass for its slot. Passes run one at a time in close order. A pass first reads
the three edge range bins at each end of the slot and sends them to the neighbours, 16 link beats
each way. A halo beat holds three sums and a Doppler index:

.. list-table:: Halo beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:0]``, ``[31:16]``, ``[47:32]``
     - Sums of the three edge bins, in the order given below
   * - ``[51:48]``
     - Doppler bin
   * - ``[63:52]``
     - Zero

On the lower link a partition sends its local bins 0, 1 and 2 in that order, on the upper link bins
29, 30 and 31. The receiver files them as bins 32, 33, 34 (from its upper neighbour) and −3, −2, −1
(from its lower neighbour). Each receive side holds one pass's 16 beats. The sender's credit counter
starts at 16 after reset, and the receiver returns 16 credits, one pulse a cycle, when its pass has
finished with the words. Sending waits only for credits, never for the neighbour's own words, so the
links cannot deadlock. The pass then sweeps the slot group by group and writes its records into a
16-entry detection FIFO.

Detection link
~~~~~~~~~~~~~~

The partition sends detection records in the output format (with the global range bin and the beam
from the close beat) and ends each pass with an end-of-pass marker: kind ``0x4``, ``[59:56]`` the
slot, ``[12:0]`` the partition's detection count. The merger keeps a 4-entry buffer for each
partition. The partition's credit counter resets to 4, because the merger leaves reset before the
partition does and its buffers are then empty.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
   * - ``CFAR_LANES``
     - Cells under test evaluated per cycle, 2 to 4
   * - Input FIFO depth
     - 8 beats
   * - Detection FIFO depth (partition)
     - 16 records
   * - Pass queue (partition)
     - 16 passes
   * - Merger buffer for each partition
     - 4 records
   * - Merger event queue
     - 16 events
   * - Expected-beam queue
     - 4 entries
   * - Dwell header time-out
     - 4096 cycles
   * - Stream latency, input register to a partition FIFO
     - at most 6 cycles
   * - Halo latency, sender's register to receiver's buffer
     - at most 5 cycles

The stream latency counts the cycles from the edge that writes a beat into the intake's input
register to the edge that writes it into the partition's input FIFO, less the cycles in which the
intake holds it back for flow control (the header check, missing credits, a bank stall or an
inserted beat). While the stream is held, ``stream_ready`` is low and the source waits, so those
cycles are flow control and not transport. Counting them, the first beats after a dwell header take
up to 11 cycles in the workload (``make spine-latency``).
