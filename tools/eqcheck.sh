#!/usr/bin/env bash
set -euo pipefail
kit=$1
netlist=$2
stages=$3
work=$4
shift 4

# LIBRARIES
case $kit in
  asap7)
    libraries=()
    for vt in LVT RVT SLVT; do
      for group in SEQ INVBUF SIMPLE AO OA; do
        libraries+=("$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
      done
    done
    ;;
  ihp)
    libraries=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    ;;
  *)
    echo "eqcheck.sh: unknown kit $kit" >&2
    exit 4
    ;;
esac

# WORK FOLDER
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real folder with its
# inputs one level below.
test -s "$netlist" || { echo "eqcheck.sh: no netlist $netlist" >&2; exit 4; }
test -f "$stages/ladder.txt" || { echo "eqcheck.sh: no synthesis stages in $stages" >&2; exit 4; }
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# REFERENCE AND NETLIST
# Once scan flops are in, scan_out is driven by the chains while the RTL ties it low, so it leaves both designs and
# scan_en is held at 0.
library_words=()
for library in "${libraries[@]}"; do
  library_words+=(--lib "$library")
done
if grep -q -E '\b(SDFH|SDFL)x[0-9]+_ASAP7|\bsg13g2_sdf' "$netlist"; then
  gatesyn ref --top wmv "${library_words[@]}" --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"
  python3 "$(dirname "$0")/drop_ports.py" --module wmv --port scan_out "$netlist" "$work/in/net.v"
else
  gatesyn ref --top wmv "${library_words[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@"
  cp "$netlist" "$work/in/net.v"
fi

# JOB
# ASAP7 taps, fill and decaps have no function and no Liberty view, so the job drops them.
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@BUDGET@|${EQCHECK_BUDGET_S:-1800}|" "$(dirname "$0")/eqcheck.job" > "$work/job.yaml"
physical=$(grep -o -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/in/net.v" | tr -d ' ' | sort -u | tr '\n' ' ' || true)
if [ -n "$physical" ]; then
  echo "ignored_cells: [$(printf "'%s', " $physical | sed 's/, $//')]" >> "$work/job.yaml"
fi
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml || status=$?
echo "eqcheck: exit $status after $(( $(date +%s) - start )) s on $netlist"
exit $status
