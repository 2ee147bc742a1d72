Release run of f2de943
======================

We ran ``make signoff`` on a clean clone of commit f2de943 with an empty
``build/``, as the release of 1.1. It ran end to end in 12,074 s (3 h 21 min,
8 threads for the back end) and ended in ``FAIL signoff: top-signoff``. The
slice gave SIGNOFF PASS. The top failed one check, ``electrical``, on two
drivers over their capacitance limit after the ECO's new route. Every own
check, ``make handoff`` with its abstract check and ``make cell-kinds``
passed. So release 1.1 is not made, and no ``signoff run --release`` or
``--record`` was run on this build.

Stage times: slice route 809 s and ECO 719 s and 245 s, top placement 96 s,
clock tree 194 s, route 3,507 s and ECO 3,867 s. The slice's final
database is byte-identical to that of the earlier clean runs of the same
slice scripts (f37c8b9, 6a21a40), and the top's finished route-stage
database (``8_finish.odb``) to the one that the trials below started from.
The top's final database is byte-identical to a trial of the same ECO run
on 7 threads.

The failure
-----------

::

  FAIL  electrical   17 of 19 items passed, 75 s
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place8644/X 324.3 fF (at most 300), place9071/X 302.2 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: 2 pins over; worst place8644/X 324.3 fF (at most 300), place9071/X 302.2 fF (at most 300)
  SIGNOFF FAIL ldm_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The ECO of f2de943 repairs slew and capacitance, then routes the whole top
again from a fresh global route. The new route took two ``sg13g2_buf_1``
repair buffers past 300 fF, and nothing after it looked. The same route
left +0.017 ns of setup on ``res_ready`` into ``u_result.res_data[18]``,
where the route stage's wires had +0.207 ns (see the ECO timing record).

Commit 610f739 adds a second ECO round, in a session of its own on the
final database, that repairs setup, hold, slew and capacitance on the final
wires and routes only the nets of changed cells again. It also raises the
ECO's setup margin to 0.25 ns, since at 50 ps the second round only swapped
two pins on that path. Trials from this run's route-stage database:

====================================  ==========  ==========  =========
Top                                   setup slow  hold fast   over
                                                              300 fF
====================================  ==========  ==========  =========
this run (one round, margin 0.05)     +0.017 ns   +0.017 ns   2
second round at margin 0.05 on it     +0.027 ns   +0.029 ns   0
both rounds at margin 0.25 (610f739)  +0.430 ns   +0.048 ns   0
====================================  ==========  ==========  =========

The first row is sign-off's, the others the ECO's own timing, which agreed
with sign-off within 2 ps on this run. The second round took 184 to 229 s
and routed 10 nets cleanly each time.

We then ran ``signoff run`` on the last trial's top, in a checkout of
610f739 with this run's slice and the trial's final database and a GDS
streamed from it. Every check passed except ``record``::

  PASS  electrical   19 of 19 items passed, 85 s
  PASS  slack        42 of 42 items passed, 85 s
  PASS  drc          3 of 3 items passed, 849 s
  FAIL  record       18 of 19 items passed, 0 s
        fail setup_slack_ns: 0.43169, recorded as 0.12545 (within 0.171)

Its figures: setup +0.432 ns, hold +0.048 ns, clock skew 0.270 ns, 84.90 mW,
20,048 placed cells and 305,097 um2. The setup slack has moved past the 2%
band of release 1.0's row, so the release run of 610f739 will need
``signoff run --record`` before ``--release``, as release 1.0's first run
did. The flat timing and the flat clock report, run by hand with the
commands of their make targets on those sign-off outputs, passed: worst
setup +0.443 ns and hold +0.026 ns over the four sessions, insertion 3.846
ns and skew 0.562 ns. The picture of that trial top is
``runs/ldm_top_trial_second_round.png``.

Figures of the build
--------------------

Sign-off figures beside release 1.0's. The top's are from its failed run,
whose other 30 checks passed.

===================  ==============  ==============  ==============  ==============
Figure               slice 1.0       slice f2de943   top 1.0         top f2de943
===================  ==============  ==============  ==============  ==============
setup slack          +0.445 ns       +0.550 ns       +0.125 ns       +0.017 ns
hold slack           +0.031 ns       +0.026 ns       +0.030 ns       +0.017 ns
clock skew           0.169 ns        0.203 ns        0.204 ns        0.281 ns
clock latency        1.704 ns        1.701 ns        3.536 ns        3.522 ns
power                12.52 mW        12.52 mW        84.70 mW        84.87 mW
IR drop              0.057%          0.057%          0.297%          0.294%
placed cells         18,816          18,791          19,795          20,070
cell area            382,976 um2     382,838 um2     302,765 um2     305,186 um2
die                  1,599.84 x      the same        3,979.68 x      3,979.68 x
                     1,164.24 um                     2,458.68 um     2,458.26 um
DRC, LVS             clean           clean           clean           clean
verdict              PASS            PASS            PASS            FAIL
===================  ==============  ==============  ==============  ==============

Own checks, all passing on this build:

==============================  =============================================
Check                           Result
==============================  =============================================
four-state reset                no control output unknown after reset, three
                                starts; ``desc_ready`` high 516 cycles after
                                release
scan shift                      all ten chains, 1,633 and 1,916 flops; only
                                the two reset synchronizer stages off chains
flat timing                     setup +0.025 ns (func slow,
                                ``u_result.res_data[18]``), hold +0.017 ns
                                (fast, bank 1 ``A_DIN[10]``); shift setup
                                +24.371 ns
clock report                    insertion 3.851 ns, skew 0.573 ns (limit
                                0.7 ns), shared root credit 0.124 ns
hold area                       2.10%
slice utilization               53.8%
TopMetal2 spacing               no place under 5 um
IR sum                          0.352% VDD, 0.285% VSS
congestion                      no overflow, Metal2 at 92.2% (route stage)
latency and throughput          10 cycles, one reply every 2 cycles
top floorplan                   channel 49.98 um in both columns and empty,
                                1.619:1, 424 pins in order inside the spine,
                                slices, banks, keep-outs and layers as planned
abstracts                       both LEFs blocked over the whole outline
==============================  =============================================

``make handoff`` wrote its 29 files and ``make cell-kinds`` counted 18,791
cells in the slice and 20,070 in the top, 95,234 in the block as placed.

The flat skew rose from 0.463 to 0.573 ns. The latest register is in
slice 1 at 3.851 ns, 40 ps later than in 1.0, and the earliest is
``u_framer.beat_tag[4]`` at 3.153 ns (early). The slice's own spread of
0.203 ns against 1.0's 0.169 ns accounts for part of it. It is within the
0.7 ns of the plan, and we did not trace the rest.

What went unchecked
-------------------

No ``signoff run --release`` was run, since the top failed, and no row of
``runs/signoff.csv`` was renewed. Commit 610f739 has not run end to end.
Its top was checked only as described above, on a database built from
this run's route stage with the second round's script and margins.
