Release 1.0
===========

``signoff run signoff/NAME.toml --release`` at both levels, in the clean
checkout at commit 31f677a after its ``make signoff THREADS=8`` (SIGNOFF
PASS at both levels, every own step passed, 4,273 s) and ``make handoff``
(every view built, every check passing, ``doc/pin_order.csv`` unchanged).
The release runs compare the run's figures with ``runs/signoff.csv`` as
that ``make signoff`` recorded it (the record check).

The first attempt ran both levels at once. The top's run then read the
partition's report while the partition's own run had emptied it, and
failed levels, lvs (no proof that the partition is clean) and record
(power 108.3 mW without the partitions' share, against 195.35). The top
was run again alone after the partition's run had ended; that run is the
one below. Both runs are kept in the checkout's logs.

Partition (``-j 4``)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    6 of 6 items passed, 9 s
  N/A   macros       the layout holds no macro
  PASS  equiv        5 of 5 items passed, 20 s
  PASS  coverage     3 of 3 items passed, 36 s
  PASS  crossings    2 of 2 items passed, 40 s
  PASS  bench        4 of 4 items passed, 45 s
  PASS  placement    4 of 4 items passed, 48 s
  PASS  antenna      1 of 1 items passed, 49 s
  PASS  electrical   13 of 13 items passed, 119 s
  PASS  parasitics   3 of 3 items passed, 120 s
  PASS  corners      12 of 12 items passed, 120 s
  PASS  slack        30 of 30 items passed, 120 s
  PASS  grid         7 of 7 items passed, 127 s
  PASS  lvs          9 of 9 items passed, 197 s
  PASS  clocks       10 of 10 items passed, 206 s
  PASS  constrained  19 of 19 items passed, 206 s
  PASS  exceptions   3 of 3 items passed, 206 s
  PASS  sdc          20 of 20 items passed, 206 s
  PASS  routing      6 of 6 items passed, 215 s
  PASS  power        3 of 3 items passed, 225 s
  PASS  gatesim      2 of 2 items passed, 226 s
  PASS  ir           2 of 2 items passed, 235 s
  PASS  rtl          5 of 5 items passed, 240 s
  PASS  drc          3 of 3 items passed, 272 s
  PASS  mutants      2 of 2 items passed, 277 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS xcorr_corr: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Top (``-j 8``, after the partition)::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 4 s
  PASS  structure    6 of 6 items passed, 32 s
  PASS  crossings    7 of 7 items passed, 45 s
  PASS  equiv        6 of 6 items passed, 64 s
  PASS  bench        13 of 13 items passed, 68 s
  PASS  coverage     3 of 3 items passed, 73 s
  PASS  placement    4 of 4 items passed, 80 s
  PASS  antenna      1 of 1 items passed, 83 s
  PASS  grid         7 of 7 items passed, 98 s
  PASS  parasitics   3 of 3 items passed, 108 s
  PASS  electrical   19 of 19 items passed, 110 s
  PASS  corners      12 of 12 items passed, 111 s
  PASS  slack        39 of 39 items passed, 111 s
  PASS  clocks       16 of 16 items passed, 169 s
  PASS  constrained  19 of 19 items passed, 169 s
  PASS  exceptions   3 of 3 items passed, 169 s
  PASS  sdc          23 of 23 items passed, 170 s
  PASS  gatesim      18 of 18 items passed, 213 s
  PASS  macros       11 of 11 items passed, 233 s
  PASS  routing      6 of 6 items passed, 247 s
  PASS  power        4 of 4 items passed, 263 s
  PASS  ir           2 of 2 items passed, 306 s
  PASS  rtl          6 of 6 items passed, 377 s
  PASS  mutants      2 of 2 items passed, 451 s
  PASS  lvs          11 of 11 items passed, 478 s
  PASS  drc          3 of 3 items passed, 706 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS xcorr_top: 31 passed; not applicable: frozen, rebuilt, faults
