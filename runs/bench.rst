Bench, coverage and mutants
===========================

The top's bench was run by sign-off at commit da63cee with
``signoff run signoff/xcorr_top.toml --only lock,design,bench,coverage,mutants``.
Its nine runs (workload, freeze, resets, config, table, framing, registers,
tracker, modes) pass and take about 40 s of the check's time together, with
about 1.6 s of simulation::

  PASS  bench        13 of 13 items passed, 40 s
  PASS  coverage     3 of 3 items passed, 41 s
  PASS  mutants      2 of 2 items passed, 293 s
  figures: bench_direction_cycles=4 bench_trigger_latency_cycles=140 bench_bank_latency_cycles=4 bench_bank_latency_spread_cycles=0

The workload run measured every bank's read latency at 4 cycles by isolating
the bank's pairs with the pair mask. Coverage reached 100% of lines and
branches. The partition's own configuration runs the same bench with the
partition tested where it stands, and passes the same checks.

Mutants
-------

The draw below is that of the CI run at commit c30db05, made with
``signoff run signoff/xcorr_top.toml --only lock,design,bench,coverage,mutants -j 5 --out build/ci/signoff_top``.
Three runs at commit 64d43c9, which has the same RTL and bench, drew the
same mutants with the same verdicts::

  PASS  mutants      2 of 2 items passed, 535 s
          note: survivor 11 (all): rtl/xcorr_clkgate.sv:8: u_corr0.g_pair[0].u_pair.u_product_gate.clk inverted at pin CLK of u_tracker.g_direction[4].u_stat_gate.u_cell
          note: survivor 96 (control): rtl/xcorr_bank.sv:40: u_regs.snap_req[2] inverted in 'snap_req && (snap_issued || snap_issue)', in the logic of u_bank2.snap_issued
          note: survivor 108 (control): rtl/xcorr_corr_pair.sv:41: u_corr2.g_pair[3].u_pair.u_unload_gate.en stuck at 1

==========================  ============  ===========  ==========
Draw                        caught        survived     proved
==========================  ============  ===========  ==========
all modules (30)            29            1            0
control logic (20)          18            2            0
==========================  ============  ===========  ==========

A first draw left five survivors. Two were caught by better tests: a
crossbar route to bank 6 that wrote zeros which a later pair overwrote
(caught by the wait of a snapshot read and by a core reset in mid-unload
followed by a read of the whole slot), and a register-port reset that
``test_mode`` did not hold off (caught by the modes run). Partition 0's
reset of ``acc_valid`` stuck off, a survivor of that draw, is no longer
drawn. The current draw leaves three survivors:

=========  ==============================================  =======================================================
Survivor   Mutant                                          Why no port shows it
=========  ==============================================  =======================================================
11         clock pin of direction 4's statistics gate      the register loads the same data half a cycle early,
           inverted                                        and the direction is read again only 60 cycles later
96         bank 2 snapshot request inverted in the issue   bank 2 repeats the same read while the request is
           flag                                            held, and the core has already taken the first result
108        enable of pair 3's unload gate in partition 2   the pair's unload register also shifts between
           stuck at 1                                      unloads, but the next transfer reloads every word
                                                           before one is shifted out, and ``acc_data`` is zero
                                                           outside an unload
=========  ==============================================  =======================================================

Survivor 108 is a clock-gate enable whose extra loads nothing uses, so no
test can catch it. Sign-off replaces such a mutant when its equivalence
proof finishes, and at the top's size the proof did not decide it.

The reasons for 11 and 96 were checked by simulating RTL copies with each
change through the runs that come closest. The reason for 108 was checked
by simulating the partition beside a copy with that enable tied high, under
random samples, window strobes on and off the 64-sample period, core resets
in mid-unload and test mode. Their ``acc_data`` and ``acc_valid`` were equal
in every cycle, and the same comparison failed at once with the enable tied
to the transfer alone. Gate-level simulation has been run only on the
synthesized netlists, with a throw-away configuration, and not by sign-off.

