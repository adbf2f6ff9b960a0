#!/usr/bin/env bash
# Runs flat-timing, model-check or clock-check-top on copies of its inputs
# Usage: flat_check.sh CHECK FOLDER [FAULT.tcl] NAME=FILE... [scenes="MODE:CORNER ..."]
set -uo pipefail

check=${1:-}
dir=${2:-}
here=$(cd "$(dirname "$0")" && pwd)

fail_to_run() {
  echo "$check could not run: $1"
  exit 2
}

case $check in
  flat-timing) views="flat" ;;
  model-check) views="flat model" ;;
  clock-check-top) views="flat" ;;
  *) fail_to_run "no such check" ;;
esac
[ -n "$dir" ] || fail_to_run "no folder given"
shift 2
fault=
if [ -n "${1:-}" ] && [[ $1 != *=* ]]; then
  [ -s "$1" ] || fail_to_run "no fault script $1"
  fault=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
  shift
fi
mkdir -p "$dir/inputs" "$dir/spef" "$dir/scenes" || fail_to_run "no folder $dir"
dir=$(cd "$dir" && pwd)

declare -A file
scenes=
for pair in "$@"; do
  name=${pair%%=*}
  value=${pair#*=}
  if [ "$name" = scenes ]; then
    scenes=$value
  else
    file[$name]=$value
  fi
done
if [ -z "$scenes" ]; then
  case $check in
    clock-check-top) scenes="func:slow shift:slow" ;;
    model-check) scenes="func:slow func:fast func:typ shift:slow shift:fast shift:typ" ;;
    *) scenes="func:slow func:fast shift:slow shift:fast" ;;
  esac
fi

# Inputs
# The flow may rewrite its results while we work, so each input is copied
# once. A copy is replaced only when its content changes.
declare -A copied
copy_input() {
  local name=$1 source=${file[$1]:-}
  [ -z "${copied[$name]:-}" ] || return 0
  [ -n "$source" ] && [ -s "$source" ] || fail_to_run "$name (${source:-unset}) is missing"
  local copy=$dir/inputs/$name.${source##*.}
  cmp -s "$source" "$copy" || cp "$source" "$copy" || fail_to_run "cannot copy $source"
  echo "$name $source" >> "$dir/inputs/sources.txt"
  file[$name]=$copy
  copied[$name]=1
}
: > "$dir/inputs/sources.txt"
corners=$(for scene in $scenes; do echo "${scene#*:}"; done | sort -u)
modes=$(for scene in $scenes; do echo "${scene%%:*}"; done | sort -u)
needed="top_v tile_v"
for corner in $corners; do
  needed="$needed cells_$corner sram_$corner"
  [ "$check" = model-check ] && needed="$needed model_$corner"
  [ "$check" = model-check ] && [ -n "${file[model_early_$corner]:-}" ] && needed="$needed model_early_$corner"
done
for mode in $modes; do
  needed="$needed sdc_$mode"
done
for name in $needed; do
  copy_input "$name"
done

digest() {
  cat "$@" | md5sum | cut -d' ' -f1
}

# Parasitics
# A level's SPEF is extracted from its database unless one is given. An
# extraction is kept while the database and the rules stay the same.
for level in top tile; do
  if [ -n "${file[${level}_spef]:-}" ]; then
    copy_input "${level}_spef"
    continue
  fi
  copy_input "${level}_db"
  copy_input rules
  spef=$dir/spef/$level.spef
  key=$(digest "${file[${level}_db]}" "${file[rules]}" "$here/flat_extract.tcl")
  if [ ! -s "$spef" ] || [ "$(cat "$dir/spef/$level.key" 2>/dev/null)" != "$key" ]; then
    rm -f "$spef" "$dir/spef/$level.key"
    cat > "$dir/spef/$level.tcl" <<TCL
array set ::input {db {${file[${level}_db]}} rules {${file[rules]}} spef {$spef}}
if { [catch { source $here/flat_extract.tcl } message] } {
  puts "ERROR \$message"
  exit 2
}
TCL
    echo "extracting the $level level"
    timeout 1800 openroad -no_init -no_splash -threads 4 -exit "$dir/spef/$level.tcl" > "$dir/spef/$level.log" 2>&1 \
      || fail_to_run "extraction of $level stopped, see $dir/spef/$level.log"
    [ -s "$spef" ] || fail_to_run "extraction of $level wrote no SPEF, see $dir/spef/$level.log"
    echo "$key" > "$dir/spef/$level.key"
  fi
  file[${level}_spef]=$spef
done

# Scenes
# One sta session per view, mode and corner, since with several corners
# loaded the generated clock latencies mix. The fault goes into the flat view
# only. A session is kept while its inputs, scripts and fault stay the same.
run_scene() {
  local view=$1 mode=$2 corner=$3
  local scene=$dir/scenes/$view-$mode-$corner
  local script=$here/flat_timing.tcl
  local scripts=("$here/flat_common.tcl" "$script" "$here/clock_check_top.tcl")
  local names="top_v tile_v top_spef tile_spef cells_$corner sram_$corner sdc_$mode"
  local scene_fault=$fault
  if [ "$view" = model ]; then
    script=$here/model_check.tcl
    scripts=("$here/flat_common.tcl" "$script")
    names="top_v top_spef cells_$corner sram_$corner sdc_$mode model_$corner"
    [ -n "${file[model_early_$corner]:-}" ] && names="$names model_early_$corner"
    scene_fault=
  fi
  local files=() inputs=
  for name in $names; do
    files+=("${file[$name]}")
    inputs="$inputs $name {${file[$name]}}"
  done
  local key
  key=$( (echo "$view $mode $corner"; digest "${files[@]}" "${scripts[@]}" ${scene_fault:+"$scene_fault"}) \
    | md5sum | cut -d' ' -f1)
  if [ -e "$scene/done" ] && [ "$(cat "$scene/key" 2>/dev/null)" = "$key" ]; then
    echo "$view $mode $corner: kept from an earlier run"
    return
  fi
  rm -rf "$scene"
  mkdir -p "$scene"
  cat > "$scene/run.tcl" <<TCL
array set ::input {$inputs}
set ::view $view
set ::mode $mode
set ::corner $corner
set ::out {$scene}
set ::fault {$scene_fault}
if { [catch { source $script } message] } {
  puts "ERROR \$message"
  exit 2
}
TCL
  echo "$view $mode $corner: timing"
  timeout 1800 sta -no_init -no_splash -threads 4 -exit "$scene/run.tcl" > "$scene/session.log" 2>&1
  local status=$?
  grep -E "^(ERROR|Error|  fault)" "$scene/session.log"
  [ $status -eq 0 ] && [ -e "$scene/done" ] || fail_to_run "sta stopped in $view $mode $corner (exit $status), see $scene/session.log"
  echo "$key" > "$scene/key"
}

for scene in $scenes; do
  for view in $views; do
    run_scene "$view" "${scene%%:*}" "${scene#*:}"
  done
done

# Verdict
log=$dir/$check.log
python3 "$here/flat_verdict.py" "$check" "$dir/scenes" $scenes > "$log" 2>&1
status=$?
cat "$log"
[ $status -le 1 ] || fail_to_run "the verdict could not be reached, see $log"
verdicts=$(grep -cE "^(PASS|FAIL) $check: " "$log")
[ "$verdicts" -eq 1 ] || fail_to_run "$verdicts verdict lines in $log"
grep -qE "^PASS $check: " "$log" && exit 0
exit 1
