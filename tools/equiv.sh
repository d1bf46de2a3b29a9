#!/bin/bash
# Usage: equiv.sh WORK TOP NETLIST STAGES "CLOCKS" "LIBS" RTL...   (EQUIV_BLACKBOXES: modules)
# Proves the routed netlist equal to the RTL in functional mode: scan_en held at 0, and the
# scan outputs, which the RTL ties low, taken off both sides. Registers are matched in the
# settled mode, because synthesis joins register bits that always hold equal values.
set -euo pipefail
work=$1 top=$2 netlist=$3 stages=$4 clocks=$5 libs=$6
shift 6
rtl=("$@")

# The checker refuses links and inputs in its working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# The job runs inside the work folder, so every library is named by its absolute path.
lib_paths=()
lib_args=()
for lib in $libs; do
    lib_paths+=("$(realpath "$lib")")
    lib_args+=(--lib "$lib")
done
for box in ${EQUIV_BLACKBOXES:-}; do
    lib_args+=(--blackbox "$box")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${rtl[@]}"

# Values that the RTL leaves open
# A read past the end of an array, an undriven net or a case pragma lets synthesis pick any
# value there, so the check may pick any value too. The x fill that elaboration gives to
# multiplexers behind register enables is not counted, since the enables mask it.
open_values=$(awk '($1 == "x" && $2 == "Index") || $1 ~ /^(undriven|full_case|parallel_case)$/' \
    "$work/in/ref.findings")
if [ -n "$open_values" ]; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open, so an x of the reference may take any value:"
    sed 's/^/equiv:   /' <<< "$open_values"
else
    golden_x=free
fi

# Netlist copy without the scan outputs and without fill and tap cells. EQUIV_RENAME gives
# spare flops that a change wired the names of the registers they became (old=new ...), so that
# the search pairs them by name as it pairs every other register.
EQUIV_RENAME="${EQUIV_RENAME:-}" python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import os
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not head:
    sys.exit(f"equiv: no module {top} in {source}")
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"  wire \1scan_out;", text, flags=re.M)
if count != 1:
    sys.exit(f"equiv: expected one declaration of scan_out, found {count}")
text = re.sub(r"^\s*(FILLER|DECAP|TAPCELL)\w* \w+ \(\);\n", "", text, flags=re.M)
for pair in os.environ["EQUIV_RENAME"].split():
    old, new = pair.split("=", 1)
    text, count = re.subn(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", lambda m: m.group(1) + "\\" + new + " " + m.group(2),
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: expected one instance {old} to rename, found {count}")
    print(f"equiv: {old} compared as {new}")
open(target, "w").write(text)
PY

quoted_libs=$(for lib in "${lib_paths[@]}"; do printf "'%s', " "$lib"; done)
quoted_clocks=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
clock: [${quoted_clocks%, }]
mode: settled
constants: {scan_en: 0}
control_rule: off
golden_x: $golden_x
coarse_cells: true
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: 4
budget_wall_s: 1200
YAML
cd "$work"
eqcheck --config job.yaml
