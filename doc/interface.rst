Interface of madocite-ldm
=========================

The block takes reply descriptors and in-band requests from the packet
processor on the descriptor bus and returns one 128-bit result record for
every packet on the result bus. Everything here is seen at the ports of
``ldm_top``. Times are in cycles of ``clk`` (8.57 ns).

Ports
-----

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
``clk``           in   1      116.64 MHz, the only clock
``rst_n``         in   1      reset, asserted low, asynchronous assert
``desc_data``     in   256    descriptor beat
``desc_side``     in   16     sideband of the beat (see below)
``desc_valid``    in   1      a beat is offered
``desc_ready``    out  1      the block takes the beat; driven by a register
``res_data``      out  128    result record
``res_valid``     out  1      a record is offered
``res_ready``     in   1      the neighbor takes the record
``scan_en``       in   1      scan shift enable, low in functional mode
``test_mode``     in   1      test mode, low in functional mode
``scan_in``       in   8      scan chain inputs
``scan_out``      out  8      scan chain outputs
================  ===  =====  ==================================================

A beat is transferred in a cycle where ``desc_valid`` and ``desc_ready`` are
both high at the rising edge of ``clk``. A record is transferred where
``res_valid`` and ``res_ready`` are both high. ``res_data`` and ``res_valid``
stay unchanged while ``res_valid`` is high and ``res_ready`` is low. The block
never withdraws a record. ``desc_data`` and ``desc_side`` are read only in
the cycle of a transfer.

Sideband
--------

=========  =====  ==================================================================
Bits       Name   Meaning
=========  =====  ==================================================================
[0]        last   this beat ends the packet (every beat)
[1]        first  this beat starts the packet. It must be clear on every later beat.
[4:2]      kind   request kind (first beat only)
[12:5]     tag    8-bit tag, returned in the record (first beat only)
[15:13]    --     reserved, ignored
=========  =====  ==================================================================

================  =====  ==================================================
Kind              Code   Request
================  =====  ==================================================
ETH-LM            0      Y.1731 LMR: frame loss
ETH-DM            1      Y.1731 DMR: two-way delay
MPLS-LM           2      RFC 6374 loss response
MPLS-DM           3      RFC 6374 delay response
CFG-WRITE         4      configuration write
PROF-WRITE        5      threshold profile write
HIST-READ         6      histogram read and clear
--                7      unused, answered with an error record
================  =====  ==================================================

Framing
-------

A packet starts at a beat that has ``first`` set while no packet is open,
and ends at the next beat that has ``last`` set. Beat 0 is the first beat of
the packet. Beat 1 is the second. The block ignores ``first`` on a later beat
of an open packet. It must still be clear there, because after a reset such a
beat would start a packet. Every valid packet is exactly two beats long.

* A beat that has ``first`` clear while no packet is open is taken and
  dropped, and gives no record. This is how the leftovers of a packet that
  was cut by a reset disappear.
* A packet of one beat (``first`` and ``last`` on the same beat) gets an
  error record with code SHORT.
* A packet of three or more beats gets an error record with code LONG when
  its last beat arrives. Its middle beats are dropped.
* A two-beat packet of kind 7 gets an error record with code KIND.

An error record carries the tag, kind and session of beat 0 and changes no
state. Every packet gives exactly one record, and records leave in the order
in which the packets ended.

Beat 0
------

==============  =================================================================
Bits            Field
==============  =================================================================
[10:0]          session number (0 to 2047)
[15:11]         reserved, ignored
[19:16]         profile index (PROF-WRITE only)
[31:20]         reserved, ignored
[63:32]         local receive counter RxFCl (ETH-LM) or the low word of A_Rx (MPLS-LM)
[111:32]        local receive timestamp T4 (ETH-DM and MPLS-DM)
[255:112]       reserved, ignored
==============  =================================================================

All other bits of beat 0, and the fields that the packet's kind does not
use, are ignored.

A timestamp of 80 bits holds the nanoseconds in its low 32 bits and the
seconds in its high 48 bits, as in IEEE 1588. T4 has its nanoseconds in
[63:32] and its seconds in [111:64].

Beat 1
------

===========  =============================================  ============================
Kind         Fields                                         Bits
===========  =============================================  ============================
ETH-LM       TxFCf, RxFCf, TxFCb                            [31:0], [63:32], [95:64]
MPLS-LM      A_Tx, B_Rx, B_Tx (64-bit counters)             [63:0], [127:64], [191:128]
ETH-DM       T1, T2, T3 (80-bit)                            [79:0], [159:80], [239:160]
MPLS-DM      T1, T2, T3 (64-bit)                            [63:0], [127:64], [191:128]
CFG-WRITE    configuration word                             [31:0]
PROF-WRITE   thresholds 0 to 4, 30 bits each                [32k+29:32k] for threshold k
HIST-READ    none                                           --
===========  =============================================  ============================

