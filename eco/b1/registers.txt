# Registers whose next-state logic the B1 patch changes, by name without synthesis's type suffix

# Landed-word counts, cleared at each header
u_weight_router.g_landing[*].bank_words[*]
u_weight_router.g_landing[*].tile_sets[*]
