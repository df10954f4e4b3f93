#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : scan shift simulation of a placed or routed level
# =============================================================================
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: [CLOCKS='clk:0-3'] [CHAINS=scan_chains.txt] [ORDER=scan_order.txt]" \
       "[LOWER_CHAINS='lower/scan_chains.txt ...'] [OUT=folder]" \
       "$0 LEVEL.odb [LOWER_LEVEL.odb ...]" >&2
  exit 2
fi
for odb in "$@"; do
  [ -f "$odb" ] || { echo "scan_shift: FAIL, $odb not found"; exit 1; }
done

root=$(pwd)
chains=${CHAINS:-$(dirname "$1")/scan_chains.txt}
order=${ORDER:-$(dirname "$1")/scan_order.txt}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

# -----------------------------------------------------------------------------
# Netlists without supply pins
# -----------------------------------------------------------------------------
# The kit's Verilog models exist in RVT only, and every flavour has the same
# function, so LVT and SLVT cells are renamed to RVT in the scratch copy.
out=${OUT:-build/ownchecks/scan_$(basename "$(dirname "$1")")_$(basename "$1" .odb)}
mkdir -p "$out"
rm -f "$out"/netlist_*.v "$out"/cells_*.txt "$out"/scan_flops.txt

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
set cells [open $::env(CELLS) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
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
        puts $cells "flop $name"
    } elseif {[$master isBlock]} {
        dict incr blocks [$master getName]
        puts $cells "block $name [$master getName]"
    }
}
close $cells
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)

set channel [open $::env(COUNT) a]
puts $channel "[$block getName] $scan_flops [join [dict get $blocks] { }]"
close $channel
EOF

index=0
netlists=()
for odb in "$@"; do
  log=$out/netlist_$index.log
  ODB=$odb NETLIST=$out/netlist_$index.raw.v CELLS=$out/cells_$index.txt COUNT=$out/scan_flops.txt \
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
# Shift clocks
# -----------------------------------------------------------------------------
# CLOCKS names each clock port with the chains that it shifts, as in
# "clk:0-15 w_ring_clk:16". The simulation runs one phase a clock with the
# other clocks held low, so a flop on another clock breaks its chain.
clock_ports=()
declare -A chain_clock
problems=()
clock_spec=${CLOCKS:-}
if [ -z "$clock_spec" ]; then
  found=$(awk '/^ *input / { name = ($2 ~ /^\[/) ? $3 : $2; sub(/;$/, "", name); if (name ~ /(^|_)clk$/) print name }
               /\);$/ && seen++ { exit }' "$out/netlist_0.v")
  if [ "$(echo "$found" | grep -c .)" -ne 1 ]; then
    echo "scan_shift: FAIL, $top has clock ports '$(echo $found)', so CLOCKS must say which chains each shifts"
    exit 1
  fi
  clock_spec="$found:all"
fi
for entry in $clock_spec; do
  if ! [[ $entry =~ ^([A-Za-z_][A-Za-z0-9_]*):(all|[0-9]+(-[0-9]+)?(,[0-9]+(-[0-9]+)?)*)$ ]]; then
    echo "scan_shift: FAIL, CLOCKS entry '$entry' not understood"
    exit 1
  fi
  clock_ports+=("${BASH_REMATCH[1]}")
done

# -----------------------------------------------------------------------------
# Port connections
# -----------------------------------------------------------------------------
# Each listed clock port takes its phase's clock, resets are held high,
# test_mode is 1 and every other input is 0. Ports come as buses or, from a
# database that lost its bus names, as escaped single bits (\scan_in[3] ).
awk -v clock_list="${clock_ports[*]}" '
  BEGIN {
    count = split(clock_list, listed, " ")
    for (i = 1; i <= count; i++)
      clock_index[listed[i]] = i - 1
    count = 0
  }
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
    else if (base in clock_index)
      value = "clocks[" clock_index[base] "]"
    else if (base ~ /(^|_)clk$/)
      value = "1'"'"'b0"
    else if (base ~ /rst_n$/)
      value = "1'"'"'b1"
    else
      value = "'"'"'0"
    if (base in clock_index)
      connected[base] = 1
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
    for (port in clock_index)
      if (!(port in connected))
        print port > missing_file
  }' width_file="$out/chain_count.txt" \
     missing_file="$out/missing_clocks.txt" "$out/netlist_0.v" > "$out/dut_ports.svh"

width=$(cat "$out/chain_count.txt")
if [ "$width" -eq 0 ]; then
  echo "scan_shift: FAIL, $top has no scan_in port"
  exit 1
fi
if [ -s "$out/missing_clocks.txt" ]; then
  problems+=("$top has no clock port $(tr '\n' ' ' < "$out/missing_clocks.txt")from CLOCKS")
