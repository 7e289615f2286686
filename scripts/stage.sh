#!/bin/bash
# ==========================================================================
# stage.sh -- run one build stage, log it, and keep it across a stop
# ==========================================================================
# usage: scripts/stage.sh [--lock FILE] NAME THREADS COMMAND...
#
# Appends a start and an end line to build/stages/stages.log: stage name,
# date and time, threads, and at the end the exit status, the elapsed
# seconds and the peak resident memory of the largest process the command
# ran (GNU time). With --lock the command holds FILE (flock) while it runs,
# and the wait for it is logged apart from the run.
#
# With RESUME=1 in the environment a stage that ended with status 0 in an
# earlier call (build/stages/NAME.done) is not run again; a stage that a stop
# cut off has no such file and runs again from its start. Without RESUME
# every stage runs, as in development. STAGE_PERIOD, when set, is written on
# each line to tell the working periods of a resumed run apart.

set -u

lock=""
if [ "${1:-}" = "--lock" ]; then
  lock=$2
  shift 2
fi
if [ $# -lt 3 ]; then
  echo "stage.sh: usage: stage.sh [--lock FILE] NAME THREADS COMMAND..." >&2
  exit 2
fi
name=$1
threads=$2
shift 2

# Under make -n the line runs all the same, since it calls make; it then
# only shows the command.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [ -n "$flags" ] && [ "${flags#-}" = "$flags" ] && [ "${flags#*n}" != "$flags" ]; then
  echo "stage $name: $*"
  exec "$@"
fi

dir=build/stages
log=$dir/stages.log
mkdir -p "$dir"
period=${STAGE_PERIOD:--}

stamp() { date -u +%Y-%m-%dT%H:%M:%SZ; }

if [ "${RESUME:-}" = "1" ] && [ -f "$dir/$name.done" ]; then
  echo "$name kept $(stamp) period=$period" >> "$log"
  echo "stage $name: ended earlier with status 0, kept"
  exit 0
fi
rm -f "$dir/$name.done"

if [ ! -x /usr/bin/time ]; then
  echo "stage.sh: /usr/bin/time is missing" >&2
  exit 2
fi

if [ -n "$lock" ]; then
  echo "$name wait $(stamp) period=$period lock=$lock" >> "$log"
  exec 9>"$lock"
  flock 9
fi

echo "$name start $(stamp) period=$period threads=$threads" >> "$log"
timing=$(mktemp)
/usr/bin/time -o "$timing" -f "%e %M" "$@"
status=$?
read -r elapsed peak_kb < <(tail -1 "$timing")
rm -f "$timing"
echo "$name end $(stamp) period=$period threads=$threads status=$status elapsed_s=${elapsed:-?} peak_mb=$(( ${peak_kb:-0} / 1024 ))" >> "$log"

if [ -n "$lock" ]; then
  flock -u 9
fi
if [ $status -eq 0 ]; then
  touch "$dir/$name.done"
fi
exit $status
