# Keep-out net removed and the filled database written again
# The stock fill step writes its database before this hook runs.
set block [ord::get_db_block]
odb::dbNet_destroy [$block findNet fill_keep_out]

set count {}
foreach fill [$block getFills] {
    dict incr count [[$fill getTechLayer] getName]
}
dict for {name shapes} $count {
    puts [format "fill: %-9s %8d shapes" $name $shapes]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
