Own checks of the targets outside sign-off
==========================================

``signoff`` does not measure every target of the specification. The SLVT share, the partition's
utilization and outline, the top's clock balance against the partitions, the IR drop of both levels
added up and the flat timing of the whole hierarchy each have a short script of their own. Every
script exits non-zero on a miss, and also when it cannot read its input, finds no figure to judge
or meets a line it does not understand. ``scripts/checks.mk`` runs them, with the inputs as make
variables, and ``make own-checks`` runs all five.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input (make variable)
     - Limit
   * - ``check-slvt``
     - ``scripts/check_slvt.tcl``
     - databases of both levels (``SLVT_DATABASES``)
     - SLVT at most 28% of the cells at each level
   * - ``check-utilization``
     - ``scripts/check_utilization.tcl``
     - partition database (``UTILIZATION_DATABASE``)
     - at least 56%, outline 2:1 within 1%
   * - ``check-clocks``
     - ``scripts/check_clocks.tcl``
     - tree databases of both levels (``CLOCKS_PARTITION_DATABASE``, ``CLOCKS_TOP_DATABASE``) and
       the partition's timing views (``CLOCKS_PARTITION_VIEW``)
     - a tree at each level; at the top, partitions and the spine registers at their ports within
       25 ps, SS and FF
   * - ``check-ir``
     - ``scripts/check_ir.py``
     - sign-off folders (``IR_PARTITION``, ``IR_TOP``)
     - partition plus top at most 2.4% at the workload's power
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - final netlists and SPEF of both levels (``FLAT_*``)
     - no negative setup or hold slack, and no pin inside a partition over its slew or load limit
       on a net that crosses the partition's boundary, SS and FF

The defaults point at the flow's final databases and at the folders that ``signoff run`` writes
(``build/signoff/NAME/layout/final.v`` and ``parasitics/CORNER.spef``). The clock and flat timing
scripts run one corner a session, as sign-off does.

What is counted
---------------

The SLVT share counts every standard cell that holds logic, so well taps, end caps, fillers and
decaps are left out, and so are macros. A cell whose name carries no known threshold suffix fails
the check. Each level is judged on its own. The whole block's share is a weighted mean of the two
levels, so it cannot exceed 28% when both of them are within it.

Utilization is the area of the standard cells and well taps plus the banks over the core area, as
sign-off's ``utilisation_pct`` counts it. Fillers and decaps count as free space. The outline is
sized at 56% from the synthesized cells with flops at scan size, and scan, buffering and the tree
only add area, so a final database under 56% means that the outline is larger than it needs to be.
The check therefore fails below 56% and reports the figure above it. The outline snaps to whole
sites and rows, which is why 2:1 is held to within 1%.

A clock sink's latency is taken midway between its early and late arrival of the rising edge, so
the 5% derates do not widen the spread. Skew in these reports is the largest latency minus the
smallest at that level.

A tree is taken as built when every sink (register, bank or partition clock pin) traces back to
the clock port's net through at least one buffer, inverter or clock gate, and no sink hangs on that
net itself. The trace walks the database from each sink's net to its driver and on through the
driver's clock input, so it holds for any arrangement of the tree: the old root net with a buffer
for each partition, or a buffered trunk from the port to the partition pins. A sink whose trace
stops at another kind of cell fails the check with that cell's name. The test says only that a
tree exists, not how good it is.

At the top a partition counts at its ``clk`` pin's arrival plus its mean insertion. The mean
insertion is the midpoint of ``min_clock_tree_path`` and ``max_clock_tree_path`` in the
partition's timing view of the same corner, which is what the top's tree aims at. The check judges
three figures against the timing chapter's 25 ps: the spread of the eight partition pins, the
worst offset of a spine register from the partition that it faces, and the spread of all
partitions and spine registers together. The spine registers at partition ports are the
startpoints that feed a partition input and the endpoints that a partition output feeds. The
partition's own tree has no such limit, so its figures are reported and only the tree test judges
it. With a SPEF the script reads sign-off's names and divider, as sign-off's own timing does, and
fails on a loaded driver without parasitics. Without a SPEF it estimates wires from placement with
the tree stage's M5 clock wire.

The IR sum adds the worst ``ir_drop_pct`` of the partition's sign-off runs to the top's, after
checking that both were solved at the same supply. A static drop scales with power, so 2.4% at
the workload's power is the same bound as 3% at 1.25 times. Every figure it writes is an
estimate, because the bank power rests on the macro power figure.

Flat timing links the top's netlist with the partition's netlist under all eight instances, reads
the top's SPEF and each partition's SPEF with ``read_spef -path``, and applies
``flow/sdc/bsi_top.sdc`` with ``SDC_MODE=func`` and propagated clocks. It sets the bank's 10%
derate again, since that comes from the partition's SDC. Every leaf cell must have a Liberty view,
and every driver with a load must carry parasitics. Besides the overall worst and total negative
slack it reports the worst paths through the partition pins, split into the spine links and the
halo links, and the worst hold on paths that start and end in one partition. It also lists every
pin inside a partition that is over its Liberty slew or load limit on a net that crosses the
partition's boundary, and fails on any. Neither level's sign-off judges those pins: the top's
timing ends at a view pin that carries no slew limit and whose setup and hold values do not depend
on slew, and the partition's timing ends at its own port budget. The top's pins on the same nets
are left to the top's sign-off.

Build with every port register kept (trial I, commits ea2ca19 and 5524f18; not signed off)
-----------------------------------------------------------------------------------------

The fix at the cause named below (trial of the kept reset registers) was built: ``(* keep *)`` on
every register of ``bsi_spine_port`` (commit ea2ca19), so that synthesis no longer merges the
ports' equal stream and reset registers. The synthesized top has 1,024 ``in_data`` registers, 128
in each port, and 19,391 cells against 17,930 (both counted from ``synth_stats.txt``; ceiling
26,000). ``make function spine-latency four-state`` on that RTL: bench PASS (16 items), dwell 516
cycles, stream 6 and halo 4 cycles, coverage 99.66% lines and 98.46% branches, mutants 96.7% and
100% of the control ones, four-state PASS, the same figures as before. The same commit bounds the
ECO's leaf moves to drivers within 60 um, as in the trial below.

