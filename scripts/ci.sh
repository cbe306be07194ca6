#!/usr/bin/env bash
# Continuous-integration steps, each logged under build/ci; a summary line closes the run.
# The function checks of both levels run beside the flow; each step's outcome is counted once.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

run_step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $((SECONDS - started))" > "build/ci/$name.status"
    else
        echo "FAIL $((SECONDS - started))" > "build/ci/$name.status"
    fi
}

JOBS=${CI_JOBS:-5}
FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}
steps=(configurations model-tests formal units units-fail power-sources-fail signoff-top-function signoff-part-function four-state flow-partition early-part synth-top early-top)

# Function checks in the background
run_step signoff-top-function signoff run signoff/vcor_top.toml --only "$FUNCTION" -j "$JOBS" --out build/ci/so_top &
run_step signoff-part-function signoff run signoff/vcor_part.toml --only "$FUNCTION" -j "$JOBS" --out build/ci/so_part &

# Model, four-state run and flow in the foreground
run_step configurations bash -c 'for file in signoff/vcor_part.toml signoff/vcor_top.toml signoff/vcor_top_eco1.toml; do
    signoff validate "$file" || exit 1; done'
run_step model-tests python3 -m pytest -q -p no:cacheprovider model/
run_step formal make formal
run_step units make units
run_step units-fail make units-fail
run_step power-sources-fail make check-power-sources-fail
run_step four-state make check-four-state
run_step flow-partition make ci-flow
run_step early-part signoff run signoff/vcor_part.toml --early build/vcor_part/3_gpl.odb --out build/ci/early_part
run_step synth-top make synth LEVEL=vcor_top
run_step early-top signoff run signoff/vcor_top.toml --early build/vcor_top/1_synth.v --out build/ci/early_top
wait

passed=0
failed=0
for name in "${steps[@]}"; do
    if [ ! -f "build/ci/$name.status" ]; then
        echo "FAIL  $name (no outcome recorded)"
        failed=$((failed + 1))
        continue
    fi
    read -r outcome seconds < "build/ci/$name.status"
    echo "$outcome  $name ($seconds s)"
    if [ "$outcome" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -25 "build/ci/$name.log"
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
