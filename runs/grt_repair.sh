#!/bin/bash
# Repair on the global routes, one probe run

# Runs the global-route stage of the top on a copy of a trial's clock tree, with runs/grt_repair.tcl in place
# of the stage's hook. GRT_WORK is the copy's orfs folder (results/asap7/rxeq/base/4_cts.odb and .sdc in it),
# GRT_DESIGN the config.mk of the trial, GRT_VIEWS the tile's views. GRT_* of the probe pass through.
set -euo pipefail
name=${1:?probe name}
repo=$(cd "$(dirname "$0")/.." && pwd)
work=${GRT_WORK:?orfs folder of the copy}
design=${GRT_DESIGN:-$repo/flow/rxeq/config.mk}
views=${GRT_VIEWS:-$repo/build/rxeq_tile/views}
logs=$work/logs/asap7/rxeq/base
router=$(sed -n 's/^PNR_TOOL := //p' "$repo/tools/tools.mk")
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DHL* DLL*'

echo "probe $name: global route of $work/results/asap7/rxeq/base/4_cts.odb"
rm -f "$work/results/asap7/rxeq/base/5_1_grt.odb"
GRT_PROBE_NAME=$name make --no-print-directory -f /opt/orfs/flow/Makefile \
  DESIGN_CONFIG="$design" WORK_HOME="$work" OPENROAD_EXE="$router" NUM_CORES=4 \
  DONT_USE_CELLS="$dont_use" HARDENED_BLOCKS=rxeq_tile TILE_VIEWS="$views" \
  POST_GLOBAL_ROUTE_TCL="$repo/runs/grt_repair.tcl" do-5_1_grt > "$work/$name.make.log" 2>&1 \
  || { tail -30 "$work/$name.make.log"; exit 1; }
cp "$logs/5_1_grt.log" "$work/$name.log"

# Summary
grep -E "^$name: |Inserted [0-9]+ hold|taken back|RSZ-0051" "$work/$name.log" | sed "s/^/probe $name: /" || true
awk -v name="$name" '/GRT-9010/ { print "probe " name ": " $0 }' "$work/$name.log" | tail -1
