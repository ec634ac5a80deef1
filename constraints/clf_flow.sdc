# Scan shift paths are timed as functional paths here, so that the flow
# repairs their hold. Sign-off holds test_mode in both modes and scan_en in
# func.
set ::clf_test_pins_free 1
source constraints/clf_func.sdc

# Routed wires come out longer than the flow's estimates, and the banks'
# input tables end at 0.6 ns, so the flow repairs to a tighter slew than
# Liberty's. At 0.5 ns some bank inputs still routed to 0.64 ns.
set_max_transition 0.4 [current_design]

# test pins
# scan_en is held low in functional operation and changes only in scan
# test, where sign-off times it at the 40 ns scan period (mode shift).
# test_mode is held in both modes. Their setup is bounded by the scan
# period here, so that repair does not chase them within a functional
# period; their hold is still timed and repaired.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]
