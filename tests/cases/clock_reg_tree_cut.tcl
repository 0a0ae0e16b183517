# expect: CLOCK FAIL reg_clk SS func: no sinks
# expect: CLOCK FAIL reg_clk FF shift: no sinks
# expect: sinks have no clock arrival
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The reg_clk port no longer drives the root of its tree, so every reg_clk register
# is left without a clock
set cut {}
foreach iterm [[[$block findBTerm reg_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend cut "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
  }
}
if {![llength $cut]} {
  error "nothing on the reg_clk net"
}
puts "reg_clk cut from [join $cut {, }]"
write_db $::env(BAD_PREFIX).odb
