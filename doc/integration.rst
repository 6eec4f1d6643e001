Snina-XCORR integration notes
=============================

``xcorr_top`` is a hard block of the station chip. It is an L-shaped
sky130hd layout that routes on met1 to met5. It takes the samples of the
digital front end on its west edge, serves the station controller's
register port on its south edge and hands the trigger records to the
waveform ring buffer, which stands in the notch of the L. It contains four
instances of the correlator partition ``xcorr_corr`` and eight
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Function, ports and registers
are given in the Snina-XCORR specification and the Snina-XCORR interface.
These notes give what the station chip's top level must provide and what it
may assume.

Layout and timing figures below are those of the layout of main:
``make signoff THREADS=8`` in one go in a clean checkout of 4b4eec4 with
an empty build (6,763 s), and ``make handoff`` after it on the same
databases (269 s). That layout carries the core reset's copy in
``clk_reg`` and the eight-window rule for FREEZE, and both of its levels
were extracted at max, nominal and min RC. It is not a release. Both
levels gave SIGNOFF PASS; ``make signoff`` ended on two failed steps of
the project's own, the clock structure bounds of release 1.2 (see
Estimates and open items). ``make handoff`` built every view with every
check passing. Releases 1.0 and 1.1 are described at the end of these
notes.

Outline and notch
-----------------

The outline was fixed at RTL freeze and does not grow. It is the polygon
with the vertices (0, 0), (2452, 0), (2452, 1226), (1226, 1226),
(1226, 2452) and (0, 2452), in um from the block's south-west corner. Its
area is 4,509,228 um2 in a square of 2,452 um. The missing north-east
quarter, from (1226, 1226) to (2452, 2452), is kept for the ring buffer, so
that the trigger record has a short way from the tracker beside the inner
corner of the notch.

The block leaves the notch empty. The die and the core are given to the
floorplan as polygons, and OpenROAD then holds a placement blockage and
routing obstructions on every layer over the notch. No row, tap cell,
strap, wire or filler of the block is made there. In the GDS the boundary
layer (235/4) is to hold the L, and the only shapes that reach into the
notch are to be the outer 0.5 um of the 42 ``trg_`` pin shapes on the met3
pin layer (70/16), 6.3 um2 in all. ``scripts/handoff/gds_notch.py``
reports every shape that overlaps the notch, over every layer and the
whole hierarchy; it is run by hand with KLayout, outside ``make
handoff``, and it was not run on the GDS of the layout of main, so the
GDS of this layout is not checked for shapes in the notch. The
obstruction check of the abstract below ran in ``make handoff`` on this
layout's database and passed.

A LEF macro has a rectangular size, so the top's abstract has
``SIZE 2452 BY 2452`` with its origin at the south-west corner, and only
the obstructions tell the notch apart. They must cover the L on every layer
up to met5 and leave the notch open. Note that OpenROAD's
``write_abstract_lef`` does not do this by itself. On the final database of
the layout of main it wrote one obstruction over the whole box, notch
included, on every layer from nwell to met5 (with
``-bloat_occupied_layers``, as ``make handoff`` calls it). ``make handoff``
therefore clips the obstructions of that abstract to the L and stops on any
obstruction left in the notch (``scripts/handoff/lef_outline.py``). An abstract from any other
source must be checked the same way before the ring buffer is placed.

To keep the notch for the ring buffer, the station chip's tools need:

* the L as the block's footprint. The abstract has no ``OVERLAP`` shape,
  so a placer that reads only the size must be allowed by hand to overlap
  the ring buffer with the block's box,
* routing blockages over the L alone, because the block uses all five
  routing layers of the kit and no chip net can cross it,
* the notch treated as chip area for fill. The L carries filler cells in
  its rows but no metal fill, since the flow's fill stage passes the routed
  database on unchanged, and the block's DRC did not check density. Metal
  fill that the chip adds over the L changes the block's parasitics, and
  the block must then be extracted and timed again with it.

Pins and pin order
------------------

The block has 176 signal pins on three edges. Each pin shape is centred on
the die edge, so half of it (0.5 um) lies outside the outline. The
pin-order table among the documents, which ``make handoff`` generates,
gives the position of every pin. On the layout of main ``make handoff``
found the pin order equal to that table and the top's abstract equal to
release 1.1's, line for line, so the station chip's floorplan is
unchanged.
``flow/xcorr_top/pins.tcl`` spreads each group evenly over its span, on the
tracks of the layer that crosses the edge.

