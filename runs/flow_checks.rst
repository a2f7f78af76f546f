Flow check for untimed endpoints
================================

Every OpenROAD stage stops on a constraint that names nothing or leaves an endpoint untimed. The
top's floorplan stage stopped on one endpoint, the D pin of the reset synchronizer's first stage
(``u_reset.u_sync.meta_q``). Only ``rst_n`` reaches it, and ``rst_n`` has no input delay, because it
is asserted asynchronously. ``check_setup -unconstrained_endpoints`` lists such an endpoint, although
the SDC bounds it with ``set_max_delay -ignore_clock_latency -from [get_ports rst_n]``.

The check now asks the timer for each endpoint that ``check_setup`` lists and fails only where no path
to it has a finite required time. Unclocked logic, loops and bad generated clocks still fail on
``check_setup``'s own report.

Seen failing: the partition's netlist with a copy of its SDC in which ``rst_n`` had lost its input
delay. Without a ``set_max_delay`` the stage stopped with ``untimed endpoints: rst_n_q$_DFF_P_/D``;
with ``set_max_delay 900 -from [get_ports rst_n]`` added it passed.
