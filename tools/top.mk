# ============================================================================
# top.mk
# Router command for the top layout stages
# ============================================================================

TOP_ROUTER     ?= laypnr
TOP_ROUTER_RUN ?= $(TOP_ROUTER) -exit