The top was built by ``make bsi_top-gds THREADS=8`` from synthesis in a clean clone, with the
partition's build copied in (its content does not change; the partition's ECO stamp was refreshed
by hand, since ``flow/eco.tcl`` changed only under top settings). Figures from each stage's own
report and from a sign-off run limited to ``--only slack,clocks,electrical``; ``make -k flat-timing
check-clocks-top`` ran on that run's netlist and SPEF (``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF`` and
``CLOCKS_TOP_SPEF`` pointed at its folder) with the partition's signed-off netlist and SPEF.
SLVT, utilization and the IR sum were not run on it, nor were drc, LVS, power, IR and the other
sign-off checks:

.. list-table::
   :header-rows: 1

   * - Stage or check
     - Trial I
     - Signed-off build
   * - Placement, setup at SS
     - -104.4 ps (25,409 cells)
     - -137.0 ps
   * - Tree, setup and hold
     - +0.1 ps, +3.7 ps
     - +0.5 ps, +0.5 ps
   * - Global route
     - setup +0.8 ps, hold -4.7 ps, no overflow
     - +0.5 ps, +4.2 ps, no overflow
   * - Detailed route
     - 0 violations
     - 0 violations
   * - ECO, on the routed extraction before it
     - setup -8.4 ps, hold -27.0 ps; clock balance 428 leaves -61.9 to +72.6 ps off, 257 delay
       cells, 139 leaves moved up a level
     - +8.9 ps, -4.3 ps; 395 leaves -47.5 to +39.3 ps, 285 delay cells, 7 moved
   * - Stage of last fixes
     - first run stopped in detailed route on DRT-1231 (no access point on the scan input of
       ``u_merger/g_buffer[0].u_buffer/front_record[34]``, a net the repair had not touched); with
       every signal net routed again (commit 5524f18), on the ECO's extraction setup -78.6 ps and
       hold -38.3 ps before its repair, 0 violations after
     - setup +19.7 ps, hold +8.0 ps
   * - Final stage (fill), the flow's own extraction
     - setup -34.6 ps, hold -12.7 ps
     - setup +20.5 ps, hold +8.0 ps
   * - Sign-off, ``slack``, ``clocks``, ``electrical`` only
     - all three fail: setup -34.6 ps at SS on 11 merger endpoints
       (``u_merger/priority_q[5]`` to ``u_merger/merge_q[45]``), hold -12.7 ps at FF on 3; slew
       386.6 ps on 21 pins behind ``u_merger/u_merge_gate`` (limit 320 ps); port skew 107.6 ps at
       ``u_merger/skid_q[44]`` (limit 47.1 ps); clock slew 78.9 ps at TT on 4 pins of the test
       register (limit 60 ps)
     - pass (``runs/top_signoff.rst``)
   * - ``flat-timing`` at SS
     - setup -34.6 ps (the merger paths above); across the spine's partition ports +132.9 ps,
       across the halo links +210.3 ps; hold +10.0 ps, inside the partitions +13.5 ps
     - setup -19.2 ps on partition inputs; hold +13.7 ps
   * - ``flat-timing`` at FF
     - setup +189.0 ps; hold -12.7 ps (the merger path above); spine ports +12.4 ps, inside
       the partitions +4.6 ps; no boundary pin over its limits at either corner
     - setup +175.6 ps, hold +3.5 ps
   * - ``check-clocks-top`` at SS
     - partition pins 234.4 to 255.2 ps (20.7 ps spread, within 25 ps); 1,848 spine registers
       -30.8 to +32.3 ps from their partition; spread of all 63.1 ps
     - pins 23.4 ps; registers -24.6 to +58.0 ps; spread of all 90.4 ps
   * - ``check-clocks-top`` at FF
     - pins 17.9 ps spread; registers -23.1 to +15.4 ps (within 25 ps); spread of all 40.2 ps
     - pins 20.7 ps; spread of all 85.9 ps

What it showed:

- The kept registers remove the cause of the flat-timing misses. Each port's registers sit beside
  its own partition, and the paths into and out of the partitions have +132.9 ps at SS in flat
  timing, where the signed-off build read -19.2 ps. The spine registers' spread around their
  partitions also narrowed (63.1 ps of all at SS against 90.4 ps).
- Every remaining miss of timing, slew and port skew lies behind the merger's clock gates, and the
  cause is in the ECO. Its clock balance moved 139 late leaves up a level, and most of them onto
  the output of a clock gate: 33 ``ICGx1`` gates, which each drove one buffer after the tree
  stage, then drove up to nine buffers over up to 28 um (189 ps of slew and 181 ps of delay at FF
  behind ``u_merger/u_merge_gate`` in the hold report of the stage of last fixes). The gain that the move reads is the parent buffer's delay
  with its present load, and an x1 gate with nine loads is far slower. Commit 6360b8a lets a leaf
  move only onto a net that a buffer drives; with it, the ECO on the same routed database moved
  no leaf.
- The clock slew at TT is on a test-clock net that the placement's repair gave 14 register clock
  pins and 8 buffer inputs over 63 um. The ECO splits a test-clock net only when it has more than
  20 register clock pins, and counts no buffer inputs, so this net kept one driver. Commit
  7167662 counts every load of the net against the bound.
- The ECO of commit 7167662 ran on trial I's routed database: the test-clock net above (18
  register clock pins by its count) split in two, the clock balance line as in trial I but with
  no leaf moved, 0 routing violations, and its own report, read before extraction, setup +16.6 ps
  and hold +10.0 ps. Trial I's ECO report read +17.9 and +10.0 ps and its extracted result was far
  worse, so these figures judge nothing yet. The stage of last fixes, fill, views and sign-off of
  that build have not run.
- The first run of the stage of last fixes stopped on a pin without an access point, which the
  ECO stage had met before; the stage now routes every signal net again as the ECO stage does.

