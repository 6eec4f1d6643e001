Snina-XCORR correlation trigger: specification
==============================================

The correlation trigger takes eight antenna channels of 4-bit two's complement
samples at 75 MHz, correlates all 28 channel pairs over windows of 64 samples,
adds the correlations along 16 sky directions and compares each direction sum
with a running noise estimate of that direction. Every decision leaves the block
as a trigger record for the waveform ring buffer.

The block is the top level ``xcorr_top``. It contains four instances
(``u_corr0`` to ``u_corr3``) of one hardened correlator partition
``xcorr_corr``, seven correlation banks and a lag-path table, each a
``sky130_sram_1kbyte_1rw1r_32x256_8`` behind the wrapper ``xcorr_sram``, and
the top's own logic: input stage, write crossbar, bank read pipelines,
direction engine, noise tracker and register port. The ports and registers are
listed in the interface description (Snina-XCORR interface). The requirements
are those of the Snina-XCORR hand-off, and the plan that this document refines
is the Snina-XCORR architecture.

Sizes
-----

The correlator size is set by ``LAGS`` in the package ``xcorr_pkg``. It is odd,
from 9 to 13, and is 13, chosen from the partition's trial synthesis (see
`Size of the partition`_). The other sizes follow from it.

======================  ====================  =========  =========  =========
Quantity                Definition            LAGS = 9   LAGS = 11  LAGS = 13
======================  ====================  =========  =========  =========
``HALF``                (LAGS - 1) / 2        4          5          6
``WORDS``               (LAGS + 1) / 2        5          6          7
Unload words ``U``      7 * WORDS             35         42         49
Bank words in use       8 * 4 * WORDS         160        192        224
Record of direction 15  25 + HALF + U + 60    124        132        140
======================  ====================  =========  =========  =========

Lag index ``i`` (0 to LAGS - 1) stands for lag ``l = i - HALF``. Lag values are
16-bit signed and lie between -3584 and 4096 (64 products of -8 to 7 by -8 to
7). A direction sum is 28 lag values, between -100,352 and 114,688, and is held
in 18 bits signed.

Data flow
---------

Samples enter the input register at the west edge every cycle. A per-channel
delay line of 0 to 15 samples removes cable lengths. Windows of exactly 64
samples are framed by an internal count. The delayed samples are distributed to
the four partitions, each with the eight channels in its own lane order. Each
partition accumulates the products of its 7 pairs at every lag over a window
and then unloads 7 * WORDS words, one per cycle. The write crossbar steers the
four unload streams into the seven banks, which keep the last eight windows. The
direction engine reads all seven banks every cycle through the lag-path table
and completes one direction sum every four cycles. The noise tracker compares
the sum with the statistics of its direction and issues a trigger record.

Pair assignment
~~~~~~~~~~~~~~~

Lane ``j`` of partition ``p`` carries channel ``path_p[j]``. Local pair ``k``
(0 to 6) of a partition is lanes ``k`` and ``k + 1``. The global pair number is
``7p + k``, which is also its bit in the pair mask.

=========  =========================
Partition  Channel order (lanes 0..7)
=========  =========================
0          0 1 7 2 6 3 5 4
1          1 2 0 3 7 4 6 5
2          2 3 1 4 0 5 7 6
3          3 4 2 5 1 6 0 7
=========  =========================

For local pair ``k`` of partition ``p`` let ``a = path_p[k]`` and
``b = path_p[k + 1]``. Its lag value at lag ``l`` for the window of samples
``n0`` to ``n0 + 63`` is

.. math::

   C_{p,k}(l) = \sum_{n = n_0}^{n_0 + 63} y_a[n] \, y_b[n - l]

where ``y_c`` is the delayed sample stream of channel ``c``. For a negative lag
the sum reaches up to HALF samples past the window's last one (the lag
look-ahead). Those samples are the first samples of the following stream and
carry the delays in force after the window, which are the next window's delays
when a new window starts right after.

Pipeline
~~~~~~~~

Cycles are counted in rising ``clk_core`` edges. ``E0`` is the edge at which the
input register captures the last sample of a window from ``smp_data``; ``En`` is
the n-th edge after it. The table gives, for the last sample of a window, the
edge at which each register is loaded. It fixes the number of registers in every
stage from the input port to the record.

