Delphinus-BSI integration
=========================

The chip holds two instances of ``bsi_top``, one for each antenna panel. Each is a hard block
897.534 um wide and 252.99 um tall (227,067 um²) with its own bumps, its own clock and reset pins
and its own test port. The functional ports of the two instances are independent, and what the
instances may share is described at the end.

The figures here come from the build that the flow of commit 30b0a94 made, with the top's later
stages on its routed database from commits e195bb5 and 642c415, whose views are in ``views/``: the top's sign-off run (``runs/top_signoff.rst``), the partition's
(``runs/partition_signoff.rst``) and the project's own checks on the same databases
(``runs/own_checks.rst``). Each table names the run that its figures come from.

Outline and orientation
-----------------------

Coordinates are in um from the block's south-west corner in R0. The outline holds two rows of four
partitions (211.896 by 106.392 um each) on either side of a 40.008 um spine that runs from
y = 106.392 to 146.4. The south row starts at y = 0 and the north row ends at y = 252.792.

The bumps are a checkerboard of 18 columns and 5 rows at 50 um pitch, centred on the outline, with
the first bump centre at (23.767, 26.495) and VDD on every bump whose column and row numbers add up
to an even number. The chip must place the block so that these centres fall on the package's bump
grid. The block may be placed at R0, MX, MY or R180. Rotations by 90 degrees would turn the cells'
poly and the layers' preferred directions, so they are not allowed. R0 and MX keep VDD on the
south-west bump. R180 and MY put VSS there, because the bump array has an odd number of columns,
so they can be used only where the package's checkerboard has the opposite phase. Pin edges turn
with the block, so MX, for example, puts the test and clock pins on the north edge.

Pins
----

Every signal pin is a 0.024 by 0.24 um shape on the outline, on M4 on the west and east edges and
on M5 on the south edge. The north edge has no pins. Positions are pin centres along the edge, and
bits of a bus follow their index upward in y or eastward in x.

.. list-table:: Pin positions (floorplan of the top; ``views/bsi_top.lef`` gives every pin's shape
   in the final database of that build)
   :header-rows: 1

   * - Edge, layer
     - Pins
     - Position along the edge (um)
   * - West, M4
     - ``stream_valid``, ``stream_ready``
     - y = 107.388, 107.676
   * - West, M4
     - ``stream_data[0]`` to ``stream_data[127]``
     - y = 107.964 to 145.404, about 0.29 um apart
   * - East, M4
     - ``det_valid``, ``det_ready``
     - y = 107.388, 107.916
   * - East, M4
     - ``det_data[0]`` to ``det_data[63]``
     - y = 108.492 to 142.188, about 0.53 um apart
   * - East, M4
     - ``beam_valid``, ``beam_ready``, ``beam_id[0]`` to ``beam_id[3]``
     - y = 142.716, 143.244, then 143.772 to 145.404
   * - South, M5
     - ``tck``, ``tms``, ``tdi``, ``rst_n``, ``clk``, ``scan_en``, ``test_mode``, ``trst_n``,
       ``tdo``
     - x = 444.780, 445.740, 446.748, 447.756, 448.764, 449.772, 450.732, 451.740, 452.748
   * - South, M5
     - ``scan_in[k]`` and ``scan_out[k]`` in pairs, chains 0 to 15 then 48 to 63
     - x = 222.876 to 230.844 (the channel between partitions 0 and 1)
   * - South, M5
     - The same for chains 16 to 47
     - x = 666.636 to 674.604 (the channel between partitions 2 and 3)
   * - South, M5
     - The same for chains 64 to 67
     - x = 888.540 to 896.556 (the column east of partition 3)

The supply pins are the M9 bump fingers (see Power below).

Clock
-----

``clk`` enters at x = 448.764 on the south edge and reaches the spine through the channel between
partitions 1 and 2. Port budgets count from the mean clock arrival at the block's registers, so the
chip's tree must treat the block's ``clk`` pin as a sink with that mean as its insertion delay and
bring the chip's registers on these ports to the same arrival. The block's constraints take 30 ps
of setup and 8 ps of hold uncertainty on ``clk`` and ``tck``, which must cover the chip's jitter and
any error in that balance.

