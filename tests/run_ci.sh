#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

config=signoff/kholm_demod.toml
export FLOW_BUILD=${FLOW_BUILD:-build/kholm_demod}
build=$FLOW_BUILD
check_threads=${CHECK_THREADS:-4}
lanes=${CI_LANES:-2}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# CHECK RUNNER
# A check runs with its output in its own log and leaves a verdict file; a check without a verdict file
# did not run and counts as failed. A failing case must also print its expected lines, so that a crash
# or a missing input never passes for the failure it stands for.
run() {
  local name=$1 expected=$2
  shift 2
  local patterns=()
  while [ "${1:-}" = --expect ]; do
    patterns+=("$2")
    shift 2
  done
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  local verdict=ok
  if [ "$expected" = pass ] && [ $status -ne 0 ]; then
    verdict="NOT OK (exit $status, expected to pass)"
  elif [ "$expected" = fail ] && [ $status -eq 0 ]; then
    verdict="NOT OK (exit 0, expected to fail)"
  else
    for pattern in ${patterns[@]+"${patterns[@]}"}; do
      if ! grep -qE -- "$pattern" "$logs/$name.log"; then
        verdict="NOT OK (exit $status, no line matching '$pattern')"
        break
      fi
    done
  fi
  echo "$verdict, $((SECONDS - start)) s" > "$logs/$name.verdict"
  echo "... $name: $verdict, $((SECONDS - start)) s"
}

# LANES
# The function checks and the own checks on the RTL share no input with the flow, and the checks on the
# placed database read it without writing it, so each group runs beside the other (CI_LANES=1 runs
# everything in turn). The scan shift's failing case reuses the netlist that its passing run wrote.
function_lane() {
  run signoff_function pass signoff run $config -j "$check_threads" --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
  run clock_switch pass python3 scripts/clock_switch_sim.py
  run clock_switch_broken fail --expect '^CLOCK SWITCH FAIL' python3 scripts/clock_switch_sim.py --broken
  run reset_x pass python3 scripts/reset_x_check.py
  run reset_x_dropped_reset fail --expect 'control outputs unknown after reset' python3 scripts/reset_x_check.py --drop-reset
  run reset_x_dropped_drain_reset fail --expect 'unknown after reset: .*drain_req' \
    python3 scripts/reset_x_check.py --drop-drain-reset
  run reset_x_dropped_parity_reset fail --expect 'unknown after reset: .*write_enable\[0\]' \
    python3 scripts/reset_x_check.py --drop-parity-reset
  run reset_x_no_map fail --expect 'no write to bank 0 or 1' python3 scripts/reset_x_check.py --no-map
  run mutant_proofs pass python3 scripts/mutant_proofs.py
  run mutant_proofs_bad fail --expect '^PROOF proof_interpolator_mu_reset .*: not equal' \
    --expect '^PROOF proof_plan_sequencer_early_release .*: not equal' \
    --expect '^PROOF proof_timing_finishing_after_reset .*: not equal' \
    --expect '^PROOF proof_frame_tag_skip .*: not proved' \
    --expect "input port 'load_chain' has no connection" \
    --expect '^PROOF proof_cluster_unwired .*: error, the miter did not build' --expect '^0 of 5 proofs equal' \
    python3 scripts/mutant_proofs.py --build build/checks/mutant_proofs_bad tests/cases/proof_*.toml
  run carrier_loop_latency pass python3 scripts/carrier_loop_latency.py
  run carrier_loop_latency_long fail --expect 'above the limit of 14' python3 scripts/carrier_loop_latency.py --extra-stages 4
  run macro_inputs pass --expect '^MACRO INPUTS PASS: .* also one stage up$' python3 scripts/macro_inputs_check.py
  run macro_inputs_async_clear fail --expect 'g_bank\[0\]\.u_sram\.u_macro A_MEN: FAIL, .* asynchronous reset' \
    --expect 'g_bank\[0\]\.u_sram\.u_macro A_ADDR: FAIL, .* on another clock net' \
    --expect 'g_bank\[0\]\.u_sram\.u_macro A_REN: FAIL, bit 0 from \$logic_and' --expect '^MACRO INPUTS FAIL' \
    python3 scripts/macro_inputs_check.py --replace tests/cases/macro_inputs_async_clear.sv --build build/checks/macro_inputs_case
  run macro_inputs_request_clear fail \
    --expect 'u_state_store\.u_sram\.u_macro A_WEN one stage up: FAIL, .*u_state_store\.write_q' \
    --expect 'u_state_store\.u_sram\.u_macro A_DIN one stage up: FAIL, .*u_core_registers\.memory_data' \
    --expect '^MACRO INPUTS FAIL' python3 scripts/macro_inputs_check.py --replace tests/cases/macro_inputs_request_clear.sv \
    --build build/checks/macro_inputs_request_clear
  run macro_inputs_reset_in_write fail \
    --expect 'u_state_store\.u_sram\.u_macro A_MEN one stage up: FAIL, the register does not load 0' \
    --expect 'u_state_store\.u_sram\.u_macro A_WEN one stage up: FAIL, the core reset .* reaches' \
    --expect '^MACRO INPUTS FAIL' python3 scripts/macro_inputs_check.py --replace tests/cases/macro_inputs_reset_in_write.sv \
    --build build/checks/macro_inputs_reset_in_write
}

