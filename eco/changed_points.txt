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
u_journal.fetch_done$_DFF_PN0_ D
u_journal.memory_enable$_DFF_PN0_ D
u_journal.read_purpose[0]$_DFFE_PN0P_ D
u_journal.read_purpose[1]$_DFFE_PN0P_ D
u_journal.register_pending$_DFFE_PN0P_ D
u_journal.replay_remaining[0]$_DFFE_PN0P_ D
u_journal.replay_remaining[1]$_DFFE_PN0P_ D
u_journal.replay_remaining[2]$_DFFE_PN0P_ D
u_journal.replay_remaining[3]$_DFFE_PN0P_ D
u_journal.replay_remaining[4]$_DFFE_PN0P_ D
u_journal.replay_remaining[5]$_DFFE_PN0P_ D
u_journal.replay_remaining[6]$_DFFE_PN0P_ D
u_journal.replay_remaining[7]$_DFFE_PN0P_ D
u_journal.replay_remaining[8]$_DFFE_PN0P_ D
u_journal.retire$_DFF_PN0_ D
u_journal.state[0]$_DFFE_PN0P_ D
u_journal.state[1]$_DFFE_PN0P_ D
u_journal.word_double[0]$_DFF_PN0_ D
u_journal.word_double[1]$_DFF_PN0_ D
u_read_sched.commit$_DFF_PN0_ D
u_read_sched.committed[0]$_DFFE_PN0P_ D
u_read_sched.committed[1]$_DFFE_PN0P_ D
u_read_sched.committed[2]$_DFFE_PN0P_ D
u_read_sched.committed[3]$_DFFE_PN0P_ D
u_read_sched.committed[4]$_DFFE_PN0P_ D
u_recovery.flush$_DFFE_PN1P_ D
u_recovery.irq_dram$_DFF_PN0_ D
u_recovery.pending_dram$_DFFE_PN0P_ D
u_recovery.read_stop$_DFFE_PN1P_ D
u_recovery.replay_after$_DFFE_PN0P_ D
u_recovery.rewind$_DFF_PN0_ D
u_recovery.state[0]$_DFFE_PN0P_ D
u_recovery.state[2]$_DFFE_PN0P_ D
u_recovery.write_stop$_DFFE_PN1P_ D
u_regs.commit_count[0]$_DFFE_PN0P_ D
u_regs.commit_count[10]$_DFFE_PN0P_ D
u_regs.commit_count[11]$_DFFE_PN0P_ D
u_regs.commit_count[12]$_DFFE_PN0P_ D
u_regs.commit_count[13]$_DFFE_PN0P_ D
u_regs.commit_count[14]$_DFFE_PN0P_ D
u_regs.commit_count[15]$_DFFE_PN0P_ D
u_regs.commit_count[16]$_DFFE_PN0P_ D
u_regs.commit_count[17]$_DFFE_PN0P_ D
u_regs.commit_count[18]$_DFFE_PN0P_ D
u_regs.commit_count[19]$_DFFE_PN0P_ D
u_regs.commit_count[1]$_DFFE_PN0P_ D
u_regs.commit_count[20]$_DFFE_PN0P_ D
u_regs.commit_count[21]$_DFFE_PN0P_ D
u_regs.commit_count[22]$_DFFE_PN0P_ D
u_regs.commit_count[23]$_DFFE_PN0P_ D
u_regs.commit_count[24]$_DFFE_PN0P_ D
u_regs.commit_count[25]$_DFFE_PN0P_ D
u_regs.commit_count[26]$_DFFE_PN0P_ D
u_regs.commit_count[27]$_DFFE_PN0P_ D
u_regs.commit_count[28]$_DFFE_PN0P_ D
u_regs.commit_count[29]$_DFFE_PN0P_ D
u_regs.commit_count[2]$_DFFE_PN0P_ D
u_regs.commit_count[30]$_DFFE_PN0P_ D
u_regs.commit_count[31]$_DFFE_PN0P_ D
u_regs.commit_count[3]$_DFFE_PN0P_ D
u_regs.commit_count[4]$_DFFE_PN0P_ D
u_regs.commit_count[5]$_DFFE_PN0P_ D
u_regs.commit_count[6]$_DFFE_PN0P_ D
u_regs.commit_count[7]$_DFFE_PN0P_ D
u_regs.commit_count[8]$_DFFE_PN0P_ D
u_regs.commit_count[9]$_DFFE_PN0P_ D
