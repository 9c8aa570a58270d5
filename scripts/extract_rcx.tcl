# Extract a final layout's parasitics in OpenROAD's extractor, the engine that the sign-off
# command runs, for the checks that must read the wires as sign-off reads them
#
# The layout tool's own extraction splits a long straight wire into resistors of about 50 ohm.
# OpenROAD's extractor keeps each straight wire as one resistor with its capacitance at the
# ends, which slows the edge at the far end of a long clock wire by several picoseconds. The
# cut layers' resistances come from the platform's wire settings (setRC.tcl), since the
# technology LEF gives none.

set start [clock milliseconds]

proc fail {reason} {
  puts "extract: FAIL, $reason"
  exit 1
}

foreach name {TECH_LEF SC_LEF ADDITIONAL_LEFS EXTRACT_DEF EXTRACT_SPEF EXTRACTION_RULES PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set wire_settings $::env(PLATFORM_DIR)/setRC.tcl
foreach path [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(EXTRACT_DEF) \
    $::env(EXTRACTION_RULES) $wire_settings] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the resistance of one cut that the platform's settings name, in ohms
# (the settings are in kilohms). Every cut layer that a signal or clock wire can use must
# get one.
set tech [ord::get_db_tech]
set cuts {}
set settings [open $wire_settings]
while {[gets $settings line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilohms]} {
    if {![string is double -strict $kilohms] || $kilohms <= 0} {
      fail "no usable resistance for $layer in $wire_settings: $line"
    }
    set object [$tech findLayer $layer]
    if {$object eq "NULL" || [$object getType] ne "CUT"} {
      fail "$layer in $wire_settings is no cut layer of the technology"
    }
    $object setResistance [expr {$kilohms * 1000.0}]
    dict set cuts $layer [expr {$kilohms * 1000.0}]
  }
}
close $settings
foreach layer {V1 V2 V3 V4 V5 V6 V7} {
  if {![dict exists $cuts $layer]} {
    fail "$wire_settings gives no resistance for $layer, which the routing uses"
  }
}
puts "extract: cut resistances [join [lmap {layer ohms} $cuts {format "%s %.1f" $layer $ohms}] {, }] ohm"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(EXTRACT_SPEF).new
if {![file size $::env(EXTRACT_SPEF).new]} {
  fail "the extraction wrote an empty file"
}
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
puts "extract: PASS, wrote $::env(EXTRACT_SPEF) in [expr {([clock milliseconds] - $start) / 1000}] s"
