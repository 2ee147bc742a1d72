Verification
============

The block is checked against a bit-exact Python reference model written
from the interface document. The model writes the stimulus and the expected
records of each bench run into ``tests/cases`` (``model/gen_cases.py``), and
the self-checking top-level bench ``tb/ldm_tb.sv``, written from the same
document by another engineer than the RTL's authors, replays them. The bench
also holds the ports to the handshake and reset rules in every cycle.

Bench runs
----------

==============================================  ==========================================================
Run                                             What it shows
==============================================  ==========================================================
``test=workload``                               sustained back-to-back traffic of every kind, long runs to
                                                one session, isolated requests for the latency; prints
                                                ``reply_interval_cycles`` and ``latency_cycles`` and gives
                                                the activity for power
``test=kinds +seed=1``                          every kind in every slice with edge values: counter wrap,
                                                negative loss with and without clamp, NOREF, MPLS counters
                                                and widening in all four epoch cases, nanosecond borrow,
                                                every bin counted past bit 8
``test=backpressure +seed=2``                   ``res_ready`` low for about 10 cycles with two queued
                                                requests to one bank and different profiles (R2), long
                                                holds (R10)
``test=malformed +seed=3``                      one-, three- and four-beat packets, kind 7, stray beats,
                                                and reads that show no state changed (R1)
``test=reset +seed=4``                          reset in mid-traffic, between beats, in each of the 14
                                                cycles after a last beat and inside the state clear, at
                                                the minimum length, a beat offered in the first cycle
                                                after each reset, every configuration word cleared (R3,
                                                R13, R15)
``test=race``                                   configuration, profile and histogram requests back to back
                                                with replies to the same session and profile
``test=limits +seed=5``                         profiles 8 to 15 (R12), negative and oversized delays
                                                (R11), every seconds sum from -10 to 11, every threshold
                                                bit of every profile
``test=random +seed=6``, ``+seed=7 +gaps``      random mix with malformed packets and gaps
``test=saturate``                               65,540 delay replies to one session, so a bin saturates,
                                                then 32,769 to each of two sessions in two more slices,
                                                alternating, so that three bins reach bit 15
``test=race +seed=8 +stall=80 +burst=16``       the race run under heavy backpressure
``test=reset +seed=9 +stall=90 +burst=32``      the reset run under heavy backpressure and gaps
==============================================  ==========================================================

The RTL carries immediate assertions for the rules that the ports cannot
show (R4): a state SRAM is never read and written in one cycle, it is
written exactly five cycles after a read, requests reach a slice at least two
cycles apart, no two slices answer in one cycle, and the result FIFO never
overflows.

A RESET line of the vectors can hold the bus idle for any number of cycles
before ``rst_n`` falls. The count starts either at the end of the line
before it, which places a reset in any cycle of the traffic, or it runs back
from the rise of ``desc_ready`` that would end the reset just before it,
which places the reset inside that reset's clear. The reset run uses the
first kind to place a reset in each of the 14 cycles after the last beat of
a burst, so that a reset meets the last request at every stage on its way to
its record.

The count back from the rise rests on the bench's own timing. The bench
measures the rise after the first release (515 cycles after the first rising
edge with ``rst_n`` high in this design) and fails a run in which a later
release rises in another cycle, or in which any rise comes before 511
cycles, which a clear of one word a cycle cannot reach.

Resets inside the clear
-----------------------

The clear's 512 writes fall between the release and the rise, so its last
write is 0 to 9 cycles ahead of the rise, and a reset 510 cycles ahead of
the rise falls in its first ten cycles. The reset run places a reset of the
minimum length at each of the offsets below, right after a full reset. While
it waits, the bench offers the next packet's first beat, which must be taken
in the first cycle that ``desc_ready`` is high after the reset. When
``rst_n`` falls, the bench checks that ``desc_ready`` is still low and that
exactly the intended number of cycles have passed since the release, so a
reset that misses its place fails the run.

=====================  ==============  ===================================  ===================================
Cycles ahead of rise   After release   State before the first reset         Checked after the reset
=====================  ==============  ===================================  ===================================
510 (early)            5               a non-zero configuration word and    every one of those words reads as
                                       histogram at each of the 512 word    cleared (ETH-LM gives DISABLED,
                                       addresses, in a bank that turns      HIST-READ gives zeros), and a
                                       with the address                     delay falls into bin 5
256 (midway)           259             the same in another turn of banks    the same
0 to 9 (last cycle)    515 to 506      eight enabled sessions after         the first packet and a loss reply
                                       traffic                              give DISABLED, histograms are zero,
                                                                            a new session bins into bin 5
=====================  ==============  ===================================  ===================================

