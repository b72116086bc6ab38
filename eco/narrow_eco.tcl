# The narrow revision's ECO stage is the tile's: flow/eco.tcl with the tile's
# settings and its slew and hold steps (flow/gemv_tile/eco_steps.tcl).
source $::env(FLOW_DIR)/eco.tcl
