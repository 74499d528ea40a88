# ============================================================================
# eco_nets.tcl : marker lock nets kept for metal-only fixes
# ============================================================================

# The lock keeps its wires, so that the inputs of its count compare exist
# after the context forwarding and the profile select. The source names
# them only as the lock's ports, which no net keeps alone.
set_dont_touch [get_cells u_pipe.u_lock]

# Block A's wrap predicate gets a driver of its own, which a fix replaces
set_dont_touch [get_nets u_pipe.u_lock.wrap_a]
