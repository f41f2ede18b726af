#!/bin/sh
# Four-map deadline test at RTL or on a netlist
set -e
cd "$(dirname "$0")/.."

build=${DEADLINE_BUILD:-build/bench2/deadline}
netlist=""

# read the options, and pass the rest to the test as plusargs
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)
      netlist=$2
      shift 2
      ;;
    *)
      break
      ;;
  esac
done
mkdir -p "$build"

if [ -z "$netlist" ]; then

  # list the RTL in the order of design.json
  rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-design.json}")
  design="$rtl tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v tests/deadline_cells.v"
  defines=""

else

  # check the netlist
  test -f "$netlist" || {
    echo "deadline: netlist $netlist is missing"
    echo "DEADLINE FAIL"
    exit 1
  }
  echo "deadline: netlist $netlist, $(grep -c -E '^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) ' "$netlist") cells"

  # Write the kit's combinational models, and own sequential and clock gate ones, once for each threshold
  # voltage in the netlist. The kit has Verilog for RVT only, and the other flavors have the same functions under
  # their own suffix. The own models are written for LVT.
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  : > "$build/cells.v"
  : > "$build/sequential.v"
  for flavor in $(grep -o -E '_ASAP7_75t_(L|R|SL) ' "$netlist" | sort -u | sed 's/^_ASAP7_75t_//'); do
    sed "s/_ASAP7_75t_L\b/_ASAP7_75t_$flavor/g" tb/models/asap7_sequential.v tests/deadline_cells.v >> "$build/sequential.v"
    for group in SIMPLE INVBUF AO OA; do
      sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_$flavor/g" "$kit/asap7sc7p5t_${group}_RVT_TT_201020.v" >> "$build/cells.v" || {
        echo "deadline: the kit's $group models were not found in $kit"
        echo "DEADLINE FAIL"
        exit 1
      }
    done
  done

  # add empty tap, fill and decap cells
  grep -o -E '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(L|R|SL) ' "$netlist" | sort -u |
    sed 's/^ *\(.*\) $/module \1;\nendmodule/' >> "$build/cells.v"

  # Verilator reads no UDP table. The kit's files guard each table with a macro, so defining every
  # guard skips the tables, which only the kit's sequential cells use. Own models replace those.
  defines=$(grep -o -E '^`define _udp_def_[A-Za-z0-9_]+' "$build/cells.v" | sort -u | sed 's/^`define /-D/' | tr '\n' ' ')
  design="$netlist $build/cells.v $build/sequential.v tb/models/fakeram7_64x256.v
    tb/models/fakeram_256x64.v"
fi

# build the test
echo "deadline: building in $build"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -O2 -j 4 --top-module rbd_deadline_tb -Irtl -Itb --Mdir "$build/obj" -o deadline $defines \
  $design tb/rbd_tb_ahb.sv tests/deadline_tb.sv > "$build/build.log" 2>&1 || {
  grep -m 5 "%Error" "$build/build.log"
  echo "deadline: build failed, see $build/build.log"
  exit 1
}
echo "deadline: built in $(($(date +%s) - start)) s"

# run it and keep the log
echo "deadline: running four 768-row maps of 1,024 columns"
start=$(date +%s)
"$build/obj/deadline" "$@" | tee "$build/run.log"
echo "deadline: ran in $(($(date +%s) - start)) s"
tail -n 20 "$build/run.log" | grep -q "^DEADLINE PASS$"