Build of commit 7167662 and the clock trim (not signed off)
---------------------------------------------------------

The ECO database of commit 7167662 (trial I's routed database) went on through ``make
bsi_top-gds THREADS=8``: the stage of last fixes read setup +16.7 ps and hold +8.0 ps before
extraction with 0 routing violations, and the final stage read setup -3.9 ps and hold +0.3 ps on
the flow's extraction. A sign-off run limited to ``--only slack,clocks,electrical`` passed clocks
and electrical and failed slack by the same -3.9 ps at SS, on one clock-gating check:
``u_merger/g_buffer[3].u_buffer/front_record[47]`` to the enable of a gate of ``g_buffer[1]``.
``make check-clocks-top`` on that run's SPEF:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition pins
     - Worst spine register from its partition
     - Spread of all
   * - SS
     - 245.3 to 268.3 ps (23.1 ps)
     - +34.4 ps (``g_port[3].u_port.det_data_q[8]``)
     - 64.1 ps (fail, limit 25 ps)
   * - FF
     - 165.5 to 185.4 ps (20.0 ps)
     - -21.8 ps
     - 41.9 ps (fail)

The pins' spread comes from the trunk's routed branch nets, which read 11.8 to 34.5 ps of wire
delay for equal lengths, and the registers' offsets from the ECO's whole-cell steps (23 ps). The
stage ``flow/clock_trim.tcl`` (commit 02e6103) trims both on the extraction of the finished route.
Its first build, from the same database of last fixes (4 threads for the trim), gave
in its own log: partition pins 248.6 to 271.6 ps before and 269.4 to 270.9 ps after (3 columns
trimmed), 227 free leaves -26.8 to +16.5 ps before and -10.0 to +14.0 ps after (164 trimmed, 40
delay cells), hold repair 46 cells, 479 nets routed again with 0 violations, final stage setup
-1.4 ps and hold +1.6 ps. Its full sign-off run (``--record``, not committed) passed 25 checks and
failed five:

- ``routing``, ``lvs`` and ``parasitics``: 11 of the trim's new nets were left open. The router's
  incremental mode had been started after the trim, so it saw only the nets that the later hold
  repair changed. Commit 02e6103 starts it before the trim. The rebuild with that fix had routed
  with 0 violations when the session ended, and its fill, views and sign-off did not run.
- ``slack``: setup -1.4 ps at SS on the same class of path as above,
  ``u_merger/g_buffer[0].u_buffer/front_record[47]`` to a gate enable of ``g_buffer[5]``. The
  launch register sits behind its own gate on column 1 (clock 589 ps) and the capturing gate at the
  top of its group on column 2 (379 ps), and the gate's setup is 78 ps. The trim's repair read
  +15.6 ps before routing.
- ``levels``: the partition's signed-off report predates commit ea2ca19, which changed
  ``rtl/bsi_spine_port.sv``, a file that the partition's sign-off also reads. The partition's
  sign-off has to be run again on the current commit.

The own clock check refused that run's SPEF because of the 11 open nets, so the trim's effect on
the clock balance is so far measured only by the stage's own log, without the SDC's derates.

Clean rebuild of the signed-off build (fd3c4a3)
-----------------------------------------------

``make -j2 signoff THREADS=8`` rebuilt both levels from a clean clone of commit fd3c4a3 on a new
machine, and both final databases came out byte-identical to the signed-off ones
(``runs/top_signoff.rst``). ``make -k check-slvt check-utilization check-clocks flat-timing`` then ran
on that build with the defaults, on the netlists and SPEF of its own sign-off runs, and gave the
figures of the next section to the tenth of a ps: SLVT 0.13% and 0.86%, utilization 60.39%; clock
balance partition pins 249.1 to 272.5 ps (SS) and 171.3 to 192.0 ps (FF), registers up to +58.0 and
+59.2 ps from their partition, spread of all 90.4 and 85.9 ps (fail); flat timing setup -19.2 ps and
hold +13.7 ps at SS (fail), setup +175.6 ps and hold +3.5 ps at FF, no boundary pin over its limits.
``check-ir``, run once the top's sign-off run had written its report: partition 0.526%, top 1.064%,
sum 1.590% (1.988% at 1.25 times peak), pass, estimates. The figures rest on the bank power figure.

Trial of the kept reset registers through sign-off (not committed)
------------------------------------------------------------------

A second build, from a clean clone of the same commit with three changes on a branch of its own,
went from synthesis through sign-off beside the rebuild above (``make -j2 signoff``, 8 threads,
the partition's build copied in, since its content does not change):

- ``(* keep *)`` on ``reset_q`` and ``rst_n_q`` in ``bsi_spine_port``, so that each port keeps its
  own reset registers. The bench, mutants and coverage were run again on it (``make function
  spine-latency four-state``): BENCH PASS on 16 items, dwell 516 cycles, stream 6 and halo 4
  cycles, coverage 99.66% lines and 98.46% branches, mutants 96.7% and 100% of the control ones,
  four-state PASS, the same figures as before the change.
- In the stage of last fixes, a ``BUFx4`` one um outside the pin of each partition input whose slew
  at SS exceeds 100 ps, so that the pin sees the edge that the partition's views assume.
- In the ECO's clock balance, a late leaf moves up a level only onto a net whose driver lies within
  60 um of the leaf's driver.

Figures of that build, each from its own stage report or run:

.. list-table::
   :header-rows: 1

   * - Stage or check
     - Trial
     - Rebuild of release 1.0
   * - Placement, setup at SS
     - -78.8 ps
     - -137.0 ps
   * - Global route, setup at SS
     - -128.1 ps (``g_port[2].u_port.in_data[83]`` into partition 4)
     - +0.5 ps
   * - ECO clock balance (its own log line)
     - 396 leaves -38.8 to +21.1 ps off, 226 delay cells, 9 leaves moved
     - 395 leaves -47.5 to +39.3 ps off, 285 delay cells, 7 leaves moved
   * - Stage of last fixes
     - 703 partition inputs over 100 ps (worst 320.0 ps) buffered; its report, on the extraction
       made before the buffers, setup +15.6 ps and hold +8.0 ps
     - setup +19.7 ps, hold +8.0 ps
   * - Final stage (fill), the flow's own extraction
     - setup -17.4 ps, hold +7.4 ps
     - setup +20.5 ps, hold +8.0 ps
   * - Sign-off (stopped after the timing checks)
     - setup -17.4 ps at SS on 6 endpoints (``g_port[2].u_port.in_data[82]`` to
       ``u_partition_4/in_data[82]``); slew 323.7 ps at ``post_in_42312808/A`` (limit 320 ps)
     - setup and slew pass (below)
   * - ``flat-timing`` at SS
     - -35.8 ps (TNS -323.0 ps), hold +13.4 ps
     - -19.2 ps, hold +13.7 ps
   * - ``check-clocks-top`` at SS
     - partition pins 228.1 to 260.3 ps (32.2 ps spread); registers -42.7 to +35.9 ps from their
       partition; spread of all 71.4 ps
     - pins 23.4 ps spread; registers -24.6 to +58.0 ps; spread of all 90.4 ps
   * - ``check-clocks-top`` at FF
     - pins 30.4 ps spread; registers -28.3 to +35.9 ps; spread of all 51.9 ps
     - pins 20.7 ps spread; spread of all 85.9 ps

Its first sign-off run failed ``rebuilt`` at once, since the committed hand-off views are the
release's; the views were written again on the trial's branch (``make handoff-views``) and a second
run was stopped once its timing checks had failed, so that the rebuild's run had the cores. The
flow's final report had already shown the miss: the stage of last fixes times on the extraction it
made before adding its buffers, so it read their nets without wire, the weakness that the stage
was written to cover for the ECO's own new nets. The kept reset registers did what they were for: each port's ``rst_n_q`` sits beside its
partition's pin, and no ``rst_n`` path is among the worst. The buffers did not: at 100 ps the bound
took 703 pins, nearly all of them stream data, and on the worst path the buffer took 98.5 ps with the
slow edge (97 ps) of a chain of three ``BUFx2`` repeaters at its input, more than the partition's
setup gained. The bounded leaf moves narrowed the registers' spread (71.4 ps against 90.4 ps), but
the trunk's pins spread wider on this placement (32.2 ps).

The worst paths of both builds share one cause, which this trial brought out. ``bsi_spine_port``
registers the stream for its partition (``in_data_q <= stream_data``), and ``bsi_spine_stream``
gives the eight ports the stream from three taps of its pipe (``port_data[p] = data_q[TAP[p]-1]``,
or the beat itself at tap 0), so that ports on one tap register the same value, which is also the
value of the pipe's next stage. Synthesis merged the equal registers across ports: the
synthesized top holds 128 ``in_data`` registers in ``g_port[0]``, 128 in ``g_port[1]``, 64 in
``g_port[2]`` and none in ports 3 to 7, where the RTL has 128 in each, and ``in_ctrl`` likewise.
One register then drives the stream pins of up to four partitions, across hundreds of um: the
``in_data[83]`` net at global route (1,836 ps of slew before repair), the repeater chains on the worst
path here, and the slow edges into the partitions' input hold cells that flat timing reads. The
fix at the cause is to keep every port register (``(* keep *)`` on the whole of ``bsi_spine_port``'s
register set), as the reset registers were kept here: about 700 more flops at the top (synthesized
17,922 cells, ceiling 26,000), each port's stream registers beside its own partition, and no
buffers at the pins. It needs the top rebuilt from synthesis and signed off again, which has not been
done yet.

Signed-off build (988a09e)
--------------------------

Run on the top that the flow of commit 988a09e built (the build that ``signoff run`` passes,
``runs/top_signoff.rst``), with the netlist and SPEF of that sign-off run and those of the
signed-off partition. ``make check-slvt check-utilization check-ir flat-timing`` ran with their
defaults, and ``make check-clocks-top`` with ``CLOCKS_TOP_DATABASE=build/bsi_top/6_final.odb`` and
``CLOCKS_TOP_SPEF=build/signoff/bsi_top/parasitics/%.spef``, which are now the defaults of both
levels' clock checks (they pointed at the tree stage's databases with estimated wires), so that
``make own-checks`` measures the final build.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Result
   * - ``flat-timing``, setup
     - -19.2 ps (TNS -65.1 ps; spine -19.2, halo +195.9)
     - +175.6 ps (spine +370.4, halo +558.3)
     - fail at SS
   * - ``flat-timing``, hold
     - +13.7 ps (spine +44.1, halo +137.5, inside +13.7)
     - +3.5 ps (spine +3.5, halo +59.5, inside +4.6)
     - pass
   * - ``flat-timing``, partition pins over their slew or load limit
     - none
     - none
     - pass
   * - ``check-clocks-top``, partition pins
     - 249.1 to 272.5 ps (23.4 ps spread)
     - 171.3 to 192.0 ps (20.7 ps)
     - within 25 ps
   * - ``check-clocks-top``, spine registers against their partition
     - -24.6 to +58.0 ps; means per partition -0.6 to +6.5 ps
     - -20.7 to +59.2 ps; means -0.2 to +8.4 ps
     - fail
   * - ``check-clocks-top``, partitions and spine registers together
     - 90.4 ps
     - 85.9 ps
     - fail
   * - ``check-ir``
     - partition 0.526%, top 1.064%, sum 1.590% (1.988% at 1.25 times), estimates
     -
     - pass
   * - ``check-clocks-partition``
     - tree of 1,171 nets, sinks 8 to 13 cells from the port; registers 257.5 to 333.3 ps (mean
       290.8), banks 281.9 to 321.0 ps
     - registers 148.2 to 196.1 ps (mean 170.4), banks 157.4 to 181.4 ps
     - pass (no limit inside the partition)
   * - ``check-slvt``
     - 0.13% partition, 0.86% top (214 of 24,923 cells)
     -
     - pass
   * - ``check-utilization``
     - 60.39%, aspect 1.9917
     -
     - pass

Flat setup at SS misses on three endpoints, all partition inputs that the views time with room:
``g_port[4].u_port.in_valid`` into partition 4's input FIFO (-19.2 ps flat, +56.3 ps at the top
with the views), and the reset pipe ``g_port[0].u_port.rst_n`` into partitions 7 and 0 (-18.4 and
-12.9 ps flat, +26.4 and +29.9 ps with the views). The top's wire reaches these pins with slow
edges (189 ps at ``u_partition_4/in_valid``, 97 and 93 ps at the two ``rst_n`` pins), and the
partitions' input hold cells (``HB4xp67``) are slower under them than the views allow: the
partition's views give each input one setup figure, worked out with a ``BUFx4`` beside the pin (the
partition's port budget), whatever edge then arrives. The difference is about 75 ps at 189 ps of
slew and 45 ps at 97 ps. Of the 2,232 partition input pins, 283 see more than 150 ps at SS, but
only 77 of those slower than 60 ps have less than 150 ps of slack at the top.

