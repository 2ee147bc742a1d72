Slice back end: clock tree to sign-off
======================================

The slice was taken from placement to GDS with the stages of commit ec7374c
on 8 threads, and signed off with
``signoff run signoff/ldm_slice.toml -j 8`` (12 min 17 s, of which DRC took
734 s). Four builds decided something. The figures are at the slow corner
with the 5% derates unless a corner is named.

=============================  ==========  ==========  ==========  ==========================
Stage                          Time        Setup WNS   Hold WNS    Other
=============================  ==========  ==========  ==========  ==========================
placement (ideal clock)        46 s        +0.248 ns   -0.600 ns   322,352 um2
clock tree and repair          27 s        +0.016 ns   +0.046 ns   490 hold buffers, 2.19%
global route                   403 s       -0.313 ns   +0.023 ns   overflow 0
  after repair                             +0.021 ns               95 buffers, 21 hold buffers
detailed route, antennas                                           0 violations, antennas 16, 1, 0
ECO on extracted parasitics    336 s       +0.669 ns   +0.012 ns   540 hold buffers, 2.39%
sign-off                       12 min      +0.463 ns   +0.017 ns   DRC 0, LVS clean
                                                       (fast)
=============================  ==========  ==========  ==========  ==========================

Clock tree
----------

Every flop but 32 sits behind one of 15 clock gates, so the path is the
port, the root, the gate and three fanout-8 levels. A 100 um buffer distance
strung up to 15 buffers along the longest branch (mean arrival 2.03 ns,
spread 0.48 ns). With sg13g2_buf_16 only, 300 um between buffers and
clusters of 8 within 150 um, the mean fell to 1.66 ns and the spread to
0.27 ns at placement. The response gate's net came out with 32 loads on one
buffer, against the kit's fanout limit of 8::

  clkbuf_0_response_clk/X  8  32  -24 (VIOLATED)

The tree builder drew an H-tree whose short inner segments carry no buffer.
The stage now splits every clock net of more than eight loads into groups
behind new buffers. The SRAM clock pins arrive at the register mean (1.53
against 1.49 ns), so they stay on the tree builder's macro tree.

First sign-off
--------------

The first whole run failed five checks::

  FAIL structure: 5 constant outputs not listed ... rsp_data[27] .. rsp_data[31]
  ERROR power, ir: the parasitics do not fit the layout (net port_diode_req_data\[30\] not found)
  FAIL parasitics: 360 of 18255 loaded nets have no or partial parasitics
  FAIL electrical: worst u_state_store.g_bank[0].u_sram.u_macro/A_DIN[6] 0.6041 ns (at most 0.5952)
  ERROR record: runs/signoff.csv has no row for ldm_slice

Bits 31:27 of the record are zero by specification, so they are listed as
allowed constant outputs. The input diodes had brackets in their names,
which do not survive the netlist and SPEF round trip, and now use
underscores. The slew miss is a delay cell driving an SRAM input with 12%
more wire capacitance at sign-off than in the estimate, so the clock tree
stage repairs slew with a 20% margin.

ECO round
---------

Extracting in the session that had routed rewrote the router's patches,
and the next detailed route stopped::

  [ERROR DRT-1010] Unsupported non-orthogonal wire ... layer Metal2 on net net333

The finish stage now writes its database before it extracts. A
``repair_design`` in the ECO round stopped on RSZ-0074, since a routed
database read from disk no longer has every global route, so the ECO does
hold and setup only. A partial reroute then stopped twice on pins beside new
hold buffers::

  [ERROR DRT-1231] Pin u_state_store.written_state\[153\]$_DFF_PN0_/SCD does not have access point

The ECO round now destroys every signal wire and routes the slice again
(about 5 minutes). One antenna miss under a 337 um Metal2 run survived three
rounds of diodes in one build, because the diodes joined the net above
Metal2. The ECO puts an sg13g2_buf_8 beside any pin still over the ratio.
The router's antenna results differ between runs on the same input.

Result
------

The last build passes 28 checks and fails only ``record``, for want of a
row in ``runs/signoff.csv``::

  setup_slack_ns 0.463 (history_c3[1] to rsp_data[91], func slow)
  hold_slack_ns 0.0168 fast, 0.0331 typ, 0.0386 slow (written_state[2] to bank 0 A_DIN[2])
  clock_latency_ns 1.528, clock_skew_ns 0.395, port_skew_ns 0.217, clock_slew_ps 72
  power_mw 11.68, ir_drop_pct 0.055 (VDD), 0.046 (VSS)

Cell area is 368,956 um2 and utilization 53.1% against 52%. The hold
buffers are 540 cells, 8,818 um2, 2.39% of cell area, 1.96% of it in front
of SRAM data inputs, about two delay cells a bit as planned.

Open: the spread of the slice's sink arrivals is 0.40 ns, against the plan's
0.35 ns for the whole design. The tree was balanced on placement estimates,
and extracted, the response gate's group arrives at 1.29 ns and the 32
ungated registers at 1.65 ns. Hold at the SRAM data inputs is thin at the
fast corner (17 ps).
