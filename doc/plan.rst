Delphinus-BSI plan
==================

Delphinus-BSI integrates the range-Doppler power maps of a beam sweep over their revisits and runs a
two-dimensional cell-averaging CFAR detector on the integrated maps. It is built on ASAP7 with a core
clock of 1.0625 GHz (941.18 ps) as a top level, ``bsi_top``, that holds eight placements of one
hardened partition, ``bsi_partition``. Partition p owns range bins 32p to 32p + 31 of every dwell and
keeps their sums in its own eight SRAM banks. The eight partitions integrate and detect side by side
and meet only at the spine, which feeds them the stream and collects their detections, and at the
halo links to their range neighbours.

What is seen at the ports, the packet and record formats and the ordering rules are specified in
*Delphinus-BSI interface*, and this chapter does not repeat them. Port budgets and constraints are
derived in the `timing chapter <timing.rst>`_.

Block structure
---------------

The top is a spine that runs west to east between two rows of four partitions. The stream enters at
the west end and the detections and beam requests leave at the east end, so the intake sits at the
west end of the spine and the scheduler and merger at the east end. The TAP and BIST control sits at
the centre, next to the clock root.

.. list-table:: Top units
   :header-rows: 1

   * - Unit
     - Place
     - Function
   * - Intake and packet decoder
     - West end of the spine
     - Registers the stream at the west edge, frames packets, checks each dwell header against the
       expected-beam queue, stages configuration packets, tags each data beat and sends it to its
       partition, and inserts slot closes and status events
   * - Sweep scheduler
     - East end
     - Holds the active and shadow configuration, issues beams on the beam port up to four ahead and
       sends each issued beam's tag (slot, visit, scale) to the expected-beam queue
   * - Detection merger
     - East end
     - Takes the eight detection links and the event queue, forwards one slot at a time and adds
       the end-of-beam and status records
   * - TAP and BIST control
     - Centre of the spine
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the test register, and the synchronizers between
       ``tck`` and ``clk``
   * - Spine pipelines
     - Along the spine
     - Stream distribution, detection collection, credit returns, reset distribution and the
       row-end halo stages

Inside a partition the stream flows from the input FIFO through the integrator into one bank, and
the CFAR engine reads another bank when a slot closes.

.. list-table:: Partition units
   :header-rows: 1

   * - Unit
     - Function
   * - Input FIFO
     - Eight beats with their tags, credit-returned to the top
   * - Integrator
     - Writes the first accepted visit of a slot, and reads, adds with 16-bit saturation and writes
       back every later one
   * - Banks
     - Eight ``fakeram_256x64``, each behind a wrapper with its BIST multiplexer and a clock gate
       that opens only on an access
   * - CFAR engine
     - 16-entry pass queue, halo exchange with both neighbours, a column buffer of three word
       groups plus staging, ``CFAR_LANES`` lanes and the 16-record detection FIFO
   * - BIST engine
     - March C− over the eight banks, one bank at a time

Data flow and cycle budgets
---------------------------

Dwell rate
~~~~~~~~~~

A dwell is one header beat and 512 data beats, range bins fastest. A Doppler row is 32 beats, and
partition p takes beats 4p to 4p + 3 of every row. A partition therefore sees a burst of four beats
every 32 cycles, 64 beats a dwell. The block must take a dwell every 520 cycles, which is measured by
the workload run as ``dwell_cycles``. Since a dwell is 513 beats, the intake has to accept a beat on
almost every cycle, and the budget leaves seven cycles for everything else.

.. list-table:: Cycles of one dwell in a back-to-back stream
   :header-rows: 1

   * - Item
     - Cycles
   * - Header beat
     - 1
   * - Header check, while ``stream_ready`` is low
     - 2
   * - Data beats
     - 512
   * - Slot close after the slot's last accepted visit (every dwell at R = 1)
     - 1
   * - Spare, for inserted status beats and gaps upstream
     - 4
   * - Budget
     - 520

The header check and the close beat are the regular costs. At R = 1 every dwell is its slot's last
visit, so a stream of dwells runs at 516 cycles each. Status beats also cost a cycle each, but they
come from faults such as a dropped dwell, and a configuration packet costs its four beats wherever
it comes. Everything else in the design must keep up without stalling the intake, which the sections
below check for the partition FIFOs, the banks, the CFAR passes and the output.

Bank traffic
~~~~~~~~~~~~

A data beat holds eight range bins of one Doppler bin, which is two 64-bit words of four bins each.
A partition therefore writes 128 words a dwell. The first accepted visit of a slot only writes them.
Each later visit reads every word, adds the new cells with 16-bit saturation and writes it back, which
takes 256 bank cycles in 520, or 0.49 accesses a cycle. The bank alternates read and write cycles, and
the saturating add takes the one cycle from the registered read data to the write data. No word is
touched twice within a dwell, so there is no read-after-write hazard. A burst of four beats needs 16
bank cycles and is done well before the next burst 32 cycles later.