All other bits are ignored. The block keeps the low 32 bits of every MPLS
counter, so loss is computed modulo 2^32 for both families. A 64-bit MPLS
timestamp holds the nanoseconds in its low 32 bits and 32 bits of seconds
in its high 32 bits (the truncated IEEE 1588 format).

The counters map onto one set of names, which the rest of this document
uses:

=========  ==========  ==========  ===========================
Name       Y.1731      RFC 6374    Meaning
=========  ==========  ==========  ===========================
tx_far     TxFCf       A_Tx        sent toward the far end
rx_far     RxFCf       B_Rx        received by the far end
tx_near    TxFCb       B_Tx        sent back by the far end
rx_near    RxFCl       A_Rx        received here
=========  ==========  ==========  ===========================

Timestamp widening
------------------

An MPLS-DM request has 32-bit seconds in T1, T2 and T3. The block widens
each to 48 bits with the upper 16 bits of T4's seconds, choosing the epoch
that puts the timestamp nearest to T4. With ``s`` the 32-bit seconds,
``lo`` and ``hi`` the low 32 and high 16 bits of T4's seconds, and
``d = (s - lo) mod 2^32``:

* if ``d < 2^31``, the upper bits are ``hi + 1`` when ``s < lo`` and ``hi``
  otherwise;
* if ``d >= 2^31``, the upper bits are ``hi - 1`` when ``s > lo`` and ``hi``
  otherwise;

both modulo 2^16, so at the ends of the 48-bit range the widened timestamp
lands 2^48 seconds away and the delay is clamped. The nanoseconds are kept as
they are.

Configuration word
------------------

The top holds one 32-bit word for each of the 2,048 sessions. Reset clears
every word, so every session starts disabled.

=======  ===========  ==========================================================
Bits     Name         Meaning
=======  ===========  ==========================================================
[0]      enable       the session takes loss and delay replies
[1]      loss_clamp   a negative loss is reported as 0 (else as its 32-bit value)
[3:2]    --           reserved
[7:4]    profile      threshold profile used for binning
[31:8]   --           reserved, stored and otherwise ignored
=======  ===========  ==========================================================

Threshold profiles
------------------

Each slice holds ``PROFILES`` profiles (8 in this build), each of five
30-bit thresholds. A PROF-WRITE writes profile ``[19:16]`` of beat 0 in all
four slices at once. Reset clears every threshold. A delay ``d`` falls into
bin ``b``, where ``b`` is the number of thresholds ``k`` of the profile with
``d >= threshold[k]``. The thresholds need not be sorted. With all
thresholds at zero every delay falls into bin 5.

Per-session state
-----------------

Each session has, in its slice:

* the last four counters (tx_far, rx_far, tx_near, rx_near), 32 bits each;
* the last delay, 30 bits;
* ``loss_ref``: a loss reply has been taken since the state was cleared;
* ``delay_ref``: the last delay was taken without a clamp flag;
* six 16-bit bins, saturating at 65,535.

Reset and CFG-WRITE clear the state of a session to zero.

Requests
--------

Each request is carried out as if alone, in the order in which the packets
ended, and sees the effect of every packet that ended before it. Two
requests to one session, to one configuration word or to one profile need
no gap between them.

ETH-LM and MPLS-LM
    If the session is disabled, an error record (DISABLED) is returned and
    nothing changes. Otherwise, with ``p`` the stored counters:

    * ``far = ((tx_far - p.tx_far) - (rx_far - p.rx_far)) mod 2^32``
    * ``near = ((tx_near - p.tx_near) - (rx_near - p.rx_near)) mod 2^32``

    A loss is negative when its bit 31 is set, and its negative flag is set.
    With ``loss_clamp`` set a negative loss is reported as 0, and the flag
    is still set. If ``loss_ref`` is clear, both losses
    are reported as 0 with flag NOREF and no negative flags. The four
    counters are stored and ``loss_ref`` is set. The last delay,
    ``delay_ref`` and the bins are kept.

ETH-DM and MPLS-DM
    If the session is disabled, an error record (DISABLED) is returned and
    nothing changes. With each timestamp taken as the integer
    ``seconds * 10^9 + nanoseconds`` (nanosecond fields of 10^9 and above
    are used as they are), the raw delay is
    ``D = (T4 - T1) - (T3 - T2)``. If ``D < 0`` the delay is 0 with flag
    NEG. If ``D > 2^30 - 1`` the delay is 2^30 - 1 with flag OVER.
    Otherwise it is ``D``.

    The variation is ``delay - last delay`` as a 32-bit two's complement
    number if ``delay_ref`` is set and the new delay has no clamp flag.
    Otherwise it is 0 with flag NOVAR.

    The delay, clamped or not, is binned against the session's profile and
    its bin is incremented unless it is at 65,535. The delay is stored as the last
    delay, and ``delay_ref`` is set if it has no clamp flag and cleared
    otherwise. The counters and ``loss_ref`` are kept.

