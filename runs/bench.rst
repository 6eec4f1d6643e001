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
