Design review
=============

The plan was reviewed against the requirements alone, by readers who had no
part in writing it. They worked concrete cases through it and recomputed its
budgets. Every finding below was fixed in the plan or the specification. The
last column names the test or run that shows the fix, and its state in this
build.

Testbench runs are named as ``test=NAME`` in the top-level bench. Layout
figures come from the release run, ``make signoff`` on a clean checkout of
commit e666df2, repeated exactly by the release run of commit 1ae00be, and
every finding's fix holds in that build. Every bench run
named below passes there on the RTL and on the synthesized and final
netlists of both levels.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 28 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Two one-beat packets taken in consecutive cycles both reach slice c0
       in the same cycle. One state read is lost, a record goes missing and
       the waiting request carries the other's configuration word.
     - Every valid packet is exactly two beats. Any other length gets an
       error record and touches no state. The input stage never passes two
       requests within two cycles.
     - ``test=malformed``: one-, three- and four-beat packets between
       replies, one record each, later reads show no state change.
   * - R2
     - serious
     - With ``res_ready`` low, request A waits in cycle 2 while B's
       configuration read overwrites the register beside the bank. A issues
       with B's profile and is binned against the wrong thresholds.
     - Cycles 1 and 2 stall together, and no configuration read starts while
       a request waits in cycle 2.
     - ``test=backpressure``: ``res_ready`` low for about 10 cycles with two
       queued requests to one bank and different profiles.
   * - R3
     - serious
     - After a reset in mid-packet the processor still offers beat 1 of an
       old descriptor. Counting beats would misframe every later packet.
     - Framing by the first and last flags, with the kind only in the
       sideband. Records of packets taken before the reset are lost.
     - ``test=reset``: reset between the two beats of a packet, then traffic
       in the first cycle after reset.
   * - R4
     - serious
     - A register added by closure in slice c2 moves the write to c6, where it
       meets a read, and a register added only toward the north slices makes
       two records merge in one cycle.
     - The slice's c0 to c5 are fixed. Top registers go ahead of issue, after
       the merge, or equally on all four paths.
     - RTL assertions: no state SRAM read and write in one cycle, writes five
       cycles after a read, never two slices answering in one cycle.
       ``test=workload`` sends back-to-back replies to one session.
   * - R5
     - serious
     - Skew measured with the 5% derate is S + 0.1 (L - C). A south-band
       register clocked near the root gives 0.79 ns.
     - At least 1.2 ns of shared root ahead of the first split, the south
       band clocked after it, spread at most 0.35 ns (0.58 ns in all).
     - ``make check-clock-report`` on the release run: flat skew 0.463 ns
       with 0.124 ns of shared root, insertion 3.811 ns. The slice's own
       spread is 0.169 ns. Passes.
   * - R6
     - serious
     - Past banks 0 and 1 the lane carried 707 wires in 220 um, 70% of the
       vertical tracks.
     - Merge the north result buses beside slices 2 and 3 and widen the lane
       to 280 um (spine 700 um, die about 3,980 by 2,460 um).
     - ``make check-congestion`` on the release run's global route: no
       overflow on any layer, Metal2 at 91.4% of its track cells with
       blockages counted (``runs/ldm_top_congestion.png``). Passes.
   * - R7
     - serious
     - The 521 port flops and their buffers fill 94% of a 50 um strip along
       the slice's port edge.
     - Port registers within about 150 um of their pins.
     - The floorplan check on the placed slice measures the distance from
       each port to its register (``make slice-check``, in CI). Passes on
       e666df2.
   * - R8
     - minor
     - Slice budgets of 5.0 ns outside and 3.3 ns inside leave 20 ps for the
       clock difference between levels.
     - 4.3 ns outside and 3.3 ns inside, with 0.7 ns kept for the difference.
     - ``make check-flat-timing`` on the release run, with every net
       across a slice pin joined into one network: setup +0.157 ns and hold
       +0.030 ns at worst over both modes and corners. Passes.
   * - R9
     - minor
     - ``A_DIN`` hold at the slow corner is 1.03 to 1.22 ns, so one delay
       cell is not enough.
     - Data and address hold quoted apart, two delay cells per data bit
       budgeted.
     - ``make check-hold-area`` on the release run: 2.03% of the cell area
       of the top and the four slices. Passes.
   * - R10
     - minor
     - With three result entries the stream falls to four requests in ten
       cycles.
     - Eight FIFO entries behind the output register.
     - ``test=workload`` prints ``reply_interval_cycles``.
   * - R11
     - minor
     - Unsigned delays saturate in the top bin and spoil two variations when
       T3 - T2 exceeds T4 - T1.
     - Clamp below zero and above 2^30 - 1, flag it, and skip the variation
       when either sample is flagged.
     - ``test=limits``: negative and oversized delays.
   * - R12
     - minor
     - A configuration selecting profile 9 with eight profiles is X in RTL
       and profile 1 in the netlist.
     - Error record, nothing written.
     - ``test=limits``: profiles 8 to 15 in configuration and profile writes.
   * - R13
     - minor
     - A request in the first cycle after a slice's reset meets the SRAM
       clear on the single port.
     - The slice ignores ``req_valid`` while ``init_done`` is low, and the
       top holds ``desc_ready`` low until every ``init_done``.
     - ``test=reset``: a beat offered in the first cycle after each reset.
   * - R14
     - minor
     - An unreset phase register stays X in four-state simulation, and so do
       ``req_valid`` and ``res_valid``.
     - The phase register is reset.
     - ``make check-reset-x``: four-state Icarus simulation, no control
       output unknown after reset from an unknown, and two random, starts.
       Passes in the release run.
   * - R15
     - serious
     - Beat 0 of a packet is taken, the block is reset, and beat 1 is the
       first beat taken afterwards. Framed as a one-beat packet it gets an
       error record with an undefined tag, which may equal the tag of the next
       request. The last two beats of a cut three-beat packet would look like
       a valid packet of undefined kind.
     - A first-beat flag in the sideband, set on beat 0 only. A beat without
       it, outside a packet, is dropped with no record.
     - ``test=reset``: the stray beat 1 and the cut three-beat packet after a
       reset give no record.
