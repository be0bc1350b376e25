# Reset in capture mode

# Give the tester 2.5 ns of the cycle. The banks take rst_n at their pins up
# to 5.0 ns after their registers' clock in capture, so the top has what
# is left to bring it from the west edge to the farthest bank; with the
# 4.3 ns of the packet ports it had 0.7 ns for 2.8 mm (run R10).

set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
