#!/usr/bin/env bash
# Runs each target script on a bad input and passes only if every one of them fails as it should.
set -uo pipefail
cd "$(dirname "$0")/../../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
DESIGN_CONFIG=${DESIGN_CONFIG:-$PWD/flow/config.mk}
WORK_HOME=${WORK_HOME:-$PWD/build/orfs}
PLATFORM_DIR=${PLATFORM_DIR:-$PWD/build/platform/asap7}
work=$PWD/build/targets_bad
cases=tests/cases/targets_bad
mkdir -p $work

orfs() {
  make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$DESIGN_CONFIG WORK_HOME=$WORK_HOME \
    PLATFORM_DIR=$PLATFORM_DIR LOG_DIR=$work "$@"
}

setting() {
  orfs print-$1 | sed -n "s/^$1: *//p"
}

results=$(setting RESULTS_DIR)
for file in $results/4_cts.odb $results/6_final.odb; do
  if [ ! -r "$file" ]; then
    echo "FAIL: $file is missing; build the routed design first"
    exit 1
  fi
done

missed=0

# Runs one script through the flow's environment; the rest of the arguments are make variables.
check() {
  local name=$1 script=$2
  shift 2
  orfs run RUN_SCRIPT=$PWD/scripts/$script RUN_LOG_NAME_STEM=$name "$@" > $work/$name.out 2>&1
  local status=$?
  grep -E '^(FAIL|PASS)' $work/$name.out
  if [ $status -eq 0 ]; then
    echo "FAIL: $script passed the bad input of $name"
    missed=1
  fi
}

expect() {
  local name=$1 pattern=$2
  if ! grep -qE "$pattern" $work/$name.out; then
    echo "FAIL: $name did not report: $pattern"
    missed=1
  fi
}

# Insertion limit lowered below any real tree
echo "== clock tree, insertion limit of 50 ps"
check insertion_limit check_clock_tree.tcl CLOCK_TREE_MAX_INSERTION_PS=50
expect insertion_limit '^FAIL  insertion: .* over 50 ps'

# One SRAM clock pin left open
echo "== clock tree, one fakeram_256x64 clock pin open"
GOOD_ODB=$results/4_cts.odb BAD_ODB=$work/open_clock_pin.odb \
  openroad -no_init -no_splash -exit $cases/break_clock_pin.tcl > $work/break_clock_pin.log 2>&1
if [ $? -ne 0 ] || [ ! -r $work/open_clock_pin.odb ]; then
  echo "FAIL: could not write the broken copy (see $work/break_clock_pin.log)"
  missed=1
else
  check open_clock_pin check_clock_tree.tcl CLOCK_TREE_ODB=$work/open_clock_pin.odb
  expect open_clock_pin '^FAIL  sinks: .*/clk is not connected'
fi

# Half of the logic in SLVT
echo "== Vt share, half of the cells in SLVT"
GOOD_ODB=$results/6_final.odb BAD_ODB=$work/slvt.odb \
  openroad -no_init -no_splash -exit $cases/break_vt_share.tcl > $work/break_vt_share.log 2>&1
if [ $? -ne 0 ] || [ ! -r $work/slvt.odb ]; then
  echo "FAIL: could not write the broken copy (see $work/break_vt_share.log)"
  missed=1
else
  check slvt check_vt_share.tcl VT_SHARE_ODB=$work/slvt.odb
  expect slvt '^FAIL  vt share: SLVT is .* over 28'
fi

# Spare reach limit lowered below any real layout
echo "== spare reach, limit of 1 um"
check spare_reach check_spare_reach.tcl SPARE_REACH_ODB=$results/6_final.odb SPARE_REACH_LIMIT_UM=1
expect spare_reach '^FAIL  spare reach: .* over 1\.0 um from a group'

# Port hold margin raised above any real reading, as the final stage reads it
echo "== port hold at FF, margin of 100 ps"
check port_hold port_slack.tcl CORNERS=fast PORT_SLACK_ODB=$results/6_final.odb \
  PORT_SLACK_SPEF=$results/6_final.spef PORT_HOLD_MARGIN_PS=100 PORT_HOLD_STOP=1
expect port_hold '^FAIL  port hold: [0-9]+ readings below the margin of 100 ps'

# Wrong M3 capacitance and a wrong sign-off figure
echo "== correlation, wrong M3 capacitance and sign-off WNS of 5 ns"
rc_file=$(setting LAYER_PARASITICS_FILE)
rc_file=${rc_file:-$(setting PLATFORM_DIR)/setRC.tcl}
# The flow's file is sourced where it lies, since it reads its neighbours.
{ echo "source $rc_file"; cat $cases/wrong_m3.tcl; } > $work/wrong_layer_rc.tcl
check correlation check_correlation.tcl LAYER_PARASITICS_FILE=$work/wrong_layer_rc.tcl \
  CORRELATION_SIGNOFF_WNS_NS=5.0 CORRELATION_TABLE=$work/correlation.txt
expect correlation '^FAIL  layers: M3 '
expect correlation '^FAIL  wns: estimated WNS .* against 5000.0 ps'

# Fit on a database without routing
echo "== RC fit on the clock-tree database"
check fit_unrouted fit_rc.tcl FIT_RC_ODB=$results/4_cts.odb FIT_RC_OUTPUT=$work/layer_rc.tcl
expect fit_unrouted '^FAIL  fit: .* has no routed signal wires'

if [ $missed -ne 0 ]; then
  exit 1
fi
echo "PASS: every target script fails on its bad input"
