Top back end: clock trunk and routing, unfinished
=================================================

The top was taken from placement through its clock tree and into routing
with the stages of commit 129a7f5, on 6 threads, against
the slice views written from the signed-off slice. The session ended in the
first antenna-repair round after detailed routing, so there is no final
database, GDS or sign-off run of the top yet.

==========================  ==========  ==========  ==========  ===============================
Stage                       Time        Setup WNS   Hold WNS    Other
==========================  ==========  ==========  ==========  ===============================
placement (ideal clock)     90 s        -0.002 ns   -0.285 ns   16,387 cells, 266,661 um2
clock tree and repair       158 s       +0.112 ns   +0.043 ns   160 hold buffers, 0.90%
                                                    (fast)
global route                59 s        -0.419 ns   -0.128 ns   overflow 0
  after repair                          +0.105 ns   +0.060 ns   2 buffers, 11 hold buffers
detailed route              18 min                              0 violations after 10 passes
antennas after route                                            260 nets over the ratio
==========================  ==========  ==========  ==========  ===============================

Clock trunk
-----------

The trunk is built from the database: a chain of sg13g2_buf_16 from the pin
up the spine to the die's center, the first split there, and branches to the
latitude of the slices' clock pins and then to a tap beside each pin. Under
an inner root the tree builder cannot time its sinks::

  [WARNING CTS-0179] No paths found for pin u_issue.slice_payload[267]$_DFF_P_/CLK

so it left the banks unbalanced against the registers. Each bank now has a
buffer of its own, and delay cells go ahead of each register group's root
until its mean arrival reaches the slice's tap plus the slice's own mean
insertion (1.335 ns, measured with OpenSTA on the routed slice). Six root
buffers put the first split at 0.97 ns, short of the 1.2 ns the plan asks,
so there are nine. One tree over the whole south band sent branches over a
millimetre out and back (late arrivals up to 3.83 ns), so the south
registers are cut into four bands of 568 by latitude, each with its own
tree.

=============  ================================================
Point          Arrival, slow corner, placement parasitics
=============  ================================================
first split    1.232 ns
slice taps     1.964 to 1.977 ns
south bands    means 3.268 to 3.302 ns, window 3.164 to 3.423 ns
north group    3.341 ns, window 3.289 to 3.396 ns
banks          3.301 to 3.335 ns
=============  ================================================

Behind its pin the slice spans 1.065 to 1.595 ns from earliest early to
latest late arrival, 0.53 ns of the 0.7 ns skew limit before the top adds
anything. The flat clock report has not been run.

Routing
-------

The slice's global-route adjustments (0.65, 0.5, 0.15) left the router
iterating for 13 minutes. Metal2 0.3, Metal3 0.15 and 0.05 above converged
once two crowded spots were cleared: the strip under bank 1, where the result
bus leaves its pins and the placer had put cells, and the rows between banks
0 and 2, where 178 repair buffers pulled the request and result buses across
the banks on Metal5. Both now carry placement blockages. The congestion map
of the final global route is ``ldm_top_congestion.png``, with no overflow on
a 552 by 341 grid. The lane east of banks 0 and 2 is the fullest part.

The first detailed route stalled at 1,283 violations, 571 of them on
TopMetal1::

  Metal Spacing       84      3     74      0     32    343
  Short               88     38    339      0     44    228

The platform's TopMetal1 track pitch of 2.28 um is below the layer's
1.64 um width plus 1.64 um spacing, so neighbouring tracks always clash.
With tracks at 3.28 um the TopMetal1 markers fell to 46, and what stayed
were Metal4 shorts between result bits and bank 1's supply pins, which the
SRAM's abstract blocks only in part. Metal4 now gets a global-route
adjustment of 1.0 over every bank. The next detailed route reached zero
violations after ten passes, and check_antennas then found 260 nets over the
ratio (up to about 440 against 200), many on the long lane wires. Their
repair is the next step.
