# Delphinus-BSI

![routed top: partitions, spine and channels, with the clock trunk highlighted](runs/bsi_top_routed.png)

Delphinus-BSI is a beam-sweep integrator and 2-D CA-CFAR detector on ASAP7 at 1.0625 GHz
(941.18 ps). The top level `bsi_top` holds eight copies of one hardened partition
`bsi_partition`, each with eight `fakeram_256x64` banks (64 in all). Both levels are built by our
own Yosys and OpenROAD flow, with scan, clock trees, routing and GDS.

Both levels are signed off on the current RTL and flow. The build was made from synthesis by the
flow of commit 30b0a94, with the top's later stages on its routed database from commit e195bb5
(sign-off fixes and threshold swaps) and commit 642c415 (clock balance and input paths, threshold
swaps only):
- `bsi_partition` gives **SIGNOFF PASS** with 28 checks (`--record`, setup +8.7 ps at SS, hold
  +2.7 ps at FF) and with 29 under `--release`, drc passes on a second draw of windows, and its
  shift simulation passes (`runs/partition_signoff.rst`, `runs/scan.rst`);
- `bsi_top` gives **SIGNOFF PASS** with 30 checks (`--record`, setup +16.4 ps at SS, hold +6.7 ps
  at FF, `runs/top_signoff.rst`), and its shift simulation passes on all 68 chains. The stages
  after the closure make named edits for port skew, clock slew, transition and a `tck` hold path,
  then balance the routed clock tree and give the input paths their margin by threshold swaps,
  each with its reason in `flow/settings/bsi_top.tcl`.

`views/` and the top's rows of `runs/signoff.csv` are this build's. Of the project's own checks on
it, SLVT, utilization, the IR sum (1.317%, an estimate) and flat timing at SS and FF pass; the
clock balance fails (a spread of all of 52.6 ps at SS against 25 ps, `signoff/pending`,
`runs/own_checks.rst`).

Release 1.0 is cut from commit 988a09e's flow, whose build was signed off at both levels and passed
`signoff run --release`; `make -j2 signoff` from a clean clone of commit fd3c4a3 rebuilt it
byte-identical (SHA-256 in the manifest of that time, `runs/top_signoff.rst`). The current RTL
holds two repairs made after it, and the current flow differs from it by the kept port registers,
the clock trees of the ECO and every stage after the ECO (Closed and open, below). No release run
and no drc on a second draw have been made on the top of a later build.

## Targets and results

