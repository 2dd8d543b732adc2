#!/bin/sh
# Out-of-context synthesis of one arithmetic unit: synth.sh OUT TOP LUTS [NAME=VALUE ...]
set -eu

out=$1
top=$2
luts=$3
shift 3

mkdir -p "$out"

widelut=""
if [ "$luts" = "nowidelut" ]; then
  widelut="-nowidelut"
fi

params=""
for assignment in "$@"; do
  params="$params -G $assignment"
done

yosys -q -l "$out/yosys.log" -p "
  read_slang --top $top$params rtl/arith/kh_fdp.sv rtl/arith/kh_recip.sv flow/ooc/ooc_ports.sv
  synth_ecp5 -top $top $widelut -json $out/$top.json
  tee -q -o $out/stat.txt stat
"
