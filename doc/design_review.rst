Design review
=============

The plan was reviewed twice before the RTL was written, by reviewers who had only the requirements and
the plan. Each finding below is a failing case that they worked through, with the fix now in the
specification and the test or run that shows it. Bench runs are the ``+test=NAME`` runs of
``tb/bsi_tb.sv``. Flow and sign-off runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - R = 2 and the only last visit of slot 5 has a bad header. No pass runs, the merger waits for
       slot 5 for ever, the detection FIFOs fill and the stream stops.
     - high
     - A slot closes when the entry of its last visit is retired, whether the dwell was accepted,
       dropped or missed. The first accepted header opens the slot, not the visit number.
     - bench ``headers`` (dropped first and last visits at R = 2, a missed last visit)
   * - B2
     - A BIST starts while beats are in the spine and a pass runs. The BIST multiplexer takes the
       banks mid-access, good banks fail, and later visits add onto March data. ``trst_n`` mid-BIST
       leaves banks half written.
     - high
     - The start is honoured at a packet boundary, after the FIFOs and integrators drain and every
       closed pass has finished and left the merger. The BIST runs to completion whatever the start
       level or ``trst_n`` do, and a new frame starts afterwards.
     - bench ``bist`` (started mid-dwell with passes queued, ``trst_n`` mid-BIST)
   * - C1
     - 20 um M9 bump pads break the 2 um maximum width of M8 and M9, so the top fails DRC.
     - high
     - Each landing is a set of 2 um M9 fingers tied to 2 um M8 straps by via arrays. The fingers
       inside the footprints are the top's only supply pins.
     - ``bsi_top`` sign-off drc and ir on the trunk build of commit 3b8d9f9 and on the signed-off
       build of commit 988a09e (``runs/top_signoff.rst``): drc passes, with the spine's M5-to-M8
       stacks one column of cuts; ir gives 1.064% at the top and 1.590% summed with the partition
       on the signed-off build (estimates, ``make check-ir``)
   * - A1
     - R = 1, noise only, scale 2.0: about 580 detections a dwell exceed the 519 records that the
       output carries in 520 cycles.
     - medium
     - The record bound is stated, the reset scale is 4.0 and the workload scene lies inside the bound.
       Above it the stream is throttled and nothing is lost.
     - bench ``workload`` (``dwell_cycles``) and ``backpressure`` (passes of 909 and 731 records)
   * - A2
     - With four range bins a word, a seven-column buffer cannot hold the window, and the FIFOs need
       about 2,050 flops, so the flop count and outline were low.
     - medium
     - The engine sweeps group by group with three word groups plus staging. FIFO widths corrected.
     - first partition synthesis, ``runs/``
   * - B3
     - ``det_ready`` low while every dwell mismatches. Nothing writes a bank or uses a credit, so the
       stream keeps flowing and status records overflow.
     - medium
     - A header is taken only while the merger's event queue has at least 8 free entries, the most
       that one packet can produce.
     - bench ``backpressure`` (``det_ready`` low for 7,000 cycles with mismatching dwells)
   * - B4
     - ``rst_n`` falls during beat 200 and a registered ready stays high while the intake resets.
       After reset beat 201 is taken for a header and the next 512 beats are misframed.
     - medium
     - Each port's handshake comes from the same reset stage as the logic behind it, with the
       latencies stated in cycles. Credits reset to zero. Headers carry a marker that no other beat
       can hold, and the intake hunts for it after a reset or a malformed packet.
     - bench ``reset`` (``rst_n`` at beat 200, a transfer in the first cycle after) and ``headers``
   * - B5
     - A configuration packet straddles the first beam of a frame, which then runs with the new
       codebook and the old scales.
     - medium
     - The packet is staged and moved to the shadow in one step on its last beat, and applies to the
       first frame whose first beam is issued after that.
     - bench ``config`` (a packet with gaps across a frame start)
   * - C2
     - The bank's Liberty charges 2.69 pJ every clock cycle, so ungated banks draw 2.86 mW each and
       191 mW in all.
     - medium
     - Each bank's clock is gated by its access. The extra 0.14 mW a bank brings an accessed cycle to
       3 mW.
     - ``bsi_partition`` sign-off power and ir, passed in the partition's full sign-off run, which
       signed it off (``runs/partition_signoff.rst``: power 9.44 mW and IR drop 0.53% against 0.6%,
       both estimates resting on the bank power figure)
   * - C3
     - 13,600 um² for 25,000 cells is three times ASAP7's cell area, so the outline sat near 30%
       utilization, and the banks' pins are on their long edge.
     - medium
     - First estimate 197 by 99 um, fixed at the first synthesis. Banks upright in MY and R0 pairs
       facing a shared pin channel.
     - floorplan check in CI, first partition synthesis in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Dwells still upstream at a BIST or a reset are later checked against new queue entries and
       use them up, so every later dwell is dropped. Without popping on a mismatch, one lost dwell
       hangs the block.
     - high
     - Every beam transfer has a sequence number that the dwell header returns. Older numbers are
       dropped without popping, a newer one retires the skipped entries, and a time-out retires an
       entry when every outstanding dwell is lost. The count runs on through a BIST.
     - bench ``headers`` (stale, unexpected and time-out), ``revisit16`` (jumps ahead) and ``bist``
       (old dwells after the BIST)
   * - R2
     - A codebook change mid-frame overwrites the active set while slots 13 to 15 are outstanding,
       and their records come out with the new beam.
     - medium
     - The slot close carries the beam from the last visit's tag, and the records use it.
     - bench ``config`` (records of slots measured before the change carry the old beam)
   * - R3
     - Discarding queued passes for a BIST leaves a neighbour waiting for halo words, so the merger
       never sees eight markers and the BIST never begins.
     - high
     - No pass is discarded. Every closed pass finishes in all partitions and drains through the
       merger before the banks are tested.
     - bench ``bist`` (slow ``det_ready`` with passes queued at the start)
   * - R4
     - The close is sent on the last visit's header, so the pass reads rows that are not yet
       integrated and competes with the integrator for the bank.
     - high
     - For an accepted last visit the close follows the final data beat on the same ordered path,
       and the partition starts its pass after the integrator's last write.
     - bench ``revisit1`` and ``workload`` (a pass on partial sums gives wrong detections)
   * - R5
     - After a reset, a configuration body beat whose scale puts ``0xA`` in bits [15:12] is taken for
       a header.
     - medium
     - Every beat other than a header holds zero in all eight reserved nibbles, configuration bodies
       included, and the fields are laid out around them.
     - bench ``reset`` (``rst_n`` after a configuration header, a large scale first afterwards) and
       ``headers`` (a body beat with a reserved bit set)

