# Delphinus-BSI

Delphinus-BSI is a beam-sweep integrator and 2-D CA-CFAR detector on ASAP7 at 1.0625 GHz
(941.18 ps). The top level `bsi_top` holds eight copies of one hardened partition
`bsi_partition`, each with eight `fakeram_256x64` banks (64 in all). Both levels are built by our
own Yosys and OpenROAD flow, with scan, clock trees, routing and GDS. **The partition is signed off
(SIGNOFF PASS); the top is not.** The top's open items are listed below and in `signoff/pending`.

![routed partition](runs/bsi_partition_routed.png)

The routed top, with its M8 and M9 mesh and bump fingers:

![top level](runs/bsi_top_routed.png)

## Targets and results

Partition figures come from its sign-off run on the build of commit 6127896
(`runs/partition_signoff.rst`); the top's from its first full sign-off run, on the build of commit
89fb798 with every net routed again in the ECO stage (`runs/top_signoff.rst`), and from the flow's
own stage reports of that build. Figures that rest on the typical-only bank model or on the bank
power figure are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput | at most 520 cycles a dwell | 516 | bench `workload` (both sign-off runs) |
| Stream and halo latency | at most 6 and 5 cycles | 6 and 4 | `make spine-latency` (`runs/spine_latency.rst`) |
| Coverage | 90% lines and branches | top 99.7% lines, 98.4% branches; partition bench 100%, 100% | `signoff run --only coverage` in CI; partition sign-off run |
| Mutants | 85% all, 70% control | top 93.3%, 100%; partition 90%, 85%; survivors in `runs/mutants_survivors.txt` | CI; partition sign-off run |
| Partition cells | 25,000 estimate, 50,000 ceiling | 38,463 synthesized, 44,446 placed (CFAR_LANES 2; `runs/lanes.rst`) | partition sign-off run |
| Top cells | 13,000 estimate, 26,000 ceiling | 17,125 synthesized; size check passes (partitions not counted) | `make bsi_top-synth`; top sign-off run |
| Partition outline | 2:1 at 56% | 211.896 x 106.392 um, 60.39% routed | `make check-utilization` |
| Partition timing | met at sign-off | setup +10.2 ps (SS), hold +4.4 ps (FF) | partition sign-off run |
| Partition power, IR (estimates) | IR at most 0.6% | 9.44 mW, 0.53% | partition sign-off run |
| Partition sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks | partition sign-off run |
| Top routing | no violation | detailed route and ECO route with 0 violations, no antenna violation | flow's `drt` and `eco` stages |
| Top timing | met at sign-off | setup -34.5 ps (SS, 41 endpoints), hold -13.8 ps (FF, 6 endpoints) | top sign-off run |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL (see below) | top sign-off run |
| SLVT share | at most 28% | 0.13% partition, 2.69% top | `make check-slvt` |
| Scan | 8 chains a partition, 4 at the top, balanced within one | 8 x 1,167 in the partition, 4 x 1,425 to 1,426 at the top; shift passes on the routed partition (8 chains) and the routed top of the first full run (68 chains) | `scripts/scan_shift/run_shift.py`, `runs/scan.rst` |

## Closed and open

Closed: specification and review table (`doc/`), reference model, RTL of both levels, the
self-checking bench, spine latency monitor and four-state simulation, SDC for both levels and
modes, scan insertion and the shift simulation, and the flow to GDS with a scripted timing ECO. The
partition is signed off. Both levels have a routed database and a GDS built by `make`, and `signoff
run` has been run in full on both. RTL freeze is declared at commit e59d4c4. One RTL change came
after it, with its reason: `bsi_spine_pipe` marks its registers `keep`, because synthesis had
merged the intake's and the scheduler's hold pipes into one register at the centre of the spine
(276 failing paths in the top's placement, `runs/top_route.rst`).

Open, with their figures in `signoff/pending`:
- The top's first full sign-off run (SIGNOFF FAIL, 18 checks pass) fails equiv, rtl, gatesim,
  power, ir, drc, slack, clocks, electrical, structure and crossings (`runs/top_signoff.rst`).
  Structure (two record bits that are always zero) and crossings (an entry for a mode that
  sign-off does not search) are settled in the configuration since, and pass in a run of those
  two checks alone on the same build (`signoff run --only lock,structure,crossings`). One fault in the tree stage explains equiv, rtl, the
  final-netlist gate simulations, power and ir: it moved two ungated merger registers onto a gated
  clock. The fix is committed (025558b); the top was rebuilt with it through global routing
  (setup -111.1 ps, hold -71.8 ps, run `grt-4`), and its detailed routing was stopped for lack of
  time, so the top has not been signed off on a build with the fix.
- Top drc: 768 M6 width and 59,893 V6 spacing markers in the spine grid's M5-to-M8 via stacks,
  which need a wider `-cut_pitch`; not yet made.
- Top setup misses by 34.5 ps on the `beam_ready` path into a scheduler register that the placer
  put 570 um from its port; the global placer would not hold the scheduler at the east end
  (trials in `runs/top_route.rst`). Hold misses by 13.8 ps inside the scheduler.
- Top clock slew (204 ps at TT on 244 pins, limit 60 ps) and data slew (19 pins over at SS) were
  not diagnosed. The top's synthesized-netlist `stuck` simulation does not see its stuck bank bit.
- No top IR figure exists yet, so the summed IR drop and review case C1's ir are not measured;
  C1's drc is in the top run (it fails, above). The own checks on final databases are in
  `runs/own_checks.rst`: SLVT and utilization pass; flat timing, the top's clock balance and the
  IR sum fail, and two of those results carry weaknesses of the scripts that are listed there.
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
