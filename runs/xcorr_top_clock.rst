Top clock structure (release 1.2)
=================================

Release 1.1's tree
------------------

``scripts/clock_tree.tcl`` read release 1.1's routed top (the ECO's final
database and SPEF from the sign-off run of 8f80d99) at ss::

  clk_core network
    clock buffers        1385
    clock inverters       568
    delay buffers           1
    clock gates           190
    tree cells           1954  (buffers, inverters and delay buffers; gates apart)
  hold cells
    hold repair           796
    other delay cells      33
    scan script           237
  clk_core arrival at the top's own registers, late, rising, ss (ns)
    group                         count      min     mean      max   spread
    free                           2436    5.611    6.159    6.519    0.907
    gated                          1559    5.271    6.249    7.088    1.818
    gated levels 16                 107    5.271    5.411    5.470    0.199
    gated levels 23                  80    6.677    6.805    7.088    0.411
    all top registers              3995    5.271    6.194    7.088    1.818
    pin u_corr1/clk_core                   3.193
    pin u_corr3/clk_core                   3.604
  bounds
    top register clk_core arrival spread at ss (ns)                1.818  at most 0.6    FAIL
    clk_core tree cells (buffers, inverters, delay buffers)         1954  at most 500    FAIL
    hold cells                                                      1066  at most 200    FAIL
    delay cells on register clock pins                                 1  at most 0      FAIL
  clock tree: FAIL, 4 bounds missed

This run is also the script's failure on a bad input beside the one in
CI. The 1.82 ns come from the gated branches: registers lie 16 to 23
buffer levels below the port, and gated groups span 5.27 to 7.09 ns while
the free registers span 0.91 ns. The causes, read from the tree step's
log:

* The flow split each of the 40 clock gates into copies for groups of its
  registers more than 250 um apart (153 copies; each tracker statistics
  gate of 52 registers became about 11 gates of 2 to 13). The tree
  builder put the copies and the four partitions on a tree of their own
  ("Clock net clk_core_root for macros has 194 sinks", clusters of 4 within
  1,414 um), balanced against the register tree only coarsely.
* Of the 568 inverters, 371 were the tree builder's dummy loads
  (``clkload*``) on gated nets.
* The register tree's H-tree spans the L's whole bounding box, and leaves
  held about nine registers (440 clusters for 2,420 sinks).
* After the tree, 131 clkbuf_16 split wide branch nets and 27 clkbuf_8
  served far sinks.

Power by group
--------------

``scripts/power_groups.py`` on the power folder of the same sign-off run
(per-instance power on the workload test=workload,seed=1 at tt). Sign-off's
total of 195.50 mW adds each partition's own 21.76 mW and 6 mW for each
SRAM (its power.macro_mw) to the instances' 60.45 mW:

================  =======  ========  =======
Group             Cells    mW        Share
================  =======  ========  =======
clock gates       193      0.42      0.2%
clock buffers     1,983    16.40     8.4%
hold cells        1,050    0.18      0.1%
registers         4,083    9.58      4.9%
other logic       147,857  10.46     5.4%
SRAM macros       8        71.42     36.5%
partitions        4        87.04     44.5%
total                      195.50
================  =======  ========  =======

The clock network (gates and buffers, 16.82 mW, sign-off's
clock_power_mw 16.81) and the hold cells (0.18 mW) together drew 17.00 mW,
so the power goal of release 1.2 is 195.50 - 8.50 = 187.0 mW, set in the
top's sign-off configuration before the first layout run. The cell count
of "other logic" holds fill and tap cells, which draw nothing.

Tree builder settings, judged at the tree
------------------------------------------

Each run took release 1.2's placed top (folded RTL, 0.40 placement
density, scan hop delay cells still in) through the tree step without
hold repair, in a folder of its own, then ``scripts/clock_tree.tcl`` with
placement parasitics at ss:

