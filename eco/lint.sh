#!/usr/bin/env bash
# Lint of the ECO RTL against the base

set -u
cd "$(dirname "$0")/.."

eco_rtl=${ECO_RTL:-build/eco/rtl}
folder=build/eco/lint
start=$SECONDS

fail() {
  echo "FAIL: $*"
  echo "time $((SECONDS - start)) s"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not on the PATH"
[ -d "$eco_rtl" ] || fail "$eco_rtl is missing, run make eco-rtl first"
names=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list in design.json"
mkdir -p "$folder"

# Keep category, file and message, without line numbers, so that shifted lines still match
warnings() {
  grep '^%' "$1" | grep -v '^%Error: Exiting due to' | sed -E "s#$eco_rtl/#rtl/#; s#^(%[A-Za-z-]+): ([^:]+):[0-9]+:[0-9]+:#\1 \2#" | sort
}

added=0
for reference in 0 1; do
  for revision in base eco; do
    files=$names
    [ "$revision" = eco ] && files=$(sed "s#rtl/#$eco_rtl/#g" <<< "$names")
    log=$folder/$revision.reference$reference.log
    verilator --lint-only -Wall --top-module spiht_enc -GREFERENCE_PACKER=$reference \
      $files tb/models/*.v > "$log" 2>&1
    grep '^%Error' "$log" | grep -qv '^%Error: Exiting due to [0-9]* warning' \
      && fail "$revision does not elaborate with REFERENCE_PACKER=$reference, see $log"
    warnings "$log" > "$folder/$revision.reference$reference.txt"
    echo "  $revision, REFERENCE_PACKER=$reference: $(wc -l < "$folder/$revision.reference$reference.txt") warnings"
  done

  # Report what only the ECO raises
  new=$(comm -13 "$folder/base.reference$reference.txt" "$folder/eco.reference$reference.txt")
  if [ -n "$new" ]; then
    echo "$new"
    added=$((added + $(wc -l <<< "$new")))
  fi
done
[ "$added" -eq 0 ] || fail "the ECO adds $added lint warnings"
echo "PASS: the ECO RTL elaborates and adds no warning to verilator -Wall"
echo "time $((SECONDS - start)) s"
