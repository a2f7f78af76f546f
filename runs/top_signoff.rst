Top sign-off
============

Build of the repaired RTL with the clock balance and input path stages of commit 642c415 (SIGNOFF PASS)
--------------------------------------------------------------------------------------------------------

The same routed database as the section below (flow of commit 30b0a94 with the stages of commit
e195bb5) went through two more stages that swap threshold variants only, so no wire changed
(``runs/runs.csv``, build-X rows of commit 642c415):

- Clock balance (``flow/clock_balance.tcl``, section "Clock balance" of
  ``flow/settings/bsi_top.tcl``), on the extraction of the threshold swaps' database. Its own
  report, at SS: partition pins 44.5 ps apart before and 35.0 ps after, the worst spine register
  -53.8 ps and then -37.2 ps from the partition that it faces, a spread of all of 77.8 ps and then
  52.6 ps (FF 58.8 and 51.7 ps), port skew 43.3 ps and then 35.9 ps; 52 cells swapped, 33 swaps
  refused by a guard (most of them on hold, some on setup into ``u_beam_edge`` and on port skew).
  ``make check-clocks-top`` read the same figures on sign-off's parasitics of the final
  database, within 0.1 ps.
- Input paths (``flow/eco_input.tcl``, section "Input paths"): the worst path from the data
  inputs went from +13.2 ps to +34.4 ps in the flow's timing with four swaps to a faster
  threshold (``u_beam_edge/hold13662``, ``u_beam_edge/place7240`` twice, ``u_intake/hold13401``).

The final stage then read setup +16.4 ps and hold +3.5 ps on the flow's extraction. Two runs came
before it and are not this build: the first version of the balance stage (trial-Y: flat timing
at SS still -7.8 ps, since it had no input path stage), and a stage that took the east column's
leaf buffer out so that the trim's delay cell drove the leaf net (trial-Z, ``flow/trials/``): the
BUFx4 then drove the two partition pins with 86 to 88 ps of slew at SS and the pins stayed at
321.6 ps, so that database was dropped.

A sign-off run limited to ``--only slack,clocks,electrical,parasitics`` on the final database
passed (setup +16.4 ps, hold +6.7 ps). ``make handoff-views THREADS=8`` then wrote ``views/``, and
``make scan-shift`` passed on all 8 chains of the partition and all 68 of the top.

Full sign-off run on that final database (``signoff run signoff/bsi_top.toml -j 12 --record``):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  structure    7 of 7 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 265 s
   PASS  gatesim      24 of 24 items passed, 453 s
   PASS  parasitics   3 of 3 items passed, 616 s
   PASS  electrical   13 of 13 items passed, 636 s
   PASS  slack        36 of 36 items passed, 643 s
   PASS  placement    4 of 4 items passed, 644 s
   PASS  corners      11 of 11 items passed, 646 s
   PASS  crossings    7 of 7 items passed, 648 s
   PASS  mutants      2 of 2 items passed, 855 s
   PASS  grid         7 of 7 items passed, 878 s
   PASS  macros       7 of 7 items passed, 922 s
   PASS  power        4 of 4 items passed, 1049 s
   PASS  exceptions   3 of 3 items passed, 1090 s
   PASS  constrained  19 of 19 items passed, 1090 s
   PASS  clocks       16 of 16 items passed, 1091 s
   PASS  sdc          21 of 21 items passed, 1093 s
   PASS  lvs          7 of 7 items passed, 1253 s
   PASS  ir           2 of 2 items passed, 1553 s
   PASS  routing      6 of 6 items passed, 1736 s
   PASS  rtl          6 of 6 items passed, 1984 s
   PASS  drc          3 of 3 items passed, 4207 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsi_top: 30 passed; not applicable: frozen, antenna, faults, record

