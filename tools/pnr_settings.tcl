# ============================================================================
# pnr_settings.tcl
# Router repair settings of the layout stages
# ============================================================================

# Sourced by each layout stage once its design is loaded. The settings are
# the router's own, so they stay in this folder.

# Setup repair goes on closing the ends within reach after the worst one
# stops improving, so that a path that waits on other work does not hold
# the rest back. Area is priced at the router's default, because the top's
# repair buffers are a third of its cell area and count against its goals.
set_opt_config -close_reachable 1 -effort high
