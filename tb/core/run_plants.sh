#!/bin/bash
# Run the core testbench on copies of the core with one planted fault each
# usage: run_plants.sh PLANTS BUILD_DIR TESTBENCH IMAGE_NAME=PATH...
set -uo pipefail
plants=$1; build=$2; control=$3; shift 3
mkdir -p "$build"
declare -A image
for pair in "$@"; do image[${pair%%=*}]=${pair#*=}; done
run_args=(+out_limit=70 +period=300 +steps=100)
jobs_max=${PLANT_JOBS:-4}

# The unchanged core must give no error on each image
failed=0
if [ ! -x "$control" ]; then echo "core-plants: FAIL, no testbench binary $control"; exit 1; fi
for image_name in "${!image[@]}"; do
    "$control" +image="${image[$image_name]}" "${run_args[@]}" > "$build/control-$image_name.log" 2>&1
    if ! grep -q "(0 errors)" "$build/control-$image_name.log"; then
        echo "core-plants: FAIL, the unchanged core has errors on $image_name"; failed=1
    fi
done

plant_one() {
    local name=$1 file=$2 image_name=$3 symptom=$4 expression=$5
    local dir=$build/$name
    rm -rf "$dir" && mkdir -p "$dir/rtl"
    cp rtl/core/*.sv "$dir/rtl/"
    if ! tb/tools/plant.sh "rtl/core/$file" "$dir/rtl/$file" "$expression" > "$dir/plant.diff" 2>&1; then
        echo "FAIL, the fault was not planted" > "$dir/result"; return
    fi
    if ! verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        --Mdir "$dir/obj" --top-module kh_core -CFLAGS "-std=c++17 -O1 -I$PWD/tb/arith -I$PWD/model" \
        "$dir/rtl/kh_core_pkg.sv" $(ls "$dir"/rtl/*.sv | grep -v kh_core_pkg) rtl/arith/*.sv tb/core/core_tb.cpp \
        $(ls "$PWD"/model/*.cpp | grep -v runner.cpp) > "$dir/build.log" 2>&1; then
        echo "FAIL, the planted copy does not build" > "$dir/result"; return
    fi
    local path=${image[$image_name]:-}
    if [ -z "$path" ] || [ ! -f "$path" ]; then
        echo "FAIL, no image $image_name" > "$dir/result"; return
    fi
    "$dir/obj/Vkh_core" +image="$path" "${run_args[@]}" > "$dir/run.log" 2>&1
    if grep -q "(0 errors)" "$dir/run.log"; then
        echo "FAIL, the planted fault was not caught" > "$dir/result"; return
    fi
    if ! grep -m1 -E "$symptom" "$dir/run.log" > "$dir/symptom"; then
        echo "FAIL, caught with another symptom than '$symptom'" > "$dir/result"; return
    fi
    echo "caught, $(sed 's/^ *//' "$dir/symptom")" > "$dir/result"
}

names=()
while IFS=$'\t' read -r name file image_name symptom expression; do
    case "$name" in ''|'#'*) continue ;; esac
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do sleep 1; done
    plant_one "$name" "$file" "$image_name" "$symptom" "$expression" &
done < "$plants"
wait

for name in "${names[@]}"; do
    result=$(cat "$build/$name/result" 2>/dev/null || echo "FAIL, no result")
    echo "core-plants $name: $result"
    case "$result" in caught*) ;; *) failed=1 ;; esac
done
exit $failed
