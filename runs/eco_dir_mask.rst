DIR_MASK ECO (release 1.1)
==========================

Release 1.1 is release 1.0 with one functional change, the direction fire
mask DIR_MASK (register 0x07), made as an ECO on release 1.0's routed top.
The RTL, specification, reference model and bench change is
``eco/dir_mask.patch``, which ``make eco-src`` applies to a copy of
``rtl/``, ``tb/`` and ``doc/`` in ``build/eco/src``. The frozen design's own
files are unchanged, so ``make final-top`` still builds release 1.0. The
partition and the SRAMs are not touched.

Netlist change
--------------

In the patched RTL the mask is an ungated control register of ``u_regs``
with the core reset, read back at 0x07, and the tracker's decision register
(stage 4) takes ``!dir_mask[direction3]`` into its fire term. No tool
computes a functional patch, so ``eco/dir_mask.tcl`` draws the change by
hand on the release 1.0 database, from the register and net names that
synthesis keeps (flip-flops are named after their register bits). The
table lists what the present script draws:

======================================  ==========================================  =====
Function                                Cells                                       Count
======================================  ==========================================  =====
``dir_mask[15:0]``                      ``sdfxtp_2`` scan registers (``sdfxtp_4``   16
                                        for bit 3, whose read-back gate stands
                                        about 240 um away)
hold delay on the table data input      ``dlygate4sd3_1``                           16
hold unless written                     ``mux2_1`` (write strobe selects the data)  16
core reset                              ``and2b_1`` with the reset tap              16
read-back into ``read_data[15:0]``      ``a21o_1`` ahead of each register's D       16
address 0x0007, three groups            7 ``nor2_1``, ``and4b_1``, 2 ``and3_1``     12
                                        joins, 2 ``buf_8``, ``and3_1`` match
write and read strobes                  ``and4_1``, ``and3b_1``, 2 ``buf_12``       4
reset tap                               ``buf_4``                                   1
clock leaves                            2 ``clkbuf_16``                             2
scan enable and scan input              ``buf_4``, ``dlygate4sd3_1``                2
16:1 select by ``direction3``           5 ``mux4_1``                                5
masked bit to ``fire4``                 ``buf_8`` and 2 ``buf_8`` repeaters         3
``direction3`` copies to the select     4 ``buf_8`` and 8 ``buf_8`` repeaters       12
fire term of ``fire4``                  ``and2b_1``                                 1
total                                                                               122
======================================  ==========================================  =====

The select stands beside the mask registers in ``u_regs``, about a
millimetre south of the tracker, so that four copies of ``direction3`` run
south and one masked bit runs back to ``fire4``.

The write strobe is ``state[3]`` (the one-hot DECODE bit) and the
synchronized request, the access write bit and address 0x0007; the read
strobe is DECODE, a read and address 0x0007. The reset tap is the buffer
tree of the one ``nor2`` that makes the core reset from the synchronizer
and ``test_mode``; the script finds that gate and checks that it takes
``test_mode``.

Size
----

The patched RTL synthesized with the frozen synthesis script (``make
eco-synth``) has 15,793 cells against release 1.0's 15,666 (+127) and 4,083
flip-flops against 4,067 (+16). Apart from the 16 new flip-flops, the
difference is ABC's restructuring of the same logic. The first script drew
82 cells and touched about 145 nets (the new ones and those that gain or
lose a pin). The sign-off configuration bounds ``cells_added`` at 150 and
``nets_rerouted`` at 300, set before the ECO was first run (with 78 cells
drawn then): about the drawn count again for the repair rounds (hold cells
on the new paths, split buffers, antenna diodes) and for nets that the
detailed router moves around the new cells. The bounds are kept as set.
The present script draws 122 cells, among them what the repair rounds had
added to the first (hold delays, repeaters, stronger drivers, leaf
buffers), and touches 182 nets.

Layout script
-------------

``make eco-layout`` runs on release 1.0's ``6_final.odb`` as make builds
it. The script is written so that the frozen flow's repair rounds find
nothing to do on its result: a round that sizes a start cell lets the
legalizer move it, which the ``[frozen]`` placement forbids, and every net
that a round splits is one more rerouted.

