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
``test=reset +seed=4``                          reset in mid-traffic, between beats, at the minimum
                                                length, a beat offered in the first cycle after each reset,
                                                every configuration word cleared (R3, R13, R15)
``test=race``                                   configuration, profile and histogram requests back to back
                                                with replies to the same session and profile
``test=limits +seed=5``                         profiles 8 to 15 (R12), negative and oversized delays
                                                (R11), every seconds sum from -10 to 11, every threshold
                                                bit of every profile
``test=random +seed=6``, ``+seed=7 +gaps``      random mix with malformed packets and gaps
``test=saturate``                               65,540 delay replies to one session, so a bin saturates
``test=race +seed=8 +stall=80 +burst=16``       the race run under heavy backpressure
``test=reset +seed=9 +stall=90 +burst=32``      the reset run under heavy backpressure and gaps
==============================================  ==========================================================

The RTL carries immediate assertions for the rules that the ports cannot
show (R4): a state SRAM is never read and written in one cycle, it is
written exactly five cycles after a read, requests reach a slice at least two
cycles apart, no two slices answer in one cycle, and the result FIFO never
overflows.

Coverage and mutants
--------------------

Measured by ``signoff run --only coverage,mutants`` on commit c24a0f3, whose
RTL is the frozen one. ``make ci`` runs the same checks on every commit.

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

Weak spots that remain: histogram bits 9 to 15 stuck at zero are seen only in
one bin of one slice (``test=saturate``), and a reset cannot yet be placed
inside the 512-cycle clear, because the vector format starts a reset only
after a taken beat.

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

Own checks
----------

``make own-checks`` runs the checks that the sign-off command does not make:
a four-state Icarus simulation in which no control output is unknown after
reset (R14), a scan shift through every chain of the final netlists, flat
timing and the clock report across both levels (R5, R8), hold-buffer area
(R9), slice utilization, TopMetal2 spacing, the summed IR drop, latency and
throughput from the bench figures, and the top's congestion map (R6). Each
was seen to fail on a bad input. The scan check also names every flop that
is off the chains and fails on any but the two reset synchronizer stages.
Flat timing joins each net across a slice pin into one network and fails on
any driver left partly annotated (``make check-flat-timing-bad``).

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

Not run at release: any simulation with back-annotated delays, which the
sign-off command does not make.
