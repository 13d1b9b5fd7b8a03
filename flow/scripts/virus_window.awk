# Cut a VCD to one time window

# The window's ends come in nanoseconds (from_ns, to_ns) and are turned into the file's time unit. The values at
# its start are written as the window's first time step, so that a reader counts only the changes inside it.
BEGIN {
  state = "header"
  unit_ns = 0
}

state == "header" {
  print
  if ($1 == "$timescale") {
    scale = $0
    sub(/.*\$timescale */, "", scale)
    sub(/ *\$end.*/, "", scale)
    if (match(scale, /^[0-9]+/)) {
      number = substr(scale, 1, RLENGTH)
      unit = substr(scale, RLENGTH + 1)
      gsub(/ /, "", unit)
      factor = unit == "fs" ? 1e-6 : unit == "ps" ? 1e-3 : unit == "ns" ? 1 : 0
      unit_ns = number * factor
    }
  }
  if ($0 ~ /\$enddefinitions/) {
    if (unit_ns <= 0) {
      print "virus_window: no time unit in the VCD header" > "/dev/stderr"
      failed = 1
      exit 1
    }
    from = int(from_ns / unit_ns + 0.5)
    to = int(to_ns / unit_ns + 0.5)
    state = "before"
  }
  next
}

# Time steps
/^#/ {
  time = substr($0, 2) + 0
  if (state == "before" && time >= from) {
    print "#" from
    for (id in value) {
      print value[id]
    }
    state = "inside"
    if (time == from) {
      next
    }
  }
  if (state == "inside") {
    if (time > to) {
      print "#" to
      state = "done"
      exit 0
    }
    print
  }
  next
}

# Real and string values are left out, since a power reader takes them for scalar changes
/^[rRsS]/ {
  next
}

# Value changes
/^[01xXzZuU]/ || /^[bB]/ {
  if (state == "before") {
    id = /^[bB]/ ? $2 : substr($1, 2)
    value[id] = $0
  } else if (state == "inside") {
    print
  }
  next
}

END {
  if (failed) {
    exit 1
  }
  if (state != "done") {
    printf "virus_window: the VCD ends before %s ns\n", to_ns > "/dev/stderr"
    exit 1
  }
}
