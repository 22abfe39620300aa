# laypnr settings of the top's layout, from placement on

# Repair buffers nets into or over the tiles for sharper edges against
# crosstalk, which no limit of the specification asks for. At the global
# route of L13 it marked 32,557 such nets and inserted 42,881 buffers, and
# the repaired route ended with 931 gcell edges over the held-back capacity
# instead of 356. On the clock tree database of layout G1 the same repair
# without these cures inserted one buffer. The setting is kept in the
# database, so the later stages follow it.
set_signoff_parts -noise_cures 0
