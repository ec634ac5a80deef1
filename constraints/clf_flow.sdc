# Scan shift paths are timed as functional paths here, so that the flow
# repairs their hold. Sign-off holds the test pins in each mode.
set ::clf_test_pins_free 1
source constraints/clf_func.sdc