Every figure below comes from the build whose views are in `views/`: the current RTL through the
flow of commit 30b0a94 and the top's later stages of commits e195bb5 and 642c415, with the sign-off
runs of both levels with `--record` (`runs/top_signoff.rst`, `runs/partition_signoff.rst`) and the
project's own checks on the same databases (`make own-checks`, `runs/own_checks.rst`). Figures that rest on the
typical-only bank model or on the bank power figure are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at most 520 cycles a dwell | 516 | bench `workload`, top sign-off run |
| Stream and halo latency | at most 6 and 5 cycles | 6 and 4 | `make spine-latency` on RTL 66e4249 (`runs/spine_latency.rst`) |
| Coverage | 90% lines and branches | top 99.66% lines, 98.46% branches (also on the current RTL in CI); partition 100%, 100% | top and partition sign-off runs, `.ci/run` (`runs/rtl_repairs.rst`) |
| Mutants | 85% all, 70% control | top 96.7%, 100%; on a second draw (`--seed 2`, current RTL) 90.0%, 100%; partition passes; survivors in `runs/mutants_survivors.txt` | top and partition sign-off runs, `--only mutants --seed 2` |
| Partition cells | 25,000 estimate, 50,000 ceiling | 39,130 synthesized, 45,421 logic cells in the final database (CFAR_LANES 2, `runs/lanes.rst`) | partition sign-off run, `make check-slvt` |
| Top cells | 13,000 estimate, 26,000 ceiling | 19,544 synthesized; 18,126 counted by the size check (buffers and ties aside, partitions not counted) | top sign-off run |
| Partition outline | 2:1 at 56%, die at most 22,600 um² | 211.896 x 106.392 um (22,544 um²), 61.02% | partition sign-off goals, `make check-utilization` |
| Top outline | die at most 228,000 um² | 897.534 x 252.99 um (227,067 um²); goal passes | top sign-off goals |
| Partition timing | met at sign-off | setup +8.7 ps (SS), hold +2.7 ps (FF) | partition sign-off run |
| Partition power, IR (estimates) | IR within its share | 9.73 mW, 0.44% | partition sign-off run |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks with `--record` (checkout of commit f4673cc, and again beside the top's new stages on the checkout of commit b70b574); `--release` passes with 29 checks (checkout of commit 21ee06b), and drc passes on a second draw (`--seed 2`) | `runs/partition_signoff.rst` |
| Top timing | met at sign-off | setup +16.4 ps (SS), hold +6.7 ps (FF), every mode and corner | top sign-off run |
| Top clock trunk | partition pins at most 350 ps (SS), within 10 ps | 263.4 to 298.4 ps routed (35.0 ps spread, over the plan's 10 ps) | `make check-clocks-top` (`runs/own_checks.rst`) |
| Clock slew and port skew | 60 ps at TT; port skew within 5% of the period | 50.0 ps; 35.9 ps (limit 47.1 ps) | top sign-off run |
| Top IR and power (estimates) | summed drop at most 2.4% at workload power | top 0.879% (VSS), sum with the partition 1.317% (1.646% at 1.25 times); block power 91.80 mW | top sign-off run, `make check-ir` |
| Top DRC | no class beyond a stock block's | passes on the default draw (468 of 2,340 windows); `--seed 2` passed on the build of release 1.0 and was not run on this build | top sign-off run (`runs/top_signoff.rst`) |
| SLVT share | at most 28% | 0.16% partition, 1.30% top | `make check-slvt` |
| Scan | 8 chains a partition, 4 at the top, balanced within one | 1,183 to 1,184 in the partition, 1,645 to 1,646 at the top; shift passes on both levels (8 and 68 chains) | `make scan-shift` (`scripts/scan_shift/run_shift.py`), `runs/scan.rst` |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks (with `--record`); no release run on this build (release 1.0: 31 on the build of 988a09e) | `runs/top_signoff.rst` |
| Flat timing (own check) | no negative slack at SS and FF, no boundary pin over its limits | passes: SS setup +13.6 ps, hold +12.5 ps; FF setup +189.5 ps, hold +1.9 ps; no boundary pin over its limits | `make flat-timing` (`runs/own_checks.rst`) |
| Clock balance (own check) | partitions and facing spine registers within 25 ps | **fails**: partition pins 35.0 ps apart and registers -37.2 to +10.1 ps from their partition at SS, 52.6 ps spread of all (51.8 at FF) | `make check-clocks-top` (`runs/own_checks.rst`) |

## Closed and open

Closed: specification and review tables (`doc/`), reference model, RTL of both levels, the
self-checking bench, spine latency monitor and four-state simulation, SDC for both levels and
modes, scan insertion and the shift simulation, and the flow to GDS with a scripted ECO stage. The
partition and the top are signed off on the current RTL and flow (release runs on the build of
release 1.0 for the top). The top has a clock trunk designed for it (an
H-tree from the south-middle port to the eight partition pins, spine registers in cluster trees
delayed by the partition's insertion, `doc/plan.rst` and `runs/top_clock.rst`), registered east
ports, and a routed database and GDS built by the committed flow (its ECO, last fixes, clock trim,
closure, sign-off fixes, threshold swaps, clock balance and input paths run on the routed database). On the top, equivalence, the RTL check, every
gate-level simulation (the March BIST stuck-bit runs included), power, IR, grid, port skew, setup,
hold, slew, drc and LVS pass at sign-off. The hand-off views are built by `make handoff`, and the grid note,
test register description and integration notes are in `doc/`.

RTL freeze was declared at commit e59d4c4. Three changes came after it, each with its reason:
`bsi_spine_pipe` marks its registers `keep`, because synthesis had merged the intake's and the
scheduler's hold pipes into one register at the centre of the spine (`runs/top_route.rst`); and the
east ports got two-entry skid buffers (`u_det_edge`, `u_beam_edge`, commits 3fe6fa9 and 66e4249),
because the first full sign-off run missed setup by 34.5 ps on `beam_ready` into a scheduler
register 570 um from its pin while `det_ready` fanned out into 64 registers along the spine. They
cost one cycle on each east port and no throughput, and their review is in `doc/design_review.rst`
(T1 to T7). Commit ea2ca19 marks every register of `bsi_spine_port` `keep`, because synthesis had
merged the ports' equal stream and reset registers (320 of the 1,024 `in_data` registers were
left, one driving the pins of up to four partitions), which flat timing at SS read as -19.2 ps.
It changes no cycle: bench, mutants, coverage, the spine latencies and the four-state run give the
same figures as before (`runs/own_checks.rst`). It is not in release 1.0, and it is in the last signed-off build.
Two repairs came after the layout, each with a bench phase that fails without it
(`runs/rtl_repairs.rst`): `bsi_cfar_pass_queue` holds 16 passes, because missed or dropped last
visits close their slots at once and up to 12 passes can wait behind a running one, and
`bsi_intake` under a BIST hold takes packets until the scheduler's quiet level arrives, because an
upstream that takes a beam only once its dwell has gone otherwise never let the drain finish.

Open, with its figures in `signoff/pending`:
- Clock balance (own check): a spread of all of 52.6 ps at SS (51.8 ps at FF) against 25 ps, with
  the partition pins 35.0 ps apart and spine registers -37.2 to +10.1 ps from their partition;
  these are also over the figures of the build of commit 78016c3's flow (49.3 ps, 40.1 ps and
  15.2 ps). The partitions of the east column (`u_partition_3` and `4`) sit about 32 ps after the
  others: the clock trim put a delay cell ahead of that column's leaf buffer, on the trunk's branch
  net, which its incremental route then gave a wire 18 ps slower. The clock balance stage works by
  threshold swaps, which keep every wire, and reaches at most a few ps on one column; its swaps on
  the trunk are bounded by `beam_ready`'s setup into `u_beam_edge`, whose registers hang on the
  same column. An edit on a branch net is routed again with new wires, and taking the column's
  leaf buffer out instead left the delay cell driving the leaf net with 88 ps of slew (trial-Z in
  `runs/runs.csv`; its script is kept in `flow/trials/`, outside the flow and CI, and ran on the
  flow files that preceded commit 642c415). Next: a trim that puts its delay behind the leaf buffer and never edits a branch
  net, built from the clock trim stage on, or the trunk's branch nets routed by script.
- The top's `drc` with another `--seed` and its release run were not run on a later build than
  release 1.0's; the new partition passed both (`runs/partition_signoff.rst`). The run of both
  levels above is a rebuild from synthesis by `make`, but it was started stage by stage (`make
  bsi_partition-gds bsi_partition-views`, then `make bsi_top-gds`, resumed from its saved
  stages), not as one `make signoff`.
- Review case T6 (stream_valid into the intake buffer's write enables) no longer fails at sign-off;
  the RTL change it names was not made.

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
`doc/integration.rst`, `doc/grid.rst` and `doc/test_register.rst`. The committed views were
written from the current build by `make handoff-views THREADS=8` (`views/MANIFEST.rst`, which
names the checkout of commit b70b574 with the flow files of commit 642c415 not yet committed), and
sign-off's `rebuilt` check passed on them in the top's sign-off run.

## Release 1.0

Release 1.0 is cut from commit 988a09e's flow and RTL, with the records that follow it. On that
flow:
- `bsi_top`: `signoff run --record` gives SIGNOFF PASS (30 checks) and `signoff run --release`
  SIGNOFF PASS (31 checks), `runs/top_signoff.rst`.
- `bsi_partition`: SIGNOFF PASS (28 checks) and release SIGNOFF PASS (29 checks) on its routed
  databases, the release run repeated on the checkout of commit 485dfef,
  `runs/partition_signoff.rst`.
- Open at release: flat timing at SS and the clock balance, both own checks, above and in
  `signoff/pending`.

How the build was made: the first build ran every stage of the partition and the top's stages up
to detailed routing through `make`, and the top's ECO stage, stage of last fixes, fill and GDS one
by one with the same committed scripts. `make -j2 signoff THREADS=8` from a clean clone of commit
fd3c4a3 then ran the whole of it end to end on a new machine (partition about two hours, top about
three, each beside other runs): both final databases are byte-identical to the first build's, the
partition's sign-off passed in that run, and the top's passed on the views written again from it
(commit fb6d552), as above. The own checks that `make signoff` runs last stop at the clock balance,
which fails; they were run with `make -k` and give the figures of the table.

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
SLVT share, utilization and outline, clock balance, summed IR drop and flat timing) and the scan
shift simulation of both levels on their final databases (`make scan-shift`). All of these run
with `make -k`, and the target fails when any of them fails. Stages are
also reachable one by one: `make bsi_partition-{synth,floorplan,pdn,place,cts,grt,route,final,gds,views}`
and the same for `bsi_top`, `make scan-shift`, `make layout-images`. A stage is redone when the
content of its scripts, constraints or settings section changes. `build/` should be a link to a
folder outside the checkout. The flow runs with `THREADS=8`, and its results repeat at that count.