Early and midway, a word that the second clear skips still holds its
non-zero contents when read. In the last cycles the first clear has already
written nearly every word, so there the reads cannot show whether the second
clear ran, and only the check on the rise can show it. Every expected record comes
from the reference model, which needs no notion of time, because a reset
clears all of its state whenever it comes and the bench drops the records of
packets still in flight.

These checks were seen to fail on a copy of the RTL whose clear counters
keep their count through a reset. With only the slice's counter changed,
the reads of the early and midway runs showed a histogram that the second
clear had skipped, while the old vectors passed. With the configuration
banks' counters changed as well, the rise came up to 511 cycles early, and
a reset counted back from it in a scratch run landed after ``desc_ready``
had risen.

Coverage and mutants
--------------------

Measured by ``signoff run signoff/ldm_top.toml -j 2 --only
lock,design,bench,coverage,mutants`` and the same run of
``signoff/ldm_slice.toml``, on the frozen RTL (unchanged since commit
c24a0f3) with the resets inside the clear and the longer saturate run. The
figures and the survivors are the same as before those runs were added.
``make ci`` runs the same checks on every commit.

=======  =======  ==========  ===================  =======================
Level    Lines    Branches    Mutants, all         Mutants, control logic
=======  =======  ==========  ===================  =======================
slice    99.15%   97.80%      29 of 30             17 of 20
top      99.11%   97.89%      27 of 30             17 of 20
=======  =======  ==========  ===================  =======================

The branches left are unreachable from the ports: the default of the seconds
case (the saturated sum only takes -9 to 10), the default of the record case,
the decode arm for kind 7 (always a KIND error first), and the reset
synchronizer's ``test_mode`` path, which the functional bench holds low.

Surviving mutants of the default draw and of two further draws, and why no
test at the ports can catch them:

* The state clear counter with a bit inverted still writes all 512 words,
  in another order, and finishes in the same cycle.
* ``valid_c0``, ``valid_c2``, ``valid_c3``, ``write_c4``, the write enable
  and the decode stage's ``request_valid`` without reset are cleared by the
  first clock edge of a reset, which lasts at least two edges.
* A configuration write that does not clear the counters: the loss reference
  is cleared, so the next loss reply reports NOREF and overwrites the
  counters before they are read.
* Configuration bits [31:8] are stored and never read out.
* An extra slice answering a profile write gives a record identical to the
  real one, ORed in the same cycle. The RTL assertion catches it, but
  mutants are run without assertions.
* The slice output register held for a cycle changes only ``res_data`` while
  ``res_valid`` is low, which the specification leaves free.
* A FIFO entry written while the record bypasses it is overwritten before it
  is used.
* The slice's own profile range check duplicates the top's.
* The forward compare of the written word: the write registers mirror the
  SRAM word at that address, so forwarding it changes nothing.
* The reset synchronizer's ``test_mode`` input stuck at 1 releases reset two
  cycles earlier, within the specified bound for ``desc_ready``.
* A profile index constant with its sign bit flipped simulates identically
  in Verilator.

Weak spots that remain:

* Bits 9 to 15 of a histogram bin are reached in three of the 24 bins, one
  in each of slices 0, 1 and 2 (``test=saturate``). The other bins count to
  bit 8 (``test=kinds``).
* A configuration bank whose clear resumes after a reset instead of starting
  over cannot be seen at the ports once one clear has finished. The cut
  clear has already written the words that it skips, and the slices' clear
  decides when ``desc_ready`` rises.
* A reset is placed while the bus is idle or inside the clear, never while
  a beat is offered and refused because of backpressure.

Gate-level simulation
---------------------

The sign-off command runs every bench run on the synthesized and the final
netlist, from all ones and from three random starts. The top's first run
failed seven runs from the third random start: a delay record lost its bin,
and the first records of ``test=race`` had a constant pattern ORed in. The
threshold profiles, the slice's record register and the state store's write
data have an asynchronous reset and sit behind clock gates that were closed
during reset. In a two-state simulation that starts with the synchronized
reset already low, there is no falling edge and no clock edge, so those
registers kept their random start. Their gates now stay open while reset is
asserted. Silicon resets them either way. The bench could not see this on
the RTL, since its RTL runs start from zeros.

The resets inside the clear, the resets in each cycle after a last beat and
the second half of ``test=saturate`` came after release 1.0. In the build of
release 1.1 they ran with the other runs on both levels' synthesized and
final netlists, from all four starts, and passed (``gatesim`` 24 of 24 at
each level).
They add about 2.5 s to one pass of the twelve runs on the RTL
(3.3 s before, 5.8 s after, one thread), mostly in ``test=saturate``, which
has twice as many cycles as before.

Own checks
----------

