Snina-XCORR interface
=====================

This is what is seen at the ports and registers of ``xcorr_top``. Behaviour
behind them is given in the Snina-XCORR specification, whose section names are
used below.

Ports
-----

All inputs are sampled and all outputs driven at the rising edge of the clock in
the table. Budgets are those of the specification's limits for the ``func``
mode. In ``shift`` mode every port has 20 ns in and out of a 40 ns period.

==============  ====  =====  ======  ========  =====================================================
Port            Dir   Width  Edge    Clock     Meaning
==============  ====  =====  ======  ========  =====================================================
``clk_core``    in    1      west              core clock, 75 MHz
``rst_core_n``  in    1      west    async     core reset, active low
``smp_data``    in    32     west    clk_core  one sample per channel, channel c in bits 4c+3:4c,
                                               two's complement; input delay 5.3 ns
``smp_win``     in    1      west    clk_core  marks the first sample of a window; input delay 5.3 ns
``clk_reg``     in    1      south             register port clock, 25 MHz
``rst_reg_n``   in    1      south   async     register port reset, active low
``reg_req``     in    1      south   clk_reg   request; input delay 20 ns
``reg_we``      in    1      south   clk_reg   1 for a write
``reg_addr``    in    16     south   clk_reg   word address
``reg_wdata``   in    32     south   clk_reg   write data
``reg_ack``     out   1      south   clk_reg   acknowledge; output delay 20 ns
``reg_rdata``   out   32     south   clk_reg   read data while ``reg_ack`` is high, else zero
``trg_valid``   out   1      notch   clk_core  one cycle per decision; output delay 6.0 ns
``trg_fire``    out   1      notch   clk_core  the decision fired
``trg_window``  out   16     notch   clk_core  window number
``trg_dir``     out   6      notch   clk_core  ``{set[1:0], direction[3:0]}``
``trg_excess``  out   18     notch   clk_core  sum minus threshold, signed, saturated
``scan_en``     in    1      south             scan shift enable, 0 in ``func``
``test_mode``   in    1      south             test mode, 0 in ``func``
``scan_in``     in    6      south   shift     scan chain inputs
``scan_out``    out   6      south   shift     scan chain outputs
==============  ====  =====  ======  ========  =====================================================

All ``trg_`` outputs are zero in a cycle without ``trg_valid``.

Register port transfer
----------------------

1. The controller sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req`` at the same edge.
2. The port raises ``reg_ack`` when the access is complete, with ``reg_rdata``
   for a read (zero for a write).
3. The controller drops ``reg_req``. The port drops ``reg_ack`` and
   ``reg_rdata`` at the next edge.
4. The controller may raise the next request in any later cycle. The port
   starts it after the previous access has fully closed inside the block.

A write takes effect before ``reg_ack`` rises and is never repeated after it.
Accesses are carried out in the order requested. The time to the acknowledge
depends on the crossing and, for snapshot reads and held table writes, on the
engine, so no bound is given beyond those of the Register map.

Address map
-----------

Addresses are word addresses.

=================  ===========================================================
Range              Contents
=================  ===========================================================
0x0000 to 0x00FF   control and status registers
0x4000 to 0x40FF   lag-path table, read and write
0x8000 to 0x86FF   bank snapshot, bank ``b`` at 0x8000 + 256 b, read only
other              reads return zero, writes are acknowledged and ignored
=================  ===========================================================

Register map
------------

Unlisted addresses in 0x0000 to 0x00FF read zero and ignore writes. Unused bits
read zero.

=======  ==============  ======  ===========  ============================================================
Address  Name            Access  Reset        Fields
=======  ==============  ======  ===========  ============================================================
0x00     CTRL            RW      0            [0] RUN, [1] FREEZE, [2] AUTO_FREEZE
0x01     SET             RW      0            [1:0] table set for the next windows
0x02     DELAY           RW      0            [4c+3:4c] delay of channel c, 0 to 15 samples
0x03     PAIR_MASK       RW      0x0FFFFFFF   [27:0] bit 7p + k keeps local pair k of partition p
0x04     THRESHOLD_K     RW      0x40         [7:0] K, unsigned, 4 fraction bits
0x05     AVG_SHIFT       RW      4            [3:0] averaging shift of the statistics
0x06     WARMUP          RW      16           [15:0] warm-up windows after a restart
0x07     DIR_MASK        RW      0            [15:0] bit d keeps direction d of the set in use from firing
                                              (from release 1.1)
0x08     STATUS          RO/W1C  0            [0] FROZEN, [1] SWITCH_PENDING, [2] TABLE_REFUSED (write 1
                                              to clear), [3] ENGINE_ACTIVE, [4] FRAMING, 1 while a window
                                              is in progress
0x09     WINDOW_COUNT    RO      0            [15:0] windows started since reset
0x0A     LAST_WRITTEN    RO      0            [15:0] number of the newest window in the banks, [16] valid
0x0B     FRAMING_ERRORS  RO/WC   0            [15:0] framing errors, saturating; any write clears
0x0C     WARMUP_LEFT     RO      0            [15:0] written windows left before decisions can fire
0x0F     PARAMS          RO      LAGS, WORDS  [7:0] LAGS, [15:8] WORDS
=======  ==============  ======  ===========  ============================================================

