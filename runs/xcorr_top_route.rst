Top routing
===========

The top was taken from synthesis to GDS with ``make final-top``, on the
routed partition's abstract, and signed off with ``signoff run
signoff/xcorr_top.toml``.

Placement and clock tree
------------------------

With the chains stitched on the global placement (see the partition's
routing record) the top's placement routed globally without overflow,
against 201 gcell edges before. Setup at ss with ideal clocks was +1.65 ns.
A slew margin of 50 in ``repair_design`` stopped the resize step with
signal 11 after four minutes, and the step completes without it::

  repair_design -verbose -slew_margin 50 -match_cell_footprint
  Command terminated by signal 11

The routed partition's slow view carries a clock tree path of 1.96 to
2.01 ns, and the tree builder reached the partitions' clock pins early by
it: the pins at 3.25 ns and the top's registers at 5.25 to 7.02 ns at ss with
placement parasitics. Setup was +0.53 ns and hold +0.15 ns after 464 hold
buffers.

Global and detailed routing
---------------------------

The partition's layer adjustments (0.6, 0.45, 0.2, 0.15) left the global
route iterating after the clock tree, with met1 derated by 64%. It was
stopped. At the platform's 0.2 on every layer it converged with no overflow
and 2,378 mm of wire, and the detailed router went from 10,142 violations
after its first pass to none after its eighth. Antenna repair then added
336, 49 and more diodes in rounds of detailed routing.

The flow's final report stopped while it deleted routing obstructions,
since the rectilinear die reserves 13 of them for the notch::

  [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

``flow/lib/final.tcl`` writes the final database, DEF, netlist and SPEF in
its place and keeps the reserved obstructions. The GDS merge found every
cell, the partitions' GDS among them::

  [INFO] All LEF cells have matching GDS/OAS cells
  [INFO] No orphan cells in the final layout

First sign-off
--------------

::

  SIGNOFF FAIL xcorr_top (not signed off): 25 passed; failed: rtl, crossings, slack, clocks, electrical

==============  ======================================================================
Check           Finding
==============  ======================================================================
crossings       87 crossings with no ``[[crossing]]`` entry (both resets, the register
                port handshake, the held request fields and read data)
slack           hold -0.024 ns at tt and -0.011 ns at ff, 4 endpoints on scan paths
clocks          clock slew up to 400 ps at tt against 150 ps, 89 register pins, on
                leaves that carry an SRAM clock pin and on gated branches along the
                banks, whose wires span 500 to 1,200 um
electrical      the clock port drives 220 fF from the input's buf_2 (1.65 ns slew at
                ss); 806 pins over the 0.5 ns slew limit at ss, most of them antenna
                diodes and repair buffers on long nets
rtl             596 of 4,018 registers and 147 macro inputs differ from the RTL, with
                290 registers of the RTL left without a partner
==============  ======================================================================

The crossings are now listed in the configuration with their reasons.

Repair round on the routed top
------------------------------

``make eco-top`` runs ``flow/xcorr_top/eco.tcl`` on the routed top, into
``build/flow/xcorr_top/eco``: a clock buffer beside the ``clk_core`` port, a
clock buffer for each group of sinks within 120 um on every clock net whose
register pins see more than 0.2 ns at ss, ``repair_design`` and hold repair
with the kit's extraction rules for each corner, then routing, antenna
repair and fill. Its figures before the repairs were within 0.3 ns of
sign-off's in setup and 1 ps in hold::

  worst slack max 0.99
  worst slack min -0.01
  eco: 21 clock nets over 0.2 ns at their registers, 95 clock buffers added
  [INFO RSZ-0034] Found 223 slew violations.
  [INFO RSZ-0038] Inserted 51 buffers in 221 nets.
  [INFO RSZ-0032] Inserted 5 hold buffers.

The router refused wires of nets that the round had not touched when it
read them back, a handful at a time::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(399.51, 1164.67) end=(400.89, 1165.35), layer met1 on net _02131_

so the round removes every wire and routes the level again from the global
route (17,640 violations after the first pass, none after the twelfth, then
21 diodes). Sign-off of that layout was worse than before the round, and
the run was stopped after the timing groups:

==========================================  ====================  ====================
Figure                                      Routed top            After the round
==========================================  ====================  ====================
setup at ss                                 +0.695 ns             -0.741 ns (scan_in[3]
                                                                  to u_corr3/scan_in)
hold, worst corner                          -0.024 ns, 4 ends     -0.910 ns, 92 ends
pins over 0.5 ns slew at ss                 806                   491
worst slew at ss                            1.65 ns (clock port)  2.87 ns
pins over the capacitance limit at ss       1                     23
==========================================  ====================  ====================

The clock buffers in front of the SRAM clock pins delay the SRAMs against
the registers that write them, which gives the hold misses at ``din0``. The
port buffer moves the mean clock arrival, and with it the port budgets of
the partitions' scan inputs. The layout of ``make final-top`` therefore
stays the signed-off one, and the round is the next work: SRAM clock pins
out of the clock split, the port buffer built before the tree, and the
slew repair checked against sign-off's extraction before routing.

Sign-off of the routed top
--------------------------

With the crossings listed, ``signoff run signoff/xcorr_top.toml`` on the
layout of ``make final-top`` passed 26 groups, among them DRC, LVS,
antennas, IR drop (0.058% on VDD, with each partition at the 21.76 mW of its
own run), crossings, equivalence with the synthesized netlist, gatesim, and
the bench, coverage and mutants::

  SIGNOFF FAIL xcorr_top (not signed off): 26 passed; failed: rtl, slack, clocks, electrical

The four failed groups are those of the first run, listed in
``signoff/pending`` with their figures. A second run on the same layout with
that list in place reads::

  SIGNOFF OPEN xcorr_top (not signed off): 27 passed; open: rtl, slack, clocks, electrical

The comparison with the RTL pairs registers by name. Synthesis names the
registers of unpacked arrays by chunk (``u_input.taps[1][100]`` for an array
of 8 x 16 x 4 bits, where the RTL has ``taps[1][0]`` as a 4-bit tap), so the
check pairs registers of different taps and lanes and finds them different,
and 290 registers of the RTL get no partner. Equivalence of the final netlist
with the synthesized one passes, and so does the bench on the final netlist.
Packed arrays for these registers are the RTL change that this report line
calls for.

Own checks on the same layout: ``make scan-shift-top`` passed all six chains
(3,805 registers through each partition, 3,840 on ``clk_core`` and 88 on
``clk_reg``), the register depth of the final netlist is 4 for every bank,
and the four-state check passed. ``make flat-timing`` passed setup at ss in
both modes, with every stage of the seven bank round trips positive (worst
+3.21 ns, bank 6 from the SRAM to the capture register, an estimate on the
SRAM's typical view), and failed hold at ff by 0.060 ns on the scan path
that the top's sign-off also reports. ``make layout-figures`` gives a
utilization of 60.5% for the partition, 23.8% for the top's own rows and
45.2% flat, and a flat ``clk_core`` insertion delay of 5.36 to 6.40 ns at ss
(1.04 ns of spread over 19,060 registers).

Not checked
-----------

Timing through the SRAMs rests on their typical-only view, so those figures
are estimates. The partitions are timed at the top by their Liberty views;
flat timing across both levels is ``make flat-timing``.
