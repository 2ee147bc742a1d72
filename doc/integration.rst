Integration notes
=================

These notes are for the team that places madocite-ldm in the switch. The
block is ``ldm_top``, a hard macro of 3,979.68 by 2,412.90 um with four
copies of the hardened ``ldm_slice`` inside. Its ports, packet formats and
reset rules are specified in *Interface of madocite-ldm*. The views that go
with it are built by ``make handoff`` into ``build/handoff`` and are listed
at the end. Every measured figure here comes from release 1.2, as described
under Where the figures come from.

Pins
----

Every pin sits on the south edge on Metal2, inside the 700 um spine between
the slice columns, so the packet processor can abut there. Each pin is 0.26
by 1.0 um. The order, from west to east, is:

==========  ==================================================  ========  ====================
Group       Pins                                                Pitch     x (um)
==========  ==================================================  ========  ====================
scan        ``scan_in[0]`` to ``scan_in[7]``                    0.96 um   1,713.60 to 1,720.32
descriptor  ``desc_side[0..15]``, ``desc_data[0..255]``,        0.96 um   1,721.28 to 1,983.36
            ``desc_valid``, ``desc_ready``
control     ``rst_n``, ``test_mode``                            0.96 um   1,984.32, 1,985.28
clock       ``clk``, at the middle of the spine                 4.8 um    1,990.08
                                                                gap
control     ``scan_en``                                         1.92 um   1,994.88
result      ``res_ready``, ``res_valid``, ``res_data[0..127]``  1.92 um   1,996.80 to 2,244.48
scan        ``scan_out[0]`` to ``scan_out[7]``                  1.92 um   2,246.40 to 2,259.84
==========  ==================================================  ========  ====================

