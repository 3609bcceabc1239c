#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL (check), of the final one (final), or of a
# spoiled copy of the placed one (fault)
set -euo pipefail

mode=${1:-check}
flow_build=${FLOW_BUILD:-build/ssu}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-420}

design_json=${DESIGN_JSON:-design.json}
design() {
  python3 -c "import json; print(' '.join(json.load(open('$design_json'))['$1']))"
}
top=$(python3 -c "import json; print(json.load(open('$design_json'))['top'])")
read -r -a rtl <<< "$(design files)"
read -r -a macros <<< "$(design macros)"

# Run folder
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs
# in the resolved build folder and reads everything from in/ below it.
mkdir -p "${EQUIV_BUILD:-build/equiv}"
run=$(realpath "${EQUIV_BUILD:-build/equiv}")
if [ "$mode" != check ]; then
  run=$run/$mode
fi
rm -rf "$run/in" "$run/reports" "$run/logs"
mkdir -p "$run/in" "$run/reports" "$run/logs"

# Libraries as synthesis reads them, macros last
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libraries+=("$(realpath "$platform"/lib/NLDM/asap7sc7p5t_"${group}_${flavour}"_SS_nldm_*.lib*)")
  done
done
for macro in "${macros[@]}"; do
  libraries+=("$(realpath "$platform/lib/NLDM/$macro.lib")")
done

# Netlists
# Each database gives the netlist as it stands and a functional copy without the scan outputs.
write_netlist() {
  local database=$1 name=$2
  NETLIST_DB=$database NETLIST_OUT=$run/in/$name.v NETLIST_FUNCTIONAL_OUT=$run/in/${name}_functional.v \
    laypnr -exit -threads "$threads" flow/scripts/write_netlist.tcl > "$run/logs/netlist_$name.log" 2>&1 \
    || { tail -20 "$run/logs/netlist_$name.log"; exit 1; }
}
write_netlist "$flow_build/2_floorplan.odb" floorplan
if [ "$mode" = final ]; then
  write_netlist "$flow_build/final/ssu.odb" final
else
  write_netlist "$flow_build/7_place.odb" place
fi

# Reference
# The reference keeps the scan outputs, which the RTL drives low, so the first proof also shows
# that synthesis left them tied.
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_options[@]}" --threads "$threads" \
  --findings "$run/in/${top}_ref.findings" -o "$run/in/${top}_ref.v" "${rtl[@]}" > "$run/logs/ref.log" 2>&1 \
  || { tail -20 "$run/logs/ref.log"; exit 1; }

# Jobs
liberty_options=()
for library in "${libraries[@]}"; do
  liberty_options+=(--liberty "$library")
done
job() {
  local name=$1
  shift
  python3 tools/equiv_job.py "$@" "${liberty_options[@]}" --threads "$threads" --wall "$wall" \
    --report "reports/$name.json" -o "$run/$name.yaml"
}

# Two proofs: the RTL against the netlist that the floorplan read, and that netlist against the
# placed one with scan_en low. A single proof from the RTL to the placed netlist ended without an
# answer after 13 minutes.
job rtl_netlist --rtl --golden "in/${top}_ref.v" --candidate in/floorplan.v
if [ "$mode" = final ]; then
  job netlist_final --golden in/floorplan_functional.v --candidate in/final_functional.v --constant scan_en=0
else
  job netlist_place --golden in/floorplan_functional.v --candidate in/place_functional.v --constant scan_en=0
fi

prove() {
  local name=$1 started status
  started=$(date +%s)
  status=0
  (cd "$run" && eqcheck --config "$name.yaml" > "logs/$name.log" 2>&1) || status=$?
  echo "equiv $name: exit $status in $(($(date +%s) - started)) s"
  grep -h "Verdict" "$run/logs/$name.log" | sed 's/^.*\] //' | cut -c1-300
  return "$status"
}

# The routed netlist, with the tree, repair buffers and spares, the same way
if [ "$mode" = final ]; then
  failed=0
  prove rtl_netlist || failed=1
  prove netlist_final || failed=1
  if [ "$failed" != 0 ]; then
    echo "equiv: FAILED (reports in $run/reports, logs in $run/logs)"
    exit 1
  fi
  echo "equiv: the final netlist is equivalent to the RTL"
  exit 0
fi

if [ "$mode" = check ]; then
  failed=0
  prove rtl_netlist || failed=1
  prove netlist_place || failed=1
  if [ "$failed" != 0 ]; then
    echo "equiv: FAILED (reports in $run/reports, logs in $run/logs)"
    exit 1
  fi
  echo "equiv: the placed netlist is equivalent to the RTL"
  exit 0
fi

# Spoiled copy
# The gate behind l1_valid turns from AND to OR, or from NAND to NOR. The check has to end in
# exit 1, a difference found, and a pass or no answer fails this test. A swap deep in the core
# was seen to outlast the budget, so the gate sits next to a port.
python3 tools/equiv_fault.py "$run/in/place_functional.v" --port "${EQUIV_FAULT_PORT:-l1_valid}" \
  -o "$run/in/place_fault.v" | sed 's/^/equiv fault: /'
job netlist_fault --golden in/floorplan_functional.v --candidate in/place_fault.v --constant scan_en=0
status=0
prove netlist_fault || status=$?
if [ "$status" = 1 ]; then
  echo "equiv fault: the changed gate was found"
  exit 0
fi
echo "equiv fault: FAILED, the check ended in exit $status on a changed gate"
exit 1
