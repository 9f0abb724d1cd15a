#!/usr/bin/env bash
# ============================================================================
# lags_per_cycle.sh
# Bench runs of the RTL built at another P
# ============================================================================
#
# Usage: scripts/lags_per_cycle.sh P FOLDER TEST...
# A patch named by LAGS_PATCH is applied to the copy first (bad-input cases).
set -euo pipefail

lags=$1
out=$2
shift 2

# Copy of the RTL with the package constant changed
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
sed -i "s/localparam int LAGS_PER_CYCLE = [0-9]*;/localparam int LAGS_PER_CYCLE = $lags;/" "$out/rtl/tdr_pkg.sv"
grep -q "LAGS_PER_CYCLE = $lags;" "$out/rtl/tdr_pkg.sv"
if [ -n "${LAGS_PATCH:-}" ]; then
  patch -s -d "$out" -p1 < "$LAGS_PATCH"
fi

# Bench build, with the clock gate's model
rtl_files=("$out/rtl/tdr_pkg.sv")
for file in "$out"/rtl/*.sv; do
  [ "$file" = "$out/rtl/tdr_pkg.sv" ] || rtl_files+=("$file")
done
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module sigtuna_tdr_tb --Mdir "$out/obj" \
  scripts/models/icg_cell.sv "${rtl_files[@]}" model/fakeram_256x64.sv \
  model/tdr_model_pkg.sv tb/tdr_channel_pkg.sv tb/tdr_tb_if.sv tb/tdr_bench_pkg.sv \
  tb/sigtuna_tdr_tb.sv > "$out/build.log" 2>&1

# Each run must end with BENCH PASS
failed=0
for test in "$@"; do
  log="$out/$test.log"
  "$out/obj/Vsigtuna_tdr_tb" "+test=$test" > "$log" 2>&1 || true
  if [ "$(grep -c 'BENCH FAIL\|%Error' "$log")" -eq 0 ] && [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS')" -eq 1 ]; then
    echo "P=$lags $test: pass"
  else
    echo "P=$lags $test: FAIL (see $log)"
    failed=1
  fi
done
exit $failed
