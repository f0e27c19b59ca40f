#!/bin/sh
# tools/eqcheck/run.sh LEVEL NETLIST, from the project's root
set -u
level=$1
netlist=$2
threads=${EQ_THREADS:-3}
budget=${EQ_BUDGET_S:-1800}
stages=${EQ_STAGES:-build/$level/synth_stages}
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

verdict() {
  echo "$1 eqcheck $level: $2"
  if [ "$1" = PASS ]; then echo "1 passed, 0 failed"; exit 0; fi
  echo "0 passed, 1 failed"
  exit 1
}

for input in "$netlist" "$stages" "designs/$level.json"; do
  [ -e "$input" ] || verdict FAIL "missing $input"
done
# a revision's level keeps its base module name
top=$(jq -r .top "designs/$level.json")

# eqcheck refuses a path through a symbolic link and inputs in its own folder
work=$(realpath -m "${EQ_WORK:-build/checks/eq/$level}")
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, scan outputs off, partitions as boxes at the top
libraries=""
listed=""
for vt in LVT RVT SLVT; do
  for library in "$platform"/asap7sc7p5t_*_${vt}_SS_nldm_2[12]*.lib*; do
    libraries="$libraries --lib $library"
    listed="$listed'$library', "
  done
done
libraries="$libraries --lib $platform/fakeram_256x64.lib"
listed="$listed'$platform/fakeram_256x64.lib'"
boxes=""
[ "$top" = alphecca_dpd ] && boxes="--blackbox dpd_channel --blackbox dpd_estimator"
gatesyn ref --top "$top" $libraries $boxes --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" $(jq -r '.files[]' "designs/$level.json") > "$work/ref.log" 2>&1 \
  || verdict FAIL "no reference ($work/ref.log)"

# an x of the RTL (an index past the end, a case without default) may take any value
golden_x=free
grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" && golden_x=dont_care

python3 tools/eqcheck/netlist_copy.py "$netlist" "$work/in/net.v" "$top" scan_out || verdict FAIL "no copy of $netlist"
cp -r "$stages" "$work/in/stages"

clocks=$(jq -r '[.clocks[].port | "'"'"'" + . + "'"'"'"] | join(", ")' "designs/$level.json")
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|$listed|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CLOCKS@|$clocks|" \
  -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" tools/eqcheck/job.yaml.in > "$work/job.yaml"
# The scan lock-up latches have no partner in the RTL, and the pulse rule refuses them (exit 2).
# The rule is off at every level; glitches and crossings are judged by sign-off.
echo "control_rule: off" >> "$work/job.yaml"

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
code=$?
seconds=$(( $(date +%s) - start ))
why=$(jq -r '.why // .verdict // empty' "$work/report.json" 2>/dev/null)
[ $code = 0 ] && verdict PASS "equivalent, golden_x $golden_x, $seconds s"
verdict FAIL "exit $code after $seconds s, golden_x $golden_x: ${why:-no report} ($work/run.log)"
