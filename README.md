# Delphinus-BSI

Delphinus-BSI is a beam-sweep integrator and 2-D CA-CFAR detector on ASAP7 at 1.0625 GHz
(941.18 ps). The top level `bsi_top` holds eight copies of one hardened partition
`bsi_partition`, each with eight `fakeram_256x64` banks (64 in all). Both levels are built by our
own Yosys and OpenROAD flow, with scan, clock trees, routing and GDS. **Release 1.0 is cut from
commit 988a09e's flow: both levels are signed off (SIGNOFF PASS) and pass `signoff run --release`.**
The top's sign-off and release runs are on the build that the flow of commit 988a09e made (setup
+20.5 ps at SS, hold +7.2 ps at FF, 31 checks in the release run); the partition's are on its
routed databases. **`make -j2 signoff` from a clean clone of commit fd3c4a3, on a new machine with
an empty `build/`, rebuilt both levels from synthesis, and their final databases came out
byte-identical to the signed-off ones** (SHA-256 in `views/MANIFEST.rst`). In that run the
partition gave SIGNOFF PASS (28 checks); the top's run failed only `rebuilt`, since the new TT
view lists `trst_n`'s two setup arcs in the other order, so the views were written again from this
build (commit fb6d552) and the top's sign-off command, the one `make signoff-top` runs, gave
SIGNOFF PASS (31 checks) on the same build (`runs/top_signoff.rst`). Two of the project's own
checks still miss on that build: flat timing across the hierarchy at SS (-19.2 ps on three
partition inputs) and the clock balance between the partitions and the spine registers (90.4 ps
against 25 ps). They are listed below and in `signoff/pending`.

**The current flow is ahead of the signed-off build and is not signed off.** Commit ea2ca19 keeps
every register of `bsi_spine_port`, the fix at the cause of the flat-timing misses, and commits
5524f18, 6360b8a and 7167662 change the stage of last fixes and the ECO's clock trees. The first build
with the kept registers (trial I, `runs/own_checks.rst`) read +132.9 ps across the spine's
partition ports in flat timing at SS, where the signed-off build reads -19.2 ps, but failed
sign-off's slack, clocks and electrical checks behind the merger's clock gates, a fault of the
ECO that commit 6360b8a removes. The build of commit 7167662 failed sign-off's slack by 3.9 ps at SS on one clock-gating
check in the merger (clocks and electrical passed), with a clock spread of all of 64.1 ps. Commit
02e6103 adds a clock trim stage after the last fixes; its first build brought the partition pins
from 23.0 to 1.5 ps of spread in the stage's own log, but left 11 of its new nets open (fixed in
the same commit, not yet rebuilt), missed setup by 1.4 ps on the same class of merger path, and
showed that the partition's sign-off must be run again, since commit ea2ca19 changed a file that
it reads (`runs/own_checks.rst`). Until it
is, `views/`, `runs/signoff.csv` and the figures below are those of the signed-off build, and
`make signoff` on the current flow builds a different top, whose `rebuilt` check fails until its
views are written again.

![routed top: partitions, spine and channels, with the clock trunk highlighted](runs/bsi_top_routed.png)

## Targets and results

