# Parasitics of one corner for the hand-off views, extracted as sign-off extracts them
# Environment: PLATFORM_DIR, CORNER (ss or ff), VIEW_DEF, VIEW_SPEF

set platform $::env(PLATFORM_DIR)
set tag [string toupper $::env(CORNER)]

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(VIEW_DEF)

# via resistance
# The technology LEF gives the cuts no resistance. The platform's RC settings
# give V1 to V8 in the libraries' resistance unit (kohm), and the extractor
# takes ohms from the database. A cut that they leave out (V9) takes the value
# of the nearest cut below it, as sign-off has it. Signal nets use V1 to V6 only.
set liberty [open $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib]
if {![regexp {pulling_resistance_unit\s*:\s*"1(k?)ohm"} [read $liberty] -> kilo]} {
  error "views_spef: no resistance unit in the $tag Liberty"
}
close $liberty
set ohms_per_unit [expr {$kilo eq "k" ? 1000.0 : 1.0}]

set settings [open $platform/setRC.tcl]
set given {}
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut value]} {
    dict set given $cut [expr {$value * $ohms_per_unit}]
  }
}
close $settings
if {[dict size $given] == 0} {
  error "views_spef: $platform/setRC.tcl gives no via resistance"
}

set below 0.0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} { continue }
  set name [$layer getName]
  if {[dict exists $given $name]} {
    set below [dict get $given $name]
    $layer setResistance $below
  } elseif {$below > 0.0} {
    $layer setResistance $below
  }
  puts [format "views_spef: cut %s %.2f ohm" $name [$layer getResistance]]
}

# extraction
# The kit has one set of rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
