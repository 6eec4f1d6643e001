Repair: register acknowledge, second freeze and corner parasitics
=================================================================

Two RTL faults and one flow fault were mended together, and the top was
laid out once more from synthesis on. Each RTL fault has a bench run that
fails on the RTL before the mend and passes after it (runs/bench.rst,
Core reset during a register access, and a second freeze).

Core reset during an access
---------------------------

The core cleared its acknowledge at the first ``clk_core`` edge in reset,
so an acknowledge raised just before ``rst_core_n`` fell lasted one core
cycle. The front end's synchronizer caught that pulse or missed it
depending on the phase of the two clocks, and raised ``reg_ack`` from it
with the core in reset. The access was then lost to the reset, or carried
out a second time once the reset ended, after its acknowledge.

The front end now has its own copy of the core reset, a second
``xcorr_sync`` (``u_core_reg_reset``) in ``clk_reg`` fed by ``rst_core_n``.
Its output clears the acknowledge synchronizer from the fall of
``rst_core_n`` until the second ``clk_reg`` edge after the rise, so no
acknowledge from before the reset can pass. The request stays up, the
core's request synchronizer is not reset, and the core carries the access
out again from the start and acknowledges it from that run. The sign-off
crossing list names the new synchronizer under ``rst_core_n``'s reset
entry, and the SDC's reset exception already covers it (asynchronous
assertion, one core period, no removal check).

Second freeze within eight windows
----------------------------------

Each window took the inverse of FREEZE as its write enable, so a freeze
set fewer than eight windows after a release (or after a core reset) left
slots holding windows from before the earlier freeze under the numbers
LAST_WRITTEN - 7 to LAST_WRITTEN. The scheduler now counts the windows
written since the last release or core reset, up to eight. A window is
left unwritten only if FREEZE is 1 and the count has reached eight, and
FROZEN waits for the count as well as for the last bank write.

Corner parasitics
-----------------

The partition's three Liberty views came from one SPEF extracted with the
flow's nominal rules, and flat timing read the nominal SPEFs of both levels
at ss and at ff. ``make extract-corr`` and ``make extract-top`` now extract
each routed level once a corner with the PDK's OpenRCX decks (max for ss,
nominal for tt, min for ff, with the cut resistances of the PDK's nominal
technology LEF), in the hand-off's extraction script, moved to
``flow/lib/extract.tcl``. Each partition view is written from its own
corner's SPEF in a session of its own, flat timing, the layout figures and
the clock-tree bounds read the SPEF of their corner, and the hand-off copies
the same files. Extraction takes about 11 s for the partition and 23 s for
the top, the three views 19 s.

The partition arcs that moved most against the nominal views:

=======  ===============================  ==========  ==========
View     Arc                              Nominal     Per corner
=======  ===============================  ==========  ==========
fast     ``smp_data[5]`` hold             0.519 ns    0.555 ns
fast     ``scan_en`` setup                2.133 ns    2.089 ns
fast     ``scan_out`` clock to output     1.172 ns    1.158 ns
slow     ``smp_data[5]`` setup            -0.897 ns   -0.996 ns
slow     ``acc_data[8]`` clock to output  4.318 ns    4.374 ns
typical  ``smp_data[5]`` hold             0.714 ns    0.764 ns
=======  ===============================  ==========  ==========

So the fast view asks up to 36 ps more hold at the sample inputs and gives
outputs up to 14 ps earlier, which the nominal view hid from the top. On the
routed top that ``make signoff`` built at a42b81b (whose sign-off figures
equal those of the b645982 layout), flat timing with the nominal and with
the per-corner SPEFs, worst slack in ns, func mode:

=============================  ======  ==========  ==========
Figure                         Corner  Nominal     Per corner
=============================  ======  ==========  ==========
``clk_core`` group             ss      +0.311      +0.281
top endpoints                  ss      +0.623      +0.307
``u_corr0`` endpoints          ss      +0.431      +0.304
bank round trips (estimate)    ss      +3.012      +3.025
top endpoints                  ff      +0.034      +0.059
partition endpoints            ff      +0.066      +0.069
bank round trips (estimate)    ff      +0.058      +0.074
=============================  ======  ==========  ==========

With the per-corner SPEFs the top's figures equal sign-off's (setup
+0.307 ns at ss, hold +0.059 ns at ff), where the nominal run had read
0.3 ns of setup too much. The shift mode gives the same hold figures. The
top's own clock spread at ss reads 1.074 ns with max RC against 1.016 ns
nominal. ``make flat-timing-test`` still stops on each of its bad inputs
for its stated reason.