1. Places. The mask registers, their delay, hold mux and reset gate stand
   beside the ``read_data`` register of their bit (bit 3's lies about 240
   um north of the others, so its cells stand with the rest), each
   read-back gate beside its ``read_data`` register. The address bits lie
   in three groups (y about 30, 320 to 410 and 540 to 620 um); each group
   is decoded beside its registers with nor2 and and gates, and a group
   more than 100 um from the strobes sends its term through a ``buf_8``.
   The strobes are made beside the registers of DECODE, the synchronized
   request and the access write bit, and each runs to its sixteen loads
   from a ``buf_12``. The select, the masked bit's ``buf_8`` and the reset
   tap stand at the middle of the mask registers; the ``direction3``
   copies beside their registers, the fire gate beside ``fire4``.
2. The fire path. Four ``direction3`` copies and the masked bit run about
   1.5 mm between the tracker and ``u_regs``, along an L north of the mask
   registers and then east or west at the tracker's height; each has
   ``buf_8`` repeaters at most 560 um apart (two each).
3. Clock. The registers share two ``clkbuf_16`` leaves of their own,
   placed beside the free leaf buffer of ``u_regs`` (clock buffers alone
   from ``clk_core``) nearest their middle and fed from that buffer's
   input net, so that they sit one buffer below the same branch as their
   neighbours' leaves; each leaf takes the registers on one side of their
   middle.
4. Fill is taken out, every start cell is locked and only the new cells are
   legalized.
5. Scan. From placement-estimated arrivals, the registers go into chain 4
   between a ``u_regs`` register and its successor whose clocks arrive
   within 0.15 ns of their own at ss, as near as such a pair lies, in a
   nearest-neighbour order from the entry. Their scan enable comes from a
   ``buf_4`` on the successor's enable net, their scan input through a
   ``dlygate4sd3_1`` beside the register that now feeds them; those two
   cells are legalized the same way.
6. Wires are removed from the touched nets only, then incremental global
   routing, detailed routing, antenna repair (up to three rounds) and fill.
   ``filler_placement`` names each piece after its row and site, so pieces
   away from the change come back under their release 1.0 names.
7. The frozen flow's repair rounds (``flow/xcorr_top/eco.tcl``) run until
   one finds nothing to repair, then the final database, netlist, SPEF and
   GDS; ``eco/names.tcl`` (``make eco-final``) renames any net that shares a
   cell's name before the final netlist.

Results
-------

The layout and sign-off below come from a clean checkout that began
``make final-corr final-top THREADS=8`` from an empty build at fb512e1 and
was then brought to 8f80d99, whose changes after fb512e1 touch only the
ECO's files, the ECO's sign-off configuration, ``signoff/pending`` and the
floorplan check; ``make signoff THREADS=8`` there (3,894 s) found every
release 1.0 stage up to date, built the ECO and ran every sign-off and own
step. Release 1.0's final netlist and DEF came out equal to the working
build's. The ECO's first layout step came out equal, wire for wire, to a
run of the same script in the working build. A second checkout, started
empty at 8f80d99 with ``make signoff THREADS=8`` in one go, was stopped
during release 1.0's repair rounds, since it could not have ended in time
to be recorded; nothing here rests on it. In that checkout
``signoff run signoff/xcorr_top_eco.toml --release`` then gave SIGNOFF
PASS (runs/release.rst), and ``make handoff`` (1,096 s) built release 1.0's
and release 1.1's views with every check passing and found release 1.1's
pin order and LEF equal to release 1.0's.

At 8df6d26, which changes only comments of ``eco/dir_mask.tcl``, ``make
eco-final eco-synth THREADS=8`` in the working build rebuilt the ECO: its
final DEF and netlist are equal to this run's, and its GDS differs only in
the date stamps of the library and cell headers (every other GDS record
equal).

The layout script drew 122 cells and touched 182 nets (60 of them routed
before). The first repair round read nothing to repair (setup +0.143 ns,
hold +0.055 ns by its own extraction), so the database went on as the
script left it. 110,452 of release 1.0's 110,793 fill cells are back in
place under their names.

