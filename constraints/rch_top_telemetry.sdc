# East edge telemetry ports

set_output_delay {*}$outside -max 3.9 [get_ports {tlm_phase* tlm_epoch}]
set_output_delay {*}$outside -min 0.0 [get_ports {tlm_phase* tlm_epoch}]
