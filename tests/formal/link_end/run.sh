#!/usr/bin/env bash
# Link-end mutant proof
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
mkdir -p "${1:-build/formal/link_end}"
out="$(cd "${1:-build/formal/link_end}" && pwd)"
jobs="${THREADS:-4}"
cd "$here"

for tool in yosys sby yosys-smtbmc yices-smt2 python3; do
  command -v "$tool" >/dev/null || { echo "link-end: $tool is missing"; exit 1; }
done

passed=0
failed=0

pass() {
  echo "link-end: PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "link-end: FAIL $1"
  failed=$((failed + 1))
}

# Make the mutants of macro 0's new link word: bit 14 (next field) and bit 3 (draw)
echo "link-end: mutants of rtl/bin_writer.sv in $out"
export LINK_END_MUTANTS="$out"
for mutant in next14:14 draw3:3; do
  name="${mutant%%:*}"
  mask="$(printf '%05x' $((1 << ${mutant##*:})))"
  sed -e 's/^module bin_writer$/module bin_writer_mutant/' \
      -e "s/own_data = {1'b1, {LINK_BITS{1'b0}}, stage_draw};/own_data = {1'b1, {LINK_BITS{1'b0}}, stage_draw} ^ ((m == 0) ? 20'h$mask : 20'h0);/" \
      "$root/rtl/bin_writer.sv" >"$out/bin_writer_$name.sv"
  if [ "$(diff "$root/rtl/bin_writer.sv" "$out/bin_writer_$name.sv" | grep -c '^>')" -ne 2 ]; then
    echo "link-end: mutant $name does not apply to rtl/bin_writer.sv"
    exit 1
  fi
done

# Check that the link words pass only from the bin writer to the walks, and the links back
echo "link-end: fan-out of the link pool in srr"
if yosys -q -l "$out/fanout.log" -s fanout.ys >/dev/null 2>&1; then
  pass "link_read_data runs from u_bin_writer to the six walks only, link_read_link back, and every walk output is a register"
else
  grep -m1 ERROR "$out/fanout.log"
  fail "fan-out of the link pool (see $out/fanout.log)"
fi

# Run the proof tasks and the checks with the visible mutations, longest first
echo "link-end: proof tasks and checks, $jobs at a time"
tasks="writer:link_data writer:head_data writer:draw3 writer:control writer:words writer:ports
       writer:tail0 writer:tail1 writer:tail2 writer:tail3 walk:next walk:wide"
start=$SECONDS
printf '%s\n' $tasks | xargs -P "$jobs" -I{} sh -c '
  file="${1%%:*}"; task="${1##*:}"
  sby -f -d "$2/${file}_$task" "$file.sby" "$task" >"$2/${file}_$task.log" 2>&1
  echo "link-end: ${file} $task done"' _ {} "$out"
echo "link-end: tasks took $((SECONDS - start)) s"

status() {
  local result=ERROR
  [ -f "$out/$1/status" ] && read -r result _ <"$out/$1/status"
  echo "$result"
}

seconds() {
  grep -m1 -o 'Elapsed clock time.*(\([0-9]*\))' "$out/$1.log" | grep -o '([0-9]*)' | tr -d '()'
}

# Every group of the bin writer and the walk's miter must be proven
for run in writer_tail0 writer_tail1 writer_tail2 writer_tail3 writer_control writer_words writer_ports \
           writer_head_data writer_link_data walk_next; do
  result="$(status "$run")"
  if [ "$result" = PASS ]; then
    pass "$run proven ($(seconds "$run") s)"
  else
    fail "$run $result (see $out/$run.log)"
  fi
done

# The visible mutations must give a counterexample at an output check
show() {
  local line
  line="$(grep -m1 -o 'failed assertion .* step [0-9]*' "$out/$1.log" | sed 's/.* at //')"
  echo "  $line: $(sed -n "$(echo "$line" | cut -d: -f2 | cut -d. -f1)p" "$2" | sed 's/^ *//')"
  python3 differ.py "$out/$1/engine_0/trace.vcd" "${@:3}" | sed 's/^/  /'
}

if [ "$(status writer_draw3)" = FAIL ] && grep -q 'failed assertion .*writer_miter.sv' "$out/writer_draw3.log"; then
  pass "bit 3 of the new link word gives another link word after a grant ($(seconds writer_draw3) s)"
  show writer_draw3 writer_miter.sv =watch =link_watched link_read_data:32@link_watched
else
  fail "writer_draw3 $(status writer_draw3), expected a counterexample"
fi

if [ "$(status walk_wide)" = FAIL ] && grep -q 'failed assertion .*walk_miter.sv' "$out/walk_wide.log"; then
  pass "a link word that may differ in bit 7 changes the walk's outputs ($(seconds walk_wide) s)"
  show walk_wide walk_miter.sv link_field ref_read_draw token_draw
else
  fail "walk_wide $(status walk_wide), expected a counterexample"
fi

echo "link-end: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
