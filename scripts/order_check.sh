#!/bin/bash
# The bench's config run with status_order_check bound into config_sync
set -u
cd "$(dirname "$0")/.."

label="ORDER CHECK"
source scripts/four_state.sh

work=${BUILD_DIR:-build}/order_check
files=${ORDER_CHECK_FILES:-tb/files.f}
mkdir -p "$work"
grep -q '^tb/status_order_check.sv$' "$files" || {
  echo "ORDER CHECK FAIL: $files does not list tb/status_order_check.sv"
  exit 2
}

$sim tsa_tb -f "$files" "-DTSA_ID=$id" +test=config +period_ns=0.833 > "$work/config.log" 2>&1
status=$?
grep -E 'status order|BENCH' "$work/config.log" | tail -4

# A pass needs the checker bound, a set and a clear seen together, and the run's own pass
if [ $status -eq 0 ] && [ "$(grep -v '^$' "$work/config.log" | tail -1)" = "BENCH PASS" ] \
   && ! grep -q 'BENCH FAIL' "$work/config.log" \
   && grep -Eq '^status order check: [1-9][0-9]* cycles with a set and a clear together' "$work/config.log"; then
  echo "ORDER CHECK PASS"
else
  echo "ORDER CHECK FAIL (exit $status, log in $work/config.log)"
  exit 1
fi

# The same run on a copy of config_sync whose COMMAND clear leaves bit 11
# as it is must fire the clear-alone assertion
copy=$work/clear_ignored
mkdir -p "$copy"
python3 - rtl/config_sync.sv "$copy/config_sync.sv" <<'EOF_COPY'
import sys
text = open(sys.argv[1]).read()
clear = "    else if (command_write && write_value[2])\n      restarted_sticky <= 1'b0;\n"
if text.count(clear) != 1:
    sys.exit(1)
kept = "    else if (command_write && write_value[2])\n      restarted_sticky <= restarted_sticky;\n"
open(sys.argv[2], "w").write(text.replace(clear, kept))
EOF_COPY
if [ $? -ne 0 ]; then
  echo "ORDER CHECK FAIL: rtl/config_sync.sv has no clear of restarted_sticky to take out"
  exit 2
fi
sed "s#^rtl/config_sync.sv\$#$copy/config_sync.sv#" "$files" > "$copy/files.f"
grep -q "^$copy/config_sync.sv\$" "$copy/files.f" || {
  echo "ORDER CHECK FAIL: $files does not list rtl/config_sync.sv"
  exit 2
}

$sim tsa_tb -f "$copy/files.f" "-DTSA_ID=$id" +test=config +period_ns=0.833 > "$copy/config.log" 2>&1
status=$?
fired=$(grep -m1 'STATUS bit 11 is 1 after a COMMAND clear' "$copy/config.log")
if [ -n "$fired" ] && ! grep -q 'BENCH PASS' "$copy/config.log"; then
  echo "$fired"
  echo "ORDER CHECK PASS on the copy whose clear does nothing: the clear-alone assertion fired"
  exit 0
fi
echo "ORDER CHECK FAIL: the clear-alone assertion did not fire on the copy whose clear does nothing (exit $status, log in $copy/config.log)"
exit 1
