Release run
===========

The release run is ``make signoff`` on a clean checkout with an empty
``build/``: both levels from RTL to GDS, ``signoff run`` at each level, the
own checks, ``make handoff`` and ``make cell-kinds``. It ran twice. The
first run, of commit e666df2, showed three faults of the run's bookkeeping
and none of the design. The second, of commit 1ae00be, which fixes them and
changes no flow input, is the release.

First run, commit e666df2
-------------------------

The run took 5,706 s (95 minutes) on 8 threads for the back end. Stage
times: slice route 497 s and ECO 503 s, top placement 71 s, clock tree
158 s, route 2,238 s and ECO 310 s. Its first attempt, of commit 2bacbe9,
was stopped after the slice's sign-off found one SRAM data pin over its slew
limit::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_state_store.g_bank[0].u_sram.u_macro/A_DIN[7] 0.6674 ns (at most 0.5952)

A ``sg13g2_buf_1`` drove 250 um to that pin, on a net that the ECO's
incremental route had moved. Commit e666df2 gives every SRAM pin whose slew
exceeds 0.35 ns a buffer after the tree and after the global route's repair
at both levels, as the top's placement already did. The slice took 27 such
buffers (21 after the tree, 6 after the global route) and the top 24 (16 at
placement, 1 after the tree, 7 after the global route).

Every check of the design passed at both levels. The run still ended in
three failures, each settled afterwards on the same build:

- The slice's ``record`` failed, because the new clock tree had moved its
  figures past the 2% band of the earlier row (cell area 382,976 against
  370,150 um2, power 12.52 against 11.94 mW, three exceptions against two).
  ``signoff run --record`` then gave SIGNOFF PASS and wrote the new row.
- The top's ``electrical`` failed only on its pending row, since nothing was
  left over a limit ("nothing fails under the pending row
  ldm_top:electrical: remove the row"), and its ``record`` was open. With
  the rows removed (commit 254e65b), ``signoff run --record`` gave SIGNOFF
  PASS and wrote the top's first row.
- ``make cell-kinds`` failed on 619 cells that it could not classify: the
  leaf-balance buffers (``clkpad_*``) and the SRAM pin buffers
  (``sram_buffer_*``). It now knows both names, and passes on the same
  databases.

Own checks, all passing:

==============================  =============================================
Check                           Result
==============================  =============================================
four-state reset                no control output unknown after reset, three
                                starts; ``desc_ready`` high 516 cycles after
                                release
scan shift                      all ten chains, 1,633 and 1,916 flops; only
                                the two reset synchronizer stages off chains
flat timing                     setup +0.157 ns (func slow, ``res_data[127]``),
                                hold +0.030 ns (fast, bank 2 ``A_ADDR[2]``);
                                shift setup +24.492 ns
clock report                    insertion 3.811 ns, skew 0.463 ns, shared root
                                credit 0.124 ns
hold area                       2.03%
slice utilization               53.8%
TopMetal2 spacing               no place under 5 um
IR sum                          0.354% VDD, 0.346% VSS
congestion                      no overflow, Metal2 at 91.4%
latency and throughput          10 cycles, one reply every 2 cycles
==============================  =============================================

Sign-off figures of the build:

===================  ==============  ==============
Figure               ``ldm_slice``   ``ldm_top``
===================  ==============  ==============
setup slack          +0.445 ns       +0.125 ns
hold slack           +0.031 ns       +0.030 ns
clock skew           0.169 ns        0.204 ns
clock latency        1.704 ns        3.536 ns
power                12.52 mW        84.70 mW
IR drop              0.057%          0.297%
placed cells         18,816          19,795
cell area            382,976 um2     302,765 um2
DRC, LVS             clean           clean
===================  ==============  ==============

At commit 1ae00be, which holds the new rows and the empty pending list and
changes no flow input, ``signoff run --release`` gave SIGNOFF PASS at both
levels on this build (slice: 30 checks passed, 380 s; top: 31 passed,
525 s).

Before and after closure, at sign-off:

================================  ===============  ===============
Figure                            4c3a9f4          e666df2
================================  ===============  ===============
top verdict                       OPEN             PASS
bank 2 enable slew                0.800 ns         under 0.5952 ns
flat setup, worst                 -0.185 ns        +0.157 ns
flat hold, worst                  -0.052 ns        +0.030 ns
flat skew                         0.740 ns         0.463 ns
slice spread                      0.384 ns         0.169 ns
top hold slack                    +0.003 ns        +0.030 ns
DRT-0419 at slice pins            994              0
================================  ===============  ===============

Second run, commit 1ae00be
--------------------------

``make signoff`` on a clean checkout of commit 1ae00be, with an empty
``build/``, ran end to end in 6,057 s (101 minutes) and ended in ``PASS
signoff``: SIGNOFF PASS at both levels (slice 30 checks, top 31, ``record``
included), every own check, ``make handoff`` (29 files) and ``make
cell-kinds``. ``signoff run --release`` then gave SIGNOFF PASS at both
levels (369 s and 567 s). This is release 1.0.

The run repeated the first one exactly. The slice's databases, netlist and
DEF, and the top's placed, clock-tree and routed databases, are
byte-identical between the two runs (the GDS files differ only in their
header's date). All 91 sign-off figures of each level and every line of the
own checks' results are equal, so the figures above stand for both runs.
Stage times were within a few percent of the first run's, except the top's
route (2,470 s against 2,238 s), which shared the machine with other runs.

What went unchecked
-------------------

The strict antenna deck, run by hand on the first run's top, found no
marker (500 s on 3 threads). It was not run on the slice's release layout.
No simulation with back-annotated delays was run; the sign-off command's
gate-level simulation is functional.
