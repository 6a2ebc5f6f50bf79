# Registers whose next-state logic the B1 patch changes, by name without synthesis's type suffix

# Landed-word counts, cleared at each header
u_weight_router.g_landing[*].bank_words[*]
u_weight_router.g_landing[*].tile_sets[*]

# Drain completion, counted at the arbiter's takes from tile 7
u_drain_arbiter.tail_word[*]
u_drain_arbiter.tail_position[*]
u_drain_arbiter.drain_done