================  =============  ====  ====================  ============  ================================
Edge              Layer, shape   Pins  Span (um)             Pitch (um)    Order
================  =============  ====  ====================  ============  ================================
west, x = 0       met3,          35    y = 929.2 to 1212.1   8.16 to 8.84  south to north: ``rst_core_n``,
                  1.0 x 0.3 um                                             ``smp_data[0]`` to ``[15]``,
                                                                           ``clk_core``, ``smp_data[16]``
                                                                           to ``[31]``, ``smp_win``
south, y = 0      met2,          99    x = 531.1 to 694.8    1.38 to 1.84  west to east: ``scan_en``,
                  0.28 x 1.0 um                                            ``test_mode``, ``scan_in[0]``
                                                                           to ``[5]``, ``scan_out[0]`` to
                                                                           ``[5]``, ``rst_reg_n``,
                                                                           ``clk_reg``, ``reg_req``,
                                                                           ``reg_we``, ``reg_addr``,
                                                                           ``reg_wdata``, ``reg_ack``,
                                                                           ``reg_rdata``, each bus from
                                                                           bit 0
notch, x = 1226   met3,          42    y = 1238.6 to 1443.3  4.76 to 5.44  south to north: ``trg_valid``,
                  1.0 x 0.3 um                                             ``trg_fire``, ``trg_dir``,
                                                                           ``trg_window``, ``trg_excess``,
                                                                           each bus from bit 0
================  =============  ====  ====================  ============  ================================

The west pins face the input stage and its delay lines, in the band between
the south-west quarter's west column of SRAMs and the west leg's banks.
Their bits rise from south to north, so the four bits of each channel
(lane 4c+3:4c) stand together and the channels follow in order, as the
front end delivers them. ``clk_core`` stands in the middle of the sample
pins. The ``clk_core`` tree starts there and reaches the input registers,
which carry the 5.3 ns input budget, from their centre.

The south pins stand at the foot of the channel between the south-west
quarter's two columns of SRAMs, which leads up to the engine. A first
placement with these pins along the whole south edge overflowed its global
route on 10,975 gcell edges, because each net from a pin had to cross an
SRAM (top placement record, Register port pins over the SRAMs). The test
controls and the scan ports come first, then the register port with its
clock and reset, inputs ahead of outputs. The small ``clk_reg`` tree starts
from its pin at the south edge.

The trigger record leaves on the notch's west inner edge, from 12 um to
217 um north of the inner corner. It is the part of the notch's edges
nearest the tracker's record register, and no bank faces it across its
rows. The notch's south inner edge is left free because the capture rows of
banks 5 and 6 lie beneath it.

Power
-----

The supply nets are ``VDD`` and ``VSS``, 1.8 V nominal. The top's supply
pins are its met5 straps. The partitions and the SRAMs are supplied through
their met4 straps and rings, which the met5 straps reach by vias.

========  ========================  =========  ===================================  ==========
Layer     Use                       Width      Pitch                                Direction
========  ========================  =========  ===================================  ==========
met1      cell rails                0.48 um    one rail on each row edge, 2.72 um   east-west
met4      straps between macros     1.6 um     54.28 um per net, offset 13.57 um    north-south
met5      straps and supply pins    1.6 um     27.2 um per net, offset 13.6 um      east-west
========  ========================  =========  ===================================  ==========

``VDD`` has 89 met5 pin shapes and ``VSS`` 90, with the two nets 13.6 um
apart. They run from x = 5.52 um to 2446.28 um below the notch and to
1224.40 um in the west leg. Since met5 is the top metal of the kit and the
block covers it, the chip can reach these straps only at their ends, near
the west edge, the east edge of the south leg and the notch's west inner
edge. The partitions' met4 straps have the same width and pitch as
the top's, and the partitions are placed in N and FS only, so their
straps keep the top's direction.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add.

==============  =======  ==================  ==================  =========================
Level           Limit    VDD                 VSS                 Run
==============  =======  ==================  ==================  =========================
``xcorr_top``   2.0%     0.069% (1.24 mV)    0.042% (0.756 mV)   top sign-off, main
``xcorr_corr``  1.0%     0.016% (0.282 mV)   0.015% (0.262 mV)   partition sign-off,
                                                                 main
==============  =======  ==================  ==================  =========================