===========================  ============================  ============
Register                     Edge (last sample, general)   LAGS = 13
===========================  ============================  ============
input register               E0                            E0
delay output register        E1                            E1
distribution register        E2                            E2
partition edge register      E3                            E3
look-ahead complete          E3 + HALF                     E9
product register             E4 + HALF                     E10
accumulator                  E5 + HALF                     E11
unload register              E6 + HALF                     E12
partition output, word u     E7 + HALF + u                 E13 to E61
crossbar centre register     E8 + HALF + u                 E14 to E62
crossbar bank-side register  E9 + HALF + u                 E15 to E63
bank write (SRAM edge)       E10 + HALF + u                E16 to E64
table address register       A0 - 3 + 4d + f               E62 + 4d + f
table read (SRAM edge)       A0 - 2 + 4d + f
table capture register       A0 - 1 + 4d + f
engine address register      A0 + 4d + f                   A0 = E65
bank address pipe register   A0 + 1 + 4d + f
bank read (SRAM edge)        A0 + 2 + 4d + f
bank capture register        A0 + 3 + 4d + f
adder register               A0 + 4 + 4d + f
partial sums                 A0 + 5 + 4d + f
phase total                  A0 + 6 + 4d + f
direction sum (phase 3)      A0 + 10 + 4d
tracker stages 1 to 4        A0 + 11 + 4d to A0 + 14 + 4d
record output register       A0 + 15 + 4d                  E80 + 4d
===========================  ============================  ============

Here ``u`` is the unload word (0 to U - 1), ``d`` the direction (0 to 15),
``f`` the phase (0 to 3), and ``A0 = E10 + HALF + U`` is the engine's first
address of the window, one cycle after its last bank write. The record of
direction ``d`` leaves at ``E(25 + HALF + U + 4d)``, so the last one of a window
leaves 140 cycles after its last sample at 13 lags, against the bound of 160.

The bank read pipeline has exactly four registers for every bank, counted from
the engine address register to the adder register: address pipe register,
SRAM, capture register and adder register. The address pipe register stands
beside the bank, split in two groups at its east corners, and the capture
register stands beside its ``dout1`` edge.

Input stage and framing
-----------------------

``smp_data`` and ``smp_win`` are registered every cycle. The framing logic gives
each captured sample an index in its window. When no window is in progress, a
sample with ``smp_win`` high while RUN, as loaded before the edge that captures
the sample, is 1 starts a window and gets index 0. The index then counts to 63.
After index 63 the next sample starts a new window if RUN, taken in the same
way, is 1, whether ``smp_win`` is high or not. If RUN is 0, framing stops and
the next strobe with RUN at 1 starts again.

A framing error is a strobe on a sample with an index other than 0, or a missing
strobe on a sample that starts a window by the count. Each one adds 1 to
FRAMING_ERRORS, which saturates at 65,535. The strobe is otherwise ignored, so
every window is exactly 64 samples and the engine's schedule never slips. A
strobe while no window is in progress and RUN is 0 is ignored and is no error.
An error is counted at the edge after the one that captures its sample, so a
write to FRAMING_ERRORS loaded at ``C4`` (see Register port) keeps the errors
of samples captured at ``C4 - 1`` and later.

The delay line of channel ``c`` has 16 taps. Tap 0 is the input register and tap
``t`` holds the sample captured ``t`` cycles earlier, so the delayed stream is
``y_c[n] = x_c[n - delay_c]``. The active delays are loaded from DELAY at the
edge that captures a window's first sample and hold until the next window
starts. Reset sets the delays in force to 0 until the first window starts. The
delay line shifts every cycle, in a window or not.

Windows and their tags
~~~~~~~~~~~~~~~~~~~~~~

Windows are numbered from 0 after reset, in 16 bits. Window ``W`` uses bank slot
``W mod 8``. At the edge that captures its first sample a window takes a tag:

* its write enable, which is 0 only if FREEZE before that edge is 1 and eight
  windows have been written since the last release or core reset (see Freeze),
