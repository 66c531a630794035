#!/usr/bin/env bash
# usage: bash scripts/scan_shift.sh LEVEL DATABASE [CHANNEL_DATABASE]
# A database whose name ends in .v is taken as the netlist itself.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
database=${2:-}
channel_database=${3:-}
out=${SCAN_SHIFT_OUT:-build/scan_shift/$level}
flow_build=${FLOW_BUILD:-build/flow}
limit=${SCAN_SHIFT_SECONDS:-300}
start=$(date +%s.%N)

fail() {
  echo "SCAN SHIFT FAIL $level: $*"
  exit 1
}

case "$level" in
  ultx_chan) ;;
  ultx_top) [ -n "$channel_database" ] || fail "the top needs the channel's database too" ;;
  *) fail "level must be ultx_chan or ultx_top" ;;
esac
for tool in openroad verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
liberty=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
[ -d "$liberty" ] || fail "no ASAP7 liberty under FLOW_HOME (${FLOW_HOME:-unset})"
rm -rf "$out"
mkdir -p "$out"

# netlists from the laid-out databases
write_netlist() {
  local module=$1
  local source=$2
  [ -f "$source" ] || fail "$source not found"
  if [[ "$source" == *.v ]]; then
    cp "$source" "$out/$module.v"
    return
  fi
  SCAN_SHIFT_DB=$source SCAN_SHIFT_NETLIST=$out/$module.v timeout "$limit" \
    openroad -no_init -exit -threads 1 scripts/scan_shift_netlist.tcl > "$out/$module.netlist.log" 2>&1
  [ $? -eq 0 ] && [ -s "$out/$module.v" ] \
    || fail "openroad wrote no netlist of $source, see $out/$module.netlist.log"
}

write_netlist "$level" "$database"
netlists=(--netlist "$out/$level.v")
chains=(--chains "$level=$flow_build/$level/scan/scan_chains.txt")
configs=(--config "$level=flow/$level/config.mk")
if [ "$level" = ultx_top ]; then
  write_netlist ultx_chan "$channel_database"
  netlists+=(--netlist "$out/ultx_chan.v")
  chains+=(--chains "ultx_chan=$flow_build/ultx_chan/scan/scan_chains.txt")
  configs+=(--config "ultx_chan=flow/ultx_chan/config.mk")
fi
macros=()
for model in rtl/models/*.sv; do
  macros+=(--macro "$(basename "$model" .sv)")
done

# cell models, expected chains and the shift cone
python3 scripts/scan_shift.py prepare --top "$level" "${netlists[@]}" "${chains[@]}" \
  "${configs[@]}" "${macros[@]}" --liberty "$liberty" --out "$out" \
  || fail "cannot prepare the simulation"
cycles=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cycles"])' \
  "$out/expected.json") || fail "no cycle count in $out/expected.json"

# Verilator's own optimizations are kept, the C++ is built without, because
# the shift runs in well under a second either way
jobs=${SCAN_SHIFT_JOBS:-2}
timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -j "$jobs" \
  -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module "${level}_scan_tb" -Mdir "$out/obj" -o shift \
  "tb/scan/${level}_scan_tb.sv" tb/scan/ultx_scan_recorder.sv tb/scan/ultx_scan_clock_gate.sv \
  "$out/cells.v" "$out/netlist.v" rtl/models/*.sv > "$out/build.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "verilator timed out after $limit s"
if [ $status -ne 0 ] || [ ! -x "$out/obj/shift" ]; then
  grep -E '^%Error' "$out/build.log" | head -n 20
  fail "verilator cannot build the simulation, see $out/build.log"
fi

timeout "$limit" "$out/obj/shift" "+cycles=$cycles" > "$out/shift.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "simulation timed out after $limit s"
[ $status -eq 0 ] || fail "the simulation exited with $status, see $out/shift.log"

python3 scripts/scan_shift.py check --expected "$out/expected.json" --log "$out/shift.log" \
  > "$out/result.txt" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
echo "$level: $cycles shift cycles in $seconds s"
cat "$out/result.txt"
if [ $status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS $level\$" "$out/result.txt"; then
  grep -q "^SCAN SHIFT FAIL" "$out/result.txt" \
    || echo "SCAN SHIFT FAIL $level: the check gave no verdict"
  exit 1
fi