Slot s lives in bank s mod 8. While the pass of slot s reads its bank, the next seven dwells integrate
in the other seven banks. The same bank is next written by slot s + 8 (mod 16), eight dwells after
slot s, and slot s itself is written again 16 dwells later, in the next frame. The intake holds back a
dwell that would write a bank whose pass has not finished in every partition, so integration and
detection never meet in one bank.

CFAR pass
~~~~~~~~~

A pass first reads the three edge range bins at both ends of the slot (word groups 0 and 7 of all 16
Doppler rows, 32 reads) and sends them to the neighbours. It then sweeps the 512 cells of the slot
group by group, L cells under test a cycle with L = ``CFAR_LANES``. A word's four cells take 4 / L
cycles rounded up, so L = 3 sweeps no faster than L = 2. Before group 0 can be evaluated, group 1
must be in the column buffer and the lower neighbour's halo beats must have arrived. The engine
reads group 0, then group 7 and then group 1, 16 reads each, so the sweep of group 0 starts about 56
cycles after the close beat enters the partition. Staging holds one group, so group g + 1 is read
only once group g − 1 has started its sweep, and group g starts only when group g + 1 has landed. At
L = 4 a group's sweep of 16 cycles is shorter than those 16 reads and the read latency, so each
group but the last waits for the next group's reads and takes 20 cycles. The table counts from the
close beat entering the partition to its end-of-pass marker leaving, with no back-pressure and the
neighbours' words in time.

.. list-table:: Pass length against the time available
   :header-rows: 1

   * - L
     - Sweep
     - Pass
     - Share of one dwell (520)
   * - 2
     - 256
     - 326
     - 63%
   * - 3
     - 256
     - 326
     - 63%
   * - 4
     - 128
     - 216
     - 42%

Passes run one at a time in close order. A slot closes every dwell at R = 1, and in the last sweep of
a frame at any R, so the binding limit is that a pass must take less than 520 cycles, or the pass
queue grows until the bank stall throttles the stream. The bank limits are far looser. A pass has
seven dwells (3,640 cycles) before slot s + 8 writes its bank, and fifteen dwells (7,800 cycles)
before its own sums are reused. Even at L = 2 a pass leaves over a third of a dwell free, so the lane
count is chosen for size, not for throughput (see Sizes).

Output rate and the reset scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output carries one record a cycle. A frame of 16·R dwells lasts 16 × 520·R cycles and has 16
passes, so over a frame a pass may emit on average at most 520·R − 1 detections (one record is its
end-of-beam record), less the status records of that time. Above that the merger holds the
partitions, the detection FIFOs fill, the CFAR engines stall and the bank stall stops the stream, with
nothing lost.

For R = 1 this bound of 519 is also the limit in the short term. For R ≥ 2 the short term is tighter,
because all 16 slots close in the last sweep, one a dwell, and each pass must be finished before its
bank is written again eight dwells after the slot's close. With D > 520 records in every pass and
the output as the bottleneck, pass s of the last sweep ends about 520 + (s + 1)·D cycles after that sweep
starts and must end by (s + 8) × 520. Slot 15 is the tightest case, which gives
D ≤ 520 × 22 / 16 ≈ 715. Above about 715 records a pass the stream is throttled briefly at the end of
every frame, even where the average bound still holds.

The reset scale of 4.0 keeps noise well inside this bound. With exponentially distributed noise
power (R = 1) and a cell detected when CUT > scale · S / N, the false alarm probability of a CA-CFAR
window with N = 40 training cells is (1 + scale / N)^−N.

.. list-table:: Detections a dwell on noise alone, R = 1, 4,096 cells
   :header-rows: 1

   * - Scale
     - False alarm probability
     - Detections a dwell
     - Against 519
   * - 4.0 (reset value ``0x20``)
     - 1.1^−40 = 0.022
     - about 90
     - inside, by a factor of 5.7
   * - 2.0
     - 1.05^−40 = 0.142
     - about 580
     - above, so the stream is throttled

The edge bins with 22, 26 and 33 training cells change these counts by less than one. For R > 1 the
integrated noise is smoother and the same scale gives fewer detections.

Bit widths
~~~~~~~~~~

The detection test 8 · CUT · N > scale · S is computed exactly. The widths follow from the largest
values.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Largest value
     - Bits
   * - Integrated cell
     - 65,535 (legal input reaches 16 × 4,095 = 65,520)
     - 16
   * - Training sum S
     - 40 × 65,535 = 2,621,400
     - 22
   * - 8 · CUT · N
     - 8 × 65,535 × 40 = 20,971,200
     - 25
   * - scale · S
     - 255 × 2,621,400 = 668,457,000
     - 30
   * - Detections of one pass
     - 256 × 16 = 4,096
     - 13

