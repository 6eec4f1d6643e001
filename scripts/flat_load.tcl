set failures {}
proc out {text} {
  if {[info exists ::report]} {
    puts $::report $text
  }
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  out "FLAT FAIL $text"
}
proc stop {text} {
  out "FLAT FAIL $text"
  exit 1
}

# inputs
foreach name {MODE CORNER SDC CELL_LIB SRAM_LIB TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {SDC CELL_LIB SRAM_LIB TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF} {
  if {![file readable $::env($name)]} {
    stop "$name: $::env($name) is missing"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
switch $corner {
  ss { set check setup; set delay max }
  ff { set check hold; set delay min }
  default { stop "corner $corner is neither ss nor ff" }
}
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set report [open $::env(REPORT) w]

# libraries and netlists
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {[catch {link_design -no_black_boxes xcorr_top} message]} {
  stop "link: $message"
}
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == xcorr_corr" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  stop "the top holds [llength $partitions] partition instances ($partitions), not four"
}
foreach partition $partitions {
  if {![llength [get_cells -quiet $partition/*]]} {
    stop "$partition is empty: the partition netlist was not linked into it"
  }
}

# parasitics, the partition's once for every instance
proc read_parasitics {} {
  if {[catch {read_spef $::env(TOP_SPEF)} message]} {
    stop "top SPEF: $message"
  }
  foreach partition $::partitions {
    if {[catch {read_spef -path $partition $::env(PARTITION_SPEF)} message]} {
      stop "partition SPEF on $partition: $message"
    }
  }
}
read_parasitics

# Drivers without a load (clkload, unused SUM and COUT pins, spare tie
# outputs) are never extracted, so only loaded drivers are counted.
set unannotated_limit 10
set annotation_file [file rootname $::env(REPORT)].unannotated
report_parasitic_annotation -report_unannotated > $annotation_file
set unannotated {}
set floating 0
set handle [open $annotation_file]
foreach line [split [read $handle] "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] ne "NULL"
      && [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
    lappend unannotated $name
  } else {
    incr floating
  }
}
close $handle

out "$title, mode $mode, corner $corner"
out ""
out "inputs"
foreach name {TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC CELL_LIB SRAM_LIB} {
  out "  [format %-18s $name] [file normalize $::env($name)]"
}
out ""
out "parasitics"
out "  partition SPEF read on [join $partitions {, }]"
out "  $floating drivers without a load have no parasitics"
out "  [llength $unannotated] loaded drivers are not annotated"
foreach pin [lrange $unannotated 0 19] {
  out "    $pin"
}
if {[llength $unannotated] > 20} {
  out "    and [expr {[llength $unannotated] - 20}] more"
}
if {[llength $unannotated] > $unannotated_limit} {
  stop "[llength $unannotated] loaded drivers have no parasitics, more than $unannotated_limit"
}

# constraints
# The flow sets XCORR_TEST_FREE to leave the test controls free. Flat
# timing must see the mode's case analysis, so it is cleared here.
unset -nocomplain ::env(XCORR_TEST_FREE)
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  stop "SDC $::env(SDC): $message"
}
set_propagated_clock [all_clocks]
suppress_msg 1010
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asked for clock arrivals, after which a set_load is not seen
# until the parasitics are read again.
read_parasitics

