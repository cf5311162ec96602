# DEF of a stage's database, for the layout picture

source $::env(FLOW_DIR)/load.tcl

read_db $out/$::env(STAGE).odb
write_def $out/$::env(STAGE).def
