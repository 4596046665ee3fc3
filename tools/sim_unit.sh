#!/bin/sh
# One unit-bench run in Poppy: FILE_LIST TOP SEED LOG [options...]
# A run passes only if Poppy exits 0 and the last BENCH line says PASS.
list=$1
top=$2
seed=$3
log=$4
shift 4

poppy sim -f "$list" --top "$top" --seed "$seed" "$@" > "$log" 2>&1
status=$?

last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "FAIL $top seed $seed $*"
    tail -n 5 "$log"
    exit 1
fi
echo "PASS $top seed $seed $*"