fi
rm -f "$out/missing_clocks.txt"

# Chain to clock, each chain exactly once
for entry in $clock_spec; do
  port=${entry%%:*}
  list=${entry#*:}
  [ "$list" != all ] || list=0-$((width - 1))
  for range in ${list//,/ }; do
    first=${range%-*}
    last=${range#*-}
    for ((chain = first; chain <= last; chain++)); do
      [ -z "${chain_clock[$chain]:-}" ] || problems+=("chain $chain is given two clocks in CLOCKS")
      chain_clock[$chain]=$port
      [ "$chain" -lt "$width" ] || problems+=("chain $chain has a clock in CLOCKS but $top has $width chains")
    done
  done
done

# -----------------------------------------------------------------------------
# Chain reports
# -----------------------------------------------------------------------------
# scan_chains.txt from the stitching step: a header, then one row a chain
# with its length, its inversions, their parity and its end flops. Rows are
# printed as "row chain length parity first last", and faults as "problem".
read_report() {
  awk -v source="$1" '
    NR == 1 {
      if ($0 !~ /^chain +length +inversions +parity +first_flop +last_flop *$/)
        print "problem " source " has an unknown header: " $0
      next
    }
    /^[0-9]+ +[0-9]+ +[0-9]+ +(even|odd) +[^ ]+ +[^ ]+ *$/ {
      if ($1 in listed)
        print "problem chain " $1 " is listed twice in " source
      listed[$1] = 1
      rows++
      if ((($3 % 2) ? "odd" : "even") != $4)
        print "problem chain " $1 ": parity " $4 " for " $3 " inversions in " source
      print "row", $1, $2, $3 % 2, $5, $6
      next
    }
    { print "problem " source " line " NR " not understood: " $0 }
    END {
      if (rows == 0)
        print "problem no chain: " source " lists none"
    }' "$1"
}

declare -A reported
declare -A parity
declare -A first_element
declare -A last_element
if [ -f "$chains" ]; then
  while read -r kind rest; do
    if [ "$kind" = row ]; then
      read -r chain length odd first last <<< "$rest"
      reported[$chain]=$length
      parity[$chain]=$odd
      first_element[$chain]=$first
      last_element[$chain]=$last
    else
      problems+=("$rest")
    fi
  done < <(read_report "$chains")
else
  problems+=("no chain: $chains not found")
fi

# Lower levels, as "module chain length" for the order check
levels=("$@")
lower_reports=(${LOWER_CHAINS:-})
: > "$out/lower_chains.txt"
for ((index = 1; index < ${#levels[@]}; index++)); do
  odb=${levels[$index]}
  report=${lower_reports[$((index - 1))]:-$(dirname "$odb")/scan_chains.txt}
  module=$(sed -n "$((index + 1))p" "$out/scan_flops.txt" | cut -d' ' -f1)
  if [ ! -f "$report" ]; then
    problems+=("no chain report for $module: $report not found")
    continue
  fi
  while read -r kind rest; do
    if [ "$kind" = row ]; then
      read -r chain length odd first last <<< "$rest"
      echo "$module $chain $length" >> "$out/lower_chains.txt"
    else
      problems+=("$rest")
    fi
  done < <(read_report "$report")
done

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
# scan_order.txt lists each chain's elements from scan_in: a scan flop of
# the level, or a lower level's chain as "instance/scan_in[chain]". Every
# scan flop and every lower chain must appear exactly once, and each
# chain's flop count must match its report. Rows are printed as
# "chain number length first last".
check_order() {
  awk -v order="$order" -v lower="$out/lower_chains.txt" -v cells="$out/cells_0.txt" '
    function problem(text) { print "problem " text }
    FILENAME == lower { segment_length[$1, $2] = $3; chain_total[$1]++; next }
    FILENAME == cells {
      if ($1 == "flop")
        flop_uses[$2] = 0
      else if ($1 == "block")
        block_master[$2] = $3
      next
    }
    FNR == 1 {
      if ($0 !~ /^chain +position +(flop|element) *$/)
        problem(order " has an unknown header: " $0)
      next
    }
    /^[0-9]+ +[0-9]+ +[^ ]+ *$/ {
      chain = $1
      element = $3
      if ($2 != positions[chain] + 0)
        problem(order " line " FNR ": chain " chain " position " $2 " follows " positions[chain] - 1)
      positions[chain] = $2 + 1
      if (!(chain in first))
        first[chain] = element
      last[chain] = element
      if (element in flop_uses) {
        if (flop_uses[element]++)
          problem(order " line " FNR ": flop " element " is listed twice")
        length_of[chain]++
      } else if (match(element, /\/scan_in\[[0-9]+\]$/)) {
        instance = substr(element, 1, RSTART - 1)
        segment = substr(element, RSTART + 9, RLENGTH - 10)
        if (!(instance in block_master))
          problem(order " line " FNR ": " instance " is no block instance of the level")
        else if (!((block_master[instance], segment) in segment_length))
          problem(order " line " FNR ": " block_master[instance] " reports no chain " segment)
        else {
          if (segment_uses[instance, segment]++)
            problem(order " line " FNR ": " element " is listed twice")
          length_of[chain] += segment_length[block_master[instance], segment]
        }
      } else
        problem(order " line " FNR ": " element " is neither a scan flop nor a lower chain")
      next
    }
    { problem(order " line " FNR " not understood: " $0) }
    END {
      unlisted = 0
      for (flop in flop_uses)
        if (!flop_uses[flop] && ++unlisted <= 3)
          problem("scan flop " flop " is in no chain of " order)
      if (unlisted > 3)
        problem(unlisted " scan flops in all are in no chain of " order)
      for (instance in block_master) {
        master = block_master[instance]
        for (segment = 0; segment < chain_total[master]; segment++)
          if (!((instance, segment) in segment_uses))
            problem(instance "/scan_in[" segment "] is in no chain of " order)
      }
      for (chain in positions)
        print "chain", chain, length_of[chain] + 0, first[chain], last[chain]
    }' "$out/lower_chains.txt" "$out/cells_0.txt" "$order"
}

declare -A ordered
if [ -f "$order" ]; then
  while read -r kind rest; do
    if [ "$kind" = chain ]; then
      read -r chain length first last <<< "$rest"
      ordered[$chain]=$length
      if [ -z "${reported[$chain]:-}" ]; then
        problems+=("chain $chain is in $order but not in $chains")
      elif [ "$length" != "${reported[$chain]}" ]; then
        problems+=("chain $chain holds $length flops in $order, reported ${reported[$chain]}")
      elif [[ $first != */scan_in\[* && $first != "${first_element[$chain]}" ]] \
           || [[ $last != */scan_in\[* && $last != "${last_element[$chain]}" ]]; then
        problems+=("chain $chain runs from $first to $last in $order, reported ${first_element[$chain]} to ${last_element[$chain]}")
      fi
    else
      problems+=("$rest")
    fi
  done < <(check_order)
  for chain in "${!reported[@]}"; do
    [ -n "${ordered[$chain]:-}" ] || problems+=("chain $chain is reported but not in $order")
  done
else
  problems+=("no chain order: $order not found")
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
echo "scan_shift: $top, $width chains on ${clock_ports[*]}, $total scan flops, $cycles shift cycles a clock"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  -DDESIGN="$top" -DCHAINS="$width" -DCLOCKS="${#clock_ports[@]}" -I "$out" \
  tests/scan_shift_tb.sv tests/asap7_flop_models.v tb/models/ICGx1_ASAP7_75t_R.v \
  tb/sf_tb_fault_pkg.sv tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
  "${netlists[@]}" \
  -l "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -l "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -l "$stdcell/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -l "$stdcell/asap7sc7p5t_OA_RVT_TT_201020.v" \
  > "$out/compile.log" 2>&1 \
  || { grep -v -i warning "$out/compile.log" | head -n 20; echo "scan_shift: FAIL, compile"; exit 1; }

timeout 7200 vvp -n "$out/scan_shift.vvp" +cycles=$cycles > "$out/simulation.log" 2>&1 \
  || { tail -n 20 "$out/simulation.log"; echo "scan_shift: FAIL, simulation"; exit 1; }

# -----------------------------------------------------------------------------
# Lengths against the report
# -----------------------------------------------------------------------------
# Each chain is judged in the phase of its own clock.
printf "%-6s %-11s %-9s %-9s %-9s %s\n" chain clock reported measured inverted result
measured_total=0
for ((chain = 0; chain < width; chain++)); do
  port=${chain_clock[$chain]:-}
  expected=${reported[$chain]:--}
  phase=-1
  for ((index = 0; index < ${#clock_ports[@]}; index++)); do
    [ "${clock_ports[$index]}" != "$port" ] || phase=$index
  done
  line=$(grep -E "^clock $phase chain $chain " "$out/simulation.log" || true)
  line=${line#clock $phase }
  if [ -z "$port" ]; then
    measured=-
    inverted=-
    result=FAIL
    problems+=("chain $chain has no clock in CLOCKS")
  elif [[ $line =~ ^chain\ [0-9]+\ length\ ([0-9]+)\ inverted\ ([01])$ ]]; then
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
    problems+=("${line:-chain $chain missing from the simulation log}, shifted by $port")
  fi
  printf "%-6s %-11s %-9s %-9s %-9s %s\n" "$chain" "${port:--}" "$expected" "$measured" "$inverted" "$result"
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
