# expect: pin in_data[5] (not on the west edge)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# An ingress pin moved to the north edge
place_pin -pin_name {in_data[5]} -layer M5 -pin_size {0.024 0.48} \
  -location [list 40.044 [expr {[$die yMax] / double($dbu) - 0.24}]]
write_db $::env(BAD_PREFIX).odb
