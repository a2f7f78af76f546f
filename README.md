# Delphinus-BSI

Delphinus-BSI is a beam-sweep integrator and 2-D CA-CFAR detector on ASAP7 at 1.0625 GHz
(941.18 ps). The top level `bsi_top` holds eight copies of one hardened partition
`bsi_partition`, each with eight `fakeram_256x64` banks (64 in all). The design is not signed
off: it has been taken through placement at both levels, and routing, scan, clock trees and the
full sign-off run are still open.

![placed top level](runs/bsi_top_placed.png)

## Targets and results

Figures come from commit 9ae3b48 and earlier, on the runs listed in `runs/runs.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at most 520 cycles a dwell | 516 | bench `workload` (`signoff run --only bench`) |
| Placed setup, partition (SS, 5% OCV, 30 ps) | about -47 ps or better | -4.2 ps | `make bsi_partition-place` |
| Placed setup, top | about -47 ps or better | -45.5 ps (estimate: floorplan check bypassed, earlier RTL) | flow run at c7dbf29 |
| Partition outline | 2:1 at 56% | 218.376 x 109.656 um, 55.0% placed | `make check-floorplan` |
| SLVT share | at most 28% | 0.2% partition, 0.8% top | placement reports |
| Partition cells | 25,000 estimate, 50,000 ceiling | 43,976 synthesized (CFAR_LANES 4) | `make bsi_partition-synth` |
| Top cells | 13,000 estimate, 26,000 ceiling | 18,465 (quick synthesis of the current merger) | merger rework |
| Coverage | 90% lines and branches | 99.5% lines, 98.0% branches | `signoff run --only coverage` |
| Mutants | 85% / 70% | 90% / 95%, 4 survivors (runs/mutants_survivors.txt) | `signoff run --only mutants` |
| Setup and hold at every corner, IR, DRC, LVS | sign-off | not run | |

## Closed and open

Closed: specification (`doc/interface.rst`, `doc/plan.rst`, `doc/timing.rst`), review table
(`doc/design_review.rst`), reference model (`model/`), RTL of both levels, the self-checking
bench (nine runs, all passing), SDC for both levels and modes, the flow through placement.

Open:
- The top's floorplan stage stops on one unconstrained endpoint (`u_reset.u_sync.meta_q`, fed by
  `rst_n` under a `set_max_delay`), which the flow's own check counts and sign-off does not.
- `CFAR_LANES` stays at 4. At 2 the partition has 38,473 cells, nearest the 25,000 estimate, but
  every setting is far over it; the column buffer's enable multiplexers are the largest share.
- `part_index` is not registered in the partition; the partition's only failing paths start there.
- Four mutants survive; they need directed tests.
- Scan insertion, clock trees, routing, views from a routed database, GDS and the full
  `signoff run` at both levels have not been run.

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS counts),
Yosys with `read_slang`, OpenROAD, Verilator and Python 3 with pytest. `.ci/run` installs pytest.

## Commands

The test command, which `.ci/run` calls, is `make ci`: model tests, bench, coverage and mutants
of `bsi_top`, the partition through placement and its views, the top's synthesis, early sign-off
of both levels and the floorplan check. `make bsi_top-place` runs the top through placement.
`build/` should be a link to a folder outside the checkout.
