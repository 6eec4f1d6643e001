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

``make signoff`` at commit ba69205, in the clean checkout whose release
1.0 stages it found up to date, ran the layout script and the repair
rounds: the script drew 82 cells and touched 144 nets (62 of them routed
before), the first round split 8 slow nets (the four ``direction3``
copies, the masked bit and the two strobes, 14 buffers) and mended hold
on the new registers' inputs (-0.43 ns at ff before it), the second split
3 more, and the third found 2 cells to change. Its sign-off figures are
not recorded yet.

What failed
-----------

Four runs of the script on the same release 1.0 database came before the
one recorded above.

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
