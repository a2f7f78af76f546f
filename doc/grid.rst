Power grid
==========

The supply enters Delphinus-BSI only through the package bumps, which land on M9 over the whole
die. From there the top's M9 and M8 mesh carries it across the die, down to the spine's own cells
through M5 straps and rails, and into the eight partitions through their M7 straps. Each partition
has one grid of its own that is the same in all eight instances, at R0 in the south row and at R180
in the north row. The widths and pitches below are set in ``flow/settings/bsi_top.tcl`` and
``flow/settings/bsi_partition.tcl`` and drawn by ``flow/pdn_top.tcl`` and ``flow/pdn_partition.tcl``.
Every figure was read back from the final databases of the build that the flow of commit 30b0a94
(with the top's later stages from commits e195bb5 and 642c415) made (``build/bsi_partition/6_final.odb`` and ``build/bsi_top/6_final.odb``), whose views are in
``views/``.

Bumps
-----

The bumps form a checkerboard at 50 um pitch, centred on the 897.534 by 252.99 um die. There are 18
columns and 5 rows, so 45 bumps of each net. The first bump centre is at (23.767, 26.495) um and
carries VDD, and a bump in column c and row r carries VDD when c + r is even.

M8 and M9 shapes may be at most 2 um wide, so a bump does not land on a pad. It lands on seven 2 um
M9 fingers at 3 um pitch, each 20 um long, which fill its 20 by 20 um footprint. These fingers are the
top's supply pins. Each finger is tied by a via array to every M8 strap of its net that lies wholly
inside the footprint. A VDD footprint holds two VDD straps, and a VSS footprint only one VSS strap,
because the lower VSS strap starts 0.495 um below the footprint. A VSS landing therefore has half
the M8 vias of a VDD landing.

Top grid
--------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch of one net (um)
     - Where
   * - M9
     - Bump fingers, vertical, 20 um long
     - 2
     - 3 (seven to a bump)
     - Over each bump
   * - M9
     - Straps, vertical, a VDD and a VSS strap 3 um apart midway between two bump columns (VDD at
       x = 45.267 um, VSS at 50.267 um, then every 50 um)
     - 2
     - 50
     - Die height
   * - M8
     - Straps, horizontal, VDD at y = 1 um and VSS at 6 um, then every 10 um, 25 of each
     - 2
     - 10
     - Die width, over the partitions and the spine
   * - M5
     - Straps, vertical, VSS and VDD 0.072 um apart, 166 of each. A strap stops 1 um short of
       the spine's edge where it would pass within 0.3 um of a partition's M5 signal pin
     - 0.12
     - 5.4
     - Spine only
   * - M1, M2
     - Rails along the cell rows
     - 0.018
     - 0.54
     - Spine rows only

No top grid is drawn in the channels between partitions or in the west and east columns, except for
the M8 and M9 mesh that passes over them.

Partition grid
--------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch of one net (um)
   * - M7
     - Pins, vertical straps over the full height. 19 VDD straps with one on the partition's
       vertical centre line, and 20 VSS straps halfway between them
     - 0.544
     - 10.8
   * - M6
     - Straps, horizontal, VSS and VDD 0.096 um apart
     - 0.288
     - 10.8
   * - M5
     - Straps, vertical, VSS and VDD 0.072 um apart
     - 0.12
     - 5.4
   * - M4
     - The banks' own supply bars, joined to the M5 straps
     -
     -
   * - M1, M2
     - Rails along the cell rows
     - 0.018
     - 0.54

The M7 pins are the same at R0 and R180. A VDD strap lies on the centre line and the others follow
at 10.8 um, with the VSS straps 5.4 um off, so a turn by 180 degrees maps every VDD strap onto a VDD
strap and every VSS strap onto a VSS strap. For example, the westmost VSS strap is centred 3.348 um
from the west edge and the eastmost 3.348 um from the east edge. In either row an M8 strap of the
same net crosses every M7 pin strap each 10 um and is joined to it there, so all eight instances
join the mesh the same way.

Vias between levels
-------------------

.. list-table::
   :header-rows: 1

   * - Join
     - Cuts
   * - M8 to M9, at each strap crossing and under each finger
     - 17 by 18 at 0.114 um pitch
   * - M7 pin to M8, where an M8 strap lies wholly over a partition
     - 26 rows by 7 columns at 0.078 um pitch (fewer where the strap overhangs the partition's edge)
   * - M5 to M8 in the spine, on each of V5, V6 and V7
     - One column of up to six cuts at 0.078 um pitch
   * - M6 to M7 in the partition
     - 3 rows by 2 columns at 0.08 um by 0.34 um pitch

The spine's stacks from M5 to M8 are kept to one short column of cuts. A stack over the whole 2 um
height of an M8 strap leaves M6 landings taller than the 0.64 um that M6 allows and V6 cuts closer
than 0.045 um, which is what the top's first full sign-off run found (768 M6 width and 59,893 V6
spacing markers). The settings ``m5_m8_cut_pitch`` (0.078 um) and ``m5_m8_max_rows`` (6) in
``flow/settings/bsi_top.tcl`` now give a column of six cuts with 0.444 um landings, as read from the
power grid stage of the rebuild. Sign-off's drc passes on the top built with this stack, on the build of the
views among others (``runs/top_signoff.rst``).

IR drop
-------

The specification allows 3% per rail at 1.25 times the workload's power. Static drop scales with
current, so the limit is 2.4% at the workload's power, or 16.8 mV at the typical corner's 0.7 V.
The drops of the two levels add, because a partition's pins sit at whatever the mesh delivers to
them. The partition takes 0.6% of the 2.4%, from its M7 pins to its cells, and the top 1.8%, from
the bumps to the partition pins and its own cells. Both shares are the ``ir_drop_pct`` limits in
``signoff/bsi_partition.limits.toml`` and ``signoff/bsi_top.limits.toml``.

Every power and IR figure in this section is an estimate, because it rests on the bank power
figure: the bank's typical-only Liberty view, gated by access, plus 0.14 mW for each bank
(``macro_mw``), which brings an accessed cycle to 3 mW. Sign-off solves the partition with every M7
pin strap as an ideal source over its whole length, so the drop along an M7 strap between two joins
to M8 (at most 10 um apart) is not in the partition's figure.

The rows below give each figure with the run that made it, all on the build of the views.

.. list-table:: IR drop at the workload's power, typical corner, 0.7 V (estimates)
   :header-rows: 1

   * - Rail
     - Figure
     - Value
     - Limit
     - Run
   * - VDD
     - Partition drop
     - 0.368% (2.58 mV)
     - 0.6%
     - Partition sign-off, ``runs/partition_signoff.rst``
   * - VSS
     - Partition drop
     - 0.438% (3.07 mV)
     - 0.6%
     - Partition sign-off, ``runs/partition_signoff.rst``
   * - Worse rail
     - Top drop
     - 0.879% (6.15 mV) on VSS; VDD 0.825% (5.77 mV)
     - 1.8%
     - Top sign-off (``runs/top_signoff.rst``), workload power 91.80 mW for the whole block with
       each partition at its own 9.729 mW
   * - Worse rail
     - Sum of both levels
     - 1.317% (9.22 mV), 1.646% at 1.25 times the workload's power
     - 2.4% (3% at 1.25 times)
     - ``make check-ir`` on both sign-off folders (``runs/own_checks.rst``)

At 1.25 times the workload's power the partition's drops become 0.46% on VDD and 0.55% on VSS,
against 3% for the sum. These two figures are scaled from the partition's sign-off run, not solved.

The partition's figures were solved with the activity of ``u_partition_0`` in the top's workload
run. Every partition takes the same share of each dwell and runs the same passes, so we expect the
other seven to draw about the same, but their own activity has not been solved. The VSS drop leads
in the partition, and the VSS landings of the bumps also have the fewer M8 vias, so VSS is the rail
to watch in the top's figure.

Workload power
--------------

.. list-table:: Power in the workload run, typical corner (estimates)
   :header-rows: 1

   * - Level
     - Power
     - Run
   * - Partition (``u_partition_0``)
     - 9.73 mW, of which banks 3.50 mW, clock 2.16 mW and leakage 1.08 mW
     - Partition sign-off, ``runs/partition_signoff.rst``
   * - Top with its eight partitions
     - 91.80 mW, of which 77.83 mW in the partitions (each at the 9.729 mW of its own run) and
       4.62 mW in the top's clock network
     - Top sign-off (``runs/top_signoff.rst``)
   * - Top's own cells
     - 13.97 mW (the block less its partitions)
     - Same

At 91.80 mW the block draws about 131 mA at 0.7 V, or 2.9 mA for each of its 45 VDD bumps.
