madocite-ldm design plan
========================

madocite-ldm measures frame loss and two-way delay for the OAM sessions of a
carrier access switch. The packet processor hands it one two-beat descriptor
for each Y.1731 LMR or DMR and each RFC 6374 loss or delay response. The top
registers the descriptor, reads the session's configuration word, widens MPLS
timestamps and sends the request to one of four identical slices. The slice
reads the session's previous state, computes loss or delay, bins the delay
and writes the state back. Every packet, including the in-band configuration
and histogram requests and malformed packets, returns exactly one 128-bit
result record. The block runs on one clock at 8.57 ns (116.64 MHz) in IHP
SG13G2 and takes one request every two cycles.

What is seen at the ports (packet and record layouts, the rules where
requests meet, reset) is specified in the interface document. This document
covers how the block is built, laid out and clocked, and where its sizes and
margins come from.

Levels
------

=========  =============  ================  ==========================================  =============
Level      Module         Instances         SRAMs                                       Planned cells
=========  =============  ================  ==========================================  =============
top        ``ldm_top``    1                 4 x RM_IHPSG13_1P_512x32 (configuration)    13,000 own
partition  ``ldm_slice``  ``u_slice0..3``   4 x RM_IHPSG13_1P_512x64 (state)            16,000
=========  =============  ================  ==========================================  =============

The slice is hardened once and placed four times. Its only parameter is
``PROFILES``, the number of threshold profiles. It is set by its default in
``ldm_pkg``, because a hardened block is instantiated with no override. Both
levels have the modes ``func`` (8.57 ns, with ``scan_en`` and ``test_mode``
held at 0) and ``shift`` (scan test at 40 ns on the same tree, with
``test_mode`` held at 1 and ``scan_en`` free).

Pipeline
--------

Cycle 0 is the cycle in which the last beat of a packet is taken.

=====  =====  ====================================================================
Cycle  Level  Work
=====  =====  ====================================================================
0      top    last beat into the input register, beat 0 already in its hold register
1      top    framing result, decode, MPLS timestamp widening, slice select,
              configuration address and enables to the four banks
2      top    configuration word into the register beside its bank; the request
              waits here for an even slot and a free result entry
3      top    request on ``req_*`` of the selected slice
4      slice  c0: state read address to the four state SRAMs (always an even
              cycle), exact seconds sum of the four timestamps
5      slice  c1: state words into registers at the SRAM pins, exact delay,
              profile select, profile write
6      slice  c2: forward select, delay clamp and flags, bin compare
7      slice  c3: loss, variation, histogram update, new state, result record
              into the output register
8      top    result buses merged into the output register or the FIFO
9      top    ``res_valid`` at the port; the slice writes the state back (c5, odd)
=====  =====  ====================================================================

The nominal latency is 9 cycles, and 10 when the request waits one cycle
for its slot. The target is 15, so closure may add up to five registers, but
only ahead of the issue stage, after the merge, or equally on all four
request and result paths. The slice's c0 to c5 never move, because the
write-back parity and the forward window depend on them, and the merge has
no ready, so every slice must answer at the same turnaround.

The top issues only in even cycles, from a phase register that reset clears.
Every slice therefore reads its SRAMs in even cycles and writes them in odd
ones, and a single-port SRAM serves one read and one write per request with
no conflict.

Flow control
~~~~~~~~~~~~

``desc_ready`` is a register. Its next value is computed from the next state
of the input register and the stage-2 register, so a beat taken in the
following cycle always has a place. Cycles 1 and 2 stall together. While a
request waits in cycle 2 no configuration read starts, so the word in the
register beside the bank stays the waiting request's.

A request takes a result entry when it issues and frees it when its record is
taken at the port. The store is the output register plus eight FIFO entries,
so there are nine entries. With ``res_ready`` high an entry is held from
issue (end of cycle 2) to the port (end of cycle 9), seven cycles, so at one
request every two cycles four entries are in use and five are spare.

State and forwarding
--------------------

Each slice owns the sessions whose low two bits equal its index and keeps 256
bits for each of its 512 sessions, in two pairs of SRAMs.

=================  =========================================================
SRAM               Word
=================  =========================================================
counter A          rx_far [63:32], tx_far [31:0]
counter B          rx_near [63:32], tx_near [31:0]
delay A            bin 1, bin 0, loss_ref, delay_ref, last delay (30 bits)
delay B            bins 5, 4, 3 and 2
=================  =========================================================