The repair rounds of the top's flow (``flow/lib/eco_round.tcl``) extract
with the same three decks but without the PDK's cut resistances, so they do
not extract exactly as sign-off does. They were left as they are.

Layout of f055e26
-----------------

``make signoff THREADS=8`` ran in one go in a clean checkout of f055e26
with an empty build (5,865 s), and ``make handoff`` after it (242 s, every
view and check passing). The partition's layout is unchanged, since its
RTL and flow are; the top was laid out from synthesis on with the flow of
the release 1.2 clock structure (runs/xcorr_top_clock.rst).

======================================  ===================  ======================
Figure                                  a42b81b (b645982)    f055e26
======================================  ===================  ======================
partition sign-off                      PASS                 PASS (27 passed)
top sign-off                            not a record         FAIL (26 passed)
top setup at ss                         +0.307 ns            +0.107 ns
top hold at ff                          +0.059 ns            +0.060 ns
top power                               186.96 mW            187.32 mW
top cell area                           312,530 um2          315,355 um2
clock slew at tt                        264 ps, 6 pins       377 ps, 93 pins
port skew at ss, ``clk_core``           within 0.5 ns        0.722 ns, 6 registers
slew at ss, pins over 0.5 ns            26                   68
top register spread at ss (routed)      1.016 ns             1.984 ns
tree cells, hold cells                  488, 299             527, 603
flat hold at ff, top and partitions     +0.034, +0.066 ns    +0.039, +0.069 ns
flat setup at ss, ``clk_core``          +0.311 ns            +0.107 ns
scan chains 4 and 5                     3,995 and 88         4,000 and 90
======================================  ===================  ======================

