#!/usr/bin/env bash
# usage: memory_peak.sh OUT WATCHED_PID [SECONDS]
# samples the machine's used memory (MemTotal less MemAvailable) until the watched process ends, and keeps the
# peak and its time in OUT, rewritten at every sample so that it stays valid if the sampler is stopped
set -u
out=$1
watched=$2
interval=${3:-10}

peak_kb=0
peak_time=""
first_time=$(date -u '+%Y-%m-%d %H:%M:%S')
samples=0

while kill -0 "$watched" 2> /dev/null; do
  total_kb=$(awk '/^MemTotal:/ {print $2}' /proc/meminfo)
  available_kb=$(awk '/^MemAvailable:/ {print $2}' /proc/meminfo)
  used_kb=$((total_kb - available_kb))
  now=$(date -u '+%Y-%m-%d %H:%M:%S')
  samples=$((samples + 1))
  if [ "$used_kb" -gt "$peak_kb" ]; then
    peak_kb=$used_kb
    peak_time=$now
  fi
  awk -v peak="$peak_kb" -v total="$total_kb" -v at="$peak_time" -v first="$first_time" -v last="$now" \
    -v samples="$samples" -v interval="$interval" \
    'BEGIN { printf "peak %.1f GB used of %.1f GB at %s UTC, %d samples every %d s from %s to %s\n",
             peak / 1048576, total / 1048576, at, samples, interval, first, last }' > "$out.new"
  mv "$out.new" "$out"
  sleep "$interval"
done
