# ECO database from the spliced DEF, for the stock flow's report and GDS stages
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MDET_SRAM_MACROS) {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
source [file dirname [info script]]/eco_libraries.tcl
read_def $::env(MDET_ECO_DEF)

# Cells placed in an edit session (fillers, the second half of a split leaf)
# come without their supply pins joined, since that session has no global
# connection rules.
set block [ord::get_db_block]
set joined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            continue
        }
        switch [[$iterm getMTerm] getSigType] {
            POWER {
                $iterm connect [$block findNet VDD]
                incr joined
            }
            GROUND {
                $iterm connect [$block findNet VSS]
                incr joined
            }
        }
    }
}
puts "eco supply: $joined supply pins joined to VDD and VSS"

# No diode can be added without new base layers, so a long new net must take
# its cluster's spare diode in the edit table.
set antenna_nets [check_antennas -report_file $::env(MDET_ECO_DIR)/antenna.rpt]
puts "eco antennas: $antenna_nets nets over the ratio"
if {$antenna_nets > 0} {
    error "eco: $antenna_nets nets break the antenna rule"
}
check_placement

write_db $::env(MDET_ECO_ODB)