It took 73 minutes at 12 cores, drc 70 of them (468 of the die's 2,340 windows). Figures of the run:
setup +16.4 ps at SS (``u_intake/read_pointer_q`` into ``u_intake/beat_data[12]``; from the input
ports +29.1 ps, ``beam_ready`` into ``u_beam_edge/out_data[22]``; to the output ports +58.4 ps,
``beam_id[0]``), +152.0 ps at TT and +200.8 ps at FF; hold +6.7 ps at FF (the scan hop
``row_end_down_data[27]`` into ``row_end_down_data[23]``), +9.6 ps at TT and +13.8 ps at SS; shift
setup +644.9 ps at SS and hold +6.7 ps at FF; port skew of ``clk`` 35.9 ps at SS (36.5 TT, 37.3 FF,
limit 47.1 ps, ``u_beam_edge/out_valid``); clock slew 50.0 ps at TT (limit 60 ps); ``clk`` mean
arrival 536.8, 412.8 and 343.3 ps at SS, TT and FF; power 91.80 mW, of which 77.83 mW in the
partitions and 4.62 mW in the top's clock network, and IR drop 0.879% on VSS and 0.825% on VDD
(estimates: they rest on the bank power figure and the typical-only bank model). ``--record``
wrote the top's rows of ``runs/signoff.csv``. The partition's sign-off run with ``--record`` on its
unchanged databases (``signoff run signoff/bsi_partition.toml -j 5 --record``, 43 minutes) gave
SIGNOFF PASS with 28 checks and left its rows of ``runs/signoff.csv`` unchanged.

Build of the repaired RTL, flow of commit 30b0a94 with the stages of commit e195bb5 (SIGNOFF PASS)
--------------------------------------------------------------------------------------------------

The repaired RTL (pass queue of 16, commit 37b8550; intake's BIST start, commit 84347d2) was built
from synthesis by the flow of commit 30b0a94 (``runs/runs.csv``, build-X rows): placement, clock
tree, routing, the ECO stage, the stage of last fixes, the clock trim and the closure stage. The
partition of the same build is signed off (``runs/partition_signoff.rst``).

The closure stage read hold -18.8 ps at FF on the trim's extraction (90 endpoints), put in 54 hold
cells, and left -0.3 ps on ``beam_ready`` into ``u_beam_edge/skid_valid_q``, where its repair
reported that it could not meet the margin. It routed 108 nets again with 0 violations in 45
minutes. The final stage then read setup +16.4 ps and hold -1.4 ps at FF on the flow's extraction,
on two input-port paths (``det_ready`` into ``u_det_edge/out_data[44]`` and ``beam_ready`` into
``u_beam_edge/skid_valid_q``).

First sign-off run on that final database (``signoff run signoff/bsi_top.toml -j 12 --record``,
stopped during drc once the other checks had reported):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  structure    7 of 7 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  placement    4 of 4 items passed, 164 s
   PASS  crossings    7 of 7 items passed, 287 s
   PASS  gatesim      24 of 24 items passed, 494 s
   FAIL  electrical   11 of 13 items passed, 671 s
     fail slew/func/SS: 1 pins over; worst place8369/A 0.3538 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 671 s
   PASS  slack        36 of 36 items passed, 674 s
   PASS  corners      11 of 11 items passed, 674 s
   PASS  power        4 of 4 items passed, 745 s
   PASS  grid         7 of 7 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 885 s
   PASS  exceptions   3 of 3 items passed, 976 s
   PASS  constrained  19 of 19 items passed, 976 s
   FAIL  clocks       12 of 16 items passed, 976 s
     fail port_skew/func/SS/clk: 0.05834 ns (at most 0.047059), u_beam_edge/out_data[14]$_SDFFE_PN0P_/CLK at 0.604, mean 0.5457; 30 of 362 port registers over
     fail slew/func/TT: 84.928 ps (at most 60), u_tap.data_shift_q[38]$_DFFE_PN0P_/CLK; 17 of 6677 pins over
     fail port_skew/func/TT/clk: 0.050533 ns (at most 0.047059), u_beam_edge/out_data[14]$_SDFFE_PN0P_/CLK at 0.4688, mean 0.4183; 7 of 362 port registers over
   PASS  sdc          21 of 21 items passed, 978 s
   PASS  macros       7 of 7 items passed, 986 s
   PASS  lvs          7 of 7 items passed, 1281 s
   PASS  ir           2 of 2 items passed, 1479 s
   PASS  routing      6 of 6 items passed, 1689 s
   PASS  rtl          6 of 6 items passed, 1964 s

drc was running when the run was stopped, once the checks above had reported; the shift mode's
fail lines repeat the functional ones and are left out here. A run limited to ``--only slack`` on
the same database gave setup +16.4 ps and hold +5.1 ps at FF, where the flow's extraction read
-1.4 ps. Three figures missed:

- Port skew 58.3 ps at SS (limit 47.1 ps), 30 of 362 port registers over, and 50.5 ps at TT (7
  over). Every register over the limit is an output register of ``u_beam_edge``, on four clock
  leaves (``clkbuf_leaf_25``, ``_26``, ``_24`` and ``_18`` of ``clknet_clktrunk_spine_3``) that
  the clock trim had delayed by about 37 ps each, toward the spine registers that share them.
- Clock slew 84.9 ps at TT (limit 60 ps) at 17 of the TAP's ``data_shift_q`` registers on
  ``tck``: their buffer ``wire9793`` stood 74 um from them.
- Transition 353.8 ps at SS (limit 320 ps) at ``place8369/A``, 134 um from its BUFx2 driver on a
  detection output of partition 7.

The new stage of sign-off fixes (``flow/eco_fix.tcl``, section "Sign-off fixes" of
``flow/settings/bsi_top.tcl``) makes one edit for each, by name, on the closed database. Each was
first tried on the final database in a scratch session with sign-off's SPEF, where the threshold
swaps keep every wire: the SLVT cells of the same size on the four leaves' trim and leaf buffers
brought the latest port register from 54.6 to 41.3 ps above the mean of all registers (in that
session's terms, which read 3.7 ps less than sign-off's), with setup and hold unchanged; cells one
size larger also moved them 30 ps, which took ``u_beam_edge/out_data[22]``'s setup to +7.1 ps, and
were not taken. ``wire9793`` moves to the centre of its loads and a BUFx4 goes halfway along the
long net.

The stage routed 4 nets again (2 of them on ``tck``) with 0 violations; its detailed route took
57 minutes, since the router's iterations cover the whole die. The final stage after it read hold
-4.5 ps at FF on ``tck``, from ``u_tap.state_q[5]`` to ``u_tap.instruction_shift_q[1]`` and
``[3]``: the moved ``wire9793`` lengthened the net of ``load_slew9794``, which also drives the TAP's
leaf ``clkbuf_eco_3``. A sign-off run limited to slack, clocks and electrical on that database (own
``--out``) passed electrical and the clock slew, and failed slack on the same two ``tck``
endpoints (-4.5 ps) and port skew by 0.4 ps (47.5 ps, ``u_beam_edge/out_data[14]``): the swaps had
moved that register 11.8 ps in sign-off's terms, where the scratch session had predicted 13.5 ps,
and the mean of all registers came 0.9 ps earlier with it.

A stage of threshold swaps (``flow/eco_vt.tcl``, section "Threshold swaps"), which routes nothing,
follows it: the launching TAP register takes the RVT cell and ``clkbuf_eco_3`` the SLVT cell (TAP
hold +7.6 ps in a session with the final stage's parasitics), and the branch buffer above the four
east leaves, ``clkbuf_2_3__f_clknet_clktrunk_spine_3``, the SLVT cell (about 5 ps more on the port
registers, and about 5 ps less setup on ``beam_ready`` into ``u_beam_edge``'s output registers, in
a session with the limited run's parasitics). The final stage then read setup +16.4 ps and hold
-1.5 ps at FF on the flow's extraction (the two input-port paths above). ``make handoff-views
THREADS=8`` wrote ``views/`` from it, ``make scan-shift`` passed all 68 chains, and the full run
``signoff run signoff/bsi_top.toml -j 12 --record --out build/signoff/bsi_top`` (checkout of the
flow of commit e195bb5) gave:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  structure    7 of 7 items passed, 66 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 141 s
   PASS  placement    4 of 4 items passed, 294 s
   PASS  gatesim      24 of 24 items passed, 410 s
   PASS  grid         7 of 7 items passed, 693 s
   PASS  macros       7 of 7 items passed, 730 s
   PASS  power        4 of 4 items passed, 835 s
   PASS  crossings    7 of 7 items passed, 851 s
   PASS  parasitics   3 of 3 items passed, 883 s
   PASS  electrical   13 of 13 items passed, 883 s
   PASS  slack        36 of 36 items passed, 886 s
   PASS  corners      11 of 11 items passed, 889 s
   PASS  mutants      2 of 2 items passed, 906 s
   PASS  exceptions   3 of 3 items passed, 1234 s
   PASS  clocks       16 of 16 items passed, 1235 s
   PASS  constrained  19 of 19 items passed, 1235 s
   PASS  sdc          21 of 21 items passed, 1235 s
   PASS  lvs          7 of 7 items passed, 1273 s
   PASS  ir           2 of 2 items passed, 1287 s
   PASS  routing      6 of 6 items passed, 1675 s
   PASS  rtl          6 of 6 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 4224 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsi_top: 30 passed; not applicable: frozen, antenna, faults, record

Its figures (``runs/signoff.csv`` is this run's):

- setup +8.6 ps at SS (``beam_ready`` into ``u_beam_edge/out_data[23]``), +144.0 ps at TT,
  +204.7 ps at FF; hold +19.6 ps at SS, +12.7 ps at TT and +4.6 ps at FF (``det_ready`` into
  ``u_det_edge/out_data[44]``); shift mode setup +644.9 ps at SS and hold +4.6 ps at FF;
- clock slew 51.0 ps at TT on ``g_port[3].u_port.in_ctrl_q`` (limit 60 ps); port skew 43.3 ps at
  SS (``u_beam_edge/skid_valid_q``, limit 47.1 ps), 41.5 ps at TT and 39.9 ps at FF; mean clock
  arrival 544.5 ps at SS, 417.3 ps at TT and 345.5 ps at FF, ``tck`` 139.5 ps at SS;
- electrical: no pin over its transition or load limit;
- IR drop 0.871% (VSS) and 0.829% (VDD), power 91.77 mW at TT, 77.83 mW of it in the eight
  partitions: estimates, since the bank power rests on the macro power figure;
- 19,544 synthesized cells, 18,126 counted by the size check; coverage 99.66% of lines and 98.46%
  of branches, mutants 96.7% (control 100%), survivor 13 as listed; throughput 516 cycles a dwell;
- drc on 468 of the die's 2,340 windows, 0 violations; die 227,067 um² against the goal of 228,000.

``drc`` with another ``--seed`` and the release run were not run on this build.


Build of the closure stage's flow, commit 78016c3 (SIGNOFF PASS)
-----------------------------------------------------------------

This build continues the one of commit 7167662 (``runs/own_checks.rst``): its databases up to the
stage of last fixes are that build's, and ``make bsi_top-gds THREADS=8`` in a checkout of commit
78016c3 found every earlier stage up to date by its content stamps and ran the clock trim, the new
closure stage, fill and GDS. The partition is the signed-off one; its sign-off was run again in
full on the same checkout with ``--record`` (``signoff run signoff/bsi_partition.toml -j 6 --record
--out build/signoff/bsi_partition``): SIGNOFF PASS, 28 checks, the same 15 recorded figures as
before (setup +10.2 ps, hold +4.4 ps, 9.44 mW).

The clock trim's build with the fix for its open nets routed 479 nets again with 0 violations. Its
final stage read setup -1.7 ps at SS, and a sign-off run limited to ``--only
slack,clocks,electrical,parasitics`` (own ``--out``) passed clocks, electrical and parasitics and
failed slack by the same -1.69 ps, on the clock-gating check from
``u_merger/g_buffer[0].u_buffer/front_record[47]`` to the enable of
``g_buffer[5].u_buffer/g_entry[1].u_gate.u_icg``. The trim's own report had read +15.57 ps on the
same path. The difference is on the launch side: the branch buffer ``clktrunk_0_1`` read 66.6 ps
(cell and input wire) in the trim and 89.0 ps after it. The trim had resized that buffer, and its
input net ``clknet_clktrunk_0``, routed again, went from 14 resistor segments and 3.6 kOhm to 98
segments and 6.1 kOhm (extracted SPEF of the stage before the trim and of the final stage), with
31.8 um of M2 in all, in hops of about 3 um along its M4 run, and 152 vias, where its first route
had 0.4 um of M2 (wire read from both databases by a script of our own). The trim's own figures rest on
the parasitics of the route before it, so the closure stage (``flow/eco_close.tcl``) extracts the
trimmed route and repairs on it:

.. code-block:: text

   Closure: 6728 registers and clock gates kept
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 16 instances: 5 up, 0 up match, 0 down, 11 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   Closure: 121 nets to route again, 0 of them clock nets
   [INFO DRT-0199]   Number of violations = 0.

The final stage then read setup +16.3 ps and hold +8.0 ps on the flow's extraction. ``make
handoff-views THREADS=8`` wrote the views of this build into ``views/``, and the full sign-off run
``signoff run signoff/bsi_top.toml -j 7 --record --out build/signoff/bsi_top`` gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 565 s
   PASS  clocks       16 of 16 items passed, 724 s
   PASS  ir           2 of 2 items passed, 1104 s
   PASS  routing      6 of 6 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 4172 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bsi_top: 30 passed; not applicable: frozen, antenna, faults, record

Its figures (``runs/signoff.csv`` is this run's):

- setup +16.3 ps at SS (``u_beam_edge/sent_data[23]`` to ``u_return.u_tag.data_q[0][19]``), +140.9
  ps at TT, +190.7 ps at FF; hold +11.4 ps at SS and +8.0 ps at FF (a scan hop in
  ``u_detection/g_link[0]``);
- clock slew 57.2 ps at TT on ``g_port[3].u_port.in_data_q[69]`` (limit 60 ps); port skew 24.1 ps at
  SS (limit 47.1 ps); mean clock arrival 544.6 ps at SS;
- IR drop 0.90% (VSS) and 0.84% (VDD), power 89.49 mW at TT, 75.56 mW of it in the banks: estimates,
  since the bank power rests on the macro power figure;
- drc on 468 of the die's 2,340 windows, 0 violations; die 227,067 um² against the goal of 228,000.

``drc`` with another ``--seed`` was not run on this build.

Clean rebuild by make on a new machine (SIGNOFF PASS)
-----------------------------------------------------

``make -j2 signoff THREADS=8`` ran in a fresh clone of commit fd3c4a3 with an empty ``build/`` on a
machine that held no earlier build. It rebuilt the partition (signed off in the same run,
``runs/partition_signoff.rst``) and the top from synthesis through the ECO stage, the stage of last
fixes, fill, GDS and the hand-off files. Every stage report of the top equals the first build's:
placement -137.0 ps, global route +0.5 ps, the ECO's clock balance line (395 leaves -47.5 to
+39.3 ps off, 285 delay cells, 7 leaves moved), final setup +20.5 ps and hold +8.0 ps. The final
database is byte-identical to the signed-off one (SHA-256 ``cfd01630...`` in ``views/MANIFEST.rst``,
before and after).

The top's sign-off in that make run failed one check, ``rebuilt``:

.. code-block:: text

   fail views/bsi_top_tt.lib: 4 entries differ from build/handoff/bsi_top_tt.lib: bsi_top/trst_n/timing/timing_type (setup_falling against setup_rising), ...

The LEF, the SDC files and the SS and FF views were byte-identical to the committed ones; the TT
view lists the two setup arcs of ``trst_n`` against ``tck`` in the other order, with the same
values. Since the order of those two groups is not the same from one write of the same database to
the next, a later rebuild may again differ in it. The run was stopped, ``make handoff-views`` wrote
the views from this build (commit fb6d552), and the command that ``make signoff-top`` runs,
``signoff run signoff/bsi_top.toml -j 8 --out build/signoff/bsi_top``, ran again on the same build
and checkout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  slack        36 of 36 items passed, 519 s
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 3308 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bsi_top: 31 passed; not applicable: frozen, antenna, faults
   setup/func/SS   0.020475 ns (at least 0), u_intake/bank_busy_q[0][1]$_SDFF_PP0_/QN to u_intake/buffer_count_q[1]$_SDFF_PP0_/D
   hold/func/FF    0.007243 ns (at least 0), stream_data[94] to u_intake/buffer_q[1][94]$_DFFE_PP_/D
   slew/func/SS    0 pins over; worst detection_port_data[465]$_DFF_P_/D 0.2858 ns (at most 0.32)
   slew/func/TT    54.942 ps (at most 60), g_port[1].u_port.in_data[91]$_DFF_P_/CLK; 0 of 6011 pins over
   port_skew/func/SS/clk  0.017048 ns (at most 0.047059); 0 of 362 port registers over
   drop/VDD        0.781 % (at most 1.8), 5.47 mV
   drop/VSS        1.064 % (at most 1.8), 7.45 mV
   total           87.44 mW on the run test=workload, mode func, corner TT

The record check compared this run's figures with ``runs/signoff.csv`` (from the first build) and
found them within its bounds. ``make -k`` with the own checks then ran on this build
(``runs/own_checks.rst``).

Earlier runs
------------

The runs below are on the first build and the builds before it, newest first.

Run on the build with the slew repair in the stage of last fixes (SIGNOFF PASS)
-------------------------------------------------------------------------------

Run: ``signoff run signoff/bsi_top.toml -j 8 --record`` (signoff 1.6d) on the top that the flow of
commit 988a09e built from the routed database of the trunk build (5_2_route of the flow at
3b8d9f9): the ECO stage, the stage of last fixes with its slew repair on the extracted result, and
fill. The hand-off views were rebuilt from this build first (``make handoff-views``, commit
2afaaa7), and the run wrote its figures to ``runs/signoff.csv`` (commit 87312a7).

.. code-block:: text

   SIGNOFF PASS bsi_top: 30 passed; not applicable: frozen, antenna, faults, record
   PASS  electrical   13 of 13 items passed, 522 s
   PASS  slack        36 of 36 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 821 s
   PASS  ir           2 of 2 items passed, 886 s
   PASS  drc          3 of 3 items passed, 3170 s
   PASS  goals        2 of 2 items passed, 0 s
   setup/func/SS   0.020475 ns (at least 0), u_intake/bank_busy_q[0][1]$_SDFF_PP0_/QN to u_intake/buffer_count_q[1]$_SDFF_PP0_/D
   hold/func/FF    0.007243 ns (at least 0), stream_data[94] to u_intake/buffer_q[1][94]$_DFFE_PP_/D
   slew/func/SS    0 pins over; worst detection_port_data[465]$_DFF_P_/D 0.2858 ns (at most 0.32)
   slew/func/TT    54.942 ps (at most 60), g_port[1].u_port.in_data[91]$_DFF_P_/CLK; 0 of 6011 pins over
   port_skew/func/SS/clk  0.017048 ns (at most 0.047059); 0 of 362 port registers over
   drop/VDD        0.781 % (at most 1.8), 5.47 mV at clkbuf_0_clknet_clktrunk_spine_2_regs (555.714, 126.09)
   drop/VSS        1.064 % (at most 1.8), 7.45 mV at u_intake/place6589 (29.592, 123.12)
   total           87.44 mW on the run test=workload, mode func, corner TT

Setup is +20.5 ps at SS and hold +7.2 ps at FF; the four data pins over the slew limit in the run
below are gone (worst 285.8 ps now), and the stage's slew repair put in 10 buffers on 14 nets.
The IR drop (1.064% on VSS) and the power (87.44 mW) rest on the bank power figure and are
estimates. The deck ran on 468 of the 2,340 windows, as in every default run. A second run,
``signoff run signoff/bsi_top.toml -j 6 --only drc --seed 2``, drew other windows of this build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3280 s
   SIGNOFF PARTIAL bsi_top (not signed off): 1 passed; not run: lock, design, ...

with the note that 206,142 markers lie in the 20 rules that stock blocks break too. This build's own figures are in the README, and
the own checks on it are in ``runs/own_checks.rst``.

Release run on the same build and checkout: ``signoff run signoff/bsi_top.toml -j 6 --release``
(64.5 minutes, the record compared with the figures that the run above wrote):

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3866 s
   SIGNOFF PASS bsi_top: 31 passed; not applicable: frozen, antenna, faults

The release bars hold nothing open at this level. The project's own checks that still miss on this
build (flat timing at SS, clock balance) are outside the tool and are listed in ``signoff/pending``,
``runs/own_checks.rst`` and the README.

Run on the build with the clock balance and the stage of last fixes
--------------------------------------------------------------------

Run: ``signoff run signoff/bsi_top.toml -j 8`` (signoff 1.6d) on the top built from the routed
database of the trunk build (5_2_route of the flow at 3b8d9f9) by the ECO stage, the stage of last
fixes and fill of commit 2d61b81, with the hand-off views rebuilt from it first (``make
handoff-views``). A second run, ``signoff run signoff/bsi_top.toml -j 6 --only drc --seed 2``, drew
other windows of the die. The run was not made with ``--record``, so the ``record`` check compares
with the figures of the earlier run.

.. code-block:: text

   SIGNOFF FAIL bsi_top (not signed off): 27 passed; failed: slack, clocks, record; open: electrical
     fail pending/setup/*: nothing fails under the pending row bsi_top:slack:setup/*: remove the row
     fail pending/slew/*: nothing fails under the pending row bsi_top:clocks:slew/*: remove the row
     fail slew/func/SS: 4 pins over; worst place7993/A 0.4041 ns (at most 0.32), place7975/A 0.3565 ns
     fail cell_area_um2: 4131.7, recorded as 4372.1 (within 87.4)
     fail setup_slack_ns: 0.019029, recorded as -0.053471 (within 0.0188)
   PASS  drc          3 of 3 items passed, 2653 s
   (seed 2) PASS  drc  3 of 3 items passed, 3044 s

Setup (+19.0 ps at SS, was -53.5 ps) and hold (+5.0 ps, was +4.4 ps) pass, and the clock slew
at TT passes (the 75.3 ps pins are on split leaves now); power reads 87.44 mW (estimate). What
fails besides the two pending rows that it asks to remove and the record of the earlier figures is
the slew on four pins: two nets from partition 7's ``det_data`` outputs, where the ECO put a
``BUFx6f`` beside the pin that then drives 162 and 170 um of wire (404 and 357 ps at the far end),
and an ``INVx1`` in the merger that drives 80 um. The ECO read those new nets without wire.

What the ECO stage did on this build (``build/bsi_top/eco.log``):

.. code-block:: text

   ECO: clock balance, 395 leaves from -47.5 to 39.3 ps off their column's target (insertion 271.6 ps), 285 delay cells, 7 leaves moved up a level
   ECO: 9 clock leaves split
   ECO: 139 partition outputs over 90 um get a buffer beside the pin
   [INFO RSZ-0038] Inserted 217 buffers in 108 nets.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   ECO: 26015 nets to route again

The ECO's own figures were setup +15.7 ps and hold +10.0 ps; the flow's extraction of its routed
result read -23.8 ps and -23.9 ps (scan hops behind rebalanced leaves, and a stream net's slew
buffers), because its new nets had no parasitics during the repair (EST-0027). The stage of last
fixes (``flow/eco_post.tcl``) extracted that result, resized 24 cells, put in 13 hold buffers and
routed 236 nets again: setup +19.0 ps and hold +6.6 ps in the flow's final report, +19.0 ps and
+5.0 ps at sign-off.

After this run the stage of last fixes got a slew repair on the extracted result (14 slew
violations, 10 buffers). That build went through GDS (flow final: setup +20.5 ps, hold +8.0 ps,
263 nets routed again, 0 router violations), and the flow's STA with the extraction of that build
lists no cell or partition pin over 320 ps at SS. It has not had a sign-off run.

Run on the trunk build with the ECO fixes
-----------------------------------------

Run: ``signoff run signoff/bsi_top.toml -j 12 --record`` on the top of the previous run with its
ECO stage run again by the flow of commit 3b8d9f9 (tck clusters, supplies on the trunk's buffers,
hold margin 20 ps), then fill and GDS, against the signed-off partition. The hand-off views were
built from the same databases first (``rebuilt`` compares them).

::

   FAIL  equiv        6 of 7 items passed, 70 s
           fail pending/registers: nothing fails under the pending row bsi_top:equiv:registers: remove the row
   FAIL  gatesim      24 of 26 items passed, 306 s
           fail pending/final/*: nothing fails under the pending row bsi_top:gatesim:final/*: remove the row
           fail pending/synth/test=stuck*: nothing fails under the pending row bsi_top:gatesim:synth/test=stuck*: remove the row
   OPEN  electrical   9 of 13 items passed, 537 s
           fail slew/func/SS: 4 pins over; worst place8003/A 0.402 ns (at most 0.32), place8059/A 0.3353 ns (at most 0.32) [open: 19 pins over 320 ps at SS (worst 450 ps at place7461/A), 3 at TT, 1 at FF
           fail slew/func/TT: 1 pins over; worst place8003/A 0.3229 ns (at most 0.32) [open: 19 pins over 320 ps at SS (worst 450 ps at place7461/A), 3 at TT, 1 at FF; not diagnosed]
           fail slew/shift/SS: 4 pins over; worst place8003/A 0.402 ns (at most 0.32), place8059/A 0.3353 ns (at most 0.32) [open: 19 pins over 320 ps at SS (worst 450 ps at place7461/A), 3 at TT, 1 at F
           fail slew/shift/TT: 1 pins over; worst place8003/A 0.3229 ns (at most 0.32) [open: 19 pins over 320 ps at SS (worst 450 ps at place7461/A), 3 at TT, 1 at FF; not diagnosed]
   FAIL  slack        35 of 37 items passed, 540 s
           fail pending/hold/*: nothing fails under the pending row bsi_top:slack:hold/*: remove the row
           fail setup/func/SS: -0.053471 ns (at least 0), stream_valid to u_intake/buffer_q[0][53]$_DFFE_PP_/D; 40 of 13663 endpoints miss, by 1.009 ns in all [open: -34.5 ps at SS on 41 endpoints, led b
   FAIL  power        4 of 5 items passed, 566 s
           fail pending/run: nothing fails under the pending row bsi_top:power:run: remove the row
   FAIL  clocks       14 of 17 items passed, 710 s
           fail pending/port_skew/*: nothing fails under the pending row bsi_top:clocks:port_skew/*: remove the row
           fail slew/func/TT: 75.323 ps (at most 60), g_port[7].u_port.bist_fail_q[1]$_DFF_P_/CLK; 7 of 6011 pins over [open: 204 ps at TT (limit 60 ps) at 244 register clock pins, led by partition 0's s
           fail slew/shift/TT: 75.323 ps (at most 60), g_port[7].u_port.bist_fail_q[1]$_DFF_P_/CLK; 7 of 6011 pins over [open: 204 ps at TT (limit 60 ps) at 244 register clock pins, led by partition 0's 
   FAIL  ir           2 of 3 items passed, 985 s
           fail pending/run: nothing fails under the pending row bsi_top:ir:run: remove the row
   FAIL  rtl          6 of 7 items passed, 1367 s
           fail pending/registers: nothing fails under the pending row bsi_top:rtl:registers: remove the row
   FAIL  drc          3 of 4 items passed, 2300 s
           fail pending/rule/*: nothing fails under the pending row bsi_top:drc:rule/*: remove the row
   SIGNOFF FAIL bsi_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, drc, slack, clocks; open: electrical; not applicable: frozen, antenna, faults, record
   PASS  lock, rebuilt, size, structure, design, bench, coverage, placement, crossings, parasitics, corners, grid, mutants, constrained, exceptions, sdc, macros, lvs, routing, levels, goals

Every check that the first full run failed for the tree stage's gated-clock fault passes, drc
passes with the new spine stacks (the default draw of 468 windows), and the run's figures include
die area 227,070 um² (goal 228,000), power 86.97 mW and IR drop 1.052% at the top, estimates that
rest on the bank power figure (1.578% summed with the partition, ``make check-ir``). The rows that
nothing fails under have been taken out of ``signoff/pending``. The grid, ir and hold misses of the
previous run are gone, and the tck tree no longer leads the clock slew. What remains:

- ``slack`` setup at SS: 40 paths from ``stream_valid`` into the intake buffer's enables. With
  the 20 ps margin the ECO's hold repair inserted 2,327 hold buffers (138 endpoints with 6 ps), and
  some sit on ``stream_valid``'s fan-out, whose minimum input delay is 0. The flow's final stage
  read -69.8 ps on the same path (``hold12786``, 180 ps, after ``place6589`` with 54 loads). The
  previous ECO, with 6 ps, met setup and missed hold by 9.3 ps on one scan hop. A margin between
  the two, or review case T6's change to the intake, is the next step.
- ``electrical``: four pins at SS over 320 ps after the slew repair (worst 402 ps at
  ``place8003/A``).
- ``clocks``: 75.3 ps at TT on seven register clock pins (``g_port[7].u_port.bist_fail_q[1]`` and
  others).

Run on the trunk build (stopped before drc)
-------------------------------------------

Run: ``signoff run signoff/bsi_top.toml -j 12 --record`` on the top built through GDS from
synthesis with the east edge registers (RTL 66e4249), the clock trunk, the M5-to-M8 stack fix, the
M8 offset and the ECO's slew repair (flow at bea2c3a, 8 threads). It was stopped after 16 minutes,
with drc and rtl still running, once its misses had pointed at the next ECO. Every class that the
first full run failed on for the tree stage's gated-clock fault passes now, and so does setup:

::

   FAIL  equiv        6 of 7 items passed
           fail pending/registers: nothing fails under the pending row bsi_top:equiv:registers: remove the row
   FAIL  gatesim      24 of 26 items passed
           fail pending/final/*: nothing fails under the pending row bsi_top:gatesim:final/*: remove the row
           fail pending/synth/test=stuck*: nothing fails under the pending row bsi_top:gatesim:synth/test=stuck*: remove the row
   FAIL  grid         6 of 7 items passed
           fail pins: 26 supply pins are on no net of their kind (global_connect ties cells that were added late): clktrunk_1_0/VDD, ...
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst place8059/A 0.3419 ns (at most 0.32), wire11425/Y 0.3279 ns
   FAIL  slack        34 of 37 items passed
           fail pending/setup/*: nothing fails under the pending row bsi_top:slack:setup/*: remove the row
           fail hold/func/FF: -0.009269 ns, u_merger/g_buffer[7].u_buffer/front_record[27]$_DFF_P_/QN to
                u_merger/g_buffer[6].u_buffer/front_record[47]$_DFF_P_/SI; 7 of 13660 endpoints miss
   FAIL  power        4 of 5 items passed
           fail pending/run: nothing fails under the pending row bsi_top:power:run: remove the row
   OPEN  ir           0 of 1 items passed
           error run: the current of clktrunk_1_0, clktrunk_1, clktrunk_0_0 and 10 more cannot be counted, since their supply pins are on no supply net
   FAIL  clocks       14 of 17 items passed
           fail pending/port_skew/*: nothing fails under the pending row bsi_top:clocks:port_skew/*: remove the row
           fail slew/func/TT: 95.256 ps (at most 60), u_tap.data_shift_q[57]$_DFFE_PN0P_/CLK; 60 of 6011 pins over
   PASS  lock, rebuilt, size, structure, design, bench, coverage, parasitics, corners, placement,
         crossings, macros, constrained, exceptions, sdc, mutants, lvs, routing

Three causes remained, each fixed in the ECO and fill stages on the routed database:

- ``grid`` and ``ir``: the trunk's buffers are dont_touch, and ``global_connect`` passes over
  dont_touch instances, so they had no supply nets. The fill stage now clears dont_touch around
  ``global_connect``.
- ``clocks`` slew: the trunk stage builds trees on the clk trunk's nets only, so the test
  register's 58 flops on ``tck`` hung on two nets behind the port buffer (32 and 26 clock pins,
  95 ps at TT). The ECO stage builds a tree on a clock net behind a listed port that still drives
  more clock pins than a cluster.
- ``slack`` hold at FF: a scan hop between two spine columns (launch on column 2 at 278 ps, capture
  on column 1 at 369 ps at FF, through a delay cell that the gate balancing put ahead of the
  capturing gate). The flow's ECO left +6.0 ps and the final extraction after routing every net
  again read -9.3 ps, so the ECO's hold margin went from 6 to 20 ps.

First full run
--------------

Run: ``signoff run signoff/bsi_top.toml -j 12 --record`` (signoff 1.6d) on the top built by
``make bsi_top-gds`` at commit 89fb798 with the ECO stage of the next commit's settings (every net
routed again), against the partition views and GDS of the signed-off partition
(``runs/partition_signoff.rst``). The top was detailed-routed with no violation in seven
iterations, and the ECO's routing ended with none.

::

   PASS  lock, size, bench, design, coverage, grid, placement, parasitics, corners, macros,
         mutants, constrained, exceptions, sdc, lvs, routing
   FAIL  structure    5 of 6 items passed, 34 s
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": det_data[62], det_data[63]
   FAIL  equiv        5 of 6 items passed, 106 s
           fail registers: 2 of 5795 registers' next states differ from the synthesised netlist: u_merger.det_valid, u_merger.skid_valid_q
   FAIL  rtl          5 of 6 items passed, 1039 s
           fail registers: 2 of 6776 registers' next states differ from the RTL: u_merger.det_valid, u_merger.skid_valid_q
   FAIL  gatesim      9 of 20 items passed, 152 s
           fail synth/test=stuck,stuck_bank=u_partition_5,u_bank_3,stuck_bit=63,stuck_value=0: ... BIST fail flags 0000000000000000, expected 0000080000000000
           fail final/test=workload: ... BENCH FAIL cycle 3 (3000): got record 0000000000000000, expected | pass, end-of-beam slot 0 ...
           (and the same at cycle 3 in every other final-netlist run)
   ERROR power        0 of 1 items passed, 184 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL cycle 632 ...
   ERROR ir           0 of 1 items passed, 184 s
           error run: the workload test=workload fails on the final netlist ...
   FAIL  crossings    7 of 8 items passed, 210 s
           fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   7 of 13 items passed, 433 s
           fail slew/func/SS: 19 pins over; worst place7461/A 0.4502 ns (at most 0.32), place7457/A 0.423 ns (at most 0.32)
           (3 pins at TT, 1 at FF; the same in shift)
   FAIL  slack        33 of 36 items passed, 436 s
           fail setup/func/SS: -0.034457 ns (at least 0), beam_ready to u_scheduler/tag_valid$_DFF_P_/D; 41 of 13231 endpoints miss, by 0.3366 ns in all
           fail hold/func/FF: -0.013761 ns (at least 0), u_scheduler/beam_valid$_DFF_P_/QN to u_scheduler/beam_id[2]$_SDFFE_PN0N_/SI; 6 of 13228 endpoints miss, by 0.04537 ns in all
           (hold the same in shift)
   FAIL  clocks       11 of 16 items passed, 627 s
           fail port_skew/func/SS/clk: 0.054515 ns (at most 0.047059), u_scheduler/beam_id[2]$_SDFFE_PN0N_/CLK at 0.7179, mean 0.6634; 4 of 338 port registers over
           fail slew/func/TT: 204.08 ps (at most 60), g_port[0].u_port.in_data[127]$_DFF_P_/CLK; 244 of 5795 pins over
           (port skew also at TT and FF, clock slew also in shift)

::

   FAIL  drc          3 of 5 items passed, 2345 s
           fail rule/M6.W.2: 768 of 'Max. vertical width of M6 : 640nm' at (530.40, 117.00) in bsi_top ... ; stock blocks have none
           fail rule/V6.S.1-2-3: 59893 of 'Min. spacing between V6 : 45nm' at (535.99, 121.64) in bsi_top ... ; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
           note: the deck ran on 468 of the die's 2340 windows; --seed draws others
   PASS  levels, goals
   SIGNOFF FAIL bsi_top (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, drc, slack, clocks, electrical

Figures (report.json): 17,117 synthesized cells, die 227,070 um², cell area 3,942.8 um², wire
length 454,870 um, setup slack -34.5 ps, hold slack -13.8 ps, 26,922 timed endpoints.

Diagnosis
---------

- ``equiv``, ``rtl``, the final-netlist ``gatesim`` runs, ``power`` and ``ir``: one cause. The tree
  stage's port-register step took any buffer whose name ended in ``_clk`` for a tap on the free
  clock tree. A clock gate's subtree is named after the gate's output net, and ``u_merger/skid_clk``
  ends in ``_clk`` too, so the step moved ``u_merger/det_valid`` and ``u_merger/skid_valid_q`` onto
  the skid registers' gated clock::

     SDFHx1_ASAP7_75t_L \u_merger/det_valid$_DFF_P_  (.CLK(\clknet_3_5__leaf_u_merger/skid_clk ),

  ``det_valid`` then rose three cycles after reset in every final-netlist run. Commit 025558b
  counts a tap as free only if its input traces back through buffers to the clock port's net
  without a clock gate. Because the workload fails on the final netlist, this run gives no power
  and no IR figure for the top, so review case C1 (bump fingers, top drc and ir) has its drc but
  not its ir.
- ``structure``: bits 63 and 62 of an output record are always zero, since bits [63:60] give the
  kind and there are three kinds (0x1 to 0x3). They are now listed under ``[[allow]]`` with that
  reason.
- ``crossings``: the ``[[crossing]]`` entry for ``rst_n`` in shift matched nothing, because
  sign-off does not search the shift mode. It is removed, with a comment.
- ``slack``: setup -34.5 ps on 41 endpoints, led by ``beam_ready`` into
  ``u_scheduler/tag_valid``, a register that the placer put 570 um from its east-edge port (the
  plan puts the scheduler at the east end; ``runs/top_route.rst`` lists the placement trials that
  did not hold it there). Hold -13.8 ps on 6 endpoints inside the scheduler, from ``beam_valid`` to
  ``beam_id[2]``'s scan input: ``beam_id[2]`` was one of the registers moved to another tree buffer.
- ``clocks``: the port skew of 54.5 ps (limit 47.1 ps) is at ``beam_id[2]`` and three other port
  registers, the same moved registers. The clock slew of 204 ps at TT (limit 60 ps) at 244 register
  clock pins, led by the spine port registers of partition 0, was not diagnosed in this pass.
- ``electrical``: 19 pins over the 320 ps slew limit at SS, led by two placement buffers
  (``place7461``, ``place7457``); not diagnosed in this pass.
- ``drc``: both rules lie in the spine's grid, in the via stacks from the M5 straps to the M8
  straps (``add_pdn_connect -layers {M5 M8}`` in ``flow/pdn_top.tcl``, which has no
  ``-cut_pitch``): V6 cuts 34 nm apart where the deck wants 45, and M6 landings wider than 640 nm.
  The tool's own hint names the fix, a wider ``-cut_pitch`` on that connect; it is not yet made.
- ``gatesim synth/test=stuck``: on the synthesized top the BIST read no fail flag for the bank
  with a stuck bit (``u_partition_5``, ``u_bank_3``, bit 63). The partition's own run of the same
  test passes; why the stuck bit does not show through the top's synthesized netlist was not
  found in this pass.
