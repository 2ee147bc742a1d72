Release 1.2
===========

Release 1.2 is commit 33e47d4. We ran ``make signoff`` on a clean clone of
it with an empty ``build/``. The first attempt, started at 00:29:59 UTC, ran
with HOME unset. It built every stage of both levels (the last, the top's
GDS, at 03:03:22), but the slice's sign-off failed ``lvs``, because Magic
stopped at start-up with signal 11::

  ERROR lvs          4 of 5 items passed, 202 s
          error run: magic exited with -11: Switching to BOX tool.
  SIGNOFF FAIL ldm_slice (not signed off): 29 passed; failed: lvs

Magic does the same on a one-line script with HOME unset, and runs it with
HOME set to an empty folder. We stopped that run during the top's sign-off
and ran ``make signoff`` again in the same checkout, from 03:11:21 to
04:02:27 UTC, with HOME set to an empty folder. Every stage found its inputs
unchanged and was not run again. Sign-off gave SIGNOFF PASS at both levels,
and every own check, ``make handoff`` with its abstract check and ``make
cell-kinds`` passed::

  SIGNOFF PASS ldm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ldm_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS own-checks
  PASS check-abstracts
  PASS handoff: 29 files in build/handoff
  PASS cell-kinds
  PASS signoff

Then ``signoff run --release`` on that build gave SIGNOFF PASS at both
levels, each with its own ``--out``::

  SIGNOFF PASS ldm_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ldm_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared the build with the rows of ``runs/signoff.csv`` that the
development build of the same flow wrote (``runs/2026-12-26-area-recovery.rst``),
and passed 19 of 19 items at each level. ``signoff run --record`` on the
release build, each level with its own ``--out``, then gave SIGNOFF PASS and
wrote its 17 figures again at each level. They came out exactly as the
development build's, so ``runs/signoff.csv`` is unchanged.

