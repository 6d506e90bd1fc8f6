# Static drop of one supply net of the engine, with each lane's power drawn through taps along
# its M6 supply straps. Run by scripts/ir_spread.py, which writes the taps and the sources.
# Environment: IR_ODB, IR_TAPS, IR_LIBS, IR_SDC, IR_RC, IR_NET, IR_OUT.

foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
puts "IR_SPREAD period_clk [get_property [get_clocks clk] period]"
source $::env(IR_TAPS)

set net_name $::env(IR_NET)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} { error "no net $net_name" }

# Ohms a square from the platform's RC figures (kilohms a micron at the layer's minimum width)
# and ohms a cut for the vias; M8 and M9 take M7's figure
set rc [open $::env(IR_RC)]
set rc_text [read $rc]
close $rc
foreach {all layer kohm_um} [regexp -all -inline {set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $rc_text] {
  set tech_layer [$tech findLayer $layer]
  set sheet($layer) [expr {$kohm_um * 1000.0 * [$tech_layer getWidth] / double($dbu)}]
}
foreach {all layer kohm} [regexp -all -inline {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $rc_text] {
  set cut($layer) [expr {$kohm * 1000.0}]
}
if {![info exists sheet(M7)]} { error "no M7 figure in $::env(IR_RC)" }
foreach layer {M8 M9} { if {![info exists sheet($layer)]} { set sheet($layer) $sheet(M7) } }
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![info exists sheet($layer)]} { error "no figure for $layer" }
  [$tech findLayer $layer] setResistance $sheet($layer)
  puts "IR_SPREAD layer $layer $sheet($layer) ohm/sq"
}
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![info exists cut($via)]} { set cut($via) $cut(V7) }
  [$tech findLayer $via] setResistance $cut($via)
}

# A tap is a small master, written by scripts/ir_spread.py, whose one supply pin, a 0.2 um
# square on M6, lies on a lane's strap
read_lef -library $::env(IR_OUT)/ir_taps.lef
set master [$db findMaster IR_TAP_$net_name]
if {$master eq "NULL"} { error "no master IR_TAP_$net_name" }
set side [$master getWidth]

set lanes {}
set count 0
set taps_w 0.0
foreach tap $::ir_taps {
  lassign $tap lane tap_net x y watts
  if {$tap_net ne $net_name} { continue }
  dict set lanes $lane 1
  set inst [odb::dbInst_create $block $master ir_tap_[incr count]]
  $inst setOrigin [expr {round($x * $dbu) - $side / 2}] [expr {round($y * $dbu) - $side / 2}]
  $inst setPlacementStatus FIRM
  [$inst findITerm $net_name] connect $net
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set taps_w [expr {$taps_w + $watts}]
}
foreach lane [dict keys $lanes] { set_pdnsim_inst_power -inst $lane -power 0 }
puts "IR_SPREAD taps $count over [dict size $lanes] lanes"
puts "IR_SPREAD taps_w $taps_w"

set volts [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
set_pdnsim_net_voltage -net $net_name -voltage $volts
set voltage_file $::env(IR_OUT)/$net_name.voltage.csv
analyze_power_grid -net $net_name -vsrc $::env(IR_OUT)/$net_name.vsrc -voltage_file $voltage_file

# Worst drop at the taps and at the engine's own cells
set tap_drop 0.0
set cell_drop 0.0
set file [open $voltage_file]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line ,]
  set drop [expr {abs([lindex $fields end] - $volts)}]
  if {[string match ir_tap_* [lindex $fields 0]]} {
    if {$drop > $tap_drop} { set tap_drop $drop }
  } elseif {![dict exists $lanes [lindex $fields 0]]} {
    if {$drop > $cell_drop} { set cell_drop $drop }
  }
}
close $file
puts "IR_SPREAD worst_tap_drop $tap_drop"
puts "IR_SPREAD worst_cell_drop $cell_drop"
puts "IR_SPREAD DONE"