* the table set (SET) and the pair mask (PAIR_MASK) for its engine pass,
* a restart flag, set if a write since the previous window start gave DELAY,
  SET or PAIR_MASK a new value, even if a later write restored it.

The delays, the set and the mask of a window therefore always belong together.
K, AVG_SHIFT and WARMUP are read by the tracker as they stand.

Correlator partition
--------------------

Each partition registers its inputs at its edge. A shift register per lane keeps
the last 2 * HALF + 1 samples. When a window's sample ``n`` stands at tap HALF,
every product ``h_k[HALF] * h_{k+1}[i]`` of local pair ``k`` and lag index ``i``
is formed (tap ``i`` of lane ``k + 1`` holds ``y_b[n - l]``). The first product
of a window loads its 16-bit accumulator and the other 63 add to it. When the
last product has been added, the accumulators are copied to the unload register
while the accumulators already take the next window's first product, so windows
can follow each other without a gap.

The unload sends word ``u = WORDS * k + w`` at ``E(7 + HALF + u)``, with lag
index ``2w`` of pair ``k`` in bits 15:0 and lag index ``2w + 1`` in bits 31:16.
The upper half of the last word of each pair is zero. ``acc_valid`` is high for
exactly the U cycles of the unload, and ``acc_data`` is zero when it is low.

Write crossbar and banks
------------------------

Unload word ``u = WORDS * k + w`` of partition ``p`` is written to bank
``(k + p) mod 7``, so the four writes of a cycle go to four different banks.
The crossbar registers the four streams at the centre and again beside each
bank's port-0 edge, and the bank writes at the next edge. Bank ``b`` therefore
holds, in pair slot ``q``, local pair ``(b - q) mod 7`` of partition ``q``.
The bank address is

    ``{slot[2:0], pair_slot[1:0], word[2:0]}``

where ``slot`` is the window number modulo 8. Words ``WORDS`` to 7 of each pair
slot are never written. The write enable of a window gates all of its writes.

Each slot has a written flag. It is set at the window's last bank write if the
window's writes were enabled, and cleared at the last address of the engine
pass over that slot. Reset clears every flag. LAST_WRITTEN takes the window
number at the same edge that sets the flag.

Port 0 of a bank serves the crossbar writes and the register port's snapshot
reads. A snapshot read of bank ``b`` is issued in the first cycle in which the
crossbar has no write for bank ``b`` in its bank-side register. A bank is written
in four runs of WORDS cycles per window, so a snapshot read waits at most
4 * WORDS cycles. Port 1 serves the engine only.

Direction engine
----------------

The lag-path table holds four sets of 16 directions with four phases each. Its
address is ``{set[1:0], direction[3:0], phase[1:0]}``. Bits ``4b + 3 : 4b`` of an
entry are the lag index read from bank ``b`` (0 to 6), and bits 31:28 are not
used. In phase ``f`` every bank reads pair slot ``f``, so phase ``f`` covers the
seven pairs of partition ``f`` and a direction covers all 28 pairs.

The engine runs one pass of 64 cycles over slot ``W mod 8`` for every window
``W``, whether the slot was written or not, starting at ``A0`` as given in the
pipeline table. Passes of back-to-back windows follow each other without a gap.
In cycle ``A0 + 4d + f`` the engine address register holds, for every bank, the
slot, the phase, ``word = i >> 1`` and ``half = i & 1`` from the table entry of
direction ``d`` and phase ``f`` of the window's set. The bank reads its word and
returns the 16-bit half that ``half`` selects, beside the macro.

Bank ``b`` in phase ``f`` contributes the lag value of local pair
``(b - f) mod 7`` of partition ``f`` at lag index ``i_b``, or zero when
``i_b >= LAGS`` or when pair mask bit ``7f + (b - f) mod 7`` is 0. The adder
register takes the seven contributions, the next register their partial sums,
the next the sum of all seven, and the phase accumulator adds the four phases,
so the direction sum of direction ``d`` stands at ``A0 + 10 + 4d``:

.. math::

   S(W, d) = \sum_{f=0}^{3} \sum_{b=0}^{6} v_{b,f}

Port 1 is enabled only during passes. The engine reads slot ``W mod 8`` while
the crossbar writes slot ``(W + 1) mod 8``, so port 1 never reads the address
that port 0 writes in the same cycle.

