set database $::env(PICTURE_ODB)
set picture $::env(PICTURE_PNG)
read_db $database
set block [ord::get_db_block]

# BOXES
# One line a shape, in the placement picture's form (kind, tag, box), with the
# instance name after a macro. A cell's tag is its top-level unit. The banks keep
# their index, so each gets a colour of its own, while the eight lanes share one
# column and one colour. Cells outside the units are told apart by master and net.
set boxes_file [file rootname $picture].boxes.txt
set boxes [open $boxes_file w]
set die [$block getDieArea]
puts $boxes "outline - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "keepout - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# PICTURE_MARK: instance name patterns (without escapes) of cells drawn ringed, such as
# an ECO's new cells
set marks [expr {[info exists ::env(PICTURE_MARK)] ? $::env(PICTURE_MARK) : ""}]
set marked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $boxes "macro [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name"
    continue
  }
  if {![regexp {^(?:g_bank\[[0-9]+\]|[gu]_[a-z_]+)} $name unit]} {
    set unit buffer
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      set unit fill
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set unit clock
      }
    }
  }
  puts $boxes "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach pattern $marks {
    if {[string match $pattern $name]} {
      puts $boxes "marked - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      incr marked
      break
    }
  }
}
if {[llength $marks] && $marked == 0} {
  error "PICTURE no cell matches PICTURE_MARK ($marks)"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $boxes "pin - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $boxes

# DRAWING
# Qt's painter needs the application that klayout -z starts, which in turn needs a
# display, so the offscreen platform stands in for one
set title "[$block getName], [file tail $database], cells coloured by top-level unit"
set drawing [file join [file dirname [file normalize [info script]]] layout_picture.py]
puts [exec env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r $drawing \
  -rd boxes=$boxes_file -rd picture=$picture -rd title=$title 2>@1]
