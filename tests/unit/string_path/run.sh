#!/bin/sh
# Build and run the string path unit testbench in Verilator.
# Usage: run.sh [seed ...]   (BUILD_DIR sets the build folder, RTL_DIR the RTL)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${BUILD_DIR:-$root/build/str/unit}
mkdir -p "$out"

# The lane loops are left rolled: unrolled they make one C++ function that
# takes minutes to compile
verilator --binary --timing -j 4 --unroll-count 2 -Wno-WIDTH --Mdir "$out" --top-module tb_string_path -o tb_string_path \
  "$root"/tb/models/ICGx1_ASAP7_75t_R.sv "$root"/tb/models/fakeram_256x128.sv \
  "$rtl"/jce_clock_gate.sv "$rtl"/jce_sram_256x128.sv \
  "$rtl"/jce_escape.sv "$rtl"/jce_compact.sv \
  "$root"/tests/unit/string_path/tb_string_path.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; exit 1; }

# Full-rate run without stalls, a run of one presentation at a time with
# room, then mixed runs with random stalls. A failing run does not stop the
# others.
status=0
check() {
  if grep -qx PASS "$out/$1.log"; then
    echo "$1: PASS"
  else
    tail -n 14 "$out/$1.log"
    echo "$1: FAIL"
    status=1
  fi
}

"$out/tb_string_path" +mode=rate > "$out/rate.log" 2>&1 || true
grep -E 'from cycle' "$out/rate.log" || true
check rate
"$out/tb_string_path" +mode=passes > "$out/passes.log" 2>&1 || true
grep -E '^outputs by passes' "$out/passes.log" || true
check passes
for seed in ${*:-1 2 3 4}; do
  "$out/tb_string_path" +seed="$seed" > "$out/seed$seed.log" 2>&1 || true
  check "seed$seed"
done
exit $status
