/u_regs.u_request_sync.stage3\$_DFF_PN0_ /,/SCE/ s/\.SCD(\\u_regs.u_request_sync.stage2 )/.SCD(\\u_regs.u_request_sync.stage1 )/
