# Top abstract from a final database

read_db $::env(DATABASE)

# Every layer that the top uses is blocked over the whole die, since the top
# leaves no band open above it.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
