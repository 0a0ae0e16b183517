# expect: chain 0 mixes clocks
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A chain list whose first chain holds one flop of each clock
set picked [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  foreach bterm [[[$inst findITerm CLK] getNet] getBTerms] {
    if {![dict exists $picked [$bterm getName]]} {
      dict set picked [$bterm getName] [string map {\\ {}} [$inst getName]]
    }
  }
}
set chains [open $::env(BAD_PREFIX).chains w]
puts $chains "0 0 [dict get $picked core_clk] core_clk 0"
puts $chains "0 1 [dict get $picked reg_clk] core_clk 1"
close $chains
write_db $::env(BAD_PREFIX).odb