The partition's own configuration draws its mutants from the partition
alone. Its draw is that of the CI run at commit 1b2e68c, made with
``signoff run signoff/xcorr_corr.toml --only lock,design,bench,coverage,mutants -j 2 --out build/ci/signoff_corr``
(build/ci/signoff_corr/mutants/mutants.csv). The CI run at commit c30db05
drew the same mutants with the same verdicts::

  PASS  mutants      2 of 2 items passed, 336 s
          note: survivor 92 (control): rtl/xcorr_corr.sv:67: product_index[1] inverted in 'product_index + 1'b1', in the logic of product_index (Yosys's $add, pin A, bit 1 of 6)

==========================  ============  ===========  ==========
Partition's draw            caught        survived     proved
==========================  ============  ===========  ==========
all modules (30)            30            0            0
control logic (20)          19            1            1
==========================  ============  ===========  ==========

=========  ==============================================  =======================================================
Survivor   Mutant                                          Why no port shows it
=========  ==============================================  =======================================================
92         bit 1 of ``product_index`` inverted at the      the mutated count runs from x to (x ^ 2) + 1, which
           input of its incrementer                        takes the values of each group of four in another
                                                           order (0, 3, 2, 1, 4) and reaches 62 after exactly
                                                           62 steps like the true count, and ``product_index``
                                                           is only compared with 62
=========  ==============================================  =======================================================

Survivor 92 changes no output of the partition, so no test can catch it.
Sign-off did not prove it equivalent. The mutated count differs from the
true one between its resets and agrees only where it is compared. The
reason was checked with a throw-away cycle model of the product stage's
registers (``product_valid``, ``product_last`` and ``product_index``), run
beside the original under window strobes on and off the 64-sample period,
in which ``product_valid`` and ``product_last`` were equal in every cycle.

Release 1.1
-----------

Release 1.1 adds a tenth run, dir_mask (seed 10), for the DIR_MASK register
(``signoff/xcorr_top_eco.toml``, on the patched RTL that ``make eco-src``
builds). The model loads each DIR_MASK write at the core edge given in the
specification's Register port section and reads the mask at tracker stage
4, so every record of every run is checked with its exact ``trg_fire``. The
run reads the register back, then masks half the directions of a set in
which directions d and d + 8 share their lag paths. Each masked direction
is compared window by window with an unmasked twin that sees the same sums,
and every direction is seen both masked while exceeding and firing. Six
writes set or clear one bit so that it is loaded one edge before, at and one
edge after the stage-4 read of an exceeding decision, and the record's
``trg_fire`` is checked in each case. With AUTO_FREEZE set, the only
direction that can exceed leaves FREEZE clear while masked and freezes once
unmasked. A write while frozen changes neither FREEZE nor FROZEN and masks
the decisions after the release. Finally ``rst_reg_n`` alone and then
``rst_core_n`` alone are applied in mid-traffic with a mask set, each during
a DIR_MASK read and followed by an access in the first cycle after it. The
mask survives the first and is cleared by the second, by read-back and by
the decisions that follow.

Copies of the patched RTL with the mask left out of the decision, read one
edge early or late, left out of the freeze path, or not reset by
``rst_core_n`` each fail this run (scratch copies, not kept). The nine
release 1.0 runs pass unchanged on the patched RTL; the registers run, which
writes random data to the formerly unused 0x07, now sees 18 firing
decisions instead of 32, as the model predicts. The ten runs take 3.1 s of
simulation. In the ECO's sign-offs at f4848cf and at 8f80d99 (the one in
``make signoff`` that gave SIGNOFF PASS) the bench passed (14 of 14),
coverage reached 100% of lines and branches, and mutants passed with the
same three survivors as release 1.0 (11, 96, 108).

Release 1.1's function folded into rtl/ and tb/
-----------------------------------------------

The DIR_MASK patch of release 1.1 is folded into ``rtl/``, ``tb/`` and
``doc/``; ``tb/`` then equals the specification's locked bench. Run on
the folded RTL, before any layout of release 1.2, with
``signoff run signoff/xcorr_top.toml --only lock,design,bench,coverage,mutants -j 8``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  bench        14 of 14 items passed, 43 s
  PASS  coverage     3 of 3 items passed, 46 s
  PASS  mutants      2 of 2 items passed, 297 s
          note: survivor 11 (all): rtl/xcorr_clkgate.sv:8: u_corr0.g_pair[0].u_pair.u_product_gate.clk inverted at pin CLK of u_tracker.g_direction[4].u_stat_gate.u_cell
          note: survivor 96 (control): rtl/xcorr_bank.sv:40: u_regs.snap_req[2] inverted in 'snap_req && (snap_issued || snap_issue)', in the logic of u_bank2.snap_issued
          note: survivor 108 (control): rtl/xcorr_corr_pair.sv:41: u_corr2.g_pair[3].u_pair.u_unload_gate.en stuck at 1
  figures: bench_direction_cycles=4 bench_trigger_latency_cycles=140 bench_bank_latency_cycles=4 bench_bank_latency_spread_cycles=0