Commit 33e47d4 has the flow inputs of 38cde08. What changed between the two
is the rows of ``runs/signoff.csv``, the records in ``runs/``, the README,
the documents and one rule of ``flow/ldm_top.mk`` (``make top-signoff`` now
waits for the slice's typical view), none of which a flow stage reads.

The same layout as the development build
----------------------------------------

The release build and the development build made the same layout. Every
database of both levels (``*.odb``, from the floorplan to ``final.odb``),
the synthesized and final netlists, the final DEFs and the slice's views for
the top are byte-identical, and so is every GDS once the date stamps of its
library and cell records are left out. Every sign-off figure of the two
builds is equal, apart from the RTL simulation's run time, and so are the
hand-off reports and views, apart from the date lines of the SDC and SPEF
files and the GDS date stamps.

Stage times
-----------

8 threads for the back end, as ``make signoff`` sets them. A trial build of
the antenna change below ran beside this one from the slice's route on, at
4 threads and the lowest priority, so 12 of the 15 cores were busy while
both routed. These times are not from an idle machine.

=====================  ==============  ==============
Stage                  1.1             1.2
=====================  ==============  ==============
slice placement        50 s            188 s
slice clock tree       64 s            93 s
slice route            707 s           447 s
slice ECO, two rounds  654 s, 206 s    472 s, 22 s
top placement          83 s            138 s
top clock tree         198 s           201 s
top route              3,716 s         3,042 s
top ECO, two rounds    2,810 s, 218 s  3,073 s, 384 s
=====================  ==============  ==============

The slice's placement now also shares the tie cells and builds the reset
and scan-enable trees, and its route and ECO have 3,000 fewer cells to
route. The top's route took 3,042 s against 2,622 s in the development
build, which ran with other runs beside it too.

Figures
-------

Sign-off figures of release 1.1 and release 1.2.

===================  ==============  ==============  ==============  ==============
Figure               slice 1.1       slice 1.2       top 1.1         top 1.2
===================  ==============  ==============  ==============  ==============
setup slack          +0.550 ns       +0.479 ns       +0.432 ns       +0.277 ns
hold slack           +0.026 ns       +0.024 ns       +0.048 ns       +0.049 ns
clock skew           0.203 ns        0.250 ns        0.270 ns        0.187 ns
clock latency        1.701 ns        1.346 ns        3.519 ns        3.284 ns
clock slew           61 ps           136 ps          77 ps           79 ps
power                12.52 mW        10.01 mW        84.90 mW        74.64 mW
clock power          3.75 mW         1.28 mW         14.34 mW        14.39 mW
IR drop              0.057%          0.048%          0.305%          0.253%
placed cells         18,791          15,763          20,048          17,323
cell area            382,838 um2     330,662 um2     305,097 um2     284,534 um2
utilization          53.8%           52.0%
die                  1,599.84 x      1,599.84 x      3,979.68 x      3,979.68 x
                     1,164.24 um     1,141.56 um     2,458.26 um     2,412.90 um
wire length          1.306 m         1.224 m         2.819 m         2.803 m
DRC, LVS             clean           clean           clean           clean
===================  ==============  ==============  ==============  ==============

The top's power counts the four slices at their own run's power, and its
clock power is that of its own tree.

Own checks on this build:

==============================  =============================================
Check                           Result
==============================  =============================================
four-state reset                no control output unknown after reset, three
                                starts; ``desc_ready`` high 516 cycles after
                                release
scan shift                      all ten chains, 1,633 and 1,916 flops; only
                                the two reset synchronizer stages off chains
flat timing                     setup +0.320 ns (func slow,
                                ``u_framer.beat_data[121]``), hold +0.024 ns
                                (func fast, ``u_slice0`` bank 3
                                ``A_DIN[62]``); shift setup +24.500 ns
clock report                    insertion 3.586 ns, skew 0.534 ns (limit
                                0.7 ns), shared root credit 0.122 ns
hold area                       2.26%
slice utilization               52.0% (target 52% within 0.5 points)
TopMetal2 spacing               closest 20 um, no place under 5 um
IR sum                          0.299% VDD, 0.274% VSS
congestion                      no overflow, Metal2 at 92.2% (route stage)
latency and throughput          10 cycles, one reply every 2 cycles
top floorplan                   channel 49.98 um in both columns and empty,
                                1.649:1, 424 pins in order inside the spine,
                                slices, banks, keep-outs and layers as planned
abstracts                       both LEFs blocked over the whole outline
==============================  =============================================

Cells by kind (``make cell-kinds``), fill left out:

================  ======  ======  ========  ========  ========  ========
Kind              Slice           Top, own            Block as placed
----------------  --------------  ------------------  ------------------
\                 1.1     1.2     1.1       1.2       1.1       1.2
================  ======  ======  ========  ========  ========  ========
logic             8,030   8,030   7,464     7,464     39,584    39,584
flops             3,266   3,266   2,266     2,266     15,330    15,330
clock gates       15      15      0         0         60        60
clock buffers     1,450   748     497       491       6,297     3,483
repair buffers    2,524   2,342   3,851     3,524     13,947    12,892
hold buffers      516     485     291       268       2,355     2,208
tie cells         2,493   396     2,652     372       12,624    1,956
antenna diodes    497     481     3,027     2,938     5,015     4,862
total             18,791  15,763  20,048    17,323    95,212    80,375
================  ======  ======  ========  ========  ========  ========

The pictures ``runs/ldm_top_final.png``, ``runs/ldm_top_final_small.png``
and ``runs/ldm_slice_final.png`` are of this build's final databases, drawn
by ``flow/top/image.tcl``.

The top's setup path
--------------------

The top's setup slack is +0.277 ns against +0.432 ns in 1.1. The worst path
runs from the port ``desc_valid`` (3.2 ns of the period is the port's budget)
through its input buffer, the nand gate ``_08889_`` that fans out to eight
loads, a tree of placement buffers and the nor gate ``_09293_`` into
``u_framer.beat_data[121]``. We timed the same path in both builds with
sign-off's slow-corner parasitics, the kit's slow Liberty and the slice's
slow view, in a session of our own that reproduced sign-off's +0.277 ns.
In release 1.1 the path had +1.128 ns. Its worst path was then ``res_ready``
into ``u_result.res_data[18]``, which now has +0.779 ns.

=========================================  ==========  ==========
Path from ``desc_valid``                   1.1         1.2
=========================================  ==========  ==========
clock at the port's reference register     3.695 ns    3.448 ns
clock at ``beat_data[121]``                3.315 ns    3.065 ns
input buffer and port wire                 0.260 ns    0.307 ns
``_08889_`` (load)                         nand2_1,    nand2_2,
                                           0.345 ns    0.473 ns
                                           (35 fF)     (87 fF)
placement buffers                          3 levels,   4 levels,
                                           1.039 ns    1.352 ns
``_09293_`` nor2_1 (load)                  1.195 ns    1.401 ns
                                           (110 fF)    (137 fF)
``_09294_`` a21oi_1                        0.352 ns    0.476 ns
setup time                                 0.421 ns    0.450 ns
slack                                      +1.128 ns   +0.277 ns
=========================================  ==========  ==========

Both clocks arrive 0.25 ns earlier, with the shorter slice trees, so the
clock gives nothing away. The data path is 0.82 ns longer: the buffer tree
behind ``_08889_`` is one level deeper and more loaded, and the nor gate,
which in both builds stands near the port (y 42 to 45 um) while its load
stands near the register (y 359 to 374 um), drives 27 fF more wire. The
flow's placement is new in 1.2 (shared tie cells, compact reset and
scan-enable trees, fewer placement buffers), and this tree came out of it.
The ECO leaves the path as it is, since it repairs only below its 0.25 ns
setup margin.

The strict antenna deck by hand
-------------------------------

The kit's antenna deck counts a gate as guarded when any diffusion joins its
net, even a driver that only a higher metal joins. We ran a stricter copy,
made at run time outside the repository, that counts only diodes, once by
hand on each final GDS of the development build, whose layout is this
build's. It is not a check of the flow. The slice had no marker. The top had
two gates, both in the top's own logic, at a cumulative ratio of 200.8 and
200.2 against 200. The kit's deck and sign-off pass them.

The antenna change, on trial
----------------------------

The trial of the antenna change that the development build's record
describes ran again beside this build, on the flow of 33e47d4 with the
change applied and not committed: antenna figures (gate and diffusion area)
for each slice pin in the slice's abstract and no boundary diodes at the
top, no diodes on the global route's estimate, one diode kept per failing
gate, and the route's antenna margin left out. It started from the
development build's databases, the slice at its route and the top at its
floorplan, since the slice's abstract changed. It ran at 4 threads, so its
run times are not comparable with this build's.

Its slice ended with 411 diodes against 481, with no antenna violation, and
the ECO's second round read +0.481 ns of setup and +0.040 ns of hold on its
own timing. Its top's first detailed route broke the rule on 414 nets, and
of the 774 diodes that the repair then put in, the nearest to each failing
gate stayed, 458 in all, against 2,938 in this build. The detailed route
after that repair started again from 12,693 violations and came down much
more slowly than the first one, to 786 after ten passes (at 04:10 UTC). The
route stage of this build, after its 66 diodes, went from 1,209 violations
to none in eight passes. We have not traced why. The repair legalizes every
diode that it adds, and 316 of them were then taken out again, so cells
around them may have moved under routed wires. The trial had not finished
when this record was written, so it has no final top, no sign-off and no
timing, and the change is not in release 1.2.

What failed or went unchecked
-----------------------------

- The first ``make signoff`` ran with HOME unset, and Magic stopped at
  start-up in the slice's LVS. The run was stopped and the sign-off steps
  ran again with HOME set to an empty folder, on the stages that the first
  run had built. CI, which runs no LVS, passes with an empty HOME.
- The strict antenna deck was run by hand and is not a check of the flow.
- The antenna trial has no final top.

The sign-off command's own notes name what it left out. In the
``--release`` runs its DRC at both levels says that the kit's extra rules
were not run, since this is a release of over 10,000 cells. The runs of
``make signoff`` gave no such note. Every run says that density was not
checked. At the top it reads each slice and each bank SRAM as a black box. Its equivalence and RTL checks
compare the design with ``scan_en``, ``test_mode`` and the slices' scan
inputs at 0, and leave the scan outputs out. The scan shift through every
chain is the project's own check, which passed.

No simulation with back-annotated delays was run, since the sign-off command
does not make one.