Since 16 × 4,095 = 65,520 stays below 65,535, legal input never saturates a sum. The saturating add
is kept as a guard, and its branch is excluded from coverage for that reason.

FIFOs and credits
-----------------

A ready signal cannot cross the die in one cycle, so every link across the spine runs on credits. The
sender holds a counter of free entries at the receiver, spends one for each transfer and gets one back
for each entry freed.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Place
     - Depth
     - Flops
   * - Input FIFO
     - Partition
     - 8 beats
     - 1,024
   * - Detection FIFO
     - Partition
     - 16 records
     - 1,024
   * - Halo receive buffer
     - Partition, each side
     - 16 beats
     - 768 a side
   * - Pass queue
     - Partition
     - 16 passes
     - 256
   * - Merger buffer
     - Top, one for each partition
     - 4 records
     - 192 each
   * - Merger event queue
     - Top
     - 16 events
     -
   * - Expected-beam queue
     - Top, intake
     - 4 entries
     -

Input FIFO
~~~~~~~~~~

A beat reaches its partition FIFO at most 6 cycles after the west-edge input register, and the credit
pulse comes back through as many spine stages, so the round trip is about 12 cycles. Take a burst that
leaves the intake in cycles 0 to 3 and reaches the FIFO by cycles 6 to 9. The integrator retires one
beat every four cycles, so the last beat leaves by about cycle 22, and its credit is back at the
intake by about cycle 28. The next burst for that partition starts at cycle 32. Four entries would just keep up.
Eight give a whole burst of margin, take the slot close (which needs an entry in every partition at
once) and let the next burst in while the previous one is still retiring after a stall. The top's
counters reset to zero, and each partition returns its eight credits once its own reset ends.

Detection link and FIFO
~~~~~~~~~~~~~~~~~~~~~~~

Each partition writes its records into a 16-record detection FIFO, which drains over the spine into
a 4-record buffer at the merger. The partition's credit counter resets to 4, because the merger
leaves reset first and its buffers are then empty. The credit round trip, from a record leaving the
partition to its credit being usable again, is 6 cycles for partitions 3 and 4 and 10 for partitions
0 and 7, so a partition alone sends 4 records a round trip. This costs nothing at the workload. On
noise a pass gives about 90 / 8 ≈ 11 records a partition, which fit in the detection FIFO whole, so
at the workload the merger's hold on one slot at a time does not stall the CFAR engine. A scene with
all its detections in one partition is throttled below the bound above, still without loss.

Merger event queue
~~~~~~~~~~~~~~~~~~

Slot closes and status records reach the merger in intake order through a 16-entry event queue. At a
packet boundary, or while it hunts, the intake decodes no header while fewer than 8 entries are
free. Its input buffer has taken up to two beats of the next packet by then, and they wait there
until the stall ends. One dwell header can retire at most four expected-beam entries, each of which
can close a slot (a close event or a status record with code 3), and can add one drop status, so one
packet produces at most five events and eight leaves margin. The header time-out adds a status and
possibly a close, and it counts only cycles in which the intake is not held by its own flow control,
so it too finds eight entries free. Without the rule, a stream of mismatching dwells with
``det_ready`` held low would use no bank and no credit and would overflow the queue with status
records. The other eight entries hold events that wait for the merger. At the workload these are one
or two closes, so the rule does not stall the stream there.

A close with a pass keeps its event in the queue until its end-of-beam record. With the rule above
at most 13 events are queued, so at most 13 closes are in flight, one pass running and up to 12
waiting in each partition's 16-entry pass queue. The bank stall does not bound that queue, because a
missed or dropped last visit closes its slot at once, whatever pass its bank already has pending.

Expected-beam queue
~~~~~~~~~~~~~~~~~~~

The scheduler issues beams up to four ahead, and the intake keeps the outstanding transfers in a
4-entry queue. An entry is retired when its dwell header arrives, which frees the scheduler to issue
the next beam. The beam issued then is needed four dwells later, so upstream has about 2,000 cycles
from a beam transfer to the start of its dwell without leaving a gap in the stream.

Halo links
~~~~~~~~~~

A pass sends the sums of its three edge bins for each of the 16 Doppler rows to each neighbour, 16
beats each way, and each receive side holds one pass's 16 beats (48 bits each). The sender's counter
starts at 16, and the receiver returns the 16 credits once its pass has finished with the words. The
links cannot deadlock because sending waits only for credits, never for the neighbour's own words.
Pass k of a partition needs the pass-k beats of both neighbours. Those were sent at the start of
their pass k, which waited only for the credits that this partition returned at the end of its pass
k − 1, so by induction every pass gets its words. Every close beat reaches all eight partitions in the
same order, so pass k is the same slot everywhere. The merger holds the partitions on slot k, which
depends only on passes up to k, so it adds no cycle of waits either. A halo transfer takes at most 5
cycles, including the row-end pair.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a 2:1 rectangle at 56% utilization, counting standard cells and banks over the core.
The first estimate takes every flop at the size of the scan flop.

