#!/usr/bin/env bash
# Four-state reset simulation, on the RTL or a netlist, from several start states
# usage: reset_x.sh OUT_DIR rtl|NETLIST NAME=COMMAND...
# Each COMMAND runs the simulator for one start state and can use $FILES (a
# file list), $TOP and $PLUSARGS.
set -u -o pipefail

out=$1
design=$2
shift 2
fail() { echo "reset_x: FAIL, $*"; exit 1; }

[ $# -gt 0 ] || fail "no start states given"
mkdir -p "$out/cells"

# Sources
: > "$out/files.f"
if [ "$design" = rtl ]; then
  python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"], sep="\n")' \
    "${DESIGN_JSON:-design.json}" >> "$out/files.f" || fail "can't read ${DESIGN_JSON:-design.json}"
  printf '%s\n' tb/models/*.sv >> "$out/files.f"
else
  [ -f "$design" ] || fail "no netlist $design"
  # The kit gives RVT models only, so the LVT and SLVT ones are renamed copies
  # made here at run time, without the shared primitives.
  for file in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
    echo "$file" >> "$out/files.f"
    for vt in L SL; do
      copy=$out/cells/$(basename "$file" .v)_$vt.v
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" \
        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$copy"
      echo "$copy" >> "$out/files.f"
    done
  done
  printf '%s\n' tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv "$design" >> "$out/files.f"
fi
echo tb/reset_x_tb.sv >> "$out/files.f"

# One run for each start state
export FILES=$out/files.f TOP=reset_x_tb PLUSARGS=
failed=()
unknown=0
for run in "$@"; do
  name=${run%%=*}
  command=${run#*=}
  eval "$command" > "$out/$name.log" 2>&1
  status=$?
  summary=$(grep -E '^reset_x: [0-9]+ core' "$out/$name.log" | tail -n 1)
  echo "$name: ${summary:-no result} (exit $status)"
  if [ -z "$summary" ]; then
    failed+=("$name")
    continue
  fi
  count=$(echo "$summary" | sed -E 's/.* ([0-9]+) unknown.*/\1/')
  unknown=$((unknown + count))
  if [ "$status" -ne 0 ]; then
    failed+=("$name")
    grep -m 3 -E 'ERROR' "$out/$name.log"
  fi
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "reset_x: $# start states on $design, $unknown samples with an unknown control output: PASS"
else
  echo "reset_x: $# start states on $design, $unknown samples with an unknown control output, failed: ${failed[*]}: FAIL"
  exit 1
fi
