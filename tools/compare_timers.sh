#!/usr/bin/env bash
# Router's timer against a sign-off style session, one ingredient swapped at a time
set -euo pipefail

# Copies of the routed top: flow/6_final.{odb,sdc,spef} and flow/rxeq.def, sign-off's signoff/final.odb and
# signoff/SS.spef, the tile's LEF and Liberty in views/ and sign-off's sequential libraries in libs/. The
# flow's own folders are rebuilt under way, so the run reads nothing from them.
folder=$(realpath "${1:?folder of copied inputs}")
root=$(cd "$(dirname "$0")/.." && pwd)
reports=$folder/reports
mkdir -p "$reports"
export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
export CORR_TILE_VIEWS=$folder/views CORR_SEQ_DIR=$folder/libs
threads=4
lef=$PLATFORM_DIR/lef

# The flow's file names its divider "/", which the flat names also hold
sed '0,/^\*DIVIDER \//s//*DIVIDER |/' "$folder/flow/6_final.spef" > "$folder/flow/6_final.bar.spef"

router() {
  local name=$1
  shift
  echo "compare_timers: router, $name"
  env CORR_DB="$folder/flow/6_final.odb" CORR_SDC="$folder/flow/6_final.sdc" \
    CORR_SPEF="$folder/flow/6_final.spef" CORR_OUT="$reports/$name" "$@" \
    laypnr -no_init -threads $threads -exit "$root/tools/flow_timer.tcl" > "$reports/$name.log" 2>&1
}

signoff_like() {
  local name=$1 corner=$2
  shift 2
  echo "compare_timers: sign-off style, $name at $corner"
  env CORR_CORNER="$corner" CORR_DB="$folder/signoff/final.odb" CORR_SPEF="$folder/signoff/SS.spef" \
    CORR_OUT="$reports/$name.$corner" "$@" \
    openroad -no_splash -no_init -threads $threads -exit "$root/scripts/timing_like_signoff.tcl" \
    > "$reports/$name.$corner.log" 2>&1
}

# Extract the flow's DEF as sign-off does
echo "compare_timers: extraction of the flow's DEF"
env EXTRACT_DEF="$folder/flow/rxeq.def" EXTRACT_SPEF="$folder/flow/like_signoff.spef" \
  EXTRACT_LEFS="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
    $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/asap7sc7p5t_28_SRAM_1x_220121a.lef $lef/fakeregfile_64x64.lef
    $lef/fakeram_256x64.lef $folder/views/rxeq_tile.lef" \
  openroad -no_splash -no_init -threads $threads -exit "$root/scripts/extract_like_signoff.tcl" \
  > "$reports/extract.log" 2>&1
like_signoff=$folder/flow/like_signoff.spef

# The router's timer as the flow runs it, then with one ingredient of sign-off's each
router flow CORR_ENDS=1
router spef_once CORR_SPEF_ONCE=1
router signoff_libraries CORR_LIBSET=signoff
router signoff_constraints CORR_CONSTRAINTS=signoff
router joint_inputs CORR_JOINT_INPUTS=0
router signoff_parasitics CORR_SPEF="$folder/signoff/SS.spef"
router like_signoff CORR_SPEF="$like_signoff" CORR_ENDS=1

# Whole design on sign-off's parasitics, the remaining ingredients added one by one
router like_signoff_joint CORR_SPEF="$like_signoff" CORR_JOINT_INPUTS=0 CORR_ENDS=1
router like_signoff_joint_sdc CORR_SPEF="$like_signoff" CORR_JOINT_INPUTS=0 CORR_CONSTRAINTS=signoff CORR_ENDS=1
for corner in slow fast; do
  router all_signoff_$corner CORR_SPEF="$like_signoff" CORR_JOINT_INPUTS=0 CORR_CONSTRAINTS=signoff CORR_ENDS=1 \
    CORR_CORNERS=$corner CORR_OUT="$reports/all_signoff"
done

# Sign-off's set-up, then with the flow's parasitics and with other delay calculators, two at a time
signoff_like signoff SS CORR_ENDS=1 & signoff_like signoff FF CORR_ENDS=1 & wait
signoff_like flow_parasitics SS CORR_SPEF="$folder/flow/6_final.bar.spef" &
signoff_like flow_parasitics FF CORR_SPEF="$folder/flow/6_final.bar.spef" & wait
for calculator in prima arnoldi; do
  signoff_like $calculator SS CORR_CALC=$calculator & signoff_like $calculator FF CORR_CALC=$calculator & wait
done

# Headline figures, end-by-end agreement and the trunk's gap by leg
cd "$reports"
{
  python3 "$root/scripts/stage_table.py" --summary flow.slow.rpt flow.fast.rpt spef_once.slow.rpt spef_once.fast.rpt \
    signoff_libraries.slow.rpt signoff_libraries.fast.rpt signoff_constraints.slow.rpt signoff_constraints.fast.rpt \
    joint_inputs.slow.rpt joint_inputs.fast.rpt signoff_parasitics.slow.rpt signoff_parasitics.fast.rpt \
    like_signoff.slow.rpt like_signoff.fast.rpt signoff.SS.only.rpt signoff.FF.only.rpt \
    flow_parasitics.SS.only.rpt flow_parasitics.FF.only.rpt prima.SS.only.rpt prima.FF.only.rpt \
    arnoldi.SS.only.rpt arnoldi.FF.only.rpt
  echo
  echo "| Run | Check | Ends | Over 1 ps apart | Widest, ps | Worst, router / sign-off | Failing | Where |"
  echo "|---|---|---|---|---|---|---|---|"
  for run in flow like_signoff like_signoff_joint like_signoff_joint_sdc all_signoff; do
    python3 "$root/scripts/compare_ends.py" --label "$run SS" signoff.SS.only.ends $run.slow.ends
    python3 "$root/scripts/compare_ends.py" --label "$run FF" signoff.FF.only.ends $run.fast.ends
  done
  echo
  python3 "$root/scripts/trunk_gap.py" --def "$folder/flow/rxeq.def" --flow flow.slow.rpt --signoff signoff.SS.only.rpt
  python3 "$root/scripts/trunk_gap.py" --def "$folder/flow/rxeq.def" --flow flow.fast.rpt --signoff signoff.FF.only.rpt \
    --probe 2 --side capture
} | tee summary.md
