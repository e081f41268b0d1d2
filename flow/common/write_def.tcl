# Database to DEF

read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)
puts "def: $::env(DEF_FILE)"
