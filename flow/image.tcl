# Placed block as a PNG, drawn by KLayout in batch mode from a DEF and the platform LEFs

read_db $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
exec klayout -zz -r flow/image.py >@ stdout 2>@ stderr
