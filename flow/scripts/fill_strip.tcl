# Routed database without its metal fill, for a session that edits and routes
# it again
read_db $::env(MDET_ODB)
foreach fill [[ord::get_db_block] getFills] {
    odb::dbFill_destroy $fill
}
write_db $::env(MDET_OUT_ODB)
