# Delphinus-BSI

Delphinus-BSI is a beam-sweep integrator and 2-D CA-CFAR detector on ASAP7 at 1.0625 GHz
(941.18 ps). The top level `bsi_top` holds eight copies of one hardened partition
`bsi_partition`, each with eight `fakeram_256x64` banks (64 in all). Both levels are built by our
own Yosys and OpenROAD flow, with scan, clock trees, routing and GDS. **The partition is signed off (SIGNOFF PASS, release run included); the top is not.** The top's last sign-off run (build of commit 2d61b81) passes setup, hold, clock slew, drc at two window draws and 27 checks in all, and fails on slew at four data pins (plus two pending rows it asks to remove and the record of older figures); the own checks were not run on that build; every open item is in `signoff/pending` and below. Release 1.0 is not cut, since the top is not signed off.

![routed top: partitions, spine and channels, with the clock trunk highlighted](runs/bsi_top_routed.png)

## Targets and results

The top's sign-off figures come from the build that the ECO stage, stage of last fixes and fill of
commit 2d61b81 made on the routed database of the flow at 3b8d9f9, and from its sign-off run "build
with the clock balance and the stage of last fixes" (`runs/top_signoff.rst`). The commit that
carries this README adds a slew repair to the stage of last fixes, which was built through GDS
but not signed off. Own-check figures are from the earlier build of 3b8d9f9, the flow's own stage reports and the
project's own checks (`runs/own_checks.rst`). The partition's come from its sign-off and release
runs of today on its databases, kept through script changes that do nothing at that level
(`runs/partition_signoff.rst`). Figures that rest
on the typical-only bank model or on the bank power figure are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at most 520 cycles a dwell | 516 | bench `workload`, top sign-off run |
| Stream and halo latency | at most 6 and 5 cycles | 6 and 4 | `make spine-latency` on RTL 66e4249 (`runs/spine_latency.rst`) |
| Coverage | 90% lines and branches | top 99.66% lines, 98.46% branches; partition 100%, 100% | top and partition sign-off runs |
| Mutants | 85% all, 70% control | top 96.7%, 100%; partition passes; survivors in `runs/mutants_survivors.txt` | top and partition sign-off runs |
| Partition cells | 25,000 estimate, 50,000 ceiling | 38,463 synthesized, 44,446 placed (CFAR_LANES 2, `runs/lanes.rst`) | partition sign-off run |
| Top cells | 13,000 estimate, 26,000 ceiling | 17,930 synthesized; size check passes (partitions not counted) | top sign-off run |
| Partition outline | 2:1 at 56%, die at most 22,600 um² | 211.896 x 106.392 um (22,544 um²), 60.39% | partition sign-off goals, `make check-utilization` |
| Top outline | die at most 228,000 um² | 897.534 x 252.99 um (227,070 um²); goal passes | top sign-off goals |
| Partition timing | met at sign-off | setup +10.2 ps (SS), hold +4.4 ps (FF) | partition sign-off run |
| Partition power, IR (estimates) | IR within its share | 9.44 mW, 0.53% | partition sign-off run |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; release run **SIGNOFF PASS**, 29 | `runs/partition_signoff.rst` |
| Top timing | met at sign-off | setup +19.0 ps (SS), hold +5.0 ps | top sign-off run (2d61b81 build) |
| Top clock trunk | partition pins at most 350 ps (SS), within 10 ps | 255.3 to 270.5 ps routed (15.1 ps spread); 335.5 to 337.3 ps estimated at the tree stage | `make check-clocks`, tree stage log (`runs/top_clock.rst`) |
| Clock slew and port skew | 60 ps at TT, skew at port registers within the budget | passes; port skew passes | top sign-off run (2d61b81 build) |
| Top IR and power (estimates) | summed drop at most 2.4% at workload power | top 1.052%, sum with the partition 1.578% (1.973% at 1.25 times); block power 86.97 mW | top sign-off run and `make check-ir` on the 3b8d9f9 build; power reads 87.44 mW on the 2d61b81 build |
| Top DRC | no class beyond a stock block's | passes on the default draw and on `--seed 2` (468 of 2,340 windows each) | top sign-off run and drc run (2d61b81 build) |
| SLVT share | at most 28% | 0.13% partition, 0.75% top | `make check-slvt` |
| Scan | 8 chains a partition, 4 at the top, balanced within one | 8 x 1,167 in the partition, 4 x 1,425 to 1,426 at the top; shift passes on the routed partition and the routed top (68 chains) | `scripts/scan_shift/run_shift.py`, `runs/scan.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass; what fails is slew on 4 data pins (in `signoff/pending`), two pending rows that now pass and the record of older figures | `runs/top_signoff.rst` (2d61b81 build) |

## Closed and open

Closed: specification and review tables (`doc/`), reference model, RTL of both levels, the
self-checking bench, spine latency monitor and four-state simulation, SDC for both levels and
modes, scan insertion and the shift simulation, and the flow to GDS with a scripted ECO stage. The
partition is signed off, its release run included. The top has a clock trunk designed for it (an
H-tree from the south-middle port to the eight partition pins, spine registers in cluster trees
delayed by the partition's insertion, `doc/plan.rst` and `runs/top_clock.rst`), registered east
ports, and a routed database and GDS built by `make`. On the top, equivalence, the RTL check, every
gate-level simulation (the March BIST stuck-bit runs included), power, IR, grid, port skew, hold
and LVS now pass at sign-off. The hand-off views are built by `make handoff`, and the grid note,
test register description and integration notes are in `doc/`.

RTL freeze was declared at commit e59d4c4. Two changes came after it, each with its reason:
`bsi_spine_pipe` marks its registers `keep`, because synthesis had merged the intake's and the
scheduler's hold pipes into one register at the centre of the spine (`runs/top_route.rst`); and the
east ports got two-entry skid buffers (`u_det_edge`, `u_beam_edge`, commits 3fe6fa9 and 66e4249),
because the first full sign-off run missed setup by 34.5 ps on `beam_ready` into a scheduler
register 570 um from its pin while `det_ready` fanned out into 64 registers along the spine. They
cost one cycle on each east port and no throughput, and their review is in `doc/design_review.rst`
(T1 to T7).

Open, with their figures in `signoff/pending`:
- Four data pins over the 320 ps slew limit at SS on the 2d61b81 build: two partition-7 output nets
  whose ECO buffers drive 162 and 170 um of wire, and one weak inverter in the merger; the ECO read
  these new nets without wire. The commit of this README repairs slew in the stage of last fixes on
  the extracted result, and the flow's STA then lists no pin over the limit, but that build has no
  sign-off run yet.
- Own checks (`runs/own_checks.rst`) were last run on the 3b8d9f9 build, where flat timing failed
  at SS and the clock balance read a spread of 94.7 ps. The ECO now balances each clock leaf on the
  extracted tree (395 leaves were -47.5 to +39.3 ps off target); its effect on the balance check
  has not been measured.
- The record check needs a sign-off run with `--record` on the build that is finally signed off.
- Review case T6 (stream_valid into the intake buffer's write enables) is no longer failing at
  sign-off; the RTL change it names was not made.

## Hand-off views

`make handoff` builds what chip integration takes from the final databases of both levels into
`build/handoff/`: the top's GDS with fill and the partition's GDS merged (checked against the
partition's own GDS), an abstract LEF (signal pins on M4 at the west and east edges and M5 at the
south, M1 to M8 blocked, the M9 bump fingers as VDD and VSS), Liberty timing models at SS, TT and FF
with the clock pin's insertion, SDC at the block's ports for `func` and `shift`, the final netlists
of both levels with and without fill and taps, and SPEF at each corner (ASAP7 has one RC set, so
the three are the same extraction). `make handoff-views` copies the LEF, Liberty and SDC, with
`MANIFEST.rst` (size and SHA-256 of every file, the commit and the source databases), into
`views/`, where they are committed and compared by sign-off with the built ones (`[[rebuilt]]`).
`make check-handoff` reads the views back and checks that the LEF, each Liberty view and the
netlist have the same pins and that two copies link, and `make check-handoff-bad` shows it failing
on a LEF without `tdo`. The integration notes, the grid note and the test register description are
`doc/integration.rst`, `doc/grid.rst` and `doc/test_register.rst`.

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

`make signoff` rebuilds both levels from a clean checkout to GDS, builds the hand-off views and
runs `signoff run` on each, partition first, then the project's own checks (`make own-checks`:
SLVT share, utilization and outline, clock balance, summed IR drop and flat timing). Stages are
also reachable one by one: `make bsi_partition-{synth,floorplan,pdn,place,cts,grt,route,final,gds,views}`
and the same for `bsi_top`, `make scan-shift`, `make layout-images`. A stage is redone when the
content of its scripts, constraints or settings section changes. `build/` should be a link to a
folder outside the checkout. The flow runs with `THREADS=8`, and its results repeat at that count.
