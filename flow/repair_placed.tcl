# Setup repair after detailed placement

# Repair setup only, since hold waits for the built clock tree
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -sequence "unbuffer,sizeup,swap,buffer"

# Legalize what the repair moved or added
detailed_placement
check_placement

# Connect the supplies of the cells that repair added
global_connect
