# expect: in the chain list, first difference at position 100
# expect: wrong at scan_out[7]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The flop at position 100 of chain 7 drops out: the SI of the next flop is taken
# from the flop before it
set chains [open $::env(CHECK_CHAINS)]
while {[gets $chains line] >= 0} {
  if {[lindex $line 0] eq "7" && [lindex $line 1] in {99 101}} {
    set position([lindex $line 2]) [lindex $line 1]
  }
}
close $chains
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists position($name)]} {
    set flop($position($name)) $inst
  }
}
set scan_input [$flop(101) findITerm SI]
$scan_input disconnect
$scan_input connect [[$flop(99) findITerm QN] getNet]
write_db $::env(BAD_PREFIX).odb
