source [file join [file dirname [file normalize [info script]]] scan_procs.tcl]

# FLOPS BY CLOCK
set scan_flops [dict create core_clk {} reg_clk {}]
foreach inst [$::scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [scan_flop_clock $inst]
  if {![dict exists $scan_flops $clock]} {
    error "SCAN [$inst getName] is clocked by '$clock', not by core_clk or reg_clk"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict lappend scan_flops $clock [list $x $y $inst]
}

# CHAINS
# Chains 0 to 14 split the core_clk flops into bands of equal count, west to east.
# Chain 15 holds every reg_clk flop.
set scan_chains {}
set core_flops [lsort -real -index 0 [dict get $scan_flops core_clk]]
set count [llength $core_flops]
for {set chain 0} {$chain < $::scan_core_chains} {incr chain} {
  set first [expr {$chain * $count / $::scan_core_chains}]
  set last [expr {($chain + 1) * $count / $::scan_core_chains - 1}]
  lappend scan_chains [list core_clk [scan_band_order [lrange $core_flops $first $last]]]
}
lappend scan_chains [list reg_clk [scan_band_order [dict get $scan_flops reg_clk]]]

scan_stitch_chains [scan_end_rule $scan_chains]
