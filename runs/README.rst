Flow runs
=========

Each run that decided something has a record in this folder, and the table
below gives its figures. Setup slack is at ss_100C_1v60 and hold slack at
ff_n40C_1v95, with the SDC's 5% derates and uncertainty and ideal clocks
(propagated after the clock tree), first with placement parasitics and then
(in parentheses) with those of a global route. Overflow is that global
route's, on met1 to met4 for the partition and met1 to met5 for the top, at
a layer adjustment of 0.2 unless the record says otherwise. Routed rows
give sign-off's extracted figures and its DRC count. Figures that rest on the partition's abstract or on the
SRAMs' typical-only view are estimates. The first top run read a working
copy of the tracker that its commit later replaced.

=====================  =========  =========  =================  =========  ========  ========  ====  ====================
Record                 Level      Stage      WNS (ns)           TNS (ns)   Hold      Overflow  DRC   Area
=====================  =========  =========  =================  =========  ========  ========  ====  ====================
`lags_trial`_          partition  synthesis  n/a                n/a        n/a       n/a       n/a   193,314 um2 of cells
`xcorr_corr_place`_    partition  placement  +1.70 (+1.12)      0          +0.10     3,675     n/a   567.64 x 707.20 um
`xcorr_corr_place`_    partition  clock      +1.43              0          +0.03     n/a       n/a   567.64 x 707.20 um
`xcorr_corr_route`_    partition  routed     +1.99              0          +0.051    0         0     234,480 um2 of cells
`xcorr_top_place`_ 1   top        placement  -6.59              -997.9     +0.08     11,957    n/a   L in 2,400 um
`xcorr_top_place`_ 2   top        placement  -6.67              -489.5     +0.11     1,986     n/a   L in 2,400 um
`xcorr_top_place`_ 3   top        placement  +2.33 (-0.58)      0          +0.12     2,239     n/a   L in 2,400 um
`xcorr_top_place`_ 4   top        placement  +2.28 (+0.81)      0          +0.12     4,383     n/a   L in 2,400 um
`xcorr_top_place`_ 5   top        placement  +2.17 (-2.59)      0          +0.11     1,619     n/a   L in 2,400 um
`xcorr_top_place`_ 6   top        placement  +2.17 (+0.78)      0          +0.11     6,587     n/a   L in 2,400 um
`xcorr_top_place`_ 7   top        placement  +2.18 (+0.60)      0          +0.09     201       n/a   L in 2,452 um
`xcorr_top_place`_ 7   top        clock      +0.09              0          +0.03     n/a       n/a   L in 2,452 um
`xcorr_top_route`_     top        placement  +1.65 (+1.64)      0          -0.61     0         n/a   L in 2,452 um
`xcorr_top_route`_     top        routed     +0.695             0          -0.024    0         0     264,980 um2 of cells
`xcorr_top_route`_     top        repair     -0.741             -0.741     -0.910    0         n/a   set aside
`xcorr_top_closure`_   top        routed     +0.359             0          +0.031    0         n/a   first tree of the closure
`xcorr_top_closure`_   top        repair     pass               0          pass      0         n/a   repair_design: 220 slew misses
`xcorr_top_closure`_   top        repair     pass               0          pass      0         n/a   driver sizing: 57 slew misses
`xcorr_top_closure`_   top        routed     +0.564             0          -0.010    0         0     341,070 um2 of cells
`xcorr_top_closure`_   top        repair     n/a                n/a        n/a       0         n/a   route not converged
`xcorr_top_closure`_   top        repair     n/a                n/a        n/a       0         n/a   hold margin 0.06: stalled
`xcorr_top_closure`_   top        global     n/a                n/a        n/a       n/a       n/a   density 0.40: GRT-0183
`xcorr_top_closure`_   top        repair     fail               n/a        n/a       0         n/a   cc694c7: probec_p_8, names
`xcorr_top_closure`_   top        routed     +0.236             0          +0.061    0         0     329,032 um2 of cells
`xcorr_top_closure`_   top        repair     +0.147             0          +0.060    0         n/a   rounds until clean, trial
`xcorr_top_closure`_   top        routed     +0.296             0          +0.058    0         0     329,894 um2 of cells
`eco_dir_mask`_        top        ECO        +0.283             0          +0.061    0         0     331,800 um2 of cells
`eco_dir_mask`_        top        ECO        +0.289             0          +0.054    0         0     331,550 um2 of cells
`xcorr_top_clock`_     top        clock      n/a                n/a        n/a       n/a       n/a   spread 0.577 ns, 481 cells
`xcorr_top_clock`_     top        global     n/a                n/a        n/a       718       n/a   chain 4 by leaf, 192 mm
`xcorr_top_clock`_     top        global     n/a                n/a        n/a       0         n/a   runs of 32, 2,509 mm
`xcorr_top_clock`_     top        repair     +0.25              0          +0.06     0         n/a   spread 1.016 ns, 299 hold
`xcorr_top_repair`_    top        routed     +0.307             0          +0.059    n/a       n/a   a42b81b, flat per corner
`xcorr_top_repair`_    top        routed     +0.107             0          +0.060    0         0     315,355 um2 of cells
`xcorr_top_repair`_    top        routed     +0.560             0          +0.062    0         0     314,024 um2, b050a52
`xcorr_top_repair`_    top        routed     +0.065             0          +0.063    0         0     314,241 um2, 90e40d6
`xcorr_top_repair`_    top        repair     -1.59              n/a        n/a       0         n/a   e8d8cb3, stopped
`xcorr_top_repair`_    top        routed     +0.235             0          +0.060    0         0     313,740 um2, 717e21d
`xcorr_top_repair`_    top        repair     +0.35              0          +0.06     0         n/a   f55ca40 round, trial
`xcorr_top_repair`_    top        repair     +0.34              n/a        +0.05     0         n/a   f55ca40, stopped
`xcorr_top_repair`_    top        routed     +0.356             0          +0.061    0         0     313,817 um2, 28afc50
`xcorr_top_repair`_    top        routed     +0.356             0          +0.061    0         0     313,817 um2, main
=====================  =========  =========  =================  =========  ========  ========  ====  ====================

