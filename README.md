# madocite-ldm

madocite-ldm is the Ethernet and MPLS loss and delay measurement engine of a carrier access
switch, in IHP SG13G2 at 116.64 MHz (8.57 ns). It takes one Y.1731 or RFC 6374 loss or delay
reply every two cycles as a two-beat descriptor, computes frame loss, two-way delay, delay
variation and a six-bin delay histogram per session for 2,048 sessions, and returns one 128-bit
result record per packet. The top `ldm_top` holds the configuration banks, decode and result
path. The hardened slice `ldm_slice` holds the per-session state of 512 sessions and is placed
four times.

![Routed top of release 1.2, four slices in the corners and the spine between them](runs/ldm_top_final_small.png)

The specification is in `doc/interface.rst` (ports, packets, records, reset) and `doc/plan.rst`
(pipeline, floorplan, clock, budgets). `doc/design_review.rst` keeps the review findings,
`doc/verification.rst` the test plan and what was run, and `doc/integration.rst` what chip
integration receives.

## Release 1.2

Release 1.2 is commit 33e47d4. `make signoff` on a clean checkout of it, with `build/` empty,
built both levels from RTL to GDS and gave **SIGNOFF PASS** at both levels, and every own check,
`make handoff` with its abstract check and `make cell-kinds` passed. `signoff run --release` on
that build then gave **SIGNOFF PASS** at both levels, and `signoff run --record` on it wrote
the rows of `runs/signoff.csv` again, with the same figures (`runs/2026-12-27-release-1.2.rst`).
No item is open in `signoff/pending`. The stages took 2 h 33 min. The first attempt ran with
HOME unset, and Magic crashed at start-up in the slice's LVS, so the sign-off steps ran again
(51 min) with HOME set to an empty folder, on the stages already built. Every database of
both levels is byte-identical to that of the development build of the same flow
(`runs/2026-12-26-area-recovery.rst`).

Release 1.2 takes out implementation cells at their cause, with the RTL, the bench, the
constraints and every target unchanged:

- tie cells are shared by up to 8 tied pins within 50 um, at both levels (plan, "Tie cells");
- the slice's clock tree is built by the flow, with the same stages to every sink and a clock
  gate or a delay cell at the same level, sized by load and trimmed under a slew bound. It has
  748 clock buffers against 1,450, and no leaf balance (plan, "Clock");
- the reset and scan-enable nets get compact fanout trees, and placement buffers that their
  driver no longer needs are taken out;
