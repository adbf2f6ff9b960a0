#!/usr/bin/env bash
# Four-lane bench with the slot phase monitor, every run of the four-lane top
set -uo pipefail

out=${1:-build/slot_phase}
design=designs/cadc_top_l4.json
python=${PYTHON:-python3}
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail_to_run() {
  echo "slot phase check could not run: $1"
  exit 2
}

for tool in verilator make timeout prlimit; do
  command -v $tool > /dev/null || fail_to_run "no $tool"
done
command -v "$python" > /dev/null || fail_to_run "no $python"
[ -s "$design" ] || fail_to_run "no $design"
for model in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  [ -s "$sram/$model.v" ] || fail_to_run "no SRAM model $sram/$model.v"
done

# Sources, runs and clock from the design file
from_design() {
  "$python" -c "import json, sys; d = json.load(open(sys.argv[1])); $1" "$design"
}

sources=$(from_design 'print(*d["files"], *d["bench"]["files"], sep="\n")') || fail_to_run "no file list in $design"
seconds=$(from_design 'print(d["bench"]["seconds"])') || fail_to_run "no run time in $design"
period=$(from_design 'print(d["clocks"][0]["period_ns"])') || fail_to_run "no clock period in $design"
for source in $sources; do
  [ -s "$source" ] || fail_to_run "no $source"
done
includes=$(for source in $sources; do echo "-I$(dirname "$source")"; done | sort -u)

rm -rf "$out"
mkdir -p "$out/runs" || fail_to_run "no folder $out"
from_design 'print(*d["bench"]["plusargs"], sep="\n")' > "$out/runs/runs.txt" || fail_to_run "no runs in $design"
[ -s "$out/runs/runs.txt" ] || fail_to_run "no runs in $design"

# Build, with signoff's Verilator options
# The design file lists the size package first, since the other files read it.
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module cadc_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 $includes -I. \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  checks/cells/sg13g2_slgcp_1.v checks/cells/sg13g2_mux2_2.v \
  $sources checks/slot_phase_monitor.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; fail_to_run "verilator stopped, see $out/build.log"; }

make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; fail_to_run "the C++ build stopped, see $out/compile.log"; }
[ -x "$out/obj/bench" ] || fail_to_run "no bench binary in $out/obj"

# Runs
# A run may take three times the design file's budget. A crash, a time-out or a log
# without its verdict fails the check once every run has had its turn.
broken=""
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  log=$out/runs/$name.log
  start=$(date +%s)
  timeout $((3 * seconds)) prlimit --fsize=50000000 --core=0 --stack=1000000000 \
    "$out/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" < /dev/null > "$log" 2>&1
  status=$?
  echo "$name: exit $status after $(( $(date +%s) - start )) s, $(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)"
  if [ $status -ne 0 ] || ! grep -qE '^BENCH (PASS|FAIL)$' "$log" || ! grep -q '^SLOT_PHASE end ' "$log"; then
    broken="$broken $name"
  fi
done < "$out/runs/runs.txt"

[ -z "$broken" ] || fail_to_run "runs that did not finish:$broken"