.. list-table:: Partition outline, first estimate
   :header-rows: 1

   * - Item
     - Derivation
     - Area (um²)
   * - Scan flops
     - 8,500 × 0.3645
     - 3,098
   * - Other cells
     - 16,500 × 0.13
     - 2,145
   * - Cells
     -
     - about 5,300
   * - Banks
     - 8 × 16.72 × 42.0
     - 5,618
   * - Core at 56%
     - (5,300 + 5,618) / 0.56
     - 19,500
   * - Outline, 2:1
     - √(2 × 19,500) = 197.5 wide
     - about 197 × 99 um

Outside the banks, the cells fill the remaining 13,900 um² of core to only about 38%. That room is
needed, because the bank buses, the column buffer's fanout into the lane adders and the grid's M5 and
M6 straps compete for the same tracks. The first synthesis fixes the outline. The partition floorplan
computes it from the synthesized netlist and keeps the die at 2:1 with a margin of 2.16 um around the
core, which for the estimate gives a core of about 199 × 98 um in a die of about 203 × 103 um. The
result is then pinned in the partition settings.

.. list-table:: Partition outline, measured at ``CFAR_LANES`` = 2 (``make bsi_partition-floorplan``)
   :header-rows: 1

   * - Item
     - Estimate
     - Measured
   * - Cell area, flops at scan size (um²)
     - 5,300
     - 6,243
   * - Flops
     - 8,000 to 9,000
     - 9,339
   * - Bank area (um²)
     - 5,618
     - 5,618
   * - Core (um)
     - about 199 × 98
     - 207.576 × 102.06
   * - Die (um)
     - about 203 × 103
     - 211.896 × 106.392
   * - Utilization, cells and banks over the core
     - 56%
     - 55.98%

The eight banks stand upright in one row along the outer long edge, which is south in R0. Their signal
pins (139 of them, on M4) are all on one 42 um edge, so the banks are placed in mirrored pairs, MY on
the left and R0 on the right, whose pin edges face a shared channel of 10 um. The row is
4 × (2 × 16.72 + 10) = 174 um long and centred, which leaves about 11 um at each end. The banks block
M1 to M4, so signals cross the row on M5 and M6, and the grid's M5 straps land on the banks' M4 supply
stripes. The integrator and the CFAR engine fill the band of about 57 um between the bank row and the
spine edge, and the halo logic sits at the short edges.

.. list-table:: Partition pins, by edge in R0
   :header-rows: 1

   * - Edge
     - Faces
     - Ports
     - Layer
   * - North
     - Spine
     - Stream (``in_*``) on the west part, ``clk`` at the middle, then reset, ``part_index``, scan
       and BIST, then detection (``det_*``) on the east part
     - M5
   * - West
     - Partition p − 1
     - ``halo_lo_*``, on the half next to the spine
     - M4
   * - East
     - Partition p + 1
     - ``halo_hi_*``, on the half next to the spine
     - M4
   * - South
     - Die edge
     - None
     -

The halo outputs on one side line up with the halo inputs on the other, so two neighbours in a row
meet straight across their channel.

Top
~~~

The die holds two rows of four partitions facing a west-east spine. Partitions 0 to 3 run west to
east in the south row at R0. Partitions 4 to 7 run east to west in the north row at R180, so range
order snakes and the row-end pair 3 and 4 meets at the east end. In R0 the lower-range side is west and
the spine side north. R180 turns the spine side south, towards the spine, and puts the lower-range
side east, so partition 4's lower side faces the east end where partition 3's upper side is, and every
other pair meets across a channel in its own row.

::

             +---------+----+---------+----+---------+----+---------+----+
             |   p7    |    |   p6    |    |   p5    |    |   p4    |    |  north row, R180
             +---------+----+---------+----+---------+----+---------+----+
   stream -> | intake             TAP and BIST           scheduler, merger | -> det, beam
             |                    spine, 40 um                           |
             +---------+----+---------+----+---------+----+---------+----+
             |   p0    |    |   p1    |    |   p2    |    |   p3    |    |  south row, R0
             +---------+----+---------+----+---------+----+---------+----+
                                        ^ clk, rst_n, test ports

The die size follows from the partition outline.

.. list-table:: Top die, first estimate
   :header-rows: 1

   * - Dimension
     - Derivation
     - um
   * - Width
     - 4 partitions × 197 + 3 channels × 10 + east column 10
     - 828, about 830
   * - Height
     - 2 rows × 99 + spine 40
     - 238, about 240

The core margin adds about 6 um to each partition's width and 4 um to its height, which is about 25 um
on the die's width and 8 um on its height. The measured outline settles both figures.

