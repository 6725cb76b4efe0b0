#!/usr/bin/env bash
# Scan shift simulation of the placed levels

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/scan_shift
levels=${LEVELS:-"pcl_slice sortie_pcl"}
passed=0
failed=0

# BREAK=LEVEL:CHAIN leaves one scan input of that chain open, to show that the run fails.
break_level=${BREAK:-}
break_level=${break_level%%:*}
break_chain=${BREAK:-}
break_chain=${break_chain#*:}

for level in $levels; do
  dir=$out/$level
  mkdir -p "$dir"
  rm -f "$dir"/*.v "$dir"/*.chains "$dir/sim"

  # write the netlist, the chain lengths and the cells' models from the placed database and the kit
  echo "== $level: netlist"
  chain=""
  if [ "$break_level" = "$level" ]; then
    chain=$break_chain
  fi
  if ! LEVEL=$level OUT_DIR=$dir BREAK_CHAIN=$chain THREADS=1 openroad -no_init -exit scripts/scan_shift.tcl \
      > "$dir/netlist.log" 2>&1; then
    tail -n 20 "$dir/netlist.log"
    echo "$level: no netlist"
    failed=$((failed + 1))
    continue
  fi
  grep -E '^(reading|broke|wrote)' "$dir/netlist.log"

  # compile the netlist with the cell and macro models, and the slice's netlist at the top
  echo "== $level: compile"
  sources=("$dir/$level.v")
  defines=()
  if [ "$level" = sortie_pcl ]; then
    sources+=("$out/pcl_slice/pcl_slice.v")
    defines+=(-DTOP_LEVEL)
  fi
  if ! iverilog -g2012 "${defines[@]}" -o "$dir/sim" -s scan_shift_tb scripts/scan_shift.sv "${sources[@]}" \
      tb/macros/*.sv "$dir/cells.v" > "$dir/compile.log" 2>&1; then
    tail -n 20 "$dir/compile.log"
    echo "$level: compile failed"
    failed=$((failed + 1))
    continue
  fi

  # shift, and count the chains
  echo "== $level: shift"
  start=$SECONDS
  vvp -n "$dir/sim" +chains="$dir/$level.chains" | tee "$dir/shift.log"
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/shift.log" | tail -n 1)
  if [ -z "$result" ]; then
    echo "$level: the simulation gave no result"
    failed=$((failed + 1))
    continue
  fi
  read -r level_passed _ level_failed _ <<< "$result"
  passed=$((passed + level_passed))
  failed=$((failed + level_failed))
  echo "$level: $result chains in $((SECONDS - start)) s"
done

echo "scan-shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
