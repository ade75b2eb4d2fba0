#!/bin/sh
# The floorplan check must reject the bad case, naming each planted fault
set -u
out=build/tests/floorplan_bad
mkdir -p "$out"
export PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
export CHECK_ODB=$out/bad.odb
export CHECK_TARGETS=tests/cases/floorplan_bad/targets.tcl
export FLOW_SDC=tests/cases/floorplan_bad/bad.sdc
export SLOW_LIB_FILES="$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib $PLATFORM_DIR/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
export MAX_ROUTING_LAYER=TopMetal2 MIN_ROUTING_LAYER=Metal2 MACRO_PLACE_HALO="10 10"
export SCAN_CHAINS="core_clk {0}" SCAN_SYNC_FIRST="*/stage1*"
export SCAN_CELLS="sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1"

openroad -exit -no_splash tests/cases/floorplan_bad/build.tcl > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "bad case: database not built"; exit 1; }
if openroad -exit -no_splash scripts/check_floorplan.tcl > "$out/check.log" 2>&1; then
  cat "$out/check.log"
  echo "bad case: the check passed a bad floorplan"
  exit 1
fi
missing=0
for check in utilization orientation keepout pins layers supplies scan; do
  if ! grep -q "^FAIL $check:" "$out/check.log"; then
    echo "bad case: no '$check' fault reported"
    missing=1
  fi
done
grep "^FAIL" "$out/check.log"
[ $missing -eq 0 ] && echo "bad case: every planted fault caught"
exit $missing
