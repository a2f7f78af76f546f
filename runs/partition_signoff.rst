Partition sign-off
==================

Sign-off run beside the top's clock balance and input path stages
-----------------------------------------------------------------

The partition's databases did not change with the top's stages of commit 642c415. Its sign-off
was run again on them with ``--record`` (``signoff run signoff/bsi_partition.toml -j 5 --record``,
43 minutes), with the same verdict and figures as the runs below::

   figures: bench_dwell_cycles=516 ... power_mw=9.7288 period_ns=0.94118 setup_slack_ns=0.008672 hold_slack_ns=0.002704 timed_endpoints=39018 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS bsi_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its rows of ``runs/signoff.csv`` were left unchanged by it.

New layout run with the 16-entry pass queue
-------------------------------------------

Commit 37b8550 gave the pass queue 16 entries (``runs/rtl_repairs.rst``), so the partition was laid
out again from synthesis by ``make bsi_partition-gds bsi_partition-views THREADS=8`` on a machine
with no earlier build (flow and scripts of commit 30b0a94, the same as the signed-off build's). It
took 3 h 40 min: detailed routing 50 minutes, and the ECO stage's route of 724 nets about as long,
beside the bench and CI runs of the same session. The flow's figures:

.. code-block:: text

   synthesis    39,130 cells (38,463 before), 9,467 flops on clk (9,336)
   placement    setup -3.0 ps, hold +3.9 ps
   clock tree   setup +0.6 ps, hold -8.5 ps
   route        0 violations, 0 antenna rounds
   ECO          setup +16.4 ps, hold +6.0 ps; 3 hold cells ahead of the scan endpoints, 724 nets
                routed again, 0 violations
   final        setup +15.7 ps, hold +2.7 ps (flow extraction)

``signoff run signoff/bsi_partition.toml -j 6 --record --out build/signoff/bsi_partition`` on the
checkout of commit f4673cc (the bench phases of ``runs/rtl_repairs.rst`` included) gave SIGNOFF PASS
with 27 checks in 42 minutes. The lock check was not applicable in that first run, because the
build's checkout had no lock folder beside it. With the lock folder in place, the same command ran
again and gave SIGNOFF PASS with 28 checks and the same 15 recorded figures. IR (estimate) is
0.368% on VDD and 0.438% on VSS, within the partition's 0.6%.

.. list-table:: Recorded figures
   :header-rows: 1

   * - Figure
     - Before (build of 988a09e's flow)
     - New build
   * - Setup at SS
     - +10.2 ps
     - +8.7 ps
   * - Hold at FF
     - +4.4 ps
     - +2.7 ps
   * - Synthesized cells
     - 38,463
     - 39,130
   * - Cell area
     - 7,081.1 um²
     - 7,214.5 um²
   * - Power (estimate)
     - 9.44 mW
     - 9.73 mW
   * - Die
     - 22,544 um²
     - 22,544 um²

The own checks that read only the partition passed on the same build: utilization 61.02% (at
least 56%) with the outline at 1.9917:1, and SLVT 72 of 45,421 cells (0.16%). The shift simulation
passed all eight chains (``runs/scan.rst``).

``signoff run signoff/bsi_partition.toml --only drc --seed 2 -j 4 --out
build/signoff/part_drc_seed2`` on the same GDS drew another 49 of the die's 242 windows and passed
(3 of 3 items, 961 s; 17,533 markers in the 16 rules that stock blocks break too, not judged). As
a run with ``--only``, it is no sign-off of its own.

``signoff run signoff/bsi_partition.toml --release -j 6 --out build/signoff/part_release`` on the
checkout of commit 21ee06b (the same RTL and flow), beside the top's ECO stage, applied the release
bars and gave SIGNOFF PASS with 29 checks in 56 minutes (gate-level simulation 20 of 20 items,
mutants 2 of 2, drc 3 of 3), with the same 15 figures as the ``--record`` run::

   SIGNOFF PASS bsi_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run again on the checkout of commit 78016c3
-------------------------------------------

Commit ea2ca19 changed ``rtl/bsi_spine_port.sv``, a file that the partition's sign-off also reads,
so the top's ``levels`` check needs a partition report newer than it. ``signoff run
signoff/bsi_partition.toml -j 6 --record --out build/signoff/bsi_partition`` ran on the partition's
final databases (the same databases as before: the partition's flow and RTL did not change) in the
checkout of the closure stage's commit:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bsi_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 15 recorded figures are the ones committed before, to the last digit (setup +10.2 ps at SS,
hold +4.4 ps at FF, 9.44 mW, die 22,544 um²). The top's sign-off on the same checkout then passed
``levels``.

Clean rebuild by make on a new machine
--------------------------------------

``make -j2 signoff THREADS=8`` ran in a fresh clone of commit fd3c4a3 with an empty ``build/``, on a
machine that held no earlier build. It built the partition from synthesis through GDS and its three
timing views (about two hours: detailed routing 61 minutes, the ECO stage's routing again about
as long, beside the other runs of the session), and ran its sign-off:

::

   PASS  slack        33 of 33 items passed
   PASS  drc          3 of 3 items passed, 1124 s
   PASS  ir           2 of 2 items passed, 1232 s
   PASS  mutants      2 of 2 items passed, 1328 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bsi_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in that clone's folder. Every figure equals the recorded one:
setup +10.2 ps (SS), hold +4.4 ps (FF), 9.44 mW and IR 0.526% (both estimates), 38,463 cells
synthesized, 44,446 placed, wire 293,972 um, die 22,544 um². The final database came out
byte-identical to the one the hand-off manifest lists for the signed-off build (SHA-256
``999dbee6...``, ``views/MANIFEST.rst``), so the flow repeats at 8 threads from committed files. A
second run on a copy of the same databases, in a clone where the lock could be compared, gave
``SIGNOFF PASS bsi_partition: 29 passed`` with the lock among them.

Earlier runs
------------

Run: ``signoff run signoff/bsi_partition.toml -j 6 --record`` (signoff 1.6d) on the partition built
by ``make bsi_partition-gds`` from commit 6127896 (the eco stage with hold cells) and, from synthesis
to global routing, from the databases of commit a604d22, whose netlist and stage scripts are the same
for this level (see "Stages kept" below).

::

   PASS  slack        33 of 33 items passed, 162 s
   PASS  rtl          7 of 7 items passed, 495 s
   PASS  gatesim      20 of 20 items passed, 924 s
   PASS  routing      6 of 6 items passed, 766 s
   PASS  drc          3 of 3 items passed, 866 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  mutants      2 of 2 items passed, 1060 s
   SIGNOFF PASS bsi_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The 27 checks that passed: lock, size, structure, design, lvs, parasitics, electrical, slack,
corners, equiv, crossings, grid, macros, placement, exceptions, constrained, clocks, sdc, rtl, bench,
coverage, power, routing, drc, ir, gatesim and mutants. Antenna (the kit has no antenna rules),
frozen, rebuilt, levels, goals, faults and record had nothing to judge.

.. list-table:: Figures of the run (report.json)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +10.2 / +92.5 / +131.5 ps
   * - Hold slack, func, SS / TT / FF
     - +11.5 / +8.3 / +4.4 ps (the same in shift)
   * - Clock latency, skew, port skew, clock slew
     - 290.8 ps, 75.7 ps, 42.5 ps, 55.0 ps
   * - Power in the workload (estimate: bank power from the typical-only Liberty and the 0.14 mW figure)
     - 9.44 mW, of which banks 3.50 mW and clock 2.07 mW
   * - Static IR drop (estimate, same power)
     - 0.53% (3.68 mV) against the partition's 0.6%
   * - Cells placed, cell area, utilization
     - 44,446, 7,081.1 um², 60.39%
   * - Wire length, vias, router violations, DRC violations
     - 293,972 um, 450,631, 0, 0
   * - Coverage, mutants (all, control)
     - 100% lines, 100% branches; 90%, 85%

Before and after
----------------

The run of commit a604d22 failed slack on one path: hold -16.6 ps at SS (-10.0 ps at FF) from
``scan_in[0]`` to the chain head ``u_input_fifo/entries[563]$_DFF_P_/SI``, which sits behind an
input-FIFO clock gate, so its clock arrives at 346 ps while the port's data counts from the mean
arrival (270 ps) with a minimum delay of zero. The eco stage's hold repair had left it::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The eco stage now puts a delay cell (HB1xp67) right ahead of every endpoint that hold repair leaves
under its margin, where the pin's setup slack leaves at least 65 ps. On this run it placed three::

   ECO: hold cell ahead of u_input_fifo/entries[563]$_DFF_P_/SI (hold slack -16.346064, setup slack 114.126488)
   ECO: hold cell ahead of u_cfar/det_valid$_SDFF_PP0_/SI (hold slack -0.597938, setup slack 66.772812)
   ECO: hold cell ahead of u_input_fifo/initial_credits_q[3]$_SDFFE_PP1P_/SI (hold slack 2.524772, setup slack 95.479294)
   ECO: 3 hold cells inserted

The flow's own extraction after fill read hold +4.6 ps and setup +17.4 ps; sign-off reads +4.4 ps and
+10.2 ps. A first attempt at this loop crashed OpenROAD (signal 11 in
``sta::Properties::getProperty(PathEnd*)``): querying a pin's setup slack starts a new timing update
that frees the paths still being read, so the loop now reads every path's properties first.

Stages kept
-----------

Between a604d22 and this run, synthesis, placement and the clock-tree stage gained steps for the top
that do nothing at this level: the synthesis step acts only on registers whose output the RTL marks
keep (the partition's RTL marks none, and a fresh synthesis gave a byte-identical netlist), the
placement step runs only where the level's settings ask for it, and the tree stage's steps act on
hardened blocks on the root clock net, on nets held by placement and on port patterns from the
settings, none of which the partition has. Their content stamps were refreshed and the partition
was not rebuilt from synthesis for this run; ``make`` from a clean checkout rebuilds it in full.

Run with the outline goal
-------------------------

The limits now carry a goal on the die area (at most 22,600 um²). The partition was not rebuilt for
it: the tree-stage script lost the top's old block-hanging code, the placement stage gained the top's
edge-register step and the ECO stage the top's slew repair, none of which runs at this level (the
partition's settings name no edge units, no trunk and no slew margin), so their stamps were
refreshed once more. ``signoff run signoff/bsi_partition.toml -j 4 --record`` on the same databases
then gave SIGNOFF PASS with 28 checks, the goal included::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS bsi_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die area (goal at most 22,600 um²)
     - 22,544 um²
   * - Setup at SS, hold at FF
     - +10.2 ps, +4.4 ps
   * - Power and IR drop (estimates)
     - 9.44 mW; the ir check passes on its 2 items

Release run
-----------

``signoff run signoff/bsi_partition.toml --release -j 4`` on the same databases, which allows nothing
to be open, gave::

   SIGNOFF PASS bsi_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures (die area 22,544 um², setup +10.2 ps at SS, hold +4.4 ps at FF, 9.44 mW).

The release run was made again on the checkout of commit 485dfef, whose later flow edits act only
under top settings, on the same databases: ``signoff run signoff/bsi_partition.toml -j 6 --release``
gave::

   SIGNOFF PASS bsi_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +10.2 ps at SS, hold +4.4 ps at FF, 9.44 mW and die area 22,544 um² again (19.3 minutes).