A pass issues decisions, and updates statistics, only if the written flag of its
slot is set at ``A0``. A window therefore gives all 16 decisions or none.

Engine activity and the table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A window is in flight from the edge that captures its first sample until the
last table read of its pass. The engine is active while any window is in flight.
The set in use is the set of the latest pass that has begun its table reads. A
set is pending if it is the SET register's value or the tag of a window in
flight whose pass has not begun, and differs from the set in use. SWITCH_PENDING
shows that a pending set exists. While the engine is idle, the set in use
follows SET at once, so a set change never stays pending without a window.

A register write to table set ``X`` is handled as follows. The write is judged
on the state before ``C4`` (see Register port), and a held write again at every
edge until it is released.

=====================================  ==========================================
Condition                              Outcome
=====================================  ==========================================
engine idle                            written at once
X is the set in use, a set is pending  held, with its acknowledge, until X is no
                                       longer in use or the engine is idle, then
                                       judged again by this table
X is the set in use, nothing pending   refused
X is a pending set                     refused
any other set                          written at once
=====================================  ==========================================

A refused write changes nothing, sets TABLE_REFUSED and is acknowledged as
usual. Table reads through the register port are always carried out, on port 0.

Noise tracker
-------------

The tracker keeps, for each direction ``d``, a mean ``m`` (26 bits signed) and a
mean absolute deviation ``a`` (26 bits unsigned), both with 8 fraction bits. K
is an unsigned 8-bit value with 4 fraction bits, and ``s`` is AVG_SHIFT. For the
sum ``S`` of a decision, with all divisions rounding toward minus infinity:

.. math::

   \begin{aligned}
   x &= 256 S, \qquad \delta = x - m, \qquad e = |\delta| \\
   t &= m + \lfloor K a / 16 \rfloor \\
   \mathrm{fire} &= \mathrm{enabled} \wedge \neg\,\mathrm{masked}_d \wedge (x > t) \\
   \mathrm{excess} &= \mathrm{sat}_{18}\left(\lfloor (x - t) / 256 \rfloor\right) \\
   m' &= m + \lfloor \delta / 2^s \rfloor \\
   a' &= a + \lfloor (e - a) / 2^s \rfloor
   \end{aligned}

``sat18`` limits to -131,072 and 131,071. The decision is compared with the
statistics before the update. K is read at ``A0 + 12 + 4d`` and AVG_SHIFT at
``A0 + 13 + 4d``, so a write takes effect from the first decision whose stage
reads it.

From release 1.1, ``masked_d`` is bit ``d`` of DIR_MASK, read at
``A0 + 14 + 4d`` by tracker stage 4, the decision register. The mask acts on
the direction of the set in use, whatever that set is. A masked decision is
processed as any other: its statistics update by the same rule, it counts as
warm-up like the rest of its pass, and its record leaves with its window,
direction and excess, with ``trg_fire`` 0. A masked decision never sets FREEZE
(see Freeze). A DIR_MASK write loaded at the edge ``A0 + 14 + 4d`` or later
does not act on direction ``d`` of that window; one loaded at
``A0 + 13 + 4d`` or earlier does.

Statistics and warm-up restart when a window with the restart flag reaches the
engine, and after reset. The restart stays pending through passes over slots
that were not written, and is applied by the first pass over a written slot: in
that pass every direction starts from ``m = a = 0``, and the warm-up count is
loaded from WARMUP as it stands at ``A0``. Each pass over a written slot then
takes ``enabled`` as warm-up count = 0 for all its decisions, after which a
non-zero count falls by one. WARMUP_LEFT shows the count after that decrement
from the pass's ``A0``. Passes over slots that were not written neither update
statistics nor count as warm-up, so a freeze cannot use up the warm-up.

Trigger record
--------------

Each decision leaves as one record on the ``trg_`` port at
``A0 + 15 + 4d``: ``trg_valid`` for one cycle, ``trg_fire``, ``trg_window`` (the
window number), ``trg_dir`` (``{set, direction}``) and ``trg_excess``. All
``trg_`` outputs are zero in cycles without a record. Records of one window come
every four cycles in direction order.

Freeze
------

