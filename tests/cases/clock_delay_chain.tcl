# expect: CLOCK FAIL reg_clk SS func: skew
# expect: CLOCK FAIL reg_clk SS shift: skew
# expect: clock nets lack parasitics
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# REGISTER
# The first register by name on a reg_clk leaf net
proc tree_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend registers {*}[tree_registers [[$inst findITerm Y] getNet]]
    } else {
      lappend registers [list [$inst getName] [$iterm getMTerm]]
    }
  }
  return $registers
}

set registers [lsort -index 0 [tree_registers [[$block findBTerm reg_clk] getNet]]]
if {![llength $registers]} {
  error "no register on the reg_clk tree"
}
lassign [lindex $registers 0] name mterm
set inst [$block findInst $name]
set clock_pin [$inst getITerm $mterm]
set net [$clock_pin getNet]

# DELAY CHAIN
# Six hold buffers of the slowest flavour between the leaf net and the clock pin. The
# new nets are not in the routed parasitics.
set master [$db findMaster HB4xp67_ASAP7_75t_R]
lassign [$inst getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 6} {incr stage} {
  set buffer [odb::dbInst_create $block $master clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "six HB4xp67_ASAP7_75t_R before [$inst getName]/[$mterm getName]"
write_db $::env(BAD_PREFIX).odb
