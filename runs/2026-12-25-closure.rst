Closure of the open classes
===========================

After the first full pass the slice signed off and the top stayed open on
bank 2's slew. Flat timing, flat skew and the slice's own spread missed as
well. This record covers the diagnosis of each class, the trial runs that
decided the fixes, and the fixes that went into commit 2bacbe9, from which
the release run was built. The trials ran on 4 threads in scratch build
folders, with the scripts as they stood just before commits f57578e and
2bacbe9, so their figures served the choice and are not sign-off figures.

Test modes and ``scan_en``
--------------------------

Flat timing in ``func`` failed from ``scan_en`` into slice 0's capture gate::

  setup -0.185 ns at u_slice0/u_state_store.u_capture_gate.u_cell/SCE (func, slow)

``func`` left ``scan_en`` and ``test_mode`` free as 8.57 ns data, and
``shift`` held both at 1. The switching of ``scan_en`` around a capture edge
was timed only at the functional period, which is not how the chip is
tested. We now hold both controls at 0 in ``func`` and leave ``scan_en`` free
in ``shift``, with ``test_mode`` at 1, so the enable's fall and rise around
capture are timed at the 40 ns test clock with that mode's 10 ns port
budget. Both levels' constraints agree. The flow reads the ``func``
constraints with both controls free, so that repair still sees the scan
paths, and the slice's timing models keep their scan arcs. The plan's test
section gives the reason.

Flat analysis against the top's sign-off
----------------------------------------

Flat hold read -0.052 ns at bank 3's ``A_ADDR[7]``, while the top's
sign-off read +0.037 ns on the same path. The launching register's output
also feeds ``u_slice2/scan_in[1]``. The flat session read each level's SPEF
apart, so the slice's part of that net was a separate network with no
driver, and the register saw 0.085 pF where sign-off's view gives 0.125 pF.
The flat session also read the kit's standard-cell Liberty (revision 0.1.4),
while sign-off and the flow read the platform's (revision 0.1.3).

The flat check now joins every boundary net into one network (1,488 nets at
1,968 slice pins) and reads sign-off's Liberty files. A boundary net left
partly annotated fails it, which was seen on a stitched file with
``u_slice2:scan_in[1]`` left out. On the same layouts (4c3a9f4):

===================================  ============  ============  ===================
Figure                               old           new           sign-off of the top
===================================  ============  ============  ===================
``A_ADDR[7]`` hold, fast             -0.052 ns     +0.028 ns     +0.037 ns
load on ``clear_address[7]``         0.085 pF      0.121 pF      0.125 pF
worst hold, fast                     -0.052 ns     +0.003 ns     +0.003 ns
flat skew                            0.740 ns      0.666 ns      --
flat insertion                       3.872 ns      3.883 ns      --
===================================  ============  ============  ===================

Of the 89 ps on the ``A_ADDR[7]`` path, the libraries account for 17 ps and
the joined net for 61 ps. The rest is the slice view's pin capacitance.

Slice clock spread
------------------

The slice's spread was 0.277 ns at the clock tree and 0.384 ns at sign-off.
By sink group, at the slow corner (mean of early and late arrival, ns):

======================================  =====  ============  ============
Group                                   Sinks  tree          sign-off
======================================  =====  ============  ============
profile registers (8 gates)             1,200  1.809         1.718
``stage3_clk``                          458    1.755         1.617
``request_clk``                         358    1.748         1.686
``stage4_clk``                          265    1.759         1.608
``u_state_store.capture_clk``           256    1.752         1.569
ungated registers (``clk_regs``)        32     1.840         1.843
SRAM clock pins                         4      1.851         1.768
======================================  =====  ============  ============

The tree builder reached the SRAMs and the ungated registers through chains
of up to 13 delay buffers and balanced them against the gated trees by its
estimate. After routing the gated trees came out 0.09 to 0.18 ns faster
than estimated and the chains did not, because the estimate used the
platform's mean wire resistance for clock nets. A few registers also hung
on inner buffers of their gated tree (``operand_c3[44]`` at 1.498 ns).

Two trials, each routed and extracted (before the ECO), decided the fix:

===========================================  =========  =========  =========
Trial                                        tree       routed     mean
===========================================  =========  =========  =========
sign-off build (53deab4)                     0.277 ns   0.384 ns   1.662 ns
clock on Metal4 and Metal5, Metal4 estimate  0.337 ns   0.384 ns   1.62 ns
same, with the leaf balance                  0.127 ns   0.187 ns   1.72 ns
===========================================  =========  =========  =========

With the Metal4 estimate every group moved by 0.03 to 0.07 ns from tree to
route, so the estimate now tracks the route. The leaf balance then puts a
buffer in front of the registers of each clock net whose edge comes more
than 0.1 ns ahead of the latest. It added 592 buffers in three rounds
(373, 155 and 64 nets) and 0.1 ns of insertion. ``-balance_levels`` was
also tried, and the tool reports it as obsolete (CTS-0132), with results
equal to the first trial's.

Bank 2's enable pins
--------------------

Sign-off read 0.800 ns at ``A_MEN`` and ``A_REN`` and 0.638 ns at
``A_WEN``, against 0.5952 ns. Their nets are short (0.018 pF and 0.012 pF).
The slow edges came from ahead of the ``sg13g2_o21ai_1`` drivers::

  place8516/X (sg13g2_buf_2)   0.366 pF   slew 0.951   -> _08919_/Y  0.600 -> A_MEN  0.800
  place8514/X (sg13g2_buf_2)   0.393 pF   slew 1.021   -> place8513  0.669 -> _08918_/Y 0.478 -> A_WEN 0.638

Placement's ``repair_design`` allowed 1.5 ns on those buffers, and with no
larger ``o21ai`` it could not mend the pins, so it left them. An
``insert_buffer`` in the ECO was left unrouted by the incremental router
twice. The fix moves the repair ahead of routing. After ``repair_design``
at placement and after the tree, every SRAM input whose slew exceeds
0.35 ns gets a ``sg13g2_buf_4`` beside it (eight pins at placement, one
more after the tree in the trial). The ECO, when a driver has no larger
size, sizes up the cells that drive its slow inputs. A dry run of that ECO
step on the signed-off top sized four cells and took ``A_MEN`` from 0.800
to 0.61 ns. It is a fallback, and the buffers before routing are the fix.

Pin access at the north slices
------------------------------

The ECO's first incremental route left nets at slice inputs open. Routing
and ECO logs both give, for every one of the 497 pins of ``u_slice2`` and
``u_slice3`` and for none of the south slices::

  [WARNING DRT-0419] No routing tracks pass through the center of Term u_slice2/req_data[100]

The slice's pins are on Metal3 at the 0.42 um track pitch, and its height
(1,164.24 um) is a multiple of it. The north slices are mirrored, and their
origin at 39.9 + 1,164.24 + 50 = 1,254.14 um is not on the grid, so every
mirrored pin stood 0.05 um off its track. The channel is now rounded up to
50.4 um, which puts the north slices at 1,254.54 um (2,987 tracks).

Scan
----

The two top flops off the chains are the reset synchronizer's stages. The
chain stitching leaves out every flop whose reset is ``rst_n`` itself, and
in test mode the bypass leaves their output unused. The plan now names
them, and the scan check names every flop off a chain and fails on any
other. It failed as it should on a netlist with one chained flop taken out.

Antennas
--------

The kit's strict antenna deck is not one of the project's own checks and
left ``make signoff``. It stays as ``make check-antenna-strict``. The top's
route now repairs with a ratio margin of 40% (30% before), which is the one
lever without new machinery for the three nets at 200.0 to 210.9. On the
release run's top the deck found no marker.

Repeatability
-------------

Every OpenROAD stage runs at the thread count that the Makefile pins:
placement on 4 (``THREADS``), and the clock tree, routing and ECO on 8
(``SLICE_THREADS``, ``TOP_THREADS``). The slice's route stage was run twice
on 4 threads from the same clock-tree database (the leaf-balance trial's),
in a clean checkout of commit e666df2. Both runs took about 10 minutes and
wrote byte-identical databases, and their logs differ only in times and
memory. The release run's slice, on 8 threads for the tree, reported the
same leaf-balance rounds (373, 155 and 64 nets) as the trial on 4 threads.
The earlier records said that the router's results differ between runs on
the same input. This test did not reproduce that, and we did not establish
whether the runs compared then had equal inputs and thread counts.

What was not run
----------------

The trials stopped at extraction and were not signed off. The top trial
stopped after the clock tree, and its routed slews were not measured.