The order is written once, in the top's pin script, and the floorplan stage
stops if a port has no place in it or if the pins leave the spine (x from
1,639.68 to 2,340.00 um in the floorplan stage's report). The x positions are
pin centers, read from the top's abstract that ``make handoff`` wrote.

Where the figures come from
---------------------------

The measured figures in these notes are those of release 1.2, commit
33e47d4. ``make signoff`` on a clean checkout of it with an empty ``build/``
builds both levels from RTL to GDS with the constraints described under
Test, runs sign-off on both, runs the project's own checks and then
``make handoff`` on the final databases. Sign-off gave SIGNOFF PASS at both
levels on that build, in ``signoff run`` and in ``signoff run --release``.
Its databases are byte-identical at every stage of both levels to those of
the development build of the same flow (commit 38cde08), and so are its
hand-off reports and views, apart from the date lines of the SDC and SPEF
files and the date stamps of the GDS. Each
figure below names the target or report that made it, and a figure of an
earlier release is named as such.

Release 1.2 keeps the RTL, constraints, pin order and budgets of the
previous release, 1.1 (commit 89b7164). Its slice core has 298 rows in place
of 304, so the slice is 22.68 um lower and the block 45.36 um lower. The
slice's clock tree is new, and the top's tree changed with it. The channel
between the slices is still 49.98 um (50.4 um in release 1.0), and both
abstracts block every layer over the whole outline.

Each arrival figure is the clock arrival at a register's clock pin with the
mode's SDC as committed, the ports driven by sg13g2_buf_4, the 5% early and
late derates, and the extracted parasitics of the final database with their
capacitance scaled as sign-off scales it (1.12 at the slow corner, 0.88 at
the fast one). The script is ``flow/handoff/mode.tcl``, one OpenROAD session
for each level, mode and corner, and its reports are
``build/handoff/LEVEL/reports/ports_MODE_CORNER.txt``. The mean over all
registers agrees with sign-off's ``clock_arrival`` figure to the picosecond
at both corners and both levels (slice 1.346 and 0.578 ns, top 3.284 and
1.434 ns). Every arrival is the same in ``func`` and ``shift``.

Clock
-----

``clk`` was timed with an sg13g2_buf_4 driving the pin, which gives it an
input transition of 0.076 ns at the slow corner and 0.031 ns at the fast one
(the clock pin rows of the top's port reports from ``make handoff``). A chip
clock with a slower edge adds to the insertion delay inside the block. The
block's own tree reaches its registers at the arrivals below, from the same
reports. The flat insertion delay from ``clk`` to the latest register of both
levels is 3.586 ns, at a register in ``u_slice0``
(``make check-clock-report``).

=================================  =========  =========================  =========================
Registers                          Count      Slow: earliest, latest,    Fast: earliest, latest,
                                              mean (ns)                  mean (ns)
=================================  =========  =========================  =========================
every register of the top          2,266      3.038, 3.554, 3.284        1.313, 1.577, 1.434
behind ``desc_data``               240        3.065, 3.554, 3.299        1.339, 1.547, 1.449
behind ``desc_side``               14         3.080, 3.544, 3.285        1.354, 1.577, 1.452
behind ``desc_valid``              255        3.065, 3.554, 3.298        1.339, 1.577, 1.449
driving ``desc_ready``             1          3.080, 3.404, 3.242        1.364, 1.508, 1.436
driving ``res_data``               123        3.063, 3.498, 3.278        1.334, 1.526, 1.423
driving ``res_valid``              1          3.092, 3.418, 3.255        1.372, 1.517, 1.444
behind ``res_ready``               139        3.063, 3.498, 3.277        1.334, 1.526, 1.424
=================================  =========  =========================  =========================

Five ``res_data`` bits (31 to 27) are tied low, and 16 ``desc_data`` bits
and three ``desc_side`` bits are unused, so they have no register.

From earliest early to latest late, the clock pins of the four configuration
banks see 3.075 to 3.514 ns at the slow corner and 1.326 to 1.514 ns at the
fast one, and the four slices' clock pins see 1.790 to 2.063 ns and 0.775 to
0.891 ns. The slices' pins are earlier than the top's registers because the
tree inside each slice adds about 1.3 ns behind its pin.

Timing at the boundary
----------------------

Budgets count from the mean clock arrival at the block's registers (3.284 ns
after ``clk`` at the slow corner), so the neighbor's clock must arrive at
about the same time as the block's own registers' clock. The figures below
are the specification's.

=================================================  ===========  ========================================
Ports                                              Budget       Meaning
=================================================  ===========  ========================================
``desc_*`` in                                      3.2 ns       the abutting processor's output delay
``desc_ready`` out                                 3.2 ns       delay outside the block
``res_*`` out, ``res_ready``                       3.6 ns       the neighbor's input stage lies ahead of
                                                                its capture flops
``rst_n``, ``scan_in``, ``scan_out`` in ``func``   3.2 ns
``scan_en``, ``test_mode`` in ``func``             held at 0    not timed
every port but ``test_mode`` in ``shift``          10 ns        scan shift at 25 MHz
=================================================  ===========  ========================================

The hold side of every budget is 0 ns outside the block. Each port was timed
with an sg13g2_buf_4 driver and a 10 fF load. Both modes use 0.25 ns of setup
and 0.05 ns of hold uncertainty and 5% derates, early and late, on cells and
nets.

Power
-----

The top's grid feeds the slices from above. TopMetal2 straps run east to west
over the whole die, 10 um wide at a pitch of 60 um for each net. VDD and VSS
straps alternate, 30 um apart center to center, which leaves 20 um between
neighbors, well over the 5 um that the kit's TM2.bR asks between wide
TopMetal2 lines. The block is fed only where these straps meet its east and
west edges, so its supply pins are the strap ends. The table reads them from
the top's abstract (``make handoff``).

=====  ===============  ==============================  ==========================
Net    Ends on each     Centers, y (um)                 Shape
       edge
=====  ===============  ==============================  ==========================
VSS    40               26.34 to 2,366.34, every 60     2 by 10 um on TopMetal2
VDD    40               56.34 to 2,396.34, every 60     2 by 10 um on TopMetal2
=====  ===============  ==============================  ==========================

The ends sit at x = 0 on the west edge and x = 3,979.68 um on the east edge.

The chip's TopMetal2 straps should land on those ends, at the same height
and width, on both edges. Below them the top has TopMetal1 straps in the
spine (4 um wide, 60 um pitch for each net), Metal5 straps over the
configuration banks (2 um wide, 12 um pitch) and Metal1 rails. The slices'
supply pins are TopMetal1 straps, described under The slice, which the
top's TopMetal2 straps join by vias only. The 3% static drop target is split
as 2.0% inside a slice and 1.0% in the top.

Abstract
--------

The top's abstract (``ldm_top/ldm_top.lef``) blocks every layer that the
block uses over its whole outline, from (0, 0) to (3,979.68, 2,412.90) um.
These are Metal1 to TopMetal2 and the cut layers Via1 to TopVia2. The only
openings are around the pins, each of which is kept clear by its layer's
minimum spacing from the kit's technology LEF: 0.21 um around the Metal2
signal pins and 2 um around the TopMetal2 supply ends. Every pin touches the
outline, so the chip reaches the signal pins on Metal2 from the south and
lands its straps on the supply ends from the east and west.

No chip route may cross the block, on any layer. TopMetal2 carries nothing
but the top's supply straps, so it is the only layer that could be shared,
and only from east to west. The straps leave 20 um between neighbors, and a
2 um wire that keeps the 5 um of TM2.bR from the 10 um straps on both sides
fits on two of the 4 um TopMetal2 tracks of each gap. Of the 603 TopMetal2
tracks, 163 run clear from the west edge to the east edge, two in each of the
79 gaps, four along the south edge and one along the north edge. We counted
them on the final DEF of the top, where TopMetal2 holds only the 80 supply
straps with their vias and pins, because the top's signals stop at
TopMetal1.
The abstract blocks these tracks as well. Opening them would take an
abstract that blocks TopMetal2 only over the straps, with the 5 um of TM2.bR
around each.

Test
----

Every register is a scan flop. There are eight chains from ``scan_in[k]``
to ``scan_out[k]``. Chain k runs through the top's own segment k (283 flops)
and then chain k mod 2 of slice k/2 (1,633 flops), so each chain holds 1,916
flops. The two stages of the reset synchronizer are the only registers off
the chains, so 2,264 of the top's 2,266 flops and all 3,266 of each slice's
are on them (``make check-scan-shift`` on the final netlists).

==============  ===============================  ====================================
Port            ``func``                         ``shift``
==============  ===============================  ====================================
``test_mode``   held at 0                        held at 1 for the whole test
``scan_en``     held at 0                        free, high to shift and low to capture
``rst_n``       timed, 3.2 ns                    held high, timed at 10 ns
``scan_in``     ignored, timed at 3.2 ns         timed, 10 ns
==============  ===============================  ====================================

In the constraints, both test controls are held at 0 by case analysis in
``func``. In ``shift``, ``test_mode`` is held at 1, and ``scan_en`` is left
free, so that its fall before a capture edge and its rise after it are timed
at the 40 ns shift period with the 10 ns budget. ``test_mode`` opens every
clock gate and bypasses the reset synchronizer, so ``rst_n`` must be held
high during the test to keep the registers out of reset.

Reset
-----

``rst_n`` is asserted low for at least two rising edges of ``clk``. Its
assertion acts at once. Its release is synchronized in ``ldm_reset_sync``
(two stages), and the synchronized reset goes to the slices as a timed
signal. The block then needs at most 520 cycles to clear its memories before
``desc_ready`` rises. Beats of a packet begun before the reset are dropped,
and the first packet after it must start with the first flag set. The first
flag is set on beat 0 only.

The slice
---------

``ldm_slice`` is 1,599.84 by 1,141.56 um and is placed four times in the
top: ``u_slice0`` south-west in R0, ``u_slice1`` south-east in MY,
``u_slice2`` north-west in MX and ``u_slice3`` north-east in R180, so that
every slice's pin edge faces the spine. The figures in this section come
from its abstract (``build/handoff/ldm_slice/ldm_slice.lef``, written by
``make handoff``) and its port reports.

Abstract
~~~~~~~~

All 497 signal pins are on Metal3 on the east edge, 1.0 by 0.2 um each, from
y = 209.16 to 932.40 um. From south to north they are:

==========================================================================  ====================  ===========
Pins                                                                        y (um)                Pitch
==========================================================================  ====================  ===========
``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0..1]``, ``req_valid``     209.16 to 214.20      0.84 um
                                                                                                  or more