The top's analysis loads each of the four partition instances with the
21.76 mW of the partition's sign-off run on the sustained workload
(bench ``test=workload``, tt_025C_1v80) and each SRAM with 6 mW. The whole
block draws 186.96 mW in the same run. Both analyses assume ideal supplies
at the level's pin shapes, so the drop of the station chip's grid up to the
met5 straps comes on top of them.

Clocks and resets
-----------------

============  ==========  ===================  ===================  ==============================
Clock         Pin edge    Period               Source               Domain
============  ==========  ===================  ===================  ==============================
``clk_core``  west        13.333 ns (75 MHz)   ADC sample clock     everything but the register
                                                                    port front end
``clk_reg``   south       40 ns (25 MHz)       station controller   register port front end
============  ==========  ===================  ===================  ==============================

The two clocks are asynchronous, and no phase or frequency relation between
them is assumed. Only the register port crosses between them, through two
synchronizers and the fields that they qualify. Each reset enters through a
synchronizer in its own domain, and ``rst_core_n`` also enters a second one in
``clk_reg``, which gives the register front end its own copy of the core
reset. All five synchronizers are the two-stage ``xcorr_sync``.

================================  ==========  =======================================  =================
Synchronizer                      Clock       Carries                                  Reset
================================  ==========  =======================================  =================
``u_core_reset``                  clk_core    release of ``rst_core_n``                cleared by
                                                                                       ``rst_core_n``
``u_core_reg_reset``              clk_reg     release of ``rst_core_n`` to the         cleared by
                                              register front end                       ``rst_core_n``
``u_reg_reset``                   clk_reg     release of ``rst_reg_n``                 cleared by
                                                                                       ``rst_reg_n``
``u_regs.u_request_sync``         clk_core    request from the front end               none
``u_regport.u_acknowledge_sync``  clk_reg     acknowledge from the core                cleared by the
                                                                                       front end's copy
                                                                                       of the core reset
================================  ==========  =======================================  =================

Address, write enable and write data are held in ``clk_reg`` registers from
before the request rises until the acknowledge returns. The read data is
held in a ``clk_core`` register until the request falls. The constraints
give the crossings and both reset inputs one core period
(``set_max_delay 13.333 -ignore_clock_latency``) and no hold check.

Both resets are active low and may be asserted and released independently,
in any order. Only the three reset synchronizers and the acknowledge
synchronizer reset asynchronously. The logic behind them resets
synchronously, so the clock of the domain must run while its reset is low,
for at least two cycles. The top's logic takes the reset at the first
``clk_core`` edge after ``rst_core_n`` falls, and the partitions one edge
later through a register beside each partition. After ``rst_core_n`` rises,
the top's internal reset rises at the second edge and the partitions' at the
third. ``rst_reg_n`` acts on the front end in the same way, without the
partition stage.

The front end's copy of the core reset is asserted as soon as ``rst_core_n``
falls and released at the second ``clk_reg`` edge after it rises. While the
copy is asserted the front end takes no acknowledge from the core and keeps
its request up, so ``clk_reg`` must run after a core reset before a register
access can complete.

==============================  ===============================  ===============================
Seen at the ports               ``rst_core_n`` alone             ``rst_reg_n`` alone
==============================  ===============================  ===============================
``trg_`` outputs                zero from the first edge in      unchanged
                                reset, windows in flight lost
control registers               reset values, so RUN is 0 and    unchanged
                                the block must be configured
                                again
input register, delay line      not reset, they and the          unchanged
                                partitions' sample histories
                                keep taking samples
bank and table contents         kept, and a bank write due at    kept
                                the first ``clk_core`` edge in
                                reset is still made
register access in progress     before ``reg_ack`` rises:        abandoned by the core, or
                                carried out after the reset,     completed without an
                                from the start, and              acknowledge at the port
                                acknowledged then. After
                                ``reg_ack`` has risen: nothing
                                is repeated
``reg_ack``, ``reg_rdata``      no rise while the core is in     zero
                                reset, otherwise as in any
                                transfer
request while in reset          held, carried out after the      ignored, no acknowledge
                                reset
==============================  ===============================  ===============================

No port accepts a transfer while the logic behind it is in reset. The full
effect of each reset is in the specification (Clocks, resets and modes).
The bench covers each reset alone in mid-transfer and an access in the
first cycle after each reset (bench ``test=resets``), and a core reset
swept across register accesses (``test=reset_access``). Both pass in the
top's sign-off of the layout of main, on the RTL and on the synthesized and
final netlists.

Modes and scan
--------------

