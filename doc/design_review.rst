Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review of the plan added cases
S1 to S5, and a review of the top's clock structure for release 1.2
(specification, Clock trees) added C1 to C11. Each row gives the failing case as found in the plan, its severity,
the fix now in the specification, and the test or run that covers it. A row
stays open until that test exists and passes. Bench runs are named by their
plusargs (``test=NAME``). The status is that of the bench and scripts at the
last landing, from CI and from the sign-off runs and scripts of the routed
levels recorded in the run records. R4 rests on the SRAMs' typical-only view,
so its figures are estimates.

===  ========  ============================================  ============================================  ==============================  ======
ID   Severity  Failing case in the plan                      Fix                                           Covered by                      Status
===  ========  ============================================  ============================================  ==============================  ======
R1   high      A firing decision that freezes the banks in   Written flag per slot. A pass issues          bench ``test=freeze``           passes
               mid-window cuts the window's remaining        decisions and updates statistics only over a
               decisions, and the release replays stale      written slot
               slots under new window numbers
R2   high      A reset of either domain alone during a       Core abandons an access whose request falls   bench ``test=resets``           passes
               waiting access lets a stale acknowledge       first. Front end raises a request only after
               complete the next transfer                    the synchronized acknowledge has been low
                                                             for two cycles. Read-data register kept
                                                             through ``rst_core_n``
R3   high      South-leg banks flush against the notch       Rows on both long edges of every leg bank.    floorplan check in CI,          passes
               leave ``dout`` pins 151 to 249 um from their  Trigger pins only where no bank covers the    electrical check of the routed
               capture registers                             notch edge                                    top
R4   medium    SRAM port-1 pins lie on three sides and the   Banks oriented by their ``dout1`` edge,       placed and routed timing at     passes
               0.04 ns address slew limit cannot be met      address pipe register split at the east       ss, flat timing report
                                                             corners, pins listed under the macro pin
                                                             exceptions
R5   medium    Delays, set and pair mask changed together    All three tag the next window to start. A     bench ``test=config``           passes
               act 60 to 124 cycles apart, so one direction  change restarts statistics and warm-up
               mixes two sets
R6   medium    A table reload around a set switch is lost    Writes to the set in use or a pending set     bench ``test=table`` with the   passes
               silently or writes the address that the       are refused (sticky status). Writes to the    SRAM model's collision
               engine reads                                  outgoing set are held                         assertion
R7   medium    The bank read latency cannot be seen from     Register count of every stage fixed. The      bench ``test=workload`` (bank   passes
               the ports                                     bench measures each bank with the pair mask.  latency figures),
                                                             A script counts the netlist depth             ``scripts/register_depth.py``
R8   medium    An early or stuck strobe overruns the         Internal count of 64 frames every window.     bench ``test=framing``,         passes
               engine, and the latency budget left out the   Look-ahead in the budget                      trigger latency figure
               lag look-ahead
S1   high      A table write held for a pending switch       The set in use follows SET while the engine   bench ``test=table``            passes
               hangs the register port when no window runs   is idle, and a held write is released when
                                                             the engine goes idle
S2   high      A reset of ``clk_reg`` alone clears the       Front-end address, write-enable and data      bench ``test=resets``           passes
               address and data that the core is about to    registers are not reset and load only with a
               use, so a corrupted write is carried out      new request. The core loads its own copies
                                                             at the start of an access
S3   medium    The top's IR-drop analysis carries no         The top's drop analysis loads each partition  top sign-off ``ir`` with        passes
               current for the four partitions, so the two   with its own measured workload power          partition power
               shares can each pass while their sum fails
S4   medium    FROZEN can rise before the last enabled       FROZEN rises after the last bank write of     bench ``test=freeze``           passes
               window reaches the banks, so a snapshot       the last enabled window. LAST_WRITTEN holds
               mixes two windows, and the newest slot is     its number
               not known after a freeze
S5   medium    Warm-up can run out during a freeze, so the   Warm-up counts only passes over written       bench ``test=freeze``           passes
               first window after release fires from         slots, and a restart waits for the first
               restart values                                such pass
C1   high      The top's insertion delay T was set by the    T is the middle of the levelled top           ``scripts/clock_tree.tcl``      passes at
               partition trunk alone, while nothing brought  registers; the register tree's root is        after the tree and on the       the tree
               the register tree to T: a 2.3 ns tree leaves  delayed by clkbuf_16 stages when the          routed top, flat clock figures
               the top 1.2 ns before the partitions (1.8 ns  farthest pin cannot come early enough, and
               flat spread)                                  each early pin is padded
C2   high      A free register launching into a gated one    Gated units aim 0.1 ns early; chain 4 is      hold at ff in sign-off, hold    open
               0.3 ns later fails hold at ff by about        stitched again by clock leaf after the tree;  cells in ``clock_tree.tcl``
               0.23 ns with derates, and scan hops may not   other hops and copies are left to the flow's
               take delay cells                              hold repair and counted
C3   medium    Trunks and register tree split at the root,   Open: the trunks still leave from the root;   flat timing at ss and ff        open
               so 5% derate acts on about 3.3 ns of non-     the cost is carried in the flat setup and
               common clock path                             hold checks
C4   medium    A 0.6 ns spread lets a gated group of port    Target of 0.3 ns from the mean for port       sign-off port skew, repair      open
               registers sit 0.55 ns from the mean, over     registers; the repair rounds report each one  round report
               the 0.5 ns port skew limit                    outside it
C5   medium    Moving 17 tracker gates up at once loads one  Levelling in rounds with fresh timing, a      ``clock_tree.tcl`` spread at    passes at
               net threefold and shifts every register       round undone when the latest unit gets        the tree                        the tree
               below it                                      later, moves within 400 um, unloaded
                                                             buffers removed
C6   medium    A chain mixing clk_reg and clk_core fails     Not a fault of the plan: chain 5 holds the    ``scripts/scan_shift.py``,      passes
               hold in shift mode                            clk_reg registers alone                       ``crossings``
C7   low       The 500-cell bound depends on a cluster size  Leaves of at most 30 registers within 150 um  ``clock_tree.tcl`` cell count   passes at
               left to the builder                           set in the flow                                                               the tree
C8   low       The centre of the top's registers can fall    The register tree's root is the builder's;    placement check                 passes
               in the notch or on a macro                    trunk stages stand in named channels
C9   low       Sub-targets allow a 0.88 ns flat spread       Pin target from the middle of the top         flat clock figures              open
                                                             registers' range; the flat check decides
C10  low       The block's insertion delay is not given to   Insertion at ss and ff in the integration     hand-off notes                  open
               the integrator                                notes with the release
C11  low       The root's loads were described two ways      Listed in the plan                            this table                      passes
===  ========  ============================================  ============================================  ==============================  ======

R3 was closed by the top's sign-off in the ``make signoff`` run at commit
d9c6e1d (top closure record, Repair rounds until clean): no pin over the
0.5 ns slew limit in either mode at ss, tt or ff (the worst pin, an SRAM
address pin held to that limit, reads 0.344 ns at ss), and every bank's
stage from SRAM port 1 to its capture register positive in flat timing at
ss (worst +2.908 ns, bank 6, an estimate on the SRAMs' typical view).
