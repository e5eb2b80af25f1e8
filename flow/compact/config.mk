# COMPACT DERIVATIVE
# Release 2.1's RTL with ECO 1's patches, built on a smaller outline with its own floorplan and
# power grid. Every other setting is release 2.1's.
DESIGN_JSON = $(BUILD)/design.json
FLOORPLAN_SETTINGS = flow/compact/floorplan.toml
PDN_SCRIPT = flow/compact/pdn.tcl
FLOORPLAN_LIMITS = signoff/prach_compact.limits.toml
UTILIZATION_TARGET = 0.62

# Hold repair mends only the ends under its margin (record "Release 3.0")
HOLD_REPAIR = missed

# The placer's target density keeps release 2.1's headroom over the smallest feasible density:
# 0.60 against 0.54 there, 0.75 against 0.68 here.
PLACE_DENSITY = 0.75

# Without padding, the hold ECO's margin is all that hold keeps in hand for sign-off's own
# extraction, which read 0.6 ps below the flow's on release 2.1. The ECO's buffers may not take
# setup below 25 ps, and the stages on extracted wires set the port budgets as sign-off does.
HOLD_ECO_MARGIN = 13.5
HOLD_ECO_SETUP_MARGIN = 25
EXTRACTED_BUDGETS = 1

# The layout's repairs may not turn a scan flop into SLVT. SLVT flops launch scan hops and short
# lane paths with a clock to output 9 ps below RVT's at FF, and on release 2.1 most of the 1,090
# that repair made were not needed for setup, while a third of their hops took hold buffers.
LAYOUT_DONT_USE += SDFH*_ASAP7_75t_SL
