#!/usr/bin/env bash
# Scan shift check on faulty netlists
set -uo pipefail
cd "$(dirname "$0")/../.."

: "${TILE_NETLIST:?}" "${TOP_NETLIST:?}" "${TILE_SYNTH:?}" "${TOP_SYNTH:?}" "${MODELS:?}" "${OUT:?}"
mkdir -p "$OUT"
inputs=(CHECK_TILE_NETLIST="$TILE_NETLIST" CHECK_TOP_NETLIST="$TOP_NETLIST" SCAN_TILE_SYNTH="$TILE_SYNTH"
  SCAN_TOP_SYNTH="$TOP_SYNTH")
caught=0
missed=0

# Run one level's check on one fault; it must fail with the given reason.
# run_fault NAME LEVEL REASON [VARIABLE=VALUE ...]
run_fault() {
  local name=$1 level=$2 reason=$3
  shift 3
  local log="$OUT/$name.log"
  env -u MAKEFLAGS -u MAKEOVERRIDES -u MFLAGS make --no-print-directory "check-scan-shift-$level" "${inputs[@]}" \
    CHECKS="$OUT/$name" SCAN_SHIFT="$OUT/$name" "$@" > "$log" 2>&1
  local verdict
  verdict=$(grep -a '^CHECK scan_shift_' "$log" | tail -n 1)
  if [[ $verdict == *" FAIL: "* ]] && grep -aq -e "$reason" "$log"; then
    caught=$((caught + 1))
    echo "scan_faults: $name caught: ${verdict#CHECK }"
  else
    missed=$((missed + 1))
    echo "scan_faults: $name MISSED, no '$reason' in $log: ${verdict:-no verdict}"
  fi
}

# Write a faulty netlist with bad_netlist.py.
# make_fault MODE SOURCE TARGET [OPTION ...]
make_fault() {
  local mode=$1 source=$2 target=$3
  shift 3
  if ! python3 checks/scan_shift/bad_netlist.py "$mode" --netlist "$source" --models $MODELS --out "$target" "$@" \
      > "$target.log" 2>&1; then
    echo "scan_faults: cannot write $target:"
    tail -n 5 "$target.log"
    missed=$((missed + 1))
    return 1
  fi
  sed -n 's/^bad_netlist: /scan_faults:   /p' "$target.log"
}

# tile faults
for mode in skip branch skip-each drop-each merge enable; do
  echo "scan_faults: tile $mode"
  make_fault "$mode" "$TILE_NETLIST" "$OUT/tile_$mode.v" || continue
  case $mode in
    branch) reason='fault: net .* reaches 2 scan elements' ;;
    merge) reason='fault: scan_in\[[0-9]*\] ends at scan_out' ;;
    enable) reason='fault: [1-9][0-9]* scan enable or clock gate test pins not fed' ;;
    *) reason='fault: flops core_clk: [0-9]* expected' ;;
  esac
  run_fault "tile_$mode" tile "$reason" CHECK_TILE_NETLIST="$OUT/tile_$mode.v"
done

# a synthesized tile one flop short
echo "scan_faults: tile synthesized netlist one flop short"
if make_fault drop-synthesized "$TILE_SYNTH" "$OUT/tile_synthesized.v"; then
  run_fault tile_synthesized tile 'fault: flops not synthesized' SCAN_TILE_SYNTH="$OUT/tile_synthesized.v"
fi

# the sequential cells without a model
echo "scan_faults: tile without the sequential cell models"
run_fault tile_models tile 'FAIL: no model for' SCAN_MODELS="$(printf '%s\n' $MODELS | grep -v _SEQ_ | tr '\n' ' ')"

# top faults in the top's own chains and in every tile
for mode in skip-each drop-each merge; do
  echo "scan_faults: top $mode"
  make_fault "$mode" "$TOP_NETLIST" "$OUT/top_$mode.v" --level wga_top --tile-netlist "$TILE_NETLIST" || continue
  case $mode in
    merge) reason='fault: scan_in\[[0-9]*\] ends at scan_out' ;;
    *) reason='fault: own flops c[a-z]*_clk: [0-9]* expected' ;;
  esac
  run_fault "top_$mode" top "$reason" CHECK_TOP_NETLIST="$OUT/top_$mode.v"
done
if [[ -f $OUT/tile_drop-each.v ]]; then
  echo "scan_faults: top with the tile that drops a flop of every chain"
  run_fault top_tile_drop-each top 'fault: tile flops core_clk: [0-9]* expected' \
    CHECK_TILE_NETLIST="$OUT/tile_drop-each.v"
fi

echo "scan_faults: $caught faults caught, $missed missed"
if [[ $missed -eq 0 && $caught -gt 0 ]]; then
  echo "CHECK scan_shift_faults PASS"
else
  echo "CHECK scan_shift_faults FAIL: $missed of $((caught + missed)) faulty inputs not caught"
  exit 1
fi
