Top level to routing
====================

The top was taken through clock tree and routing against the views of the routed scan partition of
commit 71f6ce6 (written one corner a session from its final database). Four problems decided the
flow changes of commits a604d22 and later.

Clock tree
----------

With the partitions on the tree, the tree builder balanced them as macros with their views' insertion
(221 to 319 ps at SS). It delayed the whole register tree behind a chain of 17 delay buffers, so the
top's registers sat at 764 to 1,033 ps, while the clock gates stayed on the early branch at about
283 ps. A gate's enable then had 450 ps instead of a cycle, and the placed top went from -42 ps to
-134.6 ps after the tree::

   Startpoint: u_merger/g_buffer[0].u_buffer/front_valid$_SDFFE_PP0P_
   Endpoint: u_merger/g_buffer[7].u_buffer/u_front_gate.u_icg
   ...
   -74.67   slack (VIOLATED)

The tree is now built without the partitions. Each partition's clock pin then joins the tree buffer
within 350 um whose arrival plus the view's mean insertion (265.6 ps at SS) comes nearest the mean
arrival at the top's registers. In a trial on the placed top, the registers then sat at 490 to
624 ps (mean 553 ps) and the partition pins at 148 to 365 ps.

Ties
----

Synthesis leaves one tie cell for a whole level. At the top its net reached 168 partition pins and
overflowed global routing along the die's west edge (150 of the 156 overflows, all on net
``_2186_``). ``repair_tie_fanout`` now gives each load its own tie at the floorplan. That exposed the
cause: partitions 0 and 7 have their unused halo inputs on the die's west edge, where no route can
reach them (11,138 overflows in a five-iteration trial). A 10 um west column, like the east one, now
lies between the die edge and those partitions, and global routing of the placed top shows no
overflow.

Router crash
------------

Global routing stopped with signal 11 in ``GlobalRouter::adjustTransitionLayers`` whenever the
partitions' blockages were extended by two tiles (``set_macro_extension 2``). Trials with and without
timing loaded, and on one thread, showed the extension as the trigger. The top now extends them by
none.

Port registers
--------------

The placed top's worst paths ran from ``det_ready`` into the merger's 64 output registers and from
those registers to ``det_data`` (62 and 18 of the failing endpoints). A region was meant to hold the
merger's output and skid registers in the spine's last 60 um. It never took effect: the global
placer honours a region only through a group of instances, and the flow had added the instances to
the region itself (see "Units at the ends" below).

Gated clock nets in placement repair (commit 62ba125)
------------------------------------------------------

Until the tree is built, the timer takes a clock gate's output for data. Setup repair at placement
put ``split``, ``rebuffer`` and ``clone`` cells into the merger's gated clock nets: in the placed top,
543 register clock pins hung behind split cells, 373 behind rebuffer cells and 35 behind clone cells.
The tree builder then took those cells for macro sinks and balanced them, and the registers' clock
arrivals spread from 478 to 886 ps. Placement now holds every clock gate's output net
(``dont_touch``) at the top, and the tree stage frees them; the placed top has no register clock pin
behind a repair cell.

Merged pipe registers (commit 62ba125)
--------------------------------------

With the gated nets held, the placed top missed by 262.7 ps, and 276 of its 397 failing endpoints
came from one register, ``intake_hold``, placed at x = 512 um while the intake's cells sit at a mean
x of 52 um. Synthesis had merged the test control's two hold pipes, one for the intake at the west
end and one for the scheduler at the east end, into one register that drove both ends; likewise the
spine pipes' 30 reset stages had become 3. ``bsi_spine_pipe`` now marks its registers ``keep`` and
synthesis keeps every register whose output the RTL marks so (a change after the RTL freeze, for
this placement report). The partition's netlist is the same byte for byte.

Units at the ends (tried, not kept)
-----------------------------------

The plan puts the merger and the scheduler at the east end; the global placer spreads them over
most of the spine (merger 55 to 897 um, scheduler 122 to 896 um), since both also talk to every
partition. ``beam_ready`` reaches ``u_scheduler/tag_valid``, placed at x = 326 um, 570 um from its
port. Trials at placement, none kept:

- Regions through groups, bounded to the spine's rows: the global placer computed negative free
  area (``Automatically adjusting to uniform density -0.1100``) and diverged (GPL-0304); less one row
  at each end, it diverged later (GPL-0305).
- A region as tall as the die: placed, but detailed placement could not bring 932 cells off the
  partitions (DPL-0036); with a 2,000 x 600 um displacement allowance it legalized, and setup repair
  then stopped with ``vector::_M_range_check``.
- Cells moved after global placement into bands at the east edge (whole units, or only the cells on
  the port paths): each left other fan-out behind, and the worst slack went to -377 ps and -690 ps.

Clock tree (commits 358af6f, 15f33fc)
-------------------------------------

Hung straight on tree buffers, the partitions' clock wires (up to 350 um) slowed every register below
their taps, from a mean of 468 ps to 618 ps. Each partition now gets its own buffer. Hung on tree
buffers, the partitions at the spine's ends still came up to 170 ps after the middle ones, and
global routing read -32 ps of hold on the halo links 5 to 4 and 2 to 3, which run pin to pin across
channels that hold no cells. The partitions' buffers now hang on the root net, delay cells bring the
earlier partitions to within 10 ps of the latest, and the register tree waits behind delay cells on
the root net until its mean is the partitions' arrival plus their insertion (272 ps)::

     u_partition_0/clk at 485.3 ps
     u_partition_1/clk at 484.4 ps
     ...
     u_partition_5/clk at 467.3 ps
     registers' mean at 760.0 ps

Port registers more than 20 ps off the mean move to a tree buffer within 80 um nearer to it (five
moved). The clock gates are clustered within 40 um (the builder had grouped them across 424 um).

.. list-table:: Top runs of this pass (flow's own figures, slow corner setup, fast corner hold)
   :header-rows: 1

   * - Run (commit)
     - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Note
   * - grt-1 (a604d22)
     - global route
     - -86.4 / -6,565
     - -40.3
     - partitions on tree buffers; merged registers; repair cells in gated nets
   * - place-5 (62ba125)
     - placement
     - -251.2 / -9,515
     - +39.8
     - ideal clocks; beam_ready to tag_valid
   * - grt-2 (358af6f)
     - global route
     - -81.4 / -1,667
     - -32.1
     - partitions on their own buffers; halo hold 5 to 4 and 2 to 3
   * - grt-3 (15f33fc)
     - global route
     - -98.9 / -8,333
     - -71.7
     - partitions from the root, balanced; worst setup beam_ready and stream_valid, worst hold
       beam_valid to beam_id inside the scheduler and stream_data inputs
