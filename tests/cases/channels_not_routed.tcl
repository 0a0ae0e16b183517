# expect: records no routing usage in the channels
read_db $::env(CHECK_ODB)

# The router's usage and capacity cleared, as in a database that was never routed
[[ord::get_db_block] getGCellGrid] resetCongestionMap
write_db $::env(BAD_PREFIX).odb