The two reset paths are long because they start from one register. ``bsi_spine_port`` registers the
partition's reset (``rst_n_q <= partition_run``) in each of the eight ports, and the eight registers
have the same input, so synthesis merged them into ``g_port[0].u_port.rst_n``, which the placer put
at (561.3, 121.5) um, about 440 um east of the ``rst_n`` pins of partitions 0 and 7 (x = 120.2 and
111.7 um); six repeaters take 500 ps to get there. The spine pipes already keep their registers
(``(* keep *)`` in ``bsi_spine_pipe``); the ports' reset registers do not, and keeping them is an
RTL change that needs the top rebuilt from synthesis, which this session did not do.

One attempt was built through GDS and not signed off (in a build folder of its own; the flow change
was not committed): the stage of last fixes put a ``BUFx4`` beside each of the 80 partition inputs slower
than 60 ps with less than 150 ps of slack, so that the pins see the edge that the views assume. The
flow's final report read setup -3.9 ps at SS (it was +20.5 ps without the buffers): the buffer on
partition 7's ``rst_n`` cost 30 ps on a path that the views put at +26.4 ps, and the stage's repair,
which runs before routing, had read +20.5 ps. Since the buffers trade about as much delay as the
slow edge costs on the reset paths, the stage was left as it was.

A trial of the fix at the cause went as far as global routing in a scratch checkout: ``(* keep *)``
on ``reset_q`` and ``rst_n_q`` in ``bsi_spine_port``, with every script as committed. Synthesis then
kept eight registers of each, and the placer put each port's ``rst_n_q`` beside its partition's pin
(``g_port[0]`` at x = 113.9 um against the pin at 120.2 um, ``g_port[7]`` at 106.0 against 111.7).
At global route the trial read setup -128.1 ps at SS on one stream net
(``g_port[2].u_port.in_data[83]`` into partitions 3 and 4) and +0.06 ps or more everywhere else,
hold +5.0 ps and no overflow, where the trunk build read -0.1 ps and +5.0 ps at the same stage. Its
detailed routing then ended with 0 violations in 41 minutes. It was not carried on to the ECO
stage and sign-off, which take longer than the session had left, and the RTL change is not
committed.