FREEZE can be set by a register write, or by the first firing decision while
AUTO_FREEZE, as loaded before the record edge, is 1, at the edge of that
decision's record. A decision of a direction masked by DIR_MASK does not fire,
so it never sets FREEZE (from release 1.1). It is cleared only by a register
write of 0 (release). A firing decision at the edge of a release keeps FREEZE
set.

A window is written unless its first sample is captured while FREEZE is 1 and
eight windows have been written since the last release or core reset. A window
with writes enabled counts as written from the edge that captures its first
sample, and a window already started is written in full. The first freeze
after eight or more written windows therefore acts on the next window to
start. A FREEZE set earlier stops the bank writes only once eight consecutive
windows have been written, so a window whose decision set it, if it started
after the last release or core reset, is among the eight. Windows written
after FREEZE is set get their engine passes as usual and can issue decisions
and records.

FROZEN is set when FREEZE is 1, eight windows have been written since the last
release or core reset, and no window with writes enabled is still short of its
last bank write. LAST_WRITTEN then holds the number of the newest stored
window, and snapshot reads return exactly the windows LAST_WRITTEN - 7 to
LAST_WRITTEN. FROZEN falls at release.

While frozen, passes over slots that were not written issue no decisions. They
resume with the first window written after the release.

Register port
-------------

The register port is a four-phase request and acknowledge interface in the
``clk_reg`` domain. The controller drives ``reg_addr``, ``reg_we`` and
``reg_wdata``, raises ``reg_req`` and holds all four until ``reg_ack`` rises.
``reg_rdata`` is valid while ``reg_ack`` is high and zero otherwise. The
controller then drops ``reg_req`` and the port drops ``reg_ack`` one cycle
later.

The front end in the ``clk_reg`` domain loads the address, write enable and
write data when it raises a request to the core, and never otherwise. These
three registers are not reset, so a reset of ``clk_reg`` alone cannot change
what the core is carrying out. The front end raises a request only after the
synchronized acknowledge from the core has been low for two consecutive
``clk_reg`` cycles, and it drops the request when it sees the acknowledge.

The front end raises the request at the first ``clk_reg`` edge at which
``reg_req`` is high, no acknowledge is pending and the synchronized acknowledge
has been low for two cycles. The core synchronizes the request in two stages.
Counting ``C1`` as the first ``clk_core`` edge at which the first stage
captures a raised request, the second stage holds it from ``C2``, the core
loads address, write enable and write data at ``C3``, and every write in
0x0000 to 0x00FF, STATUS and FRAMING_ERRORS included, is loaded at ``C4``.

The core synchronizes the request, loads address, write enable and write data
into its own registers, carries out the access and raises its acknowledge with
the read data held in a register that ``rst_core_n`` does not clear. It drops the
acknowledge when the synchronized request falls. If the synchronized request
falls before the access is acknowledged, the core abandons it without an
acknowledge. A write that has already taken effect stays in effect.

The front end keeps its own copy of the core reset in ``clk_reg``. The copy is
asserted as soon as ``rst_core_n`` falls and released at the second ``clk_reg``
edge after ``rst_core_n`` rises. While it is asserted, the acknowledge
synchronizer is held cleared, so the front end takes no acknowledge and keeps
its request to the core up. The core's request synchronizer is not reset, so
after its reset the core carries the access out again from the start, and the
front end acknowledges from that run only.

Clocks, resets and modes
------------------------

=========  ============  ====================  =====================================
Clock      Port          Period                Domain
=========  ============  ====================  =====================================
clk_core   ``clk_core``  13.333 ns (75 MHz)    everything but the register front end
clk_reg    ``clk_reg``   40 ns (25 MHz)        register port front end
=========  ============  ====================  =====================================

The clocks are asynchronous. The only crossings are the request and acknowledge
synchronizers, the held address, data and read-data registers that they
qualify, and the core reset's copy in ``clk_reg`` (see Register port).

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and each is
released through a two-stage synchronizer in its own domain. ``rst_core_n``
also enters a second two-stage reset synchronizer, in ``clk_reg``, which gives
the front end its copy of the core reset. Each reset must be held low for at
least two cycles of its clock. The partitions take the core reset from the
synchronizer through one register near each partition.

