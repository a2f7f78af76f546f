Partition sign-off
==================

Run: ``signoff run signoff/bsi_partition.toml -j 8 --record`` on the partition built by ``make
bsi_partition-gds`` at commit a604d22 (synthesis with register names kept, scan, clock tree, routing,
the eco stage, fill and GDS).

::

   FAIL  slack        27 of 33 items passed, 110 s
           fail hold/func/SS: -0.016567 ns (at least 0), scan_in[0] to u_input_fifo/entries[563]$_DFF_P_/SI; 1 of 19360 endpoints miss
           fail hold/func/FF: -0.010047 ns (at least 0), scan_in[0] to u_input_fifo/entries[563]$_DFF_P_/SI; 3 of 19360 endpoints miss
           (the same in shift, and at TT)
   PASS  rtl          7 of 7 items passed, 466 s
   PASS  gatesim      20 of 20 items passed, 706 s
   PASS  routing      6 of 6 items passed, 638 s
   PASS  drc          3 of 3 items passed, 727 s
   PASS  ir           2 of 2 items passed, 807 s
   SIGNOFF FAIL bsi_partition (not signed off): 26 passed; failed: slack

Every other check passed: lock, size, structure, design, placement, equiv, parasitics, electrical,
corners, grid, crossings, lvs, macros, exceptions, constrained, clocks, sdc, bench, coverage, rtl,
routing, gatesim, power, drc, ir and mutants. Antenna, frozen, rebuilt, levels, goals, faults and
record had nothing to judge.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +10.2 / +89.7 / +127.2 ps
   * - Hold slack, SS / TT / FF
     - -16.6 / -13.0 / -10.0 ps (one path)
   * - Clock latency, skew, port skew
     - 290.8 ps, 75.7 ps, 42.5 ps
   * - Power in the workload (estimate, bank power from Liberty and the 0.14 mW figure)
     - 9.44 mW, of which banks 3.50 mW and clock 2.07 mW
   * - Static IR drop (estimate, same power)
     - 0.53% (3.68 mV) against the partition's 0.6%
   * - Cell area, wire length
     - 7,080.9 um², 294 mm

The only miss is the hold check from ``scan_in[0]`` to the first flop of chain 0. That flop sits in
an input-FIFO entry behind its clock gate, so its clock arrives at 346 ps while the port's data
counts from the mean arrival (270 ps) with a minimum delay of zero. The eco stage's hold repair
inserted 121 hold buffers elsewhere and left this endpoint (``RSZ-0064 Unable to repair all hold
checks within margin``). A hold cell ahead of that pin, added by ``insert_buffer`` in the eco stage,
is the next step. A first attempt at that loop crashed OpenROAD before it touched the design, and it
was not committed.

Changes against the first routed partition (``runs/partition_route.rst``): register names kept
through synthesis made the rtl check pass (it had failed 4,826 registers); the bench's power-up fixes
made gatesim pass (20 of 20); the ICGx4 bank gates, smaller clock clusters, the write before
extraction and fill without decaps made electrical, clocks, routing and drc pass; the eco stage took
the halo output from -2.8 ps to a pass.
