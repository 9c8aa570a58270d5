# Clock pin of one register block register taken off its leaf net
# Expect: not reached from a clock port: u_reg_block\.\S+/CLK
set clock_pin [lindex [lsort [lmap pin [get_pins u_reg_block.*/CLK] {get_full_name $pin}]] 0]
set iterm [[[ord::get_db_block] findInst [file dirname $clock_pin]] findITerm CLK]
puts "case: $clock_pin taken off [[$iterm getNet] getName]"
[$iterm getNet] setDoNotTouch 0
$iterm disconnect
