# Before the placement's repair: hold every net to 64 loads

# On the lane routed in runs 17, one net of 100 loads
# (u_banks/g_bank[3].u_queue/net6096, driven by the placer's BUFx24 over
# 24.5 x 11.9 um) read up to 0.348 ns of slew at FF against 0.32 once routed,
# while the repair at global route, which leaves a quarter of the limit free,
# had passed it: a global route's estimate of a net's wire gets worse with its
# number of pins. Neither Liberty nor the constraints limit fanout, so the
# placement's repair gets a limit of its own. The limit is not written to the
# stage's constraints, so later repairs keep the buffers and add none for it.
set_max_fanout 64 [current_design]