A request that changes state reads all four words in c0 and writes all four
back in c5. Its new state is ready at the end of c3, so the next two requests
of the same session (two and four cycles later) read words that are stale.
In c2 the forward select compares the 9-bit local session of its request with
those of the requests in c4 and c6, and picks for each 128-bit half the SRAM
word, the c4 state or the c6 state, the nearer one first. The c4 state has a
register of its own. The c6 state needs none, because the SRAM's write
registers load only on a write and still hold the word in the cycle after
it. Requests that write no state (profile writes, errors,
disabled sessions) never match. The compare and the three-way mux stay in
one cycle, and the loss subtraction waits for c3, which keeps c2 short. The
loop through them is short, because the new counters and the new delay come
from the request, and only the bins and flags depend on the old state.

Profile writes reach all four slices in the same cycle and update the
profile registers at the end of their c1. Requests behind them select their
thresholds in their own c1, two or more cycles later, so each request bins
against the profiles written by the packets that ended before it.

Memories
--------

==========================  ====================  ==============  ==========================
SRAM                        Where                 Address         Holds
==========================  ====================  ==============  ==========================
configuration bank i        top, beside slice i   session[10:2]   configuration words
counter pair (2 x 512x64)   slice, north edge     session[10:2]   previous counters
delay pair (2 x 512x64)     slice, south edge     session[10:2]   previous delay, flags, bins
==========================  ====================  ==============  ==========================

Every SRAM sits behind a wrapper (``ldm_sram_512x32``, ``ldm_sram_512x64``)
that ties the BIST inputs inactive, ``A_DLY`` high as the datasheet asks, and
``A_BM`` high, since every write is a full word. A configuration write also
sets the read enable, so the bank's output shows the new word and the record
echoes it.

At the slow corner the SRAM's clock-to-output is 6.38 to 6.59 ns in its
Liberty tables, about 6.9 ns with the 5% derate. Its output goes straight
into a register at its pins, which leaves about 8.57 - 6.9 - 0.25 - 0.1 = 1.3
ns for setup and the clock difference between the SRAM and that register.
Its input hold time at the slow corner is up to 0.85 ns on ``A_ADDR`` and the
enables, and 1.03 to 1.22 ns on ``A_DIN``, so its inputs come from registers
and are expected to get two delay cells on each data bit.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle of about 1,600 by 1,166 um. The four state SRAMs are
784.48 by 191.34 um each, 0.600 mm2 together. At the planned 52% utilization
with the SRAMs counted, the core of 1.866 mm2 leaves 0.52 x 1.866 - 0.600 =
0.370 mm2 for standard cells, about 16,000 cells with a sixth of them scan
flops. The counter pair sits side by side along the north edge with its pins
facing south, and the delay pair along the south edge, flipped, with its pins
facing north. The pipeline fills the band between them, about 720 um tall.

Releases 1.0 and 1.1 were 1,599.84 by 1,164.24 um, and their final slices
filled 53.8% of the core. Once the tie cells and the clock tree shrank, the
final cells took 0.331 mm2, so from release 1.2 on the core is 298 rows
(1,126.44 um) tall and the slice 1,599.84 by 1,141.56 um, which the final
cells fill to 52.0%. One row is a third of a point of utilization, so the
check holds it within half a point of 52%.

The ports sit on the east edge, within that band, with the clock pin in the
middle of the edge. About 500 signal pins share 720 um, about 1,500 tracks on
one horizontal layer, so a third of them are used. Every input and output is
registered within about 150 um of its pin. A 50 um strip could not hold the
521 port flops and their buffers.

Top
~~~

The top is about 3,980 by 2,410 um (1.65 to 1), long edge south, since the
slice is 1,141.56 um tall from release 1.2 on (2,460 um and 1.62 to 1 in
releases 1.0 and 1.1). The four slices form two columns with a spine about
700 um wide between them.

==============  ==========  ===========
Instance        Place       Orientation
==============  ==========  ===========
``u_slice0``    south-west  R0
``u_slice1``    south-east  MY
``u_slice2``    north-west  MX
``u_slice3``    north-east  R180
==============  ==========  ===========