Review of the clock trunk and the edge ports
--------------------------------------------

The top's clock trunk and the registered east ports changed the architecture after the RTL freeze,
so the plan's new sections went to one more reviewer with only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Taking the port budgets from the ideal edge at the ``clk`` port, an output register clocked at
       about 620 ps at SS leaves 441 ps (det) and 396 ps (beam) minus 652 ps of derated insertion,
       so the east ports miss by 210 to 305 ps.
     - high as reported
     - None needed in the design. The timing chapter takes every port budget from the mean clock
       arrival at the registers (``at_mean_arrival``), so the insertion that the port registers
       share with that reference is not charged to the port. What remains is their spread, which
       sign-off bounds as the skew at port registers. The plan now says where the budgets count
       from.
     - sign-off ``slack`` and ``clocks`` (port skew) on the top
   * - T2
     - The same reading gives input hold at the port registers 126 to 216 ps short at SS.
     - medium as reported
     - None needed, for the reason under T1: the minimum input delay of 0 counts from the mean
       register arrival.
     - sign-off ``slack`` (hold at SS and FF)
   * - T3
     - The plan's "a few ps" between partitions leaves out OCV on the unshared clock path. Pairs
       across the root (1 and 2, 6 and 5) share only the root buffer, so about 500 ps a side is
       unshared and 5% OCV costs them about 50 ps of hold at SS.
     - medium
     - The plan now counts the unshared path. The halo links are register to register inside the
       partitions, so their hold margin must come from the partition's halo budgets, and flat
       timing at FF checks it on the final netlists.
     - flat timing at SS and FF (``make flat-timing``), sign-off ``slack``
   * - T4
     - The column delay target is set at SS only. If the partition's tree and the spine's delay
       cells scale differently to FF, the spine can come 13 ps early at FF on every spine link.
     - medium
     - Open in the tree stage, which balances at SS. Hold at FF is checked by sign-off and by flat
       timing, and the own clock check reads both corners.
     - sign-off ``slack`` (hold at FF), ``make check-clocks``
   * - T5
     - A BIST waits for the beam buffer to empty. With ``beam_ready`` held low after a reset, two
       beams sit in the east skid and the BIST never starts.
     - medium
     - Kept as specified: a BIST starts only once the beams offered have been taken, so no beam is
       lost to it. The tester sequence holds ``beam_ready`` high (test register description), and
       the interface states the wait.
     - bench ``bist``; the tester sequence in the test register description
   * - T6
     - ``stream_valid`` still reaches the intake buffer's 256 write enables (14 ps short at SS in
       the first full run), and only the 271.6 ps of spine delay hides it now.
     - medium
     - Checked on the rebuilt top before any RTL change. A fix that costs no cycle would write the
       buffer whenever ``stream_ready`` is high and let ``stream_valid`` move only the pointers.
     - sign-off ``slack`` on the top

The skid buffers also changed when a beam is issued, which the plan's review did not cover because
the rule lives in the interface. The testbench found it:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T7
     - A frame's last beam waits at ``beam_ready`` while a configuration packet arrives. The
       scheduler has already issued the next frame's first beam into the skid with the old beam
       set, where the interface then said the new set applies.
     - medium
     - The interface now lets the scheduler issue up to three beams ahead of the port's
       transfers, and a configuration applies to beams issued after it. Whether a packet that
       arrives while a beam waits reaches the next frame depends on timing, which integrators must
       allow for.
     - bench ``handshake`` (a frame's last beam held across a configuration packet, with four
       beams issued and unretired)

The reviewer found no fault in the skid buffers under back-pressure (ready low for many cycles,
ready toggling, valid toggling), in a reset with beats held in the skid, in the cycle budgets (stream
6, halo 4, 516 cycles a dwell) or in the trunk's geometry against the floorplan.
