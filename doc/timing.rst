Clocking and timing budgets
===========================

Delphinus-BSI runs on two clocks. The core clock ``clk`` drives every register of the data path, in
the top and in all eight partitions. The test clock ``tck`` drives only the test access port and its
side of the BIST handshake at the top. The two have no phase relation, and the only paths between
them carry the BIST start level, the done level and the 64 fail flags of the test register. Each partition is hardened once, so its ports
carry budgets of their own, and the top is timed against the partition's timing view.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Uncertainty, hold and setup
   * - ``clk``
     - ``clk``
     - 941.18 ps
     - 10 ns
     - 8 ps, 30 ps
   * - ``tck``
     - ``tck``
     - 40 ns
     - 40 ns
     - 8 ps, 30 ps

In ``func`` the case analysis holds ``scan_en`` and ``test_mode`` at 0, and in ``shift`` at 1. Setup
is closed at SS (0.63 V, 100 C) and hold at SS and FF. Every cell and net delay is derated by 5%
early and late. The bank (``fakeram_256x64``) has a single typical Liberty view that stands in for
every corner, so its cell delays are derated by 10% each way instead. Figures that depend on the
bank's timing are estimates for that reason.

Clocks are ideal until the tree is built and propagated afterwards. Port delays count from the mean
clock arrival at the level's registers, so once the tree exists the SDC ties them to the register
whose arrival is nearest that mean (``at_mean_arrival`` from the sign-off package). The flow reads
the SDC a second time after clock tree synthesis, with ``clock_tree_built`` set to 1, before it
repairs timing.

Constraint files
----------------

Each level has one SDC, ``flow/sdc/bsi_partition.sdc`` and ``flow/sdc/bsi_top.sdc``, in ps and fF.
Two environment variables select what it constrains.

.. list-table::
   :header-rows: 1

   * - Variable
     - Value
     - Use
   * - ``SDC_MODE``
     - ``flow`` (default)
     - Implementation. The functional period, with ``scan_en`` and ``test_mode`` free and timed as
       inputs, so that placement and repair see the functional paths and the shift paths together
   * -
     - ``func``, ``shift``
     - Sign-off modes, with the case analysis above
   * - ``SDC_DRIVING_CELLS``
     - ``1`` (default), ``0``
     - ``0`` drops every ``set_driving_cell``. The partition's timing views are written with
       ``SDC_MODE=flow SDC_DRIVING_CELLS=0``, one corner per session

The views need both settings. ``write_timing_model`` counts the driver of the clock port into every
arc (about 25 ps on ASAP7), which would make the top read hold at the partition's pins better than
it is. A view written under case analysis would also lose the scan arcs that ``shift`` needs at
the top.

In ``flow`` the paths from ``scan_en`` and ``test_mode`` carry a multicycle of ten periods. Both pins
change only around a shift, which runs at 10 ns, and ``scan_en`` fans out to every scan flop (9,339 in
a partition). Timed in one functional period, that fanout failed placement by 84 ps and took the
repair's whole effort. Sign-off never reads this exception, because ``shift`` times the same paths at
10 ns and ``func`` holds both pins by case analysis.

Top ports
---------

The specification fixes the top's budgets. A budget is the external share of the cycle and
applies to both directions of an interface, as input delay and as output delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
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
     - 94 ps
     - 3 ns
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - case analysis
     - case analysis
   * - ``rst_n``, ``trst_n``
     - none
     - asynchronous
     - asynchronous

Minimum delays are 0 everywhere. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry
10 fF. ``tdo`` changes on the falling edge of ``tck`` and is budgeted against the rising edge on
which the tester samples it, which leaves the TAP 4 ns from the falling edge to the pin.

In ``shift`` the functional ports keep their budgets, which a 10 ns cycle holds easily. In
``func`` the scan chains carry nothing, but the scan flops' ``SI`` checks do not depend on
``scan_en``, so these paths are still timed. We give the scan ports a nominal 94 ps (10% of the
cycle), which leaves the rest of the cycle to the route from the south edge and to the partition
(see below).

Partition ports
---------------

Every partition port is registered inside the partition, and every top
register that drives or receives a partition port sits in the spine next to that port. A link
across the boundary is therefore one register-to-register path with a short wire. The budgets
split each such path between the two sides so that each side closes on its own and the flat path
closes too.

Figures used
~~~~~~~~~~~~

The delays below were read from the kit's Liberty with OpenSTA, for a path of two ``SDFHx1`` with a
``BUFx4`` between them. Setup figures use RVT at SS, the slowest flavour the flow maps to. Hold
figures use SLVT at FF, the fastest. Wire figures come from the kit's RC per micron for M5
(19.3 ohm and 0.172 fF), with 0.38 RC for the delay of a distributed line.

