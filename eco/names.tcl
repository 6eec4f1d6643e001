# usage: ECO_IN=odb ECO_OUT=odb openroad -exit eco/names.tcl
# The layout script gave two of its nets the names of the cells that drive
# them (eco_dir_mask_fire, eco_dir_mask_select_0 to _3). A Verilog netlist
# cannot hold a wire and an instance of one name, and Yosys refuses it, so
# such nets are renamed before the final netlist is written.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    puts "names: net $name renamed ${name}_net"
    incr renamed
  }
}
puts "names: $renamed nets renamed"
write_db $::env(ECO_OUT)
