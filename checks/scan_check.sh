#!/usr/bin/env bash
# Scan flush of a level's stitched netlist in Verilator
set -uo pipefail

step=${1:-}
level=${2:-}
dir=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON:-python3}

fail_to_run() {
  echo "scan check of $level could not run: $1"
  exit 2
}

case $level in
  cadc_tile) chain_count=5 ;;
  cadc_top) chain_count=8 ;;
  *) fail_to_run "unknown level '$level'" ;;
esac
[ -n "$dir" ] || fail_to_run "no folder given"

# $1 variable naming a file of the flow, $2 copy
copy_input() {
  [ -s "${!1:-}" ] || fail_to_run "$1 (${!1:-unset}) is missing"
  cp "${!1}" "$2" || fail_to_run "cannot copy ${!1}"
}

# $1 database, $2 netlist, $3 fault script or empty
write_netlist() {
  {
    echo "read_db $1"
    if [ -n "$3" ]; then
      echo "source $3"
    fi
    echo "write_verilog $2"
  } > "$2.tcl"
  CADC_SCAN_CHAINS=$dir/inputs/cadc_tile.scan_chains.txt \
    openroad -no_init -no_splash -threads 2 -exit "$2.tcl" > "$2.log" 2>&1 \
    || { tail -20 "$2.log"; fail_to_run "write_verilog failed, see $2.log"; }
  grep -E "^\[(ERROR|WARNING)" "$2.log"
  [ -s "$2" ] || fail_to_run "no netlist in $2"
}

build() {
  local fault=${1:-}
  mkdir -p "$dir/inputs" || fail_to_run "no folder $dir"

  # Inputs
  # The flow may rewrite its databases while we work, so each is copied once
  # and everything below reads the copies.
  copy_input SCAN_TILE_DB "$dir/inputs/cadc_tile.odb"
  copy_input SCAN_TILE_CHAINS "$dir/inputs/cadc_tile.scan_chains.txt"
  if [ "$level" = cadc_top ]; then
    copy_input SCAN_TOP_DB "$dir/inputs/cadc_top.odb"
    copy_input SCAN_TOP_CHAINS "$dir/inputs/cadc_top.scan_chains.txt"
    copy_input SCAN_TOP_HOPS "$dir/inputs/cadc_top.scan_tile_hops.txt"
  fi
  {
    echo "cadc_tile $SCAN_TILE_DB"
    [ "$level" = cadc_top ] && echo "cadc_top $SCAN_TOP_DB"
  } > "$dir/inputs/sources.txt"

  # Netlists
  write_netlist "$dir/inputs/cadc_tile.odb" "$dir/cadc_tile.v" "$fault"
  sources=("$dir/cadc_tile.v")
  if [ "$level" = cadc_top ]; then
    write_netlist "$dir/inputs/cadc_top.odb" "$dir/cadc_top.v" ""
    sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    sources+=("$dir/cadc_top.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
              "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  fi

  # Cell models
  # Yosys leaves out the scan clock gate, whose Liberty entry has no function.
  [ -s "${SCAN_CELL_LIB:-}" ] || fail_to_run "SCAN_CELL_LIB (${SCAN_CELL_LIB:-unset}) is missing"
  yosys -q -p "read_liberty -ignore_miss_func $SCAN_CELL_LIB; write_verilog -noattr $dir/cells.v" \
    > "$dir/cells.log" 2>&1 || fail_to_run "yosys could not read $SCAN_CELL_LIB"
  sources+=("$dir/cells.v" "$here/cells/sg13g2_slgcp_1.v")

  # Model
  # Verilator is rebuilt only when a source or a flag changes.
  defines=(-DFUNCTIONAL)
  [ "$level" = cadc_top ] && defines+=(-DCADC_TOP)
  stamp=$(cat "$here/scan_flush_tb.sv" "${sources[@]}" | sha256sum | cut -c1-64)
  stamp="$stamp ${defines[*]} $(verilator --version)"
  if [ -x "$dir/obj/Vscan_flush_tb" ] && [ "$(cat "$dir/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "$level: flush model is up to date"
    return 0
  fi
  rm -rf "$dir/obj"
  start=$(date +%s)
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    "${defines[@]}" --top-module scan_flush_tb -Mdir "$dir/obj" \
    "$here/scan_flush_tb.sv" "${sources[@]}" > "$dir/verilate.log" 2>&1 \
    || { grep -m 20 "%Error" "$dir/verilate.log"; fail_to_run "Verilator stopped, see $dir/verilate.log"; }
  echo "$stamp" > "$dir/obj/stamp"
  echo "$level: flush model built in $(( $(date +%s) - start )) s"
}

run() {
  local name=${1:-flush}
  local fault=${2:-}
  [ -x "$dir/obj/Vscan_flush_tb" ] || fail_to_run "no flush model in $dir/obj, run the build step"

  # Expected lengths
  local top_chains=$dir/inputs/cadc_top.scan_chains.txt
  local tile_chains=$dir/inputs/cadc_tile.scan_chains.txt
  if [ -n "$fault" ]; then
    local chains=$dir/inputs/$level.scan_chains.txt
    "$python" "$fault" < "$chains" > "$dir/$name.scan_chains.txt" || fail_to_run "$fault failed"
    if [ "$level" = cadc_top ]; then top_chains=$dir/$name.scan_chains.txt; else tile_chains=$dir/$name.scan_chains.txt; fi
  fi
  if [ "$level" = cadc_top ]; then
    "$python" "$here/scan_lengths.py" --chains "$top_chains" --hops "$dir/inputs/cadc_top.scan_tile_hops.txt" \
      --tile-chains "$tile_chains" --ports 8 --out "$dir/$name.lengths.txt"
  else
    "$python" "$here/scan_lengths.py" --chains "$tile_chains" --ports 5 --out "$dir/$name.lengths.txt"
  fi
  [ $? -eq 0 ] || { echo "SCAN FLUSH FAIL"; exit 1; }

  # Flush
  timeout 600 "$dir/obj/Vscan_flush_tb" +lengths="$dir/$name.lengths.txt" > "$dir/$name.log" 2>&1
  status=$?
  grep -v "^- " "$dir/$name.log"
  [ $status -eq 0 ] || fail_to_run "the flush model ended with $status"
  [ "$(grep -c "^PASS chain\|^FAIL chain" "$dir/$name.log")" -eq $chain_count ] \
    || fail_to_run "the log does not judge all $chain_count chains"
  if grep -qx "SCAN FLUSH PASS" "$dir/$name.log" && ! grep -q "^FAIL" "$dir/$name.log"; then
    exit 0
  elif grep -qx "SCAN FLUSH FAIL" "$dir/$name.log"; then
    exit 1
  fi
  fail_to_run "no verdict in $dir/$name.log"
}

# Exit 0 on a pass, 1 when the flush fails and 2 when the check cannot run
case $step in
  build) build "${4:-}" ;;
  run) run "$4" "${5:-}" ;;
  *) fail_to_run "use 'build LEVEL DIR [NETLIST_FAULT]' or 'run LEVEL DIR NAME [LIST_FAULT]'" ;;
esac
