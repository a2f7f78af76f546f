CFAR lane count and partition outline
=====================================

Run: ``make bsi_partition-lanes`` and ``make bsi_partition-floorplan``, on the RTL of the commit that
set ``CFAR_LANES`` to 2.

The lane count was chosen by cell count, since every setting keeps up with the dwell rate. Yosys
gave these totals (``synth_stats.txt`` of each ``lanes_N`` folder):

.. list-table::
   :header-rows: 1

   * - ``CFAR_LANES``
     - Cells
     - Flops
     - Chip area with banks (um²)
   * - 2
     - 38,495
     - 9,339
     - 11,065.5
   * - 3
     - 41,117
     - 9,612
     - 11,409.7
   * - 4
     - 43,956
     - 9,861
     - 11,780.2

All three are far above the estimate of 25,000 and under the ceiling of 50,000. Two lanes come
nearest, so the RTL default moved from 4 to 2. The bench's workload still reads
``FIGURE dwell_cycles 516`` at two lanes (``signoff run --only lock,design,bench``).

The old pinned outline (218.376 x 109.656 um) was derived from the four-lane netlist and gave
52.6% at two lanes (``Outline ... utilization 52.62%`` in the floorplan log). The floorplan stage
derived a new one from the two-lane netlist, which is now pinned:

::

   Synthesized: 6242.6 um2 of cells (9339 flops at scan size), 5617.9 um2 of banks
   Outline 211.896 x 106.392 um, core 2.16 2.16 209.736 104.22, utilization 55.98%

The same commit registered ``part_index`` in the CFAR engine. The placed partition's only failing
paths had started at that port (-4.2 ps); the first placement after the change read -1.9 ps WNS
and -2.8 ps TNS without scan flops.
