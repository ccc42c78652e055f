# ============================================================================
# pnr_settings.tcl
# Router repair settings of the layout stages
# ============================================================================

# Sourced by each layout stage once its design is loaded. The settings are
# the router's own, so they stay in this folder.

# Setup repair goes on closing the ends within reach after the worst one
# stops improving, because the top's worst paths wait on RTL work and the
# rest must not wait with them. The top has room (56% of its core), so a
# point of the period is priced at ten points of area.
set_opt_config -close_reachable 1 -area_per_period 10 -effort high
