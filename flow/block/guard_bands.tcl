# SETUP GUARD BAND PER STAGE (ns)
set guard_band(place) 0.080
set guard_band(cts) 0.050
set guard_band(grt) 0.025
set guard_band(drt) 0.0

# CLOCK GATE ADVANCE (ps)
# How far a gate's clock leads its registers after the tree: an ICGx4's delay
# at 16 registers (about 35 ps at the slow corner) and the derate between it
# and the registers that launch its enable. Placement times the enables with it.
set gate_advance 50

# SLVT CEILING PER STAGE (share of logic cells)
# Each stage may bring SLVT up to its ceiling, which leaves the tree, the
# global route and the ECO a share of their own under the 25% cap.
set slvt_ceiling(place) 0.08
set slvt_ceiling(cts) 0.12
set slvt_ceiling(grt) 0.16
set slvt_ceiling(eco) 0.20
