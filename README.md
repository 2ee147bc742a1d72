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

Each figure names the run and commit that made it. Placement figures use an
ideal clock and are not sign-off figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Period, setup slack at slow corner with OCV | 8.57 ns, slack >= 0 | slice +0.463 ns at sign-off; top +0.105 ns at global route (estimated parasitics) | slice: `signoff run`, commit ec7374c; top: route stage, 129a7f5 |
| Hold slack, fast corner | >= 0 | slice +0.017 ns at sign-off | slice sign-off, ec7374c |
| Insertion delay, flat | <= 5.1 ns | not measured flat yet; slice alone 1.53 ns, top taps 1.96 to 1.98 ns, top register groups 3.27 to 3.34 ns mean | slice sign-off, ec7374c; top clock tree stage, 129a7f5 |
| Skew, flat, S + 0.1 (L - C) | <= 0.7 ns | not measured flat yet; slice alone 0.395 ns (sign-off's clock_skew_ns) | slice sign-off, ec7374c |
| Hold-fix buffers | < 10% of cell area | slice 2.39% (1.96% at SRAM data inputs); top 0.90% after its clock tree | slice ECO stage, ec7374c; top clock tree stage, 129a7f5 |
| Latency, last beat to record | <= 15 cycles | 10 cycles | bench `test=workload`, 9fd945d |
| Throughput, sustained | one reply every 2 cycles | 2.00 cycles per reply | bench `test=workload`, 9fd945d |
| Static IR drop | 3% per rail (2.0% slice, 1.0% top) | slice 0.055% VDD, 0.046% VSS, fed at its own pins; top not run | slice sign-off, ec7374c |
| Slice utilization | 52% | 53.1% routed (50.5% placed) | slice sign-off, ec7374c; placement, 1dc1c0d |
| Port budgets | top 3.2 / 3.6 ns; slice 4.3 ns outside | slice met at sign-off; top constraints pass the early run | slice sign-off; `make ci` |
| Size | slice about 16,000, top about 13,000 own | slice 18,188 placed cells final (11,867 synthesized); top 16,387 placed (9,819 synthesized without buffers) | slice sign-off, ec7374c; top placement, 129a7f5 |
| DRC and LVS | clean | slice clean; top not run | slice sign-off, ec7374c |

## Status

The slice `ldm_slice` gives **SIGNOFF PASS** on commit ec7374c's build (`signoff run
signoff/ldm_slice.toml --record`, figures in `runs/signoff.csv`). The top `ldm_top` is placed
with its balanced clock trunk and routed to zero detailed-routing violations, but its antenna
repair, ECO, GDS and whole sign-off run have not been made (`runs/2026-12-25-top-backend.rst`).
The block as a whole is **not signed off**.

Closed:
- specification, plan, review table (R1 to R15), reference model and vectors;
- RTL of both levels at full size, with `PROFILES` = 8 (`runs/2026-12-25-profiles.rst`);
- the top-level bench: twelve runs, all passing, coverage 99% of lines and 98% of branches at
  both levels, mutants 29 of 30 and 18 of 20 (slice), 27 of 30 and 17 of 20 (top);
- the flow of both levels through placement, the slice through GDS and sign-off;
- CI (`make ci`), including the placed-slice gate and floorplan check.

Open:
- the top's antenna repair (260 nets over the ratio after detailed routing), ECO, GDS and whole
  sign-off run, and with them the flat insertion, skew, IR and DRC figures of the block
  (`signoff/pending`);
- the project's own checks on the final layouts (`make own-checks`): flat timing, clock
  report, hold-buffer area, TopMetal2 spacing and IR sum need the top's final layout. The
  four-state reset simulation passes on the RTL, the scan shift through all ten chains passes on
  the placed netlists, slice utilization passes (53.1%), and the top's congestion map shows no
  overflow (`runs/ldm_top_congestion.png`);
- the slice's clock spread is 0.40 ns against the plan's 0.35 ns, and its fast-corner hold at
  the SRAM data inputs is thin (17 ps);
- the detailed router's antenna results differ between runs on the same input, so a rebuild
  may not repeat the recorded figures exactly;
- RTL freeze has not been declared.

## Building and testing

The tools are those installed on the design machine: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog 13, KLayout
and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, vectors against their generator, `signoff run --only lock,design,bench,mutants` for both levels, the slice through placement with its gate, floorplan check and `signoff run --early`, and the top's `--early` run on its synthesized netlist (about 8 minutes on 4 threads) |
| `make slice-place`, `make top-place` | each level through placement |
| `make slice-final slice-gds` | the slice through clock tree, routing, ECO and GDS |
| `make slice-views` | the slice's LEF abstract and Liberty views for the top |
| `make own-checks` | the project's own checks on the final layouts |
| `python3 model/gen_cases.py` | writes the bench vectors in `tests/cases` |

`build/` holds every result and is never committed. Every stage redoes itself when the
content of its inputs changes.
