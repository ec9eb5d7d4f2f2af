# Layout as DEF

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
puts "def: wrote $::env(LAYOUT_DEF)"