The clock means are within 7 ps of their partitions now (they were 14 to 22 ps early on the trunk
build), and the ECO's balance brought most leaves within its 10 ps tolerance. What fails are the
seven leaves of one net, ``clknet_2_3__leaf_clknet_clktrunk_spine_0``, whose registers face
partitions 0, 1, 6 and 7 and lie 34 to 58 ps late (leaves 42 to 47 and the split leaf
``clkbuf_eco_leaf_7``). On the routed database these leaves hung on ``wire9300``, a repeater that
global routing's repair had put on the tree; the ECO found them late and moved them a level up, onto
the net of ``clkbuf_2_3__f_clknet_clktrunk_spine_0`` at (79, 108) um, while they sit at x = 185 to
225 um. It judged the move on the delay of the buffer it skipped, with the new wire unrouted; routed,
that net spans about 150 um with 11 loads, and the leaves' own stage reads 113 to 121 ps against
about 35 ps elsewhere. Three registers of ``clkbuf_leaf_36`` (spine 1) are +28.4 ps.

The spread of partitions and spine registers together cannot meet 25 ps while the partition pins
alone spread 23.4 ps: every register would have to fall within a band of 1.6 ps around the
partitions' window. Meeting it needs the partition pins within a few ps of each other, and delay
steps finer than the 23 ps of a ``BUFx4`` in the leaf balance.

Runs so far
-----------


No final database or sign-off report exists yet, so each script has run on what there was. The
partition databases below came from the flow at the sources of commit e59d4c4, placed at 15:52
and with its tree at 15:55, before scan insertion, and were copied to ``build/checks`` before
reading. There is no top database from the flow yet. To exercise the top's part of the clock
check and the reading of SPEF, the top was built through placement in a scratch copy of the flow
with its constraint check turned off, and given a tree by a plain ``clock_tree_synthesis``. The
SPEF files estimated from placement (``estimate_parasitics -spef_file``) were written for the
partition's placed database and the scratch top, with netlists that leave out the physical cells.
Figures from scratch inputs only show that a script reads and judges them, and say nothing about
the design.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Figure
     - Result
   * - SLVT
     - partition ``5_cts.odb``
     - 59 of 41,366 cells (0.14%)
     - pass
   * - SLVT
     - partition ``4_place.odb``
     - 22 of 37,862 cells (0.06%)
     - pass
   * - SLVT
     - scratch top, placed
     - 678 of 19,325 cells (3.51%)
     - pass
   * - Utilization
     - partition ``5_cts.odb``
     - 54.93%, die 211.896 x 106.392 um (1.9917)
     - fail
   * - Utilization
     - partition ``4_place.odb``
     - 52.94%
     - fail
   * - Clocks, SS
     - partition ``5_cts.odb``, estimated wires
     - registers 289.7 to 375.7 ps (mean 327.4, skew 86.0), banks 307.9 to 318.2 ps
     - pass
   * - Clocks, FF
     - partition ``5_cts.odb``, estimated wires
     - registers 164.5 to 234.9 ps (mean 190.3, skew 70.4), banks 149.4 to 156.0 ps
     - pass
   * - Flat timing, SS
     - synthesized netlists, no SPEF, ideal clocks
     - setup 155.5 ps, hold 11.1 ps, halo hold 42.5 ps
     - pass
   * - Flat timing, FF
     - synthesized netlists, no SPEF, ideal clocks
     - setup 316.1 ps, hold -4.0 ps (TNS -5,411 ps), halo hold 14.0 ps
     - fail
   * - IR sum
     - fixtures in ``tests/cases/ir``
     - 0.41% + 1.52% = 1.93% (2.41% at 1.25 times)
     - pass

