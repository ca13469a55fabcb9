#!/bin/bash
# Full build and sign-off. The design is signed off only when the sign-off
# command ends in SIGNOFF PASS and every one of the project's own checks
# below, the timing report among them, ran and passed. A failed own check
# ends the run with a FAIL line after the sign-off verdict and a non-zero
# status, and keeps the sign-off command from judging the release bars.

cd "$(dirname "$0")/.."

# Configuration: base (paulownia_fbc, three lanes) or l4 (paulownia_fbc_l4)
config=${CONFIG:-base}
case $config in
  base) name=paulownia_fbc; logs=build/signoff_logs ;;
  l4) name=paulownia_fbc_l4; logs=build/l4/signoff_logs ;;
  *) echo "SIGNOFF FAIL (not signed off): no configuration $config"; exit 1 ;;
esac
export CONFIG=$config
mkdir -p $logs
own_passed=0
own_failed=0
failures=()

# Run one of the project's own checks and keep its verdict
check() {
  local name=$1
  shift
  echo "signoff: $name: $*"
  if "$@" > "$logs/$name.log" 2>&1; then
    own_passed=$((own_passed + 1))
    echo "signoff: $name passed"
  else
    own_failed=$((own_failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED; last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log"
  fi
}

# Build every stage to GDS and the hand-off views
echo "signoff: building the layout of $name"
if ! make gds views > $logs/layout.log 2>&1; then
  tail -n 30 $logs/layout.log
  echo "signoff: the layout did not build"
  echo "SIGNOFF FAIL $name (not signed off): the layout did not build"
  exit 1
fi

# The project's own checks
final=build/flow/results/asap7/paulownia_fbc/$config/6_final.odb
check route_drc make route-drc
check scan make scan-shift SCAN_DATABASE=$final
check fourstate make fourstate
check withdrawn make check-withdrawn
check clocks make clock-report CLOCK_STAGE=6_final
check vt_share make vt-share VT_STAGE=6_final
check utilization make utilization UTILIZATION_STAGE=6_final
check spares make spare-map

# Setup and hold by mode and corner, and the scan enable tree in shift. Its
# figures are for the record, since sign-off judges slack, but a report that
# did not run is a failed own check.
check timing_report make timing-report
grep "^timing:" $logs/timing_report.log
echo "signoff: own checks: $own_passed passed, $own_failed failed (${failures[*]:-none})"

# The sign-off command. With no item open in signoff/pending and every own
# check passed, it judges the release bars.
release=()
if [ "$own_failed" -eq 0 ] && ! grep -q '[^[:space:]]' signoff/pending 2>/dev/null; then
  release=(--release)
fi
signoff run signoff/$name.toml "${release[@]}"
status=$?

# The project's own checks gate the verdict too
if [ "$own_failed" -ne 0 ]; then
  echo "SIGNOFF FAIL $name (not signed off): own checks failed: ${failures[*]}"
  exit 1
fi
exit $status
