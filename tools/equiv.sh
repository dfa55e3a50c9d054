#!/bin/sh
# Equivalence of a netlist with the RTL
# usage: tools/equiv.sh FOLDER NETLIST THREADS BUDGET_S RTL...
set -eu
here=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
folder=$(realpath "$1")
netlist=$(realpath "$2")
threads=$3
budget=$4
shift 4
kit=$(realpath "$PDK_ROOT/ihp-sg13g2/libs.ref")
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
memory=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Inputs go one folder below the working folder, which the checker requires
rm -rf "$folder/in" "$folder/report.json" "$folder/equiv.log"
mkdir -p "$folder/in"

# Write the reference from the RTL without the scan outputs, which it ties low
echo "equiv: reference from $# RTL files"
gatesyn ref --top lacebark_tce --lib "$cells" --lib "$memory" --remove-port scan_out \
    --findings "$folder/in/ref.findings" --threads "$threads" -o "$folder/in/ref.v" "$@" \
    > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; echo "equiv: FAIL, no reference"; exit 1; }

# Copy the netlist without its scan outputs
python3 "$here/tests/equiv/remove_port.py" "$netlist" "$folder/in/net.v" scan_out

# Fill in the job
sed -e "s|@LIBERTY@|'$cells', '$memory'|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
    "$here/tools/equiv_job.yaml.in" > "$folder/job.yaml"

# Run the check from the real folder. Only exit 0 is a proof.
echo "equiv: $netlist against the RTL in $folder, budget $budget s"
start=$(date +%s)
status=0
(cd "$folder" && eqcheck --config job.yaml) > "$folder/run.log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))
grep "Verdict" "$folder/run.log" || tail -5 "$folder/run.log"
case $status in
    0) echo "equiv: PASS, equivalent after $elapsed s" ;;
    1) echo "equiv: FAIL, not equivalent after $elapsed s (see $folder/run.log)" ;;
    2) echo "equiv: FAIL, no answer within the budget after $elapsed s" ;;
    *) echo "equiv: FAIL, exit $status after $elapsed s (see $folder/run.log)" ;;
esac
exit $status
