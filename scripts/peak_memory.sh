#!/usr/bin/env bash
# peak_memory.sh FILE COMMAND...: runs COMMAND and writes the peak of the
# summed resident memory of its process tree, sampled every 5 s, to FILE;
# exits with COMMAND's status
set -u
file=$1
shift
"$@" &
root=$!
peak=0
while kill -0 "$root" 2> /dev/null; do
  total=$(ps -e -o pid=,ppid=,rss= | awk -v root="$root" '
    { parent[$1] = $2; rss[$1] = $3 }
    END {
      for (pid in parent) {
        up = pid
        while (up != "" && up != 0 && up != root) up = parent[up]
        if (up == root) sum += rss[pid]
      }
      print int(sum / 1024)
    }')
  [ "$total" -gt "$peak" ] && peak=$total
  sleep 5
done
wait "$root"
status=$?
echo "peak_memory_mb $peak" > "$file"
exit $status
