#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : scan shift simulation of a placed or routed level
# =============================================================================
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: [CHAINS=scan_chains.txt] [OUT=folder] $0 LEVEL.odb [LOWER_LEVEL.odb ...]" >&2
  exit 2
fi
for odb in "$@"; do
  [ -f "$odb" ] || { echo "scan_shift: FAIL, $odb not found"; exit 1; }
done

root=$(pwd)
chains=${CHAINS:-$(dirname "$1")/scan_chains.txt}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

# -----------------------------------------------------------------------------
# Netlists without supply pins
# -----------------------------------------------------------------------------
# The kit's Verilog models exist in RVT only, and every flavour has the same
# function, so LVT and SLVT cells are renamed to RVT in the scratch copy.
out=${OUT:-build/ownchecks/scan_$(basename "$(dirname "$1")")_$(basename "$1" .odb)}
mkdir -p "$out"
rm -f "$out"/netlist_*.v "$out"/scan_flops.txt

cat > "$out/write_netlist.tcl" <<'EOF'
source flow/common/libraries.tcl
suppress_message STA 1212
foreach file [concat [dict get $liberty SS] $macro_liberty] {
    read_liberty $file
}
read_db $::env(ODB)

# Cells without signal pins (taps, fill) have no model and are left out.
set block [ord::get_db_block]
set physical {}
set scan_flops 0
set blocks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical [$master getName]
    } elseif {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } elseif {[$master isBlock]} {
        dict incr blocks [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)

set channel [open $::env(COUNT) a]
puts $channel "[$block getName] $scan_flops [join [dict get $blocks] { }]"
close $channel
EOF

index=0
netlists=()
for odb in "$@"; do
  log=$out/netlist_$index.log
  ODB=$odb NETLIST=$out/netlist_$index.raw.v COUNT=$out/scan_flops.txt \
    openroad -no_init -exit "$out/write_netlist.tcl" > "$log" 2>&1 \
    || { tail -n 20 "$log"; echo "scan_shift: FAIL, netlist of $odb"; exit 1; }
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$out/netlist_$index.raw.v" > "$out/netlist_$index.v"
  netlists+=("$root/$out/netlist_$index.v")
  index=$((index + 1))
done

# -----------------------------------------------------------------------------
# Scan flops over the hierarchy
# -----------------------------------------------------------------------------
# Each line holds a level's name, its own scan flops, then each block that it
# places with its number of copies. A lower level counts once a copy.
total=$(awk '
  NR == 1 { top = $1 }
  { flops[$1] = $2; for (i = 3; i < NF; i += 2) copies[$1, $i] = $(i + 1) }
  END {
    total = flops[top]
    for (key in copies) {
      split(key, part, SUBSEP)
      if (part[1] == top && part[2] in flops)
        total += copies[key] * flops[part[2]]
    }
    print total
  }' "$out/scan_flops.txt")
top=$(awk '/^module /{print $2; exit}' "$out/netlist_0.v")

# -----------------------------------------------------------------------------
# Port connections
# -----------------------------------------------------------------------------
# Clocks take the bench clock, resets are held high, test_mode is 1 and
# every other input is 0. Ports come as buses or, from a database that lost
# its bus names, as escaped single bits (\scan_in[3] ).
awk '
  /^ *(input|output|inout) / {
    name = ($2 ~ /^\[/) ? $3 : $2
    sub(/;$/, "", name)
    base = name
    bit = ""
    if (name ~ /^\\/) {
      base = substr(name, 2)
      if (match(base, /\[[0-9]+\]$/)) {
        bit = substr(base, RSTART)
        base = substr(base, 1, RSTART - 1)
      }
      name = name " "
    }
    if ($1 != "input")
      value = (base == "scan_out") ? base bit : ""
    else if (base == "scan_en" || base == "scan_in" || base == "test_mode")
      value = base bit
    else if (base ~ /(^|_)clk$/)
      value = "clock"
    else if (base ~ /rst_n$/)
      value = "1'"'"'b1"
    else
      value = "'"'"'0"
    if (base == "scan_in") {
      if ($2 ~ /^\[/)
        width = substr($2, 2, index($2, ":") - 2) + 1
      else if (bit != "" && substr(bit, 2) + 1 > width)
        width = substr(bit, 2) + 1
      else if (bit == "")
        width = 1
    }
    ports[count++] = sprintf("    .%s(%s)", name, value)
  }
  /\);$/ && count > 0 { exit }
  END {
    for (i = 0; i < count; i++)
      printf "%s%s\n", ports[i], (i < count - 1 ? "," : "")
    print width + 0 > width_file
  }' width_file="$out/chain_count.txt" "$out/netlist_0.v" > "$out/dut_ports.svh"

width=$(cat "$out/chain_count.txt")
if [ "$width" -eq 0 ]; then
  echo "scan_shift: FAIL, $top has no scan_in port"
  exit 1
fi

# -----------------------------------------------------------------------------
# Reported chains
# -----------------------------------------------------------------------------
# scan_chains.txt from the stitching step: a header, then one row a chain
# with its length, its inversions, their parity and its end flops.
declare -A reported
declare -A parity
problems=()
if [ -f "$chains" ]; then
  header='^chain +length +inversions +parity +first_flop +last_flop *$'
  row='^([0-9]+) +([0-9]+) +([0-9]+) +(even|odd) +[^ ]+ +[^ ]+ *$'
  number=0
  while IFS= read -r line || [ -n "$line" ]; do
    number=$((number + 1))
    if [ $number -eq 1 ]; then
      [[ $line =~ $header ]] || problems+=("$chains has an unknown header: $line")
    elif [[ $line =~ $row ]]; then
      chain=${BASH_REMATCH[1]}
      [ -z "${reported[$chain]:-}" ] || problems+=("chain $chain is listed twice")
      reported[$chain]=${BASH_REMATCH[2]}
      parity[$chain]=$((BASH_REMATCH[3] % 2))
      [ "${BASH_REMATCH[4]}" = "$([ $((BASH_REMATCH[3] % 2)) -eq 1 ] && echo odd || echo even)" ] \
        || problems+=("chain $chain: parity ${BASH_REMATCH[4]} for ${BASH_REMATCH[3]} inversions")
    else
      problems+=("$chains line $number not understood: $line")
    fi
  done < "$chains"
  [ ${#reported[@]} -gt 0 ] || problems+=("no chain: $chains lists none")
else
  problems+=("no chain: $chains not found")
fi

# The flush runs 256 cycles past the longest reported chain. Without a
# report, it covers chains up to twice the balanced length, which is enough
# to show what the netlist holds before the check fails.
longest=0
for length in "${reported[@]}"; do
  [ "$length" -le "$longest" ] || longest=$length
done
if [ "$longest" -eq 0 ]; then
  longest=$(((total + width - 1) / width * 2))
fi
cycles=$((longest + 256))

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
echo "scan_shift: $top, $width chains, $total scan flops, $cycles shift cycles"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  -DDESIGN="$top" -DCHAINS="$width" -I "$out" \
  tests/scan_shift_tb.sv tests/asap7_flop_models.v tb/models/ICGx1_ASAP7_75t_R.v \
  tb/sf_tb_fault_pkg.sv tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
  "${netlists[@]}" \
  -l "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -l "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -l "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -l "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v" \
  > "$out/compile.log" 2>&1 \
  || { grep -v -i warning "$out/compile.log" | head -n 20; echo "scan_shift: FAIL, compile"; exit 1; }

timeout 3600 vvp -n "$out/scan_shift.vvp" +cycles=$cycles > "$out/simulation.log" 2>&1 \
  || { tail -n 20 "$out/simulation.log"; echo "scan_shift: FAIL, simulation"; exit 1; }

# -----------------------------------------------------------------------------
# Lengths against the report
# -----------------------------------------------------------------------------
printf "%-6s %-9s %-9s %-9s %s\n" chain reported measured inverted result
measured_total=0
for ((chain = 0; chain < width; chain++)); do
  line=$(grep -E "^chain $chain " "$out/simulation.log" || true)
  expected=${reported[$chain]:--}
  if [[ $line =~ ^chain\ [0-9]+\ length\ ([0-9]+)\ inverted\ ([01])$ ]]; then
    measured=${BASH_REMATCH[1]}
    inverted=${BASH_REMATCH[2]}
    measured_total=$((measured_total + measured))
    result=pass
    if [ "$measured" != "$expected" ]; then
      result=FAIL
      problems+=("chain $chain measures $measured, reported $expected")
    elif [ "$inverted" != "${parity[$chain]}" ]; then
      result=FAIL
      problems+=("chain $chain inverts $inverted, reported ${parity[$chain]}")
    fi
  else
    measured=-
    inverted=-
    result=FAIL
    problems+=("${line:-chain $chain missing from the simulation log}")
  fi
  printf "%-6s %-9s %-9s %-9s %s\n" "$chain" "$expected" "$measured" "$inverted" "$result"
done

for chain in "${!reported[@]}"; do
  [ "$chain" -lt "$width" ] || problems+=("chain $chain is reported but $top has $width chains")
done
if [ "$measured_total" -ne "$total" ]; then
  problems+=("chains hold $measured_total flops of $total scan flops")
fi

if [ ${#problems[@]} -gt 0 ]; then
  printf '  %s\n' "${problems[@]}"
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
