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
