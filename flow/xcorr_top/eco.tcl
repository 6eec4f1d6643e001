# usage: ECO_IN=odb ECO_OUT=odb openroad -exit flow/xcorr_top/eco.tcl
set views $::env(PROJECT_DIR)/build/flow
set eco_sdc $::env(PROJECT_DIR)/constraints/xcorr_top.func.sdc
set eco_libs {}
foreach corner {slow typical fast} {
  lappend eco_libs $corner $views/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
    $corner $views/xcorr_corr/abstract/xcorr_corr_$corner.lib
}
set eco_layers met1-met5

# Drivers are sized up where a pin sees over 0.45 ns against the SDC's 0.5,
# since the nets whose wires this round clears are routed again after it
# and may take another route. Nets still slow are split: a buf_8 drives up
# to 600 um of route, about 0.3 ns at ss where the route lies on met1 and
# met2 (0.125 ohm per square at 0.14 um, 0.2 fF per um).
set eco_slew 0.45
set eco_slew_limit 0.5
set eco_split_buffer sky130_fd_sc_hd__buf_8
set eco_split_length 600
# A macro pin over its capacitance limit gets this buffer 14 um outside the
# macro's edge, beyond its 10 um halo as the placement's registers beside
# the SRAM pins stand.
set eco_macro_buffer sky130_fd_sc_hd__buf_4
set eco_macro_offset 14
# An SRAM data pin with a load farther than this from it gets the same
# buffer (make check-floorplan-final's bound).
set eco_macro_load_distance 100
# Clock nets are judged against the slew limit itself at ss, and against
# the clock slew limit of 150 ps at tt at the registers' clock pins, less
# 5 ps (this round's extraction read the net that missed on the routed top
# of 717e21d at 155.35 ps, as sign-off did). One over either gets a second
# driver in every round, or, if it is over the clock slew limit and its
# driver is a clock buffer farther than eco_clock_move um from the middle
# of its loads, outside every macro, the driver moves there. A
# buffer on its route would delay its loads alone by 0.2 to 0.6 ns, and no
# later step levels the tree again.
set eco_clock_slew 0.5
set eco_clock_slew_typical 0.145
set eco_clock_move 100

# registers at ports reported beyond 0.3 ns of their mean arrival at ss
set eco_port_skew 0.3

# Hold margin: the flow's own (HOLD_SLACK_MARGIN) of 0.06 ns. On the routed
# top this round's worst hold endpoint read -0.011 ns at ff against
# sign-off's -0.010 ns, and flat timing read the same path 0.021 ns worse
# than the top alone, which 0.06 covers. A margin of 0.15 ns (671 endpoints
# under it at ff) put 599 delay cells in, most of them among the tracker's
# registers, and detailed routing then stalled at 189 violations inside one
# 75 um square there (runs/xcorr_top_closure.rst, repair round).
set eco_hold_margin 0.06
# Setup margin: the goal's +0.25 ns at ss and 0.05 ns more, since this
# round's extraction read within about 0.05 ns of sign-off's. At 0.05 the
# routed top of 90e40d6 kept a path of +0.065 ns at sign-off (u_regs.table_data
# to u_sched.change_seen, through 26 buf_1 of the global route's repair);
# it was the only endpoint under +0.24 ns. A round also runs while the
# worst setup slack is under this margin.
set eco_setup_margin 0.30
# Setup target of the repair: a round times its own edits without
# extracted parasitics, and reads them early. On the routed top of 717e21d
# the last round repaired u_sched.change_seen from +0.20 to +0.300 ns by its
# own timing, and sign-off (and the flow's extraction, +0.23) read +0.235:
# a third of the gain. Repairing to 0.40 asks for about three times what
# the margin needs, and the rounds go on until one reads the margin.
set eco_setup_target 0.40
source $::env(PROJECT_DIR)/flow/lib/eco_round.tcl