flow_lane() {
  run flow pass make ci-flow
}

placed_lane() {
  run early pass signoff run $config -j "$check_threads" --early $build/6_place.odb --out build/signoff/ci_early
  run floorplan pass --expect '^OPEN +utilization/floorplan' openroad -no_init -exit -python scripts/check_floorplan.py
  run floorplan_pending_unknown fail --expect '^FAIL +floorplan_pins_spacing is pending but names no item' \
    openroad -no_init -exit -python scripts/check_floorplan.py --pending tests/cases/floorplan_pending_unknown
  run floorplan_misplaced fail --expect '^FAIL +macros/orientation' --expect '^FAIL +pins/sides' \
    bash -c "openroad -no_init -exit tests/cases/floorplan_misplaced.tcl && openroad -no_init -exit -python scripts/check_floorplan.py --odb $build/floorplan_misplaced.odb"
}

scan_lane() {
  run scan_shift pass python3 scripts/scan_shift_sim.py --build build/checks/scan
  run scan_shift_broken fail --expect '^chain 0 length .* FAIL$' \
    python3 scripts/scan_shift_sim.py --broken --netlist build/checks/scan/placed.v --build build/checks/scan_broken
}

beside() {
  if [ "$lanes" -gt 1 ]; then
    "$1" &
    local background=$!
    "$2"
    wait $background
  else
    "$1"
    "$2"
  fi
}

start=$SECONDS
beside function_lane flow_lane
beside scan_lane placed_lane

# REPORT
# Every check is named here as well, so that one whose lane stopped before it fails.
passed=0
failed=0
failures=()
for name in signoff_function clock_switch clock_switch_broken reset_x reset_x_dropped_reset reset_x_dropped_drain_reset \
            reset_x_dropped_parity_reset reset_x_no_map mutant_proofs mutant_proofs_bad carrier_loop_latency \
            carrier_loop_latency_long macro_inputs macro_inputs_async_clear macro_inputs_request_clear macro_inputs_reset_in_write \
            flow early floorplan floorplan_pending_unknown floorplan_misplaced \
            scan_shift scan_shift_broken; do
  echo "=== $name"
  cat "$logs/$name.log" 2>/dev/null
  verdict=$(cat "$logs/$name.verdict" 2>/dev/null || echo "NOT OK (did not run)")
  echo "--- $name: $verdict"
  if [[ $verdict == ok* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
if [ $failed -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed in $((SECONDS - start)) s"
[ $failed -eq 0 ]
