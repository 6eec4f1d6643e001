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

=============  ==========  =====  ========================  =====================  ================
Run            Tree cells  Inv.   Free registers (ns)       All top registers      Partition pins
=============  ==========  =====  ========================  =====================  ================
as release     1,789       525    6.07 to 7.04 (0.98)       5.87 to 8.27 (2.41)    3.51 to 3.89
1.1 (base)
no gate        1,422       504    5.26 to 6.24 (0.98)       5.07 to 7.26 (2.19)    3.28 to 4.01
copies
and -balance_  1,109       365    5.20 to 6.22 (1.03)       5.06 to 6.89 (1.83)    3.07 to 3.30
levels, 16/8
and no dummy   584         0      4.71 to 5.52 (0.82)       4.58 to 5.56 (0.98)    2.38 to 2.60
loads, no
splits (e4)
and partitions 554         0      3.26 to 4.08 (0.82)       3.26 to 4.15 (0.89)    off the tree
off (e5)
leaves 30 in   414         0      3.50 to 4.50 (1.00)       3.32 to 4.50 (1.18)    off the tree
120 um, 250 um
stages (e6)
leaves 30 in   377         0      3.15 to 4.05 (0.90)       3.15 to 4.15 (1.00)    off the tree
150 um (e9)
leaves 24 in   432         0      3.05 to 4.07 (1.03)       3.05 to 4.15 (1.10)    off the tree
100 um (e10)
=============  ==========  =====  ========================  =====================  ================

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

=====================  ==========  ==========  ==============================
Chain 4                Scan wire   Hold cells  Global route
=====================  ==========  ==========  ==============================
as placed              65 mm       334         not run
runs of 32             92 mm       223         clean, 2,509 mm
runs of 128            103 mm      221         not run
one run (by leaf)      115 mm      175         42 gcells over, 2,579 mm
leaves by mean place   192 mm      170         718 gcells over, 2,710 mm
=====================  ==========  ==========  ==============================

So no stitching tried here meets both the hold cell bound (200) and a
clean global route; runs of 32 route and miss the bound by 23 cells.
