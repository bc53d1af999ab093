#!/usr/bin/env bash
# Equivalence of one level's netlist with its RTL
# tools/eqcheck/run.sh LEVEL NETLIST STAGES OUT_DIR THREADS LIB.. -- SOURCE..
set -euo pipefail

level=$1 netlist=$2 stages=$3 out=$4 threads=$5
shift 5
libs=()
while [ "$1" != "--" ]; do libs+=("$1"); shift; done
shift
here=$(cd "$(dirname "$0")" && pwd)

# The checker refuses a path through a link and inputs in its working folder.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json"
mkdir -p "$work/in"

# Reference and candidate
# Scan flops and chains come in after synthesis. With them, scan_en is held at 0 and scan_out leaves both sides.
words=(--top "$level" --findings "$work/in/findings.txt" -o "$work/in/ref.v")
for lib in "${libs[@]}"; do words+=(--lib "$lib"); done
if [ "$level" = d2d_rx ]; then words+=(--blackbox d2d_stripe); fi
scan=0
if grep -q 'sg13g2_sdf' "$netlist"; then scan=1; fi
if [ $scan = 1 ]; then
  words+=(--remove-port scan_out)
  python3 "$here/drop_outputs.py" "$netlist" "$work/in/net.v" "$level" scan_out
else
  cp "$netlist" "$work/in/net.v"
fi
"${GATESYN_EXE:-gatesyn}" ref "${words[@]}" "$@" > "$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; exit 1; }
cp -r "$stages" "$work/in/stages"

# Job
list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBS@|[${list%, }]|" -e "s|@THREADS@|$threads|" "$here/$level.yaml" > "$work/job.yaml"
if [ $scan = 1 ]; then echo "constants: {scan_en: 0}" >> "$work/job.yaml"; fi

# Only exit 0 is a pass: 2 is no answer, and a real fault can end there too.
cd "$work"
status=0
"${EQCHECK_EXE:-eqcheck}" --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log || true
if [ $status -ne 0 ]; then
  tail -n 20 eqcheck.log
  echo "equivalence of $netlist: exit $status"
  exit 1
fi
