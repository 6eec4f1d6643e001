set title "flat timing"
source [file join [file dirname [info script]] flat_load.tcl]

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# Every figure through an SRAM rests on the macro's typical-only view.
proc estimate {path_end} {
  foreach pin [[$path_end path] pins] {
    set instance [$pin instance]
    if {$instance ne "NULL" && [get_property $instance ref_name] eq $::sram_master} {
      return ESTIMATE
    }
  }
  return ""
}
proc endpoint {path_end} {
  return [get_full_name [$path_end pin]]
}
proc startpoint {path_end} {
  return [get_full_name [[[$path_end path] start_path] pin]]
}
set slacks {}
proc record {label path_end} {
  lappend ::slacks [list $label [$path_end slack]]
  return [ns [$path_end slack]]
}

# worst slack by path group
set paths_file [file rootname $::env(REPORT)].paths
file delete $paths_file
set groups [sta::path_group_names]
out ""
out "worst $check slack by path group (ns)"
out [format "  %-12s %8s  %-9s %s" group slack "" "startpoint -> endpoint"]
foreach group {clk_core clk_reg} {
  if {$group ni $groups} {
    fail "path group $group not found"
  }
}
foreach group $groups {
  if {$group eq "unconstrained"} {
    continue
  }
  set path_end [lindex [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1] 0]
  if {$path_end eq ""} {
    if {$group in {clk_core clk_reg}} {
      fail "path group $group has no constrained path"
    }
    out [format "  %-12s %8s" $group none]
    continue
  }
  set slack [record "group $group" $path_end]
  out [format "  %-12s %8s  %-9s %s -> %s" $group $slack [estimate $path_end] [startpoint $path_end] [endpoint $path_end]]
  report_checks -path_group [list $group] -path_delay $delay -format full_clock -fields {capacitance slew fanout} \
    -digits 3 >> $paths_file
}

# worst slack by level, from the endpoints inside each level
out ""
out "worst $check slack by level of the endpoint (ns)"
set levels [list top [concat [get_cells -quiet -filter "ref_name != xcorr_corr" *] [all_outputs]]]
foreach partition $partitions {
  lappend levels $partition [get_cells -quiet $partition/*]
}
foreach {level endpoints} $levels {
  set path_end [lindex [find_timing_paths -to $endpoints -path_delay $delay -sort_by_slack] 0]
  if {$path_end eq ""} {
    fail "no constrained path ends in $level"
    continue
  }
  set slack [record "level $level" $path_end]
  out [format "  %-12s %8s  %-9s %s -> %s" $level $slack [estimate $path_end] [startpoint $path_end] [endpoint $path_end]]
}

# bank round trips
# Cycle 0 is the engine address register, 1 the address pipe register,
# 2 the SRAM's read port, 3 the capture register and 4 the adder register.
if {$mode eq "func"} {
  set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name == $sram_master" u_bank*] {get_full_name $cell}]]
  if {[llength $banks] != 7} {
    fail "[llength $banks] bank SRAMs found, not seven"
  }
  set engine [get_cells -quiet {u_engine.bank_addr* u_engine.bank_half* u_engine.bank_keep* u_engine.bank_read*}]
  set adder [get_cells -quiet u_engine.lag*]
  if {![llength $engine] || ![llength $adder]} {
    stop "engine address or adder registers not found"
  }
  out ""
  out "bank round trips, $check slack (ns)"
  out [format "  %-5s %-36s %8s  %-9s %s" bank stage slack "" "startpoint -> endpoint"]
  foreach sram $banks {
    regexp {^(u_bank[0-9]+)} $sram -> bank
    set pipe [get_cells -quiet $bank.read_pipe_*]
    set capture [get_cells -quiet $bank.read_data*]
    set address_pins [get_pins -quiet "$sram/addr1* $sram/csb1"]
    set stages [list \
      "engine address to address pipe" [list -from $engine -to $pipe] \
      "address pipe to SRAM port 1" [list -from $pipe -to $address_pins] \
      "SRAM port 1 to capture" [list -from [get_pins $sram/clk1] -to $capture] \
      "capture to adder" [list -from $capture -to $adder]]
    foreach {stage selection} $stages {
      set path_end [lindex [find_timing_paths {*}$selection -path_delay $delay -sort_by_slack] 0]
      if {$path_end eq ""} {
        fail "$bank: no path found from $stage"
        continue
      }
      set slack [record "$bank $stage" $path_end]
      out [format "  %-5s %-36s %8s  %-9s %s -> %s" [string range $bank 6 end] $stage $slack \
        [estimate $path_end] [startpoint $path_end] [endpoint $path_end]]
      report_checks {*}$selection -path_delay $delay -format full_clock -fields {capacitance slew fanout} \
        -digits 3 >> $paths_file
    }
  }
}

# verdict
out ""
foreach item $slacks {
  lassign $item label slack
  if {$slack < 0} {
    fail "$label: slack [ns $slack] ns"
  }
}
if {[llength $failures]} {
  out "FLAT FAIL [llength $failures] problems, see above"
  close $report
  exit 1
}
out "flat timing passed: [llength $slacks] slacks, none negative"
close $report
