#!/bin/bash
# The clock-tree stage's repair, legalization and mirroring, run several times from one tree
# database at the given thread count, with the number of distinct results after each step
set -eo pipefail
tree=${1:-build/cts/tree.odb}
runs=${REPRO_RUNS:-2}
threads=${REPRO_THREADS:-8}
out=build/repro/mirroring
test -f "$tree" || { echo "FAIL: $tree is missing"; exit 1; }
mkdir -p $out
for run in $(seq 1 $runs); do
    REPRO_TREE=$tree REPRO_THREADS=$threads REPRO_OUTPUT=$out/cells_${threads}_$run \
        FUNC_SDC=${FUNC_SDC:-constraints/plane_setup_func.sdc} \
        openroad -exit -no_init -no_splash -threads $threads tests/repro/mirroring_threads.tcl \
        > $out/run_${threads}_$run.log 2>&1 &
done
wait
for step in repair legal mirrored; do
    for run in $(seq 1 $runs); do
        test -s $out/cells_${threads}_${run}_$step.txt || { echo "FAIL: run $run wrote no $step list"; exit 1; }
    done
    echo "$step, $threads threads: $(md5sum $out/cells_${threads}_*_$step.txt | cut -d' ' -f1 | sort -u | wc -l) distinct results of $runs"
done
grep -h "DPL-0020" $out/run_${threads}_*.log
