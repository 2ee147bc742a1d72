Threshold profiles: trial synthesis and placement
=================================================

We set ``PROFILES`` from a trial synthesis and placement of the slice at
each allowed size. The RTL was that of commit 8386a03 with only the
default of ``PROFILES`` changed in a scratch copy, run through the
project's own stages 1 to 5 (synthesis with the area script and
Kogge-Stone adders, scan replacement, placement with timing repair, slow
corner with the 5% derate, ideal clock).

========  ===========  =====  ============  ===========  ===========
PROFILES  synth cells  flops  placed cells  utilization  setup WNS
========  ===========  =====  ============  ===========  ===========
4         10,171       2,666  14,103        48%          +0.406 ns
8         11,871       3,266  16,276        51%          +0.248 ns
12        14,109       3,866  18,791        53%          +0.351 ns
16        15,676       4,466  20,812        56%          +0.227 ns
========  ===========  =====  ============  ===========  ===========

The synthesized count leaves out the tie cells and buffers that placement
adds (about 2,400 tie cells, because every IHP flop has a reset pin and the
unreset data registers get one each). Each profile costs 150 flops and
about 400 cells in all.

The requirements give the block as about 77,000 cells as placed, 16,000 in
each slice and 13,000 in the top. Placed, eight profiles give 16,276 cells,
the nearest to 16,000, and 51% utilization on the planned 1,600 by 1,166 um
slice. Counted at synthesis alone, sixteen profiles would be nearest
(15,676), but the placed slice would then hold 20,812 cells at 56%, and the
slice and the die would have to grow by about 8% to keep 52%. We keep
``PROFILES`` = 8, the planned value, because the size target is a placed
figure. Nothing else in this trial was close to a timing limit.
