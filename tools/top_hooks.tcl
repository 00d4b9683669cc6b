# Place-and-route settings of the top from the clock tree on; they stay in
# its database for the later stages.

# Repair buffers the nets over the lanes against switching neighbours, which
# no limit of the specification asks for. At the first global route that
# took 3,950 buffers and pushed the SLVT share past 25%.
set_signoff_parts -noise_cures 0
