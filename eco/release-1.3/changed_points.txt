u_journal.append_index[0]$_DFFE_PN0P_ D
u_journal.append_index[1]$_DFFE_PN0P_ D
u_journal.append_index[2]$_DFFE_PN0P_ D
u_journal.append_index[3]$_DFFE_PN0P_ D
u_journal.append_index[4]$_DFFE_PN0P_ D
u_journal.append_index[5]$_DFFE_PN0P_ D
u_journal.append_index[6]$_DFFE_PN0P_ D
u_journal.append_index[7]$_DFFE_PN0P_ D
u_journal.append_index[8]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[0]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[10]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[11]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[12]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[13]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[14]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[15]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[16]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[17]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[18]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[19]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[1]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[20]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[21]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[22]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[23]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[2]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[3]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[4]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[5]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[6]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[7]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[8]$_DFFE_PN0P_ D
u_journal.checkpoint_beat[9]$_DFFE_PN0P_ D
u_journal.checkpoint_index[0]$_DFFE_PN1P_ D
u_journal.checkpoint_index[1]$_DFFE_PN1P_ D
u_journal.checkpoint_index[2]$_DFFE_PN1P_ D
u_journal.checkpoint_index[3]$_DFFE_PN1P_ D
u_journal.checkpoint_index[4]$_DFFE_PN1P_ D
u_journal.checkpoint_index[5]$_DFFE_PN1P_ D
u_journal.checkpoint_index[6]$_DFFE_PN1P_ D
u_journal.checkpoint_index[7]$_DFFE_PN1P_ D
u_journal.checkpoint_index[8]$_DFFE_PN1P_ D
u_journal.checkpoint_made$_DFFE_PN0P_ D
u_journal.checkpoint_seq[0]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[10]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[11]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[12]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[13]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[14]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[15]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[16]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[17]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[18]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[19]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[1]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[20]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[21]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[22]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[23]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[24]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[25]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[26]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[27]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[28]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[29]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[2]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[30]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[31]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[3]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[4]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[5]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[6]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[7]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[8]$_DFFE_PN0P_ D
u_journal.checkpoint_seq[9]$_DFFE_PN0P_ D
u_journal.commit_pending$_DFFE_PN0P_ D
u_journal.map_index[0]$_DFFE_PN0P_ D
u_journal.map_index[10]$_DFFE_PN0P_ D
u_journal.map_index[11]$_DFFE_PN0P_ D
u_journal.map_index[12]$_DFFE_PN0P_ D
u_journal.map_index[13]$_DFFE_PN0P_ D
u_journal.map_index[14]$_DFFE_PN0P_ D
u_journal.map_index[15]$_DFFE_PN0P_ D
u_journal.map_index[16]$_DFFE_PN0P_ D
u_journal.map_index[17]$_DFFE_PN0P_ D
u_journal.map_index[18]$_DFFE_PN0P_ D
u_journal.map_index[19]$_DFFE_PN0P_ D
u_journal.map_index[1]$_DFFE_PN0P_ D
u_journal.map_index[20]$_DFFE_PN0P_ D
u_journal.map_index[21]$_DFFE_PN0P_ D
u_journal.map_index[22]$_DFFE_PN0P_ D
u_journal.map_index[23]$_DFFE_PN0P_ D
u_journal.map_index[24]$_DFFE_PN0P_ D
u_journal.map_index[25]$_DFFE_PN0P_ D
u_journal.map_index[26]$_DFFE_PN0P_ D
u_journal.map_index[27]$_DFFE_PN0P_ D
u_journal.map_index[28]$_DFFE_PN0P_ D
u_journal.map_index[29]$_DFFE_PN0P_ D
u_journal.map_index[2]$_DFFE_PN0P_ D
u_journal.map_index[30]$_DFFE_PN0P_ D
u_journal.map_index[31]$_DFFE_PN0P_ D
u_journal.map_index[32]$_DFFE_PN0P_ D
u_journal.map_index[33]$_DFFE_PN0P_ D
u_journal.map_index[34]$_DFFE_PN0P_ D
u_journal.map_index[35]$_DFFE_PN0P_ D
u_journal.map_index[3]$_DFFE_PN0P_ D
u_journal.map_index[4]$_DFFE_PN0P_ D
u_journal.map_index[5]$_DFFE_PN0P_ D
u_journal.map_index[6]$_DFFE_PN0P_ D
u_journal.map_index[7]$_DFFE_PN0P_ D
u_journal.map_index[8]$_DFFE_PN0P_ D
u_journal.map_index[9]$_DFFE_PN0P_ D
u_journal.map_valid[0]$_DFFE_PN0P_ D
u_journal.map_valid[1]$_DFFE_PN0P_ D
u_journal.map_valid[2]$_DFFE_PN0P_ D
u_journal.map_valid[3]$_DFFE_PN0P_ D
u_journal.memory_address[0]$_DFF_PN0_ D
u_journal.memory_address[1]$_DFF_PN0_ D
u_journal.memory_address[2]$_DFF_PN0_ D
u_journal.memory_address[3]$_DFF_PN0_ D
u_journal.memory_address[4]$_DFF_PN0_ D
u_journal.memory_address[5]$_DFF_PN0_ D
u_journal.memory_address[6]$_DFF_PN0_ D
u_journal.memory_address[7]$_DFF_PN0_ D
u_journal.memory_address[8]$_DFF_PN0_ D
u_journal.memory_enable$_DFF_PN0_ D
u_journal.read_index[0]$_DFFE_PN0P_ D
u_journal.read_index[1]$_DFFE_PN0P_ D
u_journal.read_index[2]$_DFFE_PN0P_ D
u_journal.read_index[3]$_DFFE_PN0P_ D
u_journal.read_index[4]$_DFFE_PN0P_ D
u_journal.read_index[5]$_DFFE_PN0P_ D
u_journal.read_index[6]$_DFFE_PN0P_ D
u_journal.read_index[7]$_DFFE_PN0P_ D
u_journal.read_index[8]$_DFFE_PN0P_ D
u_journal.read_purpose[0]$_DFFE_PN0P_ D
u_journal.read_purpose[1]$_DFFE_PN0P_ D
u_journal.record0[0]$_DFFE_PN0P_ D
u_journal.record0[10]$_DFFE_PN0P_ D
u_journal.record0[11]$_DFFE_PN0P_ D
u_journal.record0[12]$_DFFE_PN0P_ D
u_journal.record0[13]$_DFFE_PN0P_ D
u_journal.record0[14]$_DFFE_PN0P_ D
u_journal.record0[15]$_DFFE_PN0P_ D
u_journal.record0[16]$_DFFE_PN0P_ D
u_journal.record0[17]$_DFFE_PN0P_ D
u_journal.record0[18]$_DFFE_PN0P_ D
u_journal.record0[19]$_DFFE_PN0P_ D
u_journal.record0[1]$_DFFE_PN0P_ D
u_journal.record0[20]$_DFFE_PN0P_ D
u_journal.record0[21]$_DFFE_PN0P_ D
u_journal.record0[22]$_DFFE_PN0P_ D
u_journal.record0[23]$_DFFE_PN0P_ D
u_journal.record0[24]$_DFFE_PN0P_ D
u_journal.record0[25]$_DFFE_PN0P_ D
u_journal.record0[26]$_DFFE_PN0P_ D
u_journal.record0[27]$_DFFE_PN0P_ D
u_journal.record0[28]$_DFFE_PN0P_ D
u_journal.record0[29]$_DFFE_PN0P_ D
u_journal.record0[2]$_DFFE_PN0P_ D
u_journal.record0[30]$_DFFE_PN0P_ D
u_journal.record0[31]$_DFFE_PN0P_ D
u_journal.record0[32]$_DFFE_PN0P_ D
u_journal.record0[33]$_DFFE_PN0P_ D
u_journal.record0[34]$_DFFE_PN0P_ D
u_journal.record0[35]$_DFFE_PN0P_ D
u_journal.record0[36]$_DFFE_PN0P_ D
u_journal.record0[37]$_DFFE_PN0P_ D
u_journal.record0[38]$_DFFE_PN0P_ D
u_journal.record0[39]$_DFFE_PN0P_ D
u_journal.record0[3]$_DFFE_PN0P_ D
u_journal.record0[40]$_DFFE_PN0P_ D
u_journal.record0[41]$_DFFE_PN0P_ D
u_journal.record0[42]$_DFFE_PN0P_ D
u_journal.record0[43]$_DFFE_PN0P_ D
u_journal.record0[44]$_DFFE_PN0P_ D
u_journal.record0[45]$_DFFE_PN0P_ D
u_journal.record0[46]$_DFFE_PN0P_ D
u_journal.record0[47]$_DFFE_PN0P_ D
u_journal.record0[48]$_DFFE_PN0P_ D
u_journal.record0[49]$_DFFE_PN0P_ D
u_journal.record0[4]$_DFFE_PN0P_ D
u_journal.record0[50]$_DFFE_PN0P_ D
u_journal.record0[51]$_DFFE_PN0P_ D
u_journal.record0[52]$_DFFE_PN0P_ D
u_journal.record0[53]$_DFFE_PN0P_ D
u_journal.record0[54]$_DFFE_PN0P_ D
u_journal.record0[55]$_DFFE_PN0P_ D
u_journal.record0[56]$_DFFE_PN0P_ D
u_journal.record0[5]$_DFFE_PN0P_ D
u_journal.record0[6]$_DFFE_PN0P_ D
u_journal.record0[7]$_DFFE_PN0P_ D
u_journal.record0[8]$_DFFE_PN0P_ D
u_journal.record0[9]$_DFFE_PN0P_ D
u_journal.record1[0]$_DFFE_PN0P_ D
u_journal.record1[10]$_DFFE_PN0P_ D
u_journal.record1[11]$_DFFE_PN0P_ D
u_journal.record1[12]$_DFFE_PN0P_ D
u_journal.record1[13]$_DFFE_PN0P_ D
u_journal.record1[14]$_DFFE_PN0P_ D
u_journal.record1[15]$_DFFE_PN0P_ D
u_journal.record1[16]$_DFFE_PN0P_ D
u_journal.record1[17]$_DFFE_PN0P_ D
u_journal.record1[18]$_DFFE_PN0P_ D
u_journal.record1[19]$_DFFE_PN0P_ D
u_journal.record1[1]$_DFFE_PN0P_ D
u_journal.record1[20]$_DFFE_PN0P_ D
u_journal.record1[21]$_DFFE_PN0P_ D
u_journal.record1[22]$_DFFE_PN0P_ D
u_journal.record1[23]$_DFFE_PN0P_ D
u_journal.record1[24]$_DFFE_PN0P_ D
u_journal.record1[25]$_DFFE_PN0P_ D
u_journal.record1[26]$_DFFE_PN0P_ D
u_journal.record1[27]$_DFFE_PN0P_ D
u_journal.record1[28]$_DFFE_PN0P_ D
u_journal.record1[29]$_DFFE_PN0P_ D
u_journal.record1[2]$_DFFE_PN0P_ D
u_journal.record1[30]$_DFFE_PN0P_ D
u_journal.record1[31]$_DFFE_PN0P_ D
u_journal.record1[32]$_DFFE_PN0P_ D
u_journal.record1[33]$_DFFE_PN0P_ D
u_journal.record1[34]$_DFFE_PN0P_ D
u_journal.record1[35]$_DFFE_PN0P_ D
u_journal.record1[36]$_DFFE_PN0P_ D
u_journal.record1[37]$_DFFE_PN0P_ D
u_journal.record1[38]$_DFFE_PN0P_ D
u_journal.record1[39]$_DFFE_PN0P_ D
u_journal.record1[3]$_DFFE_PN0P_ D
u_journal.record1[40]$_DFFE_PN0P_ D
u_journal.record1[41]$_DFFE_PN0P_ D
u_journal.record1[42]$_DFFE_PN0P_ D
u_journal.record1[43]$_DFFE_PN0P_ D
u_journal.record1[44]$_DFFE_PN0P_ D
u_journal.record1[45]$_DFFE_PN0P_ D
u_journal.record1[46]$_DFFE_PN0P_ D
u_journal.record1[47]$_DFFE_PN0P_ D
u_journal.record1[48]$_DFFE_PN0P_ D
u_journal.record1[49]$_DFFE_PN0P_ D
u_journal.record1[4]$_DFFE_PN0P_ D
u_journal.record1[50]$_DFFE_PN0P_ D
u_journal.record1[51]$_DFFE_PN0P_ D
u_journal.record1[52]$_DFFE_PN0P_ D
u_journal.record1[53]$_DFFE_PN0P_ D
u_journal.record1[54]$_DFFE_PN0P_ D
u_journal.record1[55]$_DFFE_PN0P_ D
u_journal.record1[56]$_DFFE_PN0P_ D
u_journal.record1[5]$_DFFE_PN0P_ D
u_journal.record1[6]$_DFFE_PN0P_ D
u_journal.record1[7]$_DFFE_PN0P_ D
u_journal.record1[8]$_DFFE_PN0P_ D
u_journal.record1[9]$_DFFE_PN0P_ D
u_journal.record_append$_DFFE_PN0P_ D
u_journal.record_index[0]$_DFFE_PN0P_ D
u_journal.record_index[1]$_DFFE_PN0P_ D
u_journal.record_index[2]$_DFFE_PN0P_ D
u_journal.record_index[3]$_DFFE_PN0P_ D
u_journal.record_index[4]$_DFFE_PN0P_ D
u_journal.record_index[5]$_DFFE_PN0P_ D
u_journal.record_index[6]$_DFFE_PN0P_ D
u_journal.record_index[7]$_DFFE_PN0P_ D
u_journal.record_index[8]$_DFFE_PN0P_ D
u_journal.records_limit[0]$_DFF_PN1_ D
u_journal.records_limit[1]$_DFF_PN1_ D
u_journal.records_limit[2]$_DFF_PN1_ D
u_journal.records_since[0]$_DFFE_PN0P_ D
u_journal.records_since[1]$_DFFE_PN0P_ D
u_journal.records_since[2]$_DFFE_PN0P_ D
u_journal.records_since[3]$_DFFE_PN0P_ D
u_journal.records_since[4]$_DFFE_PN0P_ D
u_journal.records_since[5]$_DFFE_PN0P_ D
u_journal.records_since[6]$_DFFE_PN0P_ D
u_journal.records_since[7]$_DFFE_PN0P_ D
u_journal.records_since[8]$_DFFE_PN0P_ D
u_journal.replay_remaining[0]$_DFFE_PN0P_ D
u_journal.replay_remaining[1]$_DFFE_PN0P_ D
u_journal.replay_remaining[2]$_DFFE_PN0P_ D
u_journal.replay_remaining[3]$_DFFE_PN0P_ D
u_journal.replay_remaining[4]$_DFFE_PN0P_ D
u_journal.replay_remaining[5]$_DFFE_PN0P_ D
u_journal.replay_remaining[6]$_DFFE_PN0P_ D
u_journal.replay_remaining[7]$_DFFE_PN0P_ D
u_journal.replay_remaining[8]$_DFFE_PN0P_ D
u_journal.stage_count[0]$_DFF_PN0_ D
u_journal.stage_count[1]$_DFF_PN0_ D
u_journal.stage_count[2]$_DFF_PN0_ D
u_journal.stage_head[0]$_DFFE_PN0P_ D
u_journal.stage_head[1]$_DFFE_PN0P_ D
u_journal.stage_index[0]$_DFFE_PN0P_ D
u_journal.stage_index[1]$_DFFE_PN0P_ D
u_journal.stage_index[2]$_DFFE_PN0P_ D
u_journal.stage_index[3]$_DFFE_PN0P_ D
u_journal.stage_index[4]$_DFFE_PN0P_ D
u_journal.stage_index[5]$_DFFE_PN0P_ D
u_journal.stage_index[6]$_DFFE_PN0P_ D
u_journal.stage_index[7]$_DFFE_PN0P_ D
u_journal.stage_index[8]$_DFFE_PN0P_ D
u_journal.state[0]$_DFFE_PN0P_ D
u_journal.state[1]$_DFFE_PN0P_ D
u_journal.suspect_index[0]$_DFFE_PN0P_ D
u_journal.suspect_index[1]$_DFFE_PN0P_ D
u_journal.suspect_index[2]$_DFFE_PN0P_ D
u_journal.suspect_index[3]$_DFFE_PN0P_ D
u_journal.suspect_index[4]$_DFFE_PN0P_ D
u_journal.suspect_index[5]$_DFFE_PN0P_ D
u_journal.suspect_index[6]$_DFFE_PN0P_ D
u_journal.suspect_index[7]$_DFFE_PN0P_ D
u_journal.suspect_index[8]$_DFFE_PN0P_ D
u_journal.suspect_valid$_DFFE_PN0P_ D
u_read_sched.fetch$_DFF_PN0_ D
u_read_sched.fetch_index[0]$_DFFE_PN0P_ D
u_read_sched.fetch_index[1]$_DFFE_PN0P_ D
u_read_sched.fetch_index[2]$_DFFE_PN0P_ D
u_read_sched.fetch_index[3]$_DFFE_PN0P_ D
u_read_sched.fetch_index[4]$_DFFE_PN0P_ D
u_read_sched.fetch_index[5]$_DFFE_PN0P_ D
u_read_sched.fetch_index[6]$_DFFE_PN0P_ D
u_read_sched.fetch_index[7]$_DFFE_PN0P_ D
u_read_sched.fetch_index[8]$_DFFE_PN0P_ D
u_read_sched.fetching$_DFFE_PN0P_ D
u_regs.irq_enable[7]$_DFFE_PN0P_ D
u_regs.irq_enable[8]$_DFFE_PN0P_ D
u_regs.irq_level$_DFF_PN0_ D
u_regs.irq_status[7]$_DFF_PN0_ D
u_regs.irq_status[8]$_DFF_PN0_ D
u_regs.rdata_hold[0]$_DFFE_PN0P_ D
u_regs.rdata_hold[10]$_DFFE_PN0P_ D
u_regs.rdata_hold[11]$_DFFE_PN0P_ D
u_regs.rdata_hold[12]$_DFFE_PN0P_ D
u_regs.rdata_hold[13]$_DFFE_PN0P_ D
u_regs.rdata_hold[14]$_DFFE_PN0P_ D
u_regs.rdata_hold[15]$_DFFE_PN0P_ D
u_regs.rdata_hold[16]$_DFFE_PN0P_ D
u_regs.rdata_hold[17]$_DFFE_PN0P_ D
u_regs.rdata_hold[18]$_DFFE_PN0P_ D
u_regs.rdata_hold[19]$_DFFE_PN0P_ D
u_regs.rdata_hold[1]$_DFFE_PN0P_ D
u_regs.rdata_hold[20]$_DFFE_PN0P_ D
u_regs.rdata_hold[21]$_DFFE_PN0P_ D
u_regs.rdata_hold[22]$_DFFE_PN0P_ D
u_regs.rdata_hold[23]$_DFFE_PN0P_ D
u_regs.rdata_hold[24]$_DFFE_PN0P_ D
u_regs.rdata_hold[2]$_DFFE_PN0P_ D
u_regs.rdata_hold[31]$_DFFE_PN0P_ D
u_regs.rdata_hold[3]$_DFFE_PN0P_ D
u_regs.rdata_hold[4]$_DFFE_PN0P_ D
u_regs.rdata_hold[5]$_DFFE_PN0P_ D
u_regs.rdata_hold[6]$_DFFE_PN0P_ D
u_regs.rdata_hold[7]$_DFFE_PN0P_ D
u_regs.rdata_hold[8]$_DFFE_PN0P_ D
u_regs.rdata_hold[9]$_DFFE_PN0P_ D
