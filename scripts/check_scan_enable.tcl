# Scan enable timing in shift

source [file join [file dirname [info script]] standalone_sdc_load.tcl]
set sdc constraints/${level}_shift.sdc
if {![file readable $sdc]} {
    give_up "$sdc is missing"
}

# Read the shift constraints as sign-off does
set ::clock_tree_built 1
read_sdc $sdc

# Hold scan_en as the constraints did before it was timed in shift, which
# must leave it without a path
set bad [setting SCAN_ENABLE_BAD 0]
if {$bad eq "1"} {
    puts "SCAN_ENABLE_BAD=1: scan_en held at 1 by case analysis"
    set_case_analysis 1 [get_ports scan_en]
}

# Find every timed path from scan_en, for setup and for hold
set failed 0
foreach {side check} {max setup min hold} {
    set paths [sta::find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL $level shift $corner $check: no path from scan_en"
        incr failed
        continue
    }
    set worst ""
    set worst_pin ""
    set kinds [dict create]
    foreach path $paths {
        set slack [$path slack]
        set pin [$path pin]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
        dict incr kinds [get_property $pin lib_pin_name]
    }
    set slack_ns [sta::time_sta_ui $worst]
    set counts [join [lmap {name count} $kinds {format "%s %d" $name $count}] ", "]
    set line [format "%s shift %s %s: %d endpoints from scan_en (%s), worst slack %.3f ns at %s" \
        $level $corner $check [llength $paths] $counts $slack_ns $worst_pin]
    if {$slack_ns < 0} {
        puts "FAIL $line"
        incr failed
    } else {
        puts "PASS $line"
    }
}

# Look for scan_en's setup and hold arcs in the level's own view
set view $views/$level/${level}_$corner.lib
set stream [open $view]
set text [read $stream]
close $stream

# Read the view as one written without hold arcs on the test controls, as
# the views were before scan_en was timed, which must fail
if {$bad eq "view"} {
    puts "SCAN_ENABLE_BAD=view: hold arcs read as setup arcs"
    regsub -all {timing_type : hold_rising;} $text {timing_type : setup_rising;} text
}
if {![regexp {pin\("scan_en"\) \{(.*?)\n    pin\(} $text -> body]} {
    puts "FAIL $level $corner view: no pin scan_en in $view"
    incr failed
} else {
    foreach arc {setup_rising hold_rising} {
        if {[regexp "timing_type : $arc;" $body]} {
            puts "PASS $level $corner view: scan_en has a $arc arc in [file tail $view]"
        } else {
            puts "FAIL $level $corner view: scan_en has no $arc arc in [file tail $view]"
            incr failed
        }
    }
}

exit [expr {$failed > 0}]