=========  ===========  =============  ============  ===========  ================================
Mode       ``scan_en``  ``test_mode``  ``clk_core``  ``clk_reg``  Notes
=========  ===========  =============  ============  ===========  ================================
func       0            0              13.333 ns     40 ns        functional operation
shift      1            1              40 ns         40 ns        every clock gate open, internal
                                                                  resets held inactive
=========  ===========  =============  ============  ===========  ================================

No other mode is timed. The station chip must hold ``scan_en`` and
``test_mode`` at 0 in functional operation. While ``test_mode`` is 1 the
reset pins have no effect.

Every flip-flop is on one of six chains, and no chain leaves its clock
domain. Each ``scan_out`` leaves through a buffer of the top.

=====  =======================  ==========  =========  =========================================
Chain  Ports                    Clock       Registers  Contents
=====  =======================  ==========  =========  =========================================
0-3    ``scan_in[p]``,          clk_core    3,805      the registers of partition ``u_corr<p>``
       ``scan_out[p]``                      each
4      ``scan_in[4]``,          clk_core    4,000      the top's ``clk_core`` registers
       ``scan_out[4]``
5      ``scan_in[5]``,          clk_reg     90         the top's ``clk_reg`` registers, the two
       ``scan_out[5]``                                 stages of ``u_core_reg_reset`` among
                                                       them
=====  =======================  ==========  =========  =========================================

The lengths are those that ``make scan-shift-top`` shifted through on the
layout of main (4,000 and 90). Chains 4 and 5 are stitched after global placement and
follow it, so their order is found only in the final netlist (the RTL ties
``scan_out[5:4]`` to 0), and it changes with each rebuild. No chain ends
on the first stage of a synchronizer, and no chain crosses from one clock
tree to another, so there are no lockup latches.

Port timing budgets
-------------------

The budgets are the specification's limits, with the project's budget for the
scan ports in ``func``, and the constraints in ``constraints/`` apply them.
An input delay is the time taken outside the block after the clock edge,
and an output delay the time left outside before the next edge. Inputs are
assumed to be driven by a ``sky130_fd_sc_hd__buf_2`` and outputs to drive
20 fF.

=====================================================  ========  ========================  ===============
Ports                                                  Clock     func, max / min           shift, max / min
=====================================================  ========  ========================  ===============
``smp_data``, ``smp_win``                              clk_core  input 5.3 / 0.0 ns        20.0 / 0.0 ns
``trg_*``                                              clk_core  output 6.0 / 0.0 ns       20.0 / 0.0 ns
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   clk_reg   input 20.0 / 0.0 ns       20.0 / 0.0 ns
``reg_ack``, ``reg_rdata``                             clk_reg   output 20.0 / 0.0 ns      20.0 / 0.0 ns
``scan_in[4:0]``, ``scan_out[4:0]``                    clk_core  8.0 / 0.0 ns              20.0 / 0.0 ns
``scan_in[5]``, ``scan_out[5]``                        clk_reg   20.0 / 0.0 ns             20.0 / 0.0 ns
``rst_core_n``, ``rst_reg_n``                          none      13.333 ns to the          same
                                                                 synchronizers, no hold
``scan_en``, ``test_mode``                             none      held at 0                 held at 1
=====================================================  ========  ========================  ===============

Every budget counts from the mean clock arrival at the block's port
registers, not from the clock pin. The chip's clock tree must therefore
reach the block's clock pins early by the block's insertion delay, so that
the front end, the ring buffer and the station controller see the block's
registers at their own clock edges. The hand-off SDC gives the same budgets
against the clock pins, one file for each mode and corner, with that
corner's mean arrival added to each input delay and taken from each
output delay. At ss the sample inputs then get 10.493 ns and the record
outputs 0.807 ns, which is what the front end and the ring buffer would
have with a clock that reaches them and the block's pin at the same time:
the block's records may leave up to 12.526 ns after the pin's edge.

============  ==============  ==============  ==============  ====================
Mean arrival  ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95    Port skew at ss
============  ==============  ==============  ==============  ====================
``clk_core``  5.193 ns        2.925 ns        1.952 ns        0.261 ns (limit 0.5)
``clk_reg``   1.655 ns        0.916 ns        0.615 ns        0.095 ns (limit 1.2)
============  ==============  ==============  ==============  ====================

The mean arrivals are those of the top's sign-off, and ``make handoff``
counted the same into the hand-off SDC. The ``clk_core`` port skew is
0.166 ns at tt and 0.105 ns at ff.

