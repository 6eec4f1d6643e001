Top closure
===========

The routed top of the first pass (commit 16f6591, recorded in the top's
routing record) was SIGNOFF OPEN on four groups: rtl, slack, clocks and
electrical. Each class was traced to its cause and fixed in the RTL,
synthesis or flow step that makes it, and the top was rebuilt from
synthesis with ``make final-top``. The partition is unchanged and keeps
its sign-off.

Register names and merged registers
-----------------------------------

The rtl check paired registers by name and found 596 of 4,018 different::

  differs registers u_input.taps[1][0]
  only in the final netlist: u_input.taps[][]     (64)
  only in the RTL: corr_data[]                    (96)
  only in the RTL: u_bank6.read_pipe_addr[]        (5)

Synthesis named the registers of unpacked arrays by chunk
(``u_input.taps[1][100]`` for an array of 8 x 16 x 4 bits) and merged equal
registers of different instances once the design was flattened: six of each
bank's nine address-pipe registers were shared by all seven banks, and the
four sets of distribution registers (one per partition) were one set of 32.
The top's per-bank and per-partition arrays are now packed in the RTL (the
change that report line calls for), and the top's synthesis script
(``flow/xcorr_top/synth.tcl``) splits nets and renames every flip-flop after
the register bit it holds before mapping, and sets a keep, by query, on the
address-pipe registers of every bank, on the distribution registers and on
the partitions' reset registers. Yosys's ``opt_merge`` honours a keep on a
cell and not on a wire. The partitions' reset register became one register
per partition in the RTL, because a single 4-bit register stayed one
flip-flop under the keep.

==========================================  ==================  ==================
Figure                                      Before              After
==========================================  ==================  ==================
rtl check on the synthesized netlist        596 registers and   pass, points list
                                            147 macro inputs    empty
                                            differ
own address-pipe registers per bank         3 of 9              9 of 9 (every bank
                                                                and the table)
distribution registers                      32 of 128           128 of 128
flip-flops in the synthesized netlist       3,928               4,051
equiv, old netlist against new             n/a                 pass
==========================================  ==================  ==================

``scripts/bank_registers.py`` counts each bank's address-pipe registers from
its SRAM's port 1 back through buffers, and fails on a netlist in which bank
6 takes bank 5's registers (CI). The bench, coverage and mutants pass on the
changed RTL. The engine's ``step[0]`` still shares flip-flops with
``u_table.read_pipe_addr[5:0]``, since only one of two equal registers there
carries a keep. The table's SRAM stands beside the engine.

Clock tree
----------

Three causes were in the first layout: the clock port drove 220 fF of
wire to three tree buffers 955 um apart (1.65 ns at ss, over the port's
198.7 fF), the SRAM clock pins were hung on register leaves whose registers
stood up to 740 um from the macro, and clock gates fed registers in several
banks (one gate of ``u_engine`` reached registers 560 um apart). Sign-off
read 400 ps of clock slew at tt on 89 register pins against 150 ps.

``flow/xcorr_top/clock_prepare.tcl`` runs before the tree: a clkbuf_16
beside each clock port takes the whole port net, every clock gate whose
registers lie over 250 um apart is copied beside each group (140 copies of
40 gates), and the SRAM clock pins leave the clock net.
``flow/xcorr_top/clock.tcl`` runs after it: each SRAM clock pin gets a
clkbuf of its own beside it, fed from the parent net of the nearest
ungated register leaf, so that it is clocked with the registers around it
and no register leaf carries a wire to the macro. The first routed layout
of this tree still read 202 ps at tt on ``u_bank6.read_pipe_en``, which the
tree builder had hung on a branch net 560 um long, and 26 leaf-buffer
inputs over 0.5 ns at ss on branch nets reaching leaves 500 um apart. Every
sink of a branch net wider than 300 um now moves behind a buffer for its
group (all sinks gain the same stage, 137 buffers), and registers left on
a branch net, or over 200 um from their driver, get one beside them (178).