Every top figure below comes from the build that the flow of commit 988a09e made, and the clean
rebuild by `make` from commit fd3c4a3 gave the same databases and the same figures in its own
sign-off and own-check runs (ECO stage, stage
of last fixes and fill on the routed database of the trunk build, whose earlier stages have the
same scripts at 988a09e), from its sign-off run with `--record` and its release run
(`runs/top_signoff.rst`), and from the project's own checks on the same build
(`runs/own_checks.rst`). The partition's figures come from its sign-off and release runs on its
routed databases (`runs/partition_signoff.rst`), which the later commits do not change: their
flow edits act only under top settings. Figures that rest on the typical-only bank model or on
the bank power figure are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at most 520 cycles a dwell | 516 | bench `workload`, top sign-off run |
| Stream and halo latency | at most 6 and 5 cycles | 6 and 4 | `make spine-latency` on RTL 66e4249 (`runs/spine_latency.rst`) |
| Coverage | 90% lines and branches | top 99.66% lines, 98.46% branches; partition 100%, 100% | top and partition sign-off runs |
| Mutants | 85% all, 70% control | top 96.7%, 100%; partition passes; survivors in `runs/mutants_survivors.txt` | top and partition sign-off runs |
| Partition cells | 25,000 estimate, 50,000 ceiling | 38,463 synthesized, 44,446 placed (CFAR_LANES 2, `runs/lanes.rst`) | partition sign-off run |
| Top cells | 13,000 estimate, 26,000 ceiling | 17,922 synthesized; 16,561 counted by the size check (buffers and ties aside, partitions not counted) | top sign-off run |
| Partition outline | 2:1 at 56%, die at most 22,600 um² | 211.896 x 106.392 um (22,544 um²), 60.39% | partition sign-off goals, `make check-utilization` |
| Top outline | die at most 228,000 um² | 897.534 x 252.99 um (227,067 um²); goal passes | top sign-off goals |
| Partition timing | met at sign-off | setup +10.2 ps (SS), hold +4.4 ps (FF) | partition sign-off run |
| Partition power, IR (estimates) | IR within its share | 9.44 mW, 0.53% | partition sign-off run |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks; release run **SIGNOFF PASS**, 29; clean rebuild by `make -j2 signoff`: **SIGNOFF PASS**, 28 | `runs/partition_signoff.rst` |
| Top timing | met at sign-off | setup +20.5 ps (SS), hold +7.2 ps (FF), every mode and corner | top sign-off and release runs |
| Top clock trunk | partition pins at most 350 ps (SS), within 10 ps | 249.1 to 272.5 ps routed (23.4 ps spread, over the plan's 10 ps) | `make check-clocks-top` (`runs/top_clock.rst`) |
| Clock slew and port skew | 60 ps at TT; port skew within 5% of the period | 54.9 ps; 17.0 ps (limit 47.1 ps) | top sign-off run |
| Top IR and power (estimates) | summed drop at most 2.4% at workload power | top 1.064% (VSS), sum with the partition 1.590% (1.988% at 1.25 times); block power 87.44 mW | top sign-off run, `make check-ir` |
| Top DRC | no class beyond a stock block's | passes on the default draw and on `--seed 2` (468 of 2,340 windows each) | top sign-off and release runs, drc run with `--seed 2` (`runs/top_signoff.rst`) |
| SLVT share | at most 28% | 0.13% partition, 0.86% top | `make check-slvt` |
| Scan | 8 chains a partition, 4 at the top, balanced within one | 8 x 1,167 in the partition, 4 x 1,425 to 1,426 at the top; shift passes on the routed partition and the signed-off top (68 chains) | `scripts/scan_shift/run_shift.py`, `runs/scan.rst` |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks (with `--record`); release run **SIGNOFF PASS**, 31; clean rebuild (fb6d552 views): **SIGNOFF PASS**, 31 | `runs/top_signoff.rst` |
| Flat timing (own check) | no negative slack at SS and FF, no boundary pin over its limits | **fails at SS**: setup -19.2 ps on 3 partition inputs; hold +13.7 ps; FF passes (setup +175.6, hold +3.5 ps); no boundary pin over its limits. Trial I (kept port registers, not signed off): +132.9 ps across the spine's partition ports at SS, misses only behind the merger's gates (-34.6 ps SS, -12.7 ps hold FF) | `make flat-timing` (`runs/own_checks.rst`) |
| Clock balance (own check) | partitions and facing spine registers within 25 ps | **fails**: registers -24.6 to +58.0 ps from their partition at SS, 90.4 ps spread of all (85.9 at FF); means within 7 ps. Trial I (not signed off): pins 20.7 ps, registers -30.8 to +32.3 ps, spread of all 63.1 ps at SS (40.2 at FF) | `make check-clocks-top` (`runs/own_checks.rst`) |

## Closed and open

Closed: specification and review tables (`doc/`), reference model, RTL of both levels, the
self-checking bench, spine latency monitor and four-state simulation, SDC for both levels and
modes, scan insertion and the shift simulation, and the flow to GDS with a scripted ECO stage. The
partition and the top are signed off, with their release runs. The top has a clock trunk designed for it (an
H-tree from the south-middle port to the eight partition pins, spine registers in cluster trees
delayed by the partition's insertion, `doc/plan.rst` and `runs/top_clock.rst`), registered east
ports, and a routed database and GDS built by the committed flow (`make` up to detailed routing,
the ECO, last fixes and fill by their scripts, see Release 1.0). On the top, equivalence, the RTL check, every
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
same figures as before (`runs/own_checks.rst`). It is not in release 1.0.

Open, with their figures in `signoff/pending` (own checks on the signed-off build; sign-off
of that build holds nothing open, and the current flow is not yet signed off):
- Flat timing at SS misses setup by 19.2 ps on three partition inputs of the signed-off build.
  The cause common to them is that synthesis merged the ports' equal registers: one reset
  register for all eight ports, placed 440 um from partitions 7 and 0, and 320 of the RTL's 1,024
  `in_data` registers, one of them driving up to four partitions' pins across the spine. Buffers
  at the slow pins were tried twice and are not the fix (`runs/own_checks.rst`). Commit ea2ca19
  keeps every register of `bsi_spine_port`; its first build (trial I) read +132.9 ps at SS and
  +12.4 ps of hold at FF across the spine's partition ports, and +13.5 and +4.6 ps of hold inside
  the partitions. Its only misses lay behind the merger's clock gates: the ECO's clock balance
  had moved 139 late leaves up a level, most of them onto the outputs of `ICGx1` gates, which
  then drove up to nine buffers (setup -34.6 ps, hold -12.7 ps, slew 386.6 ps and port skew
  107.6 ps at sign-off). Commit 6360b8a lets a leaf move only onto a net that a buffer drives;
  on the same routed database its ECO moved no leaf. Next: build that commit through the stage
  of last fixes, fill and GDS, write the views and sign it off with `--record`.
- Trial I also failed clock slew at TT (78.9 ps on 4 test-register pins, limit 60 ps): a
  test-clock net with 14 register clock pins and 8 buffer inputs over 63 um, which the ECO does
  not split because it counted only register clock pins against its bound of 20. Commit 7167662
  counts every load; in its ECO run the net, with 18 register clock pins, was split in two.
  Not yet built through sign-off.
- Clock balance: 90.4 ps against 25 ps on the signed-off build, where seven clock leaves that the
  ECO moved onto a net driven 100 to 145 um away are 34 to 58 ps late and the partition pins
  spread 23.4 ps. Trial I, with the kept registers and leaf moves bounded to 60 um, read the
  pins at 20.7 ps, the registers -30.8 to +32.3 ps from their partition and a spread of all of
  63.1 ps at SS (40.2 ps at FF). What limits it is the trunk's second level as routed (its column
  buffers put out their edge about 24 ps apart) and the 23 ps step of the ECO's leaf balance
  (`BUFx4`); a finer delay step and a trim of the trunk's column buffers on extracted arrivals
  are not yet tried.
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
written from the clean rebuild of commit fd3c4a3 (`views/MANIFEST.rst`), whose databases are those
of the signed-off build; the LEF, SDC, SS and FF views are byte-identical to the ones written
before, and the TT view differs only in the order of two arcs of `trst_n`. The read-back check
passes on them.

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
SLVT share, utilization and outline, clock balance, summed IR drop and flat timing). Stages are
also reachable one by one: `make bsi_partition-{synth,floorplan,pdn,place,cts,grt,route,final,gds,views}`
and the same for `bsi_top`, `make scan-shift`, `make layout-images`. A stage is redone when the
content of its scripts, constraints or settings section changes. `build/` should be a link to a
folder outside the checkout. The flow runs with `THREADS=8`, and its results repeat at that count.
