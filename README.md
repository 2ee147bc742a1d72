# madocite-ldm

madocite-ldm is the Ethernet and MPLS loss and delay measurement engine of a carrier access
switch, in IHP SG13G2 at 116.64 MHz (8.57 ns). It takes one Y.1731 or RFC 6374 loss or delay
reply every two cycles as a two-beat descriptor, computes frame loss, two-way delay, delay
variation and a six-bin delay histogram per session for 2,048 sessions, and returns one 128-bit
result record per packet. The top `ldm_top` holds the configuration banks, decode and result
path. The hardened slice `ldm_slice` holds the per-session state of 512 sessions and is placed
four times.

![Routed top, four slices in the corners and the spine between them](runs/ldm_top_final_small.png)

The specification is in `doc/interface.rst` (ports, packets, records, reset) and `doc/plan.rst`
(pipeline, floorplan, clock, budgets). `doc/design_review.rst` keeps the review findings,
`doc/verification.rst` the test plan and what was run, and `doc/integration.rst` what chip
integration receives.

## Release 1.0

Release 1.0 is commit 1ae00be. `make signoff` on a clean checkout of it, with `build/` empty,
ran end to end in 101 minutes and ended in PASS: **SIGNOFF PASS** at both levels against the
rows in `runs/signoff.csv`, every own check, `make handoff` and `make cell-kinds`. `signoff run
--release` then gave SIGNOFF PASS at both levels. Its databases and sign-off figures are equal,
digit for digit, to those of the first release run, of commit e666df2. The two commits differ
only in the sign-off rows, the pending list, the cell count's name patterns and the picture
script (`runs/2026-12-25-release.rst`). No item is open in `signoff/pending`.

## Since release 1.0

Main holds the work toward release 1.1. Its release run has not completed, so the signed-off
release is still 1.0 and the targets below are release 1.0's, except the rows marked as
measured on the current floorplan. What changed:

- the channel between the south and north slice of each column is 49.98 um (119 Metal3
  tracks), within the 50 um of the requirements, and the top's floorplan is checked
  (`make check-top-floorplan`, also in CI on a floorplan against the placed slice). The check
  fails on release 1.0's layout, whose channel is 50.40 um;
- both LEF abstracts block every layer of their level over the whole outline, and
  `make handoff` checks them (`make check-abstracts`). Release 1.0's top abstract fails it
  with a 12.39 um strip open along the north edge on every layer (`doc/integration.rst`);
- the ECO times the functional mode as sign-off does. Release 1.0's ECO read setup 0.335 ns
  below sign-off at the slice because it timed `scan_en` at 8.57 ns. Now the two agree within
  1 ps at both corners on the slice and on a trial top (`runs/2026-12-26-eco-timing.rst`);
- the bench places a reset anywhere, also early, midway and in the last cycles of the
  512-cycle state clear, and three bins in three slices reach histogram bit 15
  (`doc/verification.rst`);
- the strict antenna deck is gone. Sign-off's antenna check with the kit's deck stands, and
  the route keeps its 40% antenna margin.

The clean runs of commits f37c8b9 and 6a21a40 gave **SIGNOFF PASS** for the slice (setup
+0.550 ns, hold +0.026 ns, 12.52 mW, 18,791 placed cells, the same slice database in both)
before they were stopped. Its top and the later
candidates stop in the top's ECO, whose incremental detailed route ends with DRT-1231 on a
pin that the ECO did not touch (`runs/2026-12-26-eco-timing.rst`). That is the open item of
release 1.1.

## Targets