- the slice's core is 298 rows tall, so that the final slice fills 52.0% (`make
  check-utilization` now allows half a point), and the top is 3,979.68 x 2,412.90 um;
- a register that the top's tree builder hangs on an inner clock net moves to leaf level;
- the top ECO's first round leaves antenna misses to the second round, which buffers them.

The block places 80,375 cells against 95,212 in release 1.1, and its power at sign-off is
74.64 mW against 84.90 mW.

## Release 1.1

Release 1.1 is commit 89b7164. `make signoff` on a clean checkout of it, with `build/` empty,
ran end to end in 3 h 11 min and gave **SIGNOFF PASS** at both levels, and every own check,
`make handoff` with its abstract check and `make cell-kinds` passed. `signoff run --release` on
that build then gave **SIGNOFF PASS** at both levels (`runs/2026-12-26-release-1.1.rst`). No
item is open in `signoff/pending`.

The rows of `runs/signoff.csv` were recorded (commit b71ceac) from an earlier build of the same
flow inputs, `make signoff` on a clean checkout of 38a50ea, whose top failed only `record`
against release 1.0's row. The two builds' databases are byte-identical
at every stage of both levels, and their sign-off figures are equal.

What changed since 1.0:

- the channel between the south and north slice of each column is 49.98 um (119 Metal3
  tracks), within the 50 um of the requirements, and the top's floorplan is checked
  (`make check-top-floorplan`, also in CI on a floorplan against the placed slice). The check
  fails on release 1.0's layout, whose channel is 50.40 um;
- both LEF abstracts block every layer of their level over the whole outline, and
  `make handoff` checks them (`make check-abstracts`). Release 1.0's top abstract fails it
  with a 12.39 um strip open along the north edge on every layer (`doc/integration.rst`);
- the ECO times the functional mode as sign-off does. Release 1.0's ECO read setup 0.335 ns
  below sign-off at the slice because it timed `scan_en` at 8.57 ns. Now the two agree within
  2 ps at both corners and both levels (`runs/2026-12-26-eco-timing.rst`);
- the top's ECO routes the whole top again after its repair, since an incremental route on
  the route stage's database stopped with DRT-1231 on pins that the ECO had not touched. A
  second round, in a session of its own, repairs what that route leaves on the final wires
  and routes only the nets of changed cells, with a 0.25 ns setup margin;
- the bench places a reset anywhere, also early, midway and in the last cycles of the
  512-cycle state clear, and three bins in three slices reach histogram bit 15
  (`doc/verification.rst`);
- the strict antenna deck is gone. Sign-off's antenna check with the kit's deck stands, and
  the route keeps its 40% antenna margin.

The RTL is unchanged since 1.0. The release run of commit f2de943, the first try at 1.1,
failed the top's sign-off on two repair buffers over 300 fF after the ECO's whole new route
(`runs/2026-12-26-release-run.rst`). The second ECO round mended that.

## Release 1.0

Release 1.0 is commit 1ae00be. `make signoff` on a clean checkout of it, with `build/` empty,
ran end to end in 101 minutes and passed, and `signoff run --release` gave SIGNOFF PASS at
both levels (`runs/2026-12-25-release.rst`).

## Targets

Each figure names the run that made it. "1.0" is the release run of commit 1ae00be
(`runs/2026-12-25-release.rst`). "1.1" is the build of release 1.1, `make signoff` on a clean
checkout of 89b7164 (`runs/2026-12-26-release-1.1.rst`). "1.2" is the build of release 1.2,
`make signoff` on a clean checkout of 33e47d4 (`runs/2026-12-27-release-1.2.rst`). "Sign-off"
means `signoff run` on the run's build.

| Target | Limit | 1.0 | 1.1 | 1.2 | Run |
|---|---|---|---|---|---|
| Period, setup slack at slow corner with OCV | 8.57 ns, slack >= 0 | slice +0.445 ns; top +0.125 ns | slice +0.550 ns; top +0.432 ns | slice +0.479 ns; top +0.277 ns | sign-off |
| Hold slack, fast corner | >= 0 | slice +0.031 ns; top +0.030 ns | slice +0.026 ns; top +0.048 ns | slice +0.024 ns; top +0.049 ns | sign-off |
| Flat timing, both levels, func and shift, slow and fast | slack >= 0 | setup +0.157 ns, hold +0.030 ns | setup +0.443 ns, hold +0.026 ns | setup +0.320 ns, hold +0.024 ns | `make check-flat-timing`, worst of the four sessions |
| Insertion delay, flat | <= 5.1 ns | 3.811 ns | 3.846 ns | 3.586 ns | `make check-clock-report`, latest register |
| Skew, flat, S + 0.1 (L - C) | <= 0.7 ns | 0.463 ns | 0.562 ns | 0.534 ns | `make check-clock-report` |
| Slice's own clock spread | <= 0.35 ns (plan) | 0.169 ns | 0.203 ns | 0.250 ns | slice sign-off |
| Slice clock-pin slew, typical | <= 150 ps (sign-off) | -- | 61 ps | 136 ps | slice sign-off |
| Hold-fix buffers | < 10% of cell area | 2.03% | 2.11% | 2.26% | `make check-hold-area`, top and four slices |
| Latency, last beat to record | <= 15 cycles | 10 cycles | 10 cycles | 10 cycles | bench `test=workload`, `make check-bench-figures` |
| Throughput, sustained | one reply every 2 cycles | 2.00 cycles per reply | 2.00 cycles per reply | 2.00 cycles per reply | as above |
| Static IR drop, top plus slice | 3% per rail (2.0% slice, 1.0% top) | 0.354% VDD, 0.346% VSS | 0.362% VDD, 0.305% VSS | 0.299% VDD, 0.274% VSS | `make check-ir-sum` |
| Channel between slices, edge to edge | <= 50 um, empty | 50.40 um | 49.98 um in both columns, empty | 49.98 um in both columns, empty | `make top-check` on the final top |
| Top aspect ratio, long edge south | about 1.6:1 | 1.619:1 | 1.619:1, 3,979.68 x 2,458.26 um | 1.649:1, 3,979.68 x 2,412.90 um | as above |
| Pins | south edge, inside the spine, in the written order | 424 ports, in order | 424 ports from x 1,713.60 to 2,259.84 um in the 1,639.68 to 2,340.00 um spine, in order | the same | as above |
| Outline | slice <= 1,904,000 um2, top <= 9,980,000 um2 | slice 1,862,598 um2; top 9,784,760 um2 | slice 1,862,598 um2 (1,599.84 x 1,164.24 um); top 9,783,088 um2 | slice 1,826,313 um2 (1,599.84 x 1,141.56 um); top 9,602,570 um2 | sign-off goals |
| Slice utilization | 52% | 53.8% | 53.8% | 52.0% (held within 0.5 points) | `make check-utilization` |
| Power, typical corner, workload activity | none set | slice 12.52 mW; top 84.70 mW | slice 12.52 mW (clock 3.75 mW); top 84.90 mW | slice 10.01 mW (clock 1.28 mW); top 74.64 mW | sign-off, the four slices counted at their own run's power |
| Size | slice about 16,000, top about 13,000 own, about 77,000 as placed | slice 18,816; top 19,795; 95,059 as placed | slice 18,791; top 20,048; 95,212 as placed | slice 15,763; top 17,323; 80,375 as placed | `make cell-kinds`, placed cells |
| DRC, LVS, antennas | clean | both levels clean | both levels clean | both levels clean | sign-off |
| Coverage | 90% of lines and branches | 99.15% / 97.80% (slice), 99.11% / 97.89% (top) | the same | the same | sign-off |

The 1.0 channel and pin rows were measured on release 1.0's layout by the check that 1.1
added. Its aspect ratio is 3,979.68 x 2,458.68 um.

### Cells by kind

Placed cells of the final databases (`make cell-kinds`), fill left out, for releases 1.1 and
1.2:

| Kind | Slice 1.1 | Slice 1.2 | Top own 1.1 | Top own 1.2 | Block 1.1 | Block 1.2 |
|---|---|---|---|---|---|---|
| logic | 8,030 | 8,030 | 7,464 | 7,464 | 39,584 | 39,584 |
| flops | 3,266 | 3,266 | 2,266 | 2,266 | 15,330 | 15,330 |
| clock gates | 15 | 15 | 0 | 0 | 60 | 60 |
| clock buffers | 1,450 | 748 | 497 | 491 | 6,297 | 3,483 |
| repair buffers | 2,524 | 2,342 | 3,851 | 3,524 | 13,947 | 12,892 |
| hold buffers | 516 | 485 | 291 | 268 | 2,355 | 2,208 |
| tie cells | 2,493 | 396 | 2,652 | 372 | 12,624 | 1,956 |
| antenna diodes | 497 | 481 | 3,027 | 2,938 | 5,015 | 4,862 |
| **total** | **18,791** | **15,763** | **20,048** | **17,323** | **95,212** | **80,375** |
| estimate | about 16,000 | | about 13,000 | | about 77,000 | |
| power at sign-off | 12.52 mW | 10.01 mW | 84.90 mW | 74.64 mW | | |

The top's power counts the four slices at their own run's power. Logic and flops (11,296 a
slice, 9,730 in the top) are close to the estimates. The 1.2 slice is under its estimate and
the block is 4% over it. The rest of the excess is the top's: 2,938 antenna diodes, most of
them beside slice pins because the slice's abstract gives the top's antenna check no gate or
diffusion figures, and repair buffers that the fanout limit of 8 and the flow's 1.5 ns slew
limit toward the slice pins need (plan, "Cells by kind").

## Status

Both levels give **SIGNOFF PASS** at release 1.2 (commit 33e47d4) on the build of `make
signoff` from a clean checkout of it with `build/` empty, and every own check passes there.
Releases 1.0 (commit 1ae00be) and 1.1 (commit 89b7164) stay reproducible from their commits.

**RTL freeze.** The RTL is frozen at commit c24a0f3 and did not change in closure, for 1.1 or
for 1.2. The bench is locked.

Closed:
- specification, plan, review table (R1 to R15), reference model and vectors;
- RTL of both levels at full size, with `PROFILES` = 8 (`runs/2026-12-25-profiles.rst`);
- the top-level bench: all runs passing on the RTL and on both levels' synthesized and final
  netlists from four start states, resets inside the state clear among them; coverage 99% of
  lines and 98% of branches at both levels, in CI;
- both levels through scan, clock tree, routing, antenna repair, fill, scripted ECO and GDS, and
  sign-off of both;
- test modes: `func` holds `scan_en` and `test_mode` at 0, `shift` holds `test_mode` at 1 and
  times `scan_en` at the 40 ns test clock (plan, "Reset and test");
- flat timing and the flat clock report across both levels, with the nets across each slice pin
  joined into one network (`runs/2026-12-25-closure.rst`);
- the slice's clock spread and the flat skew within their limits;
- the 49.98 um channel between slices and the top's floorplan check, on the final top and in CI;
- both hand-off abstracts blocked over their whole outline, checked in `make handoff`;
- ECO timing that agrees with sign-off within 2 ps (`runs/2026-12-26-eco-timing.rst`);
- own checks: four-state reset simulation (R14), scan shift through all ten chains (the two
  reset synchronizer stages are the only flops off the chains, by design), hold-buffer area
  (R9), slice utilization, TopMetal2 spacing, summed IR drop, latency and throughput, the top's
  congestion map (no overflow, `runs/ldm_top_congestion.png`), the top's floorplan;
- hand-off views (`make handoff`) and the integration notes;
- release 1.2: shared tie cells, the flow's own slice clock tree, repair buffers and antenna
  diodes counted by stage and cause (`runs/2026-12-26-area-recovery.rst`), the slice at 52.0%,
  and the release run of 33e47d4 (`runs/2026-12-27-release-1.2.rst`);
- CI (`make ci`), 925 s on a clean clone of 3017ec2 with an empty HOME, with a trial build
  beside it.

Open and weaknesses (`signoff/pending` is empty):
- the top keeps 2,938 antenna diodes, most of them beside slice pins, because the slice's
  abstract carries no antenna figures for the top's check. A trial with gate and diffusion
  areas in the abstract, no diodes on global-route estimates and one diode per failing gate
  gave 411 slice diodes against 481 and 458 top diodes after the first detailed route, but the
  route after that repair converged slowly and the trial has no final top yet
  (`runs/2026-12-27-release-1.2.rst`). It is not in release 1.2;
- the route's antenna margin (20 in the slice, 40 at the top) is still set, although it changes
  no count in this kit (it scales only the partial ratios, which the kit defines on via layers
  alone) and no difference between the route's check and sign-off's could be measured, since
  sign-off reports no per-net ratios. It goes with the antenna change above;
- the top's repair buffers toward the slice pins are held by the flow's 1.5 ns slew limit,
  which stands in for the slew-dependent input checks that the slice's timing view lacks;
- the slice's clock-pin slew is 136 ps against sign-off's 150 ps at typical, set by the clock
  trim's 0.2 ns bound, and its spread grew from 0.203 to 0.250 ns (plan limit 0.35 ns);
- the top's setup slack is +0.277 ns against +0.432 ns in 1.1, on the port path from
  `desc_valid` into `u_framer.beat_data[121]`. The path had +1.128 ns in 1.1. Its buffer
  tree is one level deeper and a nor2_1 drives over 300 um of wire to its load, so the data
  arrives 0.82 ns later, and the ECO repairs only below 0.25 ns of slack
  (`runs/2026-12-27-release-1.2.rst`);
- the top's ECO routes the whole top again (its first round took 51 minutes in the 1.2
  build), because an incremental route on the route stage's database stops with DRT-1231. We
  have not found why.
  Reading that database back and routing it with no change already gives 51 spacing
  violations along the clock trunk, where the route stage had none. On the ECO's own final
  database the second round routes incrementally without trouble
  (`runs/2026-12-26-eco-timing.rst`);
- the top's own diodes were looked at once by hand with a stricter copy of the kit's antenna
  deck that counts only diodes as protection. Two gates of the top's logic read 200.8 and
  200.2 against 200, which the kit's deck and sign-off pass. The slice had none. This is
  not a check of the flow;
- the first `make signoff` of 33e47d4 ran with HOME unset, and Magic crashed at start-up in
  the slice's LVS. With HOME set to an empty folder it passed. CI, which runs no LVS, passes
  with an empty HOME;
- the bench kills 29 of 30 mutants in the slice and 27 of 30 in the top (17 of 20 in control
  logic at both levels); the survivors are listed in `doc/verification.rst`.

## Building and testing

The tools are those installed on the design machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, KLayout
and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`. HOME must be set, if only to an
empty folder, since Magic, which sign-off runs for LVS, crashes at start-up without it.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors against their generator, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the slice through placement with its gate, floorplan check and `signoff run --early`, the top's `--early` run on its synthesized netlist, and the top's floorplan check against the placed slice with its bad-input run (925 s on 4 threads, clean clone of 3017ec2 with an empty HOME, a trial build beside it) |
| `make slice-place`, `make top-place` | each level through placement |
| `make slice-final slice-gds` | the slice through clock tree, routing, ECO and GDS |
| `make slice-views` | the slice's LEF abstract and Liberty views for the top, one corner a session |
| `make top-gds`, `make top-signoff` | the top to GDS against the slice's views, and its sign-off |
| `make signoff` | every level from its sources through GDS and `signoff run`, then the own checks, `make handoff` and `make cell-kinds` (for release 1.2, 2 h 33 min of stages and 51 min of sign-off steps on this machine with a trial build beside it; 3 h 11 min for release 1.1, whose top ECO routes the whole top again, and 101 minutes for release 1.0) |
| `make own-checks` | the project's own checks on the final layouts, the top's floorplan check among them |
| `make top-check` | the top's floorplan check on `TOP_CHECK_DB` (the final top by default) |
| `make top-check-placed`, `make check-top-floorplan-bad` | the same on a top floorplan against the placed slice, and its bad-input run with a 60 um channel (both in CI) |
| `make handoff` | the views for chip integration, into `build/handoff`, with `make check-abstracts` |
| `make check-abstracts` | both hand-off abstracts blocked over their whole outline on every layer of their level |
| `make check-abstracts-bad` | the bad-input run of the abstract check, on `write_abstract_lef`'s own abstract of the top |
| `make cell-kinds` | cells of each level by kind |
| `make check-flat-timing-bad` | the bad-input run of the flat timing check |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases` |

`build/` holds every result and is never committed. Every stage redoes itself when the
content of its inputs changes.
