Gate-level simulation from random starts
========================================

The sign-off's ``gatesim`` check puts the partition netlist (``1_synth.v`` and the final netlist)
into the top's bench, with the rest of the top as RTL, and runs every bench run from three random
starts and from all ones. On the routed pre-scan partition it failed all 20 items. Every run from
seed 3 stopped at time 0 on an assertion of the top, and the three BIST runs from seed 2 read a
wrong start level:

::

   [0] %Error: bsi_merger_buffer.sv:109: Assertion failed in bsi_tb.dut.u_merger.g_buffer[7].u_buffer.buffer_never_overflows: 'assert' failed.
   BENCH FAIL cycle 12383 (11665000): test register start level 1, expected 0

Assertions before the reset
---------------------------

The top's assertions are disabled by their module's ``reset``, a register loaded from the
inverted output of the ``rst_n`` synchronizer. From a random start that register can read 0 until
``rst_n`` has passed the synchronizer, so in the first cycles the assertions judge random state.
From the all-zero start of the RTL bench every counter and pointer is empty, and nothing fires. Built from the RTL alone with ``+verilator+rand+reset+2``, the same happens inside the
partitions (``bsi_cfar_halo``, ``bsi_integrator``, ``bsi_input_fifo`` and ``bsi_partition`` fired at
time 0 from eight seeds out of eight), which matters for the top's own gate-level run, where the
partitions are RTL.

The bench now calls ``$assertoff`` at time 0 and ``$asserton`` at the end of the power-on reset,
just before ``rst_n`` rises. By then ``rst_n`` has been low for 20 cycles and every ``reset`` in the
design is 1. Resets later in a run leave the assertions on. We kept this in the bench rather than
giving each module a "reset seen" flag, because such a flag needs an initial value on a register and
would have to go into every module that has an assertion, the partition's included.

Start level after ``trst_n``
----------------------------

The TAP's registers are reset asynchronously by ``trst_n``
(``always_ff @(posedge tck or negedge trst_n)``). The bench drove ``trst_n`` to 0 at time 0. When
the random start had already put ``trst_n`` at 0, there was no falling edge, and ``start_q`` kept its
random value. The five TCK cycles with ``tms`` high then reach Test-Logic-Reset, which leaves the
start level unchanged, as the interface specification states. The first test register scan read
start level 1. The failure needs ``trst_n`` and ``tck`` both at 0 and ``start_q`` at 1 at the start
(a falling edge of ``tck`` at time 0 also runs the reset branch), which seed 2 gives.

This is the bench's fault. In silicon the reset acts on the level, so a ``trst_n`` held low from
power-up clears the start level. The bench now holds ``trst_n`` high for the first nanosecond and
then drives it low, so the simulator sees the edge from any start. The BIST control was checked for
the same kind of fault. Its phase, armed mask and start edge register are reset by the core reset,
the start edge register to 1, so neither a random start level nor a random ``bist_done`` from a
partition that is not yet out of reset can start or end a BIST.

Results
-------

The "before" run is the sign-off run on the routed pre-scan partition. The "after" run is
``signoff run signoff/bsi_partition.toml -j 3 --only gatesim`` on the same two netlists, with the
new bench and nothing else changed (242 s on three threads).

.. list-table::
   :header-rows: 1

   * - Run
     - synth items passed
     - final items passed
     - Failing starts
   * - Before
     - 0 of 10
     - 0 of 10
     - seed 3 in every run, seed 2 in ``bist``, ``stuck`` and ``flags``
   * - After
     - 10 of 10
     - 10 of 10
     - none

In the same tree ``--only design,bench`` passed for ``bsi_partition`` (14 and 13 items) and for
``bsi_top`` (14 and 14), with ``bench_dwell_cycles`` at 516 as before, and ``make -f tb/latency.mk
spine-latency`` still gave LATENCY PASS. The RTL alone, built with Verilator from ``rtl/partition.f``
and ``rtl/top.f``, passed all ten runs from all ones and from seeds 1 to 6 (70 of 70).

Seen failing
------------

With the old ``trst_n`` sequence and the assertion fix, the RTL build gave from seed 2::

   BENCH FAIL cycle 5045 (4753000): test register start level 1, expected 0

in the ``flags`` run, the same cycle as in the sign-off's netlist run. To show that the assertions
are back on after the reset, the RTL was built with a copy of ``bsi_merger_buffer.sv`` whose
assertion fires once a second record is stored. The ``backpressure`` run from seed 3 then stopped
after the reset, at 14.19 us::

   [14193000] %Error: bsi_merger_buffer.sv:109: Assertion failed in bsi_tb.dut.u_merger.g_buffer[7].u_buffer.buffer_never_overflows: 'assert' failed.

Not run
-------

The gate-level check was run on the pre-scan partition only, not on the scan netlist. The top's own
gate-level check and the mutants were not run with the new bench.

Stuck bank bit on the top's netlist
===================================