.. list-table::
   :header-rows: 1

   * - Item
     - SS, RVT
     - FF, SLVT
   * - ``SDFHx1`` clock to ``QN``, 2 fF
     - 90 ps
     - 29 ps
   * - ``BUFx4``, 4 fF (20 um and a pin)
     - 57 ps
     -
   * - ``BUFx4``, 12 fF (60 um and a pin)
     - 71 ps
     -
   * - ``SDFHx1`` setup, hold
     - 42 to 49 ps
     - 1.5 ps
   * - Wire, 20 um and 60 um
     - 0.5 ps, 4.5 ps
     -

Two allowances come from the clock trees. The top's tree must bring the mean register arrival of
every partition, and every spine register that faces a partition port, within 25 ps of each other
at every corner (δ below). Timed flat, hold inside a partition also comes out 4 to 6 ps worse than
in the partition's own run, so we keep a further 6 ps for that.

Spine side
~~~~~~~~~~

Take ``in_data`` as the example. The spine register's clock-to-output (90 ps), a ``BUFx4`` driving
20 um (57 ps) and the wire come to 148 ps, or 155 ps with the late derate, and δ brings the top's
side to 180 ps. Inside the partition, an input buffer (57 ps), the wire to the port register and
its setup (42 ps) come to 105 ps with the derate. Together they use 285 ps of the 911 ps that the
cycle leaves after uncertainty. We split the cycle evenly and give the outside 470 ps. The
partition then has 441 ps for 105 ps of work, and the top has 470 ps for 180 ps.

Outputs such as ``det_data`` are the mirror image. The port register and a buffer driving 10 fF take
166 ps inside the partition, and the wire, the spine register's setup and δ take 75 ps outside.
The same 470 ps serves.

Halo links
~~~~~~~~~~

A halo link between neighbours in a row runs from one partition's output register to the next
partition's input register across a 10 um channel that holds no cells. Both ends are partition
logic and the top can add nothing between them, so the two budgets alone must cover the flat
path. With an output budget O and an input budget I, each partition closes its side within the
cycle minus the budget and the uncertainty, and the flat path closes if

    O + I ≥ 911 ps + channel (1 ps) + δ (25 ps) + flat margin (6 ps) = 943 ps.

The sender's side is about 170 ps and the receiver's 105 ps, so the split has plenty of room. We
give each side 520 ps, which sums to 1040 ps and leaves 97 ps to spare, and leaves each partition
391 ps for its side of the link.

The row-end pair (partitions 3 and 4) does not meet directly. Its link runs up the 10 um column
east of them to two pipeline registers in the spine. The halo pins sit in the spine-side half of
the short edges (from 50% to 92% of the edge), so the farthest pin is at most 60 um from its
spine register. Partition 3's output then needs 4.5 ps of wire, a buffer in the spine, setup and δ,
141 ps in all against 520 ps. The second spine stage reaches partition 4's input in 199 ps, also
well inside 520 ps.

Hold is the harder side of a halo link. The receiving partition's clock can arrive δ later than the
sender's, and flat timing takes another 6 ps, so the budgets must hold the data at least 31 ps
past the mean clock edge on top of each side's own hold check. The output budget asks the sender
to keep its port stable 20 ps past the edge (``-min -20``), which the port register's own
clock-to-output (29 ps at FF, SLVT) already covers. The input budget assumes that data can change
15 ps before the edge (``-min -15``), so the receiver puts about 25 ps between the pin and its
register. Together that is 35 ps.

Scan and test enables
~~~~~~~~~~~~~~~~~~~~~

A top scan pin connects straight to a partition's scan port. The farthest route from a south-edge
pin to a partition's scan pin is about 540 um (400 um along the die and 140 um up to the north
row's spine edge). A chain of ``BUFx4`` driving 100 um each (18 fF) takes 85 ps a stage at SS, RVT,
and the wire adds 8 ps, so we estimate 500 ps for that route. In ``shift`` the partition's scan
budget is the top's 3 ns plus 1 ns for the route, 4 ns. In ``func`` and in ``flow`` it is the
top's 94 ps plus about 550 ps, 650 ps, which leaves the partition 261 ps for about 105 ps of work.

