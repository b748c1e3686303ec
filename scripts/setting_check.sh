#!/bin/bash
# Bench runs with history_setting_check bound into config_sync, then a ring node without its pacing
set -u
cd "$(dirname "$0")/.."

label="SETTING CHECK"
source scripts/four_state.sh

work=${BUILD_DIR:-build}/setting_check
files=${SETTING_CHECK_FILES:-tb/setting_files.f}
periods=${SETTING_CHECK_PERIODS:-0.833 0.750}
mkdir -p "$work"

# The list names other lists with -f, which we write out in full so that
# one line of it can be swapped for the copy below
[ -f "$files" ] || { echo "SETTING CHECK FAIL: no file list $files"; exit 2; }
flat=$work/files.f
: > "$flat"
while read -r line; do
  case "$line" in
    "-f "*)
      included=${line#-f }
      [ -f "$included" ] || { echo "SETTING CHECK FAIL: $files names $included, which is missing"; exit 2; }
      cat "$included" >> "$flat"
      ;;
    *) echo "$line" >> "$flat" ;;
  esac
done < "$files"
for needed in tb/history_setting_check.sv tb/history_setting_tb.sv rtl/config_ring.sv; do
  grep -qx "$needed" "$flat" || { echo "SETTING CHECK FAIL: $files does not list $needed"; exit 2; }
done

# Copy of the ring node that takes a command's first flit at once. It loads
# the answer data only for a read, since a write's answer would otherwise
# land in the staging register on top of the next command's data.
copy=$work/unpaced
mkdir -p "$copy"
python3 - rtl/config_ring.sv "$copy/config_ring.sv" <<'EOF_COPY'
import sys
text = open(sys.argv[1]).read()
changes = [
    ("      end else if (head_command) begin\n        pop = engine_free;\n",
     "      end else if (head_command) begin\n        pop = 1'b1;\n"),
    ("  assign staging_load = engine == ENGINE_WAIT && request_toggle == answer_seen;\n",
     "  assign staging_load = engine == ENGINE_WAIT && request_toggle == answer_seen\n"
     "                        && (command_opcode == OPCODE_REG_READ || command_opcode == OPCODE_COEF_READ\n"
     "                            || command_opcode == OPCODE_STITCH_READ);\n"),
]
for old, new in changes:
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
EOF_COPY
if [ $? -ne 0 ]; then
  echo "SETTING CHECK FAIL: rtl/config_ring.sv no longer has the pacing or the answer load to take out"
  exit 2
fi
sed "s#^rtl/config_ring.sv\$#$copy/config_ring.sv#" "$flat" > "$copy/files.f"

summary='^history setting check: ([0-9]+) post-trigger starts checked, ([0-9]+) failed'
fired='history started a post-trigger count with POST_TRIGGER'
failed=""

# Runs on the RTL: each must pass, take at least one COMMAND trigger and
# never see an old setting
for period in $periods; do
  for run in fab_reset rounding ratio stimulus; do
    log=$work/${run}_$period.log
    if [ "$run" = stimulus ]; then
      $sim history_setting_tb -f "$flat" "-DTSA_ID=$id" +period_ns=$period > "$log" 2>&1
    else
      $sim tsa_tb -f "$flat" "-DTSA_ID=$id" +test=$run +period_ns=$period > "$log" 2>&1
    fi
    status=$?
    line=$(grep -E "$summary" "$log" | tail -1)
    echo "$period ns $run: ${line:-no summary}"
    if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" \
       && ! grep -q "$fired" "$log" && [[ $line =~ $summary ]] \
       && [ "${BASH_REMATCH[1]}" -gt 0 ] && [ "${BASH_REMATCH[2]}" -eq 0 ]; then
      continue
    fi
    echo "  failed (exit $status, log in $log)"
    failed="$failed, $run at $period ns"
  done
done

# The stimulus on the unpaced copy puts a COMMAND trigger about seven
# clk_ring cycles after its write, which the check must catch
for period in $periods; do
  log=$copy/stimulus_$period.log
  $sim history_setting_tb -f "$copy/files.f" "-DTSA_ID=$id" +period_ns=$period > "$log" 2>&1
  status=$?
  line=$(grep -E "$summary" "$log" | tail -1)
  message=$(grep -m1 "$fired" "$log")
  echo "$period ns stimulus without pacing: ${line:-no summary}"
  if [ -n "$message" ] && [[ $line =~ $summary ]] && [ "${BASH_REMATCH[2]}" -gt 0 ]; then
    echo "  $message"
    continue
  fi
  echo "  the check did not fire (exit $status, log in $log)"
  failed="$failed, no firing without pacing at $period ns"
done

if [ -n "$failed" ]; then
  echo "SETTING CHECK FAIL: ${failed#, }"
  exit 1
fi
echo "SETTING CHECK PASS"
