#!/usr/bin/env bash
# Capture mutant proof
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
mkdir -p "${1:-build/formal}"
out="$(cd "${1:-build/formal}" && pwd)"
cd "$here"

for tool in yosys sby yosys-smtbmc yices-smt2; do
  command -v "$tool" >/dev/null || { echo "mutant-proof: $tool is missing"; exit 1; }
done

passed=0
failed=0

pass() {
  echo "mutant-proof: PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "mutant-proof: FAIL $1"
  failed=$((failed + 1))
}

# Check that the block reads lookup_data only under lookup_valid
echo "mutant-proof: loads of lookup_data in the block"
if yosys -q -l "$out/lookup_loads.log" -s lookup_loads.ys >/dev/null 2>&1; then
  pass "lookup_data reaches only u_dictionary.s1_data_q and s1_bucket_q, clocked through the gate of lookup_valid"
else
  grep -m1 ERROR "$out/lookup_loads.log"
  fail "loads of lookup_data (see $out/lookup_loads.log)"
fi

# Prove the surviving mutant equivalent, and see the proof fail on a visible one
for mutant in address5 address0; do
  echo "mutant-proof: unbounded proof of $mutant stuck at 0"
  start=$SECONDS
  sby -f -d "$out/$mutant" capture_mutant.sby "$mutant" >"$out/$mutant.log" 2>&1
  status=ERROR
  [ -f "$out/$mutant/status" ] && read -r status _ <"$out/$mutant/status"
  result="$status after $((SECONDS - start)) s"
  first="$(grep -m1 -o 'failed assertion .*' "$out/$mutant.log" | sed 's/.* at /at /')"
  if [ "$mutant" = address5 ]; then
    if [ "$status" = PASS ]; then pass "$mutant proven equivalent ($result)"; else fail "$mutant $result $first"; fi
  else
    if [ "$status" = UNKNOWN ] || [ "$status" = FAIL ]; then pass "$mutant not proven, as a visible mutant must not be ($result, first failed assertion $first)"; else fail "$mutant $result"; fi
  fi
done

# Run the directed scenario from reset on both mutants
for bit in 5 0; do
  echo "mutant-proof: directed run of address$bit stuck at 0"
  script="$out/scenario_address$bit.ys"
  log="$out/scenario_address$bit.log"
  cat >"$script" <<EOF
read_slang ../../rtl/srr_pkg.sv ../../rtl/capture.sv ../../rtl/clock_gate.sv ../../rtl/sram_64x256.sv ../../rtl/models/fakeram7_64x256.sv ../models/asap7_clock_gates.sv capture_miter.sv capture_scenario.sv --top capture_scenario
cd capture_scenario
connect -unset u_miter.u_mutant.u_state_store.u_macro.addr_in[$bit]
connect -set u_miter.u_mutant.u_state_store.u_macro.addr_in[$bit] 1'0
cd ..
chformal -lower
setundef -zero
prep -top capture_scenario
sim -clock clk -n 700 -zinit -assert -vcd $out/scenario_address$bit.vcd
EOF
  yosys -l "$log" -s "$script" >/dev/null 2>&1
  code=$?
  line="$(grep -m1 -A1 '^Failed assertion' "$log" | grep -o 'capture_miter.sv:[0-9]*' | cut -d: -f2)"
  cycle="$(grep '^Simulating cycle' "$log" | tail -1 | grep -o '[0-9]*')"
  raw="$(grep -m1 -o 'lookup_data differs without lookup_valid at edge [0-9]*' "$log")"
  if [ "$bit" = 5 ]; then
    if [ "$code" -eq 0 ] && [ -z "$line" ]; then
      pass "address$bit keeps every output equal for 700 cycles${raw:+, and $raw}"
    else
      fail "address$bit directed run (see $log)"
    fi
  elif [ -n "$line" ] && sed -n "${line}p" capture_miter.sv | grep -q lookup_data; then
    pass "address$bit gives another lookup_data in a lookup at edge $((cycle / 2)) (trace $out/scenario_address$bit.vcd)"
  else
    fail "address$bit directed run found no difference in lookup_data (see $log)"
  fi
done

echo "mutant-proof: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