``req_data[0..357]``                                                        215.04 to 565.74      0.98 um
``clk``                                                                     570.78, the middle
``rsp_valid``, ``rsp_data[0..127]``                                         575.82 to 924.00      2.72 um
``init_done``, ``scan_out[0..1]``                                           926.94 to 932.40      2.52 um
                                                                                                  or more
==========================================================================  ====================  ===========

The supply pins are the slice's own TopMetal1 straps. They run north to
south, 4 um wide and 1,126.88 um long, 26 for VDD with centers at
x = 50.28 + 60k um and 27 for VSS at x = 20.28 + 60k um.

The abstract blocks Metal1 to TopMetal1 and the cut layers Via1 to TopVia1
over the whole outline, from (0, 0) to (1,599.84, 1,141.56) um. Each pin is
kept clear by its layer's minimum spacing, 0.21 um around the Metal3 signal
pins and 1.64 um around the TopMetal1 supply straps. The signal pins touch
the east edge, so the top's router reaches them on Metal3 from outside the
slice. TopVia2 and TopMetal2 are free. The top's TopMetal2 straps cross
every slice there and drop onto its supply pins through TopVia2, and no
other top route crosses a slice, because the top's signals stop at
TopMetal1. The top's own flow reads this same abstract
(``build/ldm_slice/views/ldm_slice.lef``).

