#!/bin/sh
# The kit equivalence must fail on a sky130 slice netlist with a planted fault, once per fault
set -u
out=build/tests/port_equiv_bad
good=build/sky130/synth/sky130_slice.v
reference=build/sky130/equiv/ihp_slice.aig
boxes=build/sky130/synth/sky130_wrappers.v
mkdir -p "$out"
for file in "$good" "$reference" "$boxes"; do
  [ -f "$file" ] || { echo "bad case: $file is missing, run make port-equiv first"; exit 1; }
done

# Planted faults
# reset: the output FIFO's valid register resets to 1 instead of 0
# data: the D input of one S-tag PCP register in the decision stage is inverted
plant() {
  case $1 in
    reset)
      perl -0777 -pe 's/sky130_fd_sc_hd__dfrtp_1 (\\u_fifo\.mac_valid_reg\s+\((?:[^;]*?))\.RESET_B\(/sky130_fd_sc_hd__dfstp_1 $1.SET_B(/s or die "no match\n"' "$good" ;;
    data)
      perl -0777 -pe 's/(  sky130_fd_sc_hd__\w+ \\u_decision\.plan_s_tci_q\[13\]_reg\s+\([^;]*?)\.D\(([^)]*)\)/  wire planted_inverted;\n  sky130_fd_sc_hd__inv_1 planted_inverter (.A($2), .Y(planted_inverted));\n$1.D(planted_inverted)/s or die "no match\n"' "$good" ;;
  esac
}

failed=0
for fault in reset data; do
  mkdir -p "$out/$fault"
  if ! plant $fault > "$out/$fault/sky130_slice.v"; then
    echo "bad case $fault: the fault could not be planted"
    failed=1
    continue
  fi
  if ! TMPDIR=/tmp PORT_KIT=sky130 PORT_TOP=ete_slice PORT_BOXES="$boxes" PORT_NETLIST="$out/$fault/sky130_slice.v" \
      PORT_OUT="$out/$fault/sky130_slice.aig" yosys -c flow/sky130/equiv.tcl > "$out/$fault/equiv.log" 2>&1; then
    echo "bad case $fault: model not built"
    failed=1
    continue
  fi
  TMPDIR=/tmp timeout 900 yosys-abc -c "dsec -r -m $out/$fault/sky130_slice.aig $reference" > "$out/$fault/dsec.log" 2>&1
  verdict=$(grep '^Networks are' "$out/$fault/dsec.log")
  echo "bad case $fault: $verdict"
  case $verdict in
    *"NOT EQUIVALENT"*) ;;
    *) failed=1 ;;
  esac
done
[ $failed -eq 0 ] && echo "bad case: every planted fault found"
exit $failed