All ports are registered inside the block, at the top or in a partition,
so the port timing does not rest on the SRAMs' view. Inside the block each partition has separate
budgets on all its ports, 8.0 ns outside the partition in both directions
in func (60% of the period) and 20 ns in shift. Its clock tree gives a mean
arrival of 2.80 ns at ss in the partition's sign-off.

Halos and keep-outs
-------------------

=================================  ===========  ================================================
Keep-out                           Size         Where
=================================  ===========  ================================================
macro halo                         10 um        all sides of each SRAM and partition, no rows
rows beyond an SRAM's halo         20 um        each SRAM edge that carries pins
channel between partitions         20 um        between ``u_corr0`` and ``u_corr1``, and between
                                                ``u_corr2`` and ``u_corr3`` (at most 40 um)
partition pin channel              40 um        in each leg, between the partitions' halo and
                                                the bank rows
core margin                        4.72 to      inside each edge of the L, no cells (the rows
                                   6.72 um      stand on the site grid)
notch                              1,226 um     the ring buffer's area, empty in the block
                                   square
=================================  ===========  ================================================

The chip's cells, wires and straps must keep off the L, whose obstructions
cover all layers up to met5. The block has no halo toward the chip beyond
its core margin.

The macros stand as follows, lower-left corner in um and LEF orientation,
as ``flow/xcorr_top/macros.tcl`` places them from the partition's and the
SRAM's sizes (partition 567.64 x 707.20 um, SRAM 479.78 x 397.5 um).

===================  ===================  ===========
Instance             Lower-left (um)      Orientation
===================  ===================  ===========
``u_corr0``          5.52, 1738.08        N
``u_corr1``          592.94, 1738.08      N
``u_corr2``          1291.22, 5.44        FS
``u_corr3``          1878.64, 5.44        FS
``u_bank0``          15.64, 1259.36       FS
``u_bank1``          710.70, 1259.36      FS
``u_bank2``          15.64, 492.32        N
``u_bank3``          15.64, 35.36         N
``u_bank4``          710.70, 35.36        N
``u_bank5``          1416.80, 791.52      N
``u_bank6``          1936.60, 791.52      N
``u_table``          710.70, 492.32       N
===================  ===================  ===========

Estimates and open items
------------------------

The SRAMs have a typical Liberty view only, derated by 10% at all corners.
Figures that rest on it are estimates: timing through the SRAMs, among it
the bank round trips of the flat timing report (every stage of the seven
banks positive, worst +3.236 ns at ss, bank 3 from the SRAM to its capture
register), the clock arrivals at the SRAM clock pins, and power and IR
drop, which also count 6 mW for each SRAM.
Power comes from a simulation without cell delays and leaves glitches out.
The port budgets, skews and the partitions' figures do not rest on the
SRAM view.

The flat timing of the top with its four partitions, with each level's
max-RC SPEF at ss and its min-RC SPEF at ff, passed on the layout of main.
It reads +0.028 ns of hold at ff in both modes at the top
(``smp_data[28]`` into ``u_input.taps[448]``) and +0.069 ns inside the
partitions, and +0.356 ns of setup at ss at the top (``u_regs.delay[18]``
to ``u_sched.change_seen``) and +0.509 ns into a partition
(``scan_in[3]`` into ``u_corr3``).

The layout of main is signed off: both levels gave SIGNOFF PASS. Two of
the steps of ``make signoff`` failed, both on release 1.2's bounds of the
clock structure, which the project sets itself (specification, Clock
trees):

========================================  ==============================  ================  ===========================  ==============================
Figure                                    Step                            Bound             Layout of main               Pending row
========================================  ==============================  ================  ===========================  ==============================
top registers' ``clk_core`` spread at ss  ``make clock-tree``             at most 0.6 ns    0.937 ns                     ``clock_tree``
``clk_core`` tree cells                   ``make clock-tree``             at most 500       509                          ``clock_tree``
hold cells                                ``make clock-tree``             at most 200       425                          ``clock_tree``
flat spread at ss                         ``make layout-figures``         at most 0.8 ns    0.937 ns                     ``clock_figures``
========================================  ==============================  ================  ===========================  ==============================