Budgets
~~~~~~~

Every slice port has a budget outside the slice, set in the slice's SDC, and
a budget inside it. Both count from the mean clock arrival at the slice's
registers, and the sign-off configuration holds the SDC to the same figures.

==============================================  ===============  =============  ========  =============  =========
Ports                                           Bits             ``func``       ``func``  ``shift``      ``shift``
                                                                 outside,       inside    outside,       inside
                                                                 max and min              max and min
==============================================  ===============  =============  ========  =============  =========
``req_valid``, ``req_data``                     359 in           4.3, 0.1 ns    3.3 ns    10.0, 0.1 ns   29.05 ns
``rsp_valid``, ``rsp_data``, ``init_done``      130 out          4.3, 0.1 ns    3.3 ns    10.0, 0.1 ns   29.05 ns
``rst_n``                                       1 in             4.3, 0.1 ns    3.3 ns    10.0, 0.1 ns   29.05 ns
``scan_in``, ``scan_out``                       2 in, 2 out      4.3, 0.1 ns    3.3 ns    10.0, 0.1 ns   29.05 ns
``scan_en``                                     1 in             held at 0      none      10.0, 0.1 ns   29.05 ns
``test_mode``                                   1 in             held at 0      none      held at 1      none
==============================================  ===============  =============  ========  =============  =========

The ``func`` figures come from the Budgets section of the design plan. A path that crosses the
boundary has one register in the top and one in a slice, and its 8.57 ns
period is shared as 4.3 ns outside the slice, 3.3 ns inside it, 0.25 ns of
setup uncertainty and 0.7 ns for the difference between the two registers'
clocks, 8.55 ns in all. The slice's own sign-off sees only the 4.3 ns in its
SDC, so it allows 8.57 - 0.25 - 4.3 = 4.02 ns inside. The last 0.7 ns of
that is the clock difference, which only the flat timing of both levels
checks. In ``shift`` the same sum over the 40 ns period gives
40 - 10.0 - 0.25 - 0.7 = 29.05 ns inside. The minimum of 0.1 ns outside
means that data launched by a top register must reach a slice input, and
data leaving a slice must stay unchanged at the top's register, for 0.1 ns
past the mean clock arrival of the other side. This is the hold margin that
the slice boundary keeps for the top's hold buffers.

