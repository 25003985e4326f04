# The router's verdict after the last global route in a log: how many gcell
# edges carry more wires than free tracks, or "congested" where the route
# ended with overflow and the router gave no count. A log with no verdict
# after its last route fails.
/^global_route / {
  verdict = ""
}

/GRT-9010\].*all have free tracks/ {
  verdict = 0
}

/GRT-9014\]/ {
  verdict = $3
}

/GRT-1288\]/ && match($0, /; [0-9]+ gcell edges have more wires/) {
  verdict = substr($0, RSTART + 2, RLENGTH - 2) + 0
}

/GRT-9016\]/ && match($0, /and [0-9]+ have more wires/) {
  verdict = substr($0, RSTART + 4, RLENGTH - 4) + 0
}

/GRT-9012\]/ && match($0, /and [0-9]+ gcell edges short of free tracks/) {
  verdict = substr($0, RSTART + 4, RLENGTH - 4) + 0
}

# A route that ends with overflow and no count, after the router's advice on
# the layer adjustment, is still a verdict of congestion: the count stays open.
/GRT-0115\]/ && verdict == "" {
  verdict = "congested"
}

END {
  if (verdict == "") {
    print "no verdict of the router after the last global route" > "/dev/stderr"
    exit 1
  }
  print verdict
}
