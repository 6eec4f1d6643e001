# Snina-XCORR

Snina-XCORR is the station chip's correlation trigger. It takes eight antenna
channels of 4-bit samples at 75 MHz, correlates all 28 channel pairs at 13 lags
over windows of 64 samples, sums the correlations along 16 sky directions from a
lag-path table, and compares each direction sum with a running noise estimate.
Every decision leaves as a trigger record for the waveform ring buffer. The
block is built in sky130hd as the top level `xcorr_top`, an L-shaped block
with four instances of the hardened correlator partition `xcorr_corr`, seven
correlation banks and a lag-path table in `sky130_sram_1kbyte_1rw1r_32x256_8`
macros.

![Routed top level](runs/xcorr_top_final.png)

Releases 1.0 and 1.1 are signed off. Main holds release 1.1's function
with two RTL mends (a core reset during a register access, a second freeze
within eight windows; RTL freeze and outline below), per-corner parasitics
for the partition's views and flat timing, and the top flow of release
1.2's clock structure. Its layout (Layout of main below), made by `make
signoff THREADS=8` in a clean checkout of 4b4eec4, is signed off at both
levels: SIGNOFF PASS for `xcorr_corr` and `xcorr_top`. `make signoff`
still ends on two of the project's own steps, which check four bounds of
release 1.2's clock structure that this layout misses (Release 1.2
below); they stay in `signoff/pending`.

| Release | Commit | Command | Verdict |
| --- | --- | --- | --- |
| 1.0 | 7806637 | `make signoff THREADS=8` in a clean checkout with an empty build, in one go (5,446 s); then `signoff run signoff/xcorr_corr.toml --release` and `signoff run signoff/xcorr_top.toml --release`, one after the other | SIGNOFF PASS for `xcorr_corr` and `xcorr_top`; both `--release` runs SIGNOFF PASS (runs/release.rst) |
| 1.1 | 7ca8f4d (layout of 8f80d99; later commits change records and comments) | in a clean checkout with an empty build, `make final-corr final-top THREADS=8` at fb512e1, then `make signoff THREADS=8` at 8f80d99 (3,894 s); then `signoff run signoff/xcorr_top_eco.toml --release` | SIGNOFF PASS for `xcorr_corr`, `xcorr_top` (1.0) and `xcorr_top-dirmask` (1.1); `--release` SIGNOFF PASS (runs/release.rst, runs/eco_dir_mask.rst) |
| 1.2 | not made | none | not made: the layout of main, built with its clock structure, misses four of its bounds (Release 1.2 below) |
| layout of main, not a release | 4b4eec4 | `make signoff THREADS=8` in a clean checkout with an empty build, in one go (6,763 s), then `make handoff` (269 s) | SIGNOFF PASS for `xcorr_corr` and `xcorr_top`; `make signoff` fails on the clock structure bounds of release 1.2 (own steps), listed in `signoff/pending` |

The table of runs (`runs/README.rst`) and the run records hold every
other layout run, with its verdict and figures.

Release 1.0 or 1.1 rebuilt today from its own commit fails the sign-off
command's `lock` check alone: the locked bench is release 1.1's bench
(`tb/` with the DIR_MASK change), which neither commit holds in `tb/`
(release 1.1 kept its bench change in a patch). Every other check of
those commits is as recorded.

## RTL freeze and outline

The RTL was frozen at commit b5cbdc4. Later RTL changes need a reason
from a report, a review or a failing test. Two changes came after the
freeze. The first is the DIR_MASK register of release 1.1 (direction fire mask at
0x07, read at tracker stage 4), which release 1.1 carried as a patch
on a copy of `rtl/`, `tb/` and `doc/` and built as an ECO on release
1.0's layout. The patch is folded into `rtl/`, `tb/` and `doc/` since
its bench became the locked bench of the specification, so that main's
RTL, bench and specification are release 1.1's function; the
specification still marks DIR_MASK as from release 1.1. On the folded
RTL the bench (14 runs, `test=dir_mask` among them), coverage and
mutants pass (runs/bench.rst). The second mends two faults found at the
ports, each with a bench run that fails before the mend and passes after
it (runs/bench.rst): a core reset just after the core's acknowledge could
let `reg_ack` rise with the core in reset, so that the acknowledged access
was lost or carried out twice (`test=reset_access`), and a freeze set
fewer than eight windows after a release or a core reset left slots
holding windows from before it (`test=second_freeze`). The front end now
takes no acknowledge while its own `clk_reg` copy of the core reset is
asserted, and a freeze stops the bank writes only once eight windows have
been written since the last release or core reset (specification,
Register port and Freeze). The outline
is fixed with it: an L whose vertices are (0, 0), (2452, 0), (2452, 1226),
(1226, 1226), (1226, 2452) and (0, 2452) in um, with a die area of
4,509,228 um2 (4.51 mm2). The partition is 567.64 x 707.20 um, set at 50%
of its synthesized cell area.

## Targets and results

| Target | Bound | Measured | Run |
| --- | --- | --- | --- |
| Direction sums | at most 4 cycles each | 4 | bench `test=workload` (sign-off `bench`) |
| Trigger latency, last decision of a window | at most 160 cycles | 140 | bench `test=workload` |
| Bank read latency, worst bank | at most 4 cycles | 4 (every bank) | bench `test=workload` |
| Bank read latency spread | 0 | 0 | bench `test=workload` |
| Register depth, engine address to adder register | 4 for every bank | 4 in the synthesized and the routed netlist | `scripts/register_depth.py` |
| Address-pipe registers of each bank | 9, none shared | 9 own in every bank and the table | `scripts/bank_registers.py` |
| Partition size | about 16,000 cells | 17,241 synthesized cells | partition sign-off |
| Top's own size | about 12,000 cells | 15,859 synthesized cells | top sign-off of the layout of main |
| Partition, setup at ss and hold at ff, extracted | no violation | +1.99 ns and +0.051 ns, both modes | partition sign-off of the layout of main (runs/xcorr_corr_route.rst) |
| Partition DRC, LVS, antennas, IR drop | clean, 1.0% | clean, 0.016% | partition sign-off |
| Partition outline | 567.64 x 707.20 um | 401,435 um2 (goal 401,436) | partition sign-off |
| Top, setup at ss and hold, extracted | no violation | setup +0.356 ns at ss; hold +0.061 ns at ff, both modes | top sign-off of the layout of main (runs/xcorr_top_repair.rst) |
| Top DRC, LVS, antennas, IR drop | clean, 2.0% | clean, clean, clean, 0.069% with each partition's 21.76 mW | same run |
| Top RTL comparison, equivalence, gate simulation | pass | pass | same run |
| Top slew, capacitance, clock slew | within limits | slew within limits (worst 0.338 ns at ss); capacitance within limits (worst 18.3 fF on an SRAM data pin); clock slew 143 ps at tt, worst of 4,090 register pins | same run |
| Top port skew | at most 0.5 ns | 0.261 ns at ss (clk_core) | same run |
| Top goals: power, setup margin | at most 187.0 mW, at least +0.25 ns | 186.96 mW; +0.356 ns | same run |
| Bank round trips, flat timing at ss | close | every stage of all seven banks positive, worst +3.236 ns (bank 3, SRAM to capture register, estimate), max RC | `make flat-timing` in the same run |
| Flat hold at ff | no violation | +0.028 ns (top), +0.069 ns in the partitions, both modes, min RC | `make flat-timing` in the same run |
| Scan shift, every chain | pass | 6 chains at the top (chain 4 with 4,000 registers, chain 5 with 90) and 1 in the partition pass | `make scan-shift-top` in the same run |
| Outline | L, fixed at RTL freeze | 4.51 mm2 | this page |
| Release 1.1 ECO: cells added, nets rerouted | at most 150 and 300 (set before the first ECO run) | 122 and 243; no release 1.0 cell resized or moved | ECO sign-off in `make signoff` at 8f80d99 (runs/eco_dir_mask.rst) |
| Release 1.1: setup at ss, hold, clock slew at tt | no violation, 150 ps | +0.289 ns, +0.054 ns at ff, 119 ps | same run |

Figures that rest on the SRAMs' typical-only view are estimates. The
sign-off figures are recorded in `runs/signoff.csv` by `signoff run
--record`.

## Sign-off

The sign-off is the installed `signoff` command, configured in
`signoff/xcorr_top.toml` and `signoff/xcorr_corr.toml`. The limits in
`signoff/*.limits.toml` are the specification's and are not edited here.
Open items stand in `signoff/pending` with their figures. The project's own
scripts cover what the command does not measure:

| Script | Checks |
| --- | --- |
| `scripts/register_depth.py` | register count from the engine's address register to each bank's adder register |
| `scripts/xcheck.sh` | no control output unknown after reset, in a four-state simulation (Icarus) |
| `scripts/scan_shift.py` | every scan chain of both levels shifts through exactly its registers |
| `scripts/flat_timing.tcl` | setup and hold across the top and its four partitions, with the seven bank round trips |
| `scripts/layout_figures.tcl`, `scripts/clock_figures.tcl` | utilization, clock insertion delay and skew per level and flat; bounds on the top's own spread (0.6 ns) and the flat spread (0.8 ns) at ss |
| `scripts/clock_tree.tcl` | the top's `clk_core` tree: its cells, hold cells, delay cells on register clock pins and the top registers' arrival spread at ss, each against its bound of release 1.2 (`make clock-tree` on the routed top, `make clock-tree-cts` after the tree) |
| `scripts/power_groups.py` | a report, not a check: a sign-off power run's instances summed by group (clock network, hold cells, registers, logic, SRAMs, partitions) |
| `scripts/check_floorplan.tcl` | floorplan and scan targets of a placed level or a final database (fill pieces not counted) |
| `scripts/bank_registers.py` | each bank's own address-pipe registers, none shared with another bank |
| `scripts/scan_hops.tcl` | every chain traced from its scan input to its scan output, with its longest hops |
| `scripts/wire_check.tcl` | no wire segment that the detailed router would read as diagonal, before each repair round's routing |
| `scripts/handoff/*`, `scripts/pin_order.tcl` | the integrator views and their checks (`make handoff`), and a report of the GDS shapes in the notch (`gds_notch.py`, run by hand); the SPEFs of the hand-off are the flow's own per-corner extraction (`flow/lib/extract.tcl`) |

Each script is seen to fail on a bad input from `tests/cases/`, and fails
when it cannot run. `scripts/wire_check.tcl` was seen to fail on a
database written after an extraction in the same session (the repair
round's record), since odb will not store a diagonal segment to make a
smaller case, and that input is not kept in CI.

## Hand-off views

`make handoff` builds into `build/handoff/` from the final databases:

| View | Path | Check |
| --- | --- | --- |
| top GDS, 4 partitions and 8 SRAMs | `gds/xcorr_top.gds` | instance count (`gds_instances.py`) |
| top LEF abstract of the L | `lef/xcorr_top.lef` | obstructions clipped to the L, none in the notch |
| top Liberty, ss, tt and ff | `lib/xcorr_top_{slow,typical,fast}.lib` | one session a corner, every port in the view |
| netlists with and without supply pins | `netlist/xcorr_{top,corr}{,.pg}.v` | |
| SPEF per corner, both levels | `spef/xcorr_{top,corr}_{slow,typical,fast}.spef` | read back, no loaded driver without parasitics |
| integrator SDC by mode and corner | `sdc/xcorr_top.{func,shift}.{slow,typical,fast}.sdc` | read with the hand-off views alone, port slacks against sign-off's |
| partition LEF, Liberty and port budgets | `partition/` | |
| pin order | `pin_order.csv` | equal to the committed `doc/pin_order.csv` (`same_view.py`) |
| top LEF against release 1.1's | `lef/xcorr_top.lef` | equal to the committed `doc/xcorr_top_1.1.lef`, release 1.1's LEF (`same_view.py`) |

`make handoff` built every view, with every check passing, after `make
signoff` in the clean checkout of the layout of main; `doc/pin_order.csv`
came out unchanged. The integration notes are in
`doc/integration.rst`.

### Release 1.0

Release 1.0 is the layout that `make signoff` builds at commit 7806637
(the same as at 31f677a; only records changed between them): the
databases, GDS and views that `make signoff` and `make handoff` build from
that commit. Its verdicts are SIGNOFF PASS at both levels in both modes,
and SIGNOFF PASS from `signoff run --release` on both levels, run one after
the other in that checkout (runs/release.rst). Closed: every sign-off
check, the own scripts, the hand-off views and their checks. Open: nothing
in `signoff/pending`; the figures that rest on the SRAMs' typical-only view
(timing through the SRAMs, power, IR drop) are estimates, the GDS has no
metal fill, and the block's DRC did not check density.

### Release 1.1

Release 1.1 is release 1.0 plus the direction fire mask DIR_MASK
(register 0x07), made as an ECO on release 1.0's routed top: the RTL,
specification, model and bench change was `eco/dir_mask.patch`, the
layout change `eco/dir_mask.tcl` followed by the frozen flow's repair
rounds (`make eco-layout`, `make eco-final`), and its sign-off
configuration `signoff/xcorr_top_eco.toml` (name `xcorr_top-dirmask`,
with the top's locked limits, a `[frozen]` table on release 1.0's
database and goals on the cells added and nets rerouted). They run at
commit 7ca8f4d, where the make rules stand at `mk/eco.mk`, the
configuration at `signoff/xcorr_top_eco.toml` and its design file at
`designs/xcorr_top_eco.json`. Main keeps copies of all of them in `eco/`,
outside `make signoff` and CI, since the patch is folded into `rtl/`,
`tb/` and `doc/` and the layout of main is built anew.

**Release 1.1 is signed off.** It is the layout that `make signoff`
builds at commit 8f80d99: in a clean checkout whose build began empty
(`make final-corr final-top THREADS=8` at fb512e1, then brought to
8f80d99, which changes only the ECO's files, its configuration,
`signoff/pending` and the floorplan check), `make signoff THREADS=8`
(3,894 s) found every release 1.0 stage up to date, built the ECO and
gave SIGNOFF PASS for `xcorr_corr` (28 passed), `xcorr_top` (release
1.0, 30 passed, same figures as before) and `xcorr_top-dirmask` (31
passed), with every own step passing; `signoff run
signoff/xcorr_top_eco.toml --release` then gave SIGNOFF PASS (32 passed,
record included; runs/release.rst). Figures of that run: setup +0.289 ns
at ss, hold +0.054 ns at ff (both modes), clock slew 119 ps at tt, no pin
over 0.5 ns of slew, power 195.50 mW, IR drop 0.103%; 122 cells added, 0
resized, 0 moved, 243 nets rerouted (bounds 150 and 300, set before the
first ECO run); flat hold at ff +0.015 ns at the top and +0.066 ns in the
partitions, every bank stage positive (worst +2.908 ns, estimate); scan
chain 4 at 3,995 registers. Equivalence is against the patched RTL's
netlist and the RTL comparison against the patched RTL; ports, pins, pin
order, outline and the place of every release 1.0 cell are unchanged
(frozen check). `make handoff` at that commit builds its views into
`build/handoff-1.1/` and checks its pin order and LEF equal to release
1.0's. The bench,
coverage and mutants of the patched RTL pass, with the new run
`test=dir_mask` (runs/bench.rst). The record, with the nine layout runs
before this one and why each failed, is runs/eco_dir_mask.rst. Commit
8df6d26 and later change only comments of the layout script and records;
the ECO rebuilt at 8df6d26 has the same final DEF and netlist
(runs/eco_dir_mask.rst, Results). Open: nothing in `signoff/pending`; the
worst hold of the ECO (+0.054 ns at ff, the table data path into the new
registers through its delay cell) is below the flow's own repair margin
of 0.06 ns, as release 1.0's +0.058 ns is; the estimates of release 1.0
(SRAM typical-only views, no metal fill, no density check) hold for 1.1
too.

### Release 1.2

Release 1.2 is to keep release 1.1's function, outline, pins, pin order,
partition and macro placement, with a top layout from placement on that
has the designed clock structure of the specification (Clock trees;
design review rows C1 to C11). **It is not made.** Its bounds are the
specification's (Clock trees). Main's top flow builds that structure, and
the layout of main (below) meets every check of the sign-off command but
misses four of these bounds, as `signoff/pending` gives them:

| Figure | Bound | Release 1.1 | Layout of main | Step |
| --- | --- | --- | --- | --- |
| top's own `clk_core` arrival spread at ss | at most 0.6 ns | 1.818 ns | 0.937 ns (miss) | `make clock-tree` |
| flat spread, top and partition registers at ss | at most 0.8 ns | 1.818 ns | 0.937 ns (miss) | `make layout-figures` |
| clock buffers, inverters and delay buffers of the `clk_core` tree | at most 500 | 1,954 | 509 (miss) | `make clock-tree` |
| delay cells and buffers added for hold (repair, scan script) | at most 200 | 1,066 | 425 (miss) | `make clock-tree` |
| delay cells on register clock pins | none | 1 | none | `make clock-tree` |

On the layout of main the top's registers arrive at 4.92 to 5.86 ns at
ss. The earliest are the engine's `table_mask` registers; the latest
stand on one leaf behind the upper clock net
`clknet_3_6_0_clk_core_root_regs`, which reads 0.389 ns of slew at ss.
The partitions' registers arrive at 5.22 to 5.56 ns, inside that range,
so the flat spread is the top's own. After the tree, on placement
parasitics, the same flow reads 0.548 ns, 499 tree cells and 228 hold
cells (`make clock-tree-cts`, run on tree databases byte-equal to this
layout's), so the spread and the hold cells grow in routing and in the
repair rounds, each of which repairs hold again after its own edits.

The release 1.1 column was measured by `scripts/clock_tree.tcl` on release
1.1's routed top; `scripts/power_groups.py` on its sign-off power folder
gave 16.82 mW for the clock network and 0.18 mW for hold cells of
195.50 mW. From these figures, before the structure's first layout, the
top's sign-off configuration set the goals that the layout of main meets:
power at most 187.0 mW, cell area at most 331,550 um2, setup at least
+0.25 ns and hold at least +0.05 ns.

### Layout of main

The layout of main is that of the RTL with its two mends (RTL freeze and
outline), the top flow of release 1.2's clock structure (specification,
Clock trees) and per-corner parasitics: each routed level is extracted
with the PDK's max, nominal and min RC rules (`make extract-corr`, `make
extract-top`), each partition Liberty corner is written from its own
SPEF, and flat timing reads the SPEF of its corner at both levels. On
the routed top, repair rounds judge every clock net at its registers'
clock pins against the clock slew limit at tt and move a leaf buffer
that stands far from its registers to them, buffer an SRAM data pin
whose load stands over 100 um from it beside the pin, and repair setup
to +0.40 ns, until a round finds nothing to repair (eight rounds at
most; five in this build). `make signoff THREADS=8` built it in one go
in a clean checkout of 4b4eec4 with an empty build and an empty HOME
(6,763 s), and `make handoff` passed after it (269 s), with the pin
order and the LEF equal to release 1.1's. The run record is
runs/xcorr_top_repair.rst (Layout of main).

**Sign-off.** `xcorr_corr` gave SIGNOFF PASS (27 passed). `xcorr_top`
gave SIGNOFF PASS (29 passed): setup +0.356 ns at ss against the goal
of +0.25, hold +0.061 ns at ff, power 186.96 mW against the goal of
187.0, clock slew 143 ps at tt (worst of 4,090 register clock pins,
limit 150), worst slew 0.338 ns at ss, worst SRAM data pin 18.3 fF,
port skew 0.261 ns at ss, IR drop 0.069%, and DRC, LVS, antennas,
equivalence, RTL comparison, gate simulation, bench, coverage and
mutants clean. The command's `lock` check is not applicable in a
checkout outside the project folder, so that run compared no locked
file; run alone in the project folder on the same databases (`signoff
run signoff/xcorr_top.toml --only lock`, and the same for `xcorr_corr`,
each with its own `--out`), it passed at both levels.

Of the own steps of `make signoff`, the clock-tree bounds and the flat
spread bound failed on release 1.2's bounds (Release 1.2 above). The
floorplan check of the final database (432 checks), scan shift of both
levels, flat timing (hold +0.028 ns at ff at the top on `smp_data[28]`,
+0.069 ns in the partitions), the four-state check, register depth,
bank registers and scan hops passed. `runs/signoff.csv` is that run's
record.

## Building and testing

The tools are those of the machine: the `signoff` command, Verilator, Icarus
Verilog, Yosys with the slang front end, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout and the sky130 PDK (`$PDK_ROOT`). The test command is

    .ci/run

which runs, in two parallel phases within 15 threads, the bench, coverage
and mutants of the partition and of the top, the four-state check of the
RTL, the partition through global placement with the flow's guards and
its early sign-off, the top's synthesis with its early sign-off, the
register-depth and bank-register checks, and each own check on a bad
input.
CI writes the partition's timing views from its placed database
(`make abstract-corr-placed`, placement-estimated parasitics), since the
top's synthesis and the early sign-off read only its ports and rough
timing; the synthesized netlists and the early figures came out the same
as with the routed views. Only `make abstract-corr` (the routed
partition's views) feeds a layout or a hand-off. The flow is driven by
make:

    make final-corr      # partition to GDS
    make extract-corr    # its SPEF per corner: max RC for ss, nominal for tt, min for ff
    make abstract-corr   # its LEF and one Liberty view per corner, each from that corner's SPEF
    make final-top       # the top to GDS, with repair rounds on the routed top
    make extract-top     # the top's SPEF per corner
    make signoff         # both levels, the sign-off command and the own scripts
    make handoff         # integrator views (after make signoff), pin order and LEF against release 1.1's
    make handoff-test    # each hand-off check on its bad input
    make pictures        # labelled pictures of the routed levels for runs/

Build outputs go to `build/`.

## Documents

The documents are in `doc/`: the specification (pipeline with its register
counts, memories, clocks, resets, modes, floorplan), the interface (ports,
transfers, registers and the outcome wherever requests meet) and the design
review table with the test or run that covers each finding, and the
integration notes for the station chip's top owner with the generated pin
order. Run records and the table of runs are in `runs/`.