``make signoff``: SIGNOFF PASS for ``xcorr_corr`` (28 passed),
``xcorr_top`` (release 1.0, 30 passed) and **SIGNOFF PASS
xcorr_top-dirmask** (31 passed; not applicable: rebuilt, faults, record),
and ``make signoff: every step passed``. The ECO's lines::

  PASS  equiv        6 of 6 items passed, 98 s
  PASS  frozen       5 of 5 items passed, 274 s
  PASS  electrical   19 of 19 items passed, 474 s
  PASS  slack        39 of 39 items passed, 476 s
  PASS  clocks       16 of 16 items passed, 649 s
  PASS  lvs          11 of 11 items passed, 711 s
  PASS  gatesim      20 of 20 items passed, 718 s
  PASS  rtl          6 of 6 items passed, 874 s
  PASS  drc          3 of 3 items passed, 1213 s
  PASS  mutants      2 of 2 items passed, 1217 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS xcorr_top-dirmask: 31 passed; not applicable: rebuilt, faults, record

==============================  ================  ==================  ==================
Figure                          Release 1.0       1.1 at f4848cf      1.1, this run
==============================  ================  ==================  ==================
setup slack, ss                 +0.296 ns         +0.283 ns           +0.289 ns
hold slack, ff                  +0.058 ns         +0.061 ns           +0.054 ns
port skew, clk_core, ss         0.197 ns          0.200 ns            0.202 ns
clock slew, tt                  119 ps            186 ps (over)       119 ps
pins over 0.5 ns of slew        0                 17 (read strobe)    0
power                           195.35 mW         195.53 mW           195.50 mW
IR drop                         0.103%            0.103%              0.103%
synthesized cells               15,666            15,793              15,793
cells added, resized, moved     n/a               119, 11, 7          122, 0, 0
nets rerouted                   n/a               344 (bound 300)     243 (bound 300)
flat hold at ff, top            +0.017 ns         +0.035 ns           +0.015 ns
flat hold, partitions           +0.066 ns         +0.066 ns           +0.066 ns
worst bank stage (estimate)     +2.908 ns         +2.911 ns           +2.908 ns
scan chain 4                    3,979 registers   3,995 registers     3,995 registers
==============================  ================  ==================  ==================

The release 1.0 column is that of ``runs/signoff.csv`` and of the flat
timing of the same ``make signoff``. The worst hold of the ECO at ff
(+0.054 ns) is the table data path into the new registers, through its
delay cell; the flow's own hold margin is 0.06 ns, and release 1.0's worst
was +0.058 ns. The flat hold of the top (+0.015 ns) is release 1.0's
tracker path ``mean1[12]`` to ``delta2[12]``, 2 ps below release 1.0's
figure. The own steps on the ECO database passed: scan shift through all
six chains (chain 4 now 3,995 registers), flat timing in both modes at ss
and ff with every bank stage positive, layout and clock figures, the
four-state check of the patched RTL, register depth (synthesized and
final), bank registers, scan hops, and the floorplan check (432 checks;
it counts no fill cells since this change, so it can judge a final
database).

What failed
-----------

Nine runs of the layout script on the same release 1.0 database came
before the one above. Runs 5 and 6 were signed off in a clean checkout;
runs 7 to 9 were judged by the first repair round's report in the working
build, whose release 1.0 database is equal to the clean checkout's (same
netlist and DEF), each at 8 threads.

1. The new registers were clocked from leaves of the read-data register's
   gated clock, which the script took for free leaves because clock
   buffers drive them. The run was stopped before routing ended. A leaf
   now counts as free only when clock buffers alone lead from it to the
   ``clk_core`` port.
2. The old fill cells were put back with their location set before their
   orientation, which moved mirrored pieces onto their neighbours
   (DPL-0033 after routing).
3. With that order fixed, ``filler_placement`` then filled the gaps over
   the restored pieces (DPL-0033 again). Fill is now placed once, after
   routing, and its row-and-site names bring back 110,472 of the 110,793
   release 1.0 pieces under their names.
