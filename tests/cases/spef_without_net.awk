# Copies a SPEF file without the parasitics of the net named by -v net=NAME.
/^\*NAME_MAP/ {
  in_map = 1
}
in_map && $2 == net {
  index_of_net = $1
}
/^\*D_NET / {
  in_map = 0
  skipping = ($2 == index_of_net)
  if (skipping) {
    removed = 1
  }
}
!skipping {
  print
}
/^\*END/ {
  skipping = 0
}
END {
  if (!removed) {
    print "no net " net " in the file" > "/dev/stderr"
    exit 1
  }
}
