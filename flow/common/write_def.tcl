# Stage database to DEF

read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE_ODB).def
