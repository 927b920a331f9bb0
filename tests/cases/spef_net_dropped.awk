# ============================================================================
# spef_net_dropped.awk  A SPEF with one loaded net's parasitics left out
# ============================================================================

# The first net driven by a cell output and read by a cell input is dropped
# whole, from its *D_NET line to its *END.
/^\*D_NET/ {
  in_net = 1
  header = $0
  block = $0 "\n"
  driven = 0
  loaded = 0
  next
}

in_net {
  block = block $0 "\n"
  if ($1 == "*I" && $3 == "O") driven = 1
  if ($1 == "*I" && $3 == "I") loaded = 1
  if ($1 == "*END") {
    in_net = 0
    if (!dropped && driven && loaded) {
      dropped = 1
      print "spef_net_dropped: " header > "/dev/stderr"
    } else {
      printf "%s", block
    }
  }
  next
}

{ print }
