# Metal fill drawn on a repaired database
# Any fill that the database already holds is taken out first, since the fill
# step would draw over it.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
}

source $::env(MDET_SCRIPTS)/fill_keep_out.tcl
density_fill -rules $::env(FILL_CONFIG)
source $::env(MDET_SCRIPTS)/fill_done.tcl
