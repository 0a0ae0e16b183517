# expect: over the 32% limit
read_db $::env(CHECK_ODB)
set db [ord::get_db]

# Two in every five logic cells swapped for their SLVT twins
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[incr index] % 5 < 2} {
    $inst swapMaster [$db findMaster ${stem}_ASAP7_75t_SL]
  }
}
write_db $::env(BAD_PREFIX).odb
