# Existing registers whose next state ECO 1 changes; the new registers are
# found by name

# read data: ENTRIES at word 0x005 and VERSION bit 0
u_apb_regs.prdata_q*

# response: word 0x005 is now mapped
u_apb_regs.pslverr_q*
