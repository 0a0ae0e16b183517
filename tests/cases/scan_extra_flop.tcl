# expect: off the chains but no reset synchronizer stage: extra_flop (DFFHQNx1_ASAP7_75t_L)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A plain flop on core_clk that no chain passes through
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] extra_flop]
[$flop findITerm CLK] connect [[$block findBTerm core_clk] getNet]
[$flop findITerm D] connect [[$block findBTerm in_valid] getNet]
[$flop findITerm QN] connect [odb::dbNet_create $block extra_flop_qn]
write_db $::env(BAD_PREFIX).odb
