# A partition SPEF whose clock nets carry twenty times their capacitance,
# so that the partition's registers are clocked far later than the top's.
# usage: awk -f flat_partition_slow_clock.awk SPEF SPEF > bad.spef
FNR == NR {
  if ($0 ~ /^\*NAME_MAP/) mapping = 1
  else if ($0 ~ /^\*PORTS|^\*D_NET/) mapping = 0
  if (mapping && $2 ~ /^(clknet_|clk_core)/) clock[$1] = 1
  next
}
/^\*D_NET/ { slow = ($2 in clock); section = "" }
/^\*CAP/ { section = "cap" }
/^\*RES|^\*END/ { section = "" }
slow && /^\*D_NET/ { $3 = $3 * 20 }
slow && section == "cap" && /^[0-9]/ { $NF = $NF * 20 }
{ print }
