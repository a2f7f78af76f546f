Scan insertion
==============

Runs: ``flow/scan.tcl`` driven from a copy of the placement stage on the partition and on the top
(synthesis, floorplan and power grid of the same sources), before the procedures joined
``flow/place.tcl``. Figures are at SS after placement, with estimated parasitics and ideal clocks.

``scan_swap_flops`` replaces every flop on ``clk`` by the SDFH of the same size and threshold under the
same instance name, with ``SE`` on ``scan_en`` and ``SI`` on the ``D`` net until the stitch.
``scan_stitch_chains`` cuts the placed flops by x into regions of equal count and runs each chain out
and back through its region in bands, so that both ends face the ports. Each synchronizer's first
stage is followed by its own second stage, so no chain ends on one. The chain file
(``scan_chains.txt``) gives each chain's length, inversions and end flops.

::

   partition: 9,339 flops swapped, 0 left off; chains 1168 x 3 and 1167 x 5; 11.9 mm of scan wire
   top:       5,678 flops swapped, 94 TCK flops left off; chains 1420, 1420, 1419, 1419

The TCK flops stay off the chains because the tester needs the TAP working to set up a scan test,
and because they use the asynchronous ``trst_n``, which no ASAP7 scan flop has.

Timing
------

With ``scan_en`` timed in one functional period, its fanout of 9,339 ``SE`` pins failed placement and
took the repair's effort from the functional paths:

.. list-table:: Partition after placement
   :header-rows: 1

   * - Run
     - Cells
     - Cell area (um²)
     - WNS / TNS (ps)
   * - No scan
     - 41,098
     - 5,597.5
     - -1.9 / -2.8
   * - Scan, ``scan_en`` in one period
     - 41,839
     - 6,426.6
     - -84.2 / -183,345
   * - Scan, ``scan_en`` with a multicycle of ten periods
     - 41,727
     - 6,419.1
     - -1.7 / -1.7

``scan_en`` and ``test_mode`` change only around a shift, which runs at 10 ns, so the flow's SDC
(``SDC_MODE=flow``) now gives their paths ten periods. Sign-off does not read that exception:
``shift`` times the same paths at 10 ns and ``func`` holds both pins by case analysis. At the top
the same change took placement from -154.6 to -24.7 ps, where the worst paths are port paths
(``beam_id``, ``det_data``).

Shift simulation
----------------

``scripts/scan_shift/run_shift.py`` writes a netlist from the database, builds it with Verilator
with ``scan_en`` and ``test_mode`` held at 1, pushes random bits through every chain and checks each
chain's length and parity against the chain file. Both levels passed on the placed databases
(partition 8 chains in 32 s, top 68 chains with the partition netlists in 147 s).

It was seen failing on a netlist with two ``SI`` connections swapped (``SCAN SHIFT FAIL: 2 of 8
chains``) and on a chain file whose chain 3 was one flop short ("it shifts as 1167 flops,
inverting"). ``scripts/check_floorplan.tcl`` failed on the same chain file (``FAIL chain 3 has 1167
flops ... chain file 1166``) and on one with a chain line removed (``FAIL 7 chains ..., planned 8``).

Not run at this point: hold after the clock tree on the scan hops, and the top through
``scripts/check_floorplan.tcl``, whose bank and utilization checks suit only the partition.

On the routed partition of commit a604d22 (9,336 flops after the synthesis change, 8 chains of
1,167), ``run_shift.py --netlist build/bsi_partition/6_final.odb`` passed all eight chains
(``SCAN SHIFT PASS: 8 chains``, each ``1167 flops, inverting``). On the signed-off top, the build of commit
988a09e, ``run_shift.py --netlist build/bsi_top/6_final.odb`` with the routed partition's database
and chains passed all 68 chains (``SCAN SHIFT PASS: 68 chains``) in 3 minutes 43 seconds.

On the new partition built for the 16-entry pass queue (flow of commit 30b0a94, 9,467 flops in
chains of 1,184, 1,184, 1,184 and five of 1,183), ``run_shift.py --netlist
build/bsi_partition/6_final.odb --chains build/bsi_partition/scan_chains.txt`` passed all eight
chains::

   ok   chain 0: 1184 flops, not inverting
   ok   chain 3: 1183 flops, inverting
   SCAN SHIFT PASS: 8 chains

The top of the same build was stitched at placement with chains 64 to 66 of 1,646 flops and chain 67
of 1,645 (6,583 top flops). On its final database (after the stage of threshold swaps, flow of
commit e195bb5), ``make scan-shift`` passed both levels, the top with the partition's final
netlist under all eight instances::

   ok   chain 64: 1646 flops, not inverting
   ok   chain 65: 1646 flops, not inverting
   ok   chain 66: 1646 flops, not inverting
   ok   chain 67: 1645 flops, inverting
   SCAN SHIFT PASS: 68 chains

The same top after the stages of clock balance and input paths (flow of commit 642c415, threshold
swaps only, no wire or chain changed) passed ``make scan-shift`` again on its final database, with
the same lines for chains 64 to 67 and ``SCAN SHIFT PASS: 68 chains``; the partition passed its 8
chains in the same run.

The top of the signed-off build of commit 78016c3's flow (4 chains of 1,645 to 1,646) was shifted
earlier with 68 chains passing on that build's databases. That run is recorded only in the message
of commit 4a7143b, and its log is not kept.
