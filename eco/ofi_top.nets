# the load of the local read data: an access in its first cycle that is no write
load = port("apb_psel") & ~state("u_apb_regs.apb_pready$") & ~state("u_apb_regs.read_want$") & ~port("apb_pwrite")

# word 0 in two halves of the decode
upper = ~(port("apb_paddr[4]") | port("apb_paddr[5]") | port("apb_paddr[6]") | port("apb_paddr[7]") | port("apb_paddr[8]") | port("apb_paddr[9]") | port("apb_paddr[10]") | port("apb_paddr[11]"))
lower = ~(port("apb_paddr[2]") | port("apb_paddr[3]"))

# the STATUS read's conjuncts: word 4's decode, the transfer pending, the core seen running
status = port("apb_paddr[4]") & ~(port("apb_paddr[2]") | port("apb_paddr[3]") | port("apb_paddr[5]") | port("apb_paddr[6]") | port("apb_paddr[7]") | port("apb_paddr[8]") | port("apb_paddr[9]") | port("apb_paddr[10]") | port("apb_paddr[11]"))
pending = state("u_cfg_cross.pend$") | state("u_cfg_cross.req$")
running = state("u_core_state_sync.stage2$")
