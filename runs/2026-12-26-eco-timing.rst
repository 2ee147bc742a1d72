ECO timing against sign-off
===========================

Release 1.0's ECO stage reported less setup slack than sign-off on the same
databases, at the slice 0.335 ns less. An ECO that sees less slack than
sign-off repairs paths that need nothing, and one that ever sees more would
leave real misses, so we traced the difference and made the ECO time the
design as sign-off does.

Cause
-----

The two timers read the same Liberty files (the flow platform's standard
cells and the SRAM views), the same derates and uncertainty, and
extractions of the same rules scaled the same way (1.12 at the slow corner,
0.88 at the fast one), with common-path pessimism removal on in both. What
differed was the mode. The flow reads the ``func`` constraints with
``scan_en`` and ``test_mode`` free, so that placement and repair see the
scan paths, and the ECO kept that setting. Sign-off's ``func`` holds both
controls at 0, and its ``shift`` times ``scan_en`` at the 40 ns test clock.
So the ECO's worst setup paths were ``scan_en`` into the scan enables at
8.57 ns, which sign-off never times at that period::

  slack     depth  startpoint   endpoint
  0.110     9      scan_en      valid_c0$_DFF_PN0_/SCE
  0.123     9      scan_en      u_state_store.read_state[248]$_DFF_P_/SCE
  0.185     9      scan_en      request[3]$_DFF_P_/SCE

At the top it was ``scan_en`` into ``u_slice0/scan_en`` (+0.080 ns), and the
next path, +0.125 ns at ``res_data[127]``, was sign-off's worst.

Fix
---

The ECO now reads the ``func`` constraints as sign-off does, with both
controls held at 0, and repairs setup there. Hold and the slew and
capacitance limits do not depend on the period, so they are repaired a
second time with both controls free, which covers every ``shift`` path
(``shift`` holds ``test_mode`` at 1 and leaves ``scan_en`` free). The
summary also gives hold with the controls free.

Without the ``scan_en`` repairs the routes came out differently, and two
drivers ended over their capacitance limit at sign-off, which the old ECO
had not met:

- at the slice, ``request[12]$_DFF_P_/Q`` at 321 fF (limit 300 fF). The
  ECO's full new route had taken the net on a 0.31 pF detour past the port
  registers, where the global route overflows by a track when pressed. A
  second ECO round, in a session of its own on the final database, now
  sizes such drivers up and routes only the nets of changed and moved
  cells again. A whole new route in that round overflowed (GRT-0116, then
  DRT-0352), and a repair after extraction in the first session stopped
  with EST-0104;
- at the top, ``u_issue.slice_payload[67]$_DFF_P_/Q`` at 609 fF (limit
  600 fF) on an ``sg13g2_sdfrbpq_2``, which has no larger size. Such a
  driver now hands its load to an ``sg13g2_buf_8`` beside it, once.

Worst paths, ECO against sign-off
---------------------------------

