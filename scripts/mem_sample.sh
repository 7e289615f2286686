#!/bin/bash
# ==========================================================================
# mem_sample.sh -- the machine's used memory, sampled while a run goes on
# ==========================================================================
# usage: scripts/mem_sample.sh LOG [SECONDS]
# Appends a line every SECONDS (30 by default): UTC time, used memory in MB
# (total less free, buffers and cache) and the three largest processes by
# resident memory, in MB. Runs until it is stopped.

log=$1
interval=${2:-30}
while true; do
  used=$(free -m | awk '/^Mem:/ {print $3}')
  largest=$(ps -eo rss=,comm= --sort=-rss | head -3 | awk '{printf "%s:%d ", $2, $1 / 1024}')
  echo "$(date -u +%Y-%m-%dT%H:%M:%SZ) used_mb=$used $largest" >> "$log"
  sleep "$interval"
done
