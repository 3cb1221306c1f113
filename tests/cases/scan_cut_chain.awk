# Cut one scan chain by tying low the SI of the middle scan flop in the netlist
{ line[NR] = $0 }

/^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { flop[++flops] = NR }

END {
  if (flops == 0) {
    print "scan_cut_chain: no scan flop in the netlist" > "/dev/stderr"
    exit 1
  }

  # SI stands on one of the instance's own lines, which end at ");"
  first = flop[int((flops + 1) / 2)]
  for (i = first; i <= NR; i++) {
    if (sub(/\.SI\([^()]*\)/, ".SI(1'b0)", line[i])) {
      cut = i
      break
    }
    if (line[i] ~ /\);[ \t]*$/)
      break
  }
  if (!cut) {
    print "scan_cut_chain: no SI pin on the scan flop at line " first > "/dev/stderr"
    exit 1
  }

  split(line[first], words, " ")
  print "scan_cut_chain: SI of " words[2] " tied low (flop " int((flops + 1) / 2) " of " flops ")" > "/dev/stderr"
  for (i = 1; i <= NR; i++)
    print line[i]
}
