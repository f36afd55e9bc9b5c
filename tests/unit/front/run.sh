#!/bin/sh
# Window and fetch unit test in Verilator.
# Usage: run.sh [BUILD_DIR] [SEEDS]   (RTL_DIR sets the RTL folder)
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
here="$root/tests/unit/front"
out=$(realpath -m "${1:-$root/build/front/unit}")
seeds=${2:-3}

mkdir -p "$out"
for casters in 1 2 3; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_front -GN_CASTERS=$casters -Mdir "$out/obj$casters" -o tb_front \
    "$root/tb/models/fakeram_256x128.sv" "$rtl/jce_sram_256x128.sv" \
    "$rtl/jce_window.sv" "$rtl/jce_fetch.sv" \
    "$here/tb_front.sv" > "$out/build$casters.log" 2>&1 || { tail -40 "$out/build$casters.log"; exit 1; }
done

# Every test with two casters, the number test with one and three
cd "$out"
status=0
for run in 2:mixed 2:after 2:ahead 2:full 2:big 2:strings 2:numbers 2:load 1:numbers 3:numbers \
           2:ts_rate 2:ts_beats 2:ts_stall 2:str_rate 2:str_single 2:str_array 2:array_stall 2:str_trail 2:short_records; do
  casters=${run%%:*}
  test=${run#*:}
  seed=1
  while [ "$seed" -le "$seeds" ]; do
    log="$out/$test.c$casters.$seed.log"
    "$out/obj$casters/tb_front" +test="$test" +seed="$seed" > "$log" 2>&1 || true
    grep -E "^(test $test:|strings:|empty strings:|trailing empty strings|window:|rate:|shared beats:|$test:)" "$log" || tail -n 5 "$log"
    grep -q ': 1 passed, 0 failed$' "$log" || status=1
    seed=$((seed + 1))
  done
done
exit $status