The spine height is set by its wiring. Its busiest cut, near the east end, carries the stream (130
wires with valid and the control flag), the eight input credits and the detection links of the six
partitions west of the cut (66 wires each with valid and credit), plus reset and BIST wires, which is
about 560 west-east wires. A 40 um spine has 833 tracks on M4 (48 nm pitch) and 625 on M6 (64 nm).
With M2 left to the cells, the buses use about 40% of the horizontal tracks, which leaves room for pin
access to the pipeline registers and for the supply vias down to the cell rows. The top's cells, about
3,000 to 3,500 um², would fill the 33,000 um² of the spine to only about 10%, but they cluster at
the ends. The merger's buffers take about 560 um² at the east end.

The channels between partitions and the east column are 10 um wide and hold no cells. A halo link within a row runs
register to register straight across its channel. The row-end link runs through a 10 um column east of
partitions 3 and 4, with two pipeline stages in the spine, one next to each row, so that each partition
port sees a nearby register as it does in a row and the transfer stays within 5 cycles. The clock,
``rst_n`` and the test ports enter at the middle of the south edge and reach the spine through the
middle channel of the south row, so the top's clock tree starts at the spine's centre. The stream
ports are on the west edge and the detection and beam ports on the east edge.

A 10 um column also runs west of partitions 0 and 7. Their unused halo inputs face the die's west
edge, and the top ties them low. With the partitions flush with that edge, the tie nets had no way
in and global routing overflowed along it, so the column gives them one.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``bsi_partition``
     - M1 to M6
     - Rails along the rows, M5 and M6 straps, and M7 straps, which are the partition's supply pins
   * - ``bsi_top``
     - M1 to M7
     - M8 and M9 mesh with the bump landings on M9

Registered edge ports
---------------------

Each valid/ready port on the east edge has a two-entry skid buffer of its own (``bsi_edge_skid``)
between its unit and its pins. ``u_det_edge`` sits between the merger and the ``det_*`` ports, and
``u_beam_edge`` between the scheduler and the ``beam_*`` ports. The valid and data outputs come
straight from the buffer's output register, and the ready returned to the merger or the scheduler is
the buffer's own registered state. A ready input steers only the few registers in the table below,
and a word that arrives while the output register waits goes to the skid register.

.. list-table:: Edge registers
   :header-rows: 1

   * - Instance
     - Registers
     - Loaded by the ready input
   * - ``u_det_edge``
     - Output and skid registers of 62 data bits and a valid each (126 flops)
     - ``det_ready``: output valid and data, skid valid
   * - ``u_beam_edge``
     - Output and skid registers of ``beam_id`` and the beam's 25-bit tag with a valid each, and a
       copy of each transfer (90 flops)
     - ``beam_ready``: output valid and data, skid valid, transfer copy valid

The beam's tag rides through the skid with ``beam_id`` and goes west to the expected-beam queue from
the transfer copy, one cycle after the port transfer. That is the same cycle as before, when the
scheduler registered the transfer itself, so the queue still holds only beams that have been
transferred. A BIST also waits for the beam buffer to empty and for its last tag to leave before the
scheduler reports itself quiet, so no beam is shown once status code 4 is out. Both buffers clear
from the reset synchronizer's output, so the ports still close at edge 3 of a core reset.

The cost is one cycle of latency on each port and no throughput. A record now reaches ``det_valid``
one cycle after it leaves the merger's output register, and a beam is offered two cycles after the
scheduler issues it instead of one. The output still carries one record a cycle. The workload run of
the bench at commit 66e4249 measures 516 cycles a dwell, and ``make spine-latency`` on that commit
gives 6 cycles for the stream and 4 for the halo, all three as before.

The layout flow places every cell whose name starts with ``u_det_edge`` or ``u_beam_edge`` beside
the east pins. Synthesis keeps the module whole, so all its registers carry the instance's name.
Flattened into the top, the output registers had taken the port names (``det_data``). Record bits
63 and 62 are zero in every record kind and get no register. In the synthesis of commit 66e4249
``u_det_edge`` has 542 cells and ``u_beam_edge`` 318, and the top has 17,930 cells against 17,125
before.

We added the buffers after the top's first full sign-off run, whose setup missed by 34.5 ps at SS on
the path from ``beam_ready`` into ``u_scheduler/tag_valid``. The global placer had put that register
570 um from its port, because it would not hold the scheduler at the east end, and ``det_ready``
fanned out into the merger's 64 output registers spread along the spine. With 515 ps of the 941.18
ps cycle outside for the beam port and 470 ps for the detection port, a path from the pin across
half the spine cannot close, while a register beside the pin can.

The west edge is left as it is. ``stream_ready`` already comes from a register and ``stream_data``
lands straight in the intake's two-entry input buffer, although ``stream_valid`` still reaches that
buffer's 256 write enables (14 ps short at SS in the same run). A register stage in front of the
intake would take the stream latency from 6 to 7 cycles, over the specification's 6.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Relation
   * - ``clk``
     - ``clk``
     - 941.18 ps
     - 10 ns
     -
   * - ``tck``
     - ``tck``
     - 40 ns
     - 40 ns
     - Asynchronous to ``clk``

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 30 ps of setup uncertainty
and 8 ps of hold uncertainty. The port budgets, the partition's port budgets and the exceptions are
in the `timing chapter <timing.rst>`_.