CFG-WRITE
    If the profile field of the new word is ``PROFILES`` or more, an error
    record (PROFILE) is returned and nothing changes. Otherwise the word is
    written and the session's state is cleared. The record echoes bits
    [7:0] of the new word, reserved bits included. The profile is checked
    whether or not the word enables the session.

PROF-WRITE
    If the profile index is ``PROFILES`` or more, an error record (PROFILE)
    is returned and nothing changes. Otherwise the profile is written in
    all four slices and the slice that owns the session in beat 0 answers.
    Any session number may be used.

HIST-READ
    Returns the six bins and clears them, on enabled and disabled sessions
    alike. The rest of the state is kept.

Result record
-------------

=========  ========  ============================================================
Bits       Name      Meaning
=========  ========  ============================================================
[7:0]      tag       tag of beat 0
[10:8]     kind      kind of beat 0
[11]       error     this is an error record
[15:12]    flags     flags of the request, or the error code
[26:16]    session   session of beat 0
[31:27]    --        0
[127:32]   payload   by kind, below; unused bits are 0
=========  ========  ============================================================

===========  ===============================================  ====================================
Kind         Payload                                          Flags [12], [13], [14], [15]
===========  ===============================================  ====================================
ETH-LM,      far loss [63:32], near loss [95:64]              NOREF, far negative,
MPLS-LM                                                       near negative, 0
ETH-DM,      delay [61:32], variation [95:64],                NEG, OVER, NOVAR, 0
MPLS-DM      bin [98:96]
CFG-WRITE    new configuration word [7:0] in [39:32]          0
PROF-WRITE   profile index in [35:32]                         0
HIST-READ    bin k in [47+16k:32+16k], k = 0 to 5             0
error        none                                             error code
===========  ===============================================  ====================================

=====  ==========  ==========================================================
Code   Name        Cause
=====  ==========  ==========================================================
1      SHORT       one-beat packet
2      LONG        packet of three or more beats
3      KIND        kind 7
4      PROFILE     CFG-WRITE or PROF-WRITE naming profile ``PROFILES`` or more
5      DISABLED    ETH-LM, ETH-DM, MPLS-LM or MPLS-DM to a disabled session
=====  ==========  ==========================================================

The checks are made in the order of the codes, so a one-beat packet of
kind 7 gets SHORT.

Flow control and timing
-----------------------

``desc_ready`` comes from a register. It is high when the block can take
one more beat, so the processor may hold ``desc_valid`` high and rely on it.
With ``res_ready`` high and two-beat packets offered back to back, it stays
high and one record leaves every two cycles.

With ``res_ready`` high and every packet ending at least two cycles after the
one before it, a record leaves 9 or 10 cycles after the last beat of its
packet. The request is handed to its slice only in every second cycle, so a
request that completes in the other phase waits one cycle. Up to nine requests may be handed to the slices before their records
are taken, since the block stores nine records (an output register and eight
entries behind it). The input stages hold two packets: one waiting for its
issue slot, and one whose last beat is in the input register. With
``res_ready`` low the block therefore takes beats until eleven packets are
waiting for their records, holds ``desc_ready`` low after that, and takes
beats again as records are taken. No record is lost or reordered.

Reset
-----

``rst_n`` must stay low for at least two rising edges of ``clk``. Its
assertion takes effect at once: ``desc_ready`` and ``res_valid`` fall, and
every packet and record in flight is lost. After release the block writes
zeros to every configuration word and every session state, and clears every
profile. This takes 512 cycles, and ``desc_ready`` rises at most 520
cycles after the first rising edge of ``clk`` with ``rst_n`` high.
The first beat after that is taken in the cycle in which ``desc_ready`` is
first seen high, and it must have ``first`` set to start a packet. Beats of
a packet begun before the reset are dropped as described under framing.

Test ports
----------

``scan_en`` and ``test_mode`` must be low in functional mode. In functional
mode ``scan_in`` is ignored and ``scan_out`` is free. In scan shift
``test_mode`` bypasses the reset synchronizer, so ``rst_n`` must be held high
to keep the registers out of reset. ``scan_in`` feeds eight chains, each
through a part of the top and then one chain of one slice, to ``scan_out``.
