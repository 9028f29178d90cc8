# ------------------------------------------------------------------------------
# si_hold2.tcl
# A second round of hold cells at the fast corner on the routed block
# ------------------------------------------------------------------------------

# An endpoint whose first delay cell did not lift it to the aim gets a second
# one, in a session of its own, since the layout tool's timer stops on a
# third scene in one session.
set hold_input  si_hold_slow
set hold_output si_hold2
set hold_corner fast
source flow/si_hold.tcl
