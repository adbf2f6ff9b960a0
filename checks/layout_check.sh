#!/usr/bin/env bash
# Runs one of the layout checks in OpenROAD on copies of its inputs
# Usage: layout_check.sh CHECK FOLDER [FAULT.tcl] NAME=FILE...
set -uo pipefail

check=${1:-}
dir=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
script=$here/${check//-/_}.tcl

fail_to_run() {
  echo "$check could not run: $1"
  exit 2
}

[ -s "$script" ] || fail_to_run "no script $script"
[ -n "$dir" ] || fail_to_run "no folder given"
shift 2
fault=
if [ -n "${1:-}" ] && [[ $1 != *=* ]]; then
  [ -s "$1" ] || fail_to_run "no fault script $1"
  fault=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
  shift
fi
mkdir -p "$dir/inputs" || fail_to_run "no folder $dir"

# Inputs
# The flow may rewrite its databases while we work, so each is copied once
# and the script reads the copies.
inputs=
: > "$dir/inputs/sources.txt"
for pair in "$@"; do
  name=${pair%%=*}
  file=${pair#*=}
  [ -n "$file" ] && [ -s "$file" ] || fail_to_run "$name (${file:-unset}) is missing"
  cp "$file" "$dir/inputs/" || fail_to_run "cannot copy $file"
  echo "$name $file" >> "$dir/inputs/sources.txt"
  inputs="$inputs $name {$dir/inputs/$(basename "$file")}"
done

# Run
log=$dir/$check.log
cat > "$dir/run.tcl" <<TCL
array set ::input {$inputs}
set ::fault {$fault}
if { [catch { source $script } message] } {
  puts "ERROR \$message"
  exit 2
}
TCL
timeout 1200 openroad -no_init -no_splash -threads 2 -exit "$dir/run.tcl" > "$log" 2>&1
status=$?
grep -E "^(ERROR|\[ERROR|  |PASS|FAIL)" "$log"
[ $status -eq 0 ] || fail_to_run "openroad stopped with exit $status, see $log"

# Verdict
verdicts=$(grep -cE "^(PASS|FAIL) $check: " "$log")
[ "$verdicts" -eq 1 ] || fail_to_run "$verdicts verdict lines in $log"
grep -qE "^PASS $check: " "$log" && exit 0
exit 1