.. list-table:: Clock arrival in the top, build of commit 30b0a94's flow with the stages of commits e195bb5 and 642c415 (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk`` insertion delay, mean arrival at the top's 6,583 registers
     - 536.8
     - 412.8
     - 343.3
     - Top sign-off run, ``runs/top_signoff.rst``
   * - ``clk`` latency range of the top's registers
     - 508.6 to 576.7
     - Not measured
     - 324.0 to 380.8
     - ``make check-clocks-top`` on the same build, ``runs/own_checks.rst``
   * - ``clk`` arrival at the eight partition pins
     - 263.4 to 298.4
     - Not measured
     - 180.0 to 210.0
     - ``make check-clocks-top`` on the same build, ``runs/own_checks.rst``
   * - Mean ``clk`` latency inside a partition, added to its pin arrival
     - 290.3
     - 213.7
     - 171.5
     - Partition sign-off, ``runs/partition_signoff.rst``
   * - ``tck`` insertion delay, mean arrival at the TAP's 94 registers
     - 139.5
     - 110.3
     - 95.5
     - Top sign-off run

At sign-off the port skew of ``clk`` is 35.9 ps at SS (limit 47.1 ps) and the clock slew 50.0 ps at
TT (limit 60 ps). The Liberty models in ``views/`` carry the insertion at the clock pin for each
corner. The spine registers that face a partition lie -37.2 to +10.1 ps from that partition's pin
plus its insertion at SS, against the 25 ps of the timing chapter, and the partition pins spread
over 35.0 ps, against the plan's 10 ps; both are among the open items below.

Port budgets
------------

