# Layout database from a DEF

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_db $::env(LAYOUT_DB)
puts "db: wrote $::env(LAYOUT_DB) from $::env(LAYOUT_DEF)"
