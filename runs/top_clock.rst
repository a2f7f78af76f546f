Top clock trunk and east edge registers
=======================================

The top's tree of the first full run (commit 89fb798) hung each partition on the clock port's net
through a buffer of its own, balanced the eight partitions against each other with delay cells and
then delayed the whole register tree behind more delay cells to meet them. The tree stage reported:

.. code-block:: text

   Blocks: register mean 467.7 ps, block insertion 271.6 ps, target 196.1 ps
     u_partition_0/clk at 485.3 ps
     u_partition_5/clk at 467.3 ps
     registers' mean at 760.0 ps

That is 760 ps of insertion in a 941 ps cycle, with 5% OCV on most of it, and sign-off read a clock
slew of 204 ps at TT on 244 register clock pins, port skew of 54.5 ps and a spread of 135.5 ps.

Trunk
-----

``flow/clock_trunk.tcl`` now builds an H-tree on the spine's centre line (doc/plan.rst, Clocking).
It finds the clock port, the partition pins and the columns by query, places the root on the centre
line above the port, splits west and east to the column pairs and again to the columns, and at each
column drives both partition pins and the root of that column's spine registers from one leaf
buffer. The tree builder then builds cluster trees on the four column roots and behind the 51 clock
gates (``-clk_nets``), gate groups are brought to their column's free registers, and each column
root gets delay cells until its registers arrive at the partition pins' mean plus the partition's
insertion (271.6 ps, the slow view's clock tree paths).

Trials on the placed top of the build with the grid fix (old RTL, placement parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition pins
     - Spine registers, mean (range)
     - Gate groups off by more than 10 ps
   * - ``BUFx12f``, repeaters every 80 um, root at the spine's edge, a buffer at each partition pin
     - 357.2 to 359.7 ps
     - 637.0 (598.0 to 682.7) ps
     - 40 of 51
   * - ``BUFx16f``, root on the centre line, no repeaters, no pin buffers
     - 351.2 to 352.9 ps
     - 629.1 (601.4 to 676.4) ps
     - 40 of 51
   * - as above, gates may move 150 um for ten rounds
     - 351.2 to 352.9 ps
     - 626.1 (588.9 to 676.4) ps
     - 21 of 51
   * - as above, one repeater on each 222 um branch (kept)
     - 335.2 to 337.2 ps
     - 614.6 (585.7 to 660.3) ps
     - 19 of 51

At SS a ``BUFx16f`` stage with about 110 um of wire costs 55 to 65 ps, and the port's own driver and
its 126 um of channel wire 80 ps, so the pins cannot come much below 330 ps with the wire estimated
on M5. The plan's budget is 350 ps; the 200 ps that was aimed at is not reached.

With the old RTL the tree stage's repair ended at -90.1 ps (SS), on ``beam_ready`` into
``u_scheduler/tag_valid``, a register placed in the second column 450 um from its port:

.. code-block:: text

   Startpoint: beam_ready (input port clocked by clk)
   Endpoint: u_scheduler/tag_valid$_DFF_P_
     u_scheduler/wire8375/Y (BUFx12f_ASAP7_75t_SL)    128.17 1475.68
                               -90.14   slack (VIOLATED)

Routed tree of the signed-off build (988a09e)
---------------------------------------------

The tree of the build that sign-off passes, routed, balanced by the ECO stage on the extracted
parasitics and measured by ``make check-clocks-top`` with sign-off's SPEF, against the plan's budget
(``doc/plan.rst``, Clocking). The ECO log reads::

   ECO: clock balance, 395 leaves from -47.5 to 39.3 ps off their column's target (insertion 271.6 ps), 285 delay cells, 7 leaves moved up a level
   ECO: 9 clock leaves split

.. list-table::
   :header-rows: 1

   * - Budget (SS unless noted)
     - Target
     - Routed (SS)
     - Routed (FF)
   * - Insertion at the partition clock pins
     - 350 ps
     - 249.1 to 272.5 ps
     - 171.3 to 192.0 ps
   * - Spread among the eight partition pins
     - 10 ps
     - 23.4 ps (missed)
     - 20.7 ps
   * - Mean of the spine registers facing each partition, against its pin plus the insertion
     - within 8 ps
     - -0.6 to +6.5 ps
     - -0.2 to +8.4 ps
   * - Spread of the spine registers facing one partition
     - 80 ps
     - 38.8 to 82.6 ps (missed at partition 0)
     - 31.9 to 70.3 ps
   * - Clock slew at every clock pin (TT), from sign-off
     - 60 ps
     - 54.9 ps
     -

The pins' spread comes from the trunk's second level as routed: at SS, with the late derate, the
column buffers ``clktrunk_1_0``, ``clktrunk_0_0`` and ``clktrunk_0_1`` put out their edge at 259.6,
274.0 and 283.4 ps (timing reports of the sign-off SPEF), where the plan's equal lengths would
give one figure. The spine registers that break the spread are the seven leaves that
the ECO moved a level up onto a net whose driver lies 100 to 145 um away (``runs/own_checks.rst``).

East edge registers
-------------------

The RTL now has two-entry skid buffers at the east ports (``u_det_edge``, ``u_beam_edge``, commit
3fe6fa9 and 66e4249), and the placement stage fixes their 126 and 90 registers against the east edge
level with their ports before global placement:

.. code-block:: text

   Edge unit u_det_edge: 126 registers fixed beside 66 ports
   Edge unit u_beam_edge: 90 registers fixed beside 6 ports

Run ``B`` (commit 96856d1 with that RTL) went from synthesis through global routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold
     - Overflow
   * - placement (ideal clock)
     - -137.0 ps
     - +39.9 ps
     -
   * - tree and repair
     - +0.5 ps
     - +0.5 ps
     -
   * - global route and repair
     - -0.1 ps
     - +5.0 ps
     - 0

.. code-block:: text

   Clock trunk: partition pins 335.5 to 337.3 ps (spread 1.9 ps), partition insertion 271.6 ps
     column at 115.9 um: 1038 registers, mean 614.5 ps, 588.6 to 691.8 ps
     column at 337.8 um: 1498 registers, mean 619.1 ps, 603.4 to 635.0 ps
     column at 559.7 um: 2225 registers, mean 604.7 ps, 577.7 to 627.0 ps
     column at 781.6 um: 1156 registers, mean 603.3 ps, 595.1 to 618.1 ps
     spine registers: mean 609.8 ps, 577.7 to 691.8 ps, target 607.8 ps
     51 clock gate groups, 24 off their column's free registers by more than 10 ps (-8.9 to 32.5 ps)

The placement figure is with ideal clocks and is led by the BIST hold pipe into the intake (-137.0
ps); the tree stage's repair closes it. Half the gate groups still sit more than 10 ps from their
column, because the tree builder gives each gate a tree of its own and the nearest earlier buffer is
often too early. That spread is what the port skew and hold checks at sign-off will judge.
