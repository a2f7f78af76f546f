Test register and scan
======================

A tester reaches Delphinus-BSI in two ways. The test access port (``tck``, ``tms``, ``tdi``,
``tdo``, ``trst_n``) runs on its own 25 MHz clock and gives access to the test register, which
starts the March C− BIST of all 64 banks and reads back its result. The scan ports (``scan_en``,
``test_mode``, ``scan_in[67:0]``, ``scan_out[67:0]``) give full scan of every core flop in 68
chains, shifted on ``clk``. The TAP lives at the centre of the top's spine in ``bsi_tap``, and the
core side of the BIST handshake in ``bsi_bist_control`` and ``bsi_spine_test``.

Test access port
----------------

The TAP controller follows the state diagram of IEEE Std 1149.1-2001, *IEEE Standard Test Access
Port and Boundary-Scan Architecture*, clause 6. Every register shifts least significant bit first,
and ``tdi`` enters at the selected register's most significant bit. ``tdi`` and ``tms`` are sampled
on the rising edge of ``tck``. ``tdo`` changes on the falling edge and is driven to 0, not left
floating, outside Shift-IR and Shift-DR. The instruction and the start level are updated on the
falling edge in Update-IR and Update-DR.

The instruction register is 4 bits long and loads ``0101`` in Capture-IR, so its two low bits
capture ``01`` as clause 7 of the standard asks.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Captures
   * - ``0001``
     - IDCODE, also selected in Test-Logic-Reset
     - Identification register, 32 bits
     - ``0x1B510001``
   * - ``0100``
     - TESTREG
     - Test register, 66 bits
     - Start level, done and fail flags (below)
   * - ``1111`` and every other code
     - BYPASS
     - Bypass register, 1 bit
     - 0

The identification value follows clause 12 of the standard: version 1 in bits [31:28], part number
``0xB510`` in bits [27:12], manufacturer identity 0 in bits [11:1] and 1 in bit 0. The value is
fixed in ``bsi_tap``, so both instances on the chip return the same code, and a manufacturer
identity other than 0 needs a change to the RTL.

The port has no boundary-scan register and no EXTEST or SAMPLE/PRELOAD instruction, which the
standard requires of a whole component. Those belong to the chip's own TAP, and this port is meant
to sit behind it or beside it (see *Delphinus-BSI integration*).

Test register
-------------

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Capture-DR
     - Update-DR
   * - 0
     - ``start``
     - The start level now held
     - Sets the start level
   * - 1
     - ``done``
     - BIST done, through a two-flop synchronizer on ``tck``
     - Ignored
   * - [65:2]
     - ``fail``
     - Bit 8p + b + 2 is the fail flag of bank b in partition p, and all are 0 while ``done``
       reads 0
     - Ignored

Bank b of partition p is the macro ``u_partition_p/u_bank_array/u_bank_b/u_ram``. For example, a
fault in bank 3 of partition 5 sets register bit 45, which is bit 43 of the 64-bit flag word
(``0x0000080000000000``).

BIST
----

Each partition runs March C− on its eight banks one after another, and all eight partitions run at
once. The elements are ⇕(w0), ⇑(r0, w1), ⇑(r1, w0), ⇓(r0, w1), ⇓(r1, w0) and ⇕(r0), with all-zero
and all-one words, so a bank takes 10 × 256 = 2,560 operations and a partition 20,480 at one
operation a cycle. A read that differs from the expected word sets its bank's flag. The banks are
left at zero.

A BIST starts on a rising edge of the start level as seen in the core clock domain. ``done`` falls
when it starts and rises when every partition has finished, and ``done`` and the flags then stay
until the next start or ``rst_n``. The start level may fall at any time after the core has seen it,
because a running BIST always runs to completion.

Tester sequence
~~~~~~~~~~~~~~~

The sequence below starts BIST on all 64 banks and reads ``done`` and the 64 flags. It needs
``clk`` running at 941.18 ps, ``rst_n`` high for at least 16 cycles before, ``scan_en`` and
``test_mode`` at 0 and ``beam_ready`` high. After ``rst_n`` the scheduler offers a beam at once,
and a BIST waits until an offered beam has been taken, so with ``beam_ready`` held low the BIST
never starts. ``stream_valid`` may stay low and ``det_ready`` may be either level when there is no
traffic.

