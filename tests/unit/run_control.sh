#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

build_root="${BUILD_DIR:-build/unit_control}"
mkdir -p "$build_root"
kit_sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
kit_cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
threads=4

# BUILD
build() {
    local top="$1"
    local name="$2"
    shift 2
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DUNIT_DELAY= -j "$threads" \
        --top-module "$top" -Mdir "$build_root/$name" -o "$name" \
        "$@" > "$build_root/$name.build.log" 2>&1 || {
        tail -20 "$build_root/$name.build.log"
        echo "UNIT FAIL: $name does not build"
        exit 1
    }
}

# LINT
# The whole top, with the kit models, must pass Verilator's lint with every warning on.
verilator --lint-only -Wall --timing --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    tests/unit/lint.vlt rtl/*.sv \
    "$kit_sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$kit_sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$kit_cells/primitives.v" "$kit_cells/sky130_fd_sc_hd.v" \
    --top-module cfr > "$build_root/lint.log" 2>&1 || {
    grep '^%' "$build_root/lint.log" | head -20
    echo "UNIT FAIL: lint of cfr"
    exit 1
}

# Each bench is built twice: with the RTL synchronizer, and with a stand-in that lets each bit
# cross one cycle late at random, as metastability may.
bridge_files="rtl/cfr_regs.sv rtl/cfr_reg_bridge.sv rtl/cfr_core_regs.sv rtl/cfr_capture.sv
    rtl/cfr_sram_512x32.sv rtl/cfr_clock_gate.sv rtl/cfr_reset_sync.sv
    $kit_sram/sky130_sram_2kbyte_1rw1r_32x512_8.v $kit_cells/primitives.v $kit_cells/sky130_fd_sc_hd.v"
fifo_files="rtl/cfr_out_fifo.sv rtl/cfr_reset_sync.sv"

build fifo_tb fifo_tb tests/unit/fifo_tb.sv $fifo_files rtl/cfr_sync.sv
build fifo_tb fifo_tb_jitter tests/unit/fifo_tb.sv $fifo_files tests/unit/sync_jitter.sv
build bridge_tb bridge_tb tests/unit/bridge_tb.sv $bridge_files rtl/cfr_sync.sv
build bridge_tb bridge_tb_jitter tests/unit/bridge_tb.sv $bridge_files tests/unit/sync_jitter.sv

# RUNS
passed=0
failed=0

run() {
    local top="$1"
    shift
    local name="$top $*"
    local log="$build_root/$top.$(echo "$*" | tr ' +=' '_..').log"
    if timeout 600 "$build_root/$top/$top" "$@" > "$log" 2>&1 \
        && [ "$(grep -v '^- ' "$log" | grep -v 'Reading\|Writing' | tail -1)" = "UNIT PASS" ]; then
        echo "pass  $name"
        passed=$((passed + 1))
    else
        grep -m 10 'ERROR\|UNIT FAIL\|%Error' "$log" || tail -5 "$log"
        echo "FAIL  $name (log $log)"
        failed=$((failed + 1))
    fi
}

for bench in fifo_tb fifo_tb_jitter; do
    for phase in 0 3 6667 13330; do
        run $bench +phase_ps=$phase +seed=$((phase + 1))
    done
    run $bench +phase_ps=0 +drift_ps=1 +seed=7
done

for bench in bridge_tb bridge_tb_jitter; do
    for seed in 1 2 3 4; do
        run $bench +seed=$seed
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
