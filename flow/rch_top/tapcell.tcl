# Top row cutting

# Cut the rows at the macros, and drop every piece narrower than 41 um. The
# central channel and the side margins then hold no rows, so no rail via
# stacks take the tracks that the bank buses need there.
cut_rows -row_min_width 41.0
