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
synthesis keeps (flip-flops are named after their register bits):

======================================  ==========================================  =====
Function                                Cells                                       Count
======================================  ==========================================  =====
``dir_mask[15:0]``                      ``sdfxtp_1`` scan registers                 16
hold unless written                     ``mux2_1`` (write strobe selects the data)  16
core reset                              ``and2b_1`` with the reset tap              16
read-back into ``read_data[15:0]``      ``a21o_1`` ahead of each register's D       16
address 0x0007                          3 ``nor4_1``, ``and4b_1``, ``and4_1``       5
write and read strobes                  ``and4_4``, ``and3b_4``                     2
reset tap                               ``buf_4``                                   1
16:1 select by ``direction3``           4 ``mux4_1``, ``mux4_4``                    5
``direction3`` copies to the select     4 ``buf_4`` beside the tracker              4
fire term of ``fire4``                  ``and2b_1``                                 1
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
difference is ABC's restructuring of the same logic. The ECO draws 82 cells
and touches about 145 nets (the new ones and those that gain or lose a
pin). The
sign-off configuration bounds ``cells_added`` at 150 and ``nets_rerouted``
at 300, set before the ECO was first run (with 78 cells drawn then):
about the drawn count again for
the repair rounds (hold cells on the new paths, split buffers, antenna
diodes) and for nets that the detailed router moves around the new cells.

Layout script
-------------

``make eco-layout`` runs on release 1.0's ``6_final.odb`` as make builds it:

1. The new cells start beside their loads (registers, hold muxes, reset
   gates and read-back gates beside each ``read_data`` register, decode
   beside the address register, the select beside the registers, the
   ``direction3`` buffers and the fire gate beside the tracker's
   registers). Fill is taken
   out, every start cell is locked and only the new cells are legalized.
2. Each new register's clock pin goes on the leaf of the nearest ``u_regs``
   register of the free tree (clock buffers alone from ``clk_core``), at
   most three a leaf. The sixteen registers, in a nearest-neighbour order,
   enter scan chain 4 ahead of the nearest such register.
3. Wires are removed from the touched nets only, then incremental global
   routing, detailed routing, antenna repair (up to three rounds) and fill.
   ``filler_placement`` names each piece after its row and site, so pieces
   away from the change come back under their release 1.0 names.
4. The frozen flow's repair rounds (``flow/xcorr_top/eco.tcl``) run until
   one finds nothing to repair, then the final database, netlist, SPEF and
   GDS.

Results
-------

The layout and sign-off below come from a clean checkout that began
``make signoff THREADS=8`` from an empty build at c30db05. That run rebuilt release 1.0 (final netlist and DEF equal
to a second build of the same session) and signed it off: SIGNOFF PASS for
``xcorr_corr`` (28 passed) and ``xcorr_top`` (30 passed), figures equal to
``runs/signoff.csv``, and every own step of release 1.0 passed (scan shift
of both levels, flat timing and its bad inputs, layout figures, four-state
check, register depth, bank registers, scan hops). Its ECO steps ran on
earlier versions of the layout script and were stopped. The checkout was
then brought to f4848cf, whose changes after c30db05 touch only the ECO's
files, and ``make eco-final eco-synth THREADS=8`` found every release 1.0
stage up to date and built the ECO (2,835 s). The ECO's sign-off and its
own steps were run by hand in that checkout with the commands that
``make signoff`` uses: ``signoff run signoff/xcorr_top_eco.toml -j 8
--record``.

The layout script drew 82 cells and touched 147 nets (65 of them routed
before). Four repair rounds followed: the first split 7 slow nets and
mended hold on the new registers' inputs (-0.43 ns at ff before it), the
second split 4, the third 2, and the fourth changed nothing but still
reported one net it could not mend (the read strobe, below). 110,419 of
release 1.0's 110,793 fill cells are back in place under their names.

Sign-off verdict: **SIGNOFF FAIL xcorr_top-dirmask**, 27 passed, failed
frozen, clocks, electrical and goals::

  PASS  equiv        6 of 6 items passed, 70 s
  PASS  crossings    7 of 7 items passed, 120 s
  FAIL  electrical   15 of 19 items passed, 150 s
          fail slew/func/ss_100C_1v60: 17 pins over; worst eco_dir_mask_read_or_8/A1 0.9003 ns (at most 0.5)
  PASS  slack        39 of 39 items passed, 152 s
  FAIL  frozen       4 of 6 items passed, 216 s
          fail placement: 7 changes: load_slew30998 (was 652.28 416.16 MX, is 649.52 413.44 R0), place23225 ...
          fail listed: 1 frozen.except names that match no change: FILLER_*
  FAIL  clocks       14 of 16 items passed, 249 s
          fail slew/func/tt_025C_1v80: 186.19 ps (at most 150), u_regs.dir_mask[5]$_SDFFE_PN0P_/CLK; 22 of 4083 pins over
  PASS  gatesim      20 of 20 items passed, 318 s
  PASS  rtl          6 of 6 items passed, 474 s
  PASS  lvs          11 of 11 items passed, 704 s
  PASS  drc          3 of 3 items passed, 1070 s
  FAIL  goals        6 of 7 items passed, 0 s
          fail nets_rerouted: 344 (at most 300)

==============================  ================  ================
Figure                          Release 1.0       Release 1.1 ECO
==============================  ================  ================
setup slack, ss                 +0.296 ns         +0.283 ns
hold slack                      +0.058 ns         +0.061 ns
port skew, clk_core, ss         0.197 ns          0.200 ns
clock slew, tt                  119 ps            186 ps (over)
pins over 0.5 ns of slew        0                 17 (read strobe)
power                           195.35 mW         195.53 mW
IR drop                         0.103%            0.103%
synthesized cells               15,666            15,793
cells added, resized, moved     n/a               119, 11, 7
nets rerouted                   n/a               344 (bound 300)
flat hold, top / partitions     +0.017 / +0.066   +0.035 / +0.066 ns
worst bank stage (estimate)     +2.908 ns         +2.911 ns
scan chain 4                    3,979 registers   3,995 registers
==============================  ================  ================

The release 1.0 column is that of ``runs/signoff.csv`` and of this
session's flat timing (bank stage figures from the same script). The
cells added are well inside their bound of 150. The own steps on the ECO
database passed: scan shift through all six chains (chain 4 now 3,995
registers), flat timing in both modes at ss and ff with every bank stage
positive, layout figures, the four-state check of the patched RTL, register
depth (synthesized and final), bank registers and scan hops. The floorplan
check failed on the final database (``placed utilization 100.0% is over
70%``): it counts fill cells, and was written for placed databases, so it
does not judge the ECO. ``make handoff`` built release 1.0's and release
1.1's views with every check passing (1,020 s), and found release 1.1's pin
order and LEF equal to release 1.0's.

The four misses are in ``signoff/pending`` with their cause and the next
fix. The ``FILLER_*`` exception, which matched nothing, has since been
taken out of the configuration. Release 1.1 is not signed off, and its
release run (``--release``) was not made.

What failed
-----------

Four runs of the script on the same release 1.0 database came before the
two signed off (ba69205 and the one above).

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
