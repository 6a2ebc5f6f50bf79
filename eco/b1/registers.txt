# Registers whose next-state logic the B1 patch changes, by name without synthesis's type suffix

# Landed-word counts, cleared at each header
u_weight_router.g_landing[*].bank_words[*]
u_weight_router.g_landing[*].tile_sets[*]

# Parity flags, sticky in the registers, and the tiles' clear held high after reset
u_registers.parity_flags[*]
u_registers.parity_clear
