#!/bin/bash
# Prove the placed netlist equal to the RTL with eqcheck.
# tools/equiv.sh WORK_DIR NETLIST FILE_LIST HINTS_DIR
set -euo pipefail
work=$1
netlist=$2
file_list=$3
hints=$4
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
mkdir -p "$work/in" "$work/out"

# reference from the RTL, without the scan outputs that the flow rewires
libs=(--lib "$lib")
for macro in 1P_256x64 1P_256x32 2P_256x32; do
    libs+=(--lib "$sram/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib")
done
"$SYNTH" ref --top mdet "${libs[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" -f "$file_list" > "$work/out/ref.log" 2>&1
if grep -qE '^(z|stop)\b' "$work/in/ref.findings"; then
    echo "equiv: the reference cannot be compared:"
    grep -E '^(z|stop)\b' "$work/in/ref.findings"
    exit 1
fi
# Values that the RTL leaves open may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: open values in the RTL, compared as don't-care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"
fi

# netlist copy with the scan outputs taken off the ports
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, tail = text.split(");", 1)
ports = [p.strip() for p in head[head.index("(") + 1:].split(",")]
head = head[:head.index("(") + 1] + ",\n    ".join(p for p in ports if p != "scan_out")
tail, count = re.subn(r"\boutput (\[7:0\] scan_out;)", r"wire \1", tail, count=1)
if count != 1 or len(ports) == len(head.split(",")):
    sys.exit("equiv: no scan_out port in the netlist")
open(sys.argv[2], "w").write(head + ");" + tail)
PYTHON
cp "$lib" "$work/in/cells.lib"
for macro in 1P_256x64 1P_256x32 2P_256x32; do
    cp "$sram/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib" "$work/in/sram_${macro}.lib"
done
cp -r "$hints" "$work/in/hints"
sed -e "s/@THREADS@/${THREADS:-6}/" -e "s/@GOLDEN_X@/$golden_x/" tools/equiv.yaml.in > "$work/job.yaml"

cd "$work"
"$EQUIV" --config job.yaml