A budget is the chip's share of the cycle on an interface, counted from the mean clock arrival of
the block's registers. The same figure is the maximum input delay of the block's inputs and the
maximum output delay of its outputs, so the chip's register, its logic and its wire to the pin must
fit the budget on inputs, and the wire from the pin, the chip's logic and its register's setup
must fit it on outputs. Minimum delays are 0 on every port. The block is timed with every input
driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF, so a stronger load or weaker
driver must be checked by the chip. The figures are set in ``flow/sdc/bsi_top.sdc`` and derived in
the timing chapter (``doc/timing.rst``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, functional
     - Budget, scan shift
   * - ``stream_valid``, ``stream_ready``, ``stream_data``
     - ``clk``
     - 425 ps
     - 425 ps
   * - ``det_valid``, ``det_ready``, ``det_data``
     - ``clk``
     - 470 ps
     - 470 ps
   * - ``beam_valid``, ``beam_ready``, ``beam_id``
     - ``clk``
     - 515 ps
     - 515 ps
   * - ``tms``, ``tdi``, ``tdo``
     - ``tck``
     - 16 ns
     - 16 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 94 ps (nominal, the chains carry nothing)
     - 3 ns at a 10 ns period
   * - ``scan_en``, ``test_mode``
     - Static
     - Held at 0
     - Held at 1
   * - ``rst_n``, ``trst_n``
     - Asynchronous
     - Synchronized inside
     - Synchronized inside

``tdo`` changes on the falling edge of ``tck`` and is meant to be sampled on the next rising edge.
The build of the views meets its own side of these budgets at every corner at sign-off: at SS every
setup path, those from the input ports included, has at least +16.4 ps (``u_intake/read_pointer_q`` into ``u_intake/beat_data[12]``; from the input ports +29.1 ps, ``beam_ready`` into ``u_beam_edge/out_data[22]``), and the
output ports +58.4 ps (``beam_id[0]``). Sign-off counts the budgets from the register nearest the
mean of the top's own registers. Counted from the mean of every register of the hierarchy, as the
flat timing check does, the input paths have at least +13.6 ps.

Resets
------

``rst_n`` resets the core and may be asserted at any time, asynchronously. It must stay low for at
least 16 ``clk`` cycles with ``clk`` running. Inside, it passes a two-flop synchronizer and a
pipelined synchronous reset, so ``stream_ready``, ``beam_valid`` and ``det_valid`` go low a fixed
number of cycles after ``rst_n`` falls and may rise a fixed number after it rises. Dwell data is
taken a few cycles later, once every partition has returned its input credits.
``trst_n`` resets the test port alone and asynchronously and never disturbs traffic.

The order of release is:

1. At power-up, hold ``rst_n`` and ``trst_n`` low and start ``clk``.
2. After at least 16 ``clk`` cycles, release ``rst_n``.
3. Release ``trst_n`` when the test port is needed, in either order with ``rst_n``. In functional
   operation it may stay low.

``trst_n`` must be low at power-up, or the BIST start level may power up at 1 and the tester's
first write of 1 then makes no start. *Delphinus-BSI interface*, section Resets, gives the cycle
counts, and the test register document (``doc/test_register.rst``) the effect of each reset on a
BIST.

Power
-----

The block draws its supply only through its 90 bumps, 45 VDD and 45 VSS. Each bump lands on seven
2 um wide, 20 um long M9 fingers at 3 um pitch, and these fingers are the block's supply pins. The
grid below them and its IR figures are described in ``doc/grid.rst``. The IR limit of the
specification (3% per rail at 1.25 times the workload's power) is shared as 0.6% for the partition
and 1.8% for the top. It counts from the block's bumps, so the drop in the package and in the
chip's own supply network is not part of it.

.. list-table:: Power and IR drop at the workload, typical corner, 0.7 V (estimates)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of one partition
     - 9.73 mW
     - Partition sign-off, ``runs/partition_signoff.rst``
   * - Power of the block
     - 91.80 mW, of which 77.83 mW in the eight partitions
     - Top sign-off (``runs/top_signoff.rst``)
   * - IR drop of a partition, VDD and VSS
     - 0.368%, 0.438%
     - Partition sign-off, ``runs/partition_signoff.rst``
   * - IR drop of the top, VDD and VSS, and of both levels together on the worse rail
     - 0.825%, 0.879%; 1.317% together (1.646% at 1.25 times the power)
     - Top sign-off and ``make check-ir`` (``runs/own_checks.rst``)

These figures rest on the bank power figure (3 mW for each bank accessed every cycle, prorated by
access rate) and the bank's typical-only model, so they are estimates.

Besides the fingers, the current databases also give VDD and VSS one further pin each, made of
the ends of the spine's M1 and M2 rails and of the M8 straps where they meet the west and east
edges of the outline. These shapes were left by the grid generator and carry no supply from the
chip. The chip must not connect to them.

Keep-outs and layers
--------------------

Inside the block, signals use M1 to M7 and the supply uses every layer from M1 to M9. The M8 and
M9 mesh covers the whole outline, and the partitions' M1 to M7 cover their own area, so the chip
may route nothing over the block on any layer, place no cell inside its outline and draw no supply
over it. The channels between the partitions and the columns at the west and east ends are part
of the block and free of cells, but the block's own signals use them. The M8 straps and the spine's
M1 and M2 rails end on the west and east edges, and the easternmost M9 VDD strap ends 0.267 um
inside the east edge, so chip shapes beside those edges must keep the kit's spacing to them. The
south row of partitions lies on the south edge, and their M7 supply straps reach it.

Sharing between the two instances
---------------------------------

Each instance needs its own branch of the chip's clock tree to its ``clk`` pin, balanced to the
insertion delay above. ``rst_n`` may be one chip signal for both instances. Each instance
synchronizes it on its own clock, so the two leave reset on the same edge only if the release
meets both synchronizers, and otherwise one cycle apart. The instances do not interact, so this is
harmless unless the chip relies on them running in step.

The two test ports can share ``tck``, ``tms`` and ``trst_n`` and be chained from the chip's
``tdi`` through the first instance's ``tdi`` and ``tdo`` to the second instance's ``tdi``, with the
second instance's ``tdo`` going on to the chip. The instruction register is then 8 bits long and
each test register scan 132 bits, and the bits shifted in first reach the second instance. Both
instances return the same IDCODE. To run both BISTs at once, the sequence of the test register
document grows to 1 + 14 + 137 + 500 + 137 = 789 ``tck`` cycles. Either instance can also be left
in BYPASS, and its share of a data scan is then one bit.

``scan_en`` and ``test_mode`` can be one chip signal each. The chains can run side by side, with
136 scan inputs and outputs, or be joined end to end, with ``scan_out[k]`` of the first instance
driving ``scan_in[k]`` of the second. Joined, there are 68 chains of at most 2 × 1,646 = 3,292 flops
(32.9 us a load at 100 MHz), and a joined chain inverts when exactly one of its halves does.

Open items
----------

Both levels are signed off on the build of the views: the partition at its own sign-off and
release runs, and the top at its sign-off run (``runs/top_signoff.rst``). The item below is the project's own check that misses on the build of the views.
``signoff/pending`` and the README keep the current list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Clock balance between the partitions and the spine registers that face them
     - Partition pins 263.4 to 298.4 ps at SS (35.0 ps apart), spine registers -37.2 to +10.1 ps
       from their partition (limit 25 ps), all of them and the partitions spread over 52.6 ps
       (limit 25 ps); 51.8 ps at FF
     - ``make check-clocks-top``, ``runs/own_checks.rst``
