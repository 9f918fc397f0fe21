# laypnr's repair summary and coupling estimate in a global-route log, as
# plain figures for scripts/noise_cures.py; the design repair's own counts
# come first in the log, and the slowed edges are taken from the last
# report, after the timing repair

/RSZ-9970\]/ {
  if (match($0, /Found [0-9]+ net/)) print "risk_nets", substr($0, RSTART + 6, RLENGTH - 10)
  else bad = bad "\n" $0
}

/RSZ-9972\]/ {
  if (match($0, /Found [0-9]+ net/)) print "sharp_edge_nets", substr($0, RSTART + 6, RLENGTH - 10)
  else bad = bad "\n" $0
}

/RSZ-0038\]/ && !buffers {
  if (match($0, /Inserted [0-9]+ buffers in [0-9]+ nets/)) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    print "repair_buffers", words[2]
    print "repair_buffered_nets", words[5]
    buffers = 1
  } else bad = bad "\n" $0
}

/RSZ-0039\]/ && !resized {
  if (match($0, /Resized [0-9]+ instances/)) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    print "repair_resized", words[2]
    resized = 1
  } else bad = bad "\n" $0
}

/RSZ-9971\]/ {
  if (match($0, /pins: [^ ]+ may move by [0-9.]+ of/)) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    print "glitch_net", words[2], words[6]
  } else bad = bad "\n" $0
}

/RSZ-9976\]/ {
  if (match($0, /edges over [0-9.]+\. [0-9]+ pin\(s\) have such: [^ ]+ has [0-9]+(\.[0-9]+)?/)) {
    split(substr($0, RSTART, RLENGTH), words, " ")
    sub(/\.$/, "", words[3])
    slowed = "slowed_threshold_ps " words[3] "\nslowed_pins " words[4] "\nslowed_worst_pin " words[8] \
      "\nslowed_worst_ps " words[10]
  } else bad = bad "\n" $0
}

END {
  if (slowed) print slowed
  if (bad) {
    print "unparsed router lines:" bad > "/dev/stderr"
    exit 1
  }
}
