# ============================================================================
# eco_config.mk : settings of the metal-only change of release 1.3
# ============================================================================

# Layers of the changed nets. The base routes them on met1 to met3. In the
# north revision, with its denser rows, met3 alone left spacing markers and
# antenna violations that metal bridges could not cure, so met4 is open too.
ECO_LAYERS_base  = met1-met3
ECO_LAYERS_north = met1-met4
export ECO_LAYERS ?= $(ECO_LAYERS_$(FLOW_VARIANT))

# Seed of the router for the changed nets
ECO_ROUTE_SEED_base  = 1
ECO_ROUTE_SEED_north = 2
export ECO_ROUTE_SEED ?= $(ECO_ROUTE_SEED_$(FLOW_VARIANT))
