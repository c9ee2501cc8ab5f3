#!/bin/bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
export QT_QPA_PLATFORM=offscreen
levels="ahm_slice ahm_stats ahm_top"

passed=0
failed=0
failures=""
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Sources, bench, coverage and mutants
for level in $levels; do
    step "signoff-$level" signoff run signoff/$level.toml -j $THREADS --only lock,design,bench,coverage,mutants \
        --out build/ci/signoff/$level
done

# The clipping revision's patched sources and bench
step "eco-source" make eco-source
step "signoff-ahm_slice_eco" signoff run signoff/ahm_slice_eco.toml -j $THREADS --only lock,design,bench \
    --out build/ci/signoff/ahm_slice_eco

# The metal-only revision's configuration, on the same patched sources
step "signoff-ahm_slice_metal" signoff run signoff/ahm_slice_metal.toml -j $THREADS --only lock,design \
    --out build/ci/signoff/ahm_slice_metal

# Slice through placement, with the placement checks and the proof
step "place-ahm_slice" make ci-place LEVEL=ahm_slice THREADS=$THREADS

# Early sign-off: the slice on its placed DEF, the other levels on their netlists
step "early-ahm_slice" make early LEVEL=ahm_slice EARLY_FROM=place
step "early-ahm_stats" make early LEVEL=ahm_stats EARLY_FROM=synth
step "early-ahm_top" make early LEVEL=ahm_top EARLY_FROM=synth

[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
