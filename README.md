# Delphinus-BSI

Delphinus-BSI is a beam-sweep integrator and 2-D CA-CFAR detector on ASAP7 at 1.0625 GHz
(941.18 ps). The top level `bsi_top` holds eight copies of one hardened partition
`bsi_partition`, each with eight `fakeram_256x64` banks (64 in all). Both levels are built by our
own Yosys and OpenROAD flow, with scan, clock trees, routing and GDS. **The design is not signed
off**: the open items are listed below and in `signoff/pending`.

![routed partition](runs/bsi_partition_routed.png)

The top after global routing, with its M8 and M9 mesh and bump fingers:

![top level](runs/bsi_top_global_routed.png)

## Targets and results

Partition figures come from the build of commit a604d22 and its sign-off run; the top's from the
runs `place-4` and `grt-1` of `runs/runs.csv`, on the flow of the commit that follows it.
Figures that rest on the typical-only bank model or on the bank power figure are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at most 520 cycles a dwell | 516 | bench `workload` |
| Stream and halo latency | at most 6 and 5 cycles | 6 and 4 | `make spine-latency` (`runs/spine_latency.rst`) |
| Coverage | 90% lines and branches | 99.7% lines, 98.4% branches | `signoff run --only coverage` in CI |
| Mutants | 85% all, 70% control | 93.3%, 100%; 2 survivors with reasons (`runs/mutants_survivors.txt`) | `signoff run --only mutants` in CI |
| Partition cells | 25,000 estimate, 50,000 ceiling | 38,471 synthesized, 47,679 routed (CFAR_LANES 2; `runs/lanes.rst`) | `make bsi_partition-synth`, `-final` |
| Top cells | 13,000 estimate, 26,000 ceiling | 17,134 synthesized, 22,752 placed | `make bsi_top-synth`, placement run `place-4` |
| Partition outline | 2:1 at 56% | 211.896 x 106.392 um, 55.05% synthesized, 60% routed | `make check-floorplan`, final stage |
| Partition timing (SS setup, FF hold) | met at sign-off | setup +10.2 ps (SS), hold -16.6 ps (SS) on one scan input path | `signoff run signoff/bsi_partition.toml` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass, slack fails on that one hold path | same run (`runs/partition_signoff.rst`) |
| Placed setup, top | about -47 ps or better | -32.7 ps | placement run `place-4` |
| Top after global route | | setup -86.4 ps, hold -40.3 ps, no overflow | run `grt-1` (`runs/top_route.rst`) |
| Top detailed route, GDS, sign-off | SIGNOFF PASS | not reached in this pass | |
| SLVT share | at most 28% | 0.1% partition, 2.8% top | final and global-route reports |
| Scan | 8 chains a partition, 4 at the top, balanced within one | 8 x 1,167; 4 x 1,419 to 1,420; shift passes on the routed partition (8 chains) and on a placed top (68 chains) | `make check-floorplan`, `scripts/scan_shift/run_shift.py`, `runs/scan.rst` |

## Closed and open

Closed: specification and review table (`doc/`), reference model, RTL of both levels, the
self-checking bench (ten runs), the partition's bench entry, spine latency monitor and four-state
simulation, SDC for both levels and modes, scan insertion and the shift simulation, and the flow to
GDS with a scripted timing ECO, which has built the partition. The partition is routed, and `signoff run` has been run on it in
full. RTL freeze is declared at commit e59d4c4, the last RTL change. Later RTL changes need a
reason from a report, a review or a failing test.

Open, with their figures in `signoff/pending`:
- `bsi_partition` fails only `slack`: hold of -16.6 ps at SS (-10.0 ps at FF) from `scan_in[0]` to
  the first flop of chain 0, which sits behind a late input-FIFO clock gate. The eco stage's hold
  repair left it (`runs/partition_signoff.rst`). Power (9.44 mW) and IR drop (0.53% against 0.6%)
  pass, as estimates resting on the bank power figure.
- The top has been taken through global routing only. Its setup after global routing is -86.4 ps
  and its hold -40.3 ps. The worst paths come from the spread of its own clock tree (about 130 ps
  across the 900 um spine), which leaves port registers far from the mean arrival that the port
  budgets count from (`runs/top_route.rst`). Its detailed routing, ECO, GDS and `signoff run` are
  the next work. Its figures rest on the views of the partition before the last synthesis change.
- The own checks (`make own-checks`) have been run only on earlier databases (`runs/own_checks.rst`).
  The summed IR drop, flat timing and the top's clock balance need the routed top.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS
counts). It also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout
(for the GDS), ImageMagick `convert` (for the layout pictures) and Python 3 with pytest.
`.ci/run` installs pytest.

## Commands

The test command, which `.ci/run` calls, is `make ci`: model tests, the bench with coverage and
mutants of `bsi_top`, the partition's bench, the spine latency monitor, the four-state
simulation, the partition through placement with scan, the top's synthesis, early sign-off of
both levels and the floorplan and chain check.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs `signoff run` on each,
partition first, then the project's own checks (`make own-checks`: SLVT share, utilization and
outline, clock balance, summed IR drop and flat timing). Stages are also reachable one by one:
`make bsi_partition-{synth,floorplan,pdn,place,cts,grt,route,final,gds,views}` and the same for
`bsi_top`, `make scan-shift`, `make layout-images`. A stage is redone when the content of its
scripts, constraints or settings section changes. `build/` should be a link to a folder outside
the checkout.
