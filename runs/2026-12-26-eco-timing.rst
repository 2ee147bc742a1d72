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

What remains
------------

The top of the final ECO has not been finished. On the trial top of commit
f37c8b9 the ECO's detailed route stopped with DRT-1231 at
``u_framer.header_profile[3]$_DFFE_PP_/SCD``. With the cells beside every
changed cell routed again as well (commit 6a21a40, taken out again since),
the same database
stopped at ``u_decode.request_payload[287]$_SDFFCE_PN0P_/SCD``. No new or
moved cell lies within 8 um across or 4 um up and down of that flop. On the
database as the ECO leaves it just before the route, the error comes back in
the route's first pass within three minutes, and so we tried the following
there:

- removing all seven new hold buffers, or the three new diodes, did not
  clear it;
- ``pin_access`` before the route did not clear it. It stores one access
  point for that pin, as the routed database already holds, and leaves no
  pin without one. ``detailed_route -min_access_points 3`` still stopped
  there, and ``detailed_route -no_pin_access`` crashed;
- the ECO's own steps without its repairs (fill removed, incremental global
  route, every cell locked around a legalization) route the same final
  database without the error, as does the database without any step.

So the error follows the repairs and the nets that they touch, not a cell
beside the pin, and we have not found its cause. The fallback
in the script (commit 89a2159 on), new guides for that cell's nets and a
second route in the same session, starts the detailed route over the whole
top (19,194 violations in its first pass and 6,440 after four), which takes
about as long as the route stage, so we stopped it. The clean runs of
f37c8b9 and 89a2159 were stopped before their top's ECO, once the trial had
shown the error. The clean run of 6a21a40 gave SIGNOFF PASS for the slice
(the same figures as f37c8b9's) and was stopped in the top's clock tree
stage, since it could not have finished in the time left.

The ECO still loads both corners into one session, where sign-off uses one
session for each mode and corner, and it times ``shift`` only through the
controls-free hold and electrical repair, not at the 40 ns shift period.
Shift setup has over 25 ns to spare at both levels. Sign-off also extracts
the layout afresh, where the ECO reads its own extraction. Within these
tables the two agree to 1 ps.