Each figure names the run and the commit that made it. "Release run" means `make signoff` on a
clean checkout with an empty `build/`, of commit e666df2 and again of commit 1ae00be, which gave
the same figures. "Sign-off" means `signoff run` on that build (`runs/2026-12-25-release.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Period, setup slack at slow corner with OCV | 8.57 ns, slack >= 0 | slice +0.445 ns; top +0.125 ns | sign-off, release run |
| Hold slack, fast corner | >= 0 | slice +0.031 ns; top +0.030 ns | sign-off, release run |
| Flat timing, both levels, func and shift, slow and fast | slack >= 0 | setup +0.157 ns, hold +0.030 ns (worst of the four sessions) | `make check-flat-timing`, release run |
| Insertion delay, flat | <= 5.1 ns | 3.811 ns (latest register, in slice 1) | `make check-clock-report`, release run |
| Skew, flat, S + 0.1 (L - C) | <= 0.7 ns | 0.463 ns | `make check-clock-report`, release run |
| Slice's own clock spread | <= 0.35 ns (plan) | 0.169 ns | slice sign-off, release run |
| Hold-fix buffers | < 10% of cell area | 2.03% of the cell area of the top and four slices | `make check-hold-area`, release run |
| Latency, last beat to record | <= 15 cycles | 10 cycles | bench `test=workload`, `make check-bench-figures`, release run |
| Throughput, sustained | one reply every 2 cycles | 2.00 cycles per reply | as above |
| Static IR drop | 3% per rail (2.0% slice, 1.0% top) | 0.354% VDD, 0.346% VSS (top 0.296% + slice 0.057%, top 0.297% + slice 0.049%) | `make check-ir-sum`, release run |
| Channel between slices, edge to edge | <= 50 um, empty | 49.98 um in both columns, empty | `make top-check` on the routed top of f37c8b9 before its ECO (release 1.0: 50.40 um) |
| Top aspect ratio, long edge south | about 1.6:1 | 1.619:1, 3,979.68 x 2,458.26 um | as above |
| Pins | south edge, inside the spine, in the written order | 424 ports from x 1,713.60 to 2,259.84 um in the 1,639.68 to 2,340.00 um spine, in order | as above |
| Outline | slice <= 1,904,000 um2, top <= 9,980,000 um2 | slice 1,862,598 um2 (1,599.84 x 1,164.24 um); top 9,784,760 um2 (3,979.68 x 2,458.68 um) | sign-off goals, release run |
| Slice utilization | 52% | 53.8% | `make check-utilization`, release run |
| Power, typical corner, workload activity | none set | slice 12.52 mW; top 84.7 mW (the four slices counted at their own run's power) | sign-off, release run |
| Size | slice about 16,000, top about 13,000 own, about 77,000 as placed | slice 18,816 placed cells; top 19,795 of its own; 95,059 as placed (see below) | `make cell-kinds`, release run |
| DRC, LVS, antennas | clean | both levels clean | sign-off, release run |
| Coverage | 90% of lines and branches | 99.15% / 97.80% (slice), 99.11% / 97.89% (top) | sign-off, release run |

### Cells by kind

Placed cells of the release run's final databases (`make cell-kinds`), fill left out:

| Kind | Slice | Top, own | Block as placed |
|---|---|---|---|
| logic | 8,030 | 7,464 | 39,584 |
| flops | 3,266 | 2,266 | 15,330 |
| clock gates | 15 | 0 | 60 |
| clock buffers | 1,450 | 500 | 6,300 |
| repair buffers | 2,524 | 3,889 | 13,985 |
| hold buffers | 516 | 205 | 2,269 |
| tie cells | 2,493 | 2,652 | 12,624 |
| antenna diodes | 522 | 2,819 | 4,907 |
| **total** | **18,816** | **19,795** | **95,059** |
| estimate | about 16,000 | about 13,000 | about 77,000 |

Logic and flops (11,296 a slice, 9,730 in the top) are close to the estimates. The excess is
implementation cells: one tie cell for each flop without a reset, repair buffers on the top's
long wires, the slice's leaf-balance clock buffers (592) and the top's antenna diodes.

## Status

Both levels give **SIGNOFF PASS** in the release run of commit 1ae00be, and every own check of
`make signoff` passes there. The rows of `runs/signoff.csv` are that build's. The
closure of the classes that were open after the first full pass is in
`runs/2026-12-25-closure.rst`.

**RTL freeze.** The RTL is frozen at commit c24a0f3 and did not change in closure.

Closed:
- specification, plan, review table (R1 to R15), reference model and vectors;
- RTL of both levels at full size, with `PROFILES` = 8 (`runs/2026-12-25-profiles.rst`);
- the top-level bench: all runs passing on the RTL and on both levels' synthesized and final
  netlists from four start states; coverage 99% of lines and 98% of branches at both levels, in CI;
- both levels through scan, clock tree, routing, antenna repair, fill, scripted ECO and GDS, and
  sign-off of both;
- test modes: `func` holds `scan_en` and `test_mode` at 0, `shift` holds `test_mode` at 1 and
  times `scan_en` at the 40 ns test clock (plan, "Reset and test");
- flat timing and the flat clock report across both levels, with the nets across each slice pin
  joined into one network (`runs/2026-12-25-closure.rst`);
- the slice's clock spread (0.169 ns) and the flat skew (0.463 ns);
- bank 2's enable slew, mended before routing;
- pin access at the mirrored north slices (now on the Metal3 track grid);
- own checks: four-state reset simulation (R14), scan shift through all ten chains (the two
  reset synchronizer stages are the only flops off the chains, by design), hold-buffer area
  (R9), slice utilization, TopMetal2 spacing, summed IR drop, latency and throughput, the top's
  congestion map (no overflow, `runs/ldm_top_congestion.png`);
- hand-off views (`make handoff`) and the integration notes;
- CI (`make ci`), 626 s on a clean clone of 152dc0a with an empty HOME.

Open and weaknesses (`signoff/pending` is empty):
- release 1.1: the top's ECO stops with DRT-1231 in its detailed route, so no top of the
  current scripts has been finished or signed off, and `make signoff` fails there. The
  fallback in the script routes the whole top again, which takes about as long as the route
  stage (`runs/2026-12-26-eco-timing.rst`);
- the new abstracts were checked on release 1.0's databases and on trial builds, and the top's
  own flow routed its slices' pins through the new slice abstract on a trial top, but no full
  `make signoff` has run with them yet;
- the slice's clock spread rose from 0.169 to 0.203 ns with the new ECO (plan limit 0.35 ns);
  the flat skew of the new layout has not been measured;
- the bench kills 29 of 30 mutants in the slice and 27 of 30 in the top (17 of 20 in control
  logic at both levels); the survivors are listed in `doc/verification.rst`.

## Building and testing

The tools are those installed on the design machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, KLayout
and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors against their generator, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the slice through placement with its gate, floorplan check and `signoff run --early`, the top's `--early` run on its synthesized netlist, and the top's floorplan check against the placed slice with its bad-input run (626 s on 4 threads, clean clone of 152dc0a with an empty HOME) |
| `make slice-place`, `make top-place` | each level through placement |
| `make slice-final slice-gds` | the slice through clock tree, routing, ECO and GDS |
| `make slice-views` | the slice's LEF abstract and Liberty views for the top, one corner a session |
| `make top-gds`, `make top-signoff` | the top to GDS against the slice's views, and its sign-off |
| `make signoff` | every level from its sources through GDS and `signoff run`, then the own checks, `make handoff` and `make cell-kinds` (101 minutes on this machine, release run of 1ae00be) |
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
