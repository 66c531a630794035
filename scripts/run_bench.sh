#!/usr/bin/env bash
# usage: bash scripts/run_bench.sh [run ...]   (a run is a +test= name, every run by default)
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"

# design files
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  mapfile -t rtl < <(find rtl -name '*.sv' -not -path 'rtl/models/*' | sort)
fi

# the project's models of every macro
models=(rtl/models/*.sv)

verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --top-module ultx_tb --Mdir "$out/obj" -o ultx_bench \
  "${rtl[@]}" "${models[@]}" tb/ultx_tb.sv > "$out/build.log" 2>&1 || {
  grep -m 20 '%Error' "$out/build.log"
  exit 1
}

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload qpsk qam16 qam64 strobes burst stalls registers reset_core reset_smp reset_both reset_sweep)
fi

status=0
for run in "${runs[@]}"; do
  log="$out/run.$run.log"
  start=$(date +%s.%N)
  "$out/obj/ultx_bench" +verilator+seed+1 +verilator+rand+reset+2 "+test=$run" +period_ns=0.941 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -m 1 'BENCH FAIL' "$log" || grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1 || true)
  printf '%-12s %6.1f s  %s\n' "$run" "$seconds" "$verdict"
  grep '^FIGURE ' "$log" | sed 's/^/             /' || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