Both utilization figures come from databases without scan flops. Swapping the 9,339 flops for
``SDFHx1`` adds about 680 um², or 3.2 points, which would bring the tree database to about 58%.
The synthesized partition netlist is the flow's, and the top's was synthesized from the same
sources in the scratch copy, since the flow had not built it yet. The worst hold miss at FF lies
inside the top (``u_scheduler/tag_valid``, -4.0 ps), followed by the banks' address pins inside
the partitions (-1.8 ps). Neither netlist has had hold repair. Across the boundary the worst hold
slack is 14.0 ps.

The IR script has only read hand-written fixtures. A ``signoff run signoff/bsi_partition.toml
--only ir`` gave a report whose ir section holds only the error ``there is no file
build/bsi_partition/6_final.odb``, and the script failed on it with ``the ir section has no
ir_drop_pct and ir_drop_mv``. The fixtures follow the layout of ``report.json`` with the figures
that ``signoff help layout`` names for ir.

How each was seen to fail
-------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Output
   * - ``check_slvt.tcl``
     - every third logic cell of the placed partition moved to its SLVT twin by
       ``tests/cases/slvt_swap.tcl``
     - ``SLVT 12634 (33.37%, limit 28%)``, ``SLVT share of bsi_partition is over the limit``
   * - ``check_slvt.tcl``
     - a database path that does not exist
     - ``database 'build/bsi_partition/6_final.odb' does not exist``
   * - ``check_utilization.tcl``
     - the partition's placed database
     - ``utilization is under the target``
   * - ``check_utilization.tcl``
     - the scratch top's placed database
     - ``aspect 3.5082``, ``the outline is not 2:1``
   * - ``check_clocks.tcl``
     - the partition's placed database, before the tree
     - ``978 clock sinks hang on the clock port's net, such as reset_q$_DFF_P_/CLK, so no tree is
       built`` (the old test said ``the clock port drives 1077 loads``)
   * - ``check_clocks.tcl``
     - a copy of the top's final database in which ``tests/cases/clock_rewire.tcl`` moved
       ``u_partition_0/clk`` and the 20 registers of one leaf buffer onto the clock port's net
     - ``21 clock sinks hang on the clock port's net, such as
       g_port[0].u_port.in_data[12]$_DFF_P_/CLK, so no tree is built``
   * - ``check_clocks.tcl``
     - the top's final database with the bank's Liberty file given as the partition's view
     - ``no min clock tree path in .../fakeram_256x64.lib``
   * - ``check_clocks.tcl``
     - the top's final database with the partition's SPEF
     - ``24413 loaded drivers have no or partial parasitics, such as beam_ready``
   * - ``check_clocks.tcl``
     - the scratch top with its plain tree
     - ``spread 5632.1 ps (limit 25 ps)`` at SS, 2724.7 ps at FF
   * - ``check_ir.py``
     - ``top_over_limit.json``, ``top_other_supply.json``, ``top_without_ir.json``,
       ``top_ir_not_run.json``
     - ``2.510 % is over 2.4 %``, ``solved at different supplies (0.630 to 0.700 V)``, ``has no
       ir section``, ``the ir section has no ir_drop_pct and ir_drop_mv``
   * - ``flat_timing.tcl``
     - placed netlists written with their tap cells
     - ``28698 leaf cells have no Liberty view, such as TAPCELL_ASAP7_75t_L``
   * - ``flat_timing.tcl``
     - the top's netlist given as the partition's
     - ``u_partition_0 is not linked to the partition netlist``
   * - ``flat_timing.tcl``
     - scratch placed netlists with estimated SPEF and propagated clocks, no tree
     - ``setup wns is -58895.2 ps``
   * - ``flat_timing.tcl``
     - the final netlists of the partition and of the top's first full sign-off run, with their
       sign-off SPEF
     - ``206 partition pins on nets across the boundary are over their slew limit`` at SS, 169 at
       FF

With the estimated SPEF, all eight ``read_spef -path`` reads annotated every loaded driver. The 116
drivers left without parasitics all drive nets with no load (unstitched top scan inputs and unused
merger bits). Sign-off asks parasitics only of loaded nets, and so does the script.

Not yet run
-----------

The top's clock check has been seen failing on every top database so far and not yet passing. On
a top with the buffered trunk from the clock port (commit 96856d1) it has run only at the tree
stage, with wires estimated from placement, and not yet with extracted parasitics. Flat timing
has not yet passed at either corner, because the only top with a final netlist has the design
faults below. The top's rebuild that was under way during these runs stopped in its ECO stage
without a final database, so no newer top has been timed flat.

Final databases
---------------

