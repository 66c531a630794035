#!/usr/bin/env bash
# usage: bash scripts/xcheck.sh [file.sv ...]   (each file replaces the design file of the same name)
set -uo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/xcheck}
limit=${XCHECK_SECONDS:-60}

fail() {
  echo "XCHECK FAIL  $*"
  exit 1
}

for tool in iverilog vvp python3 timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# the simulator and its runtime must be the same release
compiler=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
runtime=$(vvp -V 2>&1 | sed -n 's/^Icarus Verilog runtime version \([0-9]*\)\..*/\1/p' | head -n 1)
[ "${compiler:-0}" -ge 13 ] || fail "Icarus Verilog 13 is needed, iverilog is version ${compiler:-unknown}"
[ "$compiler" = "$runtime" ] || fail "iverilog is version $compiler but vvp is version ${runtime:-unknown}"
mkdir -p "$out"

# design files, with any replacements
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl[@]} -gt 0 ] || fail "no design files in design.json"
for replacement in "$@"; do
  [ -f "$replacement" ] || fail "$replacement not found"
  found=0
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "$(basename "$replacement")" ]; then
      rtl[$i]=$replacement
      found=1
    fi
  done
  [ $found = 1 ] || fail "$replacement replaces no design file"
  echo "replaced $(basename "$replacement") by $replacement"
done
models=(rtl/models/*.sv)

# the bench comes first, so its timescale also covers the RTL
start=$(date +%s.%N)
timeout "$limit" iverilog -g2012 -o "$out/xcheck.vvp" -s ultx_xcheck_tb \
  tb/ultx_xcheck_tb.sv "${rtl[@]}" "${models[@]}" > "$out/build.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "iverilog timed out after $limit s"

# Icarus only widens the sensitivity of a process for this construct, so it is
# harmless. Any other sorry is an unsupported construct and fails the check.
unsupported=$(grep -E ':[0-9]+: sorry:' "$out/build.log" | grep -v 'constant selects in always_' | sort -u)
if [ $status -ne 0 ] || [ -n "$unsupported" ]; then
  errors=$(grep -E ':[0-9]+: ' "$out/build.log" | grep -v -e 'constant selects in always_' -e ': warning:' | sort -u | head -n 20)
  echo "${errors:-$(tail -n 20 "$out/build.log")}"
  fail "iverilog cannot build the design, see $out/build.log"
fi

# four-state run
timeout "$limit" vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
grep -v -e '^XCHECK ' -e '\$finish called' "$out/run.log"
[ $status -ne 124 ] || fail "simulation timed out after $limit s"

verdict=$(grep -m 1 '^XCHECK ' "$out/run.log")
case "$verdict" in
  "XCHECK PASS"*)
    [ $status -eq 0 ] || fail "vvp exited with $status"
    echo "$verdict in $seconds s"
    ;;
  "XCHECK FAIL"*)
    fail "${verdict#XCHECK FAIL  } in $seconds s, see $out/run.log"
    ;;
  *)
    fail "the bench stopped without a verdict (vvp exit $status), see $out/run.log"
    ;;
esac
