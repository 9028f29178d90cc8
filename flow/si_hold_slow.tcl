# ------------------------------------------------------------------------------
# si_hold_slow.tcl
# Hold cells against the crosstalk bound at the slow corner on the routed block
# ------------------------------------------------------------------------------

# The fast corner's hold cells do not reach the endpoints whose early paths
# lose most at the slow corner, long SRAM input wires among them, so a
# session of its own at the slow corner follows on the fast stage's layout.
set hold_input  si_hold
set hold_output si_hold_slow
set hold_corner slow
source flow/si_hold.tcl
