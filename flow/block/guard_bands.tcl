# SETUP GUARD BAND PER STAGE (ns)
set guard_band(place) 0.080
set guard_band(cts) 0.050
set guard_band(grt) 0.025
set guard_band(drt) 0.0
