Top routing, ECO and the first sign-off runs of the top
=======================================================

The top was routed again from its clock-tree database with the stages of
commit e30b1df, on 8 threads, against the views of the slice signed off at
ec7374c. This record covers that route, its ECO, the first whole sign-off
run of the top, and the fixes that the run called for.

Antennas
--------

The earlier route ended with 260 nets over the antenna ratio after detailed
routing, although the global route's repair had reported none left. The log
shows why::

  [INFO GRT-0012] Found 439 antenna violations.
  [INFO GRT-0302] Inserted 531 jumpers for 409 nets.

The global router mended most nets with jumpers, layer hops written into its
guides, and the detailed router did not keep them. 208 of the 260 nets were
long inputs of repair buffers (``place*``). The route stage now repairs with
diodes only (``-diode_only``) and a ratio margin of 30%:

==============================  ==============  ==============
Antenna nets                    jumpers         diodes only
==============================  ==============  ==============
global route, first count       439             439
after the global-route repair   0               0
after detailed routing          260             67
after diode rounds 1, 2, 3      435 diodes      4, 1, 1
                                (unfinished)
==============================  ==============  ==============

Global routing put in 767 diodes. Detailed routing reached zero violations
after 31 passes in 18 minutes, and the whole stage took 28 minutes.

ECO
---

The extracted top had setup +0.282 ns and hold +0.003 ns, under the ECO's
hold margin of 0.04 ns. Hold repair put four delay cells on input port nets
(``desc_data[90]``, ``desc_data[165]`` and two more), and the incremental
route of those nets then stopped::

  Error: desc_data[90] 1 pin not visited #guides = 4
  [ERROR DRT-0206] checkConnectivity error.