The partition's tree starts at the ``clk`` pin in the middle of the spine edge. The banks' clock pins
are leaves of the register tree, each behind its access gate, and are balanced with the registers
that drive the bank's inputs and take its read data, so the one-cycle add from read data to write
data sees no extra skew. The CFAR engine, the halo registers and the BIST engine have clock gates of
their own. The bank has one typical Liberty view, which is used at every corner, so every timing
figure at the bank's pins is an estimate.

The top's tree is a buffered trunk that we lay out ourselves, followed by small cluster trees for
the spine's registers. The trunk is an H-tree on the spine's centre line. ``clk`` enters in the
middle channel of the south row, and the port's own wire climbs the channel to the root buffer on
the centre line, right between partition columns 1 and 2. From there two branches run west and east
to the midpoints of the column pairs, and each of those splits again to the four partition columns.
Every branch has the same length and the same buffers, so the eight partition clock pins are matched
by construction and need no delay cells. At each column a leaf buffer drives the two partition pins
(south and north, 20 um each way) and the root of that column's spine registers.

.. list-table::
   :header-rows: 1

   * - Segment
     - Wire length
     - Buffers
   * - Port to root
     - 126.4 um (channel)
     - root, ``BUFx16f``
   * - Root to branch point (west, east)
     - 221.9 um
     - one repeater halfway, then the branch buffer
   * - Branch point to column
     - 111.0 um
     - leaf buffer
   * - Leaf to partition pin
     - 20.1 um
     - none
   * - Leaf to spine registers
     - column root, delay cells, cluster tree
     - ``BUFx16f``, ``BUFx4``, ``BUFx12f`` and ``BUFx8``

A spine register talks to a register inside a partition across a spine link or a halo link, and that
register sees the partition pin's arrival plus the partition's own insertion (271.6 ps at SS, the
mean of the clock tree paths in the partition's slow view). Each column's spine registers are
therefore delayed behind delay cells at the column root until their mean arrival comes within 8 ps of
the partition pins' mean plus that insertion. The cluster trees are built by the tree builder on the
column roots and behind every clock gate. The tree builder does not balance a gate's tree against the
free registers of its column, so a late gate group is moved to an earlier buffer of the same tree and
an early one gets a delay cell.

.. list-table::
   :header-rows: 1

   * - Budget (SS unless noted)
     - Target
   * - Insertion at the partition clock pins
     - 350 ps
   * - Spread among the eight partition pins
     - 10 ps
   * - Mean of the spine registers
     - partition pins' mean plus 271.6 ps, within 8 ps for each column
   * - Spread of the spine registers
     - 80 ps, gated groups within 10 ps of their column where a buffer allows
   * - Clock slew at every clock pin, partition pins included (TT)
     - 60 ps

The insertion at the partition pins is wire-bound. The trunk spans 480 um from the port to the
farthest pin, and at SS each stage of a ``BUFx16f`` and about 110 um of M5-class wire costs 55 to 65
ps, with another 80 ps in the port's own driver and channel wire. Shorter segments add buffer delay and
longer ones add wire delay, so we found no split below about 330 ps. The total insertion that a
register sees, about 610 ps at SS, is set by this trunk plus the partition's own tree. The measured
figures of each build are in the clock tree stage's log and in ``runs/``.

Placement's wire estimate leaves the routed tree off its targets, so the ECO stage balances it again
on the routed database's extracted parasitics. Each clock leaf (a buffer or gate that drives
registers) is measured against its column's partition pins plus the partition's insertion; an early
leaf gets ``BUFx4`` delay cells ahead of its input, one for each 23 ps that it lacks, and a late leaf
moves to its parent's input net where that brings it nearer. Leaves spread over more than 80 um are
split in two. On the signed-off build the means of the spine registers that face each partition
lie within 7 ps of it at SS, and their spread, the pins' spread and the registers' offsets from
their partition are in ``runs/top_clock.rst`` and ``runs/own_checks.rst``.

Whole delay cells leave each leaf up to half a cell off its target, and the trunk's routed branch
nets are less equal than its layout, so a last stage trims the tree on the extraction of the
finished route. A column whose partition pins arrive early gets delay cells ahead of its trunk leaf
buffer until it is within half a cell of the latest column, and then the delay cells and the leaf
buffer are sized until the pins come nearest it. Each free spine leaf (one with no clock gate above
it) is then handled the same way against its column's target, where an early leaf gains delay cells
and a late one loses one. Every size is timed in place, and none may take a clock pin's slew at SS
above 50 ps where it was below. The hold and setup repair of the last fixes runs again afterwards,
and only the nets whose cells changed are routed again.

