Release 1.0
===========

``signoff run signoff/NAME.toml --release -j 4`` at both levels, one after
the other, in the clean checkout at commit 7806637 after its
``make signoff THREADS=8`` (SIGNOFF PASS at both levels, every own step
passed, 5,446 s) and ``make handoff`` (every view built, every check
passing, ``doc/pin_order.csv`` unchanged). Commit 7806637 changed only
records after 31f677a, whose ``make signoff`` gave the same layout and
figures. The release runs compare the project with the locked limits (the
lock check) and the run's figures with ``runs/signoff.csv`` as that
``make signoff`` recorded it (the record check).

Both levels must be run one after the other. At 31f677a a first attempt
ran both at once: the top's run then read the partition's report while
the partition's own run had emptied it, and failed levels, lvs and record;
run again alone, the top passed.

Partition::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    6 of 6 items passed, 9 s
  N/A   macros       the layout holds no macro
  PASS  equiv        5 of 5 items passed, 25 s
  PASS  antenna      1 of 1 items passed, 94 s
  PASS  routing      6 of 6 items passed, 110 s
  PASS  coverage     3 of 3 items passed, 111 s
  PASS  crossings    2 of 2 items passed, 115 s
  PASS  placement    4 of 4 items passed, 133 s
  PASS  grid         7 of 7 items passed, 191 s
  PASS  electrical   13 of 13 items passed, 216 s
  PASS  parasitics   3 of 3 items passed, 216 s
  PASS  corners      12 of 12 items passed, 216 s
  PASS  slack        30 of 30 items passed, 216 s
  PASS  gatesim      2 of 2 items passed, 220 s
  PASS  lvs          9 of 9 items passed, 226 s
  PASS  bench        4 of 4 items passed, 244 s
  PASS  exceptions   3 of 3 items passed, 265 s
  PASS  clocks       10 of 10 items passed, 266 s
  PASS  constrained  19 of 19 items passed, 266 s
  PASS  sdc          20 of 20 items passed, 266 s
  PASS  power        3 of 3 items passed, 323 s
  PASS  rtl          5 of 5 items passed, 334 s
  PASS  ir           2 of 2 items passed, 338 s
  PASS  mutants      2 of 2 items passed, 379 s
  PASS  drc          3 of 3 items passed, 393 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS xcorr_corr: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top, after the partition::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    6 of 6 items passed, 23 s
  PASS  equiv        6 of 6 items passed, 34 s
  PASS  crossings    7 of 7 items passed, 52 s
  PASS  placement    4 of 4 items passed, 85 s
  PASS  antenna      1 of 1 items passed, 89 s
  PASS  grid         7 of 7 items passed, 130 s
  PASS  coverage     3 of 3 items passed, 238 s
  PASS  power        4 of 4 items passed, 257 s
  PASS  routing      6 of 6 items passed, 272 s
  PASS  parasitics   3 of 3 items passed, 391 s
  PASS  corners      12 of 12 items passed, 391 s
  PASS  electrical   19 of 19 items passed, 391 s
  PASS  slack        39 of 39 items passed, 392 s
  PASS  constrained  19 of 19 items passed, 468 s
  PASS  clocks       16 of 16 items passed, 468 s
  PASS  sdc          23 of 23 items passed, 468 s
  PASS  exceptions   3 of 3 items passed, 468 s
  PASS  bench        13 of 13 items passed, 471 s
  PASS  ir           2 of 2 items passed, 490 s
  PASS  lvs          11 of 11 items passed, 509 s
  PASS  macros       11 of 11 items passed, 522 s
  PASS  gatesim      18 of 18 items passed, 561 s
  PASS  rtl          6 of 6 items passed, 591 s
  PASS  drc          3 of 3 items passed, 771 s
  PASS  mutants      2 of 2 items passed, 888 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS xcorr_top: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1
===========

``signoff run signoff/xcorr_top_eco.toml --release -j 4`` (1,268 s) in the
clean checkout at commit 8f80d99 after its ``make signoff THREADS=8``
(SIGNOFF PASS for ``xcorr_corr``, ``xcorr_top`` and ``xcorr_top-dirmask``,
every own step passed, 3,894 s; runs/eco_dir_mask.rst, Results). The record
check compares the run's figures with ``runs/signoff.csv`` as that
``make signoff`` recorded it::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  structure    6 of 6 items passed, 34 s
  PASS  equiv        6 of 6 items passed, 77 s
  PASS  antenna      1 of 1 items passed, 102 s
  PASS  crossings    7 of 7 items passed, 140 s
  PASS  placement    4 of 4 items passed, 184 s
  PASS  frozen       5 of 5 items passed, 185 s
  PASS  grid         7 of 7 items passed, 347 s
  PASS  parasitics   3 of 3 items passed, 404 s
  PASS  electrical   19 of 19 items passed, 404 s
  PASS  slack        39 of 39 items passed, 405 s
  PASS  corners      12 of 12 items passed, 405 s
  PASS  routing      6 of 6 items passed, 418 s
  PASS  coverage     3 of 3 items passed, 479 s
  PASS  bench        14 of 14 items passed, 482 s
  PASS  exceptions   3 of 3 items passed, 551 s
  PASS  constrained  19 of 19 items passed, 552 s
  PASS  clocks       16 of 16 items passed, 552 s
  PASS  sdc          23 of 23 items passed, 552 s
  PASS  macros       11 of 11 items passed, 651 s
  PASS  power        4 of 4 items passed, 690 s
  PASS  lvs          11 of 11 items passed, 737 s
  PASS  ir           2 of 2 items passed, 747 s
  PASS  gatesim      20 of 20 items passed, 774 s
  PASS  rtl          6 of 6 items passed, 798 s
  PASS  drc          3 of 3 items passed, 1187 s
  PASS  mutants      2 of 2 items passed, 1259 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS xcorr_top-dirmask: 32 passed; not applicable: rebuilt, faults