==========================  ============  ===========  ==========
Draw of this run            caught        survived     proved
==========================  ============  ===========  ==========
all modules (30)            29            1            0
control logic (20)          18            2            0
==========================  ============  ===========  ==========

The survivors of this run are 11, 96 and 108, the mutants of the table in
Mutants above, with the reasons given there; the draw and verdicts equal
those of release 1.0's runs and of release 1.1's ECO sign-offs. Coverage
reached 100% of lines and branches. The ten runs of the top's bench are
listed in ``design.json``; ``test=dir_mask`` (seed 10) is the tenth.

Core reset during a register access, and a second freeze
--------------------------------------------------------

Two runs were added to the top's bench, and the reference model now follows
the outcomes of the interface's Requests that meet for ``rst_core_n`` and the
specification's Freeze rule of eight written windows.

``test=reset_access`` (seed 11) runs with RUN 0. It makes 120 accesses
(DIR_MASK writes of non-zero values, PARAMS reads, and PAIR_MASK reads after a
write of a non-reset value), and ``clk_reg`` is moved by 0 to 13.3 ns against
``clk_core`` before each one. ``rst_core_n`` falls 1.5 to 5.5 ``clk_reg``
cycles after ``reg_req`` rises, in steps of half a ``clk_core`` cycle, and
stays low for 2 to 6 ``clk_core`` cycles. The controller holds ``reg_req``
until ``reg_ack`` and reads DIR_MASK back once the core is out of reset. Ten
table writes that are refused while windows run then meet the reset in the
same way. An access that the reset meets before ``reg_ack`` rises must be
carried out after the reset: the write reads back, a read returns the value
after the reset, and the refused table write is written with TABLE_REFUSED
clear. An access acknowledged before the fall must not be repeated, so
DIR_MASK reads 0. In every run the port monitor fails a ``reg_ack`` that rises
at a ``clk_reg`` edge from the fall of ``rst_core_n`` up to and including the
second edge after its rise, and a ``reg_rdata`` that changes while
``reg_ack`` is high.

``test=second_freeze`` (seed 12) loads set 0 with one direction on odd lags
and the others reading lag index 15, and drives noise on odd samples alone,
so that only the constant windows that the run places can fire. It sets
FREEZE after twelve windows, releases it in the sixth frozen window and sets
it again in the second written window, then reads LAST_WRITTEN and all 1,568
words in use of the eight slots of the seven banks. Each word is compared
with the one that the window named by LAST_WRITTEN for that slot wrote,
taken from the model's lag values. With AUTO_FREEZE the run then triggers
once ten windows after a release and again 4, 5, 6, 7, 8 and 9 windows
after each following release, and finally sets FREEZE in the third window
after a core reset. After each of these freezes one word of every bank and
slot is compared in the same way.

=================  ===============================================  ==============
Run                RTL before the mend (a42b81b)                    Mended RTL
                                                                    (ae8c0bc)
=================  ===============================================  ==============
reset_access       fail: ``reg_ack`` rose 65 times in reset, 23     pass, none of
                   writes lost, 12 reads wrong                      these
second_freeze      fail: 1,357 of 1,568 words stale after the       pass, 0 words
                   second freeze; 4, 3, 2 and 1 stale slots for     differ
                   triggers 4 to 7 windows after a release; five
                   slots naming no window after the core reset
freeze             fail: FROZEN read before eight windows were      pass
                   written
resets             fail: ``reg_ack`` rose twice in reset            pass
registers          fail: FROZEN read with FREEZE set and no         pass
                   window written
other seven runs   pass                                             pass
=================  ===============================================  ==============

