read_db $::env(PWB_ODB)
write_def $::env(PWB_DEF)
