#!/usr/bin/env bash
# Four-state reset simulation

set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/fourstate
build=$root/build/checks/fourstate
limit=600
design=design.json
replacements=()

usage() {
  echo "usage: $0 [--design DESIGN_JSON] [--replace RTL_FILE=COPY]... [--build DIR] [--timeout SECONDS]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case $1 in
    --design) [ $# -ge 2 ] || usage; design=$2; shift 2 ;;
    --replace) [ $# -ge 2 ] || usage; replacements+=("$2"); shift 2 ;;
    --build) [ $# -ge 2 ] || usage; build=$2; shift 2 ;;
    --timeout) [ $# -ge 2 ] || usage; limit=$2; shift 2 ;;
    *) usage ;;
  esac
done

# Any failure to run is a failed check
give_up() {
  echo "fourstate: $1"
  echo "fourstate: 0 passed, 1 failed"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || give_up "$tool not found"
done
mkdir -p "$build" || give_up "cannot create $build"

# Take the RTL list from the design description and swap in any replacement
files=$(cd "$root" && python3 - "$design" "${replacements[@]}" <<'EOF'
import json
import os
import sys

files = json.load(open(sys.argv[1]))["files"]
for pair in sys.argv[2:]:
    original, _, copy = pair.partition("=")
    original = os.path.relpath(os.path.abspath(original))
    if original not in files or not copy:
        sys.exit(f"replacement {pair} matches no file of {sys.argv[1]}")
    if not os.path.isfile(copy):
        sys.exit(f"replacement {copy} does not exist")
    files[files.index(original)] = os.path.abspath(copy)
    print(f"fourstate: {original} replaced by {copy}", file=sys.stderr)
print("\n".join(files))
EOF
) || give_up "cannot form the file list"

# The design description's defines, the lane count among them
defines=$(cd "$root" && python3 - "$design" <<'EOF'
import json
import sys

for name, value in json.load(open(sys.argv[1])).get("defines", {}).items():
    print(f"-D{name}={value}")
EOF
) || give_up "cannot read the defines of $design"

# Compile in four-state mode
echo "fourstate: compiling $(echo "$files" | wc -l) RTL files of $design with Icarus, defines: $(echo ${defines:-none})"
cd "$root" || give_up "no project root"
iverilog -g2012 -Wall $defines -Wno-timescale -Wno-sensitivity-entire-array -o "$build/fourstate.vvp" \
  -s fourstate_tb $files rtl/models/*.v "$here/ICGx1_ASAP7_75t_L.v" "$here/fourstate_tb.sv" \
  > "$build/compile.log" 2>&1
status=$?
cat "$build/compile.log"
[ $status -eq 0 ] || give_up "iverilog failed"

# Simulate
echo "fourstate: simulating"
timeout "$limit" vvp -n "$build/fourstate.vvp" 2>&1 | tee "$build/fourstate.log"
status=$?
[ $status -eq 124 ] && give_up "simulation passed its time limit of $limit s"
[ $status -eq 0 ] || give_up "vvp exited with status $status"

# The bench's own last line decides
last=$(grep -E '^fourstate: [0-9]+ passed, [0-9]+ failed$' "$build/fourstate.log" | tail -n 1)
[ -n "$last" ] || give_up "the bench ended without its result line"
failed=$(echo "$last" | sed -E 's/.* ([0-9]+) failed$/\1/')
[ "$failed" -eq 0 ] || exit 1
exit 0