Hold is repaired at slow, typical and fast (sign-off times hold at tt as
well), with 0.06 ns of margin after the tree and 0.15 ns in the repair
rounds.

Scan chains
-----------

The hold misses of the first layout were on scan paths: 21.7 um from
``u_bank6.snap_valid`` to ``u_engine.pass_set[1]/SCD`` and 11.7 um from
``u_bank2.port0_data[21]`` to ``u_regs.delay[21]/SCD``. They were short hops
from a free register into a gated branch, clocked 0.435 ns later at tt, not
long ones. Chain 4 also hopped across the L: the serpentine walked upright
bands over the L's bounding box. ``flow/xcorr_top/scan_order.tcl`` orders the
top's chains along the L (out along the west leg's outer lane, back on the
inner lane, along the south leg and back), with four planned crossings
between the legs and the corner. Each crossing and each hop from a free
register into a gated branch gets a dlygate4sd3_1 on its scan input (199
in chain 4, 2 in chain 5). ``scripts/scan_hops.tcl`` reports the longest
hops and fails on a chain it can't trace (CI, on a database with one scan
input cut).

==========================================  ==================  ==================
Chain 4 on the global placement             Before              After
==========================================  ==================  ==================
longest hop                                 2,398 um            694 um
second longest                              973 um              613 um
scan wire, cell to cell                     115 mm              59 mm
hops between a leg and the corner           26                  4
==========================================  ==================  ==================

Slew
----

Sign-off read 806 pins over 0.5 ns at ss on the first layout, 0.5 to 0.7 ns
for 788 of them: antenna diodes and repair buffers on long nets, whose slew
the flow had estimated up to 40% lower. The flow now repairs to 0.35 ns
(``XCORR_FLOW_SLEW``), applied to the SDC's limit in the flow's sessions
only. ``repair_design -slew_margin 50`` stops with signal 11 at the top's
resize, a stack overflow reduced to a reproducer in the repair_design crash
record; 0.35 ns completes on this placement and 0.34 ns does not.

Repair rounds and DRT-1010
--------------------------

The detailed router refused wires that a repair round had not touched::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(399.51, 1164.67) end=(400.89, 1165.35), layer met1 on net _02131_

No database of the flow holds such a wire. ``extract_parasitics`` rewrites
every wire of its session (joining short paths into long ones that turn
corners), and the router's reader takes 364 of those turns for diagonals.
The round now extracts slow, typical and fast in a session of its own and
reads the SPEF files back; ``scripts/wire_check.tcl`` counts diagonal
segments as stored and as the router reads them before every detailed
route (0 on every flow database, 364 after an extraction in the session,
where it fails). Only the wires of nets whose pins changed or moved are
removed, and global routing is incremental. On the previous layout the
round removed 414 of 23,921 wires against all of them before, and its
detailed route took 5 minutes at 4 threads against 12 at 8.

The round first ran ``repair_design`` on the extracted parasitics. It put
a clkbuf_1 at the far end of a 770 um wire, whose new route took 40 diodes
(3.9 ns at ss, an antenna miss and four capacitance misses). Drivers of
slow nets are now sized up to the next drive strength of their own
function instead, so no net gains a wire, and a second round mends the nets
that the first round's routing moved.

Routed top
----------

``make final-top`` at commit 23514c1 (8 threads) placed, built the tree and
routed the top: the first detailed route converged to no violation and two
antenna rounds (146 and 23 diodes) left none. Its routed and filled
database (``6_1_fill.odb``), written out by ``flow/lib/final.tcl`` with its
GDS, was signed off with a copy of ``signoff/xcorr_top.toml`` pointing at
it::

  PASS  clocks       16 of 16 items passed
        slew/func/tt_025C_1v80 pass 87.98 ps (at most 150), u_xbar.bank_data[188]$_DFF_P_/CLK; 0 of 4067 pins over
  PASS  rtl          6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed
  FAIL  slack        hold/func/ff_n40C_1v95: -0.010368 ns, u_tracker.mean_next4[22]$_DFF_P_/Q to
                     u_tracker.g_direction[3].mean_kept[22]$_DFF_P_/D; 1 of 8825 endpoints miss
  FAIL  electrical   slew/func/ss_100C_1v60: 64 pins over; worst place24862/A 1.181 ns (at most 0.5)

