#!/bin/bash
# runs every CI step, even after a failure, and prints one closing count
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# run-time libraries, then the sign-off command on the sources
step libs make libs
step bench make bench
step mutants make mutants
step coverage make coverage
step bench-window make bench-window
step bench-idle-fails make bench-idle-fails
step formal-axi-hold make formal-axi-hold
step formal-axi-hold-fails make formal-axi-hold-fails
step formal-inflight-east make formal-inflight-east
step formal-inflight-east-fails make formal-inflight-east-fails
step formal-counters make formal-counters
step formal-counters-fails make formal-counters-fails
step sampling-rtl make sampling-sim-rtl
step sampling-fails make sampling-sim-fails
step reset-gate make reset-gate-sim
step reset-gate-fails make reset-gate-sim-fails
step handshake make handshake-sim
step handshake-fails make handshake-sim-fails

# synthesis, and the constraints of every mode on its netlist
step synth make synth
step constraints make constraints-check

# flow through global placement, held to the floorplan and scan targets
step place make place
step power-sources make check-power-sources
step check-placed make check-placed
step check-placed-fails make check-placed-fails
step early make early
step spares make spares

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
