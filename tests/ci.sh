#!/bin/bash
# Continuous integration checks

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step and keep its verdict
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

# Fail a signoff run whose verdict is not the one expected
signoff_verdict() {
  local expected=$1
  shift
  signoff "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF $expected"
}

# Compare freshly generated cases with the committed ones
cases_current() {
  rm -rf build/ci/cases
  python3 model/make_cases.py build/ci/cases && diff -r tests/cases build/ci/cases
}

# The four-lane design description is the three-lane one with FBC_LANES=4
designs_agree() {
  python3 - "$@" <<'PYTHON'
import json, sys
base, l4 = (json.load(open(name)) for name in sys.argv[1:3])
defines = l4.pop("defines", None)
if defines != {"FBC_LANES": "4"} or "defines" in base or base != l4:
    sys.exit(f"{sys.argv[2]} is not {sys.argv[1]} with the single define FBC_LANES=4")
print(f"{sys.argv[2]} is {sys.argv[1]} with FBC_LANES=4")
PYTHON
}

step designs designs_agree design.json design_l4.json
step model python3 model/test_model.py
step cases cases_current
step bench signoff_verdict PARTIAL run signoff/paulownia_fbc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step bench_l4 signoff_verdict PARTIAL run signoff/paulownia_fbc_l4.toml --only lock,design,bench,goals --out build/signoff/ci_l4
step fourstate tests/fourstate/run.sh --design design.json --build build/ci/fourstate
step fourstate_l4 tests/fourstate/run.sh --design design_l4.json --build build/ci/fourstate_l4
step flow make flow
step goals signoff_verdict PARTIAL run signoff/paulownia_fbc.toml --only bench,size,placement,goals -D layout=3_place --out build/signoff/ci_goals
step early signoff_verdict PARTIAL run signoff/paulownia_fbc.toml \
  --early build/flow/results/asap7/paulownia_fbc/base/3_3_place_gp.odb --out build/signoff/ci_early

echo "ci: failed: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