That copy was named apart from the project's configuration, so its levels
and record checks had no partition run or record row to read, and its LVS
stopped at the partition's own item (11 of 12 passed). Those three are
artefacts of the copy and were not judged on this layout.

==========================================  ====================  ====================
Figure                                      First routed top      This layout
                                            (16f6591)             (23514c1, before
                                                                  the repair round)
==========================================  ====================  ====================
setup at ss                                 +0.695 ns             +0.564 ns
hold at tt / ff                             -0.024 / -0.011 ns    +0.036 / -0.010 ns
register clock pins over 150 ps at tt       89 (400 ps)           0 (88 ps)
clock port load                             220 fF                one clkbuf_16 input
pins over 0.5 ns slew at ss / tt            806 / 9               64 / 2
rtl check                                   596 registers differ  pass
IR drop, VDD                                0.058%                0.102%
DRC, antennas                               clean                 clean
top's own utilization                       23.8%                 30.6%
chain 4, scan wire (scan_hops.tcl)          107 mm (3_place)      65.9 mm, longest hop
                                                                  579 um
==========================================  ====================  ====================

Own checks on the same layout: ``make scan-shift-top`` passed all six
chains (3,979 registers in chain 4, 88 in chain 5, 3,805 through each
partition), ``scripts/bank_registers.py`` found nine own address-pipe
registers in every bank and the table, and the register depth of the
final netlist is 4 for every bank. ``make flat-timing`` closed setup at ss
in both modes with every stage of the seven bank round trips positive
(worst +3.01 ns, bank 1 from the SRAM to its capture register, an estimate
on the SRAM's typical view), and missed hold at ff by 0.031 ns on the path
that the top's sign-off reports. ``make layout-figures``:

==========================================  ====================  ====================
clk_core arrival at ss (ns)                 First routed top      This layout
==========================================  ====================  ====================
top's own registers, min / mean / max       5.36 / 5.88 / 6.40    5.34 / 5.94 / 6.78
partition registers through the top         5.36 to 5.88          5.58 to 5.91
partition registers, own                    2.19 to 2.51          2.16 to 2.39
flat, spread                                1.04                  1.43
SRAM clock pins (estimate), spread          0.39                  0.57
==========================================  ====================  ====================

The spread of the top's own registers grew, since gated branches now start
at copies of their gates beside the registers and the tree builder balances
them against the free tree only coarsely. It costs no setup at ss and is
the likely source of the remaining hold miss.

Repair round
------------

The round on this layout found 69 drivers over 0.45 ns on its own
extraction and sized up 66 in three passes, and repaired hold to its 0.15 ns
margin with two buffers and eight resized cells::

  eco: pass 0, 69 drivers over 0.45 ns, 59 sized up
  eco: pass 1, 21 drivers over 0.45 ns, 7 sized up
  eco: pass 2, 14 drivers over 0.45 ns, 0 sized up
      0 |       0 |       0 |            0 |    +0.0% |  -0.011 |  -0.011 | u_tracker.g_direction[3].mean_kept[22]$_DFF_P_/D
  final |       8 |       2 |            0 |    +0.2% |   0.150 |   0.000 | u_tracker.deviation4[2]$_DFF_P_/D

Its detailed route started at 7,333 violations and still held 190 after an
hour (16 iterations), against 4,488 falling to none in eight on the
previous layout. The causes, traced on the same database:

- The hold repair put 599 ``dlygate4sd3_1`` cells in, though its table
  reads two buffers: counted as instances absent before the repair, by
  master (599 dlygate4sd3_1, 4 clkbuf_4, 3 buf_2, 1 buf_4). The 0.15 ns
  margin held 671 endpoints under it at ff on the round's extraction,
  against 36 under 0.06 ns (the flow's margin) and one under zero.
- The round reported no wire removed because the resizer had already
  removed the wires of every net it edited (780 of 28,904; 211 in the
  round at 0.06 ns). The round now counts both.
- The 190 violations at iteration 15 all lay inside one 75 um square
  (x 950 to 1025, y 1000 to 1075 um) among the tracker's registers, where
  standard cells cover 89% of each 50 um window. Those windows held at most
  58% after placement and 88% after the tree: the tree's hold repair
  (530 delay cells) places its cells beside the tracker's registers, whose
  gated branches arrive up to 0.3 ns after the free tree at ff (the hold
  path below). The first route's last 15 iterations were spent there too.

The hold path that the round and sign-off both report::

  u_tracker.mean_next4[22]$_DFF_P_/CLK          2.0416  (free tree, ff)
  u_tracker.g_direction[3].mean_kept[22]/CLK    2.3081  (behind the stat gate)
  data arrival 2.2863, required 2.2967           -0.0104 slack

With the hold margin at 0.06 ns the round inserted 12 delay cells and
sized 63 drivers (97 cells); its route still started at 5,003 violations
and held 1,145 after five iterations in the same square, and was stopped.
The placement density of the top is now 0.40 in place of 0.55, so that
the tree's delay cells find room beside the registers, and the round keeps
the 0.06 ns margin. Nets that stay slow behind the largest drive of their
function (buf_16 and clkbuf_16 drivers on 1.1 to 1.3 mm routes round the
SRAMs, 1.9 kohm and 218 fF on one) are split by a buf_8 half way along
their route, on a route point outside the macros (11 of 14 on this
layout; the others' routes are under 200 um or not traced).

Cell density among the tracker's registers
------------------------------------------

Standard-cell area in the densest 50 um windows of the top (tap, fill and
decap cells left out), from the databases of each stage:

=========================================  ==========  ==========  ==========
Run                                        3_place     4_cts       routed
=========================================  ==========  ==========  ==========
placement density 0.55, clkbuf_16 tree     58%         88%         89%
(23514c1)
placement density 0.40, clkbuf_16 tree     50%         83%         n/a
(4dbab17)
placement density 0.40, clkbuf_8 tree      n/a         74% (next   see below
(56464b2)                                              69%)
=========================================  ==========  ==========  ==========

In one of the hottest windows of the 4dbab17 run (x 850 to 900, y 1150 to
1200 um) the tree added 759 um2 of clock buffers, 160 of clock gates and 80 of delay cells to
2,500 um2. Left free to choose, the tree builder made every level of
clkbuf_16 (in that run 957 in the tree, 145 branch buffers, 89 delay
buffers; 25 um2 each), about four registers a leaf behind the clock gates. The top's tree
is now built from clkbuf_8 (``CTS_BUF_LIST``): 1,107 tree buffers and 94
delay buffers of 12.8 um2 each. The hold repair after it inserted 784
delay cells against 624 with the clkbuf_16 tree and 530 at a density of
0.55.

Both runs at a density of 0.40 stopped in the repair after global routing
with GRT-0183 (heap underflow in 3D maze routing) on a gated clock net
(``u_tracker.g_direction[6].stat_clk_1``, then
``clknet_0_u_tracker.g_direction[4].stat_clk_3``), both with the tree's
non-default rule. The rule is now taken off every net (386) before global
routing, and the clock nets are routed at the layers' own width and
spacing.

Rebuilt top at 2694928
----------------------

``make signoff THREADS=8`` in a clean checkout with an empty build, run
three times in the same checkout: at 4dbab17 plus 56464b2 it stopped in
global routing (GRT-0183); at cc694c7 it routed (8,236 violations at the
first iteration against 21,300 on the 23514c1 layout, clean in about 25
minutes) and its repair round made two clkbuf_8 into probec_p_8 and named
split buffers after their nets, which broke grid, LVS, DRC and every
netlist reader; at 2694928 (trunk clkbuf_16, the round's fixes) it rebuilt
from the clock tree in 50 minutes. That run's repair round sized 15
drivers, split 6 routes, inserted 17 delay cells (39 cells, 57 nets
cleared), and its detailed route converged in six iterations, with one and
then no antenna diode after it. Figures of the 2694928 run:

==========================================  ====================  ====================
Figure                                      23514c1 layout        2694928 layout
                                            (no repair round)     (with the round)
==========================================  ====================  ====================
setup at ss                                 +0.564 ns             +0.236 ns
hold at tt / ff                             +0.036 / -0.010 ns    +0.101 / +0.061 ns
pins over 0.5 ns slew at ss / tt            64 / 2                19 / 4
register clock slew at tt                   88 ps                 119 ps
port skew, clk_core, ss                     within 0.5 ns         0.978 ns (1 register)
IR drop, VDD                                0.102%                0.103%
DRC, LVS, antennas                          clean                 clean
flat hold at ff (top / partitions)          -0.031 / +0.066 ns    +0.021 / +0.066 ns
worst bank round-trip stage at ss           +3.01 ns (estimate)   +2.906 ns (estimate)
top's own clock arrival at ss, spread       1.43 ns               1.99 ns
==========================================  ====================  ====================

Sign-off of the top (``signoff run signoff/xcorr_top.toml``)::

  FAIL  slack        pending/*: nothing fails under the pending row xcorr_top:slack: remove the row
  FAIL  clocks       port_skew/func/ss_100C_1v60/clk_core: 0.97757 ns (at most 0.5),
                     u_regs.access_addr[13]$_DFF_P_/CLK at 5.053, mean 6.03; 1 of 85 port registers over
  OPEN  electrical   slew/func/ss_100C_1v60: 19 pins over; worst u_bank5.port0_data[26]$_DFF_P_/D 0.9146 ns
  SIGNOFF FAIL xcorr_top (not signed off): 27 passed; failed: slack, clocks; open: electrical

With the pending list updated, the second run on the same layout read::

  SIGNOFF OPEN xcorr_top (not signed off): 28 passed; open: clocks, electrical

The slack row was taken off the pending list and the port skew entered
in it; the top's sign-off was run again on the same layout with that list.
Every own step of ``make signoff`` passed on this layout: scan shift at
both levels, flat timing in both modes at ss and ff, its bad inputs,
layout and clock figures, X-check, register depth (4 for every bank),
bank registers (9 own in every bank) and scan hops.

The remaining slew pins are nets whose antenna diodes came after the
round's sizing (worst 0.915 ns), one driver of no larger size on a 121 um
route (0.896 ns), and the branch buffers of one trunk net whose driver is
already a clkbuf_16 (0.58 to 0.67 ns). The port-skew register is the last
register of scan chain 4, which drives ``scan_out[4]``; it is clocked
behind the access gate about 1 ns before the top's mean arrival.

Repair rounds until clean
-------------------------

The two groups left on the 2694928 layout were traced on its database
with the parasitics that the repair round had extracted (6_1_fill, before
the round) and with sign-off's (after it):

* The worst slew pin, ``u_bank5.port0_data[26]`` (0.915 ns at ss), sits on
  a net whose route is 1,588 um long (767 um on met1, 746 um on met2) for a
  driver 270 um from its load: the route runs round a bank's SRAM. The round
  had sized its driver from 1.57 ns up to a buf_12 and could go no further
  by sizing, since wire resistance, not drive, sets that edge. Its antenna
  diode adds 1 fF to the net's 283 fF: the diodes were not the cause, as
  the earlier pending row said. Four more nets of 1.2 to 1.7 mm behaved
  alike; the round's split of one of them left a second half of 990 um on
  met1 and met2 at 0.63 ns.
* ``_19110_`` is an a2111oi_4, the largest of its function, driving 121 um
  to one buffer (0.896 ns); the round skipped routes under 200 um.
* The clock trunk ``clknet_2_1_0_clk_core_root`` (a clkbuf_16, four branch
  buffers spread over 1.0 x 1.1 mm, 1,855 um of route, 0.38 pF) reads 0.58 ns
  at its own output and up to 0.67 ns at its far load; two branch nets of
  the register tree read 0.50 to 0.51 ns.
* The port-skew register ``u_regs.access_addr[13]`` ends scan chain 4 and
  is clocked behind the access gate, whose branch the tree left about 1 ns
  short of the mean of the registers at ports. A clkdlybuf4s50_2 on its
  clock pin adds 0.90 ns at ss, 0.50 ns at tt and about 0.33 ns at ff, with
  an output slew of 0.06 ns (probe on that database).

The round (``flow/lib/eco_round.tcl``) now, after sizing: splits every
net still over 0.45 ns whose route is 200 um or more, whatever its
driver's size, with one buf_8 for every 600 um of route at equal shares
along the route; puts a buffer beside a driver of no larger size on a route
of 20 to 200 um; gives a clock net over the 0.5 ns limit a second driver of
the same cell beside the first that takes the farther half of the loads
(up to 0.55 ns, so that no load gains a stage), or one clkbuf_16 half way
along its route above that; and, before all this, gives each register at a
port (one that an input port reaches at its D pin, or whose output reaches
an output port, through buffers and inverters only) that arrives more than
0.3 ns before the mean of its clock's registers at ports at ss
clkdlybuf4s50_2 cells on its own clock pin. ``make final-top`` runs rounds
until one finds no pin over the limit, no timing violation and no such
register (at most four), each from parasitics extracted from its input:
a round's own edits are timed without extracted parasitics, and the first
trial read a false setup miss of -0.23 ns on ``u_corr0/scan_in`` there
(the split clock trunk lost its parasitics).

The rounds were tried on the 2694928 database before its round
(6_1_fill), each judged by a fresh extraction at the three corners in a
session of its own. ``make signoff`` at d9c6e1d then built the same
6_1_fill (its detailed routes gave the same violation counts, step by
step, as the 2694928 run's) and ran the committed rounds on it
(``build/flow/xcorr_top/logs/6_<n>_eco.log``):

======  =========================================================  ======================================
Round   Edits                                                      Reading that the next round began with
======  =========================================================  ======================================
1       1 clock delay cell; 15 sizings; 8 data nets split (one     slew 0.50 to 0.51 ns on the trunk's
        by a buffer beside its driver); 2 clock drivers doubled;   four branch buffers and two split
        the trunk split; 6 sizings by setup repair; 34 hold        buffers
        cells; 11 diodes
2       3 sizings; 5 data nets split (3 beside their drivers);     4 drivers over 0.45 ns, 1 over the
        the trunk's far half given a second driver; 17 sizings     limit (0.503 ns)
        by setup repair; 28 hold cells
3       2 sizings; 2 data nets split (1 beside its driver);        nothing over the limit, setup
        2 hold cells                                               +0.147 ns, hold +0.060 ns
4       nothing to repair                                          n/a
======  =========================================================  ======================================

In the trial the first round's setup repair read a miss of -0.23 ns on
``u_corr0/scan_in`` and resized six cells for it; the trial's extraction
after the round read that path at +0.39 ns at ss. The trial's second round
ran before two refinements of the committed round (no buffer on a route
under 20 um, and the stop judged on the limit rather than on the 0.45 ns
margin) and put one more buffer beside an a2111oi_4 whose own edge is
0.45 ns on a 3 um route.

``u_regs.access_addr[13]`` arrived at 6.35 ns at ss after the rounds,
against 6.23 ns for the mean of the 75 registers at ports that the round
finds (sign-off counts 85).

Sign-off of the d9c6e1d run (``make signoff THREADS=8`` from an empty
build in a clean checkout, 3,933 s of wall time from partition synthesis to
the last own script)::

  SIGNOFF PASS xcorr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  FAIL  electrical   pending/*: nothing fails under the pending row xcorr_top:electrical: remove the row
  FAIL  clocks       pending/*: nothing fails under the pending row xcorr_top:clocks: remove the row
  SIGNOFF FAIL xcorr_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, faults, record

Every other item of both groups passed: no pin over the slew limit in
either mode at any corner, capacitance and fanout within their limits,
and port skew within its limit at every corner. ``make signoff`` failed
only on that step; every own step passed. The pending list was then
emptied (31f677a).

==========================================  ====================  ====================
Figure                                      2694928 layout        d9c6e1d layout
                                            (one round)           (rounds until clean)
==========================================  ====================  ====================
setup at ss                                 +0.236 ns             +0.296 ns
hold at tt / ff                             +0.101 / +0.061 ns    +0.098 / +0.058 ns
pins over 0.5 ns slew at ss / tt            19 / 4                0 / 0
register clock slew at tt                   119 ps                119 ps
port skew, clk_core, ss / tt / ff           0.978 / 0.567 /       0.197 / 0.108 /
                                            0.382 ns              0.077 ns
IR drop, VDD                                0.103%                0.103%
DRC, LVS, antennas                          clean                 clean
flat hold at ff (top / partitions)          +0.021 / +0.066 ns    +0.017 / +0.066 ns
worst bank round-trip stage at ss           +2.906 ns (estimate)  +2.908 ns (estimate)
top's own clock arrival at ss, spread       1.99 ns               1.82 ns
standard-cell area of the top               329,032 um2           329,894 um2
==========================================  ====================  ====================

Sign-off at 31f677a
-------------------

``make signoff THREADS=8`` from an empty build in a new clean checkout at
31f677a (the pending list emptied; flow and design as at d9c6e1d), in one
go, 4,273 s of wall time::

  SIGNOFF PASS xcorr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS xcorr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  make signoff: every step passed

Its detailed routes, repair rounds (four, the last with nothing to
repair), sign-off figures, flat timing and clock figures equal those of
the d9c6e1d run above. ``runs/signoff.csv`` is recorded from it, and
``runs/xcorr_top_final.png`` is its top. ``make handoff`` then built every
view in the same checkout, with every check passing.

The same command at 7806637 (records changed since 31f677a, no flow input),
from an empty build in a clean checkout on a new machine, took 5,446 s::

  SIGNOFF PASS xcorr_corr: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
  SIGNOFF PASS xcorr_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  make signoff: every step passed

``lock`` is not applicable there because that checkout had no locked limits
beside it; CI and the release runs compare them. Its repair rounds were
four, the last with nothing to repair at the same reading as in the table
(setup +0.147 ns, hold +0.060 ns), and ``runs/signoff.csv`` came out unchanged, every figure
equal (setup +0.296 ns at ss, hold +0.058 ns at ff, 329,894 um2 of cells,
2,029,500 um of wire, 195.35 mW). The slew, port skew, clock slew and IR
figures in the table above, the flat timing and the bank stages read the
same. ``make handoff`` after it built every view with every check passing
(309 s).

Not checked
-----------

The GDS's notch was read with KLayout on the 7806637 run's GDS
(``scripts/handoff/gds_notch.py``; the integration notes, Outline and
notch); that script reports and does not judge.
Timing through the SRAMs rests on their typical-only view. The first
round's setup repair acts on edited nets that carry no extracted
parasitics; the next round's extraction judges its result, and the
sign-off the last one's.
