Four-state simulation of the top
================================

``make four-state`` (``scripts/four_state/four_state.mk``) has Yosys elaborate the RTL of
``bsi_top`` with ``read_slang -D SYNTHESIS``, ``proc`` and ``opt_clean`` into plain Verilog, with the
hierarchy kept and no ``setundef``, so every register without a reset starts as X. Icarus Verilog 13
then runs ``scripts/four_state/bsi_four_state_tb.sv`` on it, with the banks from
``tb/fakeram_256x64.sv`` and the clock gate from the kit's own Verilog model, read in place.

The testbench holds ``rst_n`` low for 24 cycles, pulses ``trst_n``, answers every beam transfer with
a dwell of heavy-tailed noise, and toggles ``beam_ready`` and ``det_ready`` at random. A second core
reset falls at cycle 1,900, in mid-traffic, and the run ends at cycle 2,600. An IDCODE scan runs
through the TAP meanwhile. From the 16th cycle of the first reset on, every cycle is judged at the
falling edge of ``clk``:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Judged
   * - ``stream_ready``, ``beam_valid``, ``det_valid``
     - every cycle
   * - ``beam_id``, ``det_data``, ``scan_out[63:0]``
     - every cycle
   * - ``tdo``
     - every cycle once ``trst_n`` has risen
   * - each partition's ``in_credit``, ``det_valid``, halo valids and credits, ``bist_done`` and
       ``bist_fail``
     - every cycle

A bit that is X or Z fails the run, and so does a run in which no beam is transferred, no record
leaves, the IDCODE reads wrong, or any of the partition outputs above never rises.

Result
------

The run on the current RTL passes in 23 s, elaboration included::

   note: 2585 cycles judged, 13 beam transfers, 2533 beats, 4 dwells, 927 records, IDCODE 1b510001
   note: partition outputs high in partition-cycles: in_credit 2466, det_valid 976, halo valid 672, halo credit 660
   FOUR-STATE PASS

Seen failing
------------

We removed the reset of ``phase_q`` from a copy of ``rtl/bsi_bist_control.sv`` in the build folder
and ran the same target on the sources with that copy in its place::

   sed '/if (reset_q) begin/,/end else begin/{/phase_q       <= IDLE;/d}' rtl/bsi_bist_control.sv \
       > build/verif/four_state_bad/bsi_bist_control.sv
   make four-state FOUR_STATE_DIR=build/verif/four_state_bad \
       FOUR_STATE_SOURCES="<the two file lists, with the copy for rtl/bsi_bist_control.sv>"

The BIST hold then stays unknown, and through the intake so does ``stream_ready`` as soon as the
reset ends::

   FOUR-STATE FAIL cycle 29: stream_ready bit 0 is x
   FOUR-STATE FAIL cycle 38: beam_valid bit 0 is x
   FOUR-STATE FAIL: the traffic did not reach every port
   FOUR-STATE FAIL: 11194 unknown output bits

.. list-table::
   :header-rows: 1

   * - RTL
     - Unknown output bits
     - Verdict
   * - As committed
     - 0
     - FOUR-STATE PASS
   * - ``phase_q`` without reset
     - 11,194
     - FOUR-STATE FAIL

Not covered
-----------

The partitions' data outputs, the scan chains (``scan_en`` and ``test_mode`` are
held at 0) and a BIST are not judged here. Yosys's multiplexers turn an X select into X even where
both inputs agree, so the run is, if anything, more pessimistic than the RTL.