=============================  ==========================================  ==========================================
Effect                         ``rst_core_n`` alone                        ``rst_reg_n`` alone
=============================  ==========================================  ==========================================
control registers, DIR_MASK    to reset values                             unchanged
framing, windows in flight     stopped and lost, count 0                   unchanged
written flags, statistics      cleared, restart pending                    unchanged
input register, delay line     not reset, they and the partitions' sample  unchanged
                               histories keep taking samples
banks and table contents       unchanged, and a bank write due at the      unchanged
                               first ``clk_core`` edge in reset is still
                               made
``trg_`` outputs               zero                                        unchanged
register access in progress    before ``reg_ack`` rises: carried out       abandoned by the core, or completed
                               after the reset, from the start, and        without effect on the port
                               acknowledged then. After ``reg_ack`` has
                               risen: nothing is repeated
``reg_ack``, ``reg_rdata``     no rise while the core is in reset,         zero
                               otherwise as in any transfer
core read-data register        unchanged                                   unchanged
=============================  ==========================================  ==========================================

No port accepts a transfer while the logic behind it is in reset: the register
port gives no acknowledge, samples are not framed and no record leaves.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns,
``scan_en`` and ``test_mode`` are 1, every clock gate is open and the internal
resets are held inactive by ``test_mode``. Every flip-flop is on a scan chain.
Scan chains stay within one clock domain and are reached through ``scan_in`` and
``scan_out`` (six chains at the top: chains 0 to 3 run through partitions 0 to
3, chain 4 holds the top's ``clk_core`` flip-flops and chain 5 its ``clk_reg``
flip-flops). Clock gates use ``xcorr_clkgate`` and synchronizers ``xcorr_sync``.

Timing is signed off at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with
5% derates (10% on the SRAMs, which have typical views only), 0.4 ns setup and
0.05 ns hold uncertainty.

Floorplan and power
-------------------

The top is an L in a 2,452 um square whose north-east quarter is left to the
waveform ring buffer, given to the tools as a rectilinear die and core. The
inner corner of the notch is the centre of the design.

==============================  ========================================================
Item                            Size and place
==============================  ========================================================
partition                       567.64 x 707.20 um (0.401 mm2), 50% of its synthesized
                                cell area of 193,314 um2
partitions 0 and 1              side by side at the north end of the west leg, N
partitions 2 and 3              side by side at the east end of the south leg, FS
channel between partitions      20 um
pin channel in each leg         40 um between the partitions' halo and the bank rows,
                                for the partitions' pins alone
banks 0 and 1                   west leg, between its partitions and the south-west
                                quarter, ``dout1`` edge facing the engine
banks 5 and 6                   south leg, between its partitions and the notch
banks 2, 3, 4 and the table     south-west quarter, two columns with the register port
                                channel between them
engine, tracker, crossbar       south-west quarter, beside the notch corner
halo around each macro          10 um, with 20 um of rows beyond it on every edge that
                                carries pins
==============================  ========================================================

A leg must hold, across its depth, a partition with its halo, a bank with its
halos and rows on both long edges, the partitions' pin channel and the core
margins: 1,225.58 um. Across its width it holds two partitions and their
channel: 1,166.16 um. The leg depth sets the box at 2,452 um (L area
4.51 mm2), grown from the plan's 2,400 um before RTL freeze.

The RTL was frozen with commit b5cbdc4, the last change to ``rtl/``, and the
outline with it. The die is the polygon with the vertices below, in um from
its south-west corner, and its area is 4,509,228 um2 (4.51 mm2). It never
grows. Later RTL changes need a reason from a report, a review or a failing
test.

=======  ==========  ==========
Vertex   x (um)      y (um)
=======  ==========  ==========
1        0           0
2        2452        0
3        2452        1226
4        1226        1226
5        1226        2452
6        0           2452
=======  ==========  ==========

Samples and ``clk_core`` enter on the west edge, and the register port, scan
and test pins on the south edge. The ``trg_`` pins leave on the inner edges of
the notch where no bank covers them. The partitions route on met1 to met4 with
met4 straps and met4 supply pins. The top routes on met1 to met5 with met4 and
met5 straps, which reach every SRAM and the partitions' met4 pins.

