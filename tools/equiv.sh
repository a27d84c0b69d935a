#!/usr/bin/env bash
# ===========================================================================
# equiv.sh : eqcheck proof of a netlist against the RTL
# ===========================================================================

set -euo pipefail

scan=0
stages=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --scan)   scan=1; shift ;;
    --stages) stages=$2; shift 2 ;;
    *)        echo "equiv: unknown option $1" >&2; exit 2 ;;
  esac
done
if [[ $# -lt 4 ]]; then
  echo "usage: tools/equiv.sh [--scan] [--stages DIR] NETLIST WORK_DIR TOP RTL_FILES.." >&2
  exit 2
fi

netlist=$1
work=$2
top=$3
shift 3
rtl=("$@")
root=$(pwd -P)
tools_dir=$(cd "$(dirname "$0")" && pwd -P)
budget=${EQUIV_BUDGET_S:-3600}
threads=${NUM_THREADS:-4}

for file in "$netlist" "${rtl[@]}"; do
  [[ -f $file ]] || { echo "equiv: missing input $file" >&2; exit 2; }
done

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

lib_dir=$(readlink -f "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeregfile_128x64.lib")

# ---------------------------------------------------------------------------
# Work folder
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with every input one level below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# ---------------------------------------------------------------------------
# Reference and netlist
# ---------------------------------------------------------------------------

# With scan stitched, the chain outputs exist on the netlist alone, so they
# leave both sides and scan_en is held at 0.
ref_args=()
if [[ $scan == 1 ]]; then ref_args+=(--remove-port scan_out); fi

gatesyn ref --top "$top" "${lib_args[@]}" "${ref_args[@]}" --ignore-assertions \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log" >&2; exit 2; }

if [[ $scan == 1 ]]; then
  python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ", ".join(ports) + text[head.end(1):]
text, found = re.subn(r"\boutput\s+(\[7:0\]\s*)scan_out\s*;", r"wire \1scan_out;", text)
if found != 1:
    sys.exit("equiv: no scan_out declaration in " + source)
open(target, "w").write(text)
EOF
else
  cp "$netlist" "$work/in/net.v"
fi

hints=""
if [[ -n $stages ]]; then
  [[ -d $stages ]] || { echo "equiv: missing stages folder $stages" >&2; exit 2; }
  cp -r "$stages" "$work/in/stages"
  hints="'in/stages'"
fi

# An x of the RTL may take either value only where the reference has one.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

constants=""
if [[ $scan == 1 ]]; then constants="constants: {scan_en: 0}"; fi

# ---------------------------------------------------------------------------
# Job and proof
# ---------------------------------------------------------------------------

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY@|${liberty%, }|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@HINTS@|$hints|" \
    -e "s|@BUDGET@|$budget|" \
    -e "s|@THREADS@|$threads|" \
    "$tools_dir/eqcheck.yaml.in" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"

case $status in
  0) echo "equiv: $netlist equals the RTL" ;;
  1) echo "equiv: $netlist differs from the RTL (see $work/eqcheck.log)" >&2 ;;
  *) echo "equiv: no proof, eqcheck ended with $status (see $work/run.log)" >&2 ;;
esac
exit $status
