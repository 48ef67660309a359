#!/bin/bash
# Usage: proofs_first.sh SESSION LOG
#
# Run beside `make signoff` where memory is short (a 47 GB machine was). While any process of
# session SESSION lives, every yosys process of that session (the sign-off command's
# mutant proofs) gets an OOM score adjustment of 1000, so that under memory pressure the
# kernel ends a proof rather than the sign-off command itself. A proof so ended leaves its
# mutant counted as a survivor. Each change is logged to LOG. Start the whole sign-off
# in a session of its own (setsid) and pass that session's id.
#
# It changes only processes of the given session, and only their OOM score.
set -u
if [ $# -ne 2 ] || ! [[ $1 =~ ^[0-9]+$ ]]; then
  echo "usage: proofs_first.sh SESSION LOG" >&2
  exit 2
fi
sid=$1; out=$2
session_lives() { ps -eo sess= | grep -qw "$sid"; }
if ! session_lives; then
  echo "proofs_first.sh: no process in session $sid" >&2
  exit 1
fi
while session_lives; do
  for p in $(ps -eo pid=,sess=,comm= | awk -v s="$sid" '$2==s && $3 ~ /^yosys/ {print $1}'); do
    f=/proc/$p/oom_score_adj
    if [ -w "$f" ] && [ "$(cat "$f" 2>/dev/null)" != 1000 ]; then
      echo 1000 > "$f" 2>/dev/null && echo "$(date +%H:%M:%S) pid $p $(cat /proc/$p/comm 2>/dev/null) -> 1000" >> "$out"
    fi
  done
  sleep 1
done
