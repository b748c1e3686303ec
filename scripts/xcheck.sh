#!/bin/bash
# Four-state reset check of tsa (tb/xcheck_tb.sv)
set -u
cd "$(dirname "$0")/.."

# The simulator command is followed by the top module and "-f FILE_LIST". It
# must start every register and memory unknown.
sim=${FOUR_STATE_SIM:-}
if [ -z "$sim" ] && [ -f tools/tools.mk ]; then
  sim=$(printf 'print:\n\t@echo $(FOUR_STATE_SIM)\n' | make -s -f tools/tools.mk -f - print 2>/dev/null)
fi
if [ -z "$sim" ]; then
  echo "XCHECK FAIL: no four-state simulator command (FOUR_STATE_SIM) in the environment or tools/tools.mk"
  exit 2
fi

work=${BUILD_DIR:-build}/xcheck
rtl_list=${XCHECK_FILES:-tb/files.f}
mkdir -p "$work"
grep -v '^tb/' "$rtl_list" > "$work/files.f"
echo tb/xcheck_tb.sv >> "$work/files.f"

$sim xcheck_tb -f "$work/files.f" > "$work/xcheck.log" 2>&1
status=$?
grep -v '^$' "$work/xcheck.log" | tail -12

if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$work/xcheck.log" && ! grep -q '^XCHECK FAIL' "$work/xcheck.log"; then
  echo "XCHECK PASS"
  exit 0
fi
echo "XCHECK FAIL (exit $status, log in $work/xcheck.log)"
exit 1
