# Setup repair after placement

# Repair setup with ideal clocks before the trees, so that the reset and port nets that cross the
# die get their repeaters while the detailed placement that follows can still make room for them
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
