read_db $::env(FLOW_DIR)/$::env(STAGE)/$::env(TOP).odb
write_def $::env(FLOW_DIR)/$::env(STAGE)/$::env(TOP).def
