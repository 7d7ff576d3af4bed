read_db $::env(ORFS_RESULTS)/6_final.odb
write_abstract_lef $::env(VIEWS_DIR)/ballarat.lef