4. With the 16:1 select beside ``fire4``, sixteen mask nets ran 1.2 to
   1.6 mm from ``u_regs`` to the tracker, driven by ``sdfxtp_1`` (slew up
   to 1.66 ns at ss). The first repair round split 17 nets with 34
   buffers, the second 23 more, and the hold repair had 16 register inputs
   to mend (-0.305 ns at ff from ``access_data``, on the gated access
   clock, to the new registers on a free leaf 0.68 ns later). That run was
   stopped after two rounds since the added cells would have passed the
   goal, and the select was moved beside the registers.
5. With the select beside the registers (make signoff at ba69205 in the
   clean checkout), the netlist that the sign-off writes held a wire and
   an instance of one name (``eco_dir_mask_fire``, ``eco_dir_mask_select_0``
   to ``_3``), which Yosys refused, so structure, crossings, equiv, rtl,
   gatesim, power, IR, frozen and goals failed to run; two of those nets
   also read without parasitics. Its clock slew was 157 ps at tt on a leaf
   that had taken six new registers. Slack, electrical, DRC, LVS and
   antennas passed. ``eco/names.tcl`` now renames such nets before the
   final netlist, and at most three new registers go on one leaf; the
   leaf is chosen by its buffer's place, which in the run above gave a
   worse clock slew (186 ps), so the cause is the leaves' wire length
   rather than their load.
6. The run at f4848cf (make signoff in the clean checkout of c30db05,
   then make eco-final eco-synth): SIGNOFF FAIL, 27 passed. Missed: clock
   slew 186 ps at tt on the new registers (their leaves' wires reached
   registers about 250 um away: ``u_regs`` has free leaves only north of
   y = 400 um, the read-back registers stand at y = 140 to 200), the read
   strobe's slew 0.90 ns at ss (its ``and3b_4`` stood beside the address
   register, 420 um from its loads), frozen placement (7 release 1.0 cells
   moved: the repair rounds sized 11 start cells, among them the address
   registers of bits 11 to 15, whose nets had gained up to 530 um to the
   decode, and three ``direction3`` registers), and 344 nets rerouted
   against 300 (the change touched 147; the rounds split 13 nets and put
   15 hold cells on the table data inputs). Setup +0.283 ns, hold +0.061
   ns, 119 cells added. The script was then rewritten so that the rounds
   find nothing to do (Layout script above).
7. The rewritten script, with one ``clkbuf_8`` leaf beside the registers
   and the strobes beside their loads: the first round read hold -0.06 ns
   (the scan input of the first new register, from a register whose clock
   came earlier) and slew over 0.5 ns at ss on the successor's scan enable
   net (1.20 ns with sixteen more loads, its driver a start cell), on the
   strobes (0.62 and 0.64 ns from ``and4_4`` and ``and3b_4``), on the
   north address group's ``nor4_1`` (0.62 ns) and on bit 3's register
   output (0.51 ns, eleven antenna diodes on its 240 um). It sized six
   drivers, one a start cell. Fixes: own scan enable buffer and scan input
   delay, strobes through ``buf_12``, nor2 gates only, bit 3's cells with
   the others, the strobes made beside DECODE's register.
8. The first round read nothing to repair (setup +0.145, hold +0.030 ns).
   The hold was the table data path into the new registers: the
   ``clkbuf_8`` beside the registers had lengthened the branch net that
   feeds it by 390 um, which raised that net's slew at ss from 0.15 to
   0.27 ns for every leaf on it, and the new leaf came 0.28 ns after its
   neighbours at ff. The leaf buffer moved beside its nearest free
   neighbour as a ``clkbuf_16``, so that the long wire hangs on the new
   leaf alone.
9. Nothing to repair again (setup +0.141, hold +0.054 ns), but the one leaf
   net carried 0.11 pF and the new clock pins read 0.14 ns of slew at tt
   against 0.15. The registers were split over two ``clkbuf_16`` leaves:
   the script of the run above, whose first run in the working build read
   0.12 ns there.