Run on the signed-off partition (``runs/partition_signoff.rst``) and on the top of its first full
sign-off run on the build of commit 89fb798 (``runs/top_signoff.rst``), with the SPEF that those
sign-off runs wrote and their final netlists. The figures below come from the scripts as they now
stand. The partition's database is its ``6_final.odb`` with ``parasitics/CORNER.spef`` of its
sign-off run, and the top's is the ``6_final.odb``, netlist and SPEF of that first full run.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Figure
     - Result
   * - SLVT
     - partition and top ``6_final.odb``
     - partition 58 of 44,446 cells (0.13%); top 626 of 23,260 (2.69%)
     - pass
   * - Utilization
     - partition ``6_final.odb``
     - 60.39%, die 211.896 x 106.392 um (aspect 1.9917)
     - pass
   * - Clocks, partition, SS
     - partition ``6_final.odb``, sign-off SPEF
     - tree of 1,171 nets, sinks 8 to 13 cells from the port; registers 257.5 to 333.3 ps (mean
       290.8, skew 75.7), banks 281.9 to 321.0 ps
     - pass (no limit inside the partition)
   * - Clocks, partition, FF
     - same
     - registers 148.2 to 196.1 ps (mean 170.4, skew 47.9), banks 157.4 to 181.4 ps
     - pass (no limit inside the partition)
   * - Clocks, top, SS
     - top ``6_final.odb``, sign-off SPEF, partition view
     - tree of 671 nets, sinks 10 to 25 cells from the port, none on the port's net; partition pins
       413.5 to 460.9 ps (spread 47.4); mean insertion 271.6 ps; worst spine register
       ``detection_port_data[211]`` -110.5 ps from ``u_partition_4``; all 1,190 spine registers and
       the partitions spread 116.3 ps
     - fail (limit 25 ps)
   * - Clocks, top, FF
     - same
     - partition pins 262.4 to 323.0 ps (spread 60.6); mean insertion 162.5 ps; worst spine
       register -92.5 ps; spread of all 96.8 ps
     - fail (limit 25 ps)
   * - Flat timing, SS
     - both final netlists, sign-off SPEF of the top and of each partition
     - setup -343.9 ps (TNS -13,259.5 ps, all on spine links), hold +3.4 ps, halo setup +158.4 ps,
       halo hold +114.6 ps, hold inside a partition +14.2 ps; 206 partition pins on boundary nets
       over the slew limit, worst 1,385.1 ps
     - fail
   * - Flat timing, FF
     - same
     - setup +35.5 ps, hold -13.8 ps (inside the scheduler, as in sign-off), spine hold +0.2 ps,
       halo hold +1.8 ps, hold inside a partition +4.6 ps; 169 partition pins on boundary nets over
       the slew limit, worst 1,321.2 ps
     - fail
   * - IR sum
     - both sign-off folders
     - the top's ir section holds no ``ir_drop_pct``, since sign-off's ir could not run (the
       workload fails on that final netlist)
     - fail

The clock check ran on the same databases before and after the change to its tree test:

.. list-table::
   :header-rows: 1

   * - Top, SS
     - Before
     - After
   * - Tree test
     - ``the clock port drives 9 loads, so no tree is built``
     - every sink reached through 10 to 25 cells, none on the port's net
   * - Partition insertion
     - 290.8 ps, the partition run's mean register latency
     - 271.6 ps, the midpoint of the view's clock tree paths
   * - Spread of partitions and spine registers
     - 135.5 ps
     - 116.3 ps, with partition pins 47.4 ps apart and the worst spine register 110.5 ps from
       its partition

The top's ``5_cts.odb`` of the rebuild that was under way during these runs, which still hangs
the partitions on the root net, was copied at its tree stage and checked at SS with estimated
wires. Its partition pins lie within 16.5 ps of each other (440.2 to 456.7 ps), but the worst
spine register is +80.2 ps from the partition that it faces (``g_port[2].u_port.in_data[103]``
against ``u_partition_5``), and all of them spread 122.6 ps, so it fails as well.

A tree-stage database built with the trunk of commit 96856d1 (``5_cts.odb``, copied when its
global routing began) was checked the same way. The port's net has one load, the trunk's root,
and every sink is 4 to 14 cells from the port. The partition pins lie within 1.5 ps of each other
at both corners, and the check fails only on the spine registers:

.. list-table::
   :header-rows: 1

   * - Trunk top, estimated wires
     - SS
     - FF
   * - Partition pins
     - 316.4 to 317.9 ps (spread 1.5)
     - 217.2 to 218.7 ps (spread 1.5)
   * - Worst spine register against its partition (pin plus mean insertion)
     - +47.2 ps (``detection_port_data[494]`` against ``u_partition_0``)
     - +43.1 ps (same register)
   * - Spread of partitions and spine registers
     - 87.5 ps
     - 78.2 ps

The miss lies in the spread of the spine registers about their partition, not in their mean. At SS
the registers that face each partition lie between about -39 and +47 ps of it, while their mean
stays within 19 ps:

.. list-table::
   :header-rows: 1

   * - Partition (SS, trunk)
     - Spine registers
     - Offset from pin plus insertion
     - Mean
   * - ``u_partition_0``
     - 204
     - -35.9 to +47.2 ps
     - -10.4 ps
   * - ``u_partition_1``
     - 204
     - -24.0 to +44.2 ps
     - +5.2 ps
   * - ``u_partition_2``
     - 204
     - -39.0 to +6.8 ps
     - -16.6 ps
   * - ``u_partition_3``
     - 312
     - -38.2 to +6.9 ps
     - -14.7 ps
   * - ``u_partition_4``
     - 312
     - -38.2 to +7.0 ps
     - -13.9 ps
   * - ``u_partition_5``
     - 204
     - -38.5 to +6.7 ps
     - -18.7 ps
   * - ``u_partition_6``
     - 204
     - -23.9 to +44.3 ps
     - +0.9 ps
   * - ``u_partition_7``
     - 204
     - -35.9 to +43.5 ps
     - -17.7 ps

A register that feeds several partitions is counted with each. The same database after global
routing and its repair (``5_1_grt.odb``) gives the same figures, all 16.9 ps earlier.

Flat timing of the first full run's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup miss at SS is the design's, not the script's. It runs from ``g_port[2].u_port.in_data[74]``
into partition 4's input FIFO, and the 956 ps step in it is 452.6 ps of wire from the top's buffer
``place7076`` (BUFx6f) to ``u_partition_4/hold4596/A``, and then 503.7 ps through that HB4xp67,
whose input slew is 1,354.7 ps::

     3   86.1   32.9   39.2  906.5 v place7076/Y (BUFx6f_ASAP7_75t_R)
              1354.7  452.6 1359.1 v u_partition_4/hold4596/A (HB4xp67_ASAP7_75t_R)
     1    0.5   94.7  503.7 1862.8 v u_partition_4/hold4596/Y (HB4xp67_ASAP7_75t_R)

