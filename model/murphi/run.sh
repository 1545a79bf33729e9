#!/bin/bash
# Protocol models: check each, then check that each rule is needed
#
# Usage: model/murphi/run.sh [output folder] [model ...]
# Models: messages, pipeline, fetch (all by default). Exits non-zero on any error.

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
shift || true
models=${*:-messages pipeline fetch}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failures=0

# Build one verifier from a model file
build() {
  local source=$1 name=$2
  rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
    --output "$out/$name.c" "$source" || return 1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# Run a verifier, keep its log, print the summary
check() {
  local name=$1 start=$SECONDS
  "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local states
  states=$(grep -E '^\s+[0-9]+ states' "$out/$name.log" | tail -1 | awk '{print $1}')
  local error
  error=$(grep -A2 'error trace for the error' "$out/$name.log" | sed -n 3p | sed 's/^\s*//')
  printf '%-44s %8s states %5ss  %s\n' "$name" "${states:-?}" $((SECONDS - start)) \
    "${error:-no error}"
  return $status
}

# Rules that each check must catch when removed (NAME), and sizes too
# small for the design (NAME=VALUE)
declare -A variants
variants[messages]="MARK_DIRTY_AT_HEADER EXCHANGE_CLEAN_SLOTS LIMIT_ALLOCATION COMPARE_CANDIDATE
  INVALIDATE_SENT COMPARE_SENT_VERSION HEADER_WAITS_COMPLETION HEADER_WAITS_CLOSED
  HEADER_WAITS_ENGINES DRIVER_KEEPS_BASE"
variants[pipeline]="FORWARD_INDEX_QUEUE FORWARD_STORE_QUEUE FORWARD_RECENT_BUCKET
  FORWARD_RECENT_VERSION READ_WINS_WRITE_BANK WRITE_OTHER_BANK OFFER_ALLOCATION STORE_QUEUE=1
  DRAIN_CYCLES=2"
variants[fetch]="LOAD_NEEDS_FREE_SLOT ROTATE_POINTER RESET_CLEARS_SLOTS RETURN_EDGES=1
  PORT_WAIT=0"

for model in $models; do
  echo "== $model: full model"
  if build "$here/$model.m" "$model" && check "$model"; then
    :
  else
    echo "FAIL: $model"
    failures=$((failures + 1))
  fi

  echo "== $model: each rule removed"
  for rule in ${variants[$model]}; do
    constant=${rule%%=*}
    value=0
    name="${model}_without_${rule,,}"
    if [ "$constant" != "$rule" ]; then
      value=${rule#*=}
      name="${model}_with_${constant,,}_${value}"
    fi
    sed "s/^\(  $constant\): [0-9]*;/\1: $value;/" "$here/$model.m" > "$out/$name.m"
    if cmp -s "$here/$model.m" "$out/$name.m"; then
      echo "FAIL: $constant is not a constant of $model"
      failures=$((failures + 1))
      continue
    fi
    build "$out/$name.m" "$name" || { failures=$((failures + 1)); continue; }
    if check "$name"; then
      echo "FAIL: $name passes, so no check covers $rule"
      failures=$((failures + 1))
    fi
  done
done

# Runs of the fetch model beyond its default size: prefetch depth 3, and the ECO revision's bank
# priority. They take two versions, so that each ends within minutes. With two versions each bank
# holds one version and no fetch ever waits, so two covers cannot be reached and rumur counts each
# as an error. They must be the only errors of the run, with no error trace.
extra_runs=${MODEL_EXTRA_RUNS-"fetch_depth_3:VERSIONS=2,PREFETCH_DEPTH=3 fetch_urgent:VERSIONS=2,URGENT_PRIORITY=1"}
unreachable=("both lanes of an engine return in one cycle" "two fetches of one engine wait on one bank")
case " $models " in *" fetch "*) ;; *) extra_runs="" ;; esac
for run in $extra_runs; do
  name=${run%%:*}
  echo "== $name: ${run#*:}"
  cp "$here/fetch.m" "$out/$name.m"
  for setting in $(echo "${run#*:}" | tr , ' '); do
    constant=${setting%%=*}
    value=${setting#*=}
    sed "s/^\(  $constant\): [0-9]*;/\1: $value;/" "$out/$name.m" > "$out/$name.m.new"
    if cmp -s "$out/$name.m" "$out/$name.m.new" && ! grep -q "^  $constant: $value;" "$out/$name.m"; then
      echo "FAIL: $constant is not a constant of fetch"
      failures=$((failures + 1))
    fi
    mv "$out/$name.m.new" "$out/$name.m"
  done
  build "$out/$name.m" "$name" || { failures=$((failures + 1)); continue; }
  check "$name"
  expected=true
  for cover in "${unreachable[@]}"; do
    grep -qF "cover \"$cover\" not hit" "$out/$name.log" || expected=false
  done
  if grep -q 'error trace' "$out/$name.log" || ! grep -q "${#unreachable[@]} error(s) found" "$out/$name.log" \
      || ! $expected || [ "$(grep -c 'not hit' "$out/$name.log")" -ne "${#unreachable[@]}" ]; then
    echo "FAIL: $name has an error besides the unreachable covers"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "model: $failures failure(s)"
  exit 1
fi
echo "model: every check passed"
