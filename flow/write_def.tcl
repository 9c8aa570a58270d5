# DEF of a saved database

read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT).new
file rename -force $::env(DEF_OUT).new $::env(DEF_OUT)
