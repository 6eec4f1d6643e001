Partition routing
=================

The partition was taken from synthesis to GDS with ``make final-corr`` and
signed off with ``signoff run signoff/xcorr_corr.toml``. The run passed
every check::

  SIGNOFF PASS xcorr_corr: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Cause of the earlier congestion
-------------------------------

The trial global route after the clock tree did not converge. Its layer
table showed a shortage of vertical tracks, with met3 half empty::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1             75809         56179           74.11%             1 /  1 /  9
  met2             90942         83015           91.28%             0 /  9 / 4485
  met3             64030         32591           50.90%             1 /  1 / 18
  met4             42319         31012           73.28%             0 /  6 / 1429
  [INFO GRT-0018] Total wirelength: 1915315 um

Half-perimeter wire length grouped by driver showed buffered nets of about
300 um on product and lane history bits, which should be local to one
pair. The scan chain was the cause. Every pin of the partition is placed in
the floorplan, so the flow skips its global placement without pins, and the
scan script ordered the chain on the initial placement alone. The real
global placement then pulled the 3,805 registers along that order. The
chain's hops added up to 438 mm of the 1,164 mm of half-perimeter wire, and
2,181 hops were longer than 50 um. The placement picture showed four of the
seven pairs spread through each other.

The chain is now stitched on the global placement, in the hook after it,
and the partition's pins sit inside the die edge (GRT-0036 before). The
top's chains are stitched the same way, after the registers are moved beside
the SRAMs.

Results
-------

=================================  =====================  =====================
Figure                             Before (trial)         After
=================================  =====================  =====================
scan hops, total                   438 mm                 45 mm
global-route wire length           1,915 mm               781 mm
global-route overflow              5,941                  0
detailed-route violations          not reached            0
setup WNS at ss, extracted         n/a                    +1.99 ns
hold WNS at ff, extracted          n/a                    +0.051 ns
cells (sign-off synth_cells)       18,429 placed          17,241 synthesized
cell area (sign-off)               225,163 um2 placed     234,480 um2 routed
static IR drop, VDD / VSS          not run                0.016% / 0.015%
=================================  =====================  =====================

The route uses the layer adjustments 0.6, 0.45, 0.2 and 0.15 on met1 to
met4, set before global routing. With them the global route used 63% of
met1, 52% of met2, 17% of met3 and 13% of met4, and the detailed router
ended with no violation after its third pass. The whole build from
synthesis to GDS took under nine minutes on eight threads.

The clock tree has its mean arrival at 2.80 ns at ss (1.56 ns at tt and
1.04 ns at ff) with 75 ps of skew over the port registers. The slow timing
view gives the top a clock tree path of 1.96 to 2.01 ns.

Checked and not checked
-----------------------

Sign-off ran every group in both modes: function on RTL and netlist,
equivalence, crossings, timing at the three corners, electrical rules,
placement, routing, antennas, the grid, IR drop, DRC and LVS. It notes that
density was not checked by DRC, that IR drop assumes ideal supplies at the
partition's met4 pins, and that power leaves out glitches. The comparison
with the RTL holds scan_en low and leaves scan_out out, as listed under
``[[inserted]]``.