.. list-table:: BIST from Test-Logic-Reset
   :header-rows: 1

   * - Step
     - ``tms`` (``tdi``)
     - TCK cycles
   * - Go to Run-Test/Idle
     - 0
     - 1
   * - Load TESTREG: Select-DR, Select-IR, Capture-IR, Shift-IR, four bits ``0,0,1,0`` with
       ``tms`` high on the last, Update-IR, Run-Test/Idle
     - 1, 1, 0, 0, 0, 0, 0, 1, 1, 0 (``tdi`` 0, 0, 1, 0 on the four shifts)
     - 10
   * - Write start 1: Select-DR, Capture-DR, Shift-DR, 66 bits with ``tms`` high on the last,
       Update-DR, Run-Test/Idle
     - 1, 0, 0, then 65 × 0 and 1, then 1, 0 (``tdi`` 1 first, then 65 × 0)
     - 71
   * - Wait in Run-Test/Idle
     - 0
     - 500
   * - Read and write start 0: the same scan with all 66 ``tdi`` bits 0. The first bit out is
       ``start`` (1), the second ``done`` (1), then the 64 flags, bank 0 of partition 0 first
     - as for the write
     - 71
   * - Total
     -
     - 653 (26.1 us)

The BIST itself takes 20,504 ``clk`` cycles from the start level to ``done``, which is 19.30 us or
483 TCK cycles. The two-flop synchronizers and the walk from Run-Test/Idle to Capture-DR add a few
more, so ``done`` reads 1 after about 485 cycles in Run-Test/Idle, and the 500 of the table leave a
margin of 15. If ``done`` reads 0, the tester repeats the last scan, 71 TCK cycles each time, until
it reads 1. Note that the reading scan writes the start level back to 0, which the next BIST needs
for its rising edge. At any other ``clk`` period the wait scales with the 20,504 cycles.

This sequence was checked against the bench run ``test=bist`` of ``tb/bsi_tb.sv``, in
``signoff run signoff/bsi_top.toml --only lock,design,bench`` on the RTL of commit b3a81d1 (every
bench run passed). That run loads TESTREG and writes the start level with the same scans, polls
the test register with back-to-back 71-cycle scans and reads ``done`` at the seventh poll with no
flag set, and its ``stuck`` run reads exactly the flag of its stuck bank. The 20,504 cycles and the
wait of about 485 TCK cycles come from a Verilator simulation of the table's sequence with no
traffic, which is not kept in the repository. It gave the same figures on the RTL of commit b3a81d1
and of commit 3fe6fa9, which added the skid buffers at the east ports. In that simulation ``done`` read 0 after
480 cycles in Run-Test/Idle and 1 after 485 and 500, and the BIST never started with ``beam_ready``
held low.

Starting in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~

A start may come at any time. The scheduler stops offering new beams, but a beam already offered
stays offered until it is taken, and the intake goes on taking packets until every issued beam has
been taken at the beam port. The intake learns this a few cycles after the last transfer, because
the level crosses the beam port's skid buffer and the spine, so a dwell header offered in the cycle
after that transfer is still decoded, and one offered 8 or more cycles after it is not. The core
honours the start at the first packet boundary after that, or at once if the intake is hunting. The intake then holds ``stream_ready`` low, although its input
buffer may already have taken up to two beats of the next packet, which wait there until the BIST is
over. Every slot that has closed finishes its pass in all partitions and leaves through the merger,
so no pass is discarded. The intake then emits a status record with code 4 that lists the slots that
were open, flushes the expected-beam queue and clears every slot. Only then are the banks tested, so
the 20,504 cycles count from the end of this drain, whose length depends on the traffic and on
``det_ready``. A tester that starts a BIST in traffic must therefore poll ``done`` rather than rely
on the fixed wait.

When ``done`` rises, traffic resumes with a new frame at slot 0, visit 0. The sums of the
interrupted frame are lost. A dwell whose beam was issued before the BIST and whose header the
intake decodes after it stopped, a header held in its input buffer included, is dropped (status code
1). The bench run ``test=bist`` starts a BIST in the middle of a dwell with passes queued and
``det_ready`` slowed, and resets the TAP with ``trst_n`` while the BIST runs. Its second phase starts
one while an upstream with a one-dwell buffer streams, which takes the next beam only once the dwell
before it has gone. *Delphinus-BSI
interface*, section Test access port and BIST, gives the full behaviour.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - TAP state
     - Instruction
     - Start level
     - BIST in progress
   * - ``trst_n`` low (asynchronous)
     - Test-Logic-Reset
     - IDCODE
     - 0
     - Runs to completion. ``done`` and the flags can be read afterwards
   * - Five ``tck`` cycles with ``tms`` high
     - Test-Logic-Reset
     - IDCODE
     - Unchanged
     - Runs to completion
   * - ``rst_n`` low
     - Unchanged
     - Unchanged
     - Unchanged
     - Abandoned. ``done`` and the flags clear, and the banks hold no defined data