=========  ==========  =====  ========================  =====================  ================
Run        Tree cells  Inv.   Free registers (ns)       All top registers      Partition pins
=========  ==========  =====  ========================  =====================  ================
base       1,789       525    6.07 to 7.04 (0.98)       5.87 to 8.27 (2.41)    3.51 to 3.89
split0     1,422       504    5.26 to 6.24 (0.98)       5.07 to 7.26 (2.19)    3.28 to 4.01
balance    1,109       365    5.20 to 6.22 (1.03)       5.06 to 6.89 (1.83)    3.07 to 3.30
e4         584         0      4.71 to 5.52 (0.82)       4.58 to 5.56 (0.98)    2.38 to 2.60
e5         554         0      3.26 to 4.08 (0.82)       3.26 to 4.15 (0.89)    off the tree
e6         414         0      3.50 to 4.50 (1.00)       3.32 to 4.50 (1.18)    off the tree
e9         377         0      3.15 to 4.05 (0.90)       3.15 to 4.15 (1.00)    off the tree
e10        432         0      3.05 to 4.07 (1.03)       3.05 to 4.15 (1.10)    off the tree
=========  ==========  =====  ========================  =====================  ================

base is the flow of release 1.1. split0 makes no gate copies. balance adds
clkbuf_16 to the buffer list and ``-balance_levels``. e4 also leaves out
the dummy loads and the branch and far-sink buffers after the tree. e5
also takes the partitions off the tree. e6 sets leaves of at most 30
registers within 120 um and 250 um between buffers, e9 leaves of 30 within
150 um, e10 leaves of 24 within 100 um.

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed
nothing by itself; the cell count fell with clkbuf_16 in the buffer list.
e9's settings went into the flow. Its remaining spread lies between
leaves: the registers of one leaf arrive within a few ps, while leaves
range over 0.9 ns. The latest were the tracker's statistics gates (4.10 to
4.15 ns) and about 20 free leaves by the west edge behind one branch net
at 3.56 ns; the earliest were the tracker's stage-1 gated leaves and single
registers near the notch corner (3.26 ns).

Levelling and trunks
--------------------

``flow/xcorr_top/clock_balance.tcl`` was developed on e9's database in a
session of its own. What failed on the way:

1. Moving every late leaf up and putting a clkbuf_8 in front of every
   early one, three rounds against a target that followed the mean: 3.61
   to 4.75 ns and 305 buffers. The target drifted up with each round, and
   moves loaded the nets they joined.
2. Gates were not units: a leaf below a gate cannot move above it, so the
   statistics gates' leaves went later (4.2 to 4.6 ns) as other leaves
   loaded their ancestors. Gates became units with every register below
   them.
3. Slowing by sizing leaf buffers down overshot (a clkbuf_2 driving 14
   registers), and the range chased its own maximum to 5.79 ns.
4. A buffer driving registers and other buffers was taken as a leaf and
   slowed, which delayed every leaf below it (4.45 ns). Only buffers that
   drive registers alone are units now.
5. Trunk stages every 400 um cost about 0.4 ns each at ss (clkbuf_16 with
   86 fF of wire), so the far partition's pin came at 4.67 ns and the
   register tree had to wait for it (middle 6.19 ns). Stages up to 800 um
   through four points reached it at 2.9 ns.
6. Padding in front of the last stage of the partition 2 trunk delayed
   partition 3 too, which shares it; pads now stand at the pin.

With those fixes, on e9's tree at ss (placement parasitics)::

  [INFO FLW-0930] clock: units from 3.297 to 4.139 ns, target 3.698 ns
  [INFO FLW-0931] clock: round 1 moved 13 units up, latest 4.196 ns, undone
  [INFO FLW-0932] clock: round 1 slowed 69 units (0 undone), 69 buffers in all, units from 3.488 to 4.139 ns
  [INFO FLW-0932] clock: round 2 slowed 18 units (0 undone), 87 buffers in all, units from 3.619 to 4.139 ns
  [INFO FLW-0933] clock: top registers from 3.607 to 4.148 ns at ss
  [INFO FLW-0935] clock: partition trunks of 7 clkbuf_16
  [INFO FLW-0936] clock: register tree root delayed by 6 clkbuf_16, top registers' middle 5.153 ns
  [INFO FLW-0937] clock: u_corr0 clock pin at 2.920 ns, target 2.893 ns
  [INFO FLW-0937] clock: u_corr1 clock pin at 2.920 ns, target 2.893 ns
  [INFO FLW-0937] clock: u_corr2 clock pin at 3.144 ns, target 2.893 ns
  [INFO FLW-0937] clock: u_corr3 clock pin at 2.832 ns, target 2.893 ns
  [INFO FLW-0938] clock: 3 padding buffers on the partition trunks

