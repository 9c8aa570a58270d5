# Shared layout procedures

# Read the technology, cells, macros and slow-corner views
proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Read a saved stage with its constraints and wire values
proc read_stage {name} {
  read_kit
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Save a stage for the next one, and as DEF for other tools
proc write_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb.new
  write_def $::env(RESULTS_DIR)/$name.def
  file rename -force $::env(RESULTS_DIR)/$name.odb.new $::env(RESULTS_DIR)/$name.odb
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {int(round($microns * [[ord::get_db_tech] getDbUnitsPerMicron]))}
}

# Find one instance by its hierarchical name as the RTL writes it
proc find_instance {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Find the flip-flops whose names match a pattern
proc find_flops {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend flops $inst
    }
  }
  return $flops
}
