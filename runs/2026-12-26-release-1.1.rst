Release 1.1
===========

Release 1.1 is commit 89b7164. We ran ``make signoff`` on a clean clone of
it with an empty ``build/``. It ran end to end in 11,467 s (3 h 11 min, from
15:13:12 to 18:24:19 UTC, 8 threads for the back end) and passed. Sign-off
gave SIGNOFF PASS at both levels, and every own check, ``make handoff`` with
its abstract check and ``make cell-kinds`` passed::

  SIGNOFF PASS ldm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ldm_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS check-abstracts
  PASS own-checks
  PASS cell-kinds
  PASS signoff

Then ``signoff run --release`` on that build gave SIGNOFF PASS at both levels,
each with its own ``--out``::

  SIGNOFF PASS ldm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ldm_top: 31 passed; not applicable: frozen, rebuilt, faults

Commit 89b7164 has the flow inputs of 38a50ea. What changed between the two
is the rows of ``runs/signoff.csv``, the records in ``runs/``, the README and
the documents, none of which a flow stage reads.

The rows
--------

The rows that ``record`` compares with come from an earlier build of the same
flow inputs. We ran ``make signoff`` on a clean clone of commit 38a50ea with
an empty ``build/``. It ran end to end in 10,003 s (2 h 47 min, from 10:51:34
to 13:38:17 UTC) and ended in ``FAIL signoff: top-signoff``. The slice gave
SIGNOFF PASS. The top passed 30 checks and failed only ``record``, because its
setup slack had moved past the 2% band of release 1.0's row::

  FAIL  record       18 of 19 items passed, 0 s
        fail setup_slack_ns: 0.43169, recorded as 0.12545 (within 0.171)
  SIGNOFF FAIL ldm_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

We then ran ``signoff run --record`` at each level on that build, from a
second clean clone of 38a50ea linked to the same ``build/``. Both gave
SIGNOFF PASS and rewrote their rows of ``runs/signoff.csv``, which commit
b71ceac holds. At b71ceac, on the same build, ``make signoff`` passed (its
stages found their inputs unchanged and were not run again) and ``signoff
run --release`` gave SIGNOFF PASS at both levels.

The two clean builds made the same layout. Every database of both levels
(``*.odb``, from the floorplan to ``final.odb``) is byte-identical between
them, and so is every GDS once the date stamps of its library and cell
records are left out. Each sign-off figure of the two builds is equal, apart
from the RTL simulation's run time. Of the hand-off files, only the date
line of each SDC and SPEF header, the GDS date stamps and the two content
stamps that hash those files differ.

Stage times of the build of 89b7164, with those of 38a50ea in parentheses:
slice route 707 s (614), ECO 654 s and 206 s (592 and 179); top placement
83 s (86), clock tree 198 s (189), route 3,716 s (3,297), ECO 2,810 s and
218 s (2,485 and 185). The layouts are the same, so the router did the same
work. We did not trace why it took 13 to 14% longer.

The slice's final database of both builds is also byte-identical to that of
the release run of f2de943, and so is the top's route-stage database
(``7_route.odb``). The top's final database is byte-identical to the trial
of the second ECO round that was signed off by hand from that run's route
stage.

Figures
-------

Sign-off figures beside release 1.0's.

===================  ==============  ==============  ==============  ==============
Figure               slice 1.0       slice 1.1       top 1.0         top 1.1
===================  ==============  ==============  ==============  ==============
setup slack          +0.445 ns       +0.550 ns       +0.125 ns       +0.432 ns
hold slack           +0.031 ns       +0.026 ns       +0.030 ns       +0.048 ns
clock skew           0.169 ns        0.203 ns        0.204 ns        0.270 ns
clock latency        1.704 ns        1.701 ns        3.536 ns        3.519 ns
power                12.52 mW        12.52 mW        84.70 mW        84.90 mW
IR drop              0.057%          0.057%          0.297%          0.305%
placed cells         18,816          18,791          19,795          20,048
cell area            382,976 um2     382,838 um2     302,765 um2     305,097 um2
die                  1,599.84 x      the same        3,979.68 x      3,979.68 x
                     1,164.24 um                     2,458.68 um     2,458.26 um
DRC, LVS             clean           clean           clean           clean
===================  ==============  ==============  ==============  ==============

Own checks on this build:

==============================  =============================================
Check                           Result
==============================  =============================================
four-state reset                no control output unknown after reset, three
                                starts; ``desc_ready`` high 516 cycles after
                                release
scan shift                      all ten chains, 1,633 and 1,916 flops; only
                                the two reset synchronizer stages off chains
flat timing                     setup +0.443 ns (func slow,
                                ``u_result.res_data[18]``), hold +0.026 ns
                                (func fast, ``u_slice0`` bank 2
                                ``A_DIN[8]``); shift setup +24.355 ns
clock report                    insertion 3.846 ns, skew 0.562 ns (limit
                                0.7 ns), shared root credit 0.123 ns
hold area                       2.11%
slice utilization               53.8%
TopMetal2 spacing               closest 20 um, no place under 5 um
IR sum                          0.362% VDD, 0.305% VSS
congestion                      no overflow, Metal2 at 92.2% (route stage)
latency and throughput          10 cycles, one reply every 2 cycles
top floorplan                   channel 49.98 um in both columns and empty,
                                1.619:1, 424 pins in order inside the spine,
                                slices, banks, keep-outs and layers as planned
abstracts                       both LEFs blocked over the whole outline
==============================  =============================================

``make cell-kinds`` counted 18,791 cells in the slice and 20,048 in the top,
95,212 in the block as placed.

Against release 1.0, the top's setup slack rose by 0.307 ns and its hold
slack by 18 ps. Most of that is the ECO's second round, which sized up the
``res_ready`` port buffer and repaired on the final wires. The top has 253
more cells, mostly antenna diodes (3,027 against 2,819) and hold buffers (291
against 205). The slice's setup slack rose by 0.105 ns with the ECO that
times the functional mode as sign-off does.

Flat skew
---------

The flat skew rose from 0.463 ns in release 1.0 to 0.562 ns, within the
0.7 ns limit. Two changes make it up. The latest register, in ``u_slice1``,
is 35 ps later (3.846 against 3.811 ns), which is the slice's own spread
growing from 0.169 to 0.203 ns. The earliest is ``u_framer.beat_tag[4]`` at
3.160 ns early, 61 ps before the next register of the top (3.221 ns). The
top's tree builder hung that one flop straight on the branch net
``clknet_4_0__leaf_clock_south_0_registers`` beside four leaf buffers, one
buffer level above its neighbours. It is so in the clock-tree stage's
database already, and the ECO did not change it. Without that flop the skew
would be 0.502 ns. We have not changed the tree for it. The clock report's
table from this build is ``runs/2026-12-26-clock-report.txt``.

What failed or went unchecked
-----------------------------

The ``make signoff`` of 38a50ea failed on ``record`` alone, as the trial had
foreseen, since its rows were release 1.0's. Its build gave the rows, and the
clean build of 89b7164 was then judged against them.

The sign-off command's own notes name what it left out. Its DRC at both
levels in the release runs says::

  note: the kit's extra rules were not run: this is a release of over 10,000 cells
  note: density was not checked

and at the top it reads each slice and each bank SRAM as a black box, whose
insides the slice's own run and the kit cover. Its equivalence and RTL
checks compare the design with ``scan_en``, ``test_mode`` and the slices'
scan inputs at 0, and leave the scan outputs out. The scan shift through
every chain is the project's own check, which passed.

No simulation with back-annotated delays was run, since the sign-off command
does not make one.