The bench of commit e1d30fe was run on both RTLs with
``signoff run signoff/xcorr_top.toml --only lock,design,bench -j 4 --out build/tbcheck``.
On the RTL before the mend::

  FAIL  bench        11 of 16 items passed, 19 s
          fail run/test=reset_access,seed=11: BENCH FAIL, after: ERROR at 29230.238 ns (core cycle 2192): reg_ack rose at 29210.238 ns with the core in reset (rst_core_n fell at 29130.237 ns)
          fail run/test=second_freeze,seed=12: BENCH FAIL, after: ERROR at 60436.280 ns (core cycle 4532): read 0x0008: seen 0x00000019, expected 0x00000018

and among the lines of those two runs::

  ERROR at 33879.219 ns (core cycle 2540): DIR_MASK reads 0x0000 after a write of 0xfec5, expected 0xfec5 (rst_core_n fell 3.5 clk_reg cycles after reg_req for 6 clk_core cycles, before reg_ack)
  ERROR at 37440.293 ns (core cycle 2807): 0x0003 read 0x08837f93, expected 0x0fffffff (rst_core_n fell 4.3 clk_reg cycles after reg_req for 6 clk_core cycles, before reg_ack)
  reg_ack rose 65 times with the core in reset, 23 writes lost, 0 repeated, 12 reads wrong
  frozen with LAST_WRITTEN 39: 1357 of 1568 words read differ from the windows their numbers name
  frozen with LAST_WRITTEN 747: 28 of 56 words read differ from the windows their numbers name
  frozen with LAST_WRITTEN 2: 0 of 21 words read differ from the windows their numbers name

The last line is the freeze after the core reset, where slots 3 to 7 name
no window that ran and fail without a word read (their lines come after the
40 that a run prints).

On the mended RTL (``rtl/`` of ae8c0bc, unchanged at 14f757d) all twelve
runs pass (``PASS  bench  16 of 16 items passed, 18 s``), with
``reg_ack rose 0 times with the core in reset, 0 writes lost, 0 repeated,
0 reads wrong`` and 0 differing words after every freeze. The two new runs
were also built with sign-off's own Verilator command in a scratch folder
and run with seeds 11, 12, 21, 22, 33, 44, 55, 66, 77, 88, 99 and 101. On the
RTL before the mend every one of them failed (``reg_ack`` rose 62 to 65
times in reset), and on the mended RTL every one passed, as did resets,
freeze and registers with the same seeds. None of these sweeps saw a write
acknowledged before the fall carried out again. The writes that the fault
report counts as repeated had their ``reg_ack`` within the reset, and the
monitor fails them there.

The full run on the mended RTL was
``signoff run signoff/xcorr_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/tbfull``
(4 min 14 s)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  coverage     3 of 3 items passed, 36 s
  PASS  bench        16 of 16 items passed, 52 s
  PASS  mutants      2 of 2 items passed, 253 s
          note: survivor 11 (all): rtl/xcorr_clkgate.sv:8: u_corr0.g_pair[0].u_pair.u_product_gate.clk inverted at pin CLK of u_tracker.g_direction[4].u_stat_gate.u_cell
          note: survivor 96 (control): rtl/xcorr_bank.sv:40: u_regs.snap_req[2] inverted in 'snap_req && (snap_issued || snap_issue)', in the logic of u_bank2.snap_issued
          note: survivor 109 (control): rtl/xcorr_corr_pair.sv:41: u_corr2.g_pair[3].u_pair.u_unload_gate.en stuck at 1

==========================  ============  ===========  ==========
Draw of this run            caught        survived     proved
==========================  ============  ===========  ==========
all modules (30)            29            1            0
control logic (20)          18            2            0
==========================  ============  ===========  ==========

Coverage reached 100% of lines (569) and branches (219). The survivors are
the mutants of the table in Mutants above, with the reasons given there;
109 is the change numbered 108 in earlier draws. The twelve runs take 2.8 s
of simulation in this run (``rtl_simulation_s``), against the 40 s of
``design.json``, and second_freeze takes 1.2 s of it. Gate-level simulation
was not run. A word that ``reg_rdata`` loads while the core's read-data
register changes cannot show in RTL simulation, so the bench checks the
value that arrives and that it holds while ``reg_ack`` is high.
