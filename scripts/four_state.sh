#!/usr/bin/env bash
# Four-state simulation of sortie_pcl after reset

set -uo pipefail
cd "$(dirname "$0")/.."

out=${OUT_DIR:-build/four_state}
mkdir -p "$out"
rm -f "$out/sim" "$out/compile.log" "$out/run.log"

# BREAK=1 leaves ahb_hresetn unknown, to show that the check fails.
defines=()
if [ "${BREAK:-0}" = 1 ]; then
  defines+=(-DLEAVE_HRESETN_UNKNOWN)
  echo "four-state: ahb_hresetn left unknown"
fi

# install Icarus where it is missing, as CI does
if ! command -v iverilog > /dev/null; then
  echo "four-state: installing iverilog"
  if ! { apt-get update -qq && apt-get install -y -qq iverilog; } > "$out/install.log" 2>&1; then
    tail -n 5 "$out/install.log"
    echo "four-state: FAIL, iverilog is missing and could not be installed"
    exit 1
  fi
fi
iverilog -V 2>&1 | head -n 1

# take the RTL in the order that design.json lists it, with the macro and cell models
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
if [ "${#rtl[@]}" -eq 0 ]; then
  echo "four-state: FAIL, no RTL listed in design.json"
  exit 1
fi

# Icarus has no concurrent assertions, so -gsupported-assertions leaves them out; the Verilator
# testbench runs them.
echo "four-state: compiling ${#rtl[@]} RTL files"
if ! iverilog -g2012 -gsupported-assertions "${defines[@]}" -o "$out/sim" -s four_state_tb \
    "${rtl[@]}" tb/macros/*.sv tb/models/*.sv tb/four_state_tb.sv > "$out/compile.log" 2>&1; then
  grep -v 'constant selects in always_\* processes' "$out/compile.log" | tail -n 20
  echo "four-state: FAIL, Icarus cannot compile the RTL"
  exit 1
fi
notes=$(grep -c 'sorry' "$out/compile.log" || true)
echo "four-state: compiled, $notes notes from Icarus in $out/compile.log"

# simulate
vvp -n "$out/sim" | tee "$out/run.log"
last=$(grep '^four-state:' "$out/run.log" | tail -n 1)
if [ "$last" != "four-state: PASS" ] || grep -q '^FAIL' "$out/run.log"; then
  echo "four-state: FAIL"
  exit 1
fi
echo "four-state: PASS"
