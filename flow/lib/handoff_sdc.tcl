source flow/lib/open.tcl
read_db $out/6_final.odb

# one mode a session, its constraints resolved against the built tree
set ::clock_tree_built 1
read_sdc constraints/$level/$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/${design}_$::env(HANDOFF_MODE).sdc