The trim times its edits on the extraction of the route before it, so a closure stage extracts the
trimmed route once more and repairs setup by sizing and pin swaps, with registers and clock gates
kept as they are so that no clock net changes, then hold with hold cells, and routes again only the
nets whose pins changed.

Port budgets count from the mean clock arrival at the registers, as the timing chapter sets them, so
the east and west port registers pay only for their spread about that mean, not for the insertion.

The halo links between partitions are register to register with no top cell in between, so their
hold margin depends on the arrival difference between two partitions. The trunk matches the pins to
a few ps, but two partitions on opposite sides of the root share only the root buffer, and about 500
ps of each side's clock path (trunk and partition tree) is unshared. With 5% OCV that costs about 50
ps of hold at SS and half that at FF. The partition's halo budgets carry a hold margin for this, and the top's flat timing checks it.

The only crossings are between ``tck`` and ``clk``, in the TAP and BIST control at the top.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Crossing
   * - BIST start level
     - ``tck`` to ``clk``
     - Two-flop synchronizer, and the core acts on its rising edge
   * - BIST done
     - ``clk`` to ``tck``
     - Two-flop synchronizer
   * - 64 fail flags
     - ``clk`` to ``tck``
     - Data, read only while the synchronized done is high, and stable from before done rises until
       the next BIST starts

Resets
------

``rst_n`` is asserted asynchronously outside the block. It passes a two-flop synchronizer at the top
and is then distributed as a pipelined synchronous reset through the spine, with the same number of
stages to every partition, and each partition registers it again at its port. All partitions leave reset on the
same edge, so their credits and passes start in step. The core has no asynchronous reset, because
ASAP7's scan flop has no reset pin and its flop with asynchronous set and reset has no scan twin. A
synchronous reset lets every core flop be a scan flop.

Each port's handshake comes from the same reset stage as the logic behind it, so no port takes a
transfer while that logic is in reset. The latencies in cycles and what a core reset does to traffic
and to a BIST in progress are given in *Delphinus-BSI interface*, section Resets. The input credit
counters at the top reset to zero and fill as each partition returns its credits after its own reset.

``trst_n`` resets the TCK domain alone and asynchronously. The TCK-domain flops are kept off the scan
chains, so they may use an asynchronous reset. A TAP reset does not disturb traffic, and a running BIST
goes on to completion.

Power and IR drop
-----------------

Bumps sit at a 50 um pitch over the whole die, VDD and VSS alternating in a checkerboard. The
830 × 240 um die holds about 16 columns of 4 to 5 bumps, and each partition lies under about eight of
them, four of each net. A bump lands on M9 over a 20 um footprint. M8 and M9 shapes may be at most 2 um
wide, so a landing is a set of parallel 2 um M9 fingers (for example seven at a 3 um pitch) tied to
the M8 straps by via arrays. The fingers inside the footprints are the top's only supply pins, so
sign-off feeds the grid at the bumps and nowhere else.

The top's grid is a mesh of M8 and M9 straps no wider than 2 um. The horizontal M8 straps cross the
partitions' vertical M7 straps and join them by vias. The partition grid is symmetric about the
partition's centre, with the VDD and VSS straps in a pattern that reads the same from either end and
an even number of rows. R180 then maps every VDD strap and rail onto a VDD one, and one hardened
layout joins the mesh the same way in both rows.

Static drop is proportional to current, so 3% at 1.25 times the workload's power is 2.4% at the
workload's power. The drops of the two levels add, because a partition's pins sit at whatever the top
mesh delivers to them. The top gets the larger share, because its current spreads from bumps that do
not line up with the partitions.

.. list-table:: IR drop budget, at the typical corner's 0.7 V
   :header-rows: 1

   * - Budget
     - Share
     - mV
   * - Limit, at 1.25 times the workload's power
     - 3%
     - 21.0
   * - At the workload's power
     - 3% / 1.25 = 2.4%
     - 16.8
   * - Partition, from its M7 pins
     - 0.6%
     - 4.2
   * - Top, from the bumps to the partition pins and its own cells
     - 1.8%
     - 12.6

The workload is the sustained run with every partition integrating while its CFAR engine runs on the
previous slot. Sign-off takes a bank's power from its Liberty view, which charges 2.69 pJ a clock
cycle (1.345 pJ on each edge), or 2.86 mW at 941.18 ps, whether the bank is accessed or not. Ungated,
the 64 banks would draw about 190 mW with their leakage. Each bank's clock is therefore gated by its
access, so the Liberty figure follows the access rate. To bring an accessed cycle to the 3 mW of the
requirements, every bank gets 0.14 mW on top (``macro_mw``), which overstates an idle bank slightly.
All figures in the next table rest on this macro power and are estimates.

