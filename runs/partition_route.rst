First routed partition and its sign-off
=======================================

The first pass through the new stages (clock tree, global and detailed routing, fill, GDS) ran on the
two-lane partition before scan was inserted, in a copy of the tree at commit 722de0a. Detailed routing
took 44 minutes on eight threads and ended with no violation. ``signoff run
signoff/bsi_partition.toml`` on that database failed six checks, which decided the next flow changes.

.. list-table::
   :header-rows: 1

   * - Check
     - Tool's line
     - Cause and fix
   * - routing
     - ``rules/Min_Area/M2: 16124``, ``rules/Corner_Spacing/M3: 2338`` and 11 more rules
     - The final stage wrote the database after ``extract_parasitics``, which drops the router's
       patches, and put decap cells in after routing. The database and DEF are now written first and
       only filler cells go in. The same database, written again, passed routing (6 of 6) and drc
       (3 of 3) on their own.
   * - electrical
     - ``slew/func/SS: 8 pins over; worst u_bank_array/u_bank_0/u_clock_gate.u_icg/GCLK 0.3926 ns
       (at most 0.32)``
     - Each bank's clock gate is the wrapper's ICGx1, which drives the bank's clock pin alone. The
       clock-tree stage now gives a gate that drives a bank the ICGx4.
   * - clocks
     - ``slew/func/TT: 61.185 ps (at most 60) ... 5 of 9339 pins over``
     - Leaf clusters of 20 sinks within 40 um. They are now 14 within 30 um.
   * - structure
     - ``36 constant outputs``, ``52 unread inputs`` not listed
     - The reserved bits of the detection record, the data beat and the halo beat, now listed under
       ``[[allow]]`` with their reason (28 and 44 once scan reads ``scan_in``).
   * - rtl
     - ``4826 of 9357 registers' next states differ from the RTL``
     - Twelve RTL registers found no partner in the netlist (for example the second entry of the
       unpacked ``check_bank_q``) and the mismatch spread from them. Under study.
   * - gatesim
     - ``[0] %Error: bsi_merger_buffer.sv:109: Assertion failed`` from a random start, and ``test
       register start level 1, expected 0`` in the BIST runs
     - The top's assertions act before the reset has reached their modules. Under study.

Passed in that run: placement, size, grid, design, equiv, lvs, crossings, parasitics, corners, slack
(33 of 33), exceptions, constrained, sdc, macros, coverage, power, bench, ir, mutants. The flow's own
figures for that database were setup +19.2 ps and hold +2.1 ps at SS and FF after extraction.

Scan then came in (``runs/scan.rst``), and the scan hops took 8,546 hold buffers before the repair
stopped at its buffer limit (``RSZ-0060``) with a margin of 10 ps. With a margin of 6 ps and the kit's
HB cells freed for hold repair, the clock-tree stage met hold with 4,589 buffers (3.8% of the area).
The routed scan partition (commit 71f6ce6) reads setup +10.3 ps and hold +2.7 ps in the final
stage's report, with 47,584 cells.
