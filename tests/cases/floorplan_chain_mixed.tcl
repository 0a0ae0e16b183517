# expect: chain 0 mixes clocks
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The clock port behind a flop's clock net: the net's own port before the tree is built,
# else the port reached back through the tree's buffers and inverters (clock gates end
# the walk, so gated flops are left out)
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# A chain list whose first chain holds one flop of each clock
set picked [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ne "" && ![dict exists $picked $port]} {
    dict set picked $port [string map {\\ {}} [$inst getName]]
  }
  if {[dict size $picked] == 2} break
}
set chains [open $::env(BAD_PREFIX).chains w]
puts $chains "0 0 [dict get $picked core_clk] core_clk 0"
puts $chains "0 1 [dict get $picked reg_clk] core_clk 1"
close $chains
write_db $::env(BAD_PREFIX).odb