Port nets are now ``set_dont_touch`` in the ECO, so that hold repair works
behind the port buffers. The ECO then ended with setup +0.280 ns, hold
+0.095 ns (slow) and +0.042 ns (fast), no antenna net, and 175 hold buffers
(0.93% of the top's cell area).

First sign-off run of the top
-----------------------------

``signoff run signoff/ldm_top.toml -j 8`` on that build took 15 minutes, DRC
included (880 s). Ten checks passed outright, ten failed only because their
pending rows were no longer needed (DRC, antenna, placement, grid, power, IR,
corners, slack, clocks, macros), and eleven stayed open:

* gatesim: seven runs failed from the third random start, for example::

    ERROR cycle 631 (5411.95 ns): record 50 (stim line 101) mismatch
      expected 00000005000000000004814403604132 (tag 32 kind 1 ...)
      got      00000000000000000004814403604132 (tag 32 kind 1 ...)

  The delay bin (5) was missing, and in ``test=race`` the first two records
  carried a constant pattern ORed in. Both come from registers with an
  asynchronous reset behind a closed clock gate: the threshold profiles, the
  slice's record register and the state store's write data. When a random
  start leaves the synchronised reset already low, the simulator sees no
  falling edge and no clock, and the registers keep their random start. The
  gates of those registers now stay open while reset is asserted, so the
  reset acts on the next clock edge as well. ``signoff run --only gatesim``
  on the resynthesized top then passed all 24 runs.
* crossings: 180 paths from the slices' ``rsp_data[31:27]`` into the result
  registers were read as asynchronous, since those bits are tied inside the
  slice and its timing view has no arc for them. The result queue now takes
  bits 31 to 27 as zeros, which the specification requires of every record.
  45 flip-flops fewer.
* structure: 19 unread inputs, ``desc_data[255:240]`` and
  ``desc_side[15:13]``, which the specification reserves. Listed under
  ``[[allow]]``, as are the now constant outputs ``res_data[31:27]``.
* equiv and rtl: each slice's ``scan_in`` differs from the synthesized
  netlist, because the top's segment of the chain now drives it. The slices'
  scan inputs are held at 0 in the functional comparison, with scan_en, under
  ``[[inserted]]``.
* routing, parasitics and LVS: one open net::

    slice_payload[101] (u_slice0/req_data[101] on Metal3 at 1639.180 357.840
    um does not reach u_decode.request_payload[97]$_SDFFCE_PN0P_/SCD)

  The ECO had put an antenna buffer on that net and routed it again, and the
  router reported no violation. The ECO now fails on any net that extraction
  finds only partly routed (seen to fail on that database), and the route
  stage gets five diode rounds instead of three, so that fewer antenna nets
  reach the ECO.
* electrical: nine drivers over their capacitance limit at the slow corner,
  worst ``place10203/X`` with 357.4 fF against 300 fF. Sign-off takes wire
  capacitance 12% higher than our extraction, and the diodes add load. The
  ECO now runs ``repair_design`` with a 20% margin.
* levels and record: they wait for a slice and a top that both pass.

The strict antenna deck (``make check-antenna-strict``, 576 s) found no
marker at the top level. Its only markers are the slice's one net at a
ratio of 201.6, inside each slice copy.

The slice after the RTL change
------------------------------

The slice was built again from synthesis with the new RTL. Its first
sign-off run failed on two things that its own ECO had not seen::

  fail hold/func/fast_1p32V_m40C: -0.006053 ns (at least 0), request[338]$_DFF_P_/Q
       to u_state_store.g_bank[3].u_sram.u_macro/A_ADDR[8]
  fail slew/func/slow_1p08V_125C: 1 pins over; worst
       u_state_store.g_bank[0].u_sram.u_macro/A_DIN[7] 0.6495 ns (at most 0.5952)

Sign-off extracts with the nominal rules and takes the capacitance times 1.12
at the slow corner and 0.88 at the fast one, while the ECO read the nominal
extraction at both. A second ECO with a hold margin of 0.08 ns and
``repair_design`` at a slew margin of 20% fixed both, but broke setup::

  fail setup/func/slow_1p08V_125C: -0.18471 ns (at least 0), scan_en to
       operand_c2[111]$_DFF_P_/SCE; 69 of 10132 endpoints miss

``repair_design`` had split the scan_en tree where it exceeded the kit's
fanout limit of 8, which it did only by counting antenna diodes as loads,
with an sg13g2_buf_1 that drove eight loads at a 0.71 ns edge. The ECO
stages of both levels now read each corner's extraction with its capacitance
scaled as sign-off scales it (``flow/common/spef_scale.py``). With that
copy, OpenSTA gave this path the same slack as sign-off, -0.1847 ns. In
place of ``repair_design`` they size up a driver that is over its
capacitance limit and put a buffer beside a load pin whose edge is too slow
(``flow/common/electrical_repair.tcl``). On the slice's finished database,
that mended the one slew miss and left no slew or capacitance miss.

The top against the new slice
-----------------------------

The top was built again from placement against the new slice's views.
Detailed routing took 36 passes to reach zero violations (12,609 after the
first), and two diode rounds after it took the antenna nets from 67 to 6 and
then 0. The whole stage took 55 minutes. The ECO then
met three problems in turn:

* ``repair_timing -setup`` rebuffered the scan_en tree, whose endpoint
  ``u_slice0/scan_en`` had +0.041 ns against the margin of 0.05 ns, and
  stopped with ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
  scan_en``. Setup is now repaired by sizing alone.
* Buffers put beside bank 2's ``A_MEN``, ``A_REN`` and ``A_WEN`` for their
  slow edges were left unrouted by the incremental router, which the stage's
  ``design_is_routed`` caught. Slew and capacitance misses are now mended at
  the top by sizing up the driver only.
* With ten hold buffers, and again without them, extraction found four nets
  open: ``slice_payload[5]``, ``[6]``, ``[9]`` and ``[12]``, each at a slice
  input, while the router reported no violation. The stage caught them. The
  ECO's hold margin is now 0, since the extraction with sign-off's
  capacitance already shows hold as sign-off does, and a net that extraction
  finds open is routed once more from fresh guides before the stage fails.

With the fill kept in place during that second route, the top reached GDS at
commit 4c3a9f4. Sign-off (``signoff run signoff/ldm_top.toml -j 10``,
12 minutes):

==========================  ==============================================
Figure                      Value
==========================  ==============================================
verdict                     OPEN: 29 checks pass, electrical and record open
setup slack, slow           +0.108 ns
hold slack, fast            +0.003 ns
DRC, LVS                    clean
static IR drop              0.285% VDD, 0.252% VSS
power, typical, workload    82.3 mW (slices at 11.94 mW each)
cell area                   302,056 um2, 19,725 placed cells
==========================  ==============================================

The open electrical item::

  fail slew/func/slow_1p08V_125C: 3 pins over; worst u_bank2.u_sram.u_macro/A_MEN
       0.8 ns (at most 0.5952), u_bank2.u_sram.u_macro/A_REN 0.8 ns (at most 0.5952)

Both enables come from ``sg13g2_o21ai_1`` cells, which have no larger size.
Buffers put beside the pins, and then beside the drivers, by
``insert_buffer`` were left without wires by the ECO's incremental route,
which ``design_is_routed`` caught both times. That cause is not understood
yet.

Own checks on these layouts
---------------------------

``make check-flat-timing`` (both netlists, each slice copy's SPEF with
``-path``, one corner and mode a session)::

  flat-timing: func slow: worst setup or recovery slack -0.185 ns at
               u_slice0/u_state_store.u_capture_gate.u_cell/SCE  << FAIL
  flat-timing: func fast: worst hold or removal slack -0.052 ns at
               u_bank3.u_sram.u_macro/A_ADDR[7]  << FAIL
  flat-timing: shift slow: worst hold or removal slack 0.089 ns at
               u_slice1/u_state_store.g_bank[1].u_sram.u_macro/A_DIN[38]

``make check-clock-report``::

  clock-report: shared root ends at clock_root_9_buffer/X: late 1.313 ns,
                early 1.170 ns, credit 0.144 ns
  clock-report: insertion delay 3.872 ns at u_slice1/valid_c0$_DFF_PN0_/CLK
                (limit 5.1 ns)
  clock-report: skew 0.740 ns over 15350 flop and SRAM clock pins, from
                u_slice3/operand_c3[44]$_DFF_P_/CLK to u_slice1/valid_c0$_DFF_PN0_/CLK
                (limit 0.7 ns)  << FAIL

The checks that pass: hold-buffer area 2.40% (limit 10%), summed IR drop
0.341% VDD and 0.305% VSS (limit 3%), TopMetal2 spacing (closest 20 um),
latency 10 cycles and reply interval 2 cycles, slice utilization 53.1%, the
top's congestion map (no overflow), the four-state reset simulation, and the
strict antenna deck on the slice (0 markers, 213 s). On the top the strict
deck flags three of the top's own nets at ratios 200.0, 201.5 and 210.9
against 200, none above 220 (436 s).

The flat setup miss is at the endpoint that is also the slice's own worst
(+0.287 ns in its sign-off), so scan_en reaches slice 0 later in the flat
design than the slice's 4.3 ns input budget assumes. The flat skew runs from
slice 3's earliest register to slice 1's latest, and the slice's own tree is
0.384 ns wide. Neither cause has been traced further, and neither tree has
been rebalanced for them yet.

``make check-scan-shift`` on the two final netlists passes: both slice chains
of 1,633 flops shift 65 of 65 bits through, and the eight top chains of 283
top flops each continue into their slice's chain. 2,264 of the top's 2,266
scan flops are on chains.
