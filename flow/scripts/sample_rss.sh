#!/bin/sh
# Sample the resident memory of every KLayout DRC process every 30 s until
# the process named by $1 (a PID) ends; print one line per deck with its
# largest sample in MB. Used for the memory column of the deck records.
# Usage: sample_rss.sh PID OUTFILE
pid=$1 out=$2
: > "$out.samples"
while kill -0 "$pid" 2>/dev/null; do
  for p in $(pgrep -x klayout); do
    deck=$(tr '\0' ' ' < /proc/$p/cmdline 2>/dev/null | sed -n 's/.* -r \([^ ]*\).*/\1/p')
    rss=$(awk '/VmRSS/ {print $2}' /proc/$p/status 2>/dev/null)
    [ -n "$rss" ] && echo "$(date +%s) $p $deck $rss" >> "$out.samples"
  done
  sleep 30
done
awk '{ if ($4 > peak[$3]) peak[$3] = $4 } END { for (d in peak) printf "%s %.0f MB\n", d, peak[d] / 1024 }' \
  "$out.samples" | sort > "$out"
