#!/bin/bash
# Planted faults against the scheduled core testbench, each of which must fail with its symptom
# usage: run_plants.sh PLANTS BUILD_DIR TESTBENCH CASES_DIR (SCHED_RTL and SCHED_MODEL from the environment)
set -uo pipefail
plants=$1; build=$2; bench=$3; cases=$4
rtl=${SCHED_RTL:-rtl/sched}
model=${SCHED_MODEL:-model}
jobs_max=${PLANT_JOBS:-4}
mkdir -p "$build"
if [ ! -x "$bench" ]; then echo "tb-sched-plants: FAIL, no testbench binary $bench"; exit 1; fi
figures="+out_limit=$(( 87 - $(python3 tb/tools/doc_latency.py doc/core.rst T_dac) - $(python3 tb/tools/doc_latency.py doc/core.rst T_state) + 1 ))" \
    || { echo "tb-sched-plants: FAIL, no latency figures"; exit 1; }

run_bench() {
    local binary=$1 image=$2 test=$3 log=$4 stim=
    case "$(basename "$image")" in forced*) stim=+stim=$cases/forced.stim ;; esac
    "$binary" +image="$image" +test="$test" $stim $figures > "$log" 2>&1
}

# The unchanged RTL must pass every image and test that a plant uses
failed=0
while IFS=$'\t' read -r name image test symptom kind rest; do
    case "$name" in ''|'#'*) continue ;; esac
    log=$build/control-$image-$test.log
    [ -f "$log" ] && continue
    if ! run_bench "$bench" "$cases/$image.image.json" "$test" "$log"; then
        echo "tb-sched-plants: FAIL, the unchanged RTL fails $image $test ($(tail -1 "$log"))"; failed=1
    fi
done < "$plants"
[ $failed = 0 ] || exit 1

plant_one() {
    local name=$1 image=$2 test=$3 symptom=$4 kind=$5 rest=$6
    local dir=$build/$name binary=$bench path=$cases/$image.image.json
    rm -rf "$dir" && mkdir -p "$dir"
    if [ "$kind" = image ]; then
        path=$dir/$image.image.json
        if ! python3 tb/sched/corrupt_image.py "$cases/$image.image.json" "$rest" -o "$path" > "$dir/plant.log" 2>&1; then
            echo "FAIL, the image was not corrupted ($(tail -1 "$dir/plant.log"))" > "$dir/result"; return
        fi
    else
        local file=${rest%%$'\t'*} expression=${rest#*$'\t'}
        mkdir -p "$dir/rtl"
        cp "$rtl"/*.sv "$dir/rtl/"
        if ! tb/tools/plant.sh "$rtl/$file" "$dir/rtl/$file" "$expression" > "$dir/plant.diff" 2>&1; then
            echo "FAIL, the fault was not planted" > "$dir/result"; return
        fi
        if ! verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
            --Mdir "$dir/obj" --top-module kh_sched_core -CFLAGS "-std=c++17 -O1 -I$(realpath "$model")" \
            $(ls "$rtl"/../core/kh_core_pkg.sv "$dir"/rtl/*_pkg.sv 2>/dev/null) $(ls "$dir"/rtl/*.sv | grep -v _pkg.sv) \
            $(ls "$rtl"/../core/kh_table.sv "$rtl"/../arith/*.sv) tb/sched/sched_tb.cpp \
            $(ls "$(realpath "$model")"/*.cpp | grep -v runner.cpp) > "$dir/build.log" 2>&1; then
            echo "FAIL, the planted copy does not build" > "$dir/result"; return
        fi
        binary=$dir/obj/Vkh_sched_core
    fi
    run_bench "$binary" "$path" "$test" "$dir/run.log"
    if grep -q "(0 errors)" "$dir/run.log" || ! grep -q "FAIL" "$dir/run.log"; then
        echo "FAIL, the planted fault was not caught" > "$dir/result"; return
    fi
    if ! grep -m1 -E "$symptom" "$dir/run.log" > "$dir/symptom"; then
        echo "FAIL, caught with another symptom than '$symptom'" > "$dir/result"; return
    fi
    echo "caught, $(sed 's/^ *//' "$dir/symptom")" > "$dir/result"
}

names=()
while IFS=$'\t' read -r name image test symptom kind rest; do
    case "$name" in ''|'#'*) continue ;; esac
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do sleep 1; done
    plant_one "$name" "$image" "$test" "$symptom" "$kind" "$rest" &
done < "$plants"
wait

for name in "${names[@]}"; do
    result=$(cat "$build/$name/result" 2>/dev/null || echo "FAIL, no result")
    echo "tb-sched-plants $name: $result"
    case "$result" in caught*) ;; *) failed=1 ;; esac
done
exit $failed
