/^u_journal\.checkpoint_seq\[0\]\$_DFFE_PN0P_ D$/d