The top registers then spanned 4.8 to 5.4 ns at ss, about 0.6 ns, with
377 + 87 + 7 + 12 + 3 = 486 tree cells.

The flow at the tree
--------------------

The same steps in the flow's tree stage (``make cts-top``), on the top
placed without the scan hop delay cells, then a second levelling pass on
the legalized placement, chain 4 stitched again by leaf, and the flow's
hold repair. ``make clock-tree-cts`` (placement parasitics, ss)::

  tree cells            481  (buffers, inverters and delay buffers; gates apart)
  hold repair           150
  hold cells            170
  free                           2436    5.386    5.560    5.824    0.439
  gated                          1559    5.247    5.376    5.550    0.303
  all top registers              3995    5.247    5.488    5.824    0.577
  pin u_corr3/clk_core                   3.204
  pin u_corr2/clk_core                   3.330
  pin u_corr1/clk_core                   3.280
  pin u_corr0/clk_core                   3.281
  bounds
    top register clk_core arrival spread at ss (ns)                0.577  at most 0.6    PASS
    clk_core tree cells (buffers, inverters, delay buffers)          481  at most 500    PASS
    hold cells                                                       170  at most 200    PASS
    delay cells on register clock pins                                 0  at most 0      PASS
  clock tree: PASS, every bound met

Three runs led there. After the first pass alone, legalization moved the
new buffers and widened the spread from 0.58 to 0.89 ns, so the
levelling runs again on the legalized placement. Three registers on a
branch net that also drove buffers ended 0.3 ns early (4.93 ns); they get
a leaf of their own now. Hold repair then needed 334 cells: with the hold
cells taken out again, 209 of the 375 endpoints under margin at ff were
scan inputs and 157 data inputs, mostly register-to-register copies
(``mean1`` to ``mean2``, ``snap_data`` to ``port0_data``) and the sample
inputs. Stitching chain 4 again so that each leaf's registers follow each
other brought that to 152 endpoints and 150 cells.

The partition pins at 3.20 to 3.33 ns and the partitions' own 2.16 to
2.39 ns put the partition registers at about 5.36 to 5.72 ns, inside the
top's 5.25 to 5.82 ns (flat spread about 0.58 ns, an estimate until the
routed top's flat figures).

Global route
------------

The first global route of that tree failed (GRT-0116) with 718 gcells
over capacity on every layer, most of them along the south edges of banks
0 and 1 where the tracker's registers stand, against none for release
1.0's top::

  met1            354119        120630           34.06%             1 /  0 / 83
  met2            314479        118099           37.55%             0 /  2 / 212
  met4            144791         28237           19.50%             1 /  2 / 233
  Total          1066303        317194           29.75%             5 /  5 / 718
  [INFO GRT-0018] Total wirelength: 2710471 um

The wire had grown by 219 mm over release 1.0's 2,492 mm, and chain 4's
hops alone by 126 mm: stitched leaf by leaf in the order of the leaves'
mean place, they came to 192 mm against 65 mm after placement. Taken
from that chain again, a nearest walk inside each leaf gave 161 mm, and a
nearest next leaf 116 mm with the chain's end moved 1.7 mm from its port. The chain now keeps its course:
the old order is cut into runs of 32 registers, and only inside a run do
each leaf's registers follow each other (92 mm on e9's tree, 98 mm with
runs of 64).

With runs of 32 the tree stage put in 222 hold cells (231 endpoints under
margin), and the global route came out clean at 2,509 mm of wire (release
1.0: 2,492 mm, no overflow). The regrouping trades scan wire against hold
cells; each row is the flow's tree stage on the same placement, the hold
cells are those of ``clock_tree.tcl`` (the flow's port buffers, 19 of them
``clkdlybuf4s15_1``, not counted):

