Spine latencies in the workload
===============================

The specification bounds two spine latencies: a beat reaches its partition FIFO at most 6 cycles
after the west-edge input register, and a halo transfer takes at most 5 cycles from the sender's
register to the receiver's buffer, the row-end pair included. Both are internal, so the sign-off
bench cannot see them. It may not reach inside the design, and a ``bind`` in its files fails the
design check (``bench/inside: 1 places where the bench reaches inside the design ... bind
bsi_partition``).

``make spine-latency`` (``tb/latency.mk``) builds the unchanged bench with Verilator and binds
``tb/bsi_spine_monitor.sv`` into ``bsi_top``, then runs ``+test=workload``. The monitor counts
rising edges of ``clk``:

* stream: from the edge that writes the beat into the intake's input buffer to the edge that writes
  it into the partition's input FIFO, less the cycles the intake held it in the buffer for flow
  control (header check, credits, inserted beats);
* halo: from the edge that loads the sender's output register to the edge that loads the receiver's
  buffer row.

It prints ``FIGURE stream_latency_cycles`` and ``FIGURE halo_latency_cycles`` (the maxima) at the end
and fails the run on a beat over its bound, on a beat it cannot match and on a run with no data,
halo or row-end beat. The bounds can be changed with ``+stream_latency_bound=N`` and
``+halo_latency_bound=N`` in ``SPINE_LATENCY_ARGS``.

Result
------

On the current RTL (two CFAR lanes)::

   FIGURE stream_latency_cycles 6
   FIGURE halo_latency_cycles 4
   note: 26624 data beats, longest 11 cycles counting the wait in the input buffer
   note: 4480 halo beats, longest 2 cycles within a row and 4 over the 640 row-end beats
   LATENCY PASS

.. list-table::
   :header-rows: 1

   * - Latency
     - Bound
     - Measured maximum
   * - Input buffer to FIFO, partitions 2 to 5
     - 6
     - 6
   * - Halo, within a row
     - 5
     - 2
   * - Halo, row-end pair 3 and 4
     - 5
     - 4

The stream figure sits exactly at its bound, so one more spine stage to partitions 2 to 5 would
break it. Counted from the input buffer without taking off the wait there, the first data beats
after a dwell header take up to 11 cycles, because the intake holds them while it checks the header
against the expected-beam queue. We read the specification's 6 cycles as the spine's own latency,
and the interface document should say so.

Seen failing
------------

With a bound one below each measured figure the target fails:

.. code-block:: text

   make spine-latency SPINE_LATENCY_ARGS=+stream_latency_bound=5
   LATENCY FAIL cycle 53: data beat to partition 2 took 6 cycles, bound 5

   make spine-latency SPINE_LATENCY_ARGS=+halo_latency_bound=3
   LATENCY FAIL cycle 571: halo beat from partition 4 to 3 took 4 cycles, bound 3

Not covered
-----------

Only the workload run is measured. Runs with a core reset would leave beats in flight that the
monitor cannot match. The target is not part of ``signoff run`` and is called on its own.
