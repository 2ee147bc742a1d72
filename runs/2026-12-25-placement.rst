Placement of both levels
========================

Slice, commit 1dc1c0d
---------------------

A clean checkout, built by ``make ci`` with 4 threads: synthesis 6 s,
floorplan, scan and power grid 1 s each, placement with timing repair 45 s.
Timing is at the slow corner with the 5% derates, 0.25 ns of setup
uncertainty, scan flops, an ideal clock and placement parasitics.

=================  ==========  ==========  ===========  ===========  ============
Stage              Setup WNS   Setup TNS   Hold WNS     Cells        Cell area
=================  ==========  ==========  ===========  ===========  ============
synthesis          --          --          --           11,867       241,328 um2
placement          +0.248 ns   0           -0.600 ns    16,276       322,352 um2
=================  ==========  ==========  ===========  ===========  ============

The worst paths (``build/ldm_slice/reports/5_place.worst.txt``)::

  slack     depth  startpoint                  endpoint
  0.248     36     history_c3[1]$_DFF_P_       rsp_data[91]$_DFF_PN0_/D
  0.315     9      scan_en                     u_state_store.read_state[124]$_DFF_P_/SCE
  0.369     9      scan_en                     u_stage4_gate.u_cell/SCE

The first version of the slice had its loss subtraction in c2 behind the
forward select, and that path had 0.215 ns left at placement. The loss moved
to c3 and the exact delay to c1, and the worst path is now the record
assembly in c3. The hold misses are the SRAM write-data inputs with an ideal
clock, which the clock tree stage repairs with delay cells.

The floorplan check passed every rule: utilization 50.5% against 52%, macros
north in R0 and south in MX, 10 um keep-outs, 497 pins on the east edge on
Metal3, top signal layer Metal5, the farthest of 489 port registers 117 um
from its pin (limit 150 um), 3,266 scan flops in two chains of 1,633.

Top, flow of commit e545628
---------------------------

Run with the slice's timing view written from its placed database (no clock
tree in the slice yet). Synthesis 5 s, placement 71 s.

=================  ==========  ==========  ===========  ===========  ============
Stage              Setup WNS   Setup TNS   Hold WNS     Cells        Cell area
=================  ==========  ==========  ===========  ===========  ============
synthesis          --          --          --           10,873       187,162 um2
placement          -0.059 ns   -0.100 ns   -0.258 ns    16,372       266,858 um2
=================  ==========  ==========  ===========  ===========  ============

The worst paths::

  slack     depth  startpoint       endpoint
  -0.059    7      test_mode        u_slice3/rst_n
  -0.041    7      test_mode        u_slice2/rst_n
  0.151     3      scan_en          u_slice2/scan_en
  0.660     10     res_ready        u_result.res_data[88]$_DFFE_PP_/D

The two misses run from a port through the reset bypass to the north
slices, 2.2 mm away, and the slice's view charges about 3.5 ns of its own
tree behind that pin. They are within the 0.43 ns allowed at placement. Once
the slice has its tree, the view's figure replaces the ideal one, and the
top's tree allows for it.

The floorplan differs from a literal reading of the plan in one place. The
slice's ports fill the whole band between its SRAM rows, so each
configuration bank stands beside one of its slice's SRAM rows instead,
with its pins facing the port band. The top's floorplan script checks the
lane width, that each bank stands against its slice, and that the pins stay
inside the spine, and each of these checks was seen to fail on a bad setting.