====================  ==========  ==========  ==============================
Chain 4               Scan wire   Hold cells  Global route
====================  ==========  ==========  ==============================
as placed             65 mm       334         not run
runs of 32            92 mm       223         clean, 2,509 mm
runs of 32, latest    141 mm      210         not run
runs of 128           103 mm      221         not run
one run               115 mm      175         42 gcells over, 2,579 mm
by mean place         192 mm      170         718 gcells over, 2,710 mm
====================  ==========  ==========  ==============================

In "runs of 32, latest" the leaves of a run go from the latest clock to
the earliest, so that a hop between leaves captures early; the nearest
walk then lost its course. "One run" groups the whole chain by leaf in the
order the leaves first appear, "by mean place" in the order of their
registers' mean place.

So no stitching tried here meets both the hold cell bound (200) and a
clean global route; runs of 32 route and miss the bound by 23 cells.

Routed top, first repair round
------------------------------

The runs-of-32 tree was routed (``make final-top`` at the layout of
b645982: global route clean, detailed route down to 0 violations, then
antenna repair). The first repair round on the routed top read, with
extracted parasitics::

  eco: clk_core, 75 registers at ports, mean arrival 5.500 ns at the slow corner
  eco: pass 0, 51 drivers over 0.45 ns, 44 sized up
  eco: u_bank3.snap_clk at 0.672 ns, route 705 um, 1 buffers at (544.2, 12.6)
  eco: u_bank6.snap_clk at 0.689 ns, route 610 um, 1 buffers at (1573.7, 765.3)
  eco: clknet_4_13__leaf_clk_core_root_regs at 0.731 ns, route 161 um, a buffer beside its driver at (985.4, 1162.8)
  eco: clknet_4_5__leaf_clk_core_root_regs 7 of 15 loads moved to a second sky130_fd_sc_hd__clkbuf_16 beside its driver
  eco: 14 slow nets split
  worst slack max 0.31
  worst slack min 0.03

Two faults of the flow show here. The bank snapshot gates still stand
where placement left them, up to 400 um from their registers (bank 3's
gate at (537, 418) um, its registers at y = 13 to 21 um): the plan puts
each gate at the centre of its registers, and that step went out of the
flow together with the gate copies. And the tree builder's upper nets
(``clknet_4_*``), which looked fast on placement parasitics, reach 0.58 to
0.73 ns of slew at ss once routed, so the repair round adds clock buffers
after the levelling. Both need a new tree; neither was run again here.

Routed top
----------

The rounds went on until the fourth found nothing to repair (round 2:
setup +0.25 ns, hold +0.06 ns, six more slow nets split; rounds 3 and 4:
one and no cells). Two clock nets stayed over the slew limit, because the
round's route walk read no route for them (``clknet_4_15__leaf_...`` at
0.656 ns and ``clknet_4_0__leaf_...`` at 0.580 ns at ss, "route 0 um", the
fault already noted in release 1.1's records). ``make clock-tree`` on the
final database and SPEF::

  clk_core arrival at the top's own registers, late, rising, ss (ns)
    free                           2436    5.017    5.330    5.549    0.532
    gated                          1559    4.532    5.038    5.277    0.745
    gated levels 14                  32    4.532    4.555    4.561    0.029
    all top registers              3995    4.532    5.216    5.549    1.016
  bounds
    top register clk_core arrival spread at ss (ns)                1.016  at most 0.6    FAIL
    clk_core tree cells (buffers, inverters, delay buffers)          488  at most 500    PASS
    hold cells                                                       299  at most 200    FAIL
    delay cells on register clock pins                                 0  at most 0      PASS
  clock tree: FAIL, 2 bounds missed

