#!/usr/bin/env bash
# Four-state reset check of cadc_top on a copy of the RTL
set -uo pipefail

out=${1:?usage: reset_check.sh OUT_DIR [PATCH]}
patch_file=${2:-}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail_to_run() {
  echo "reset check could not run: $1"
  exit 2
}

# RTL copy
rm -rf "$out"
mkdir -p "$out/rtl" || fail_to_run "no folder $out"
cp rtl/*.sv "$out/rtl/" || fail_to_run "no RTL"
size_package=${RESET_SIZE_PKG:-rtl/cadc_size_pkg.sv}
cp "$size_package" "$out/rtl/cadc_size_pkg.sv" || fail_to_run "no size package $size_package"
if [ -n "$patch_file" ]; then
  patch -s -p1 -d "$out" < "$patch_file" || fail_to_run "$patch_file does not apply"
fi

# Icarus 13 wants a cast where the feeder assigns a conditional of two enum
# constants, so the copy gets one. The design is otherwise read as it stands.
sed -i "s/state <= row_granted ? STATE_ROW : STATE_IDLE;/state <= state_t'(row_granted ? STATE_ROW : STATE_IDLE);/" \
  "$out/rtl/cadc_feeder.sv"

# Compile and run
# The size package goes first, since other files read it.
iverilog -g2012 -DFUNCTIONAL -s reset_check_tb -o "$out/reset_check.vvp" \
  checks/reset_check_tb.sv checks/cells/sg13g2_slgcp_1.v checks/cells/sg13g2_mux2_2.v \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$out/rtl/cadc_size_pkg.sv" $(ls "$out"/rtl/*.sv | grep -v cadc_size_pkg.sv) > "$out/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects" "$out/compile.log"
[ $status -eq 0 ] || fail_to_run "iverilog stopped, see $out/compile.log"

timeout 120 vvp -n "$out/reset_check.vvp" > "$out/reset_check.log" 2>&1
status=$?
cat "$out/reset_check.log"
[ $status -eq 0 ] || fail_to_run "vvp ended with $status"

# Verdict: exit 0 on a pass, 1 when the check fails and 2 when it cannot run
if grep -qx "RESET CHECK PASS" "$out/reset_check.log" && ! grep -q "^FAIL" "$out/reset_check.log"; then
  exit 0
elif grep -qx "RESET CHECK FAIL" "$out/reset_check.log"; then
  exit 1
fi
fail_to_run "no verdict in $out/reset_check.log"
