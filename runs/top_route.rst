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
those registers to ``det_data`` (62 and 18 of the failing endpoints). The merger sits mid-spine, so a
region now holds its output and skid registers in the spine's last 60 um at the east edge.
