#!/bin/sh
# Unit testbenches of the result, register and timestamp modules.
# Usage: tests/unit/back/run.sh [BUILD_DIR] [SEED]   (RTL_DIR sets the RTL folder)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${1:-$root/build/back/unit}
seed=${2:-1}
mkdir -p "$build"
status=0

run() {
  name=$1
  shift
  echo "== $name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
    -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1 || {
      echo "build of $name failed, see $build/$name.build.log"
      status=1
      return
    }
  "$build/$name/$name" +verilator+seed+"$seed" $PLUSARGS || status=1
}

models="$root/tb/models/ICGx1_ASAP7_75t_R.sv $root/tb/models/fakeram_256x64.sv"
common="$rtl/jce_sync.sv $rtl/jce_clock_gate.sv $rtl/jce_sram_256x64.sv"

python3 "$root/tests/unit/back/timestamp_cases.py" "$seed" 6000 > "$build/timestamp.vec"
PLUSARGS="+vectors=$build/timestamp.vec" run tb_timestamp $models $common \
  "$rtl/jce_timestamp.sv" "$root/tests/unit/back/tb_timestamp.sv"

PLUSARGS= run tb_regs $models $common \
  "$rtl/jce_regs.sv" "$rtl/jce_reg_port.sv" "$root/tests/unit/back/tb_regs.sv"

for casters in 2 3; do
  PLUSARGS= run tb_result -GN=$casters $models $common \
    "$rtl/jce_result.sv" "$root/tests/unit/back/tb_result.sv"
  PLUSARGS=+late "$build/tb_result/tb_result" +verilator+seed+"$seed" +late || status=1
done

exit $status
