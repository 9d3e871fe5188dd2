#!/usr/bin/env bash
# Packer assertions on every bench run

set -u
cd "$(dirname "$0")/.."

folder=build/checks/packer
build_seconds=600
run_seconds=120
start=$SECONDS

fail() {
  echo "FAIL: $*"
  echo "time $((SECONDS - start)) s"
  exit 1
}

# Check the tools
command -v verilator > /dev/null || fail "verilator is not on the PATH"
command -v python3 > /dev/null || fail "python3 is not on the PATH"

# Collect the files and runs from the design description
lists=$(python3 - <<'PYTHON'
import json
design = json.load(open("design.json"))
bench = design["bench"]
print(" ".join(design["files"]))
print(" ".join(bench["files"]))
print(" ".join(bench["plusargs"]))
print(bench["timescale"])
PYTHON
) || fail "cannot read design.json"
design_files=$(sed -n 1p <<< "$lists")
bench_files=$(sed -n 2p <<< "$lists")
runs=$(sed -n 3p <<< "$lists")
timescale=$(sed -n 4p <<< "$lists")
[ -n "$runs" ] || fail "design.json lists no bench runs"
for name in $design_files $bench_files tb/lane_packer_checks.sv; do
  [ -f "$name" ] || fail "file $name is missing"
done

# Build the bench with the checks bound into every packer
mkdir -p "$folder"
rm -rf "$folder/obj"
echo "building the bench with tb/lane_packer_checks.sv bound into every lane_packer"
timeout "$build_seconds" verilator --binary --timing --timescale "$timescale" -j 4 \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$folder/obj" --top-module spiht_enc_tb -o bench \
  $design_files tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v $bench_files \
  tb/lane_packer_checks.sv > "$folder/build.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "verilator ran for more than $build_seconds s"
[ "$status" -eq 0 ] || fail "verilator exited with $status, see $folder/build.log"

# Run every bench run and look for assertion errors
failed=0
for run in $runs; do
  name=${run#+test=}
  timeout "$run_seconds" "$folder/obj/bench" "$run" +period_ns=1 > "$folder/$name.log" 2>&1
  status=$?
  errors=$(grep -c "%Error" "$folder/$name.log")
  if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q "BENCH PASS" "$folder/$name.log"; then
    echo "  $name: FAIL (exit $status, $errors errors), see $folder/$name.log"
    failed=$((failed + 1))
  else
    echo "  $name: pass, $(grep -c "mask hid bits" "$folder/$name.log") packers checked"
  fi
done
[ "$failed" -eq 0 ] || fail "$failed runs failed"
echo "PASS: packer decode and mask checks hold in every bench run"
echo "time $((SECONDS - start)) s"
