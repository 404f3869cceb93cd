s/u_regs\.u_request_sync\.stage3\$_DFF_PN0_/u_regs.request_copy$_DFF_PN0_/
