instance,pin,net
gen_spare_cfg[0].u_spare.gen_cells.u_or,A,_017245_
gen_spare_cfg[0].u_spare.gen_cells.u_or,B,_008924_
gen_spare_cfg[0].u_spare.gen_cells.u_or,Y,eco3_map_top_clear
gen_spare_core[21].u_spare.gen_cells.u_oai,A1,_062126_
gen_spare_core[21].u_spare.gen_cells.u_oai,A2,eco3_map_top_clear
gen_spare_core[21].u_spare.gen_cells.u_oai,B,eco3_map_lock_n
gen_spare_core[21].u_spare.gen_cells.u_oai,Y,eco3_map_lock_held
gen_spare_core[21].u_spare.gen_cells.u_and,A,net6665
gen_spare_core[21].u_spare.gen_cells.u_and,B,eco3_map_lock_held
gen_spare_core[21].u_spare.gen_cells.u_and,Y,eco3_map_lock_next
gen_spare_core[7].u_spare.gen_cells.u_flop0,D,eco3_map_lock_next
gen_spare_core[7].u_spare.gen_cells.u_buf1,A,_024249_
gen_spare_core[7].u_spare.gen_cells.u_buf1,Y,eco3_map_lock_n
gen_spare_cfg[0].u_spare.gen_cells.u_and,A,_034913_
gen_spare_cfg[0].u_spare.gen_cells.u_and,B,_024249_
gen_spare_cfg[0].u_spare.gen_cells.u_and,Y,eco3_map_strobe
_087499_,E,eco3_map_strobe
_087501_,A1,_028061_
gen_spare_core[15].u_spare.gen_cells.u_oai,A1,net265
gen_spare_core[15].u_spare.gen_cells.u_oai,A2,eco3_map_lock_n
gen_spare_core[15].u_spare.gen_cells.u_oai,B,_008161_
gen_spare_core[15].u_spare.gen_cells.u_oai,Y,eco3_map_read
_100392_,A1,eco3_map_read
u_cfg.u_revision.gen_bit[0].u_tie_hi,H,u_cfg.u_revision.revision[0]
u_cfg.u_revision.gen_bit[0].u_tie_lo,L,_025005_
