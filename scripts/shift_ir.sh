#!/usr/bin/env bash
# Static IR drop of a database in scan shift
#
#   scripts/shift_ir.sh build/flow/results/6_final.odb [build/flow/results/6_final.spef]

set -u -o pipefail

database=${1:-}
spef=${2:-}
out=${SHIFT_IR_DIR:-build/shift_ir}
dft=$out/dft
report=$out/report.txt
limit_pct=2.5
window=${SHIFT_IR_WINDOW:-300}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
tech_tcl=${TECH_TCL:-build/tech/tech.tcl}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
started=$SECONDS

mkdir -p "$dft/models"
rm -f "$report"
lines=()

# A check that cannot finish fails. The report keeps what was measured up to then.
finish() {
  local verdict=$1
  shift
  [[ $# -gt 0 ]] && echo "shift_ir: $*"
  lines+=("result $verdict")
  printf '%s\n' "${lines[@]}" > "$report"
  echo "shift_ir: $((SECONDS - started)) s, report in $report"
  echo "SHIFT IR $verdict"
  if [[ $verdict == PASS ]]; then
    exit 0
  fi
  exit 1
}

# Inputs and tools
if [[ -z $database ]]; then
  echo "usage: shift_ir.sh DATABASE [SPEF]"
  finish FAIL "no database given"
fi
for file in "$database" ${spef:+"$spef"} "$tech_tcl" constraints/stixel.sdc flow/common.tcl \
  scripts/scan_chains.tcl tests/scan_shift_power_tb.sv sim/fakeram7_256x256.sv \
  sim/fakeram7_128x64.sv "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
  [[ -s $file ]] || finish FAIL "$file is missing"
done
for tool in openroad iverilog vvp; do
  command -v "$tool" > /dev/null || finish FAIL "$tool is not installed"
done
lines+=("database $database" "parasitics ${spef:-estimated from placement}")

# Netlist and chains
rm -f "$dft/stixel.v" "$dft/chains.txt" "$dft/scan_shift_power.vvp" "$dft/shift.vcd"
DFT_DIR=$dft nice -n 10 openroad -no_init -exit -threads 4 -db "$database" \
  scripts/scan_chains.tcl > "$dft/scan_chains.log" 2>&1
trace_status=$?
grep -E '^(scan flops|ERROR)' "$dft/scan_chains.log"
if [[ $trace_status -ne 0 || ! -s $dft/stixel.v || ! -s $dft/chains.txt ]]; then
  finish FAIL "the chains of $database do not trace, see $dft/scan_chains.log"
fi

# Cell models
# As in check_scan.sh: flop and latch outputs get 20 ps, and the L and SL cells are the R
# models renamed. The SRAMs start with a random word on their outputs, since their chip enables
# stay low in shift and an unknown output would hide the toggles of the logic it feeds.
sed -E 's/^(\s*)buf \((QN?), int_fwire/\1buf #0.02 (\2, int_fwire/' \
  "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$dft/models/seq_R.v"
models=("$stdcell"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$dft/models/seq_R.v")
for flavour in L SL; do
  for model in "${models[@]}"; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" \
      > "$dft/models/$(basename "$model" .v)_$flavour.v"
  done
done
for sram in fakeram7_256x256 fakeram7_128x64; do
  sed '/^endmodule/i\
  initial begin\
    for (int bit_index = 0; bit_index < $bits(rd_out); bit_index += 32) begin\
      rd_out[bit_index +: 32] = $urandom;\
    end\
  end' "sim/$sram.sv" > "$dft/models/$sram.sv"
done

# Shift simulation
iverilog -g2012 -s scan_shift_power_tb -o "$dft/scan_shift_power.vvp" \
  tests/scan_shift_power_tb.sv "$dft/stixel.v" "$dft"/models/fakeram7_*.sv "${models[@]}" \
  "$dft"/models/*_{L,SL}.v 2> "$dft/iverilog.log"
if [[ $? -ne 0 ]]; then
  grep -v -e 'sorry: ifnone' -e 'warning:' "$dft/iverilog.log" | head -20
  finish FAIL "the shift bench does not compile"
fi
simulated=$SECONDS
nice -n 10 vvp -n "$dft/scan_shift_power.vvp" +chains="$dft/chains.txt" +vcd="$dft/shift.vcd" \
  +window="$window" > "$dft/scan_shift_power.log" 2>&1
grep -E '^dump' "$dft/scan_shift_power.log"
if ! grep -qx 'SHIFT DUMP DONE' "$dft/scan_shift_power.log" || [[ ! -s $dft/shift.vcd ]]; then
  tail -5 "$dft/scan_shift_power.log"
  finish FAIL "the shift simulation did not finish, see $dft/scan_shift_power.log"
fi
echo "shift_ir: simulation $((SECONDS - simulated)) s"

# Nets of the block still unknown when the dump starts were never reached by the fill, and
# would count as quiet. A few are tolerated, one in a hundred is not. The cells' own internal
# signals, such as the timing notifiers, stay unknown and are not counted.
read -r unknown dumped < <(awk '/^\$scope/ { depth++; next }
  /^\$upscope/ { depth--; next }
  /^\$var/ && depth == 2 { nets[$4] = 1; next }
  /^\$dumpvars/ { inside = 1; next }
  inside && /^\$end/ { exit }
  inside {
    id = /^b/ ? $2 : substr($0, 2)
    if (id in nets) { total++; if (/^[xXzZ]/ || /^b[01]*[xXzZ]/) unknown++ }
  }
  END { print unknown + 0, total + 0 }' "$dft/shift.vcd")
lines+=("shift window_cycles $window" "shift unknown_nets $unknown of $dumped")
if [[ $dumped -eq 0 || $((100 * unknown)) -gt $dumped ]]; then
  finish FAIL "$unknown of $dumped nets are unknown at the start of the dump"
fi

# Power and grid
tcl=$out/shift_ir.tcl
cat > "$tcl" << 'EOF'
source flow/common.tcl
source $::env(TECH_TCL)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# Typical corner
if { ![info exists ::tech_libs(TT)] } {
  utl::error FLW 60 "$::env(TECH_TCL) names no TT Liberty views"
}
read_lef $::tech_lef
foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs] {
  read_lef $lef
}
set supply {}
foreach lib $::tech_libs(TT) {
  set stream [open $lib rb]
  if { [string match *.gz $lib] } {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  if { [regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts] } {
    lappend supply $volts
  }
  if { $lib ni $::tech_macro_libs } {
    read_liberty [timer_view $lib]
    continue
  }
  # The power engine takes no activity from the dump for a clocked output of a macro, which
  # leaves the logic on the SRAM outputs without any. Made combinational, the arc would carry
  # the clock onto that logic instead. So the SRAMs are read from a copy under build/ without
  # their clock-to-output arcs; nothing is timed in this session.
  while { [regexp -indices {timing\(\)\s*\{[^{}]*timing_type\s*:\s*(rising|falling)_edge} $text \
    arc] } {
    set start [lindex $arc 0]
    set depth 0
    for { set end [string first "\{" $text $start] } { $end < [string length $text] } { incr end } {
      set char [string index $text $end]
      if { $char == "\{" } {
        incr depth
      } elseif { $char == "\}" && [incr depth -1] == 0 } {
        break
      }
    }
    set text [string replace $text $start $end]
  }
  set copy $::env(FLOW_BUILD)/liberty/power_[file tail $lib]
  file mkdir [file dirname $copy]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

set supply [lsort -unique -real $supply]
if { [llength $supply] != 1 } {
  utl::error FLW 61 "the TT views state supplies of {$supply} V, not one"
}
puts "shift_ir supply_v $supply"

read_db $::env(SHIFT_DATABASE)
set block [ord::get_db_block]

# Parasitics
# The kit's wire values also set the grid's resistance, and M8 and M9 get the flow's own.
set_estimate_rc
set_top_layer_rc
if { $::env(SHIFT_SPEF) != "" } {
  utl::teeStringBegin
  read_spef $::env(SHIFT_SPEF)
  set log [utl::teeStringEnd]
  if { [regexp {not found} $log] } {
    utl::error FLW 62 "$::env(SHIFT_SPEF) does not fit the database"
  }
} else {
  estimate_parasitics -placement
  puts "shift_ir note: parasitics are estimated from placement, not extracted"
}

set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Activity
utl::teeStringBegin
read_vcd -scope scan_shift_power_tb/dut $::env(SHIFT_VCD)
set log [utl::teeStringEnd]
if { ![regexp {Annotated (\d+) pin activities} $log -> annotated] } {
  utl::error FLW 63 "read_vcd annotated nothing"
}
if { [regexp {STA-(1452|0806)} $log] } {
  utl::error FLW 64 "the dump does not run the clocks at the SDC's periods"
}

# Clock pins keep the SDC's clock, whose period read_vcd has just compared with the dump's
set origins [dict create]
set quiet {}
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] == "NULL" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [$pin is_pwr_gnd] || [$pin net] == "NULL" } {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if { $origin ni {vcd clock} } {
      lappend quiet [get_full_name $pin]
    }
  }
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
puts "shift_ir read_vcd_pins $annotated"
puts "shift_ir pin_origins $origins"
puts "shift_ir pins [expr { $pins - [llength $quiet] }] $pins"
if { [llength $quiet] > 0 } {
  puts "shift_ir note: no activity on [llength $quiet] pins, first [lrange $quiet 0 4]"
}

# Power
# Each SRAM also draws its assumed 2 or 1 mW, as sign-off's macro_mw adds it, though its chip
# enable stays low in shift. OpenROAD 26Q2's solver adds a power set with
# set_pdnsim_inst_power to the timer's own for that instance, so it is given the assumed part
# alone. The total power that analyze_power_grid prints then lacks the SRAMs' Liberty part;
# the figure that counts is ours.
report_power -digits 4 > $::env(SHIFT_OUT)/power.rpt
set macro_mw [dict create fakeram7_256x256 2.0 fakeram7_128x64 1.0]
set total 0.0
set sram_count [dict create]
foreach inst [sta::network_leaf_instances] {
  if { [$inst liberty_cell] == "NULL" } {
    continue
  }
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set master [get_property $inst ref_name]
  if { [dict exists $macro_mw $master] } {
    set assumed [expr { [dict get $macro_mw $master] / 1e3 }]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power $assumed
    set watts [expr { $watts + $assumed }]
    dict incr sram_count $master
  }
  set total [expr { $total + $watts }]
}
dict for {master milliwatts} $macro_mw {
  if { ![dict exists $sram_count $master] } {
    utl::error FLW 65 "the database has no $master to add its $milliwatts mW to"
  }
  puts "shift_ir sram $master [dict get $sram_count $master] x $milliwatts mW"
}
puts "shift_ir power_mw [format %.3f [expr { $total * 1e3 }]]"

# Grid
# Each rail is fed at its block pins, which the grid puts on its top layer alone. Sources that
# the solver makes up for a net without pins (PSM-0071 to 0073) would not be the block's.
set tech [ord::get_db_tech]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 66 "the database has no net $net_name"
  }
  set top_wire 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] } {
        continue
      }
      set top_wire [expr { max($top_wire, [[$box getTechLayer] getRoutingLevel]) }]
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  set top_layer [[$tech findRoutingLayer $top_wire] getName]
  if { $pin_layers != [list $top_layer] } {
    utl::error FLW 67 "$net_name has block pins on {$pin_layers}, not on its top layer $top_layer alone"
  }
  puts "shift_ir $net_name sources [llength [$net getBTerms]] pins on $top_layer"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net_name -voltage_file $::env(SHIFT_OUT)/$net_name.voltage.csv
  set log [utl::teeStringEnd]
  if { [regexp {PSM-00(71|72|73)} $log] } {
    utl::error FLW 68 "the solver made up sources for $net_name"
  }
  if { ![regexp {Worstcase IR drop:\s*(\S+)\s*V} $log -> drop] } {
    utl::error FLW 69 "analyze_power_grid gave no worst drop for $net_name"
  }
  puts "shift_ir $net_name drop_v $drop"
}
EOF

analysed=$SECONDS
env FLOW_BUILD="$(realpath "$out")" TECH_TCL="$tech_tcl" SDC_FILE=constraints/stixel.sdc \
  SHIFT_DATABASE="$database" SHIFT_SPEF="$spef" SHIFT_VCD="$dft/shift.vcd" SHIFT_OUT="$out" \
  nice -n 10 openroad -no_init -exit -threads 4 "$tcl" > "$out/shift_ir.log" 2>&1
status=$?
grep -E '^(shift_ir|\[ERROR|Error)' "$out/shift_ir.log"
echo "shift_ir: power and grid $((SECONDS - analysed)) s"
[[ $status -eq 0 ]] || finish FAIL "OpenROAD stopped with status $status, see $out/shift_ir.log"

# Results
value() {
  awk -v key="$1" '$1 == "shift_ir" && $2 == key { print $3; found = 1 } END { exit !found }' \
    "$out/shift_ir.log"
}
supply_v=$(value supply_v) || finish FAIL "no supply voltage in $out/shift_ir.log"
power_mw=$(value power_mw) || finish FAIL "no power in $out/shift_ir.log"
read -r covered pins < <(awk '$1 == "shift_ir" && $2 == "pins" { print $3, $4 }' "$out/shift_ir.log")
[[ -n ${pins:-} && $pins -gt 0 ]] || finish FAIL "no pin count in $out/shift_ir.log"
coverage=$(awk -v a="$covered" -v b="$pins" 'BEGIN { printf "%.2f", 100 * a / b }')
lines+=("shift supply_v $supply_v" "shift activity_pins $covered of $pins pct $coverage"
  "shift power_mw $power_mw")
if awk -v c="$coverage" 'BEGIN { exit !(c < 90) }'; then
  finish FAIL "activity reaches only $coverage% of the pins"
fi

verdict=PASS
for net in VDD VSS; do
  drop_v=$(awk -v net="$net" '$1 == "shift_ir" && $2 == net && $3 == "drop_v" { print $4 }' \
    "$out/shift_ir.log")
  [[ $drop_v =~ ^[0-9.eE+-]+$ ]] || finish FAIL "no drop for $net in $out/shift_ir.log"
  read -r drop_mv drop_pct < <(awk -v d="$drop_v" -v s="$supply_v" \
    'BEGIN { printf "%.2f %.3f\n", 1e3 * d, 100 * d / s }')
  lines+=("$net drop_mv $drop_mv drop_pct $drop_pct limit_pct $limit_pct")
  echo "shift_ir: $net drop $drop_mv mV, $drop_pct% of $supply_v V (limit $limit_pct%)"
  if awk -v p="$drop_pct" -v l="$limit_pct" 'BEGIN { exit !(p > l) }'; then
    verdict=FAIL
  fi
done
finish $verdict