The mirroring puts every slice's ports on the spine. The channel between the
south and north slice of a column is 49.98 um (119 Metal3 tracks of 0.42 um)
and holds nothing. The requirements allow at most 50 um, and the north slices
are mirrored, so their Metal3 pins stay on the top's tracks only with their
origins on that grid. We therefore round 50 um down to the grid. The spine holds
all of the top's logic and SRAMs. The slice's ports fill the whole band
between its SRAM rows, and two banks of 417 um cannot stand side by side in a
700 um spine, so each configuration bank stands against its slice beside one
of that slice's SRAM rows, where there are no ports, with its pins facing the
port band. Banks 0 and 2 sit against the west slices at the channel, banks 1
and 3 against the east slices at the south and north ends of the spine. Each
leaves a routing lane of 280 um beside it. The south band, at the spine's
south end next to the pins, holds the input registers, decode, issue, result
merge, FIFO and output register. The merge of slices 2 and 3 sits beside
them, so only one result bus runs the length of the spine.

The spine's width is a configuration bank (417 um) plus a routing lane of at
least 280 um. Past banks 0 and 1 the lane carries the request bus and valids
(about 370 wires), the merged result bus of slices 2 and 3 (129), the
address, enables and write data of banks 2 and 3 (44) and about 13 reset,
scan and status wires. In 280 um there are 666 tracks on each of Metal2 and
Metal4 and 122 on TopMetal1, so the lane is less than half full.

Every port sits on the south edge, inside the spine's width, in the pin order
written in the integration notes.

The floorplan check (``make top-check``) holds the final top to these rules
in ``make signoff``. Each channel is measured from slice outline to slice
outline and fails over 50 um or with any cell, macro or signal wire inside
it. We read "about 1.6 to 1" as 1.5 to 1.7 with the long edge south, because
with the slice outline fixed those ends stand for spines of about 340 and
820 um (410 and 900 um with the slice of releases 1.0 and 1.1), and no bank
fits in a spine under 417 um. Every port must sit on the
south edge inside the spine, west to east in the order of the pin script.
The slices must match the table above, and banks 0 to 3 stand in R0, R180,
MX and MY with their pins toward their slice's port band. Rows and cells
keep a 10 um halo from every macro, the flow's blockages must be there, and
the database's signal layers must be the flow's Metal2 to TopMetal1. CI runs
the check on a floorplan built against an abstract of the placed slice,
where only fixed instances are judged because the cells are not placed yet,
and on a copy with a 60 um channel, which must fail on the channel alone.

Layers and power
~~~~~~~~~~~~~~~~

=======  ====================  ======================
Level    Signals               Grid
=======  ====================  ======================
slice    Metal1 to Metal5      Metal5, TopMetal1
top      Metal1 to TopMetal1   Metal5, TopMetal1, TopMetal2
=======  ====================  ======================

