#!/bin/sh
# ==========================================================================
# check.sh  Build and run one Murphi configuration
# ==========================================================================
#
# usage: check.sh MODEL NAME EXPECT [CONST=VALUE | s|OLD|NEW| ...]
# EXPECT is "pass" or the text of the error the run must stop on.

set -eu

model=$1
name=$2
expect=$3
shift 3

out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$out"

# constant overrides and source edits
source="$out/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  case $setting in
    s\|*)
      before=$(cksum < "$source")
      sed -i "$setting" "$source"
      [ "$(cksum < "$source")" != "$before" ] || { echo "$name: edit $setting changed nothing"; exit 1; }
      continue
      ;;
  esac
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant: " "$source" || { echo "$name: no constant $constant in $model"; exit 1; }
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source"
done

report() {
  printf '%-22s %10s %6s s  %s\n' "$name" "$1" "$2" "$3" | tee -a "$out/summary.txt"
}

# generate and compile the verifier
if ! rumur --deadlock-detection stuck --threads "$threads" --colour off \
     --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
  report - - "FAIL (rumur, see $out/$name.rumur.log)"
  exit 1
fi
if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
     > "$out/$name.cc.log" 2>&1; then
  report - - "FAIL (cc, see $out/$name.cc.log)"
  exit 1
fi

# run with a time limit, then compare with the expected outcome
start=$(date +%s)
status=0
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^\t*\([0-9]*\) states, \([0-9]*\) rules fired.*/\1/p' "$out/$name.log" | tail -1)
[ -n "$states" ] || states=unknown

if [ "$status" -eq 124 ]; then
  result="FAIL (over ${limit} s)"
elif [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    result=pass
  else
    reason=$(grep -m1 -A2 'error trace for the error' "$out/$name.log" | tail -1 | tr -d '\t')
    [ -n "$reason" ] || reason=$(grep -m1 'not hit' "$out/$name.log" | tr -d '\t')
    result="FAIL ($reason)"
  fi
else
  if grep -A2 'error trace for the error' "$out/$name.log" | grep -qF "$expect"; then
    result="pass (counterexample: $expect)"
  else
    result="FAIL (expected: $expect)"
  fi
fi

report "$states" "$seconds" "$result"
case $result in pass*) exit 0 ;; *) exit 1 ;; esac
