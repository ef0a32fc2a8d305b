#!/bin/bash
# ============================================================================
# prove.sh    Equivalence of a netlist with the RTL
# ============================================================================

# Words: job (synth or layout), work folder, netlist, stages folder of the
# synthesis, list of Liberty files, then the RTL files in order.
set -euo pipefail

if [ $# -lt 6 ]; then
  echo "usage: prove.sh synth|layout WORK NETLIST STAGES LIBERTY_LIST RTL..." >&2
  exit 2
fi
job=$1
work=$2
netlist=$3
stages=$4
liberty=$5
shift 5

template=$(dirname "$0")/$job.yaml
for input in "$template" "$netlist" "$liberty" "$@"; do
  if [ ! -f "$input" ]; then
    echo "prove.sh: missing $input" >&2
    exit 2
  fi
done
if [ ! -d "$stages" ]; then
  echo "prove.sh: missing $stages" >&2
  exit 2
fi

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Reference
libraries=()
while read -r file; do
  libraries+=(--lib "$file")
done < "$liberty"

removed=()
if [ "$job" = layout ]; then
  removed=(--remove-port scan_out)
fi

# Macros of the design file, as NAME=VALUE words in RTL_DEFINES
defines=()
for define in ${RTL_DEFINES:-}; do
  defines+=(-D "$define")
done

gatesyn ref --top hunan_pce "${libraries[@]}" "${removed[@]}" "${defines[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
  > "$work/ref.log" 2>&1

# Findings that widen what the job lets pass
grep -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/ref.findings" || true

# Netlist and hints
cp -r "$stages" "$work/in/stages"
if [ "$job" = layout ]; then
  python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()

# Scan outputs become inner wires
header = re.search(r"\bmodule\s+hunan_pce\s*\((.*?)\)\s*;", text, re.S)
declaration = re.search(r"\boutput\s+(\[15:0\]\s*)scan_out\s*;", text)
if not header or not declaration:
    sys.exit("prove.sh: the netlist has no scan_out port")
ports = [port.strip() for port in header.group(1).split(",")]
ports = [port for port in ports if port != "scan_out"]
text = (text[:header.start(1)] + ", ".join(ports) + text[header.end(1):declaration.start()]
        + "wire [15:0] scan_out;" + text[declaration.end():])
open(sys.argv[2], "w").write(text)
EOF
else
  cp "$netlist" "$work/in/netlist.v"
fi

# Job
quoted=$(sed -e "s/.*/'&'/" "$liberty" | paste -sd, -)
sed -e "s|@LIBERTY@|$quoted|" "$template" > "$work/job.yaml"

# Only exit 0 is a proof
cd "$work"
eqcheck --config job.yaml