The a42b81b column is the run in the working checkout whose RTL was
replaced by the mended RTL while its layout ran, so its layout figures
stand but its sign-off verdict is no record; its flat timing is the nominal
one. The f055e26 column is the clean run, with per-corner flat timing.
There the sign-off command found no lock to compare (``lock`` N/A, the
checkout lies outside the project's folder). The top's
sign-off gave::

  OPEN  electrical   17 of 19 items passed, 93 s
          fail slew/func/ss_100C_1v60: 68 pins over; worst wire30369/A 0.8195 ns (at most 0.5)
  OPEN  clocks       13 of 16 items passed, 166 s
          fail port_skew/func/ss_100C_1v60/clk_core: 0.72159 ns (at most 0.5), u_bank3.port0_data[4]$_DFF_P_/CLK at 6.017, mean 5.295; 6 of 85 port registers over
          fail slew/func/tt_025C_1v80: 377.19 ps (at most 150), u_engine.pass_set[0]$_DFF_P_/CLK; 93 of 4090 pins over
  FAIL  goals        7 of 9 items passed, 0 s
          fail power_mw: 187.32 (at most 187)
          fail setup_slack_ns: 0.10665 (at least 0.25)
  SIGNOFF FAIL xcorr_top (not signed off): 26 passed; failed: goals; open: clocks, electrical

Every other check passed, the new crossing included (crossings, 7 of 7),
and so did bench, coverage, mutants (29 of 30 and 18 of 20, survivors 11,
96 and 109), gate simulation, RTL comparison and equivalence, DRC, LVS,
antennas and IR drop (0.08%). Of the own steps, scan shift (every chain),
flat timing (every slack positive; worst bank stage +2.728 ns at ss, an
estimate through the SRAM's typical view, and +0.122 ns at ff), its bad inputs, the four-state check,
register depth and bank registers passed. ``make clock-tree`` and ``make
layout-figures`` missed their bounds, and ``make check-floorplan-final``
failed on two loads of SRAM data pins more than 100 um from their pin.

The tree itself was no worse than that of b645982: after the tree, on
placement parasitics, ``make clock-tree-cts`` read a spread of 0.570 ns,
509 tree cells and 229 hold cells (0.577, 481 and 223 there). Routed, 286
free registers at tree levels 17 and 18 arrive 0.5 to 1.0 ns after the
other free registers, the engine's gated leaves (``u_engine.tag_clk``,
``u_engine.address_clk``) drive registers spread over several hundred um
and break the clock slew limit, and hold repair added 602 cells. The late free registers sit behind
``eco_split_buffer`` cells: the repair rounds split slow upper tree nets
(``clkbuf_4_*_clk_core_root_regs``) with one or two ``clkbuf_16`` each,
0.2 to 0.6 ns a stage, and nothing levels the other branches after them.
A capture clock path read on the routed top (``report_checks
-format full_clock_expanded``, ss, max RC) shows it::

  clkbuf_4_13__f_clk_core_root_regs/X (sky130_fd_sc_hd__clkbuf_16)   0.49    5.02
  eco_split_buffer33317/X (sky130_fd_sc_hd__clkbuf_16)               0.45    5.47
  eco_split_buffer33600/X (sky130_fd_sc_hd__clkbuf_16)               0.53    6.00
  clock_level1_65/X (sky130_fd_sc_hd__clkbuf_2)                      0.40    6.39
  clkbuf_leaf_66_clk_core_root_regs/X (sky130_fd_sc_hd__clkbuf_16)   0.35    6.74

The same flow on the previous RTL gave a routed spread of 1.016 ns, so the result
moves far with small changes of the netlist. This layout is not a
release.

Layout of b050a52
-----------------

The repair rounds now give a clock net over the slew limit a second driver
of the same cell beside the first, which takes the farther half of its
loads, in every round, and never a buffer on its route. No load gains a
stage, so the tree's balance holds. A net whose loads cannot be halved (a
clock gate's output with one load) is left. ``make signoff THREADS=8`` ran
again in one go in a clean checkout of b050a52 with an empty build
(5,226 s), and ``make handoff`` passed after it (206 s). Everything up to
the repair rounds is the same as in the f055e26 run.

======================================  ======================  ======================
Figure                                  f055e26                 b050a52
======================================  ======================  ======================
top sign-off                            FAIL (26 passed)        FAIL (26 passed)
top setup at ss                         +0.107 ns               +0.560 ns
top hold at ff                          +0.060 ns               +0.062 ns
top power                               187.32 mW               187.28 mW
top cell area                           315,355 um2             314,024 um2
port skew at ss, ``clk_core``           0.722 ns                0.330 ns
clock slew at tt                        377 ps, 93 pins         308 ps, 90 pins
slew at ss, pins over 0.5 ns            68                      34
top register spread at ss (routed)      1.984 ns                1.041 ns
tree cells, hold cells                  527, 603                520, 496
flat hold at ff, top and partitions     +0.039, +0.069 ns       +0.062, +0.069 ns
flat setup at ss, top                   +0.107 ns               +0.560 ns
======================================  ======================  ======================

The port skew and the setup margin now pass; the top's sign-off still
fails on one goal and has clocks and electrical open::

  OPEN  electrical   17 of 19 items passed, 88 s
          fail slew/func/ss_100C_1v60: 34 pins over; worst wire30369/A 0.8173 ns (at most 0.5)
  OPEN  clocks       14 of 16 items passed, 116 s
          fail slew/func/tt_025C_1v80: 307.87 ps (at most 150), u_engine.pass_set[1]$_DFF_P_/CLK; 90 of 4090 pins over
  FAIL  goals        8 of 10 items passed, 0 s
          fail pending/setup_slack_ns: nothing fails under the pending row xcorr_top:goals:setup_slack_ns: remove the row
          fail power_mw: 187.28 (at most 187)

The second goal line is the sign-off command asking for the setup margin's
pending row, written for f055e26, to be removed, which it now is. Run
again on the same databases with the pending list of a1abbdd
(``signoff run signoff/xcorr_top.toml -j 8``), the top gave
``SIGNOFF OPEN xcorr_top (not signed off): 27 passed; open: clocks,
electrical, goals``. The same
own steps as before failed (``make clock-tree``, ``make layout-figures``
and ``make check-floorplan-final``, with the figures above and the same two
SRAM data loads); the others passed. The clock slew misses come from the
gated branches whose gate output has one load, which a second driver cannot
halve.

Not done here: the SRAM data loads of the floorplan check were not traced,
and no flat timing at tt was run (``scripts/flat_load.tcl`` takes ss and ff
only).

Clock gates at their registers, slow sink nets split before levelling
---------------------------------------------------------------------

Causes read on the routed top of b050a52 (its final database, the sign-off
command's tt and max-RC SPEFs, and its tree database ``4_cts.odb``):

- The clock slew misses (308 ps at tt on 90 register clock pins) sat on
  the engine's gated leaves, whose 47 tag and 31 address registers lie
  over 500 to 600 um while the tree builder put their leaf buffers beside
  the gate (0.38 ns at ss, 0.27 ns at tt already on placement
  parasitics), and on tracker leaves of 16 to 18 registers at 0.15 ns,
  whose input came through a gate 250 um from its branch (gate output
  0.20 ns at tt).
- The gates stood where placement left them, beside their enable logic:
  bank 2's snapshot gate 280 um from its 32 registers, the tracker's
  statistics gates about 250 um from theirs. A gate's output then drives
  that wire alone (0.59 ns at ss on placement parasitics), which the
  repair rounds cannot halve; these nets made most of the 34 electrical
  misses.
- The repair rounds halved slow clock nets after levelling (eleven second
  drivers, 0.32 mW at tt). On bank 2's snapshot branch a split upper net
  made the registers 0.43 ns earlier than the tree had left them; the
  gated registers came out 0.36 ns before the free ones on average, the
  spread grew from 0.57 ns after the tree to 1.04 ns routed, and hold
  cells from 229 to 496.
- The one data net over the limit (a tracker register's output, 0.82 ns at
  ss) was left by the repair rounds because their route walk read 2 um:
  the walk ends at the route point nearest the loads' middle, which lay
  beside the driver, while the third load stood 370 um away.
- The two SRAM data loads of the floorplan check are one net,
  ``u_bank6.port1_out[8]`` from ``dout1[8]``: the repair buffer that global
  routing's repair put on it (``wire32212``) stands 104 um from the pin,
  and its antenna diode 103 um.
- By group (``scripts/power_groups.py`` on the sign-off power folder), the
  clock buffers took 8.23 mW of the top's own 52.23 mW and the hold cells
  0.08 mW: the power goal is met or missed on the clock network's cell
  count, not on the hold cells. Each free ``clkbuf_16`` takes about 14 uW
  internal power at tt.

Fixes (94b5d25): each clock gate moves to its registers' mean position
before the tree; before each levelling pass a clock net that drives only
sinks and reads over 0.21 ns at ss gets a second driver at the mean
position of the far half of its loads (``flow/xcorr_top/clock_split.tcl``);
the SRAM clock buffers are ``clkbuf_8``; the repair rounds read a net's
route no shorter than its pins' half perimeter.

Trials after the tree, in a working checkout of a1abbdd with the flow
files brought forward (``make cts-top`` from b050a52's placement; trials 6
to 9 from a placement run again, whose tree database is the same as the
committed flow's), judged by ``make clock-tree-cts`` (ss, placement
parasitics), the worst register clock pin at tt on placement parasitics,
and the clock network's cells' power at tt (OpenSTA's default activity,
placement parasitics; a comparison between trees, not sign-off's figure):

=====  ==============================================  ======  =====  =====  ======  =========  ========
Trial  Split rule                                      Splits  Tree   Hold   Spread  Reg. slew  Clock
                                                                      cells          at tt      network
=====  ==============================================  ======  =====  =====  ======  =========  ========
tree   b050a52's flow                                  0       509    229    0.570   0.270      8.87 mW
1      every net over 0.21 ns, both drivers moved      165     --     --     --      --         --
2      upper nets 0.33 ns, second driver at its half   65      628    1025   2.135   --         --
3      as 2, nets fed by a port left                   61      502    267    0.564   0.255      --
4      any net with a sink 0.21 ns, others 0.33 ns     71      534    233    0.598   0.186      10.04 mW
5      as 4, others 0.40 ns, SRAM ``clkbuf_8``,         68      528    247    0.665   0.138      9.72 mW
       split before each levelling pass
6      as 5, second driver beside the first            58      508    290    0.502   0.255      9.50 mW
7      sink nets only, beside the first                48      547    262    0.563   0.255      9.33 mW
8      sink nets only, at the far half's mean          32      494    242    0.549   0.139      8.78 mW
9      as 8, and upper nets that carry a register      38      575    281    0.518   0.139      9.23 mW
=====  ==============================================  ======  =====  =====  ======  =========  ========

Trial 1 was stopped in levelling: each moved driver made its parent slow
in turn. In trial 2 the clock root's net was split, so the port fed two
buffers 840 um apart (1.74 ns of slew) and half the tree missed the root
delays. Trial 8 is the committed rule. A second driver beside the first (6, 7)
left a single far register on a long wire (0.255 ns at tt); splitting
upper nets (4 to 6, 9) cost 0.4 to 1.2 mW on the clock network, and in 9 a
unit made 0.12 ns later set levelling's target, which then padded 107
units against 37. The tree builder's ``-delay_buffer_derate 0`` was tried
with trial 6 and changed nothing (it still inserted 30 delay buffers for
``clk_core``); it is not in the flow.

The committed rule was then routed in the same working checkout (``make
final-top extract-top``, whose tree database equals trial 8's). Read
there with OpenSTA on the extracted tt SPEF, 4 register clock pins stood
over 150 ps at tt (worst 150.9 ps, engine address registers), against 90
on b050a52. ``make clock-tree`` read a spread of 1.074 ns, 502 tree cells
and 417 hold cells: the engine's two gated branches came out 0.5 ns before
the other gated ones (4.77 to 5.00 ns at ss against 5.07 and later). Their
gates drove the first buffer of their own tree, which the tree builder
had put 530 um away (0.95 ns at ss on placement parasitics), and the
repair rounds copied both gates, in three of their four rounds, which made
those branches faster. Since b21b09e a gate's single clock buffer load
moves beside the gate after the tree is built:

=====  ==============================================  ======  =====  =====  ======  =========  ========
Trial  Split rule                                      Splits  Tree   Hold   Spread  Reg. slew  Clock
                                                                      cells          at tt      network
=====  ==============================================  ======  =====  =====  ======  =========  ========
11     as 8, each gated tree's first buffer moved      32      508    230    0.586   0.139      8.84 mW
       beside its gate
=====  ==============================================  ======  =====  =====  ======  =========  ========

The engine's address gate output then reads 0.11 ns at ss, and the net of
the buffer beside it 0.49 ns, which the repair rounds may still split
once routed.

Layout of 90e40d6 and its three misses
--------------------------------------

``make signoff THREADS=8`` in a clean checkout of 90e40d6 with an empty
build and an empty HOME, on a new machine (6,523 s), then ``make handoff``
(369 s, passed). Its flow is that of b21b09e. ``xcorr_corr``: SIGNOFF PASS
(27 passed). ``xcorr_top``: SIGNOFF FAIL, 26 passed. Clock slew passed on
every pin (the pending row for clocks was then stale), and so did slew.
Three items failed:

- capacitance: ``u_bank4.u_sram.u_sram/dout1[21]`` 53.25 fF at ss against
  27.56, in both modes;
- setup goal: +0.065 ns at ss against +0.25 (timing met);
- power goal: 187.23 mW against 187.0.

Own steps: ``check-floorplan-final`` passed (432 checks), and so did scan
shift, flat timing, the X-check, register depth, bank registers and scan
hops. ``make clock-tree`` read a spread of 0.809 ns (0.6), 514 tree cells
(500) and 362 hold cells (200), and ``make layout-figures`` a flat spread
of 0.809 ns (0.8).

Causes read on that layout (its final database, the sign-off command's
timing reports, power folder and SPEFs, and the flow's logs):

- Capacitance. Global routing's repair (1,406 buffers in 676 nets)
  buffered ``dout1[21]``'s net, whose one load, the half-word select
  ``nor2_4``, stands 15 um above the pin, along the route that global
  routing gave it: east on met3 along the SRAM's top edge to x = 1193 um
  and back. Three buffers (``wire32301`` at (1058, 445) um, ``wire32300``
  at (1169, 444), ``wire32299`` at (1084, 444)) stand on it, and the pin
  drives 76 um to the first. The repair rounds skipped macro drivers and
  read slew only.
- Setup. The worst path, ``u_regs.table_data[18]`` to
  ``u_sched.change_seen`` (+0.065 ns), runs through 26 ``buf_1`` in a row
  and 12 more small buffers; the next, from ``u_regs.delay[5]`` to the
  same register, through 40 ``buf_1`` and ``clkbuf_1`` of 3 to 5 fF each
  that loop 250 um south of both registers. These buffers stand in
  ``3_3_place_gp.odb`` already: the first timing-driven iteration of
  global placement, at an overflow of 0.632 while the cells still stood
  spread over the die, repaired the nets and kept its 8,360 buffers in
  5,718 nets (GPL-0100, virtual: false; +60% of cell area). The repair
  rounds repaired setup to +0.05 ns only.
- Power. By group (``scripts/power_groups.py``), the top's own cells took
  52.18 mW: SRAM macros 23.43, registers 9.68, other logic 10.79, clock
  buffers 8.15 (534 cells), hold cells 0.05. The tree builder made every
  tree buffer a ``clkbuf_16``; 278 register leaves are ``clkbuf_16``, and
  41 free ones drive under 60 fF, where a ``clkbuf_8`` would do at half
  the internal power (a free ``clkbuf_16`` takes about 13 uW of internal
  power at tt). The placement's buffers (8,158 cells named ``place*``)
  took 6.45 mW and the repair buffers named ``wire*`` (1,660) 1.95 mW.

Fixes: 717e21d (a repair round gives a macro pin over its capacitance
limit a ``buf_4`` of its own 14 um outside the macro's nearest edge,
repairs setup to +0.30 ns and runs again while the worst setup slack is
under that; a ``clkbuf_16`` that drives only registers with under 60 fF
on placement parasitics becomes a ``clkbuf_8`` before levelling),
4963e75 (the rounds' setup repair without buffer removal) and 4100f22
(the rounds leave the tie cells movable). A fourth, e8d8cb3 (the top's
timing-driven placement keeps no buffers from its iterations,
``GPL_KEEP_OVERFLOW = 0``), was reverted at 4ea69b3 (below).

The round of 717e21d was run on its own, outside make, on that layout's last round input
(``6_3_eco.odb``): the pin got its buffer at (982.2, 446.9) um and the
next extraction read no pin over its capacitance limit. ``repair_timing``
at +0.30 ns resized 4 cells and swapped pins on 2, reading +0.327 ns on
its own parasitics, where the next round's extraction read +0.13 ns
(``u_regs.delay[5]`` to ``u_sched.change_seen``). That next round stopped
with signal 11 inside ``repair_timing``'s buffer removal (UnbufferMove,
``Resizer::estimateSlewsAfterBufferRemoval``), hence 4963e75.

Runs of the fixes
~~~~~~~~~~~~~~~~~

Two clean checkouts with empty builds ran ``make signoff THREADS=8`` side
by side: one of 717e21d, one of e8d8cb3. Both were brought to the
repair round of 4963e75 (``flow/lib/eco_round.tcl`` only) before their
repair rounds began; earlier stages do not read that file.

- e8d8cb3: the placement's repair then put 9,035 buffers in 3,478 nets
  (against 1,776 after the 8,360 that the placer had kept on 90e40d6), and
  global routing ended without overflow. After the tree, ``make
  clock-tree-cts`` read a spread of 0.556 ns, 518 tree cells and 264 hold
  cells. The first repair round began at -0.35 ns of setup and the second
  at -1.59 ns: ``scan_out[3]`` in func, from ``u_corr3`` to the south
  edge, ran through two split buffers of the first round driving 211 and
  238 fF (0.92 ns each). The run was stopped there and the change
  reverted (4ea69b3).
- 717e21d: after the tree (115 leaves made ``clkbuf_8``) ``make
  clock-tree-cts`` read a spread of 0.548 ns, 499 tree cells and 228 hold
  cells. The first repair round stopped in its placement check (DPL-0033):
  the antenna diode ``ANTENNA_565``, put in by global routing, abutted the
  tie cell ``u_bank1.u_sram.u_sram_8``, whose padding keeps a site free on
  each side, and the rounds held every cell but the new and resized ones.
  With the round of 4100f22, which leaves the tie cells movable, ``make
  signoff THREADS=8`` was run again in the same checkout; it found every
  stage before the repair rounds up to date.

Layout of 717e21d
~~~~~~~~~~~~~~~~~

The second ``make signoff THREADS=8`` in the 717e21d checkout, with the
repair round of 4100f22 (4,552 s), was the layout of main until the run
below; 4ea69b3 reverts e8d8cb3, so its flow is the flow of 4ea69b3. Its four
repair rounds began at +0.20, -0.06, +0.11 and +0.20 ns of setup at ss
(extraction of each round's input); no round found a pin over its
capacitance limit, and none stopped. ``make clock-tree-cts`` after the
tree read 0.548 ns, 499 tree cells and 228 hold cells.

``xcorr_corr``: SIGNOFF PASS (27 passed), layout unchanged.
``xcorr_top``: SIGNOFF FAIL (26 passed):

- goals: setup +0.235 ns at ss against +0.25 (``u_regs.delay[5]`` to
  ``u_sched.change_seen``; the last round read +0.300 ns after its own
  edits); power 186.94 mW, within its goal of 187.0 (clock network
  7.96 mW against 8.24 on 90e40d6);
- clocks, open: 155.35 ps at tt on 5 of 4,090 pins against 150
  (``u_engine.address_mask[23]``, on a ``clkbuf_16`` leaf of the engine's
  address gate driving 5 registers over 111 by 364 um);
- electrical: no pin over its slew or capacitance limit (worst slew
  0.338 ns at ss on an SRAM address pin, worst SRAM data pin 18.3 fF),
  failed only because its pending row found nothing;
- every other check passed: timing (hold +0.060 ns at ff), port skew
  0.219 ns at ss, IR drop 0.069%, DRC, LVS, antennas, equivalence, RTL
  comparison, gate simulation, bench, coverage and mutants.

Own steps: scan shift of both levels, flat timing (+0.235 ns setup at ss,
+0.030 ns hold at ff at the top, +0.069 ns in the partitions; worst bank
stage +3.213 ns, estimate) and its bad inputs, the X-check, register depth,
bank registers and scan hops passed. ``make clock-tree`` read 0.807 ns,
507 tree cells and 425 hold cells; ``make layout-figures`` a flat spread
of 0.807 ns; ``make check-floorplan-final`` failed on the net of
``u_bank6`` ``dout1[8]``, whose global-route repair buffer stands 110 um
from the pin. ``make handoff`` passed (365 s), with the pin order and the LEF equal to
release 1.1's.

``signoff run signoff/xcorr_top.toml -j 8`` on the same databases with the
pending list of the next commit (electrical and power rows removed, a row
for the setup goal added), in an output folder of its own: SIGNOFF OPEN,
28 passed (record included), open: clocks, goals.

Layout of 717e21d: causes of its two misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on its final database with the flow's own extraction of it (max,
nominal and min RC), timed by hand in a session with the repair round's
libraries and SDC, and in the repair rounds' logs:

- Clock slew. The leaf ``clkbuf_2_2__f_u_engine.address_clk`` stood at
  (741, 918) um, beside its sibling leaf, 434 um from the middle of its
  five registers at about (650, 570) um, while its own driver
  ``clkbuf_0_u_engine.address_clk`` stood beside them at (697, 605) um.
  The flow's extraction read 155.35 ps at tt at
  ``u_engine.address_mask[23]`` CLK, as sign-off did, and 0.252 ns at
  ss. The repair rounds judged clock nets only against 0.5 ns at ss. Two
  tracker leaves of 16 registers read 148.1 and 145.3 ps at tt.
- Setup goal. The flow's extraction read +0.23 ns at ss, as sign-off did
  (+0.235). The fourth and last round began at +0.20 ns and repaired
  ``u_sched.change_seen`` to +0.300 ns by its own timing (9 cells resized,
  pins swapped on 3), in which the nets of resized cells are estimated
  from placement; sign-off kept about a third of that gain. The loop
  stopped after four rounds, so no round read the last one's result.
- Floorplan check. ``u_bank6`` ``dout1[8]``: global routing's repair
  buffer 110 um from the pin and an antenna diode 113 um from it.

Fixes, f55ca40 and 28afc50 (``flow/lib/eco_round.tcl``,
``flow/xcorr_top/eco.tcl``, the ``final-top`` rule of the Makefile):

- each round judges every clock net at its registers' clock pins at tt
  against 0.145 ns, the clock slew limit less 5 ps. A ``clkbuf`` whose
  registers are over it and which stands more than 100 um from the middle
  of its loads moves there, if that point lies outside every macro and
  its 5 um halo; any other clock net over it, or over 0.5 ns at ss, gets
  a second driver beside the first, as before;
- an SRAM data pin with a load more than 100 um from it gets a ``buf_4``
  14 um outside the macro's nearest edge, as a pin over its capacitance
  limit does;
- setup is repaired to +0.40 ns, while a round still finds nothing to do
  at +0.30 ns, and the rounds go on until one finds nothing, eight at
  most.

The round of f55ca40, run by hand outside make on that layout's final
database, and rounds after it until one found nothing: round 1 moved the
leaf 434 um, gave the two tracker leaves a second driver each and
buffered ``dout1[8]``; round 2 read +0.26 ns of setup at ss, +0.06 ns of
hold and no clock net over 0.145 ns at tt; round 3 read +0.35 ns and
found nothing to repair. ``scripts/clock_tree.tcl`` on round 2's database
with round 3's max-RC SPEF read a spread of 0.808 ns, 510 tree cells and
426 hold cells.

Runs of f55ca40 and 28afc50
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8`` in a clean checkout of f55ca40 with an empty
build and an empty HOME. Its placement and clock-tree databases were
byte-equal to those of the 717e21d run (its round logs were overwritten
by the run below, which began from the same database). From round 2 on,
every round moved ``clkbuf_0_u_engine.tag_clk`` 121 um and
``clkbuf_0_u_engine.address_clk`` 102 to 110 um towards the middle of
their leaf buffers, since their nets stood over 0.5 ns at ss; detailed
placement took each back about as far (largest displacement 122.3 um),
so neither net was split, and setup read +0.32, +0.07, +0.23 and
+0.34 ns at the start of rounds 2 to 5. The run was stopped in round 6.
28afc50 lets a driver move only for the clock slew limit at tt and only
to a point outside the macros.

The same checkout was brought to 28afc50 and ``make signoff THREADS=8``
run again (3,420 s); every stage before the repair rounds was up to date.
The rounds began at +0.20, +0.05, +0.20, +0.27 and +0.36 ns of setup at
ss (hold +0.02, 0.00, +0.01, +0.06 and +0.06 ns). Round 1 read the
engine's address leaf at 158.6 ps at tt and moved it 434 um, gave the
two tracker leaves (148.7 and 145.4 ps) and six nets over 0.5 ns at ss a
second driver, and buffered ``dout1[8]``; round 2 split the engine's two
gate nets again; round 5 found nothing to repair. The five rounds took
29 minutes.

- ``xcorr_corr``: SIGNOFF PASS (27 passed), layout unchanged.
- ``xcorr_top``: SIGNOFF FAIL, 27 passed, failed only on the pending rows
  for clocks and the setup goal, which found nothing to hold: clock slew
  143.27 ps at tt (``u_tracker.g_direction[12].deviation_kept[1]``, 0 of
  4,090 pins over 150), setup +0.356 ns at ss, hold +0.061 ns at ff,
  power 186.96 mW (goal 187.0), port skew 0.261 ns at ss, IR drop 0.069%,
  worst slew 0.338 ns at ss, worst SRAM data pin 18.29 fF; DRC, LVS,
  antennas, equivalence, RTL comparison, gate simulation, bench, coverage
  and mutants passed.
- Own steps: ``make check-floorplan-final`` passed (432 checks); scan
  shift of both levels, flat timing (top +0.356 ns of setup at ss, hold
  +0.028 ns at ff at the top on ``smp_data[28]`` and +0.069 ns in the
  partitions) and its bad inputs, the four-state check, register depth,
  bank registers and scan hops passed. ``make clock-tree`` read a spread
  of 0.937 ns, 509 tree cells and 425 hold cells, and ``make
  layout-figures`` a flat spread of 0.937 ns; both failed.

The spread grew from 0.807 ns: the latest registers, those of
``clkbuf_leaf_66_clk_core_root_regs`` (``u_xbar.bank_data``,
``u_bank1.port0_data``), arrive at 5.86 ns at ss against 5.73 on the
layout of 717e21d, and their path differs only from
``clkbuf_3_6_0_clk_core_root_regs`` on: its output net, from (690, 1374)
um to ``clkbuf_4_13__f_clk_core_root_regs`` at (1012, 1243) um, reaches
0.389 ns of slew at ss at that input against 0.308, and its output
arrives 0.094 ns later. The rounds route a net again whenever its pins
change, as this one's did when round 1 gave ``clknet_4_13__leaf`` a second
driver in both runs; why its new route is slower was not traced.

4b4eec4 removes the pending rows for clocks, the setup goal and the
floorplan check. Its clean run is the layout of main (below).

Layout of main
~~~~~~~~~~~~~~

``make signoff THREADS=8`` in one go in a clean checkout of 4b4eec4 with
an empty build and an empty HOME (6,763 s), then ``make handoff`` (269 s,
passed; pin order and LEF equal to release 1.1's). Its placement and
clock-tree databases are byte-equal to those of the 717e21d run, and its
five repair rounds printed the same lines as those of the 28afc50 run
above; every sign-off figure equals that run's.

- ``xcorr_corr``: SIGNOFF PASS (27 passed), layout unchanged.
- ``xcorr_top``: SIGNOFF PASS (29 passed; not applicable: lock, frozen,
  rebuilt, faults, record): setup +0.356 ns at ss, hold +0.061 ns at ff,
  power 186.96 mW, clock slew 143.27 ps at tt, port skew 0.261 ns at ss,
  IR drop 0.069%, 313,817 um2 of cells, no DRC violation.
- Own steps: as in the 28afc50 run; ``make clock-tree`` (0.937 ns, 509
  tree cells, 425 hold cells) and ``make layout-figures`` (flat spread
  0.937 ns) failed, every other step passed, the floorplan check of the
  final database among them.
