# One register drops out of the chain: the register after it reads its scan
# input instead, so the chain is one register short.
# usage: awk -f scan_skip_register.awk netlist.v netlist.v > bad.v

function pin(text, name) {
  if (!match(text, "\\." name "\\([^)]*\\)"))
    return ""
  return substr(text, RSTART + length(name) + 2, RLENGTH - length(name) - 3)
}

FNR == NR {
  statement = statement $0 "\n"
  if ($0 ~ /;[ \t]*$/) {
    scan = pin(statement, "SCD")
    if (scan != "") {
      count++
      inputs[count] = scan
      outputs[count] = pin(statement, "Q")
      reads[scan] = 1
    }
    statement = ""
  }
  next
}

FNR == 1 {
  for (i = 1; i <= count && skipped == ""; i++) {
    if (outputs[i] in reads) {
      skipped = outputs[i]
      bypass = inputs[i]
    }
  }
  if (skipped == "") {
    print "scan_skip_register: no register feeds another one's scan input" > "/dev/stderr"
    exit 1
  }
}

{
  line = $0
  at = index(line, ".SCD(" skipped ")")
  if (at)
    line = substr(line, 1, at - 1) ".SCD(" bypass ")" substr(line, at + length(skipped) + 6)
  print line
}
