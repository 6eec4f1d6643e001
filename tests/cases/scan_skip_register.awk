# The register fed by scan_in drops out of the chain: the next one reads
# scan_in as well, so the chain is one register short.
# usage: awk -f scan_skip_register.awk netlist.v netlist.v > bad.v

FNR == NR {
  statement = statement $0 "\n"
  if ($0 ~ /;[ \t]*$/) {
    if (statement ~ /\.SCD\(scan_in\)/ && match(statement, /\.Q\([^)]*\)/))
      first = substr(statement, RSTART + 3, RLENGTH - 4)
    statement = ""
  }
  next
}

FNR == 1 && first == "" {
  print "scan_skip_register: no register reads scan_in" > "/dev/stderr"
  exit 1
}

{
  line = $0
  if (index(line, ".SCD(" first ")"))
    sub(/\.SCD\([^)]*\)/, ".SCD(scan_in)", line)
  print line
}
