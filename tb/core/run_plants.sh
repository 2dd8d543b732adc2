#!/bin/bash
# Run the core testbench on copies of the core with one planted fault each
# usage: run_plants.sh PLANTS BUILD_DIR TESTBENCH IMAGE_NAME=PATH...
set -uo pipefail
plants=$1; build=$2; control=$3; shift 3
mkdir -p "$build"
declare -A image
for pair in "$@"; do image[${pair%%=*}]=${pair#*=}; done

# The unchanged core must give no error on each image
run_args=(+out_limit=70 +period=300 +steps=100)
failed=0
for image_name in "${!image[@]}"; do
    if [ ! -x "$control" ]; then echo "core-plants: FAIL, no testbench binary $control"; exit 1; fi
    "$control" +image="${image[$image_name]}" "${run_args[@]}" > "$build/control-$image_name.log" 2>&1
    if ! grep -q "(0 errors)" "$build/control-$image_name.log"; then
        echo "core-plants: FAIL, the unchanged core has errors on $image_name"; failed=1
    fi
done

while IFS=$'\t' read -r name file image_name symptom expression; do
    case "$name" in ''|'#'*) continue ;; esac
    dir=$build/$name
    rm -rf "$dir" && mkdir -p "$dir/rtl"
    cp rtl/core/*.sv "$dir/rtl/"
    if ! tb/tools/plant.sh "rtl/core/$file" "$dir/rtl/$file" "$expression" > "$dir/plant.diff"; then
        echo "core-plants $name: FAIL, the fault was not planted"; failed=1; continue
    fi
    if ! verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
        --Mdir "$dir/obj" --top-module kh_core -CFLAGS "-std=c++17 -O1 -I$PWD/tb/arith -I$PWD/model" \
        "$dir/rtl/kh_core_pkg.sv" $(ls "$dir"/rtl/*.sv | grep -v kh_core_pkg) rtl/arith/*.sv tb/core/core_tb.cpp \
        $(ls "$PWD"/model/*.cpp | grep -v runner.cpp) > "$dir/build.log" 2>&1; then
        echo "core-plants $name: FAIL, the planted copy does not build"; failed=1; continue
    fi
    path=${image[$image_name]:-}
    if [ -z "$path" ] || [ ! -f "$path" ]; then
        echo "core-plants $name: FAIL, no image $image_name"; failed=1; continue
    fi
    "$dir/obj/Vkh_core" +image="$path" "${run_args[@]}" > "$dir/run.log" 2>&1
    if grep -q "(0 errors)" "$dir/run.log"; then
        echo "core-plants $name: FAIL, the planted fault was not caught"; failed=1; continue
    fi
    if ! grep -m1 -E "$symptom" "$dir/run.log" > "$dir/symptom"; then
        echo "core-plants $name: FAIL, caught with another symptom than '$symptom'"; tail -3 "$dir/run.log"; failed=1; continue
    fi
    echo "core-plants $name: caught, $(sed 's/^ *//' "$dir/symptom")"
done < "$plants"
exit $failed
