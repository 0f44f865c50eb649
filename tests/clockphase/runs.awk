# ----------------------------------------------------------------------------
# runs.awk  Clock phase results merged over every run
# ----------------------------------------------------------------------------

/^clockphase net / {
  net = $3
  phases[net] += $5
  # A run prints -0.001 for a phase kind that it never completed
  if ($5 > 0) {
    if ($7 >= 0 && (!(net in high) || $7 < high[net])) high[net] = $7
    if ($9 >= 0 && (!(net in low) || $9 < low[net])) low[net] = $9
    if ($11 >= 0 && (!(net in half) || $11 < half[net])) half[net] = $11
  }
  short[net] += $13
}

/^clockphase offsets / {
  for (b = 1; b <= length($5); b++) {
    if (substr($5, b, 1) == "x") stop[$3, b] = 1
    if (substr($7, b, 1) == "x") restart[$3, b] = 1
  }
  bins[$3] = length($5)
}

END {
  printf "%-72s %10s %12s %12s %12s\n", "net", "phases", "high_min_ns", "low_min_ns", "half_ns"
  for (net in phases) {
    nets++
    total += phases[net]
    if (phases[net] == 0) {
      printf "%-72s %10d %12s %12s %12s  no phase in any run\n", net, 0, "-", "-", "-"
      failed++
    } else {
      printf "%-72s %10d %12.3f %12.3f %12.3f%s\n", net, phases[net], high[net], low[net], half[net],
             (short[net] > 0 ? "  short" : "")
    }
    if (short[net] > 0) failed++
  }

  # Request offsets
  for (group in bins) {
    groups++
    stops = 0
    restarts = 0
    for (b = 1; b <= bins[group]; b++) {
      stops += stop[group, b]
      restarts += restart[group, b]
    }
    printf "clockphase offsets: %s stops in %d, restarts in %d of %d bins\n", group, stops, restarts, bins[group]
    if (stops < 6 || restarts < 6) failed++
  }

  printf "clockphase: %d nets, %d phases over all runs\n", nets, total
  if (nets == 0 || groups == 0 || failed > 0) {
    print "CLOCKPHASE FAIL"
    exit 1
  }
  print "CLOCKPHASE PASS"
}
