file mkdir $::env(BALLARAT_DEF_DIR)
write_def $::env(BALLARAT_DEF_DIR)/5_2_route.def
