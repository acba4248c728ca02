read_db $::env(BRX_ODB)
write_def $::env(BRX_DEF)
