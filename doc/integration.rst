Integration notes
=================

These notes are for the team that places madocite-ldm in the switch. The
block is ``ldm_top``, a hard macro of about 3,980 by 2,460 um with four
copies of the hardened ``ldm_slice`` inside. Its ports, packet formats and
reset rules are in the interface document.

Pins
----

Every pin sits on the south edge on Metal2, inside the 700 um spine between
the slice columns, so the packet processor can abut there. The order, from
west to east, is:

==========  ==================================================  ========
Group       Pins                                                Pitch
==========  ==================================================  ========
scan        ``scan_in[0]`` to ``scan_in[7]``                    0.96 um
descriptor  ``desc_side[0..15]``, ``desc_data[0..255]``,        0.96 um
            ``desc_valid``, ``desc_ready``
control     ``rst_n``, ``test_mode``                            0.96 um
clock       ``clk``, at the middle of the spine                 4.8 um gap
control     ``scan_en``                                         1.92 um
result      ``res_ready``, ``res_valid``, ``res_data[0..127]``  1.92 um
scan        ``scan_out[0]`` to ``scan_out[7]``                  1.92 um
==========  ==================================================  ========

The order is written once, in the top's pin script, and the floorplan stage
stops if a port has no place in it or if the pins leave the spine.

Timing at the boundary
----------------------

Budgets count from the mean clock arrival at the block's registers, so the
neighbor's clock must arrive at about the same time as the block's own
registers' clock. The figures below are the specification's.

=============================  ======  ========================================
Ports                          Budget  Meaning
=============================  ======  ========================================
``desc_*`` in                  3.2 ns  the abutting processor's output delay
``desc_ready`` out             3.2 ns  delay outside the block
``res_*`` out, ``res_ready``   3.6 ns  the neighbor's input stage lies ahead of
                                       its capture flops
other ports, ``func``          3.2 ns
every port, ``shift``          10 ns   scan shift at 25 MHz
=============================  ======  ========================================

Each port was timed with an sg13g2_buf_4 driver and a 10 fF load. Both modes
use 0.25 ns of setup and 0.05 ns of hold uncertainty and 5% derates, early
and late, on cells and nets.

Power
-----

The top's TopMetal2 straps run east to west over the whole die, and the block
is fed where they meet its east and west edges. The chip's straps should
land on those ends. The slices' supply pins are TopMetal1 straps, which the
top's TopMetal2 straps join by vias only. The 3% static drop target is split
as 2.0% inside a slice and 1.0% in the top.

Test
----

Scan shift runs at 25 MHz on the functional clock tree with ``scan_en`` and
``test_mode`` high and ``rst_n`` high. There are eight chains from
``scan_in[k]`` to ``scan_out[k]``. Chain k runs through the top's own segment
k (about 290 flops) and then chain k mod 2 of slice k/2 (about 1,630 flops).
In functional mode ``scan_en`` and ``test_mode`` must be low.

Reset
-----

``rst_n`` is asserted low for at least two rising edges of ``clk``. The block
then needs at most 520 cycles to clear its memories before ``desc_ready``
rises. Beats of a packet begun before the reset are dropped, and the first
packet after it must start with the first flag set.
