# Simulator command and release ID for the bench runs and the CORDIC check,
# sourced from the project root with the check's name in $label

# The simulator command is followed by the top module and "-f FILE_LIST"
sim=${FOUR_STATE_SIM:-}
if [ -z "$sim" ] && [ -f tools/tools.mk ]; then
  sim=$(printf 'print:\n\t@echo $(FOUR_STATE_SIM)\n' | make -s -f tools/tools.mk -f - print 2>/dev/null)
fi
if [ -z "$sim" ]; then
  echo "$label FAIL: no simulator command (FOUR_STATE_SIM) in the environment or tools/tools.mk"
  exit 2
fi

# The release's ID, as the sign-off bench takes it from the design configuration
id=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["defines"]["TSA_ID"])') || {
  echo "$label FAIL: no TSA_ID in design.json"
  exit 2
}
