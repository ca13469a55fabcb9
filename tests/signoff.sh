#!/bin/bash
# Full build and sign-off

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
echo "signoff: own checks: $own_passed passed, $own_failed failed (${failures[*]:-none})"

# Setup and hold by mode and corner, and the scan enable tree in shift. This
# is a report for the record, since sign-off judges slack.
echo "signoff: timing report"
if make timing-report > $logs/timing_report.log 2>&1; then
  grep "^timing:" $logs/timing_report.log
else
  tail -n 15 $logs/timing_report.log
  echo "signoff: the timing report did not run"
fi

# The sign-off command, whose verdict is the last line. With no item open
# in signoff/pending it judges the release bars.
release=()
if ! grep -q '[^[:space:]]' signoff/pending 2>/dev/null; then
  release=(--release)
fi
signoff run signoff/$name.toml "${release[@]}"