Clock latency at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the arrivals from the slice's ``clk`` pin to the registers and
clock gates that each port group reaches through logic alone, as the slice
was signed off (``make handoff``'s port reports). The first row is the mean
that the budgets count from.

===============================  ====================  ======================  ======================
Port group                       Registers             Slow: earliest,         Fast: earliest,
                                                       latest, mean (ns)       latest, mean (ns)
===============================  ====================  ======================  ======================
every register of the slice      3,266                 1.174, 1.560, 1.346     0.490, 0.657, 0.578
``req_data``                     358                   1.299, 1.560, 1.406     0.544, 0.657, 0.590
``req_valid``                    1                     1.364, 1.508, 1.436     0.574, 0.634, 0.604
``req_valid``                    1 clock gate          0.497, 0.549, 0.523     0.223, 0.246, 0.235
``rsp_data``                     123                   1.227, 1.414, 1.318     0.513, 0.590, 0.550
``rsp_valid``                    1                     1.350, 1.493, 1.422     0.566, 0.626, 0.596
``init_done``                    1                     1.294, 1.430, 1.362     0.547, 0.605, 0.576
``rst_n``                        1,606                 1.174, 1.523, 1.344     0.490, 0.650, 0.571
``rst_n``                        10 clock gates        0.435, 0.545, 0.479     0.194, 0.243, 0.214
``scan_en``                      3,266                 1.174, 1.560, 1.346     0.490, 0.657, 0.578
``scan_en``, ``test_mode``       15 clock gates        0.435, 0.549, 0.479     0.194, 0.246, 0.214
``scan_in``                      2                     1.261, 1.476, 1.366     0.561, 0.627, 0.594
``scan_out``                     2                     1.259, 1.392, 1.326     0.561, 0.621, 0.591
===============================  ====================  ======================  ======================

The mean arrivals of the request and result registers lie within 0.1 ns of
the mean of all registers at the slow corner. A register clocked later than
the mean gains that time for setup on an input and loses it on an output, and
the reverse for hold. So the ``req_data`` and ``req_valid`` registers, about
0.06 and 0.09 ns late, take that time from their hold margin and gain it for
setup, and the ``rsp_valid`` register, 0.08 ns late, takes it from its setup
margin and gains it for hold. The ``rsp_data`` and ``init_done`` registers
are within 0.03 ns of the mean. The clock gates sit about 0.85 ns ahead of
the registers, because they drive the subtrees below them.
Bits 31 to 27 of ``rsp_data`` are tied low and have no register.

In its own sign-off the slice's ``clk`` is driven by an sg13g2_buf_4, which
gives a transition of 0.052 ns at the pin at the slow corner and 0.023 ns at
the fast one. In the top the tap buffers give 0.030 to 0.031 ns at the slow
corner and 0.013 to 0.014 ns at the fast one, so the tree behind the pin is
faster there. Both come from the clock pin rows of the port reports. The top's
clock-tree stage measures the tree with a buffer as strong as its taps
(``flow/top/slice_insertion.tcl``) and with the slice's parasitics scaled as
sign-off scales them. It found a mean of 1.3148 ns at the slow corner and
0.5659 ns at the fast one over the registers and SRAMs
(``build/ldm_top/slice_insertion.txt``), 0.03 and 0.01 ns less than in the
table.

Hand-off views
--------------

``make handoff`` writes every view from the final databases as they are. It
never rebuilds a database, and it fails when a database or any other input
is missing, or when a view comes out empty. Each view is rewritten when the
content of its inputs changes. Each OpenROAD session runs on two threads, and
``make -j2 handoff`` runs two of them at a time. In the release run the
target ran as a step of ``make signoff``, one session at a time, and took
about 200 s.

=====================  =================================  ============================================
View                   Files                              Made
=====================  =================================  ============================================
layout                 ``ldm_top/ldm_top.gds``            the top's streamed GDS, with the slices' GDS
                                                          in it
abstract               ``ldm_slice/ldm_slice.lef``,       ``write_abstract_lef``, with the blockage
                       ``ldm_top/ldm_top.lef``            redrawn over the whole outline by
                                                          ``scripts/lef_abstract.py``
timing model           ``LEVEL_slow.lib``,                ``write_timing_model``, one corner a session
                       ``LEVEL_typ.lib``,
                       ``LEVEL_fast.lib``
parasitics             ``LEVEL_slow.spef``,               the level's extraction, capacitance times
                       ``LEVEL_typ.spef``,                1.12, 1.0 and 0.88
                       ``LEVEL_fast.spef``
netlist                ``ldm_slice/ldm_slice.v``,         ``ldm_top.v`` holds module ``ldm_slice`` and
                       ``ldm_top/ldm_top.v``              then ``ldm_top``
constraints            ``LEVEL.func.sdc``,                the committed SDC, resolved at the slow
                       ``LEVEL.shift.sdc``                corner
=====================  =================================  ============================================

``write_abstract_lef -bloat_occupied_layers`` blocks each layer only as far
as the level's shapes reach, which left release 1.0's top open in a strip
along its north edge and its slice open along three edges.
``scripts/lef_abstract.py`` therefore rewrites the blockage of both abstracts
as described under Abstract and The slice, and keeps the pins as written.
``make handoff`` runs ``make check-abstracts``, which checks both abstracts
with ``scripts/check_abstract.py`` and fails if either check fails. On each
layer from Metal1 to the top of the level's grid (TopMetal1 for the slice,
TopMetal2 for the top), cut layers included, the blockage and the pins grown
by the layer's minimum spacing must cover the outline, and every open strip
is printed with its corners. A blockage that comes closer to a pin than that
spacing, a pin that is neither on the edge nor under free layers, a
blockage on a layer outside the level, a missing layer, a missing outline or
a file that cannot be read also fail the check. The slice's abstract that the
top's flow reads gets the same check when ``make slice-views`` writes it, so
the top is never built on an open one. ``make check-abstracts-bad`` writes
the top's abstract as ``write_abstract_lef`` alone leaves it, from the same
database, and passes only if the check fails on it with at least one open
strip.

