#!/bin/bash
# ------------------------------------------------------------------------------
# run_models.sh                  Check the Murphi protocol models
# ------------------------------------------------------------------------------
#
# usage: run_models.sh [--set 'NAME VALUE, NAME VALUE'] [MODEL.m ...]
#
# Without a model, both models of this folder are run at every size they name.
# With --set, each model is run once, at its first size with those constants
# replaced and without its cover properties, to reproduce a counterexample.
# Exit status: 0 when every run finds no error, 1 when a run finds an error,
# 2 when a run could not be made or gave no verdict.

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${MURPHI_WORK:-$here/../../build/murphi}
budget=300

usage() {
  echo "usage: run_models.sh [--set 'NAME VALUE, ...'] [MODEL.m ...]" >&2
  exit 2
}

# Tools
if ! command -v rumur >/dev/null 2>&1; then
  echo "run_models.sh: rumur not found (Debian package rumur); no model was run" >&2
  exit 2
fi
if ! command -v cc >/dev/null 2>&1; then
  echo "run_models.sh: no C compiler (cc) found; no model was run" >&2
  exit 2
fi

# Arguments
variant=""
models=()
while [ $# -gt 0 ]; do
  case "$1" in
    --set)
      [ $# -ge 2 ] || usage
      variant=$2
      shift 2
      ;;
    -*)
      usage
      ;;
    *)
      models+=("$1")
      shift
      ;;
  esac
done
if [ ${#models[@]} -eq 0 ]; then
  models=("$here/rnc_link.m" "$here/rnc_bank.m")
fi
mkdir -p "$work" || exit 2

# Copy a model with constants replaced: SOURCE TARGET 'NAME VALUE, ...'
apply_constants() {
  local source=$1 target=$2 list=$3 pair name value count
  cp "$source" "$target" || return 1
  IFS=',' read -ra pairs <<< "$list"
  for pair in "${pairs[@]}"; do
    read -r name value <<< "$pair"
    [ -n "$name" ] || continue
    if [ -z "$value" ]; then
      echo "run_models.sh: constant $name has no value" >&2
      return 1
    fi
    count=$(grep -c "^  $name *: " "$target")
    if [ "$count" != 1 ]; then
      echo "run_models.sh: constant $name found $count times in $source" >&2
      return 1
    fi
    sed -i "s/^\(  $name *: \).*;/\1$value;/" "$target" || return 1
  done
}

# Cover properties span several lines and end at the first semicolon
strip_covers() {
  awk '/^cover / { skip = 1 } !skip { print } skip && /;[ \t]*$/ { skip = 0 }' "$1" > "$1.tmp" \
    && mv "$1.tmp" "$1"
}

# One run: MODEL SIZE CONSTANTS SECONDS; prints one result line
run_one() {
  local model=$1 size=$2 list=$3 seconds=$4
  local base stem source verifier log rc states time verdict reason
  base=$(basename "$model" .m)
  stem="$work/${base}_$size"
  source="$stem.m"
  verifier="$stem"
  log="$stem.log"

  if ! apply_constants "$model" "$source" "$list"; then
    printf '%-10s %-16s %-8s %s\n' "$base" "$size" "no-run" "constants not applied"
    return 2
  fi
  if [ "$size" = variant ]; then
    strip_covers "$source" || return 2
  fi
  if ! rumur --threads 1 --deadlock-detection off --pack-state off \
       --output "$verifier.c" "$source" > "$stem.rumur.log" 2>&1; then
    printf '%-10s %-16s %-8s %s\n' "$base" "$size" "no-run" "rumur failed, see $stem.rumur.log"
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread > "$stem.cc.log" 2>&1; then
    printf '%-10s %-16s %-8s %s\n' "$base" "$size" "no-run" "compile failed, see $stem.cc.log"
    return 2
  fi

  timeout "$seconds" "$verifier" > "$log" 2>&1
  rc=$?
  if [ $rc -eq 124 ]; then
    printf '%-10s %-16s %-8s %s\n' "$base" "$size" "timeout" "over the ${budget} s budget, see $log"
    return 2
  fi

  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9][0-9]* rules fired in \([0-9][0-9]*\)s\.$/\1/p' "$log")
  time=$(sed -n 's/^[[:space:]]*[0-9][0-9]* states, [0-9][0-9]* rules fired in \([0-9][0-9]*\)s\.$/\1/p' "$log")
  if [ -z "$states" ] || [ -z "$time" ]; then
    printf '%-10s %-16s %-8s %s\n' "$base" "$size" "no-run" "no state count in $log (exit $rc)"
    return 2
  fi

  if grep -q '^[[:space:]]*No error found\.$' "$log" && [ $rc -eq 0 ]; then
    printf '%-10s %-16s %-8s %10s states %5s s\n' "$base" "$size" "pass" "$states" "$time"
    return 0
  fi
  if grep -q 'error(s) found\.$' "$log"; then
    reason=$(grep -m1 -A2 'error trace for the error:' "$log" | sed -n '3s/^[[:space:]]*//p')
    [ -n "$reason" ] || reason=$(grep -m1 'violated:\|not hit' "$log" | sed 's/^[[:space:]]*//')
    printf '%-10s %-16s %-8s %10s states %5s s  %s\n' "$base" "$size" "error" "$states" "$time" "$reason"
    return 1
  fi
  printf '%-10s %-16s %-8s %s\n' "$base" "$size" "no-run" "no verdict in $log (exit $rc)"
  return 2
}

status=0
for model in "${models[@]}"; do
  if [ ! -r "$model" ]; then
    echo "run_models.sh: cannot read $model" >&2
    status=2
    continue
  fi

  # Sizes: the first size line names the constants as written
  names=()
  lists=()
  while IFS= read -r line; do
    spec=${line#--   size }
    names+=("${spec%%:*}")
    if [[ "$spec" == *:* ]]; then
      lists+=("${spec#*: }")
    else
      lists+=("")
    fi
  done < <(grep '^--   size [a-z0-9_]*' "$model")
  if [ ${#names[@]} -eq 0 ] || [ -n "$variant" ]; then
    names=("${variant:+variant}")
    [ -n "${names[0]}" ] || names=("default")
    lists=("$variant")
  fi

  start=$(date +%s)
  for i in "${!names[@]}"; do
    left=$(( budget - ($(date +%s) - start) ))
    if [ $left -le 0 ]; then
      printf '%-10s %-16s %-8s %s\n' "$(basename "$model" .m)" "${names[$i]}" "timeout" \
        "model over the ${budget} s budget before this size"
      status=2
      continue
    fi
    run_one "$model" "${names[$i]}" "${lists[$i]}" "$left"
    rc=$?
    if [ $rc -gt $status ]; then
      status=$rc
    fi
  done
done

exit $status
