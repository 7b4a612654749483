#!/bin/bash
# Stops before detailed routing where memory and swap together fall short of what the router needs.
set -euo pipefail
need_gb=$1
threads=$2
meminfo=${MEMINFO:-/proc/meminfo}

read_kb() {
  local value
  value=$(awk -v key="$1:" '$1 == key {print $2}' "$meminfo")
  if [ -z "$value" ]; then
    echo "route_memory: no $1 line in $meminfo" >&2
    exit 2
  fi
  echo "$value"
}

memory_kb=$(read_kb MemTotal)
swap_kb=$(read_kb SwapTotal)
have_gb=$(( (memory_kb + swap_kb) / 1048576 ))
if [ "$have_gb" -lt "$need_gb" ]; then
  cat <<MESSAGE
Detailed routing of qrd on $threads threads needs about $need_gb GB of memory and swap together.
This machine has $(( memory_kb / 1048576 )) GB of memory and $(( swap_kb / 1048576 )) GB of swap, so the run
stops here rather than be killed part way. Add swap space (for example a swap file on a local
disk, enabled with swapon) until the two add up to $need_gb GB, or run on a larger machine, and
run make again: it restarts from the global-routed database.
MESSAGE
  exit 1
fi
echo "route_memory: $have_gb GB of memory and swap, $need_gb GB needed"
