#!/usr/bin/env bash
# usage: run_peak.sh OUT COMMAND...
# runs the command and samples the resident memory of its whole process tree every 5 s; the peak and its time
# go to OUT, rewritten at every new peak, and the command's exit status is returned
set -u
out=$1
shift

"$@" &
command_pid=$!

tree_kb() {
  local pids=$1
  local all=$1
  local children
  while [ -n "$pids" ]; do
    children=$(for pid in $pids; do cat /proc/$pid/task/*/children 2> /dev/null; done | tr '\n' ' ')
    all="$all $children"
    pids=$(echo $children)
  done
  for pid in $all; do awk '/^VmRSS:/ {print $2}' /proc/$pid/status 2> /dev/null; done | awk '{sum += $1} END {print sum + 0}'
}

peak_kb=0
started=$(date +%s)
while kill -0 $command_pid 2> /dev/null; do
  used_kb=$(tree_kb $command_pid)
  if [ "$used_kb" -gt "$peak_kb" ]; then
    peak_kb=$used_kb
    awk -v kb="$peak_kb" -v minutes=$(( ($(date +%s) - started) / 60 )) \
      'BEGIN { printf "peak %.1f GB at %d min\n", kb / 1048576, minutes }' > "$out"
  fi
  sleep 5
done
wait $command_pid
status=$?
printf "%s, %d min in all\n" "$(cat "$out" 2> /dev/null || echo "peak 0.0 GB at 0 min")" $(( ($(date +%s) - started) / 60 )) > "$out.new"
mv "$out.new" "$out"
exit $status
