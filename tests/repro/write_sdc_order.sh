#!/bin/bash
# write_sdc run several times on the final database, each in a session of its own at the flow's
# thread count, with the number of distinct files and of distinct files once their lines are sorted
set -eo pipefail
runs=${REPRO_RUNS:-4}
threads=${REPRO_THREADS:-8}
out=build/repro/write_sdc
test -f build/final/plane_setup.odb || { echo "FAIL: build/final/plane_setup.odb is missing"; exit 1; }
mkdir -p $out
for run in $(seq 1 $runs); do
    REPRO_OUTPUT=$out/func_$run.sdc openroad -exit -no_init -no_splash -threads $threads tests/repro/write_sdc_order.tcl \
        > $out/run_$run.log 2>&1 &
done
wait
for run in $(seq 1 $runs); do
    test -s $out/func_$run.sdc || { echo "FAIL: run $run wrote no SDC"; exit 1; }
done
echo "as written: $(md5sum $out/func_*.sdc | cut -d' ' -f1 | sort -u | wc -l) distinct files of $runs"
echo "lines sorted: $(for file in $out/func_*.sdc; do sort $file | md5sum; done | sort -u | wc -l) distinct files of $runs"
