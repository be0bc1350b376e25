# Top synthesis read hook

# Map the window generator's restart tables to multiplexers before synthesis.
# As tables, Yosys merges the chip count's low bits into their read port and
# adds 33 registers of its own ahead of the generators, which the comparison
# with the RTL cannot pair.
select -set restart_tables rch_window_gen*/w:chip {%co1:+[S]} {rch_window_gen*/t:$bmux} %i
select -assert-count 2 @restart_tables
bmuxmap @restart_tables