``trst_n`` must be held low at power-up. Without it the start level keeps whatever value it powers
up with, and if that is 1, the tester's first write of 1 makes no rising edge. The TAP works from
the first rising edge of ``tck`` after ``trst_n`` rises. A start level that is already high when
``rst_n`` ends starts nothing, so after a core reset the tester writes 0 and then 1. A TAP reset
never disturbs traffic.

Scan
----

Every flop on ``clk`` is a scan flop (``SDFH``), 9,467 in each partition and 6,583 in the top's own
logic. The 94 flops on ``tck`` stay off the chains, so the TAP can be used to set up a scan test. The
chains run in parallel, and the longest sets the length of a load.

.. list-table:: Chains of the build whose views are in ``views/``
   :header-rows: 1

   * - Chains
     - Ports
     - Flops
     - Parity
   * - 8p + c, for c = 0 to 2 of partition p = 0 to 7
     - ``scan_in[8p+c]`` to ``scan_out[8p+c]``
     - 1,184 each
     - Not inverting
   * - 8p + c, for c = 3 to 7 of partition p = 0 to 7
     - ``scan_in[8p+c]`` to ``scan_out[8p+c]``
     - 1,183 each
     - Inverting
   * - 64, 65, 66
     - ``scan_in[64:66]`` to ``scan_out[64:66]``
     - 1,646 each
     - Not inverting
   * - 67
     - ``scan_in[67]`` to ``scan_out[67]``
     - 1,645
     - Inverting

ASAP7's scan flop has only a ``QN`` output, so each flop on a chain inverts. A chain with an odd
number of flops delivers the complement of the bit shifted in, and one with an even number delivers
it as shifted. The lengths and parities come from the chain files of that build
(``build/bsi_partition/scan_chains.txt`` and ``build/bsi_top/scan_chains.txt``, written when the
chains are stitched after placement). The partition's chains are the same in every instance. The
top's four chains are stitched by location, so their lengths can change with each build of the top.

.. list-table:: Scan pins in each step
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
     - Functional and BIST
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``clk``
     - 10 ns (100 MHz)
     - One or more pulses at 10 ns
     - 941.18 ps
   * - ``scan_in``
     - Pattern
     - Held
     - 0
   * - ``trst_n``
     - 0
     - 0
     - 0 in functional operation, 1 while the TAP is used

``scan_en`` is the test enable of every clock gate (banks, CFAR engine, halo registers, BIST engine
and merger), so every flop shifts. ``test_mode`` deselects every bank, so scan patterns never write
a bank and the banks are tested by the BIST alone. A load of the longest chain takes 1,646 cycles,
16.5 us at 100 MHz. Sign-off times shift at 10 ns with ``scan_en`` and ``test_mode`` held at 1, and
the scan ports with 3 ns outside the block, driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.
No mode is signed off for capture at the functional period with ``test_mode`` at 1, so capture
pulses are given at the shift period. The reset synchronizer is on the chains too, so after a scan
test ``rst_n`` must be applied for at least 16 cycles with ``scan_en`` and ``test_mode`` at 0 before
functional use. In functional operation ``scan_out`` toggles with the last flop of each chain and
carries nothing of use.

The chain lengths and parities were checked by the shift simulation
``scripts/scan_shift/run_shift.py`` (``make scan-shift``) on the final databases of both levels of
that build, the top with the partition's netlist under all eight instances. It pushed random bits
through every chain with ``scan_en`` and ``test_mode`` at 1 and ended with ``SCAN SHIFT PASS: 8
chains`` for the partition and ``SCAN SHIFT PASS: 68 chains`` for the top, each chain at the
length and parity of the table (``runs/scan.rst``).

.. list-table:: Shift timing at 10 ns (sign-off, estimates where they rest on the bank model)
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Partition setup, SS
     - +5,717.5 ps
     - Partition sign-off, ``runs/partition_signoff.rst``
   * - Partition hold, FF
     - +2.7 ps
     - Partition sign-off, ``runs/partition_signoff.rst``
   * - Top setup, SS
     - +644.9 ps
     - Top sign-off, ``runs/top_signoff.rst``
   * - Top hold, FF
     - +6.7 ps (the scan hop from ``row_end_down_data[27]`` into ``row_end_down_data[23]``, the same path as in functional mode)
     - Top sign-off, ``runs/top_signoff.rst``
