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

==============================  ==========  ==========
Antenna nets                    jumpers     diodes only
==============================  ==========  ==========
global route, first count       439         439
after the global-route repair   0           0
after detailed routing          260         67
after diode rounds 1, 2, 3      435 diodes  4, 1, 1
                                (unfinished)
==============================  ==========  ==========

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