and ``make layout-figures`` (flat, ss)::

  clk_core, top's own registers        3995    4.532    5.216    5.549    1.016
  clk_core, u_corr0 through the top    3805    5.262    5.359    5.491    0.229
  clk_core, u_corr3 through the top    3805    5.136    5.232    5.365    0.229
  clk_core, flat                      19215    4.532    5.301    5.549    1.016
  bound: top's own registers, clk_core arrival spread    1.016 ns, at most 0.6 ns: FAIL
  bound: flat spread, top and partition registers        1.016 ns, at most 0.8 ns: FAIL

The partitions land inside the top's range, as planned; the spread comes
from the top's own gated groups, early by up to 0.7 ns once routed (32
registers at 4.53 ns behind the bank snapshot gates, whose nets the rounds
split), and the rounds' buffers on the upper tree nets. The repair rounds
added 74 hold cells to the tree stage's 222. Next: each gate placed at the
centre of its registers before the tree, the upper tree nets built from
stages that stay under the slew limit once routed (the branch splitting
that release 1.1 had, or routed-like parasitics when levelling), and the
levelling run again after the first repair round.

==========================  ===========  ============  ==========  ========
Figure                      Release 1.1  After tree    Routed      Bound
==========================  ===========  ============  ==========  ========
top spread at ss            1.818 ns     0.577 ns      1.016 ns    0.6 ns
flat spread at ss           1.818 ns     about 0.58    1.016 ns    0.8 ns
tree cells                  1,954        481           488         500
hold cells                  1,066        223           299         200
clock-pin delay cells       1            0             0           0
top registers' mean at ss   6.194 ns     5.488 ns      5.216 ns
==========================  ===========  ============  ==========  ========

Sign-off of the routed top
--------------------------

``signoff run signoff/xcorr_top.toml -j 8`` on that routed top, in the
working checkout (not a ``make signoff`` run; the partition's sign-off
report there predates the folded RTL)::

  FAIL  electrical   17 of 19 items passed, 256 s
          fail slew/func/ss_100C_1v60: 26 pins over; worst u_bank6_u_sram_u_sram_clk1_buffer/A 0.6681 ns (at most 0.5), ANTENNA_576/DIODE 0.668 ns (at most 0.5)
  FAIL  clocks       14 of 16 items passed, 302 s
          fail slew/func/tt_025C_1v80: 264.34 ps (at most 150), u_bank6.snap_data[29]$_DFF_P_/CLK; 6 of 4083 pins over
  PASS  goals        9 of 9 items passed, 0 s
  FAIL  levels       0 of 1 items passed, 0 s
  FAIL  record       17 of 19 items passed, 0 s
  figures: ... cell_area_um2=3.1253e+05 ... power_mw=186.96 period_ns=13.333 setup_slack_ns=0.3068 hold_slack_ns=0.059299 ...
  SIGNOFF FAIL xcorr_top (not signed off): 27 passed; failed: clocks, electrical, levels, record; not applicable: frozen, rebuilt, faults

LVS, DRC (density not checked), antennas, IR drop, equivalence, RTL
comparison, gate simulation, crossings, bench, coverage and mutants
passed. ``scripts/power_groups.py`` on its power folder, with sign-off's
partitions (4 x 21.76 mW) and SRAM allowance (8 x 6 mW) added as for
release 1.1:

================  ============  ============
Group             Release 1.1   This layout
================  ============  ============
clock gates       0.42 mW       0.09 mW
clock buffers     16.40 mW      7.91 mW
hold cells        0.18 mW       0.06 mW
registers         9.58 mW       9.64 mW
other logic       10.46 mW      10.79 mW
SRAM macros       71.42 mW      71.43 mW
partitions        87.04 mW      87.04 mW
total             195.50 mW     186.96 mW
================  ============  ============

The power goal (187.0 mW) is met by 0.04 mW, the cell area goal by
19,020 um2.

The flat spread bound on its bad input: ``scripts/clock_figures.tcl`` on
the same routed top with the partition SPEF from
``tests/cases/flat_partition_slow_clock.awk`` (clock nets twenty times too
heavy), by hand, as ``make flat-timing-test`` runs it::

  bound: flat spread, top and partition registers       13.923 ns, at most 0.8 ns: FAIL
  FLAT FAIL 2 clock spread bounds missed
