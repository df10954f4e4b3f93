#!/usr/bin/env bash
# =============================================================================
# reset_x.sh : four-state reset simulation of the block netlists
# =============================================================================
set -euo pipefail

netlists=("$@")
if [ ${#netlists[@]} -eq 0 ]; then
  netlists=(build/sf_top/6_final.v build/sf_slice/6_final.v)
fi
out=${OUT:-build/ownchecks/reset_x}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
rm -f "$out"/dropped_*.txt

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The kit's Verilog models exist in RVT only, and every flavour has the same
# function, so LVT and SLVT cells are renamed to RVT in the scratch copies.
# Instances without a single connection (fill, taps, decaps) have no model
# and are dropped there, and their masters are listed.
copies=()
index=0
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "reset_x: FAIL, $netlist not found"; exit 1; }
  copy=$out/netlist_$index.v
  awk -v dropped="$out/dropped_$index.txt" '
    /^ *[A-Za-z_][A-Za-z0-9_]* +[^ (]+ +\(\);$/ { count[$1]++; next }
    { print }
    END { for (master in count) print master, count[master] > dropped }' "$netlist" \
    | sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' > "$copy"
  if [ -s "$out/dropped_$index.txt" ]; then
    echo "reset_x: $netlist without $(sort "$out/dropped_$index.txt" | awk '{printf "%s%s %s", (NR > 1 ? ", " : ""), $2, $1}')"
  fi
  copies+=("$copy")
  index=$((index + 1))
done

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  tests/reset_x_tb.v tests/asap7_flop_models.v tb/models/ICGx1_ASAP7_75t_R.v \
  tb/sf_tb_fault_pkg.sv tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
  "${copies[@]}" \
  -l "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -l "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -l "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -l "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v" \
  > "$out/compile.log" 2>&1 \
  || { grep -v -i warning "$out/compile.log" | head -n 20; echo "reset_x: FAIL, compile"; exit 1; }

timeout 1800 vvp -n "$out/reset_x.vvp" > "$out/simulation.log" 2>&1 \
  || { tail -n 20 "$out/simulation.log"; echo "reset_x: FAIL, simulation"; exit 1; }
grep -E "^(X on|RESET X|credits|control outputs)" "$out/simulation.log" || true

if [ "$(grep -c '^RESET X PASS' "$out/simulation.log")" -eq 1 ] && ! grep -q '^X on' "$out/simulation.log"; then
  echo "reset_x: PASS"
  exit 0
fi
echo "reset_x: FAIL"
exit 1
