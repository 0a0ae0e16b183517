set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set database [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "$build_dir/5_place.odb"}]
set chains_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]
set scan_dir [expr {[info exists ::env(SCAN_DIR)] ? $::env(SCAN_DIR) : "$build_dir/scan"}]
read_db $database
source flow/common.tcl

set block [ord::get_db_block]
set failures 0
file mkdir $scan_dir

proc pass {message} {
  puts "SCAN ok    $message"
}

proc fail {message} {
  global failures
  puts "SCAN FAIL  $message"
  incr failures
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

puts "SCAN database $database"

# NETLIST FOR THE SHIFT SIMULATION
# The placement stage names each split buffer after its output net. Verilog keeps nets
# and instances in one name space, so such nets get a suffix in this session, which
# writes nothing back to the database.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $scan_dir/netlist.v
puts "SCAN netlist $scan_dir/netlist.v ($renamed nets renamed that shared a split buffer's name)"

# CHAIN LIST
set listed [dict create]
if {![file exists $chains_file]} {
  fail "chain list $chains_file does not exist"
} else {
  set file [open $chains_file]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line chain position name
    dict lappend listed $chain [list $position $name]
  }
  close $file
}

# TRACE
# Each chain is followed backwards from its scan_out port: through buffers and
# inverters to a scan flop's QN, then from that flop's SI, until scan_in is reached.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc trace_chain {block chain} {
  set flops {}
  set inversions 0
  set seen [dict create]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list broken "an SI pin or buffer input is unconnected" $flops $inversions]
    }
    lassign [net_driver $net] kind object
    if {$kind eq "none"} {
      return [list broken "net [plain_name $net] has no driver" $flops $inversions]
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_in\[$chain\]"} {
        return [list broken "the chain starts at port [$object getName]" $flops $inversions]
      }
      return [list ok "" $flops $inversions]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$object getMTerm] getName] eq "QN"} {
      if {[dict exists $seen $inst]} {
        return [list broken "[plain_name $inst] closes a loop" $flops $inversions]
      }
      dict set seen $inst 1
      set flops [linsert $flops 0 [plain_name $inst]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[string match *INV* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return [list broken "net [plain_name $net] is driven by [plain_name $inst] ($master)" $flops $inversions]
    }
  }
}

set on_chain [dict create]
set lengths [open $scan_dir/chain_lengths.hex w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [trace_chain $block $chain] status reason flops inversions
  foreach name $flops {
    if {[dict exists $on_chain $name]} {
      fail "chain $chain: $name is also on chain [dict get $on_chain $name]"
    }
    dict set on_chain $name $chain
  }
  set expected {}
  if {[dict exists $listed $chain]} {
    set expected [lmap entry [lsort -integer -index 0 [dict get $listed $chain]] {lindex $entry 1}]
  }
  puts $lengths [format %x [llength $expected]]

  if {$status ne "ok"} {
    fail "chain $chain broken $reason, [llength $flops] flops traced back from scan_out\[$chain\]"
    continue
  }
  if {$inversions % 2} {
    fail "chain $chain: $inversions inverters between the flops, so scan_out is inverted against the chain list"
  }
  if {$flops ne $expected} {
    set position 0
    while {[lindex $flops $position] eq [lindex $expected $position]} {
      incr position
    }
    fail "chain $chain: [llength $flops] flops in the netlist, [llength $expected] in the chain list, first difference at position $position\
      ([expr {$position < [llength $flops] ? [lindex $flops $position] : "end"}] against\
      [expr {$position < [llength $expected] ? [lindex $expected $position] : "end"}])"
    continue
  }
  pass [format "chain %2d: %5d flops from scan_in to scan_out, in the order of the chain list" $chain [llength $flops]]
}
close $lengths
if {[dict size $listed] != $scan_chains} {
  fail "the chain list holds [dict size $listed] chains, $scan_chains expected"
}

# FLOPS OFF THE CHAINS
# Only the first two stages of each reset synchronizer may stay off: DFFASRHQNx1 has
# an asynchronous clear and no scan twin, and its clear must come from a reset port.
# SRAM macros count as registers for the timer and are left out here.
proc reset_port {net} {
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "pin" || ![regexp {^(BUF|HB)} [[[$object getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$object getInst] findITerm A] getNet]
  }
  return ""
}

set off_chain {}
set strangers {}
set synchronizers [dict create core_rst_n 0 reg_rst_n 0]
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set name [plain_name $inst]
  if {[dict exists $on_chain $name]} continue
  set master [[$inst getMaster] getName]
  lappend off_chain "$name ($master)"
  set port ""
  if {[string match DFFASRHQNx1_* $master] && [regexp {u_(core|reg)_reset\.u_stage_[12]$} $name]} {
    set port [reset_port [[$inst findITerm RESETN] getNet]]
  }
  if {[dict exists $synchronizers $port]} {
    dict incr synchronizers $port
  } else {
    lappend strangers "$name ($master)"
  }
}
puts "SCAN [dict size $on_chain] flops on the chains, [llength $off_chain] off:"
foreach line $off_chain {
  puts "SCAN   $line"
}
if {[llength $strangers]} {
  fail "off the chains but no reset synchronizer stage: [join [lrange $strangers 0 9] {, }][expr {[llength $strangers] > 10 ? " and [expr {[llength $strangers] - 10}] more" : ""}]"
}
dict for {port count} $synchronizers {
  if {$count != 2} {
    fail "$count synchronizer flops cleared by $port off the chains, 2 expected"
  }
}
if {[llength $strangers] == 0 && [dict get $synchronizers core_rst_n] == 2 && [dict get $synchronizers reg_rst_n] == 2} {
  pass "only the reset synchronizers' four DFFASRHQNx1 stages are off the chains (asynchronous clear from core_rst_n and reg_rst_n, no scan twin)"
}

if {$failures} {
  puts "SCAN QUERY FAILED: $failures item(s) in $database"
  exit 1
}
puts "SCAN QUERY PASSED: $database"
