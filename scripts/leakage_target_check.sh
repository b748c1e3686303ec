#!/bin/bash
# The leakage and SLVT target check on made-up figures: under both bounds it
# must pass, and over either bound it must fail
set -u
cd "$(dirname "$0")/.."
work=${BUILD_DIR:-build}/leakage_target_check
rm -rf "$work"
mkdir -p "$work"

# write_case NAME LEAKAGE_UW SLVT_CELLS OTHER_CELLS
write_case() {
  mkdir -p "$work/$1"
  printf 'leakage_cells_uw\t%s\n' "$2" > "$work/$1/summary.tsv"
  {
    echo "module tsa ();"
    for ((i = 0; i < $3; i++)); do echo "  INVx1_ASAP7_75t_SL slvt_$i (.A(a), .Y(y));"; done
    for ((i = 0; i < $4; i++)); do echo "  INVx1_ASAP7_75t_R rvt_$i (.A(a), .Y(y));"; done
    echo "  TAPCELL_ASAP7_75t_SL tap_0 ();"
    echo "endmodule"
  } > "$work/$1/tsa.v"
}

# expect NAME STATUS
status=0
expect() {
  python3 scripts/leakage_target.py --summary "$work/$1/summary.tsv" --netlist "$work/$1/tsa.v" --pending /dev/null \
    > "$work/$1/check.log" 2>&1
  local code=$?
  local got=pass
  [ $code -eq 0 ] || got=fail
  if [ "$got" != "$2" ]; then
    echo "LEAKAGE TARGET CHECK FAIL: case $1 should $2"
    cat "$work/$1/check.log"
    status=1
  else
    echo "case $1 ($2): $(tail -1 "$work/$1/check.log")"
  fi
}

write_case under 559.9 166 834
write_case leakage_over 560.1 166 834
write_case slvt_over 559.9 168 832
write_case no_figure "" 10 990
expect under pass
expect leakage_over fail
expect slvt_over fail
expect no_figure fail
[ $status -eq 0 ] && echo "LEAKAGE TARGET CHECK PASS"
exit $status
