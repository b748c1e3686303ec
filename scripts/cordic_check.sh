#!/bin/bash
# CORDIC unit testbench against the reference model, then on a copy with one iteration's shift changed
set -u
cd "$(dirname "$0")/.."

label="CORDIC CHECK"
source scripts/four_state.sh

work=${BUILD_DIR:-build}/cordic_unit
mkdir -p "$work"

# vectors
python3 scripts/cordic_vectors.py --out "$work" > "$work/vectors.log" 2>&1 || {
  cat "$work/vectors.log"
  echo "CORDIC CHECK FAIL: no vectors (log in $work/vectors.log)"
  exit 2
}
tail -4 "$work/vectors.log"
vectors=$(grep -vc '^//' "$work/vectors.hex")

printf '%s\n' rtl/cordic.sv rtl/clock_gate.sv sim/cells/ICGx1_ASAP7_75t_R.sv tb/cordic_unit_tb.sv > "$work/files.f"
while read -r file; do
  [ -f "$file" ] || { echo "CORDIC CHECK FAIL: $file is missing"; exit 2; }
done < "$work/files.f"

# run_bench FILE_LIST LOG: 0 on a pass that compared every vector
run_bench() {
  timeout 300 $sim cordic_unit_tb -f "$1" "+vectors=$work" > "$2" 2>&1
  local status=$?
  local summary='^CORDIC UNIT PASS: ([0-9]+) vectors, ([0-9]+) outputs, 0 mismatches$'
  grep -E '^CORDIC UNIT (PASS|FAIL)' "$2" | tail -1
  [ $status -eq 0 ] && ! grep -q '^CORDIC UNIT FAIL' "$2" \
    && [[ $(grep -E '^CORDIC UNIT (PASS|FAIL)' "$2" | tail -1) =~ $summary ]] \
    && [ "${BASH_REMATCH[1]}" -eq "$vectors" ] && [ "${BASH_REMATCH[2]}" -eq "$vectors" ]
}

# RTL
if ! run_bench "$work/files.f" "$work/cordic.log"; then
  grep -m10 '^cordic mismatch' "$work/cordic.log"
  echo "CORDIC CHECK FAIL on rtl/cordic.sv (log in $work/cordic.log)"
  exit 1
fi
echo "rtl/cordic.sv: $vectors inputs compared, all equal to the model"

# Copy whose iteration 12 shifts by 13. Iteration 12 is the last whose
# shift can change a result, because |y| stays below 2^12 from there on, so
# y >>> 12 and y >>> 13 are both 0 or -1, and the y of iteration 13 is never read.
copy=$work/shift_changed
mkdir -p "$copy"
iteration=12
pattern='>>> i)'
changed=">>> (i == $iteration ? $((iteration + 1)) : i))"
if [ "$(grep -cF "$pattern" rtl/cordic.sv)" -ne 4 ]; then
  echo "CORDIC CHECK FAIL: rtl/cordic.sv no longer has the four shifts '$pattern' in rotate()"
  exit 2
fi
sed "s/>>> i)/$changed/" rtl/cordic.sv > "$copy/cordic.sv"
if [ "$(grep -cF "$changed" "$copy/cordic.sv")" -ne 4 ] || grep -qF "$pattern" "$copy/cordic.sv"; then
  echo "CORDIC CHECK FAIL: the copy in $copy/cordic.sv does not have the changed shift"
  exit 2
fi
sed "s#^rtl/cordic.sv\$#$copy/cordic.sv#" "$work/files.f" > "$copy/files.f"
grep -qx "$copy/cordic.sv" "$copy/files.f" || { echo "CORDIC CHECK FAIL: $copy/files.f does not list the copy"; exit 2; }

if run_bench "$copy/files.f" "$copy/cordic.log"; then
  echo "CORDIC CHECK FAIL: the copy with iteration $iteration shifted by $((iteration + 1)) passed (log in $copy/cordic.log)"
  exit 1
fi
if ! grep -q '^cordic mismatch' "$copy/cordic.log"; then
  echo "CORDIC CHECK FAIL: the copy's run failed without a mismatch (log in $copy/cordic.log)"
  exit 1
fi
grep -m3 '^cordic mismatch' "$copy/cordic.log"
echo "CORDIC CHECK PASS: $vectors inputs compared, and the copy with iteration $iteration shifted by $((iteration + 1)) fails"
