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

The design is not signed off. The partition passes sign-off in both modes
(SIGNOFF PASS). The top is routed with its GDS and passes DRC, LVS,
antennas, IR drop, crossings, equivalence with its synthesized netlist and
the bench on its netlist. Its hold misses on four scan-path endpoints, the
slew and capacitance misses at the clock port and on long nets, the clock
slew on some leaves, and the comparison with the RTL are open, each in
`signoff/pending`. A repair round on the routed top was tried and made
these worse, so it is kept apart (`make eco-top`, see the top's routing
record).

## RTL freeze and outline

The RTL is frozen at commit b5cbdc4, the last change to `rtl/`. Later RTL
changes need a reason from a report, a review or a failing test. The outline
is fixed with it: an L whose vertices are (0, 0), (2452, 0), (2452, 1226),
(1226, 1226), (1226, 2452) and (0, 2452) in um, with a die area of
4,509,456 um2 (4.51 mm2). The partition is 567.64 x 707.20 um, set at 50%
of its synthesized cell area.

## Targets and results

| Target | Bound | Measured | Run |
| --- | --- | --- | --- |
| Direction sums | at most 4 cycles each | 4 | bench `test=workload` (sign-off `bench`) |
| Trigger latency, last decision of a window | at most 160 cycles | 140 | bench `test=workload` |
| Bank read latency, worst bank | at most 4 cycles | 4 (every bank) | bench `test=workload` |
| Bank read latency spread | 0 | 0 | bench `test=workload` |
| Register depth, engine address to adder register | 4 for every bank | 4 in the synthesized and the final netlist | `scripts/register_depth.py` |
| Partition size | about 16,000 cells | 17,241 synthesized cells | partition sign-off |
| Top's own size | about 12,000 cells | 15,528 synthesized cells | top sign-off |
| Partition, setup at ss and hold at ff, extracted | no violation | +1.99 ns and +0.051 ns, both modes | partition sign-off (runs/xcorr_corr_route.rst) |
| Partition DRC, LVS, antennas, IR drop | clean, 1.0% | clean, 0.016% | partition sign-off |
| Top, setup at ss and hold, extracted | no violation | setup +0.695 ns; hold -0.024 ns at tt and -0.011 ns at ff on 4 scan-path endpoints (open) | top sign-off (runs/xcorr_top_route.rst) |
| Top DRC, LVS, antennas, IR drop | clean, 2.0% | clean, 0.058% with each partition's 21.76 mW | top sign-off |
| Top slew, capacitance, clock slew | within limits | 806 pins over 0.5 ns at ss, the clock port 220 fF, clock slew 400 ps at tt (open) | top sign-off |
| Bank round trips, flat timing at ss | close | every stage of all seven banks positive, worst +3.21 ns (bank 6, SRAM to capture register, estimate) | `make flat-timing` |
| Flat hold at ff | no violation | -0.060 ns on the scan path that the top's sign-off reports (open) | `make flat-timing` |
| Scan shift, every chain | pass | 6 chains at the top and 1 in the partition pass | `make scan-shift-top scan-shift-corr` |
| Outline | L, fixed at RTL freeze | 4.51 mm2 | this page |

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
| `scripts/layout_figures.tcl`, `scripts/clock_figures.tcl` | utilization, clock insertion delay and skew per level and flat |
| `scripts/check_floorplan.tcl` | floorplan and scan targets of a placed level |

Each script is seen to fail on a bad input from `tests/cases/`, and fails
when it cannot run.

## Building and testing

The tools are those of the machine: the `signoff` command, Verilator, Icarus
Verilog, Yosys with the slang front end, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout and the sky130 PDK (`$PDK_ROOT`). The test command is

    .ci/run

which runs the bench, coverage and mutants at both levels, the four-state
check, the partition through global placement with the flow's guards and the
early sign-off, the routed partition's abstract, the top's synthesis with
its early sign-off and the register-depth check, and each own check on a bad
input. The flow is driven by make:

    make final-corr      # partition to GDS
    make abstract-corr   # its LEF and one Liberty view per corner
    make final-top       # top to GDS
    make eco-top         # repair round on the routed top, kept apart (not signed off)
    make signoff         # both levels, the sign-off command and the own scripts

Build outputs go to `build/`.

## Documents

The documents are in `doc/`: the specification (pipeline with its register
counts, memories, clocks, resets, modes, floorplan), the interface (ports,
transfers, registers and the outcome wherever requests meet) and the design
review table with the test or run that covers each finding. Run records and
the table of runs are in `runs/`.
