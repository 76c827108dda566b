#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
jobs=${UNIT_JOBS:-4}
python=${PYTHON:-python3}
seeds=${UNIT_SEEDS:-"1 2"}
rtl=$root/rtl
here=$root/tests/unit

if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for tool in verilator "$python"; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# UNITS
# With no arguments every unit runs, lint first.
units=(lint error peak_detect shaper symbol_in cancel delay cpg_pool chain)
if [ $# -gt 0 ]; then
  units=("$@")
fi

mkdir -p "$build"
passed=0
failed=0
failed_names=()

# The kit's cell and memory models are read in place and kept out of the lint.
waiver=$build/kit.vlt
printf '`verilator_config\nlint_off -file "%s/*"\n' "$PDK_ROOT" > "$waiver"
kit_cells=(-DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v")
table_macro=$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v
line_macro=$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v

pool_files=("${kit_cells[@]}" "$table_macro" "$rtl/cfr_cpg_pool.sv" "$rtl/cfr_cpg.sv" "$rtl/cfr_clock_gate.sv"
            "$rtl/cfr_sram_512x32.sv")
delay_files=("$line_macro" "$rtl/cfr_delay.sv" "$rtl/cfr_sram_256x32.sv")

record() {
  local name=$1
  local log=$2
  if [ -f "$log" ] && [ "$(grep -E '^UNIT (PASS|FAIL)' "$log" | tail -1)" = "UNIT PASS" ] \
     && ! grep -q -E '^(FAIL|UNIT FAIL)' "$log"; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (see $log)"
    failed=$((failed + 1))
    failed_names+=("$name")
  fi
}

# Builds the bench of a unit once per parameter value and runs it from random start states.
# The memory model prints every access, which is dropped here.
run_bench() {
  local unit=$1
  local parameter=$2
  shift 2
  local dir=$build/$unit
  local name=$unit${parameter:+ $parameter}
  local tag=${parameter:-default}
  local obj=$dir/obj_${tag//=/_}
  mkdir -p "$dir"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique --top-module "cfr_${unit}_tb" ${parameter:+-G$parameter} \
       -Mdir "$obj" "$waiver" "$@" "$here/cfr_${unit}_tb.sv" > "$dir/build_$tag.log" 2>&1; then
    echo "FAIL  $name: build failed (see $dir/build_$tag.log)"
    failed=$((failed + 1))
    failed_names+=("$name")
    return
  fi
  for seed in $seeds; do
    local log=$dir/run_${tag}_seed$seed.log
    (cd "$dir" && "$obj/Vcfr_${unit}_tb" +vectors="$dir" +verilator+rand+reset+2 +verilator+seed+"$seed") 2>&1 \
      | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > "$log"
    record "$name seed $seed" "$log"
  done
}

make_vectors() {
  local unit=$1
  mkdir -p "$build/$unit"
  if ! "$python" "$here/vectors.py" "$unit" "$build/$unit"; then
    echo "FAIL  $unit: vector generation failed"
    failed=$((failed + 1))
    failed_names+=("$unit vectors")
    return 1
  fi
}

lint() {
  local top=$1
  shift
  local log=$build/lint/$top.log
  mkdir -p "$build/lint"
  if verilator --lint-only -Wall --top-module "$top" "$waiver" "$@" > "$log" 2>&1; then
    echo "pass  lint $top"
    passed=$((passed + 1))
  else
    echo "FAIL  lint $top (see $log)"
    failed=$((failed + 1))
    failed_names+=("lint $top")
  fi
}

for unit in "${units[@]}"; do
  case $unit in
    lint)
      for top in cfr_error cfr_peak_detect cfr_shaper cfr_symbol_in cfr_cancel; do
        lint "$top" "$rtl/$top.sv"
      done
      lint cfr_delay "${delay_files[@]}"
      lint cfr_cpg "${kit_cells[@]}" "$rtl/cfr_cpg.sv" "$rtl/cfr_clock_gate.sv"
      for count in 3 4 5; do
        lint cfr_cpg_pool -GN_CPG=$count "${pool_files[@]}"
      done
      ;;
    error | peak_detect | shaper | cancel)
      make_vectors "$unit" && run_bench "$unit" "" "$rtl/cfr_$unit.sv"
      ;;
    symbol_in)
      run_bench symbol_in "" "$rtl/cfr_symbol_in.sv"
      ;;
    delay)
      run_bench delay "" "${delay_files[@]}"
      ;;
    cpg_pool)
      if make_vectors cpg_pool; then
        for count in 3 4 5; do
          run_bench cpg_pool "N_CPG=$count" "${pool_files[@]}"
        done
      fi
      ;;
    chain)
      if make_vectors chain; then
        for count in 3 4 5; do
          run_bench chain "N_CPG=$count" "${pool_files[@]}" "$line_macro" "$rtl/cfr_symbol_in.sv" \
            "$rtl/cfr_shaper.sv" "$rtl/cfr_peak_detect.sv" "$rtl/cfr_error.sv" "$rtl/cfr_delay.sv" \
            "$rtl/cfr_sram_256x32.sv" "$rtl/cfr_cancel.sv"
        done
      fi
      ;;
    *)
      echo "FAIL  $unit: no such unit"
      failed=$((failed + 1))
      failed_names+=("$unit")
      ;;
  esac
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
