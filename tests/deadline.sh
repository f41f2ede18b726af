#!/bin/sh
# Four-map deadline test at RTL
set -e
cd "$(dirname "$0")/.."

build=build/bench2/deadline
mkdir -p "$build"

# list the RTL in the order of design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# build the test
echo "deadline: building in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -O2 -j 4 --top-module rbd_deadline_tb -Irtl -Itb --Mdir "$build/obj" -o deadline \
  $rtl tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v tests/deadline_cells.v \
  tb/rbd_tb_ahb.sv tests/deadline_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "deadline: build failed, see $build/build.log"
  exit 1
}

# run it and keep the log
echo "deadline: running four 768-row maps of 1,024 columns"
"$build/obj/deadline" "$@" | tee "$build/run.log"
tail -n 20 "$build/run.log" | grep -q "^DEADLINE PASS$"
