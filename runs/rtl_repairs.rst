Pass queue and BIST start repairs
=================================

Two faults lost data or hung the block on legal input. Both were shown first by bench phases written
from the specification and run on the RTL of commit 2745edc, then mended in the RTL, and the same
phases pass after the mend. Runs: ``signoff run signoff/bsi_top.toml --only lock,design,bench`` on
each commit, and the same bench built without assertions where noted.

Pass queue overflow
-------------------

A slot whose last visit is missed or dropped closes at once, whatever pass its bank already has
pending, so the bank stall does not bound the passes waiting in a partition. What bounds them is the
event-queue rule: a header is decoded only while 8 of the merger's 16 event entries are free, and
one packet adds at most five events, so up to 13 closes are in flight, one running and 12 waiting.
The queue held 8.

The second phase of ``test=backpressure`` puts ten passes in flight with ``det_ready`` low (R = 2,
visit 1 of slots 0 to 7 accepted, the dwells of slots 8 and 9 lost, slot 10's header retiring both
as missed)::

   2745edc:               %Error: bsi_cfar_pass_queue.sv:51: Assertion failed in
                          bsi_tb.dut.u_partition_0.u_cfar.u_pass_queue.queue_never_overflows
   2745edc, no asserts:   BENCH FAIL cycle 48293: partition 1 record detection slot 1 ... cut 2009
                          s 79343, expected ... cut 5106 s 162257
   37b8550 (16 entries):  PASS

The case asks for ``det_ready`` to stay low for 40,000 cycles. The bench fails any run with no
transfer for 30,000 cycles, so it rises about 3,000 cycles after the overflow point. The overflow
happens when slot 10's header is checked, so the shorter stall still shows it.

BIST start with a one-dwell upstream
------------------------------------

The intake stopped at the first packet boundary after the hold and finished its drain only once
every issued beam had been taken. An upstream that takes a beam only once the dwell before it has
gone then never took the next beam, so the two waits formed a loop. The intake now goes on taking
packets under the hold until the scheduler's quiet level arrives, and stops at the first boundary
after it.

The second phase of ``test=bist`` streams from such an upstream and writes start 1 and 0 while
dwell 2 is paused::

   2745edc, 37b8550:      BENCH FAIL cycle 667927: BIST done not read after 200 polls
   84347d2:               PASS

The reference model follows the new rule, and ``test=handshake``'s expectations were generated
again. With them, ``handshake`` fails on both earlier commits (``got status code 4 ..., expected |
pass, end-of-beam slot 2``) and passes on 84347d2.

Result on commit 7fe4637
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - Top bench
     - 15 of 16 (handshake failed on the new intake with the old model)
     - 16 of 16, the runs 64 s in all (50 s before)
   * - Partition bench
     - 13 of 13
     - 13 of 13 (it lists ``backpressure`` and ``bist`` too, so it runs both phases)
   * - Model tests
     - 16
     - 20, each new one seen failing on a broken copy of the model

``.ci/run`` on a clean clone of commit 7fe4637 with an empty HOME passed (24 min 41 s, beside a
layout run on 8 threads). In it the top's coverage was 99.66% of lines and 98.46% of branches, and
mutants 96.7% (29 of 30) and 100% of control (20 of 20), the figures of the signed-off RTL. The
survivor at
``rtl/bsi_bist_control.sv:84`` (``drain_armed_q``) is the one listed in ``runs/mutants_survivors.txt``.
On a broken intake the ``bist`` phase fails only at its 200-poll limit, about 70 to 80 s of
simulation, which makes such mutants slow to kill. Gate-level simulation of the new RTL needs the
new layout and has not been run.