The static IR-drop limit of 3% per rail is shared as 2.0% for the top and 1.0%
for the partition, since the drops of the two levels add. The top's analysis
must carry the partitions' current: each partition instance is loaded with the
power of its own sign-off run on the sustained workload, and a partition
without that figure fails the analysis. Each SRAM counts 6 mW.

Clock trees
~~~~~~~~~~~

One ``clk_core`` tree starts at the west pin. The partitions' clock pins are
sinks that the top's tree reaches early by the partition's own insertion
delay, and the SRAM clock pins hang on the register tree beside each macro
rather than on a separate macro tree. ``clk_reg`` has a small tree at the
south edge. From release 1.2 the top's ``clk_core`` tree is built to the
structure below; releases 1.0 and 1.1 left it to the tree builder, which
copied gates by place and balanced gated branches coarsely (1.82 ns of
spread at ss).

The targets below were set from release 1.1's routed tree, which clocked
3,995 top registers on ``clk_core`` and 88 on ``clk_reg``. The figures of
the tree's sinks on the routed layout, at ss (``make clock-tree`` and
``make layout-figures``, with the gate loads counted in the final
netlist):

=========================================  ===================================
Figure                                     Value
=========================================  ===================================
top registers on ``clk_core``              4,000 (2,441 free, 1,559 behind
                                           clock gates), 90 on ``clk_reg``
clock gates (``xcorr_clkgate``)            40 (38 on ``clk_core``), driving 8
                                           to 74 registers each: 16 tracker
                                           statistics gates of 52, the
                                           tracker's stage-1 gate of 74, 7
                                           bank snapshot gates of 32, and 16
                                           others of 8 to 49
partition's own insertion delay            2.41 ns mean (2.31 to 2.55) with
                                           max RC, the same netlist and SPEF
                                           in all four
partition clock pins                       one a partition, on the edge that
                                           faces the top logic
SRAM clock pins                            16 (``clk0`` and ``clk1`` of 8
                                           macros)
=========================================  ===================================

The flow aims the partition pins with an insertion delay of 2.26 ns, the
mean that release 1.1's figures gave the partition with nominal RC.

Structure of the ``clk_core`` tree:

1. Root. The port drives one ``clkbuf_16`` beside the pin. Its loads are
   the first stage of the partition trunks and the roots of the register
   tree that the tree builder makes (one for the registers, one for the
   clock gates).
2. Register tree. The tree builder builds it for the free registers and
   the clock gates, from ``clkbuf_16`` and ``clkbuf_8``, with leaves of at
   most 30 registers within 150 um and no dummy loads. Registers in the
   legs (bank address pipes, input distribution) are sinks of the same
   tree. A ``clkbuf_8`` whose net spans over 200 um becomes a ``clkbuf_16``;
   after that, a ``clkbuf_16`` that drives only registers with under 60 fF
   on placement parasitics becomes a ``clkbuf_8`` (about 0.12 ns of slew
   at tt there, for half the internal power). Both come before levelling.
3. Clock gates. One gate an enable, no copies. Before the tree is built,
   each gate moves to the mean position of the registers that it clocks,
   so that its output net is short; its enable net takes the distance.
   The tree builder builds each gated net's own tree below its gate, and
   that tree's first buffer then moves beside the gate, so that the gate
   drives one short wire and a ``clkbuf_16`` carries the distance.
   Before each levelling pass, a clock net that drives only sinks and
   whose slowest load reads over 0.21 ns at ss on placement parasitics
   (0.14 ns at tt) gets a second driver of the same cell for the half of
   its loads farther from the first, placed at that half's mean position,
   and again while it stays slow (three passes at most). No load gains a
   stage. Nets that drive buffers are left to the layout's repair rounds.
   On the routed top, each repair round judges every clock net at its
   registers' clock pins against the clock slew limit at tt, less 5 ps,
   on parasitics extracted from the routed database: a clock buffer more
   than 100 um from the middle of its loads moves there where that lies
   outside the macros, and any other such net gets a second driver beside
   the first for the farther half of its loads.
