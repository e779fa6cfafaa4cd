#!/usr/bin/env bash
# Top-level bench on a pattern SRAM model with a stuck bit
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/bench_fault
fault=tests/faults/sram_stuck_bit.patch
model=models/fakeram7_128x64.sv
run="+test=bist_fault +seed=6 +period_ns=1.0"

for tool in python3 patch verilator timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL bench_fault: $tool not found"
    exit 1
  fi
done

rm -rf "$work"
mkdir -p "$work/tree/$(dirname "$model")"

# Faulty model
cp "$model" "$work/tree/$model"
if ! patch -p1 --batch --fuzz=0 -d "$work/tree" < "$fault" > "$work/patch.log" 2>&1; then
  cat "$work/patch.log"
  echo "FAIL bench_fault: $fault does not apply to $model"
  exit 1
fi
if cmp -s "$model" "$work/tree/$model"; then
  echo "FAIL bench_fault: $fault left $model unchanged"
  exit 1
fi

# Build
# The sources, the bench and its top come from the design file, as signoff
# takes them, with the project's own cell models in place of the kit's.
design=$(python3 -c '
import json
design = json.load(open("designs/bc7e.json"))
print(design["bench"]["top"])
print(" ".join(design["files"] + design["bench"]["files"]))
') || { echo "FAIL bench_fault: designs/bc7e.json not read"; exit 1; }
top=$(echo "$design" | sed -n 1p)
sources=$(echo "$design" | sed -n 2p)

if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module "$top" --Mdir "$work/obj" -o bench \
    tb/cells/*.sv "$work/tree/$model" $sources > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "FAIL bench_fault: the bench did not build, see $work/build.log"
  exit 1
fi

# Run
# Verilator's own closing lines start with a dash, so the bench's last line is
# the last one without.
timeout 300 "$work/obj/bench" +verilator+seed+1 $run > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"
last=$(grep -v -e '^- ' -e '^$' "$work/run.log" | tail -n 1)
if [ $status -ne 0 ]; then
  echo "FAIL bench_fault: the bench exited with status $status"
  exit 1
fi
if grep -q "BENCH FAIL" "$work/run.log" || [ "$last" != "BENCH PASS" ]; then
  echo "FAIL bench_fault: $run did not pass"
  exit 1
fi
echo "PASS bench_fault: $run"