Global pairs
~~~~~~~~~~~~

Bit ``7p + k`` of PAIR_MASK is local pair ``k`` of partition ``p``. Its channels
``(a, b)`` are lanes ``k`` and ``k + 1`` of the partition, and its lag ``l`` is
the sum of ``y_a[n] y_b[n - l]``.

====  =======  =======  =======  =======  =======  =======  =======
p     k = 0    k = 1    k = 2    k = 3    k = 4    k = 5    k = 6
====  =======  =======  =======  =======  =======  =======  =======
0     (0, 1)   (1, 7)   (7, 2)   (2, 6)   (6, 3)   (3, 5)   (5, 4)
1     (1, 2)   (2, 0)   (0, 3)   (3, 7)   (7, 4)   (4, 6)   (6, 5)
2     (2, 3)   (3, 1)   (1, 4)   (4, 0)   (0, 5)   (5, 7)   (7, 6)
3     (3, 4)   (4, 2)   (2, 5)   (5, 1)   (1, 6)   (6, 0)   (0, 7)
====  =======  =======  =======  =======  =======  =======  =======

Lag-path table
~~~~~~~~~~~~~~

Entry ``0x4000 + {set, direction, phase}``. Bits ``4b + 3 : 4b`` hold the lag
index (0 to LAGS - 1) that bank ``b`` reads in that phase. An index of LAGS or
more adds zero. Bits 31:28 are stored and read back but not used. Bank ``b``
read in phase ``f`` holds local pair ``(b - f) mod 7`` of partition ``f``.

Bank snapshot
~~~~~~~~~~~~~

Word ``0x8000 + 256 b + {slot[2:0], pair_slot[1:0], word[2:0]}`` holds window
slot ``slot``, local pair ``(b - pair_slot) mod 7`` of partition ``pair_slot``,
with lag index ``2 word`` in bits 15:0 and ``2 word + 1`` in bits 31:16. Words
``WORDS`` to 7 of each pair slot are never written and read undefined data.
Window ``W`` is stored in slot ``W mod 8``. While FROZEN is 1 the slots hold
exactly the windows LAST_WRITTEN - 7 to LAST_WRITTEN.

Requests that meet
------------------

=====================================================  =========================================================
Requests                                               Outcome
=====================================================  =========================================================
crossbar write and snapshot read on one bank's port 0  the write goes first; the read takes the first cycle
                                                       without a write to that bank (at most 4 * WORDS cycles)
engine read (port 1) and crossbar write (port 0)       never on one address: the engine reads slot W mod 8 while
                                                       slot (W + 1) mod 8 is written
table write and engine read, around a set switch       by the table rules of the specification (Engine activity
                                                       and the table): written, held or refused; never on the
                                                       set that the engine reads
table read and engine read                             both carried out
write of DELAY, SET or PAIR_MASK while windows run     taken by the next window to start, together, with a
                                                       restart of statistics and warm-up if the write changed
                                                       the value
write of K, AVG_SHIFT, WARMUP while windows run        K and AVG_SHIFT act on the next decision processed;
                                                       WARMUP at the next restart
DIR_MASK write meeting a decision of that direction    the decision reads DIR_MASK at tracker stage 4
(from release 1.1)                                     (``A0 + 14 + 4d``): a write loaded at that edge or later
                                                       acts from the direction's next decision, one loaded
                                                       earlier acts on this one; statistics, warm-up and the
                                                       record are the same either way, only ``trg_fire`` differs
DIR_MASK write while frozen (from release 1.1)         carried out at once like any control register write;
                                                       FREEZE and FROZEN do not change; the mask acts on every
                                                       decision whose stage 4 loads after the write, those
                                                       after the release included
RUN cleared in a window                                the window completes and is processed, then framing stops
FRAMING_ERRORS write meeting a framing error           an error is counted at the edge after the one that
                                                       captures its sample, so a write loaded at ``C4``
                                                       (specification, Register port) keeps the errors of
                                                       samples captured at ``C4 - 1`` and later
FREEZE set, by write or by a firing decision           windows started afterwards are written only until eight
                                                       have been written since the last release or core reset
                                                       (specification, Freeze), and those written give decisions
                                                       and records as usual; FROZEN rises after the last bank
                                                       write of the windows written
FREEZE cleared (release)                               FROZEN falls at once; the next window to start is written
snapshot read while not frozen                         carried out; the word may belong to any window that the
                                                       slot held at the time
request while ``rst_reg_n`` is low                     ignored, no acknowledge
request while ``rst_core_n`` is low                    held until the core leaves reset, then carried out
``rst_reg_n`` during an access                         the core abandons it or completes it; the next request
                                                       waits until the core's acknowledge has fallen
``rst_core_n`` before ``reg_ack`` rises                the access is carried out after the reset, from the start,
                                                       and acknowledged then
``rst_core_n`` after ``reg_ack`` has risen             nothing is repeated
=====================================================  =========================================================
