# Scan flop swap

source flow/common.tcl
read_kit
read_db $::env(RESULTS_DIR)/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]

# Swap every flop for the scan flop of the same edge, drive and threshold. SDFH and SDFL
# keep the QN output of DFFHQN and DFFLQN, so the stored value keeps its polarity.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set cell [$master getName]
  if {[string match ICG* $cell] || [string match SDF* $cell]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_\w+)$} $cell -> edge drive flavour]} {
    error "$cell at [$inst getName] has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}${flavour}]

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  $inst rename ${name}.unscanned
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Join the new cells to the supplies
connect_supplies
check_supplies

write_stage scan