The ``stuck`` run holds bit 63 of one bank at 0 and expects the March BIST to raise that bank's
fail flag alone, bit 43 of the 64 flags for partition 5, bank 3. The bank model picks the bank from
``+stuck_bank=u_partition_5,u_bank_3``, and every name in the list must equal one component of the
instance path that ``%m`` gives, so that ``u_bank_3`` never matches ``u_bank_30``. In the top's first
full sign-off run the run failed on the synthesized top from every start, while the partition's own
sign-off run of the same test passed:

::

   fail synth/test=stuck,stuck_bank=u_partition_5,u_bank_3,stuck_bit=63,stuck_value=0: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 31661 (29824000): BIST fail flags 0000000000000000, expected 0000080000000000
   note: BIST done after 8 polls, flags 0000000000000000

Cause
-----

No bank had a stuck bit, so the BIST was right to report none. The model prints a note for each bank
that takes the bit, and the failing log has no such note. The gate-level check writes the netlist out
again as one flat module and names every instance that it keeps (partitions in the top, banks in the
partition) ``u_`` followed by its netlist name. The ``flags`` run of the same build, which selects
every ``u_ram``, shows the top's paths:

::

   note: bank bsi_tb.dut.u_u_partition_0.u_bank_array.u_bank_0.u_ram.stuck_bit_setup reads bit 63 stuck at 0

Partition 5 is ``u_u_partition_5`` there, and no component equals ``u_partition_5``. In the
partition's own runs the partition netlist sits inside the top's RTL, so the partition keeps its RTL
name and the prefix lands on the bank array instead. That escaped name keeps its dots, so
``u_bank_3`` is still a component of its own:

::

   note: bank bsi_tb.dut.u_partition_5.u_u_bank_array.u_bank_3.u_ram.stuck_bit_setup reads bit 63 stuck at 0

The ``flags`` run names only the leaf ``u_ram``, which never carries the prefix in either build, so it
passed at both levels and hid the fault. The top's final-netlist runs use the same names (their
``flags`` logs show ``u_u_partition_0``), so their ``stuck`` run would have failed the same way once
the tree-stage fault that stops them at cycle 3 is gone. The design's side was checked as well. In
the flattened top ``u_u_partition_5`` gets ``part_index`` 3'b101, and with the bit in place the BIST
reports exactly flag 43 (below).

Fix
---

The bank model now also accepts a component that is a selected name with ``u_`` in front. The
selections in the design file and the expected flags in ``tests/cases/stuck.exp`` are unchanged.

A selection that matches no bank used to leave a run that blamed the design. The model now counts
the banks that took the bit, in a package that every instance shares, and 1 ps into the run it stops
with ``$fatal`` when a ``+stuck_bank`` selection matched none.

Results
-------

The "before" run is the top's first full sign-off run. The "after" run is ``signoff run
signoff/bsi_top.toml --only design,gatesim -j 3`` on the sources of commit f63ec2f, with the same
synthesized and final netlists as the "before" run (164 s).

.. list-table::
   :header-rows: 1

   * - Run
     - synth items passed
     - ``stuck`` on the synthesized top
     - Flags read
     - final items passed
   * - Before
     - 9 of 10
     - fails from all four starts
     - ``0000000000000000``
     - 0 of 10
   * - After
     - 10 of 10
     - passes from all four starts
     - ``0000080000000000``
     - 0 of 10

The final-netlist items still fail at cycle 3 on ``det_valid``, the open tree-stage fault, before
any BIST. Their ``stuck`` logs now show the bit placed in
``bsi_tb.dut.u_u_partition_5.u_bank_array.u_bank_3.u_ram``. The same run fails one more item,
because the pending row for this miss has nothing left under it:

::

   fail pending/synth/test=stuck*: nothing fails under the pending row bsi_top:gatesim:synth/test=stuck*: remove the row

With the new model, ``--only bench`` passed for ``bsi_top`` (14 of 14, ``bench_dwell_cycles`` 516)
and ``--only design,bench,gatesim -j 3`` for ``bsi_partition`` (14 of 14, 13 of 13 and 20 of 20, in
662 s for gatesim). The partition's ``stuck`` runs still place the bit in
``u_partition_5.u_u_bank_array.u_bank_3.u_ram`` alone, and its ``flags`` runs still set all 64 flags.
The four-state simulation in Icarus, which compiles the model too, gave FOUR-STATE PASS.

Seen failing
------------

The top's synthesized-netlist bench was built by hand with the tool's own build command and a copy of
the new model that lacks the ``u_`` rule. The ``stuck`` run then stopped at once, from all ones and
from seed 1:

::

   [0] %Fatal: fakeram_256x64.sv:91: Assertion failed in bsi_tb.dut.u_u_partition_0.u_bank_array.u_bank_0.u_ram.stuck_bit_check: +stuck_bank=u_partition_5,u_bank_3 matches no bank

The committed model, in the same build, stops the same way on ``+stuck_bank=u_partition_9,u_bank_3``,
a partition that does not exist.

Not run
-------

The top's mutants and coverage, and the scan shift simulation, which also compiles the model, were
not run with the new model. The ``stuck`` run on the top's final netlist cannot be judged until a top
built with the tree-stage fix has passed detailed routing.
