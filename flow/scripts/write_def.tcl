read_db $::env(ODB)
write_def $::env(OUTPUT).def
write_verilog $::env(OUTPUT).v
