u_core.u_regs.irq$_DFF_PN0_:data
u_core.u_regs.irq_status[0]$_DFF_PN0_:data