4. Levelling. A unit is a gate with every register below it, or a leaf
   buffer that drives only registers and has no gate above it. The
   registers of one unit arrive within a few ps, so the spread lies
   between units, and each unit is brought into a window at ss. A late
   unit moves its clock input up to the ancestor net, with its driver
   within 400 um, that brings it nearest the target (the free registers'
   median); a round of moves that makes the latest unit later is undone,
   since a move loads the net it joins. Units more than 0.45 ns below the
   latest then get one ``clkbuf_2`` in front of them a round, and a unit
   pushed past the latest loses it again. Gated units aim 0.1 ns early,
   because their data comes mostly from free registers and an early
   capture is safe for hold there. Buffers left without a load are
   removed.
5. Partition trunks. Each partition's clock pin is reached from the root
   by ``clkbuf_16`` stages at most 800 um apart through the floorplan's
   channels: to the west leg by (600, 1100) and (600, 1700), to the south
   leg by (600, 1100), (1250, 950) and (1575, 740) um. At ss a stage of
   ``clkbuf_16`` with 400 um of wire takes about 0.4 ns, so fewer, longer
   stages reach the far pins sooner. A pin's target is the middle of the
   top registers' arrivals less the partition's own insertion delay
   (2.26 ns in the flow). When the farthest pin cannot come that early,
   the register tree's roots are delayed by ``clkbuf_16`` stages until it
   can; then each pin that is early gets ``clkbuf_2`` stages in front of
   it.
6. SRAM clock pins. Each gets a ``clkbuf_8`` leaf buffer of its own
   beside the pin, fed from the parent net of the nearest free register
   leaf, so that the macro is clocked with the registers beside it.
7. Port registers. They are sinks of the tree like any register. No delay
   cell stands on any register's clock pin. The layout's repair rounds
   report every port register more than 0.3 ns from the mean at ss, and
   sign-off checks the port skew limit.
8. ``clk_reg``. Its 90 registers at the south edge keep the tree builder's
   small tree behind their own root buffer, on scan chain 5 of their own.
9. Scan chain 4 by leaf. Once the tree is built, chain 4 is stitched
   again: its order is cut into runs of 32 registers, and inside a run the
   registers of one clock leaf follow each other, each next one the
   nearest left. A hop inside a leaf has no skew and a
   clock path common up to the leaf, so only the hops between leaves can
   need hold cells.

Targets at ss, judged after the tree is built (placement parasitics) and
on the routed top (extracted):

=========================================  ===================================
Figure                                     Target
=========================================  ===================================
top registers' ``clk_core`` arrival        spread at most 0.6 ns
partition clock pins                       middle of the top registers less
                                           2.26 ns, within 0.25 ns
flat spread, top and partition registers   at most 0.8 ns (the deciding check)
port registers                             within 0.3 ns of their mean
SRAM clock pins                            within 0.3 ns of the mean of the
                                           registers beside their macro
clock buffers, inverters and delay         at most 500
buffers of the ``clk_core`` tree
cells added for hold (repair, scan)        at most 200
delay cells on register clock pins         none
=========================================  ===================================

The insertion delay is set by the partitions: the farthest trunk (four
stages, about 2.9 ns at ss) and the partition's own insertion delay put
the top registers' mean near 5.2 ns at ss (2.9 ns and the flow's
2.26 ns), against 6.19 ns in release 1.1; on the routed layout it is
5.45 ns. The block's insertion delay at
ss, tt and ff is given in the integration notes.

Hold between a free and a gated register at ff: the spread at ff is about
half that at ss, and with 5% derates on a clock path that splits at the
root, a hop from a free register into a gated one can need up to about
0.45 ns. Such paths are left to the flow's hold repair (0.06 ns margin) and
counted against the 200 hold cells; the scan script puts no delay cells
of its own on hops, and chain 4 keeps its hops inside leaves where it can
(item 9).

Size of the partition
---------------------

The partition was synthesized at 9, 11 and 13 lags with the flow's own
settings. At 13 lags it has 16,694 logic cells (17,241 in all), at 11 lags
14,223 and at 9 lags 11,678, so ``LAGS`` is 13, which comes nearest the planned
16,000. The run record (LAGS trial synthesis) has the figures. The top's own
logic has 9,331 logic cells in the same run, against the planned 12,000.
