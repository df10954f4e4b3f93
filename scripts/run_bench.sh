#!/usr/bin/env bash
# =============================================================================
# run_bench.sh : build the top testbench and run every bench run
# =============================================================================
set -euo pipefail

out=${1:-build/bench_rtl}
runs=(latency workload same_slice races grant_order exhaust core_reset ring_reset ring errors lru stress fence fence_reset)

# Build
rtl=$(python3 -c 'import json; d=json.load(open("designs/sf_top.json")); print(" ".join(d["files"]))')
bench=$(python3 -c 'import json; d=json.load(open("designs/sf_top.json")); print(" ".join(d["bench"]["files"]))')
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${THREADS:-4}" \
  --top-module sf_tb --Mdir "$out/obj" -o sf_tb \
  $rtl tb/sf_tb_fault_pkg.sv $bench tb/models/*.v > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

# Runs
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$out/$run.log"
  if timeout 120 "$out/obj/sf_tb" +test=$run +period_ns=1.111 > "$log" 2>&1 \
     && ! grep -q "BENCH FAIL" "$log" \
     && [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "pass  $run"
  else
    failed=$((failed + 1))
    echo "FAIL  $run"
    grep -m 5 -E "BENCH FAIL|Error|error" "$log" || tail -n 5 "$log"
  fi
  grep "^FIGURE" "$log" || true
done

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
