#!/bin/bash
# Load the block's abstract and model at a top level; usage: check_views_load.sh LEF LIBERTY TOP LOG
set -o pipefail
lef=$1 model=$2 top=$3 log=$4

CHECK_LEF=$lef CHECK_MODEL=$model CHECK_TOP=$top \
    openroad -exit -no_init -no_splash -threads "${THREADS:-4}" -log "$log" scripts/check_views_load.tcl > /dev/null 2>&1
status=$?

# Any error fails, and so does a warning once the block's views are read
messages=$(sed -n '/^block views: begin$/,$p' "$log" | grep -E "^\[(ERROR|WARNING)|^Error")
errors=$(grep -c -E "^\[ERROR|^Error" "$log")
block_warnings=$(grep -c "^\[WARNING" <<< "$messages")
grep -E "^block:" "$log"
grep -E "^\[ERROR|^Error" "$log" | head -n 3
grep -m 5 "^\[WARNING" <<< "$messages"
grep -q "^block views: end$" "$log" || status=1
if [ $status -ne 0 ] || [ "$errors" -ne 0 ] || [ "$block_warnings" -ne 0 ]; then
    echo "FAIL check_views_load: exit $status, $errors errors, $block_warnings warnings about the block"
    exit 1
fi
echo "PASS check_views_load: $lef and $model load and link at the top level, no error, no warning about the block"
