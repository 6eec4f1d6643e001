read_db $::env(ODB)

# The flow's technology LEF has no cut resistance, so every corner takes
# the PDK's nominal values, as the sign-off extraction does.
set tech [ord::get_db_tech]
set layer ""
set cuts 0
set lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [[$tech findLayer $layer] getType] eq "CUT"} {
    [$tech findLayer $layer] setResistance $ohms
    incr cuts
  }
}
close $lef
if {$cuts == 0} {
  puts "extract: FAIL, no cut resistance found in the PDK's technology LEF"
  exit 1
}

set rules [dict get {slow max typical nom fast min} $::env(CORNER)]
file delete $::env(OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(OUT)