.. list-table:: Bank power in one partition at the workload, R = 1 (estimate)
   :header-rows: 1

   * - Item
     - Derivation
     - mW
   * - Integrating bank
     - 256 / 520 = 0.49 accesses a cycle × 2.86
     - 1.4
   * - Pass bank
     - 160 / 520 = 0.31 accesses a cycle × 2.86
     - 0.9
   * - Leakage
     - 8 × 0.129
     - 1.0
   * - ``macro_mw``
     - 8 × 0.14
     - 1.1
   * - Banks of one partition
     -
     - 4.4
   * - Banks of the die
     - 8 × 4.4
     - 35

The BIST tests one bank of each partition at a time, at up to one access a cycle. Its accessed banks
draw 8 × 3.0 = 24 mW, and with leakage and ``macro_mw`` the banks of a partition draw about 5.0 mW
against 4.4 mW in the workload (estimate). The integrator and the CFAR engine are idle during a BIST,
so we expect the workload, which the power and IR checks run, to stay the heavier case.

Test
----

Every core flop is a scan flop. Each partition has eight chains and the top four, balanced to within
one flop at each level. Chain 8p + c on the top's scan ports is chain c of partition p, and chains 64
to 67 are the top's.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops (estimate)
     - Flops a chain
     - Load at 10 ns a shift
   * - ``bsi_partition``
     - 8
     - 8,000 to 9,000
     - 1,000 to 1,130
     - about 11 us
   * - ``bsi_top``
     - 4
     - 5,000 to 7,000 (see Sizes)
     - 1,250 to 1,750
     - 12.5 to 17.5 us

The top's chains are the longest and set the time of a scan load. The TCK-domain flops stay off the
chains, because the tester needs the TAP to set up a scan test. Every clock gate (banks, CFAR engine,
halo registers, BIST engine) takes ``scan_en`` as its test enable, so every flop shifts. ``test_mode``
deselects the SRAMs, so scan patterns never write them, and the banks are tested by the BIST instead.
ASAP7's scan flop has only a QN output, so a chain may invert, and the shift simulation knows each
chain's parity.

The memory BIST runs March C− through the test register, as described in *Delphinus-BSI interface*,
section Test access port and BIST. March C− takes 10 operations a word, so a bank of 256 words takes
2,560 and the eight banks of a partition, tested one after another, about 20,500 cycles (19 us) at one
operation a cycle. That is under 500 cycles of ``tck``, so a tester polling done waits only briefly.

Sizes
-----

.. list-table:: Size estimates
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell ceiling in the limits
   * - ``bsi_partition``
     - 25,000
     - 8,000 to 9,000
     - 50,000
   * - ``bsi_top``
     - 13,000
     - about 5,000, likely nearer 7,000
     - 26,000
   * - Whole block, eight partitions and the top
     - 213,000
     -
     -

.. list-table:: Partition flops (estimate)
   :header-rows: 1

   * - Part
     - Derivation
     - Flops
   * - Column buffer
     - 3 groups × 16 Doppler rows × 64 bits = 3,072, plus staging
     - 3,100 to 3,600
   * - Halo receive buffers
     - 2 sides × 16 beats × 48 bits
     - 1,536
   * - Input FIFO
     - 8 × 128
     - 1,024
   * - Detection FIFO
     - 16 × 64
     - 1,024
   * - Port registers, integrator, lanes, pass and BIST control
     -
     - about 1,300 to 1,800
   * - Partition
     -
     - 8,000 to 9,000

The top was first estimated at about 5,000 flops. The merger's buffers, which keep 48 bits of each
record, hold 8 × 4 × 48 = 1,536, and the spine stages, the three configuration sets and the queues
add a few thousand more, so we expect nearer 7,000. That still fits the estimate of 13,000 cells and
leaves about 6,000 cells for the logic of the intake, scheduler, merger and TAP.

``CFAR_LANES`` moves the partition's size most, through the lane adders and comparators, while the
buffers stay about the same. The first synthesis counts the cells at L = 4, the planned value, and
``CFAR_LANES`` is then set within 2 to 4 to the value that comes nearest 25,000 cells. Every choice
keeps up with the dwell rate (see CFAR pass).

.. list-table:: Partition size by lane count, from ``make bsi_partition-lanes`` (Yosys, SS mapping)
   :header-rows: 1

   * - ``CFAR_LANES``
     - Cells
     - Flops
     - Cell area, flops at scan size (um²)
   * - 2
     - 38,495
     - 9,339
     - 6,129
   * - 3
     - 41,117
     - 9,612
     - 6,493
   * - 4
     - 43,956
     - 9,861
     - 6,881

Every setting is far above the estimate of 25,000, because the column buffer, the halo rows and the
per-bank staging registers are larger than the estimate allowed for. L = 2 comes nearest, so
``CFAR_LANES`` is 2. Its pass of 326 cycles still leaves over a third of each dwell free. The outline
is derived from the L = 2 netlist (211.896 by 106.392 um at 56%).
