#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/charleston/datapath/smoke}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$root"

# sources from the design description; extra files on the command line come after them
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ps/1ps \
    --top-module datapath_tb --Mdir "$build" -o datapath_tb \
    ${TB:-tests/datapath/datapath_tb.sv} $sources "$@" sim/macros/*.v sim/cells/*.v \
    "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

"$build/datapath_tb" | tee "$build/run.log"
grep -qx PASS "$build/run.log"
