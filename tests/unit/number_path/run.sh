#!/bin/sh
# Number path unit test in Verilator: the real table with directed and random
# numbers, then a table made to reach the undecided rounding of step 5.
# Usage: run.sh [BUILD_DIR] [make_vectors.py options for the first run]
# (RTL_DIR sets the RTL folder)
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
here="$root/tests/unit/number_path"
out=$(realpath -m "${1:-$root/build/num/unit}")
[ $# -gt 0 ] && shift

mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_number_path -Mdir "$out/obj" -o tb_number_path \
  "$root/tb/models/ICGx1_ASAP7_75t_R.sv" "$root/tb/models/fakeram_256x128.sv" \
  "$rtl/jce_clock_gate.sv" "$rtl/jce_sram_256x128.sv" \
  "$rtl/jce_pow5_table.sv" "$rtl/jce_caster.sv" \
  "$here/tb_number_path.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
python3 "$here/make_vectors.py" "$out/main" "$@"
(cd "$out/main" && "$out/obj/tb_number_path" +seed=1) || status=1
python3 "$here/make_vectors.py" "$out/forced" --forced-table
(cd "$out/forced" && "$out/obj/tb_number_path" +seed=2) || status=1
exit $status
