#!/usr/bin/env bash
# Cells of the changed units, base against ECO

set -u
cd "$(dirname "$0")/.."

eco_rtl=${ECO_RTL:-build/eco/rtl}
folder=build/eco/cells
lanes=14
start=$SECONDS
export PLATFORM_LIB=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL: $*"
  echo "time $((SECONDS - start)) s"
  exit 1
}

command -v yosys > /dev/null || fail "yosys is not on the PATH"
[ -f "$PLATFORM_LIB/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" ] || fail "no ASAP7 libraries in $PLATFORM_LIB"
[ -d "$eco_rtl" ] || fail "$eco_rtl is missing, run make eco-rtl first"
UNIT_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list in design.json"
export UNIT_FILES
mkdir -p "$folder"

# Units that the patch touches, with the parameters of lane 5 (plane 9)
units=(
  "spiht_enc|-G LANES=$lanes"
  "plane_lane|-G PLANE=9"
  "lane_packer|"
  "stream_concat|-G LANES=$lanes -G HEADER_WORDS=5 -G LOW_PLANE=1"
)

# Synthesize every unit in both revisions at once, mapped and as plain gates
echo "synthesizing ${#units[@]} units in the base and the ECO"
pids=()
for entry in "${units[@]}"; do
  unit=${entry%%|*}
  for revision in base eco; do
    rtl=rtl
    [ "$revision" = eco ] && rtl=$eco_rtl
    for map in cells gates; do
      UNIT=$unit UNIT_RTL=$rtl UNIT_PARAMETERS=${entry#*|} UNIT_MAP=$map \
        UNIT_STAT=$folder/$revision.$unit.$map.stat \
        yosys -q -l "$folder/$revision.$unit.$map.log" -c eco/unit_cells.tcl > /dev/null 2>&1 &
      pids+=("$!:$revision $unit $map")
    done
  done
done
for entry in "${pids[@]}"; do
  wait "${entry%%:*}" || fail "yosys failed on ${entry#*:}, see $folder"
done

# Count all cells and the flops
count() {
  awk '$2 == "cells" { total = $1 } $2 ~ /^(DFF|\$_.*DFF)/ { flops += $1 } END { print total + 0, flops + 0 }' "$1"
}

printf "%-15s %7s %12s %12s %8s %12s\n" unit copies "base cells" "ECO cells" "flops" "plain gates"
mapped=0
plain=0
for entry in "${units[@]}"; do
  unit=${entry%%|*}
  read -r base_cells base_flops < <(count "$folder/base.$unit.cells.stat")
  read -r eco_cells eco_flops < <(count "$folder/eco.$unit.cells.stat")
  read -r base_gates _ < <(count "$folder/base.$unit.gates.stat")
  read -r eco_gates _ < <(count "$folder/eco.$unit.gates.stat")
  copies=1
  case $unit in
    plane_lane|lane_packer) copies=$lanes ;;
  esac
  mapped=$((mapped + copies * (eco_cells - base_cells)))
  plain=$((plain + copies * (eco_gates - base_gates)))
  printf "%-15s %7d %12d %12d %+8d %+12d\n" "$unit" "$copies" "$base_cells" "$eco_cells" \
    "$((eco_flops - base_flops))" "$((eco_gates - base_gates))"
done
echo "added with $lanes lanes: $mapped mapped cells, $plain plain gates before optimization"
echo "time $((SECONDS - start)) s"
