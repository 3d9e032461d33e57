#!/usr/bin/env bash
# Idle and sustained activity of the workload run on the layout netlist, for scripts/idle_power.tcl
set -euo pipefail

database=${1:?database}
netlist=${2:?netlist written from the database}
cells=build/checks/cells/asap7_cells.v
out=build/checks/power
mkdir -p $out

for tool in verilator openroad; do
    command -v $tool > /dev/null || { echo "FAIL idle_power: $tool not found"; exit 1; }
done
for file in $database $netlist $cells tb/plane_setup_tb.sv tests/power/power_tb.sv rtl/models/*.sv; do
    [ -f $file ] || { echo "FAIL idle_power: $file is missing"; exit 1; }
done
if [ $database -nt $netlist ]; then
    echo "FAIL idle_power: $netlist is older than $database"
    exit 1
fi

# The analysis reads the extraction beside the database, so a missing one stops the run before the simulation.
spef=${database%.*}.spef
[ -f $spef ] || { echo "FAIL idle_power: no extraction $spef beside $database"; exit 1; }
if [ $database -nt $spef ]; then
    echo "FAIL idle_power: extraction $spef is older than $database"
    exit 1
fi

# Netlist simulation
# Only a few thousand cycles run, so the C++ is built without optimization, which shortens the build.
start=$(date +%s)
simulator=$out/obj/power_sim
if [ ! -x $simulator ] || [ -n "$(find $netlist $cells tb tests/power rtl/models -newer $simulator -name '*.*v' | head -n 1)" ]; then
    verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -j ${VERILATOR_JOBS:-4} -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module power_tb -Itb --Mdir $out/obj -o power_sim \
        tests/power/power_tb.sv tb/plane_setup_tb.sv $netlist $cells rtl/models/*.sv > $out/build.log 2>&1 \
        || { tail -n 20 $out/build.log; echo "FAIL idle_power: Verilator could not build"; exit 1; }
fi
build_seconds=$(( $(date +%s) - start ))

# Workload run for its windows, then one run for each window's dump
run_bench() {
    local log=$1
    shift
    $simulator +test=workload +period_ns=1.111 "$@" > $log 2>&1 || true
    if grep -q "ERROR\|BENCH FAIL\|%Error" $log; then
        grep -m 3 "ERROR\|BENCH FAIL\|%Error" $log
        echo "FAIL idle_power: the workload run failed on the netlist (log $log)"
        exit 1
    fi
}

start=$(date +%s)
run_bench $out/workload.log
grep -qx "BENCH PASS" $out/workload.log || { echo "FAIL idle_power: no BENCH PASS in $out/workload.log"; exit 1; }
figure() {
    local value
    value=$(sed -n "s/^FIGURE $1 //p" $out/workload.log)
    [ -n "$value" ] || { echo "FAIL idle_power: no FIGURE $1 in $out/workload.log" >&2; exit 1; }
    echo $value
}
steady_start=$(figure steady_start_ns)
steady_end=$(figure steady_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
run_bench $out/steady.log +dump_file=$out/steady.vcd +dump_from_ns=$steady_start +dump_to_ns=$steady_end
run_bench $out/idle.log +dump_file=$out/idle.vcd +dump_from_ns=$idle_start +dump_to_ns=$idle_end
echo "netlist simulation: build $build_seconds s, three runs $(( $(date +%s) - start )) s"
echo "sustained window $steady_start to $steady_end ns, idle window $idle_start to $idle_end ns"

POWER_DATABASE=$database POWER_STEADY_VCD=$out/steady.vcd POWER_IDLE_VCD=$out/idle.vcd \
    openroad -exit -no_init -no_splash -threads 4 scripts/idle_power.tcl > $out/analysis.log 2>&1 || true
grep -E "^(parasitics|activity|sustained|idle|PASS|FAIL)" $out/analysis.log || true
grep -q "^PASS idle_power" $out/analysis.log