In ``flow``, ``scan_en`` and ``test_mode`` are timed like the spine-side ports (470 ps into the
partition, 0 ps at the top's pins), so that the distribution trees of both levels fit one cycle.
Sign-off holds both by case analysis, so these figures bind only the implementation.

``part_index`` is tied off at the top for each instance and never changes. It is registered in the
CFAR engine and takes the spine-side budget like any other input, so it needs no exception.

Partition budgets
~~~~~~~~~~~~~~~~~

All budgets count from the partition's mean clock arrival. Inputs are driven by
``BUFx4_ASAP7_75t_R``, and outputs carry 10 fF, or 12 fF on halo outputs to cover the row-end wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input, min and max
     - Output, min and max
     - Modes
   * - ``in_valid``, ``in_ctrl``, ``in_data``, ``in_credit``
     - 0, 470 ps
     - 0, 470 ps
     - ``func``, ``shift``
   * - ``det_valid``, ``det_data``, ``det_credit``
     - 0, 470 ps
     - 0, 470 ps
     - ``func``, ``shift``
   * - ``rst_n``, ``bist_start``, ``bist_done``, ``bist_fail``
     - 0, 470 ps
     - 0, 470 ps
     - ``func``, ``shift``
   * - ``halo_lo_*``, ``halo_hi_*``
     - −15, 520 ps
     - −20, 520 ps
     - ``func``, ``shift``
   * - ``scan_in``, ``scan_out``
     - 0, 650 ps
     - 0, 650 ps
     - ``func``, ``flow``
   * - ``scan_in``, ``scan_out``
     - 0, 4 ns
     - 0, 4 ns
     - ``shift``
   * - ``scan_en``, ``test_mode``
     - 0, 470 ps
     -
     - ``flow``
   * - ``part_index``
     - 0, 470 ps
     -
     - all

Crossings and asynchronous inputs
---------------------------------

Every path between ``clk`` and ``tck``, and every path from ``rst_n`` or ``trst_n``, is bounded by
``set_max_delay -ignore_clock_latency`` at one core period (941.18 ps) and has its hold check
removed by ``set_false_path -hold``. No clock group or full false path is used, so each bound stays
visible to the timer. With one core period as the bound, a level reaches the far side in less than
one period of either clock, so each synchronizer adds its two cycles and at most one more.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
     - Why it is safe
   * - BIST start level
     - ``tck`` to ``clk``
     - two-flop synchronizer
     - A level, held until the tester writes it again
   * - BIST done level
     - ``clk`` to ``tck``
     - two-flop synchronizer
     - A level, held until the next BIST or ``rst_n``
   * - 64 fail flags
     - ``clk`` to ``tck``
     - qualified by the synchronized done
     - The flags are final before done rises, and the test register shows them only once done has
       passed its synchronizer
   * - ``rst_n``
     - port to ``clk``
     - two-flop synchronizer at the top
     - Released synchronously, then distributed as a pipelined synchronous reset
   * - ``trst_n``
     - port to ``tck``
     - asynchronous reset of the TAP
     - After release the TAP stays in Test-Logic-Reset while ``tms`` is high, so a release next to
       a ``tck`` edge changes no state

The SDC finds the synchronizers' first stages by their register name (``meta_q`` in ``bsi_sync``)
and the test register by its shift stage (``data_shift_q`` in ``bsi_tap``), and it tells the two
directions apart by the clock that launches the data, so it names no instance path. Any other path
between the clocks is left to the timer's default, which aligns the nearest edges of the two
clocks, so a crossing that misses its synchronizer shows up in the timing reports. In ``shift`` the case analysis holds every scan flop on its scan input,
the reset synchronizer's included, so ``rst_n`` is sampled by nothing in that mode.

The fail flags are registered in the core domain together with done, in the same cycle, and are
cleared together with it when the next BIST starts. ``bsi_tap`` loads them into the test register
in Capture-DR only while the synchronized done is high. When done rises, the flags have been stable
for the two ``tck`` edges that the synchronizer takes. When a new BIST clears them, the tester's own
Update-DR that set the start level lies at least two ``tck`` periods before its next Capture-DR,
and by then the synchronized done has fallen, so the register takes zeros. A core reset clears
done and the flags at a time of its own, so a Capture-DR within two ``tck`` periods of ``rst_n``
can read either the old or the cleared value of a flag.

What the implementation must hold
---------------------------------

* Port registers of both levels stand next to their pins (sign-off allows them 5% of the period or
  30 ps from the mean arrival).
* The top's clock tree keeps the partitions' mean arrivals and the spine's port registers within
  25 ps of each other at every corner.
* Flat timing of the top with all eight partitions shows the halo hold margin. The partition's own
  run cannot show it.
* No cell is placed in the channels between partitions, so a halo link gets no hold buffer outside
  its two partitions.