.. _lags_trial: lags_trial.rst
.. _xcorr_corr_place: xcorr_corr_place.rst
.. _xcorr_top_place: xcorr_top_place.rst
.. _xcorr_corr_route: xcorr_corr_route.rst
.. _xcorr_top_route: xcorr_top_route.rst
.. _xcorr_top_closure: xcorr_top_closure.rst
.. _eco_dir_mask: eco_dir_mask.rst
.. _xcorr_top_clock: xcorr_top_clock.rst
.. _xcorr_top_repair: xcorr_top_repair.rst

The last two closure rows are the repair rounds until clean: their trial on
the 2694928 database before its round (figures of the extraction with which
the fourth round began) and the ``make signoff`` run at d9c6e1d in a clean
checkout, whose top passed every check of the sign-off command but the two
pending rows that no longer failed. The closure rows before the 2694928
routed one are on the first tree of the
closure (before the branch nets were split), signed off with a copy of the
configuration for slack, clocks and electrical only; their repair rounds
are the two versions of the round in the closure record. The repair crash
is recorded in `repair_design_crash`_ and the bench's latency lines in
`bench_latency`_.

.. _repair_design_crash: repair_design_crash.rst
.. _bench_latency: bench_latency.rst

The last four rows of the top are the repair round of f55ca40 run
by hand on the routed 717e21d database until a round found nothing
(figures that round read), the clean run of f55ca40 stopped in its sixth
round (figures of its fifth round's extraction), the same checkout run
again at 28afc50, and the clean run of 4b4eec4 that is the layout of
main.

The outline of the top is described in `xcorr_top_outline`_.

.. _xcorr_top_outline: xcorr_top_outline.rst

The ECO rows are release 1.1's DIR_MASK change on that layout: the first
(f4848cf) signed off with four misses (clock slew, one strobe's slew,
frozen placement, nets rerouted), the second (8f80d99, the script drawn so
that the repair rounds find nothing to do) with SIGNOFF PASS. ``make signoff`` at 31f677a and again at 7806637 (a new machine, records
changed only) gave the last closure row's figures; the release runs of
both levels at 7806637 are in `release`_.

.. _release: release.rst

The top's placed hold with ideal clocks (-0.61 ns) comes from the routed
partition's view, whose arcs include its own clock tree; the clock tree and
its repair mend it. Pictures of the placed levels, with registers coloured
by unit, grey logic, tap and fill cells, dark macros and red pins:

.. image:: xcorr_corr_place.png
.. image:: xcorr_top_place.png

Labelled pictures of the routed levels (``make pictures``), from the
release 1.0 databases that ``make final-top`` rebuilt from an empty build
on 2026-12-23 (two builds with equal final netlist and DEF, whose sign-off
figures equal those recorded at 7806637): the partitions, banks and table by name, the
registers of the engine, tracker and register block with an outline of
each group, the pair units of the partition, and on the third picture the
cells of the DIR_MASK ECO that release 1.0 did not have
(``make pictures-eco``). Only registers keep their unit's name after
synthesis, so the grey logic between the outlines is not assigned to a
unit. The top's picture (``xcorr_top_final.png``) has since been drawn
again from each later layout's final database, and now shows the layout
of main (4b4eec4, runs/xcorr_top_repair.rst). The fourth picture is the routed top of release 1.2's flow at
b645982, not signed off, with the 513 cells of its clock tree marked
(``make picture-clock``; the repair rounds' clock buffers are not
marked).

.. image:: xcorr_corr_final.png
.. image:: xcorr_top_final.png
.. image:: xcorr_top_eco.png
.. image:: xcorr_top_clock.png
