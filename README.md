# madocite-ldm

madocite-ldm is the Ethernet and MPLS loss and delay measurement engine of a carrier access
switch, in IHP SG13G2 at 116.64 MHz (8.57 ns). It takes one Y.1731 or RFC 6374 loss or delay
reply every two cycles as a two-beat descriptor, computes frame loss, two-way delay, delay
variation and a six-bin delay histogram per session for 2,048 sessions, and returns one 128-bit
result record per packet. The top `ldm_top` holds the configuration banks, decode and result
path. The hardened slice `ldm_slice` holds the per-session state of 512 sessions and is placed
four times.

![Placed top, four slices in the corners and the spine between them](runs/ldm_top_place_small.png)

The specification is in `doc/interface.rst` (ports, packets, records, reset) and `doc/plan.rst`
(pipeline, floorplan, clock, budgets). `doc/design_review.rst` keeps the review findings,
`doc/verification.rst` the test plan and `doc/integration.rst` the pin order and boundary
figures.

## Targets

Each figure names the run and commit that made it. "Sign-off" means `signoff run` on the
build of the commit named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Period, setup slack at slow corner with OCV | 8.57 ns, slack >= 0 | slice +0.287 ns; top +0.108 ns | slice sign-off, 53deab4; top sign-off, 4c3a9f4 |
| Hold slack, fast corner | >= 0 | slice +0.016 ns; top +0.003 ns | as above |
| Insertion delay, flat | <= 5.1 ns | 3.872 ns (latest register, in slice 1) | `make check-clock-report`, 4c3a9f4 |
| Skew, flat, S + 0.1 (L - C) | <= 0.7 ns | **0.740 ns, missed** (slice 3 to slice 1 registers) | `make check-clock-report`, 4c3a9f4 |
| Flat timing, both levels, func and shift, slow and fast | slack >= 0 | **missed**: setup -0.185 ns from `scan_en` into slice 0 (func, slow), hold -0.052 ns at bank 3's `A_ADDR[7]` (fast); shift slow passes | `make check-flat-timing`, 4c3a9f4 |
| Hold-fix buffers | < 10% of cell area | 2.40% of the cell area of the top and four slices (top 1.2%, slice 2.65%) | `make check-hold-area`, 4c3a9f4 |
| Latency, last beat to record | <= 15 cycles | 10 cycles | bench `test=workload`, `make check-bench-figures`, 4c3a9f4 |
| Throughput, sustained | one reply every 2 cycles | 2.00 cycles per reply | as above |
| Static IR drop | 3% per rail (2.0% slice, 1.0% top) | 0.341% VDD, 0.305% VSS (top 0.285% + slice 0.056%, top 0.252% + slice 0.053%) | `make check-ir-sum`, 4c3a9f4 |
| Slice utilization | 52% | 53.1% | slice sign-off, 53deab4 |
| Power, typical corner, workload activity | none set | slice 11.94 mW; top 82.3 mW (the four slices counted at 11.94 mW each) | sign-off, as above |
| Size | slice about 16,000, top about 13,000 own | slice 18,283 placed cells (11,920 synthesized); top 19,725 placed cells, 9,730 logic cells (10,776 synthesized) | sign-off, as above |
| DRC, LVS, antennas | clean | slice clean; top DRC and LVS clean; strict antenna deck clean on the slice; three of the top's own nets at 200.0 to 210.9 against 200 | sign-off; `make check-antenna-strict` |
| Coverage | 90% of lines and branches | 99.15% / 97.80% (slice), 99.11% / 97.89% (top) | `make ci`, c24a0f3 |

## Status

The slice `ldm_slice` gives **SIGNOFF PASS** on the build of commit 53deab4, recorded in
`runs/signoff.csv`. The top `ldm_top`, built at commit 4c3a9f4 against that slice, passes 29
of the sign-off command's checks, DRC, LVS, timing, gate-level simulation and the levels check
among them, and stays **open** on two: the slew at three enable pins of bank 2 (0.8 ns against
0.595 ns) and its record, which waits for a pass. The block as a whole is **not signed off**.
The story of these runs is in `runs/2026-12-25-top-signoff.rst`.

**RTL freeze.** The RTL is frozen at commit c24a0f3. Its last changes came from the top's
first sign-off run: clock gates that stay open during reset (gate-level simulation) and
constant record bits 31 to 27 (crossings). Later RTL changes need a reason from a report, a
review or a failing test.

Closed:
- specification, plan, review table (R1 to R15), reference model and vectors;
- RTL of both levels at full size, with `PROFILES` = 8 (`runs/2026-12-25-profiles.rst`);
- the top-level bench: twelve runs, all passing on the RTL and on both levels' synthesized
  and final netlists from four start states; coverage 99% of lines and 98% of branches at both
  levels, in CI; mutants 29 of 30 and 17 of 20 (slice), 27 of 30 and 17 of 20 (top);
- both levels through scan, clock tree, routing, antenna repair, fill, scripted ECO and GDS;
  the slice's views for the top, one corner a session;
- the slice's sign-off;
- own checks that pass on the final layouts: four-state reset simulation (R14), the scan
  shift through all ten chains of the final netlists (2,264 of the top's 2,266 scan flops and
  all 3,266 of the slice's are on chains), hold-buffer area (R9), slice utilization, TopMetal2 spacing, summed IR drop, latency and throughput, the
  top's congestion map (no overflow, `runs/ldm_top_congestion.png`), and the strict antenna
  deck on the slice;
- CI (`make ci`), 7 minutes 24 seconds on a clean clone of 4c3a9f4 with an empty HOME.

Open (each in `signoff/pending` with its figure):
- the top's slew at bank 2's `A_MEN`, `A_REN` and `A_WEN`. Their `sg13g2_o21ai_1` drivers
  have no larger size, and the buffers that the ECO put in were left unrouted by its
  incremental router;
- flat timing across both levels: setup -0.185 ns from `scan_en` into slice 0's capture
  gate, and hold -0.052 ns at bank 3's address pin at the fast corner;
- flat clock skew, 0.740 ns against 0.7 ns (R5). The slice's own skew is 0.384 ns against
  the plan's 0.35 ns;
- the strict antenna deck flags three of the top's own nets at ratios up to 210.9 against 200;
- the top's hold slack at sign-off is thin (+0.003 ns), and the ECO routes four nets at slice
  inputs twice, since its first route leaves them open while the router reports no violation;
- the router's results differ between runs on the same input, so a rebuild may not repeat the
  recorded figures exactly.

## Building and testing

The tools are those installed on the design machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, KLayout
and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors against their generator, `signoff run --only lock,design,bench,coverage,mutants` for both levels, the slice through placement with its gate, floorplan check and `signoff run --early`, and the top's `--early` run on its synthesized netlist (7 minutes 24 seconds on 4 threads, clean clone of 4c3a9f4) |
| `make slice-place`, `make top-place` | each level through placement |
| `make slice-final slice-gds` | the slice through clock tree, routing, ECO and GDS |
| `make slice-views` | the slice's LEF abstract and Liberty views for the top |
| `make top-gds`, `make top-signoff` | the top to GDS against the slice's views, and its sign-off |
| `make signoff` | every level from its sources through GDS and `signoff run`, then the own checks (hours, outside CI) |
| `make own-checks` | the project's own checks on the final layouts |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases` |

`build/` holds every result and is never committed. Every stage redoes itself when the
content of its inputs changes.
