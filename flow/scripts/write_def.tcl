# Placed design as DEF
read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
