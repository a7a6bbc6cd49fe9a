#!/usr/bin/env bash
# Top-level MBIST on SRAM models with injected faults: every fault kind on
# every SRAM type must be flagged, the run with no fault must pass, and the
# runs with the injection turned off must report the missed fault. With
# --bypassed, the controllers' result is tied low (a patched copy of the
# RTL), and every fault must be reported as missed instead.
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
out="${OUT:-$root/build/mbist_faults}"
mode=${1:-normal}
cd "$root"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/manuka_rast.json"))["files"]))')
if [ "$mode" = --bypassed ]; then
  out="$out/bypassed"
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl/common"
  cp rtl/common/mbist.sv "$out/rtl/common/"
  if ! patch --quiet -d "$out" -p1 < tests/faults/mbist_result_bypassed.patch \
      || cmp -s rtl/common/mbist.sv "$out/rtl/common/mbist.sv"; then
    echo "FAIL: the bypass patch does not apply to rtl/common/mbist.sv"
    exit 1
  fi
  files=${files/rtl\/common\/mbist.sv/$out/rtl/common/mbist.sv}
fi
mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
    -j "${JOBS:-2}" --top-module manuka_tb -Mdir "$out/obj" -o bench $files tb/manuka_tb.sv \
    tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
    tests/unit/tile/ICGx2_ASAP7_75t_R.sv > "$out/build.log" 2>&1; then
  echo "FAIL: the bench does not build (see $out/build.log)"
  exit 1
fi

# One instance of each type, the table's and a partition's for the widest
targets=(
  "fakeram_256x128 u_table.u_sram1"
  "fakeram_256x128 u_tile3.g_list[1]"
  "fakeram_256x64 u_tile1.u_pixel_out.g_buffer[0]"
  "fakeram7_256x32 u_tile2.u_sorter.g_buffer[1]"
)
kinds="stuck0 stuck1 rise fall alias open coupling"
passed=0
failed=0

# Runs a case; expect is pass (BENCH PASS with the fault flagged) or miss
# (BENCH FAIL on the missed fault)
run_case() {
  local name=$1 expect=$2
  shift 2
  if [ "$mode" = --bypassed ] && [ "$expect" = pass ]; then
    expect=miss
  fi
  local log="$out/$name.log"
  "$out/obj/bench" +test=mbist "$@" +period_ns=0.938 > "$log" 2>&1
  local verdict=wrong
  local faults last
  faults=$(grep -c "^NOTE .*: fault " "$log")
  last=$(grep "^BENCH" "$log" | tail -n 1)
  if [ "$expect" = clean ]; then
    if [ "$last" = "BENCH PASS" ] && [ "$faults" -eq 0 ]; then
      verdict=ok
    fi
  elif [ "$expect" = pass ]; then
    if [ "$last" = "BENCH PASS" ] && [ "$faults" -eq 1 ] \
        && grep -q "BIST pass with [a-z0-9]* in " "$log" && ! grep -q "BENCH FAIL" "$log"; then
      verdict=ok
    fi
  else
    if grep -q "BENCH FAIL.*MBIST missed the fault" "$log" && ! grep -q "^BENCH PASS" "$log"; then
      verdict=ok
    fi
  fi
  if [ "$verdict" = ok ]; then
    passed=$((passed + 1))
    echo "pass $name ($expect)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($expect, see $log)"
  fi
}

run_case clean clean

for target in "${targets[@]}"; do
  read -r type instance <<< "$target"
  tag=$(echo "$instance" | tr -d '[]' | tr '.' '_')
  for kind in $kinds; do
    run_case "${type}_${tag}_$kind" pass "+${type}_fault=$kind" "+${type}_fault_instance=$instance"
  done
  # Seen to fail: the same fault with the models' injection turned off
  run_case "${type}_${tag}_stuck1_off" miss "+${type}_fault=stuck1" \
    "+${type}_fault_instance=$instance" +sram_faults_off
done

echo "mbist faults: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