The latest registers (``u_xbar.bank_data`` and ``u_bank1.port0_data`` on
one leaf) arrive at 5.86 ns at ss and the earliest (the engine's
``table_mask`` registers) at 4.92 ns; port skew (0.261 ns at ss) and
setup and hold pass. The worst clock slew is 143 ps at tt
(``u_tracker.g_direction[12].deviation_kept[1]``); slew (worst 0.338 ns at
ss) and capacitance (worst 18.3 fF on an SRAM data pin) are within their
limits, and power (186.96 mW) meets its goal. The command's ``lock``
check was not applicable in the clean checkout; run alone in the project
folder on the same databases, it passed at both levels. Every other step of ``make signoff`` passed:
the scan shift of both levels, flat timing and its checks on bad inputs,
the four-state check, register depth, the banks' own address pipes, the
scan hops and the floorplan check of the final database (every SRAM data
load within 100 um of its pin).

Rebuilding the views
--------------------

``make handoff`` (``mk/handoff.mk``) builds the hand-off views below. The
last column names what each view is written from, with the make target
that builds it where there is one. ``make signoff`` runs the sign-off of
both levels and the project's own checks on the same databases. The
timing views come in three corners (ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95) and the constraints in two modes (func and shift).

Each routed level, the partition included, is extracted with the PDK's
OpenRCX rules at max RC for ss, nominal RC for tt and min RC for ff. Each
corner's Liberty view is characterized from that corner's SPEF, in a
session of its own. Flat timing (``make flat-timing``) reads the netlists
and per-corner SPEFs of both levels, at ss with max RC for setup and at ff
with min RC for hold.

================================  ====================================================  =======================
View                              Contents                                              Built from
================================  ====================================================  =======================
top GDS                           ``xcorr_top`` with the partitions' and the SRAMs'     ``make final-top``
                                  GDS merged
top LEF abstract                  outline, 176 signal pins, ``VDD`` and ``VSS`` on      final top database
                                  met5, obstructions over the L
top Liberty                       one timing model per corner                           final top database and
                                                                                        its SPEF of that corner
top netlist                       final Verilog, with and without supply pins           final top database
top and partition SPEF            one per corner and level                              extraction of each
                                                                                        level's final database
top SDC                           func and shift, one per corner, budgets against the   ``constraints/`` and the
                                  clock pins                                            final top's clock
                                                                                        arrivals
partition LEF and Liberty         ``xcorr_corr`` abstract, one timing model per corner  ``make abstract-corr``
                                  from that corner's SPEF
partition budgets                 port budgets of ``xcorr_corr`` per mode               ``signoff/xcorr_corr.toml``
pin order                         each top pin with its edge, layer and position        placed pins of the
                                                                                        final top
================================  ====================================================  =======================

The committed constraints place their port delays with ``at_mean_arrival``,
which they take from the sign-off installation (``/opt/signoff/sdc.tcl``),
so only the hand-off SDC reads in other tools.

Releases 1.0 and 1.1
--------------------

Release 1.0 is the layout that ``make signoff`` built at commit 7806637,
as at 31f677a, each time in a clean checkout with an empty build, and both
levels gave SIGNOFF PASS there. Its clock tree was left to the tree
builder, and its flat timing read one extraction of each level at nominal
RC. Its hand-off SDC counts from mean ``clk_core`` arrivals of 6.028 ns at
ss, 3.371 ns at tt and 2.230 ns at ff, so views of release 1.0 or 1.1 must
not be mixed with those of a later layout.

Release 1.1 adds the direction fire mask DIR_MASK (register 0x07, read and
write, reset 0 by ``rst_core_n``). Bit ``d`` keeps direction ``d`` of the
set in use from firing, so that a direction that points at a known
interference source is still decided, updates its statistics and sends its
record, with ``trg_fire`` 0, and never sets FREEZE through AUTO_FREEZE. The
mask is read by the tracker's decision register at ``A0 + 14 + 4d``. A
reset of ``clk_reg``'s domain alone leaves it as it is. Its rows in the
register map and in "Requests that meet" are in the Snina-XCORR interface,
and the rule in the specification's sections Noise tracker, Freeze and
Register port. Later layouts keep the register.

The change was made as an ECO on release 1.0's routed top. Ports, pin
shapes, pin order, outline and the place of every release 1.0 cell are
frozen, so the top LEF and ``doc/pin_order.csv`` are those of release 1.0
and the station chip's floorplan does not change. The other views (GDS,
netlists, SPEF, Liberty and the integrator SDC) must be taken from release
1.1's database, which ``make handoff`` at commit 7ca8f4d wrote to
``build/handoff-1.1/``. The partitions and the SRAMs are unchanged.
Release 1.1 is signed off at the same limits as release 1.0, with its own
configuration and figures (README, section Release 1.1).
