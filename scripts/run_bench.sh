#!/usr/bin/env bash
# usage: bash scripts/run_bench.sh [run ...]   (a run is a +test= name, every run by default)
#        bash scripts/run_bench.sh --sweep RUN FIRST_PS LAST_PS STEP_PS   (one run over core_clk periods)
#        BENCH_PLUSARGS adds plusargs to every run, for example BENCH_PLUSARGS=+metal_revision=1
set -euo pipefail
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out"
read -r -a plusargs <<< "${BENCH_PLUSARGS:-}"

# design files
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  mapfile -t rtl < <(find rtl -name '*.sv' -not -path 'rtl/models/*' | sort)
fi

# the project's models of every macro
models=(rtl/models/*.sv)

# the second bench of the sign-off configurations forces signals inside the channels
build() {
  local name=$1
  shift
  verilator --binary --timing -j 2 -O2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique "$@" \
    --top-module ultx_tb --Mdir "$out/$name" -o ultx_bench \
    "${rtl[@]}" "${models[@]}" tb/ultx_tb.sv > "$out/$name.log" 2>&1 || {
    grep -m 20 '%Error' "$out/$name.log"
    exit 1
  }
}

extra_runs=" restart "

# the sweep finds the lowest ratio of core_clk to smp_clk at which a run passes
if [ "${1:-}" = "--sweep" ]; then
  [ $# -eq 5 ] || { echo "usage: $0 --sweep RUN FIRST_PS LAST_PS STEP_PS" >&2; exit 2; }
  build main +define+ULTX_BENCH_PROBES
  for ((ps = $3; ps <= $4; ps += $5)); do
    log="$out/sweep.$2.$ps.log"
    "$out/main/ultx_bench" +verilator+seed+1 +verilator+rand+reset+2 "+test=$2" "+core_ps=$ps" "${plusargs[@]}" > "$log" 2>&1 || true
    verdict=$(grep -m 1 -e 'BENCH FAIL' -e 'BENCH PASS' "$log" || echo "no verdict")
    ratio=$(echo "scale=4; 2034 / $ps" | bc)
    printf 'core_clk %4d ps  ratio %s  %s\n' "$ps" "$ratio" "$verdict"
  done
  exit 0
fi

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload qpsk qam16 qam64 strobes burst stalls registers reset_core reset_smp reset_sweep drain
        restart smp_reset ratio ctrl_restart skip_count held_request early_flush skip_then_ready
        early_before_own empty_then_ready)
fi

need_main=0
need_extra=0
for run in "${runs[@]}"; do
  case "$extra_runs" in
    *" $run "*) need_extra=1 ;;
    *) need_main=1 ;;
  esac
done
[ $need_main = 0 ] || build main +define+ULTX_BENCH_PROBES
[ $need_extra = 0 ] || build extra +define+ULTX_BENCH_FORCE +define+ULTX_BENCH_PROBES

status=0
for run in "${runs[@]}"; do
  bench=main
  case "$extra_runs" in *" $run "*) bench=extra ;; esac
  log="$out/run.$run.log"
  start=$(date +%s.%N)
  "$out/$bench/ultx_bench" +verilator+seed+1 +verilator+rand+reset+2 "+test=$run" "${plusargs[@]}" +period_ns=0.941 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -m 1 'BENCH FAIL' "$log" || grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1 || true)
  printf '%-12s %6.1f s  %s\n' "$run" "$seconds" "$verdict"
  grep '^FIGURE ' "$log" | sed 's/^/             /' || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