The worst setup and hold path of ``func`` at each corner, as the ECO stage
reports it after its own extraction and as ``signoff run`` reports it, on
the same final database (``scripts/eco_timing_table.py``). Before is a
rebuild of release 1.0 (commit f6f0c98, whose sign-off figures equal
release 1.0's). The rebuild's slice ECO reads +0.110 ns, where release 1.0's
record quotes +0.085 ns; we did not trace that difference, since that ECO
is gone. After, the slice is the slice of commit f37c8b9, whose final
database is byte-identical in two clean runs (of f37c8b9 and of 6a21a40).
The top after is a trial top, built on the first slice of the new ECO (before
its second round) with an ECO that held the test controls as now but had no
load buffer yet. That trial top ended with one capacitance miss at sign-off
(``u_issue.slice_payload[67]$_DFF_P_/Q``, 609 fF of 600 fF), and its
sign-off was stopped after the timing checks. No top of the final ECO has
been signed off yet (see What remains).

Before::

  level      check  corner      ECO  sign-off   delta  ECO endpoint / sign-off endpoint
  ldm_slice  setup  slow      0.110     0.445  -0.335  valid_c0$_DFF_PN0_ / rsp_data[91]$_DFF_PN0_
  ldm_slice  setup  fast      2.520     2.679  -0.159  - / u_profiles.g_profile[5].g_stored.u_gate.u_cell
  ldm_slice  hold   slow      0.129     0.129  +0.000  request[257]$_DFF_P_ / request[257]$_DFF_P_
  ldm_slice  hold   fast      0.031     0.031  +0.000  u_state_store.g_bank[2].u_sram.u_macro / (the same)
  ldm_top    setup  slow      0.080     0.126  -0.045  u_slice0 / u_result.res_data[127]$_DFFE_PP_
  ldm_top    setup  fast      3.027     3.026  +0.001  - / u_result.res_data[127]$_DFFE_PP_
  ldm_top    hold   slow      0.147     0.147  -0.000  u_bank2.u_sram.u_macro / u_bank2.u_sram.u_macro
  ldm_top    hold   fast      0.030     0.030  +0.000  u_bank2.u_sram.u_macro / u_bank2.u_sram.u_macro

The old ECO wrote no setup report at the fast corner, so its endpoint there
is not known.

After::

  level      check  corner      ECO  sign-off   delta  ECO endpoint / sign-off endpoint
  ldm_slice  setup  slow      0.550     0.550  +0.000  rsp_data[91]$_DFF_PN0_ / rsp_data[91]$_DFF_PN0_
  ldm_slice  setup  fast      2.675     2.676  -0.001  u_profiles.g_profile[5].g_stored.u_gate.u_cell / (the same)
  ldm_slice  hold   slow      0.114     0.115  -0.001  request[331]$_DFF_P_ / request[331]$_DFF_P_
  ldm_slice  hold   fast      0.026     0.026  +0.000  u_state_store.g_bank[2].u_sram.u_macro / (the same)
  ldm_top    setup  slow      0.167     0.168  -0.001  u_framer.beat_data[140]$_DFFE_PP_ / (the same)
  ldm_top    setup  fast      3.079     3.078  +0.001  u_result.res_data[111]$_DFFE_PP_ / (the same)
  ldm_top    hold   slow      0.139     0.140  -0.001  u_bank0.u_sram.u_macro / u_bank0.u_sram.u_macro
  ldm_top    hold   fast      0.040     0.040  +0.000  u_bank1.u_sram.u_macro / u_bank1.u_sram.u_macro

The top of the release run of f2de943, whose ECO routes the whole top again
(see below), on its final database::

  level      check  corner      ECO  sign-off   delta  ECO endpoint / sign-off endpoint
  ldm_top    setup  slow      0.019     0.017  +0.002  u_result.res_data[18]$_DFFE_PP_ / u_result.res_data[18]$_DFFE_PP_
  ldm_top    setup  fast      3.005     3.004  +0.001  u_result.res_data[18]$_DFFE_PP_ / u_result.res_data[18]$_DFFE_PP_
  ldm_top    hold   slow      0.200     0.200  +0.000  u_bank0.u_sram.u_macro / u_bank0.u_sram.u_macro
  ldm_top    hold   fast      0.017     0.017  +0.000  u_bank1.u_sram.u_macro / u_bank1.u_sram.u_macro

Here the ECO reads 2 ps more setup slack than sign-off at the slow corner.
The ECO times its own extraction of the database, and sign-off extracts
the final layout itself. We have not traced the 2 ps. The 0.25 ns setup
margin of commit 610f739 covers it many times over.

The top's ECO route
-------------------

The top of the ECO above could not be finished at first. On the trial top
of commit f37c8b9 the ECO's detailed route, which routed again only the 17
nets of new, resized or moved cells, stopped with DRT-1231 at
``u_framer.header_profile[3]$_DFFE_PP_/SCD``. With the cells beside every
changed cell routed again as well (commit 6a21a40, taken out again since),
the same database stopped at ``u_decode.request_payload[287]$_SDFFCE_PN0P_/SCD``.
No new or moved cell lies within 8 um across or 4 um up and down of that
flop. On the database as the ECO leaves it just before the route, the error
came back in the route's first pass within three minutes, and none of the
following cleared it:

- removing all seven new hold buffers, or the three new diodes;
- ``pin_access`` before the route, which stores one access point for that
  pin, as the routed database already holds, and leaves no pin without one;
- ``detailed_route -min_access_points 3``. ``detailed_route
  -no_pin_access`` crashed;
- keeping Metal4 off the banks in the ECO's global route, as the route
  stage does (the new hold buffers sit at bank data pins). The first pass
  still had 898 violations and the second stopped at the same pin.

The ECO's own steps without its repairs route the same database cleanly,
but the first pass then still shows 51 spacing violations on the clock
nets along the spine, which the route stage's own session never had. So
the stop follows the repairs on a database that the router reads back, and
we have not found its cause.

Commit f2de943 therefore routes the whole top again from a fresh global
route after the repair, as the slice's first round does. On the routed top
of the current scripts (the same ``8_finish.odb`` as in the release run) it
routed cleanly: 13,196 violations in the first pass and none after 22
(59 minutes), then four rounds of diodes and routing until no antenna
violation was left, 4,837 s for the stage on 7 threads. It keeps
40 ps of hold margin, like the slice, for the new wires. The new route moves
timing, though:

==========================  ==========  ==========  ==========
Trial (7 threads)           setup slow  hold fast   hold buffers
==========================  ==========  ==========  ==========
before the ECO              +0.207 ns   -0.028 ns   273
whole route, margins as
committed                   +0.019 ns   +0.017 ns   289
whole route, setup margin
0.25 ns                     -0.095 ns   +0.020 ns   289
second round on the latter  +0.430 ns   +0.048 ns   291
==========================  ==========  ==========  ==========

The worst path in every row is ``res_ready`` into
``u_result.res_data[18]$_DFFE_PP_/D``. Its port buffer ``input11574``, an
``sg13g2_buf_2`` with 12 loads, drove 166 fF before the ECO and 223 fF and
245 fF after the two new routes, which cost up to 0.3 ns along the path.
With a 0.25 ns setup margin the ECO only swapped two pins on that path
before the route, so a larger margin does not help. A second round in a
session of its own on the ECO's final database, as the slice has, sized
``input11574`` up to ``sg13g2_buf_4``, added two hold buffers, sized two
drivers over their capacitance limit and routed the 10 nets of those cells
again. It routed cleanly in four passes (184 s) with no DRT-1231, so the
stop above belongs to the route stage's database and not to an incremental
route as such. One difference between the two databases is that the route
stage runs ``pin_access`` before its global-route repair moves cells, while
the ECO's first round runs it after its last placement change. We tested
whether stored access points are the cause: on the database just before
the old ECO's route, clearing the preferred access points of all 54,201
pins and the pin access of all 86 masters, then ``pin_access`` and the
route, gave the same 898 violations in the first pass and the same stop at
``u_framer.header_profile[3]$_DFFE_PP_/SCD``. So it is not that. Splitting
the old ECO's repairs (two passes of the route each, 7 threads): the hold
repair alone (7 buffers, 3 diodes, 13 nets routed again) gave 710
violations in the first pass and the same stop in the second, and the two
size changes alone (4 nets) gave 240 and 238 and no stop. With no repair
the first pass has 51. So every changed net brings dozens of violations on
this database, and the cause is still open. Finding it would let the first round's whole new
route go, which would save about an hour of every release run.

One more probe narrows it. We read the route stage's database of the f2de943
run back, once before the fill (``7_route.odb``) and once after it
(``8_finish.odb``), and ran one pass of ``detailed_route`` on 3 threads with
no change at all. Both gave the same 51 metal spacing violations, where the
route stage's own last pass had left none. They lie on Metal2 and Metal1
along the clock trunk in the spine (``clock_south_1_registers``, the
``clock_fanout_*`` nets, the level-0 nets of the register trees and the
rails beside them, x near 1,909.5 um). So the fill is not the cause, and the
router judges wires that it reads back differently from the wires that it
has just drawn. The repairs then add their own violations on top of that.

Remaining differences
---------------------

The ECO still loads both corners into one session, where sign-off uses one
session for each mode and corner, and it times ``shift`` only through the
controls-free hold and electrical repair, not at the 40 ns shift period.
Shift setup has over 24 ns to spare at both levels. Sign-off also extracts
the layout afresh, where the ECO reads its own extraction. Within these
tables the two agree to 2 ps. Where the ECO reads more slack than
sign-off, it is by 1 or 2 ps.
