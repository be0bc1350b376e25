# Setup repair after detailed placement

# Buffer long nets by length too, where a level sets a limit. The top's bank
# buses left placement below the capacitance limit and came out of routing
# at up to 1.2 pF.
if {[info exists ::env(RCH_MAX_WIRE_LENGTH)]} {
    estimate_parasitics -placement
    repair_design -max_wire_length $::env(RCH_MAX_WIRE_LENGTH) -slew_margin 20 -cap_margin 20
}

# Repair setup only, since hold waits for the built clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -sequence "unbuffer,sizeup,swap,buffer"

# Legalize what the repair moved or added
detailed_placement
check_placement

# Connect the supplies of the cells that repair added
global_connect

# Put back the antenna diodes that the port buffers and the repair took off
# their pins' nets (flow/antenna_diodes.tcl)
source flow/antenna_diodes.tcl
puts "repair_placed: [rch_diode_rehome [ord::get_db_block]] antenna diodes put back on the nets of their pins"