In the slice, Metal5 straps cross the SRAMs' Metal4 supply pins, and the
TopMetal1 straps are the slice's supply pins. In the top, TopMetal2 straps
run east to west over the whole die and drop onto the slices' TopMetal1
pins. The block is fed where those straps meet its east and west edges. Wide
TopMetal2 lines keep 5 um apart where they run side by side for over 50 um
(the kit's TM2.bR). The 3% static IR-drop target is split into 2.0% inside a
slice and 1.0% in the top, since the drops add.

Clock
-----

The clock enters at the middle of the spine's south edge. A balanced trunk
runs north up the spine to the die's center, splits north and south to the
latitude of the slices' clock pins, and then east and west to the four pins,
so every slice tap sees the same delay. The top's own registers and banks
hang off the trunk with a delay that matches a slice's own insertion. The
south band is clocked from the south branch, after the first split, and never
from the root. SRAM clock pins are balanced to the registers, without
deliberate skew.

Inside the slice the flow builds the tree itself. The tool's tree builder
built each of the 15 gated trees on its own, 2 to 5 levels deep under clock
gates that all stood near the east edge, and balanced them only coarsely.
Release 1.1 then needed 47 delay buffers on the SRAM and ungated path and a
leaf balance of 592 buffers, 1,450 clock buffers in all. Now every sink
passes the same stages: a root buffer beside the clock pin, a hub, a trunk
buffer, a clock gate, and its domain's own root, branch and leaf buffers.
The 32 ungated registers and the four SRAM clock pins have a delay cell
where the others have a clock gate, and each SRAM has a leaf of its own.
Each clock gate is placed beside its domain's root, at the centroid of its
registers. A leaf takes at most 8 sinks, the kit's fanout limit, within
150 um, and a domain that would need more than 64 leaves gets wider ones.

Buffers are first sized by their load. Then each stand-in, domain root,
branch and leaf in turn takes the size that brings the mean arrival of the
sinks below it closest to a common target. A size whose edge at its loads is
slower than 0.2 ns at the slow corner is passed over, because a weak cell on
a long wire gains delay after routing that the estimate misses. The first
trial without that bound came out 0.317 ns uneven after routing. The tree is
estimated with Metal4's resistance and with the wire capacitance scaled by
1.12, as sign-off's slow corner extracts it. The leaf balance of release 1.1
has nothing left to do and is off.

In release 1.2 the slice has 748 clock buffers (13,603 um2)
against 1,450 (48,613 um2) in release 1.1. At sign-off its mean insertion is
1.346 ns against 1.701 ns, its spread 0.250 ns against 0.203 ns (limit
0.35 ns), and the clock network draws 1.28 mW of the slice's 10.01 mW at the
typical corner with the workload's activity, against 3.75 of 12.52 mW. The
price is a softer edge, 136 ps at the clock pins against 61 ps, within
sign-off's 150 ps.

We measure skew as the latest late arrival minus the earliest early arrival
over every flop and SRAM clock pin of both levels, at the slow corner with the
5% derate, crediting only the root that all sinks share. With a spread S,
total insertion L and shared root C, that is S + 0.1 (L - C). With L = 3.5 ns
(the limit is 5.1 ns), C of at least 1.2 ns ahead of the first split and S of
at most 0.35 ns, the skew is 0.35 + 0.1 x 2.3 = 0.58 ns against the 0.7 ns
target. A south-band register clocked near the root (C near 0.1 ns) would give
0.45 + 0.34 = 0.79 ns, which is why the south band hangs after the split.

In release 1.1 the flat skew is 0.562 ns. The top's tree builder hung one
flop, ``u_framer.beat_tag[4]``, on a branch net beside four leaf buffers, so
it is clocked 61 ps before the next register of the top and alone sets the
earliest arrival. Without it the skew would be 0.502 ns.

From release 1.2 on, a register that the tree builder hangs on a net that
also drives leaf buffers moves to the nearest of them with room, or else
gets a leaf buffer of its own. In release 1.2 the builder
hung none there, the flat insertion is 3.586 ns and the flat skew
0.534 ns, and both ends of it are slice registers, so the slice's spread
sets it.

Reset and test
--------------

``rst_n`` is synchronized in ``ldm_reset_sync`` (two stages, asynchronous
assert, synchronous release) and goes to the slices as a timed signal. In
``shift`` mode ``test_mode`` bypasses the synchronizer. After release the top
clears its banks and every slice clears its state SRAMs, one word a cycle for
512 cycles, and ``desc_ready`` stays low until the top and all four
``init_done`` are done. A slice ignores ``req_valid`` while ``init_done`` is
low, so a request can never meet the clear on the SRAM port.

The test controls are treated differently in the two modes. ``func`` holds
``scan_en`` and ``test_mode`` at 0, since a working chip never drives them.
``shift`` holds ``test_mode`` at 1 for the whole test and leaves ``scan_en``
free, so its fall before a capture edge and its rise after it are timed at the
40 ns test clock, with the 10 ns port budget of that mode. We test at the
shift clock and not at speed, so ``scan_en`` needs no distribution with a
budget inside 8.57 ns. The flow reads the ``func`` constraints with both
controls free (it sets ``::test_controls_free``), so that placement and
repair see and mend the shift paths too, and the slice's timing models keep
their scan arcs for the top's ``shift`` mode. The last repair, the ECO, holds
both controls at 0 as ``func`` does, so that it repairs setup on the paths
that sign-off times at 8.57 ns and not on the ``scan_en`` tree. Hold and the
slew and capacitance limits do not depend on the period, so the ECO repairs
them once more with both controls free, which covers every ``shift`` path.

The slices gate the clock of their profile registers and wide pipeline
registers through ``ldm_clock_gate`` (sg13g2_slgcp_1, test enable from
``scan_en`` or ``test_mode``). Every register is a scan flop. Each slice has
two chains of about 1,700 flops. Top-level chain k runs through the top's own
segment k and then slice k/2's chain k mod 2, about 2,000 flops a chain.

Every register is on a chain except the two stages of the reset synchronizer,
``u_reset_sync.stages[0]`` and ``u_reset_sync.stages[1]``. ``rst_n`` clears
them directly, and in test mode the bypass leaves their output unused, so
scan could neither set nor observe any other logic through them. They are
still scan flops, with the scan data input tied to their own D, so
``scan_en`` leaves the synchronizer working as before. The scan shift check
names every register that is off the chains and fails on any other.

Tie cells
---------

The RTL leaves most pipeline flops without a reset, and the library's scan
flop has a reset pin all the same, which is tied high. The SRAMs' BIST and
mask inputs are tied too. The floorplan gives every tied pin a tie cell of
its own, and once global placement has put the loads down, the flow groups
the pins of each kind into boxes of 50 um with at most 8 pins and keeps one
tie cell at the center of each group. Ties that drive a port keep their own
cell.

A tie net never switches, so only the library's limits bind. Eight is the
kit's fanout limit, which sign-off also applies. Eight reset pins of
4.8 fF and the wire of a 50 um box, at most about 200 um at 0.17 fF/um,
come to under 80 fF against the tie cell's 300 fF. The box keeps each net a
short local route on Metal2 and Metal3. The tie output is a diffusion, so a
tie net needs no antenna diode. Detailed placement moves a tie cell a few um
to a legal site, and the later stages leave tie nets alone, since they carry
no timing and stay within the limits.

Budgets
-------

The top's port budgets count from the mean register clock arrival: 3.2 ns for
``desc_*`` and 3.6 ns for ``res_*``, with ``desc_ready`` and ``res_ready``
taking their own bus's figure, and 10 ns for every port in ``shift``.

The slice's ports have 4.3 ns outside and 3.3 ns inside, in both directions,
each counted from its own level's mean register arrival. With 0.25 ns of
uncertainty and 0.7 ns kept for the clock difference between a top register
and a slice register, a crossing adds up to 4.3 + 3.3 + 0.25 + 0.7 = 8.55 ns
of the 8.57 ns period. At least 0.1 ns outside is left for hold. A request
crosses from the south band to a north slice over 2.1 to 2.5 mm, which
buffered costs about 1 ns, well inside 4.3 ns.

Each level's last repair is a scripted ECO on the routed database, timed with
the level's own extraction scaled as sign-off scales it (1.12 at the slow
corner, 0.88 at the fast one). Each ECO has two rounds. The first repairs and
then routes its whole level again, so every wire that the repair was timed on
is replaced. The second, in a session of its own on the final database,
repairs slew and capacitance on the new wires, at the top also setup and hold,
and routes only the nets of the cells that it changes. Both levels keep 40 ps
of hold margin. The top keeps 0.25 ns of setup margin, because its whole new
route moved the path from ``res_ready`` into ``u_result.res_data`` by up to
0.3 ns, and at 50 ps the second round only swapped pins on it. The slice keeps
50 ps. The slice's hold margin also covers its use at the top, where flat
analysis of a partition's paths reads a few picoseconds worse than the
partition alone, and its hold buffers sit at the SRAM data pins, where they
cost little. Flat timing and each level's sign-off agree within 10 ps on hold
once the flat analysis joins every net across a slice pin into one network.

Hold buffers must stay under 10% of cell area. We expect about 2% for the
slice boundaries and about 2.3% for the SRAM inputs (1,152 data pins with two
delay cells each).

Cells by kind
-------------

Placed cells of the final databases (``make cell-kinds``), fill left out,
against the estimates, for release 1.1 and release 1.2
(``runs/2026-12-27-release-1.2.rst``).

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
estimate          16,000          13,000              77,000
power, mW         12.52   10.01   84.90     74.64
================  ======  ======  ========  ========  ========  ========

The top's power counts the four slices, each at its own run's power.

Logic and flops come close to the estimates (11,296 a slice, 9,730 in the
top). In release 1.2 the slice is 1.5% under its estimate, and the top
33% over it and the block 4% over. The top's excess is its antenna diodes,
2,938 of them, and its 3,524 repair buffers, which the kit's fanout limit of
8 and the flow's 1.5 ns slew limit on the long nets to the slice pins need
(``runs/2026-12-26-area-recovery.rst``). Most of the diodes stand beside
slice pins because the slice's abstract gives the top's antenna check no
gate or diffusion figures, and a trial with those figures in the abstract
needed far fewer. That change is not in release 1.2.
