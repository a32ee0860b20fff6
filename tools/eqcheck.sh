#!/usr/bin/env bash
set -euo pipefail
kit=$1
netlist=$2
stages=$3
work=$4
shift 4
here=$(dirname "$(realpath "$0")")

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
liberty=$(printf "'%s', " "${libraries[@]}")
library_words=()
for library in "${libraries[@]}"; do
  library_words+=(--lib "$library")
done

# INPUTS
# Register clones of the layout are named SOURCE_copyN. A netlist with clones is proved in two jobs: the netlist
# before cloning (EQ_BASE) against the RTL, then the cloned netlist against that one.
test -s "$netlist" || { echo "eqcheck.sh: no netlist $netlist" >&2; exit 4; }
test -f "$stages/ladder.txt" || { echo "eqcheck.sh: no synthesis stages in $stages" >&2; exit 4; }
clones=$(grep -o -E '^\s*\S+\s+\\\S+_copy[0-9]+\s' "$netlist" | awk '{print substr($2, 2)}' | sort -u || true)
base=$netlist
if [ -n "$clones" ]; then
  base=${EQ_BASE:-}
  test -s "$base" || { echo "eqcheck.sh: $netlist holds register clones; name the netlist before cloning in EQ_BASE" >&2; exit 4; }
  if grep -q -E '^\s*\S+\s+\\\S+_copy[0-9]+\s' "$base"; then
    echo "eqcheck.sh: the base netlist $base holds clones too" >&2
    exit 4
  fi
fi

# eqcheck refuses paths through symbolic links and inputs in its own folder, so each job runs in a real folder with
# its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/rtl" "$work/clones"

# Once scan flops are in, scan_out is driven by the chains while the RTL ties it low, so it leaves both designs and
# scan_en is held at 0.
scan_cells='\b(SDFH|SDFL)x[0-9]+_ASAP7|\bsg13g2_sdf'
copy_netlist() {
  if grep -q -E "$scan_cells" "$1"; then
    python3 "$here/drop_ports.py" --module wmv --port scan_out "$1" "$2"
  else
    cp "$1" "$2"
  fi
}

# ASAP7 taps, fill and decaps have no function and no Liberty view, so the job drops them.
write_job() {
  local folder=$1 golden=$2 candidate=$3 hints=$4
  sed -e "s|@GOLDEN@|$golden|" -e "s|@CANDIDATE@|$candidate|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@HINTS@|$hints|" \
    -e "s|@BUDGET@|${EQCHECK_BUDGET_S:-1800}|" "$here/eqcheck.job" > "$folder/job.yaml"
  physical=$(cat "$folder"/in/*.v | grep -o -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' | tr -d ' ' | sort -u | tr '\n' ' ' || true)
  if [ -n "$physical" ]; then
    echo "ignored_cells: [$(printf "'%s', " $physical | sed 's/, $//')]" >> "$folder/job.yaml"
  fi
  if grep -q -E "$scan_cells" "$folder"/in/*.v; then
    echo "constants: {scan_en: 0}" >> "$folder/job.yaml"
  fi
}

run_job() {
  local folder=$1 label=$2 start status=0
  start=$(date +%s)
  (cd "$folder" && eqcheck --config job.yaml) || status=$?
  echo "eqcheck: $label, exit $status after $(( $(date +%s) - start )) s"
  return $status
}

# REFERENCE AGAINST THE NETLIST
mkdir -p "$work/rtl/in"
cp -r "$stages" "$work/rtl/in/stages"
if grep -q -E "$scan_cells" "$base"; then
  gatesyn ref --top wmv "${library_words[@]}" --remove-port scan_out -o "$work/rtl/in/ref.v" --findings "$work/rtl/in/ref.findings" "$@"
else
  gatesyn ref --top wmv "${library_words[@]}" -o "$work/rtl/in/ref.v" --findings "$work/rtl/in/ref.findings" "$@"
fi
copy_netlist "$base" "$work/rtl/in/net.v"
write_job "$work/rtl" "['in/ref.v', 'in/ref.v.boxes']" "['in/net.v', 'in/ref.v.boxes']" "'in/stages'"
echo "coarse_cells: true" >> "$work/rtl/job.yaml"
status=0
run_job "$work/rtl" "$base against the RTL" || status=$?

# CLONES
# The cloned netlist is the golden side, whose copies power up like their sources, and the hints map each copy and its
# source onto the source of the netlist before cloning.
if [ -n "$clones" ]; then
  mkdir -p "$work/clones/in/alike"
  copy_netlist "$netlist" "$work/clones/in/cloned.v"
  copy_netlist "$base" "$work/clones/in/base.v"
  {
    count=0
    for clone in $clones; do
      source=${clone%_copy*}
      grep -q -F "\\$source " "$netlist" || { echo "eqcheck.sh: clone $clone has no source $source" >&2; exit 4; }
      printf 'word c%d = A:@q:%s\nword o%d = B:@q:%s\nmap c%d = o%d\n' $count "$clone" $count "$source" $count $count
      count=$((count + 1))
    done
    for source in $(for clone in $clones; do echo "${clone%_copy*}"; done | sort -u); do
      printf 'word c%d = A:@q:%s\nword o%d = B:@q:%s\nmap c%d = o%d\n' $count "$source" $count "$source" $count $count
      count=$((count + 1))
    done
  } > "$work/clones/in/alike/hints.lec"
  write_job "$work/clones" "'in/cloned.v'" "'in/base.v'" "'in/alike'"
  run_job "$work/clones" "$netlist against $base, $(echo "$clones" | wc -l) clones" || status=$?
fi
exit $status