``make own-checks`` runs the checks that the sign-off command does not make:
a four-state Icarus simulation in which no control output is unknown after
reset (R14), a scan shift through every chain of the final netlists, flat
timing and the clock report across both levels (R5, R8), hold-buffer area
(R9), slice utilization, TopMetal2 spacing, the summed IR drop, latency and
throughput from the bench figures, the top's congestion map (R6) and the
top's floorplan. Each was seen to fail on a bad input. The scan check also names every flop that
is off the chains and fails on any but the two reset synchronizer stages.
Flat timing joins each net across a slice pin into one network and fails on
any driver left partly annotated (``make check-flat-timing-bad``).

The top's floorplan check measures the channel between the south and the
north slice of each column edge to edge (at most 50 um, and empty), the
aspect ratio, the south pins against the spine and the written pin order,
the orientation of every slice and bank, the keep-outs and the routing
layers. It fails on release 1.0's layout, whose channel is 50.40 um, and
``make check-top-floorplan-bad``, which CI runs, builds a floorplan with a
60 um channel and expects the channel rule alone to fail. ``make handoff``
checks both LEF abstracts against their outlines (``make check-abstracts``).
On release 1.0's top abstract it finds a 12.39 um strip open along the north
edge on every layer, and ``make check-abstracts-bad`` repeats that on the
abstract as ``write_abstract_lef`` leaves it.

What was run at release
-----------------------

The first release run was ``make signoff`` on a clean checkout of commit e666df2
with an empty ``build/``: both levels from RTL to GDS, ``signoff run`` at
each level, every own check, ``make handoff`` and ``make cell-kinds``, in 95
minutes. Every own check passed. The run's record is
``runs/2026-12-25-release.rst``, and it says which steps failed on that
first pass and how each was settled: the slice's record row, which the
changed design had moved past its 2% band, the top's pending rows for
problems that the run had fixed, and two new cell names that the cell count
did not know.

After it, ``signoff run --record`` gave SIGNOFF PASS at each level and
wrote ``runs/signoff.csv``, and ``signoff run --release`` gave SIGNOFF PASS
at both levels at commit 1ae00be, which holds those rows and changes no flow
input. The bench, coverage, mutants, equivalence and gate-level simulation
ran inside those sign-off runs.

A second ``make signoff``, of commit 1ae00be from a clean checkout, ran end
to end and passed, and ``signoff run --release`` passed at both levels after
it. Its databases and figures equal the first run's exactly. This is
release 1.0.

The first release run of 1.1, of commit f2de943, passed every own check and
the slice's sign-off, and failed the top's on two capacitance pins
(``runs/2026-12-26-release-run.rst``). Commit 38a50ea added the ECO's second
round. ``make signoff`` on a clean checkout of it with an empty ``build/``
ran end to end in 2 h 47 min. Every own check, ``make handoff`` and ``make
cell-kinds`` passed, the slice's sign-off passed, and the top's passed every
check but ``record``, because its setup slack had moved past the band of
release 1.0's row. ``signoff run --record`` on that build gave SIGNOFF PASS
at both levels and wrote the rows that commit b71ceac holds. ``make
signoff`` on a clean checkout of commit 89b7164, which has the same flow
inputs and those rows, with an empty ``build/``, then ran end to end in
3 h 11 min and gave SIGNOFF PASS at both levels with every own check
passing, and ``signoff run --release`` gave SIGNOFF PASS at both levels on
that build. Its databases are byte-identical to those of the build of
38a50ea. This is release 1.1 (``runs/2026-12-26-release-1.1.rst``).

The flow of release 1.2 (commit 38cde08) shares tie cells, builds the
slice's clock tree itself and cuts the slice to 298 rows of core, with the
RTL and the bench unchanged. A development build of it, the stages of both
levels rebuilt from the release-1.1 build, was signed off with ``signoff run
--record`` at both levels, which wrote the rows that the release run
compared with, and every own check ran on it
(``runs/2026-12-26-area-recovery.rst``). Before those changes were
combined, a slice with shared ties alone passed equivalence, structure,
LVS, DRC and timing at sign-off. ``make signoff`` on a clean checkout of
commit 33e47d4, which has the same flow inputs, with an empty ``build/``
then gave SIGNOFF PASS at both levels with every own check passing, and
``signoff run --release`` gave SIGNOFF PASS at both levels on that build.
Its databases are byte-identical to those of the development build. The
first attempt of that run was made with HOME unset, and Magic crashed at
start-up in the slice's LVS. The stages it had built were kept, and the
sign-off steps ran again with HOME set to an empty folder. This is release
1.2 (``runs/2026-12-27-release-1.2.rst``).

Not run at release: any simulation with back-annotated delays, which the
sign-off command does not make.