The net ``net7075`` drives ``in_data[74]`` of partitions 3, 4 and 5 from (458, 109) um. Its route
runs 145 um east on M4 and then 221 um on M2 along the spine's north edge, about 440 um in all
with no repeater, and its SPEF holds 83.6 fF and three resistors of 2.6, 4.0 and 2.6 kOhm. The top
read alone from the same database and SPEF with the partition's view, as sign-off reads it, gives
the same wire: 452.8 ps and 1,355.2 ps of slew at ``u_partition_4/in_data[74]``, with slack +93.7
ps. The difference lies in the view. Its setup at ``in_data[74]`` is one number (-112.9 ps falling)
that takes no account of slew, and its pins carry no slew limit, so neither sign-off's slack nor
its slew check sees a 1.35 ns edge at a partition pin. The flow's repair reads the same view, and
it left the net without a repeater. That top reading
finds 282 partition input pins over 320 ps, while sign-off's own slew check at SS lists 19 pins,
all inside the top. Nearly all of the 282 are stream pins (``in_data``, ``in_valid`` and
``in_ctrl``) of partitions 2 to 5, and the rest are ``rst_n``, ``test_mode`` and partition 7's
``det_credit``.

Flat timing finds 206 such pins at SS inside the partitions. Of these, 204 are the inputs of the
hold cells behind the ports (197 on the stream pins of partitions 2 to 5, six on ``rst_n`` and one
on partition 7's ``det_credit``), and two are partition 4's output buffers ``output3818`` and
``output3822`` on ``bist_fail``, whose top nets load them with more than the 10 fF that the
partition's constraints assume.

The script itself reads the hierarchy correctly. The flat net joins both SPEF files: its wire load
is 84.1 fF, the top's 83.6 fF plus 0.17 fF inside each of the three partitions, and the driver's pi
model sees all of it. The 128 drivers left without parasitics drive no load. The eight Warning 1655
lines name the halo ports of partitions 0 and 7 that the top leaves open. The SPEF files of each
level are the same for every corner, since sign-off extracts once. Both corners fail on the same
nets. The fix lies in the top's flow (repeaters on the stream nets, and a slew limit at the
partition pins that repair can see), not in the script, which now reports these pins by name and
fails on them.

Flat hold at FF (-13.8 ps) is the scheduler path that sign-off also fails
(``u_scheduler/beam_valid`` to ``beam_id[2]``), and the spine and halo links hold by +0.2 and
+1.8 ps. On paths that start and end in one partition, flat hold is +4.6 ps at FF and +14.2 ps at
SS, against +4.6 and +11.5 ps between registers in the partition's own sign-off run, so the flat
reading did not cost this build the few ps of hold that the timing chapter allows for.

Weaknesses
~~~~~~~~~~

- The top's mean insertion is the midpoint of the view's clock tree paths, as the flow aims the
  top's tree. It is 19.2 ps under the partition's mean register latency at SS (271.6 against
  290.8 ps) and 7.9 ps under at FF (162.5 against 170.4 ps), so the check places every partition
  that much earlier than its registers are.
- The tree test says only that a tree exists. A single buffer that drives every sink passes it.
- Flat timing picks a pin's side of the boundary by its name (``u_partition_N/``), and reads the
  slew and load limits from the text of ``report_check_types``. A line that it cannot read fails
  the check.
- The halo ports that the top leaves open on partitions 0 and 7 keep their partition parasitics
  without the port node (Warning 1655). They have no load outside, so no path is affected.

``flat_timing.tcl`` picked the partitions by instance name (``u_partition_*``), which now also
names the top's clock buffers for them (``clkbuf_block_u_partition_0``), and it stopped with ``188
partition instances in the top, expected 8``. It now picks them by their cell.

Trunk build
-----------

Run on the top built by the flow of commit 3b8d9f9 (clock trunk, east edge registers, the ECO with
the tck clusters and the 20 ps hold margin), with sign-off's netlist and SPEF of that build and the
signed-off partition's.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - FF
     - Result
   * - ``flat-timing``, setup
     - -83.3 ps (spine -42.0, halo +204.1)
     - +177.5 ps
     - fail at SS
   * - ``flat-timing``, hold
     - +13.6 ps (spine +68.3, halo +163.0, inside +13.6)
     - +4.6 ps (spine +22.9, halo +66.1)
     - pass
   * - ``flat-timing``, partition pins over their slew limit
     - 31 (worst 446.4 ps at ``u_partition_4/hold4494/A``)
     - 8 (worst 368.8 ps)
     - fail
   * - ``check-clocks-top``, partition pins
     - 255.3 to 270.5 ps (15.1 ps spread)
     - 176.4 to 190.4 ps (13.9 ps)
     - within 25 ps
   * - ``check-clocks-top``, spine registers against their partition
     - worst -55.8 ps, spread 94.7 ps
     - spread 82.5 ps
     - fail
   * - ``check-slvt``
     - 0.13% partition, 0.75% top
     -
     - pass
   * - ``check-utilization``
     - 60.39%, aspect 1.9917
     -
     - pass

The setup miss is the stream port's (``stream_valid`` into the intake buffer's enables), which
sign-off also reads (-53.5 ps). The slew misses are partition input pins on the stream nets, whose
views carry no slew limit, so neither the ECO's slew repair nor sign-off judges them. The spine
registers sit on average 14 to 22 ps before the partition they face: the tree stage aims at the pin
plus the view's midpoint insertion (271.6 ps), while the partition's own registers average 290.8 ps
behind the pin, and the spread within each column (up to 75 ps) comes from the cluster trees and
the gate groups. Aiming at the partition's mean register latency and balancing the gate groups
against the free registers are the next steps on the tree.
