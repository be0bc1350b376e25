# Bank abstract and timing view

# Read one corner only, since with several loaded every view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the placed block without the clock port's driver
read_sdc $::env(RCH_SDC)
estimate_parasitics -placement

# Write the timing view, and the abstract once
puts "writing rch_bank_$corner.lib from $stage"
write_timing_model -library_name rch_bank_$corner $::env(RESULTS_DIR)/rch_bank_$corner.lib
if {$corner eq "slow"} {
    puts "writing rch_bank.lef from $stage"
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rch_bank.lef
}