On release 1.0's top abstract the check fails on all 13 layers. The seven
routing layers are open in the same strip, 12.39 um tall, along the north
edge, and the six cut layers are not blocked at all. Its blockage also
covers every pin, which fails on Metal2 and TopMetal2 (the dots stand for
the lines left out):

.. code-block:: text

   abstract: ldm_top (ldm_top.lef): Metal1 not covered by 1 obstruction shapes and 0 pin shapes with 0.18 um clearance, 1 open strips, 49308.2 um2  << FAIL
   abstract: ldm_top (ldm_top.lef): Metal1 open strip (0.000, 2446.290) to (3979.680, 2458.680) um, 3979.680 x 12.390 um  << FAIL
   abstract: ldm_top (ldm_top.lef): Via1 is missing, no obstruction and no pin  << FAIL
   ...
   abstract: ldm_top (ldm_top.lef): TopMetal2 open strip (0.000, 2446.290) to (3979.680, 2458.680) um, 3979.680 x 12.390 um  << FAIL
   abstract: ldm_top (ldm_top.lef): TopMetal2 obstruction within 2 um of 162 pin shapes, first VSS  << FAIL
   abstract: ldm_top (ldm_top.lef): 586 pin shapes, 0 neither on the edge nor under free layers
   FAIL abstract: 22 of the figures above failed

The corners are those of sign-off:

======  ===========================================  ===================================  ===========
Corner  Standard cells                               SRAMs                                Capacitance
======  ===========================================  ===================================  ===========
slow    ``sg13g2_stdcell_slow_1p08V_125C``           ``slow_1p08V_125C``                  x 1.12
typ     ``sg13g2_stdcell_typ_1p20V_25C``             ``typ_1p20V_25C``                    x 1.0
fast    ``sg13g2_stdcell_fast_1p32V_m40C``           ``fast_1p32V_m55C``                  x 0.88
======  ===========================================  ===================================  ===========

A timing model holds one corner only, because a session with several corners
gives every model the slow clock-to-output. It is written from the
functional SDC with the driving cells ignored, since the chip adds its own
drivers and the model would otherwise count them into every arc. The test
controls stay free in the model, so it keeps the scan arcs that the chip's
shift mode times. The top's model reads each slice by the slice's model of
the same corner. The slice's models in the hand-off are written from the
corner's scaled parasitics, and they are identical to the ones that the top
was built and signed off with (``build/ldm_slice/views``).

The SDC files are the committed constraints read on the final database with
the slow corner's parasitics and written back by OpenSTA. They need nothing
else to be sourced, and they name the budgets' reference as
``-reference_pin``, the register clock pin that is nearest the mean arrival.
We read the slice's functional file back once in OpenROAD, on release 1.2's
final database with the slow parasitics, and it gave the same worst setup
and hold slack as the committed SDC (+0.479 and +0.100 ns). That check was
run by hand and is not part of the target.

The flat netlist links in OpenSTA against the kit's cells and SRAMs alone,
with all four slices defined and 423,666 leaf instances, filler and antenna
cells included (the netlist step of ``make handoff``). For flat timing, read
``ldm_top_CORNER.spef`` for the top and ``ldm_slice_CORNER.spef`` under each
``u_sliceN`` instance.
